Chojnicea-BRX specification
===========================

Chojnicea-BRX is a two-channel upstream burst receiver for cable headend line
cards. Each channel carries 5.12 MBd QAM (QPSK, 16-QAM or 64-QAM) at two
complex samples per symbol. Between bursts the receiver measures the ingress
in the gaps, solves a complex prediction-error filter with the Levinson
recursion at each gap-end strobe, and cancels the ingress from the next burst.
A burst equalizer trains on the preamble and delivers 8-bit soft decisions to
the MAC over a bus-invert coded output bus.

The chip is built in IHP SG13G2 as one flat level, ``brx_chip``, with 78 pads,
seven SRAM macros and about 66,200 standard cells (63,800 logic cells,
buffers and ties aside). The core, ``brx_core``, runs from one clock of
122.88 MHz, which is 24 times the symbol rate and six times the sample bus
rate.

The ports, registers and every rule that a test needs are given in the
interface description, and each unit has a chapter of its own. This chapter
gives the structure, the memories, the clocking, the resets, the modes and
test.

Data flow
---------

.. code-block:: text

   smp_* ──► brx_smp_if ──► sample word, one per slot of six core cycles
                              │
              ┌───────────────┼──────────────────────┐
              ▼               ▼                      ▼
        brx_gap_acc     brx_canceller ──► u_bb0/u_bb1 ──► brx_equalizer ──► brx_out_queue ──► mac_*
              │  u_ac         ▲   taps                   │  u_fs0/u_fs1          u_oq
              ▼               │                          │  u_ps
          brx_solver ──► u_fs0/u_fs1 (pending taps) ─────┘

   cfg_* ◄─► brx_cfg_ring (registers, status, preamble loading)
   bist_en ──► brx_mbist (March C- through every macro's BIST port)

Sample slots
~~~~~~~~~~~~

The core works in sample slots of six core cycles. The sample interface
delivers at most one sample word per slot, tagged with its channel. Every
sample-rate unit issues that sample's products within the slot, and results
retire up to four cycles into the next slot, so the channel tag travels down
each lane pipeline with the data. Two slots in a row may carry the same
channel.

The input has no spare rate at order 12. ``clk_smp`` and ``clk_core`` are
therefore frequency-locked by the line card, since both are multiples of
5.12 MHz from one reference, and asynchronous only in phase. The FIFO's eight
entries cover phase wander. A sample that finds the FIFO full is dropped and
the sticky overflow bit is set.

Symbol slots
~~~~~~~~~~~~

The equalizer works in symbol slots of 12 core cycles that alternate between
the channels, so each channel gets one symbol slot in each symbol period of
24 core cycles.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Function
     - Arithmetic
   * - Sample interface
     - ``brx_smp_if``
     - capture on ``clk_smp``, 8-entry asynchronous FIFO with Gray pointers,
       one pop per slot, processed-sample counter
     - none
   * - Gap accumulator
     - ``brx_gap_acc``
     - lags 0 to P of each channel's gap samples over a window of 1,024
       samples, folded into the exponential average in ``u_ac`` at the
       gap-end strobe
     - lag 0 by a real squarer, lags 1 to P by two complex 10x10 lanes
   * - Levinson solver
     - ``brx_solver``
     - prediction-error filter of order P at each strobe, one request queued
       per channel
     - one real 18x18 multiplier, one sequential divider forming 1/E
   * - Canceller
     - ``brx_canceller``
     - complex prediction-error FIR of order P on every sample, taps in
       registers per channel, tap loader from the filter set
     - two complex 10x16 lanes
   * - Burst equalizer
     - ``brx_equalizer``
     - preamble gain and phase, 8-tap T/2 feedforward filter and six
       decision-feedback taps preset from the canceller's taps, 2-tap noise
       predictor, slicer, LMS on all taps
     - lane F (filters) and lane U (LMS), complex 16x16 each; feedback
       products by shift and add
   * - Output queue
     - ``brx_out_queue``
     - symbol queue, bus-invert coder, ``clk_mac`` divider, abort beats
     - none
   * - Configuration ring
     - ``brx_cfg_ring``
     - ring shift register on ``clk_cfg``, handshake into the core,
       registers and status
     - none
   * - Memory BIST
     - ``brx_mbist``
     - March C- at speed through every macro's BIST port
     - none

Predictor order
~~~~~~~~~~~~~~~

``PRED_ORDER`` is the synthesis parameter of predictor order, accepted from 8
to 12, planned at 10 and set to 8, the order nearest the planned size. It sets
the number of lags, delay-line stages and tap registers. The run-time order
(register ``CTRL.ORDER``) may be set from 1 to ``PRED_ORDER``, and the lanes
hold one sample per six cycles at every run-time order.

Numeric formats
~~~~~~~~~~~~~~~

All arithmetic is two's complement. A right shift is arithmetic and rounds
toward minus infinity unless a unit's chapter says otherwise. Saturation
clips to the most positive and most negative value of the target width.

.. list-table::
   :header-rows: 1

   * - Quantity
     - Width
     - Scale
   * - Input sample, I and Q
     - 10 bits each
     - integer, one input LSB
   * - Lag sum and averaged lag, I and Q (lag 0 has Q = 0)
     - 32 bits each
     - input LSB squared
   * - Canceller tap a_k, I and Q
     - 16 bits each
     - 2^-11 (Q4.11)
   * - Canceled sample, I and Q (burst buffer word)
     - 16 bits each
     - 2^-5 of an input LSB
   * - Soft decision, I and Q
     - 8 bits each
     - the equalizer chapter's scale, -127 to +127; -128 marks an abort beat

The prediction-error filter of order p is
``e(n) = x(n) + sum(k = 1..p) a_k x(n-k)``. The solver's Levinson recursion
and its fixed-point steps are given in the solver chapter.

Memories
--------

Every macro sits behind a wrapper that ties ``A_DLY`` and ``B_DLY`` to 1,
ties the bit masks to all ones, holds the enables off while ``scan_en`` is
high, and passes the BIST ports through. Each read port feeds a register in
the wrapper with no logic in between, so read data is available two cycles
after the cycle that presents the read. The macros have no conflict
handling, so a read and a write of one address in one cycle on the two ports
of a two-port macro must never happen. Each two-port wrapper carries an
assertion of that rule, and the interface description (Shared resources)
states for every shared port why it cannot happen.

.. list-table::
   :header-rows: 1

   * - Instance
     - Wrapper
     - Macro
     - Use
   * - ``u_bb0``, ``u_bb1``
     - ``brx_sram_2p_512x32``
     - RM_IHPSG13_2P_512x32_c2_bm_bist
     - burst buffer per channel, canceled samples; B written by the
       canceller, A read by the equalizer
   * - ``u_fs0``, ``u_fs1``
     - ``brx_sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - filter set per channel: pending canceller taps, equalizer taps,
       solver scratch; A reads, B writes
   * - ``u_ac``
     - ``brx_sram_1p_64x64``
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - averaged autocorrelations of both channels
   * - ``u_ps``
     - ``brx_sram_1p_256x16``
     - RM_IHPSG13_1P_256x16_c2_bm_bist
     - preamble store, 8-bit I and Q, 128 symbols per channel
   * - ``u_oq``
     - ``brx_sram_2p_256x32``
     - RM_IHPSG13_2P_256x32_c2_bm_bist
     - output symbol queue; A written by the equalizer side, B read by the
       MAC side

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Clocks
   * - ``clk_core``
     - 122.88 MHz
     - pad at the south-west corner
     - everything but the sample capture and the ring shift register
   * - ``clk_smp``
     - 20.48 MHz
     - forwarded by the front-end ADC, asynchronous in phase
     - sample capture and the FIFO write side
   * - ``clk_cfg``
     - 10 MHz
     - configuration ring, asynchronous
     - ring shift register and its own control stage
   * - ``clk_mac``
     - core/6
     - divide-by-6 register in the core domain, leaves as data
     - the MAC's capture of ``mac_*``

Crossings use only the wrapped synchronizer (``brx_sync``, two stages), the
reset synchronizers (``brx_reset_sync``), the sample FIFO and a request and
acknowledge handshake between the ring and the core. Clock gates use the
wrapped ``sg13g2_slgcp_1`` (``brx_clock_gate``), whose test enable is driven
by ``test_mode``.

``clk_mac`` is high for three core cycles and low for three. The MAC bus
registers are clocked by ``clk_core`` and load four core cycles ahead of the
``clk_mac`` rising edge, which leaves about 10 ns of setup and 16 ns of hold
at the MAC against its 22 ns output delay, before pad skew.

Resets
------

``rst_n`` is asserted asynchronously and resets all three domains. Each
domain has its own reset synchronizer, bypassed in test mode, so that each
domain can be reset alone.

.. list-table::
   :header-rows: 1

   * - Reset
     - Asserted by
     - Clears
   * - core hard reset
     - ``rst_n``
     - configuration registers in the core domain, the ``clk_mac`` divider,
       the MAC output registers and the per-channel open-burst flags
   * - core datapath reset
     - ``rst_n``, ``RING_CTRL.CORE_RST``, or BIST requested
     - every datapath unit, the FIFO read side, the queue, the status
       registers and counters
   * - sample reset
     - ``rst_n``, ``RING_CTRL.SMP_RST``, or the core datapath reset
     - sample capture and the FIFO write side
   * - ring reset
     - ``rst_n``
     - ring shift register and ``RING_CTRL``, ``RING_STATUS``

The two ends of the sample FIFO are reset together: each side takes its own
reset or the other domain's, brought in through a reset synchronizer, and
nothing is captured while either is asserted.

The soft resets ``RING_CTRL.CORE_RST`` and ``RING_CTRL.SMP_RST`` are bits of
the ring's own ``clk_cfg`` stage. They are cleared only by ``rst_n`` and
released by a later ring frame, so a soft reset lasts at least one frame and
never clears itself. Each enters the core domain through ``brx_sync``, and
the core resets that they and the BIST hold assert are cleared from core
flops, so they assert a fixed time after a core edge. Logic that the core
datapath reset does not clear reads the datapath only while a core flop
shows it running, and that flop falls one core edge before the reset
asserts. While the ring side sees the core datapath in reset
(through ``brx_sync``) it drops a transfer into the core and sets
``RING_STATUS.DROPPED``.

The MAC side keeps running through a core datapath reset. A burst that has
sent ``mac_sob`` and not yet ``mac_eob`` when the datapath is reset, when BIST
is entered, or when the sample side is reset, ends on the MAC bus with an
abort beat: ``mac_valid``, ``mac_eob``, and I and Q of -128.

The minimum length of each reset is given in the interface description. It
covers the slowest clock that the reset must clear, every synchronizer
stage and the FIFO and ring handshakes.

Modes
-----

.. list-table::
   :header-rows: 1

   * - Mode
     - Case analysis
     - Clocks
   * - ``func``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 0
     - ``clk_core`` 8.138 ns, ``clk_smp`` 48.828 ns, ``clk_cfg`` 100 ns,
       ``clk_mac`` generated
   * - ``shift``
     - ``test_mode`` 1, ``scan_en`` 1
     - ``clk_core``, ``clk_smp`` and ``clk_cfg`` at 50 ns with one waveform
   * - ``bist``
     - ``test_mode`` 0, ``scan_en`` 0, ``bist_en`` 1
     - as ``func``

In every mode the setup uncertainty is 0.25 ns and the hold uncertainty
0.05 ns.

``bist_en`` enters through ``brx_sync``. While BIST is requested the datapath
is held in reset and the configuration registers are kept. The BIST
controller changes a macro's ``BIST_EN`` only with ``MEN`` and ``BIST_MEN`` low
for a cycle on each side, as the macros' datasheets require. March C- leaves
the macros cleared, so a core reset and a reload of the preamble store are
required after BIST.

Test
----

All flops are scan flops in two chains of equal length, stitched by
placement after the first global placement. Where a chain passes from one
clock domain to another it goes through a lockup latch, and no chain ends on
a synchronizer's first stage. In test mode the reset synchronizers are
bypassed, the clock gates are enabled, and the macros' enables are held off
during shift. ``scan_out`` is tied low in the RTL and driven by the chains
once they are stitched.
