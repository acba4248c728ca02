Memory BIST
===========

``brx_mbist`` tests the seven macros at the core clock rate with March C-
through their BIST pins. It runs on ``clk_core`` and the core hard reset
``rst_hard_n``. The ``bist_en`` pin enters through a ``brx_sync``. While the
synchronized request is high, the controller holds the datapath in reset
with ``dp_hold`` and tests the macros one after another in index order:
``u_bb0``, ``u_bb1``, ``u_fs0``, ``u_fs1``, ``u_ac``, ``u_ps``, ``u_oq``
(indexes 0 to 6). The result is kept in ``BIST_STATUS``, which the ring
reads.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Function
   * - ``clk``
     - in
     - 1
     - ``clk_core``
   * - ``rst_n``
     - in
     - 1
     - ``rst_hard_n``
   * - ``bist_en``
     - in
     - 1
     - the pin, asynchronous
   * - ``dp_hold``
     - out
     - 1
     - register, high from the start of a run until ``bist_en`` falls, and
       a source of ``rst_dp_n`` in ``brx_resets``
   * - ``bist_status``
     - out
     - 5
     - {``MACRO[2:0]``, ``FAIL``, ``DONE``}
   * - ``macro_bist_en``
     - out
     - 7
     - ``bist_en`` of macro i on bit i
   * - ``bist_a_men``, ``bist_b_men``
     - out
     - 1 each
     - BIST enable of port A (or the single port) and port B
   * - ``bist_wen``, ``bist_ren``
     - out
     - 1 each
     - BIST write and read enable of both ports
   * - ``bist_addr``
     - out
     - 9
     - BIST address of both ports, the low bits for the smaller macros
   * - ``bist_data``
     - out
     - 1
     - write data bit, copied to every bit of every BIST data input
   * - ``bb0_a_dout`` to ``oq_b_dout``
     - in
     - 16 to 64
     - every wrapper read register: ``bbN_a_dout``, ``bbN_b_dout``,
       ``fsN_a_dout``, ``fsN_b_dout``, ``ac_dout``, ``ps_dout``,
       ``oq_a_dout``, ``oq_b_dout``

Every output is a register. The operation pins are shared by all macros.
Only the macro whose ``macro_bist_en`` bit is high acts on them, because a
macro ignores its BIST pins while its own ``bist_en`` is low.

Algorithm
---------

March C- runs on a solid background, so every written word is all zeros or
all ones and a read is checked against the same pattern. Each operation
takes one cycle. In the elements with a read and a write, the read of an
address is followed in the next cycle by the write of the same address, and
the next address follows, so the order of March C- is kept exactly.

On a two-port macro, the ascending elements read on port A and write on port
B, and the descending elements read on port B and write on port A. Both ports
therefore write and read both values at every address, and every word that
one port writes is read back through the other. The one-port macros take
every operation on their single port.

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Port A
     - Port B
   * - M0
     - up
     - w0
     - 
     - w0
   * - M1
     - up
     - r0, w1
     - r0
     - w1
   * - M2
     - up
     - r1, w0
     - r1
     - w0
   * - M3
     - down
     - r0, w1
     - w1
     - r0
   * - M4
     - down
     - r1, w0
     - w0
     - r1
   * - M5
     - up
     - r0
     - r0
     - 

A macro of N words takes 10N operations. Each port of a two-port macro does
2N or 3N writes and 3N or 2N reads (port A 2N writes and 3N reads, port B 3N
writes and 2N reads). The macro is left with every word at zero.

Read check
----------

Read data is taken from the wrapper's registered ``*_dout``, two cycles after
the read. A three-stage pipeline carries the read flag, the expected value
and the port with each read. In the cycle that the data arrives, every read
register is compared with the expected pattern and the results are
registered, one bit per register. One cycle later the bit of the macro under
test and the port of the read is selected. The first mismatch of a run sets
``FAIL`` and stores the macro index in ``MACRO``. Later mismatches change
nothing.

Sequencing
----------

