Sample interface
================

``brx_smp_if`` takes the sample bus on ``clk_smp`` and hands the core one
sample word per slot of six core cycles. The bus is registered at the pins
on every ``clk_smp`` edge and written in the next cycle into an 8-entry
asynchronous FIFO built from flops. Each entry holds a 25-bit word.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - ``smp_data`` (I in 19:10, Q in 9:0)
   * - 20
     - ``smp_chan``
   * - 22:21
     - ``smp_gate``
   * - 24:23
     - ``smp_gap_end``

The write and read pointers are four bits wide and cross in Gray code
through ``brx_sync``. Every entry has its own clock gate (``brx_clock_gate``),
enabled only for the entry that the write pointer selects, so an entry
loads once per eight words. Entries have no reset, because the read side
reads an entry only after the write pointer that covers it has crossed.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Bits
     - Meaning
   * - ``clk_smp``, ``rst_smp_n``
     - in
     - 1 each
     - sample clock and sample reset
   * - ``smp_data``, ``smp_chan``, ``smp_gate``, ``smp_gap_end``
     - in
     - 20, 1, 2, 2
     - sample bus, from the pads
   * - ``clk``, ``rst_n``
     - in
     - 1 each
     - core clock and core datapath reset (``rst_dp_n``)
   * - ``rst_fifo_rd_n``
     - in
     - 1
     - reset of the FIFO read side
   * - ``smp_reset``
     - in
     - 1
     - sample side reset of the core structure, high while the read side is
       in reset by ``RING_CTRL.SMP_RST``
   * - ``test_mode``
     - in
     - 1
     - test enable of the entry clock gates
   * - ``word_valid``, ``word_chan``, ``word_i``, ``word_q``, ``word_gate``, ``word_strobe``
     - out
     - 1, 1, 10, 10, 1, 2
     - sample word, as in the core structure
   * - ``fifo_overflow``
     - out
     - 1
     - pulse for each dropped word
   * - ``sample_count``
     - out
     - 32
     - words popped since the core datapath reset

All outputs come straight from flops, except ``word_valid`` and
``fifo_overflow``, which are also held low while ``smp_reset`` is high.

Operation
---------

A word is captured on every rising edge of ``clk_smp`` while ``rst_smp_n``
is high, and written into the FIFO on the next edge unless the write side
sees the FIFO full. The write side judges fullness from the read pointer as
it arrives through the synchronizer, so it may count a slot as taken for up
to three ``clk_smp`` cycles after the read side has freed it.

The read side runs a free slot counter from 0 to 5, which starts at 0 when
``rst_fifo_rd_n`` is released. In the cycle where the counter is 0 and the
FIFO holds a word, the word is popped and its fields are registered, so
``word_valid`` is high in the cycle after. ``word_gate`` is the gate bit of
the word's own channel and ``word_strobe`` carries both strobe bits as
captured. Pops are therefore at least six cycles apart and at most one per
slot.

From the ``clk_smp`` edge that captures a word to ``word_valid`` the word
takes one ``clk_smp`` cycle to be written, two or three core cycles for the
pointer to cross, up to six core cycles to the next slot and one to the
word registers. With ``clk_smp`` locked at six core periods the FIFO
settles at a fixed occupancy for a given phase and never fills.

``sample_count`` advances with each ``word_valid``. It is cleared by the
core datapath reset only, so a sample soft reset leaves it counting.

Overflow
--------

A captured word that finds the FIFO full is dropped. Each drop flips a
toggle in the ``clk_smp`` domain, which crosses through ``brx_sync``, and
every change seen on the core side gives one ``fifo_overflow`` pulse. Drops
come at most once per ``clk_smp`` cycle, which is six core cycles, so every
drop is counted while ``clk_core`` runs.

Reset
-----

The two FIFO ends are reset together by the reset controller.
``rst_smp_n`` clears the capture register, the write pointer and the
overflow toggle, and nothing is captured while it is low. ``rst_fifo_rd_n``
clears the read pointer, the slot counter, the word registers and the core
side of both crossings. The read side may leave reset up to two ``clk_smp``
cycles before the write side, and then sees an empty FIFO.

``smp_reset`` of the core structure is made by the reset controller from
``rst_n`` and ``RING_CTRL.SMP_RST`` only. It rises on the core edge at which
the synchronized ``SMP_RST`` request rises, while ``rst_fifo_rd_n`` clears
the word registers some time after that edge, through clear arcs that
static timing does not follow. ``word_valid`` and ``fifo_overflow`` are
therefore masked by ``smp_reset``, so every unit sees them fall on the same
edge and a word is taken by all units or by none.

Verification
------------

The unit bench (``tests/unit/io/tb_smp_if.sv``) drives a new random word on
every ``clk_smp`` cycle and checks that the popped words are the captured
words in order, with the gate bit of their own channel and both strobe
bits, and that no two pops are closer than six cycles. Each section ends by
stopping ``clk_smp``, letting the FIFO drain, and comparing the number of
missing words with the number of ``fifo_overflow`` pulses.

.. list-table::
   :header-rows: 1

   * - Section
     - Clocks
     - Result
   * - ratio 6:1
     - ``clk_smp`` at exactly six core periods, started 0 ps, 1 ps,
       2,500 ps, 4,069 ps and 8,137 ps after a core edge
     - 400 words each, none dropped
   * - core side held
     - ``clk_core`` at half its rate, so the slots come every two words
     - 157 popped, 143 dropped, 143 pulses
   * - core clock stopped
     - ``clk_core`` stopped for 30 ``clk_smp`` cycles
     - the oldest words come out in order, the rest are dropped
   * - sample reset
     - both ends reset in mid-stream
     - no pop during the reset, 100 words after it
   * - counter
     - ``rst_n`` pulse at the end
     - ``sample_count`` equals the pops, then 0

The same bench also runs from random start states of the unit's flops.
