Output queue
============

``brx_out_queue`` holds the equalizer's symbols in ``u_oq`` and sends them
to the MAC, one beat per ``clk_mac`` period. It makes ``clk_mac`` with a
divide-by-6 phase counter, codes both byte lanes with the bus-invert rule,
and closes bursts that a reset cuts with abort beats. The queue is a ring of
256 entries with 9-bit write and read pointers. Port A of ``u_oq`` takes the
writes and port B the reads.

.. list-table:: Queue entry
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - Q
   * - 15:8
     - I
   * - 16
     - channel
   * - 17
     - first symbol of a burst (``oq_sob``)
   * - 18
     - last symbol (``oq_eob``)
   * - 19
     - abort (``oq_abort``)
   * - 31:20
     - zero

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk``, ``rst_hard_n``, ``rst_dp_n``
     - in
     - 1 each
     - core clock, core hard reset, core datapath reset
   * - ``oq_push``, ``oq_chan``, ``oq_sob``, ``oq_eob``, ``oq_abort``, ``oq_i``, ``oq_q``
     - in
     - 1, 1, 1, 1, 1, 8, 8
     - one symbol from the equalizer, taken in the cycle of ``oq_push``
   * - ``oq_wr_en``, ``oq_wr_addr``, ``oq_wr_data``
     - out
     - 1, 8, 32
     - write on ``u_oq`` port A
   * - ``oq_rd_en``, ``oq_rd_addr``
     - out
     - 1, 8
     - read on ``u_oq`` port B
   * - ``oq_rd_data``
     - in
     - 32
     - ``b_dout`` of ``u_oq``
   * - ``clk_mac``, ``mac_data``, ``mac_inv``, ``mac_valid``, ``mac_chan``, ``mac_sob``, ``mac_eob``
     - out
     - 1, 16, 2, 1, 1, 1, 1
     - MAC bus, each from its own flop
   * - ``mac_abort``
     - out
     - 2
     - pulse per channel, one cycle after an abort beat is loaded
   * - ``queue_full``
     - out
     - 1
     - pulse, one cycle after a push that found the queue full

``oq_wr_en`` drives ``a_men`` of ``u_oq`` and ``oq_rd_en`` drives
``b_men``. Port A only writes and port B only reads, so their write and
read enables are tied.

Beat schedule
-------------

The phase counter runs 0 to 5. ``clk_mac`` is registered from the next
phase, so it rises on the edge that takes the phase to 0.

.. list-table::
   :header-rows: 1

   * - Phase
     - ``clk_mac``
     - Action
   * - 0
     - high
     -
   * - 1
     - high
     - the bus registers load on the edge that ends this cycle
   * - 2
     - high
     -
   * - 3
     - low
     -
   * - 4
     - low
     -
   * - 5
     - low
     - the next entry is read if the queue holds one and no abort beat
       waits

A read presented in phase 5 is in ``oq_rd_data`` in phase 1, which is the
two-cycle latency of the wrapper. The bus therefore changes four core
cycles before ``clk_mac`` rises and holds for six. Phases 6 and 7 cannot
be reached, and go to 0 from a random start state. The hard reset sets the
phase to 3 with ``clk_mac`` low, so the first rising edge comes three core
cycles after the reset is released.

In phase 1 the beat is chosen as follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Beat
   * - entry read, abort bit clear
     - the entry's symbol, channel, ``mac_sob`` and ``mac_eob``
   * - entry read, abort bit set, channel's burst open
     - abort beat of that channel
   * - entry read, abort bit set, channel's burst not open
     - none; the entry is dropped
   * - no entry read, an abort beat waits
     - abort beat, channel 0 first
   * - otherwise
     - none

An abort beat has ``mac_valid`` and ``mac_eob`` high, ``mac_sob`` low and
both bytes 0x80 before coding. On a beat without ``mac_valid``,
``mac_sob`` and ``mac_eob`` are low and ``mac_data``, ``mac_inv`` and
``mac_chan`` keep their values. A dropped abort entry leaves its beat empty.

The reader reads only entries whose write was on an earlier edge, because
it compares against the registered write pointer. A read and a write of one
address in one cycle would need the queue to be full, and a full queue
takes no write.

Bus-invert coder
----------------

Each lane has its own coder (``brx_oq_coder``). It counts the lines of the
nine that would toggle if the byte went out plain against the lane's
present ``mac_data`` and ``mac_inv`` bits, and sends the byte inverted with
the invert line high when the count is 5 or more. The lines as last driven
are the bus registers themselves, so the coder has no state of its own.
``model/out_queue.py`` gives the same rule as ``bus_invert(previous_lines,
byte)`` and ``decode(data_lines, invert_line)``.

Open bursts and resets
----------------------

Each channel has an open-burst flag. A beat with ``mac_sob`` sets it and a
beat with ``mac_eob`` clears it, so a one-symbol burst leaves it clear.

.. list-table::
   :header-rows: 1

   * - Reset
     - Clears
   * - ``rst_hard_n``
     - phase counter, ``clk_mac``, bus registers, open-burst flags, waiting
       abort beats, ``mac_abort``
   * - ``rst_dp_n``
     - queue pointers, the read in flight, ``queue_full``

The MAC side sees the datapath reset as ``datapath_running`` from
``brx_resets``, a core flop that falls on the core edge before ``rst_dp_n``
asserts and rises on the edge that releases it. A beat is taken from a read
only while it is high, so the bus registers and the open-burst flags never
load a value that the reset is clearing. While it is low, every channel
whose burst is open gets an abort beat marked as waiting. The beats go out
in the next beat slots, and each clears its channel's flag and its waiting
mark. A waiting mark outlives the reset, so a reset of two core cycles
still closes both channels. A read that is in flight when the reset asserts
is dropped, while a beat already in the bus registers still reaches the
MAC.

A push that finds the queue full is not written, and ``queue_full`` pulses
in the next cycle. Pushes are taken in any cycle, including the first cycle
after ``rst_dp_n`` is released.

Verification
------------

The unit bench (``tests/unit/io/tb_out_queue.sv``) models ``u_oq`` with the
wrapper's timing and flags a read and a write of one address in one cycle.
A receiver samples the bus on each rising edge of ``clk_mac``, decodes both
lanes and compares every beat with the queue contents in order per channel.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - launch phase
     - ``clk_mac`` period 6 core cycles, high 3; every change of a bus line
       exactly four core cycles before a rising edge of ``clk_mac``
   * - coding
     - lines equal the bus-invert rule against the previous lines, at most
       four of nine lines toggle per lane, decode equals the byte, and the
       lines hold on beats without ``mac_valid``
   * - model
     - every lane code of the run is replayed through ``bus_invert``, and
       all 512 lane states times 256 bytes are checked for the toggle limit
       and the decode
   * - aborts
     - abort entries give a beat only for an open burst; a datapath reset
       gives one abort beat per open burst (two channels open, one open, and
       in mid-traffic at each of the six phases), one ``mac_abort`` pulse
       each, and no burst is left open
   * - queue full
     - 401 pushes in a row, each dropped one matched by a ``queue_full``
       pulse and missing from the output
   * - reset
     - all lines low during the hard reset

The bench also runs from random start states of the unit's flops.