.. list-table::
   :header-rows: 1

   * - State
     - Cycles
     - Action
   * - ``IDLE``
     - 
     - ``dp_hold`` low, and a request clears ``BIST_STATUS`` and starts a run
   * - ``HOLD``
     - 4
     - ``dp_hold`` high, no access, so the datapath reset has acted before
       a macro is touched
   * - ``ENTER``
     - 1
     - no access, and the macro's ``bist_en`` rises at the end of the cycle
   * - ``MARCH``
     - 10N
     - one operation per cycle, presented one cycle later at the pins
   * - ``EXIT``
     - 4
     - no new access, ``bist_en`` falls at the end of the second cycle and
       the last read is checked, followed by the next macro's ``ENTER``, or
       by ``FINISH`` after ``u_oq``
   * - ``FINISH``
     - 
     - ``DONE`` set, ``dp_hold`` still high until ``bist_en`` falls
   * - ``STOP``
     - 4
     - as ``EXIT`` after ``bist_en`` fell in the middle of a run, followed
       by ``IDLE``

The macro's ``bist_en`` therefore changes only with ``MEN`` and ``BIST_MEN``
low for at least one cycle on each side. The datapath is held in reset for
the whole run, so the functional enables stay low as well.

The three-bit state register encodes seven states. The eighth code is never
reached, and it returns to ``IDLE``.

Status
------

.. list-table::
   :header-rows: 1

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``DONE``
     - every macro was tested and its last read was checked
   * - 1
     - ``FAIL``
     - a read returned a word other than the expected pattern
   * - 4:2
     - ``MACRO``
     - index of the first failing macro, 0 when ``FAIL`` is low

The status is cleared by the core hard reset and at the start of each run.
It is kept through the datapath reset and after ``bist_en`` falls.

Stopping a run
--------------

If ``bist_en`` falls during a run, no further operation is started, the
macro under test leaves BIST mode through ``STOP`` with the same rule, and
``dp_hold`` falls. ``DONE`` stays low. ``FAIL`` and ``MACRO`` report any
mismatch that was found before the stop. A request that falls during
``HOLD`` or ``ENTER`` returns to ``IDLE`` without touching a macro. After
``FINISH``, ``dp_hold`` falls with ``bist_en``.

A core hard reset during a run clears the controller at once and ends the
run without the sequencing rule.

After a run, the core must be reset and the preamble store reloaded before
traffic, because March C- leaves every macro at zero.

Run length
----------

.. list-table::
   :header-rows: 1

   * - Macro
     - Words
     - Cycles
   * - ``u_bb0``, ``u_bb1``
     - 512
     - 5,125 each
   * - ``u_fs0``, ``u_fs1``
     - 256
     - 2,565 each
   * - ``u_ac``
     - 64
     - 645
   * - ``u_ps``
     - 256
     - 2,565
   * - ``u_oq``
     - 256
     - 2,565

A macro of N words takes 10N + 5 cycles with its ``ENTER`` and ``EXIT``. A
complete run takes 21,163 core cycles from the rise of the ``bist_en`` pin to
``DONE``, which is 172.2 us at 122.88 MHz. The figure includes the two
synchronizer stages and the four cycles of ``HOLD``.

Verification
------------

The unit testbench (``tests/unit/infra``) runs ``brx_mbist`` against the real
wrappers and the PDK's behavioral macro models. It checks the sequencing rule
on every cycle, the operation counts per macro and port, the cleared macros
after a run, the status after a complete run, a stopped run and a short
request, and the run length. A stuck-at-0 bit is then forced on one macro's
output, on each port of each macro in turn, and every such run must end with
``FAIL`` and the index of that macro. A run with a forced fault in which a
clean result is expected must fail the testbench.

.. list-table::
   :header-rows: 1

   * - Run
     - Result
   * - complete run, stopped run, short request, second run
     - pass, ``BIST_STATUS`` 0b00001
   * - stuck bit on each of the 12 macro ports
     - ``FAIL`` with the right ``MACRO`` in all 12
   * - stuck bit on port B of ``u_fs1``, clean result expected
     - testbench fails, as it must
