Verification
============

The chip is verified at its pins by one self-checking testbench, ``brx_tb``
(``tb/brx_tb.sv``), against the bit-exact model in ``model/``. The design
stands once as instance ``dut`` of ``brx_chip`` with its default parameters,
and the testbench drives every input pin. Each run reads its stimulus, its
ring script and its expected symbols from ``tests/cases/order<P>/<run>/``,
where P is the synthesized order that the testbench reads from ``ID`` at the
start. A run passes when its last line is ``BENCH PASS``. Every failed check
prints a line that begins with ``BENCH FAIL``, and ``+mac_trace`` prints
every valid beat as the testbench decodes it.

Testbench
---------

``clk_core`` runs at the period given by ``+period_ns``. ``clk_smp`` is made
from the same period and is exactly six core periods, started at an offset
from a core edge that differs from run to run. ``clk_cfg`` runs at 100 ns
from its own start. The sample bus changes at an input delay of 2 ns to
22 ns after the rising edge of ``clk_smp`` (the value differs per run). Ring
inputs change 20 ns after the rising edge of ``clk_cfg``, and ``cfg_out`` is
sampled 10 ns before the next one.

One word of the stimulus file is driven in every ``clk_smp`` cycle for the
whole run. A script runs beside it and starts each action at a given word,
or directly after the previous action where the action is chained. The
actions are ring writes and reads, ``rst_n`` pulses at a chosen core cycle
after a ``clk_smp`` edge or at a chosen ``clk_cfg`` cycle after a ring frame,
``bist_en`` changes, the reads behind the figures, and the end of the run.

A ring frame is 32 rising edges of ``clk_cfg`` with ``cfg_frame`` high, most
significant bit first, followed by the edge that ends it and 13 cycles with
``cfg_frame`` low, one more than the interface description requires. A read is
a read command followed by a frame whose command bits 23:16 are not zero,
which the chip ignores and which carries the answer out. The answer must
repeat the command in bits 31:16. A read sent while the core is in reset must
come back unchanged, data bits included.

Checks
------

These checks run in every run.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Bus-invert code
     - On every ``clk_mac`` rising edge each byte lane moves at most four of
       its nine lines, the lines hold while ``mac_valid`` is low, and a valid
       beat carries exactly the lines that the invert rule gives against the
       lane's previous lines. The lanes start from all low after ``rst_n``.
   * - Launch phase
     - ``clk_mac`` is high for three core cycles and low for three, and
       ``mac_*`` change only on the core edge two cycles after ``clk_mac``
       rises.
   * - Symbols
     - Every burst of each channel is compared symbol by symbol, in order,
       with the model's soft decisions, bit for bit.
   * - Framing
     - No second ``mac_sob`` on a channel before its ``mac_eob``, no symbol
       outside a burst, no -128 outside an abort beat, and an abort beat only
       on an open burst that a reset may have cut.
   * - Completion
     - Every burst that no reset can cut arrives before the end of the run.
   * - Status
     - ``STATUS`` at the end, and wherever the script reads it, equals the
       model's value. ``OVERFLOW``, ``QUEUE_FULL``, ``BUFFER_OVERRUN`` and
       ``ABANDONED`` are therefore clear at the end of every run, and each
       bit that a run provokes is read while set. ``RING_STATUS`` is clear at
       the end.
   * - Unknowns
     - No ``mac_*`` line is unknown after reset.
   * - Asynchronous reset
     - At the end of the run ``clk_core`` is stopped low and ``rst_n`` is
       asserted. One core period later every ``mac_*`` line and ``clk_mac``
       must be low, since the core hard reset acts without a clock edge.
   * - Watchdog
     - A run that is still going at 1.5 times its planned length plus
       800 us fails.

Where a run resets the chip in mid-burst, the gate stays high until the reset
has landed at the latest and falls while the reset is still held. A reset may
cut a burst that is open when the reset lands, or that ended less than 900
words (44 us) before, since the equalizer lags its input by up to about 222
symbols (equalizer chapter, Burst queue). Such a burst must either arrive
whole, or arrive as a leading part of the model's burst closed by an abort
beat, or not start at all. The ``ABORT`` bits of ``STATUS`` are not compared
where such a burst exists, because the model cannot tell which of the three
happened. A hard reset closes an open burst without an abort beat, so the
testbench takes a burst that is open at ``rst_n`` as cut there.

Runs
----

Each run is selected by ``+test=<run>``. The sign-off runs add
``+period_ns=8.138``. Lengths are those of the order-8 cases, six core cycles
a stimulus word.

.. list-table::
   :header-rows: 1

   * - Run
     - Content
     - Core cycles
     - Findings
   * - ``basic``
     - QPSK on channel 0, 16-QAM on channel 1, one tone and two tones of
       ingress, six bursts a channel after gaps of 90 us, which are shorter
       than the window, with a change of the ingress after the third
     - 102,000
     - S3
   * - ``qam64``
     - 64-QAM on both channels, then ingress that fades evenly from 400 to
       200 LSB over the next window, after which the solve must not be
       abandoned
     - 74,000
     - S2
   * - ``carrier``
     - 64-QAM on channel 0 under a steady carrier of 400 LSB at band centre,
       then six random scenes of the same case, each after a core reset
       (Carrier scenes below); decisions also compared with the transmitted
       symbols
     - 692,000
     - S1
   * - ``workload``
     - 64-QAM bursts of 260 symbols, one channel's gap window under the other
       channel's burst, so that accumulation, solving, cancellation and
       equalization overlap, with two tones of ingress that reach 500 LSB;
       measures ``sample_interval_cycles``
     - 80,000
     - R9, R12
   * - ``throughput``
     - order ``PRED_ORDER``, channel tags in runs of one to eight words of
       the same channel; measures ``sample_interval_cycles``; then
       ``clk_smp`` at five core periods for 200 words, which overfills the
       FIFO and sets ``OVERFLOW``, and at seven for 120 words to drain it
     - 56,000
     - R9, R11, R12
   * - ``solver``
     - an idle solve (``solver_cycles``), strobes of both channels in one
       word (``solver_pair_cycles``), and a second strobe of channel 1 while
       its own solve runs
     - 78,000
     - R4
   * - ``ring``
     - every register after reset except ``SAMPLES_LO`` and ``PS_DATA``,
       write and read back, an unlisted
       address, the preamble store's address increment and wrap, a read
       dropped while the core is in reset, ``DROPPED`` and its clearing,
       ``RW1C`` clearing of one ``STATUS`` bit and then of the rest
     - 60,000
     - R1
   * - ``order``
     - run-time order changes to 4, 1 and 15 (taken as ``PRED_ORDER``), each
       read back as the order in use and followed by a fresh window, a solve
       and bursts
     - 144,000
     - R2
   * - ``bist``
     - ``bist_en`` raised while channel 1 is in a burst, ``BIST_STATUS``
       read after it falls, the core reset and preamble reload, then fresh
       solves and bursts; at the end a second BIST run is cut short after
       5,120 core cycles, the length of March C- on ``u_bb0`` alone, and
       ``BIST_STATUS`` must then read ``DONE`` and ``FAIL`` clear
     - 107,000
     - R5
   * - ``resets``
     - core soft reset, sample soft reset (with bursts open on both
       channels) and both together in mid-burst, each soft reset alone six
       times in successive phases of the sample clock, ``rst_n`` in
       mid-burst (held 2 us) and for 200 ns in each core cycle of a sample
       transfer, ``rst_n`` in each of the 12 ``clk_cfg`` cycles after a ring
       write, a ring access directly after each reset, and bursts after them
     - 107,000
     - R1, R3, S4
   * - ``long_gap``
     - a gap of 420 us with two tones of ingress that reach 540 LSB and
       clip at full scale, before strobes on both channels; channel 1 then
       receives a weak QPSK burst against an 8-symbol preamble stored at a
       quarter of the decision scale
     - 77,000
     - R10
   * - ``protocol``
     - bursts that follow the previous burst of their channel by 10 words,
       one of them 33 samples long and so shorter than its preamble, a
       strobe inside an open burst, a burst without a strobe after a
       completed solve, random gate bits on words of the other channel,
       ``STATUS`` cleared, and a strobe on both channels right after a core
       reset, with no gap samples, whose bursts meet stale taps
     - 78,000
     - R2
   * - ``queue``
     - 64-QAM with 128 preamble symbols on both channels, one word apart,
       four times: a burst of 300 payload symbols, a short burst 205
       samples after its closing word and a burst of 100 payload symbols
       205 samples after that, each closing word carrying the strobe; the
       short burst has 1 or 4 samples, or 18 or 22 samples with a preamble
       of 8 set in the gaps around it; ``STATUS`` is read and cleared after
       each sequence
     - 327,000
     - burst queue

Sign-off takes twelve bench runs at most, so ``queue`` is not among the
runs of ``design.json``. ``make ci-bench`` runs it in the simulator after
sign-off's bench (``make -f tests/cases.mk bench-sim-queue``). With two
queue entries a channel it failed, since channel 1 opened its third burst
while its first was still equalized, in the two sequences with a short
burst of preamble 128:

.. code-block:: text

   BENCH FAIL at 1573.103 us: register 0x04 reads 0x0800, expected 0x0000 under mask 0x0fff
   BENCH FAIL at 1830.012 us: channel 1 burst 1 has 300 symbols, the model 100
   BENCH FAIL at 1926.803 us: register 0x04 reads 0x0800, expected 0x0000 under mask 0x0fff
   BENCH FAIL 17 errors in run queue

It passes with three entries. The sequences with a preamble of 8 need
``PRED_ORDER`` 12 to lose the burst with two entries, and the equalizer's
unit testbench covers that order.

Figures
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Run
     - Measured as
     - Limit
   * - ``sample_interval_cycles``
     - ``throughput``, ``workload``
     - core cycles between two reads of ``SAMPLES_LO`` and ``SAMPLES_HI``,
       divided by the count's advance
     - 6.0
   * - ``solver_cycles``
     - ``solver``
     - ``SOLVE_CYCLES0`` plus 57
     - 1,000
   * - ``solver_pair_cycles``
     - ``solver``
     - the larger of ``SOLVE_CYCLES0`` and ``SOLVE_CYCLES1`` plus 57
     - 2,457

``SOLVE_CYCLES`` counts from the cycle after the pop of the strobe's word.
The 57 cycles bound the time from the pin to that pop: one sample period of
capture (6), three core cycles for the write pointer's two synchronizer
stages and edge alignment, and at most eight words ahead of it in the FIFO,
one slot of six cycles each. The one cycle from the pop to the start of the
count is not added, so the figure can read one cycle short of that bound,
against limits that it meets by more than 500 cycles. A run that reads a counter of 0 or 0xFFFF, or a sample count
that did not advance, fails instead of printing the figure.

Decisions against the transmitted symbols
-----------------------------------------

The bench compares every soft decision with the model bit for bit, so the chip
decides exactly as the model does. Only the ``carrier`` run also compares its
64-QAM bursts with the transmitted symbols, and prints the count over all of
them as ``transmitted_symbol_errors``, whose goal is none (design review S1).
No other run prints the figure, so sign-off's goal sees that total. The goal
is not met, as the next section shows, and the bench still passes because
every decision equals the model's. The case
generator counts the same for every burst that the model decodes and that no
reset can cut, and prints it for each run (``python3 tests/gen_cases.py
--order 8``). At order 8 the model, and therefore the chip, decides these
payload symbols wrongly:

.. list-table::
   :header-rows: 1

   * - Run
     - Payload symbols
     - Decided wrongly
   * - ``basic``
     - 720
     - 61
   * - ``qam64``
     - 600
     - 22
   * - ``carrier``
     - 5,700
     - 52
   * - ``workload``
     - 1,040
     - 498
   * - ``throughput``
     - 280
     - 0
   * - ``solver``
     - 240
     - 0
   * - ``order``
     - 400
     - 0
   * - ``bist``
     - 120
     - 0
   * - ``resets``
     - 400
     - 0
   * - ``long_gap``
     - 200
     - 73
   * - ``protocol``
     - 540
     - 40
   * - ``queue``
     - 3,208
     - 3
   * - all runs
     - 13,448
     - 749

A symbol counts as wrong when its I or Q soft decision lies half the level
spacing or more from the transmitted level (for QPSK, when it is not on the
transmitted side of zero). Most of the errors left are in the two runs
whose ingress drives burst samples to the limits of the 10-bit input:
the 64-QAM bursts of ``workload`` have 89 to 220 of 260 wrong and the
16-QAM burst of ``long_gap`` 71 of 100. The other errors are in the first
burst of each channel of ``basic`` (18 and 43 of 60), which starts before
the channel's first solve has loaded and so runs with zero taps, in the
burst of ``protocol`` that meets stale taps on purpose (40 of 60), in two
of the four 64-QAM bursts of ``qam64`` (7 and 15 of 150), in the weak
QPSK burst of ``long_gap`` (2 of 100), in two of the 36 bursts of the
random scenes of ``carrier`` (42 and 10 of 150), and in the bursts of
``queue`` (3 of 3,208).

``tests/decision_probe.py`` sets these figures against floating-point
references. It takes each burst's canceled samples from the model and
decides them in floating point with the equalizer's feedforward window
(8 taps at two samples a symbol) and four kinds of feedback and training:

.. list-table::
   :header-rows: 1

   * - Column
     - Feedback
     - Taps
   * - ``ls``
     - two taps on the past decisions
     - solved by least squares over the preamble, then held
   * - ``nlms``
     - two taps on the past decisions
     - normalized LMS from the centre tap, close to the way the equalizer
       trains
   * - ``np``
     - the equalizer's own noise predictor, two taps on the past
       feedforward errors
     - least squares over the preamble for both filters, alternating
       between them in 20 rounds, then held
   * - ``preset``
     - six taps on the past decisions
     - preset from the canceller's taps as the burst opens, then
       normalized LMS over preamble and payload

The preset takes the first two terms of the inverse of the canceller's
prediction-error filter as the feedforward filter (the on-time tap and
minus the first canceller tap on the sample before it), scales it by the
gain that its output shows over the preamble, and sets each feedback tap
to the canceller's response after that filter, sampled by the transmit
pulse at that many symbols. The last column counts the burst words whose I
or Q sits at the limit of the 10-bit input, on both channels
(``python3 tests/decision_probe.py --out DIR``, about 10 s):

.. code-block:: text

    run           symbols   model      ls    nlms      np  preset  before  clipped input
    basic             720      61      18     291      85      66      72  0 of 1824
    qam64             600      22       1     530     540      14     133  0 of 1392
    carrier          5700      52       6    4957    4921      10     452  0 of 13784
    workload         1040     498     615     967     959     513     509  136 of 2208
    throughput        280       0       0     108      94       0       0  0 of 624
    solver            240       0       0       0       0       0       0  0 of 608
    order             400       0       0      98       1       0       0  0 of 1056
    bist              120       0       0       0       1       0       0  0 of 559
    resets            400       0       0       0       0       0       0  0 of 2026
    long_gap          200      73      81     148     133     118      67  33 of 448
    protocol          540      40       1      99      17      12      42  0 of 1337
    all             10240     746     722    7198    6751     733    1275

The columns show why the planned equalizer, an 8-tap feedforward filter
and the 2-tap noise predictor trained by LMS from a centre tap, decided
2,515 of the 4,840 symbols of the runs without the carrier scenes wrongly
before the change of design review S1. Its
noise predictor cannot stand in for feedback taps on the decisions: even
with both filters fitted by least squares over the preamble (``np``) it
leaves 540 of the 600 decisions of ``qam64`` wrong, because the
canceller's response leaves a feedforward error that two predictor taps do
not whiten. And LMS from the centre tap (``nlms``) does not reach usable
filters within the preamble, while least squares with two feedback taps
(``ls``) decodes every run whose input does not clip (26 wrong of the other
runs' 9,000 symbols, none in the carrier scenes). The preset needs no solve
and leaves 733 wrong, about as many as least squares. The equalizer in
fixed point (``model``) follows the preset and keeps the noise predictor.
It decides every run without clipping but ``basic``, ``qam64``,
``carrier`` and ``protocol`` without error, and leaves 746 wrong against
the floating-point preset's 733, 8 more in ``qam64`` and 42 more in
``carrier``. The specification sets no error rate, and no limit or goal
but the ``carrier`` goal judges these figures.

The column ``before`` is the equalizer's training before design review S5:
a training step half as large (a gear of 3, where it is now 4) and the
feedback taps adapting from the first preamble symbol (``equalize_burst``
with ``training_gear`` and ``feedback_in_training``). With the smaller
step the feedforward taps left their preset little before the payload, and
the wrong decisions of ``qam64`` came in runs, 133 of 600. The present
training leaves 22 of them wrong and every other run at or below the
earlier count but ``long_gap``, whose clipped 16-QAM burst has 6 more.

Carrier scenes
--------------

The ``carrier`` run draws six scenes of the case of design review S1 after
its first one, and ``tests/carrier_scenes.py`` draws many more for the
model alone. A scene is made from its seed by ``carrier_scene`` in
``tests/gen_cases.py``:

* a core reset, then ``EQ_CFG`` of both channels at 64-QAM with
  ``PRE_LEN`` 32, ``MU_FFE`` 4 and ``MU_NP`` 4, ``CTRL.ORDER`` at
  ``PRED_ORDER`` with ``AVG_SHIFT`` 2, and 32 random 64-QAM preamble
  symbols a channel
* a silent window that a strobe on both channels folds, so that the first
  gap window starts at a known word
* on each channel a steady carrier of 400 LSB at 0 Hz, at 45 degrees plus a
  random multiple of 90 degrees and within 0.3 rad of it, so that no sample
  reaches the limits of the 10-bit input, and white noise of 0.8 LSB rms in
  I and in Q
* three bursts a channel of 32 preamble and 150 payload symbols (364
  samples), with raised-cosine pulses of roll-off 0.25 at two samples a
  symbol, 8 to 10 LSB for each unit of the odd-integer levels and a random
  phase, each after a gap of 1,024 + ``PRED_ORDER`` + 270 samples and
  strobed 20 to 23 us ahead, with channel 1 up to 20 samples behind
  channel 0

The ``carrier`` run takes seeds 1 to 6 at the chip's order. Its first
scene has 0 of 200 decisions wrong, and the six random scenes 52 of 5,400,
42 in the first burst of channel 0 of seed 1 and 10 in the first burst of
channel 1 of seed 3. Every decision equals the model's, so the run ends
with ``BENCH PASS`` and prints 52 of 5,600 as its figure.

``python3 tests/carrier_scenes.py`` runs the model over seeds 1 to 96 at
orders 8, 10 and 12 (about 20 s on four processes) and lists each scene
with a wrong decision:

.. list-table::
   :header-rows: 1

   * - ``PRED_ORDER``
     - Scenes with a wrong decision
     - Bursts with a wrong decision
     - Payload symbols decided wrongly
   * - 8
     - 22 of 96
     - 36 of 576
     - 537 of 86,400
   * - 10
     - 21 of 96
     - 29 of 576
     - 417 of 86,400
   * - 12
     - 27 of 96
     - 42 of 576
     - 555 of 86,400

A burst that goes wrong has 1 to 105 of its 150 payload symbols wrong,
often in a run, and it can be any of the three bursts of a channel. In the
six scenes of the ``carrier`` run the decision probe's floating-point
preset leaves 10 wrong and least squares none. The wrong decisions
therefore come from the equalizer as the equalizer chapter specifies it,
the preset and its fixed-point training, which the model follows bit for
bit. The target of no wrong decision is not met.

Model composition
-----------------

``model/chip.py`` holds the registers and composes the unit models in pin
order. For each sample word it runs the canceller, then the gap
accumulator, whose events fold and solve at once. A solve that is not
abandoned hands its taps to the canceller, which commits them as soon as
the channel has no burst open. Each burst's canceled samples are equalized
with the channel's preamble store contents and ``EQ_CFG`` as they stood at
its first sample. The core datapath reset, the sample reset, BIST and
``rst_n`` act on the model as the specification's Resets section states,
and no word is processed while one of them is held.

Each run is made by ``tests/gen_cases.py``, which builds the channel
(raised-cosine pulses at two samples a symbol, tones of ingress, Gaussian
noise of 2 LSB, or 0.8 LSB in the carrier scenes, rounding and clipping to
10 bits), the script and the expected symbols. A ring action lands in the
core some words after the word at which it starts, between 56 and 93 words
for a frame and within ten words for a pin. The generator runs the model twice, once with every action at
the earliest word and once at the latest, and refuses a case whose bursts
differ between the two. Reads whose value differs have those bits masked.

.. list-table:: Case files, one hexadecimal entry a line after a first line
   that names the generating command
   :header-rows: 1

   * - File
     - Entry
     - Fields
   * - ``info.hex``
     - 32 bits
     - format mark 0xB2C00001, order, words, actions, expected symbols,
       ``clk_smp`` offset and input delay in ps, ring input delay in ps,
       watchdog in us
   * - ``stimulus.hex``
     - one word a ``clk_smp`` cycle
     - [25] present, [24:23] ``smp_gap_end``, [22:21] ``smp_gate``, [20]
       ``smp_chan``, [19:0] ``smp_data``
   * - ``actions.hex``
     - one action
     - [87:64] word, [63] chained, [62:56] operation, [54:48] address,
       [47:32] data or expected value, [31:16] mask, [15:0] argument
   * - ``expected.hex``
     - one symbol
     - [55] present, [54] channel, [53] first, [52] last, [51] a reset may
       cut the burst, [50] compare with the transmitted symbol, [47:40]
       tolerance, [31:24] I, [23:16] Q, [15:8] transmitted I, [7:0]
       transmitted Q

Every run begins with silence that fills a whole window, followed by a
strobe on both channels, whose solves are abandoned since lag 0 is zero.
That makes the first real window start at a known word, whatever word the
chip took first after reset, and a ring write then clears ``STATUS``.

Reset lengths
-------------

The interface description gives the minimum length of each reset. Every
``rst_n`` pulse of a run's script lasts 200 ns, that minimum, except the one
that must cut a burst while its gate is high, which lasts 2 us. The resets
before the identity read and before the stream last 400 ns. A soft reset is
set by one ring frame and released by the next, so it lasts a frame and the
gap after it, about 4.6 us against the minimum of 4.4 us. After ``rst_n``
rises, the first ring frame shifts on the third rising edge of ``clk_cfg``,
which is the first edge after the ring's reset synchronizer has released.

Regenerating the cases
----------------------

.. code-block:: text

   make -f tests/cases.mk cases

This writes the cases of order 8, the chip's order, and ``PRED_ORDER=<P>``
writes those of another order. Each order's cases go to
``tests/cases/order<P>/``. The target
``bench-sim`` of the same file runs every run in the simulator that the
project's tool settings name.

Four-state simulation
---------------------

The testbench ``brx_xprop_tb`` (``tb/brx_xprop_tb.sv``) starts ``brx_chip``
from unknown state, with no random or zero initialization, once on the RTL and
once on the synthesized netlist with the kit's cell, pad and memory models and
the cell timing off. ``rst_n`` is held low for 200 ns, the minimum that the
interface description gives (Reset lengths), while ``clk_core`` (8.138 ns),
``clk_smp`` (six core periods) and ``clk_cfg`` (100 ns) run from unrelated
start offsets. After the release the sample bus carries gap samples of both
channels with no gate and no strobe, and the ring reads ``ID``, so that
``cfg_out`` carries an answer from the core domain. The run lasts 20 us after
the release.

.. list-table::
   :header-rows: 1

   * - Check
     - Rule
   * - Known outputs
     - On every edge of ``clk_core`` from the release of ``rst_n`` to the
       end, ``mac_valid``, ``mac_sob``, ``mac_eob``, ``mac_chan``,
       ``clk_mac``, ``mac_inv``, all 16 bits of ``mac_data``, ``cfg_out`` and
       ``scan_out`` are 0 or 1.
   * - Ring answer
     - The ``ID`` read returns its command bits and the chip identity.

A run passes when the simulation exits with 0 and its last verdict line is
``XPROP PASS``. A run that cannot be built, ends early or reports an unknown
output fails.

Scan shift simulation
---------------------

The chains are stitched after the first global placement, and the flow
writes the stitched netlist beside the placement DEF (``3_place.v``).
``scripts/scan_shift.py trace`` follows each chain in that netlist from its
``scan_in`` pad through scan data pins, buffers and lockup latches to its
``scan_out`` pad. The flop count, the lockup latches and the first and last
flop of each chain must equal the stitch report (``scan_chains.rpt``), and
every scan flop of the netlist must be on a chain. A fork, a dead end, a
loop, a chain that ends elsewhere or a report line that cannot be read
fails.

The testbench ``brx_scan_tb`` (``tb/brx_scan_tb.sv``) holds ``test_mode``,
``scan_en`` and ``rst_n`` high and drives ``clk_core``, ``clk_smp`` and
``clk_cfg`` from one 50 ns waveform. ``scan_in`` changes at the falling edge
and ``scan_out`` is read 5 ns before the rising edge. Both chains are first
flushed with zeros for 64 shifts more than the longest chain, then each
receives a one followed by a 95-bit pattern. The shift at which the one
reaches ``scan_out`` is the chain's length in flops, since a lockup latch
delays the data by half a cycle and adds no shift. The pattern must follow
bit for bit, and a chain that reads anything but zero before it, or never
delivers it, fails. ``scripts/scan_shift.py check`` then requires each
measured length to equal the traced one and ``SCAN PASS`` as the bench's
last verdict. The bench model of ``bondpad_70x70`` is an empty module,
since the bond pad is a layout view only.

Reset-domain check
------------------

The soft resets of ``RING_CTRL`` are ``clk_cfg`` flops. Where they clear a
``clk_core`` reset synchronizer directly, the reset asserts at any point of
the core cycle, while logic outside that reset reads the synchronizer's
output as data. A zero-delay simulation cannot show that race, so the
structure is checked on the synthesized netlist.
``scripts/check_reset_domains.py`` reads the flat netlist and the kit's
Liberty views of its cells, pads and memories. It takes as a reset
synchronizer every flop whose data is tied high and which has an
asynchronous clear, followed by a flop that takes its output on the same
clear, and keeps those whose clock pins trace back to ``clk_core`` alone.

.. list-table::
   :header-rows: 1

   * - Rule
     - Fails on
   * - The asynchronous clear and set of both stages of each such
       synchronizer are driven, through combinational cells, only from
       ``clk_core`` registers and the ports ``rst_n`` and ``test_mode``
     - each register on another clock or on none, each other port and each
       undriven net, by name
   * - Every flop whose asynchronous clear or set is driven from such a
       synchronizer runs on ``clk_core``
     - each such flop, with its clock

A file that cannot be read or parsed, a hierarchical netlist, a cell
without a Liberty view and a netlist without a core-clock synchronizer
fail the check. It ends with ``RESET DOMAINS PASS`` or ``RESET DOMAINS
FAIL`` and takes about 3 s. The check covers the ``clk_core``
synchronizers only. ``u_smp`` on ``clk_smp`` takes the FIFO's clear from
the same sources by design, so that both ends of the FIFO reset together.

Check targets
-------------

``tests/checks.mk`` holds these targets. Their outputs go to ``build/ver2/``
(``CHECKS_BUILD``).

.. list-table::
   :header-rows: 1

   * - Target
     - Runs
   * - ``xprop-rtl``
     - the four-state simulation on the RTL
   * - ``xprop-netlist``
     - the four-state simulation on ``build/synth/brx_chip.v``
       (``XPROP_NETLIST``)
   * - ``xprop``
     - both four-state simulations
   * - ``scan-shift``
     - the chain trace and the scan shift simulation on the placed netlist of
       the flow run ``SCAN_RUN`` (default ``ci``)
   * - ``reset-domains``
     - the reset-domain check on ``build/synth/brx_chip.v``
       (``RESET_NETLIST``)
   * - ``checks``
     - all of the above

Check results
-------------

The checks were run at ``PRED_ORDER`` 8 on the netlist that each row names
(synthesized, placed by the CI flow run, or routed). Each was also run once
on a broken copy of its input, to show that it fails.

.. list-table::
   :header-rows: 1

   * - Check
     - Input
     - Result
   * - Four-state, RTL
     - the RTL
     - pass, every output known from the release on
   * - Four-state, RTL
     - a copy whose output queue leaves ``mac_data`` out of its reset
     - fails, ``mac_data`` unknown on every edge after the release
   * - Four-state, netlist
     - the synthesized netlist
     - pass
   * - Four-state, netlist
     - a copy with the reset pin of the ``mac_data[3]`` flop tied high
     - fails, ``mac_data`` unknown
   * - Four-state, netlist
     - the final netlist of signoff3, whose chain 1 ended on a flop
       without reset
     - fails, ``scan_out[1]`` unknown for the whole run
   * - Four-state, netlist
     - the final netlist of signoff4, each chain ending on a flop with a
       reset
     - pass
   * - Four-state, netlist
     - a copy cut short in the middle of ``brx_chip``
     - fails, the simulation cannot be built
   * - Four-state, netlist
     - a netlist path that does not exist
     - fails, the target stops before the simulation
   * - Chain trace
     - the CI placement of the RTL as first frozen
     - pass, chain 0 has 4,108 flops and two lockup latches
       (``clk_cfg`` to ``clk_smp`` and ``clk_smp`` to ``clk_core``), chain 1
       has 4,108 flops in ``clk_core`` alone, as in the stitch report; all
       8,216 scan flops are on a chain
   * - Scan shift
     - the CI placement of the RTL as first frozen
     - pass, both chains shift 4,108 flops and return the pattern intact
   * - Chain trace
     - a copy with the scan data pin of chain 1's 2,001st flop tied low
     - fails, chain 1 ends after 2,000 flops
   * - Scan shift
     - the same copy, against the intact lengths
     - fails, the pattern never arrives on chain 1
   * - Scan shift
     - a copy with the test enable of one gap accumulator clock gate tied
       low
     - fails, chain 0 reads unknown after the flush, because the flops
       behind that gate no longer shift; the trace passes, since the
       structure is intact
   * - Length comparison
     - an expected length of chain 1 one flop longer
     - fails
   * - Chain trace
     - a stitch report with an unreadable line
     - fails
   * - Equivalence, final netlist (``make signoff-equiv``)
     - the routed netlist of signoff6 against the RTL, ``scan_en`` held
       low
     - pass, equivalent (exit 0), 2,109 compare points, the 68 macro and
       pad boxes compared at their pins
   * - Equivalence, final netlist
     - a copy in which the buffer ahead of the ``mac_valid`` pad is an
       inverter
     - fails, not equivalent (exit 1)
   * - Four-state, RTL and netlist; scan shift; equivalence
     - the RTL after the equalizer change and the routed netlist of
       signoff7, and again of the layout rebuilt for signoff8
     - pass; chain 0 has 4,549 flops and two lockup latches, chain 1 4,548
       flops, all 9,097 scan flops on a chain, and both return the pattern
       intact; equivalent (exit 0) with ``scan_en`` held low
   * - Four-state, RTL and netlists, ``rst_n`` held for the minimum of
       200 ns
     - the RTL, the synthesized netlist and the routed netlist of the
       layout rebuilt for signoff8
     - pass, every output known from the release on
   * - Four-state, RTL and netlist; scan shift; equivalence
     - the RTL after design review S5 and the routed netlist of signoff11
     - pass; chain 0 has 4,549 flops and two lockup latches, chain 1 4,548
       flops, and both return the pattern intact; every output known from
       the release on; equivalent (exit 0) with ``scan_en`` held low
   * - Four-state, RTL and netlist; scan shift; equivalence
     - the RTL with the three-entry burst queue and the synchronized soft
       resets, and the routed netlist of signoff13
     - pass; both chains have 4,593 flops, chain 0 with two lockup
       latches, all 9,186 scan flops are on a chain, and both return the
       pattern intact; every output known from the release on; equivalent
       (exit 0) with ``scan_en`` held low
   * - Four-state, RTL and netlist; scan shift; equivalence
     - the same RTL and the routed netlist of signoff14, with the lockup
       latches on their tree level and a clock cell at every macro port
     - pass; as for signoff13, both chains return the pattern intact and
       the routed netlist is equivalent (exit 0) with ``scan_en`` held low
   * - Reset domains
     - the synthesized netlist of the RTL with the soft resets taken
       directly from the ring
     - fails, 4 crossings: the clears of ``u_datapath`` and
       ``u_fifo_read`` are driven from ``ring_ctrl[0]``, and those of
       ``u_fifo_read`` and ``u_smp_seen`` from ``ring_ctrl[1]``, both
       clocked by ``clk_cfg``
   * - Reset domains
     - a copy of that netlist in which a ``clk_smp`` flop of the FIFO write
       side is cleared by the datapath reset
     - fails, ``u_datapath`` clears ``write_gray[0]``, clocked by
       ``clk_smp``
   * - Reset domains
     - a copy in which ``bist_en`` drives the clear of ``u_smp_seen``
     - fails, ``port bist_en``
   * - Reset domains
     - a netlist path that does not exist, and a netlist cut short
     - fails, the file cannot be read or parsed
   * - Reset domains
     - a synthesis of a copy of the RTL that brings both soft requests
       through ``brx_sync`` on ``clk_core``
     - pass, the four ``clk_core`` synchronizers and the 3,121, 48 and 188
       flops on the datapath, FIFO read and hard resets
   * - Reset domains
     - the synthesized netlist of the RTL after the reset change, whose
       soft resets and BIST hold reach the synchronizers from ``clk_core``
       flops
     - pass, the four ``clk_core`` synchronizers and the 3,120, 48 and 193
       flops on the datapath, FIFO read and hard resets

Faults planted by sign-off
--------------------------

The sign-off configuration lists three faults that are special to this
chip. Sign-off's ``faults`` check plants each in a copy of the project and
its build, and passes only where the named check or command, which passes
on the clean copy, fails on the planted one. The files are in
``tests/faults/``, and each says that it is a deliberate test bug. The
results are those of the run faults1: sign-off's ``faults`` check alone
(``--only faults``), on the layout rebuilt from commit db18a95 (see run
record signoff8), which caught all three in 198 s. The whole sign-off
signoff9 on the same layout caught all three again, in 105 s, with the same
messages, and signoff11, on the layout after design review S5, caught all three again, in 37 s. The damaged files lie in the copy; the build's own clock report
and DEF were unchanged after it. On the layout of signoff14 ``--only
faults`` caught all three again, in 95 s.

.. list-table::
   :header-rows: 1

   * - Fault
     - Planted
     - Must fail
     - Result
   * - ``coder_no_invert``
     - the output coder raises the invert line but sends the byte as it is
     - the bench
     - caught: the ``basic`` run fails at 280.505 us, since lane 1 toggled
       7 of its nine lines
   * - ``late_read_register``
     - the first read register behind a macro in the final layout's clock
       report at the slow corner arrives 0.5 ns later
     - ``make signoff-clock``, with a lead outside 0.2 to 0.4 ns
     - caught: ``FAIL slow: u_core.u_ac.u_mem/A_CLK leads
       u_core.u_ac.dout[32] ... by 0.801 ns``
   * - ``top_metal_wire``
     - the first Metal5 segment of a signal net in the final DEF lies on
       TopMetal1
     - ``make signoff-layers``, with a wire on TopMetal1
     - caught: ``FAIL net _000024_ wired on TopMetal1``

No flat timing check across a hierarchy is run. ``brx_chip`` is one flat
level, so sign-off's timing of the die in every mode and corner, on its
own extraction, is already the flat timing, and sign-off reports its
``levels`` check as not applicable.

Surviving mutants
-----------------

The table lists every mutant that survived a mutation run at ``PRED_ORDER`` 10
or 8 before the checks of this section were added. The testbench drives every
pin and sees nothing inside the chip, so each survivor was either given a
check at the pins or is listed with the reason why the pins cannot show it.
The draw depends on the RTL and the order, so a mutant that the current draw
lacks was checked on a copy of the RTL with that change. The draw of the RTL
with the three-entry burst queue and the synchronized soft resets, at order 8,
catches 24 of 30 mutants over all modules (80.0%, two more proved equivalent
by the mutation tool) and 18 of 20 in control logic (90.0%), so sign-off's bar
of 85% over all modules is not met. Two of its six survivors over all modules
are new with that RTL, and both are equivalent at the pins. The draw of the
RTL before it caught 26 of 30 with the other four survivors.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Outcome
     - Reason or test
   * - ``brx_reset_sync``, the second stage of the core hard reset's
       synchronizer never reset
     - caught
     - With the clock running the stage clears one core cycle after
       ``rst_n`` falls, which no earlier check could see. The asynchronous
       reset check at the end of every run stops ``clk_core`` first, and the
       MAC lines then stay at their last beat. The draw at order 8 lacks this
       mutant, and the ``basic`` run fails on a copy of the RTL with that
       reset removed.
   * - ``brx_mbist``, ``next_descending`` inverted
     - caught
     - The March elements after the first then start at the wrong end of
       the address range and end after one word. The fault-free memory
       models still pass, so the run reports ``DONE`` without ``FAIL``, but
       after about 2,200 core cycles instead of about 21,100. The ``bist``
       run's BIST that is cut short after 5,120 cycles then reads ``DONE``.
   * - ``brx_sram_2p_512x32`` (``u_bb0``), ``bist_a_enable`` stuck at 1 at
       ``A_BIST_MEN``
     - not observable at the pins
     - The BIST controller drives both ports of a two-port macro with one
       address, one data bit and one write and read enable. Port A is then
       enabled while port B works, with the same operation on the same
       word. A second write of the same value leaves the array as it was,
       the extra port A reads are not compared because the check takes port
       B's data in those cycles, and outside BIST the macro ignores its BIST
       pins. The fault breaks the macros' rule that a write never meets
       another access on one address, and the wrapper's collision assertion
       fails on it in the ``bist`` run (checked in the simulator with the
       enable tied high). Mutants are simulated without assertions.
   * - ``brx_sram_2p_256x32`` (``u_fs0``), ``bist_a_enable`` stuck at 1
     - not observable at the pins
     - As for ``u_bb0``. The wrapper's assertion fails on it in the ``bist``
       run.
   * - ``brx_clock_gate`` of a gap accumulator lag, ``test_en`` stuck at 0
     - not observable at the pins of the RTL
     - The test enable matters only with ``test_mode`` high, which every
       functional mode holds low, and the RTL has no scan chains, since they
       are stitched after placement. The scan shift simulation covers the
       fault on the placed netlist, where it breaks chain 0 (see Check
       results).
   * - ``brx_gap_lane`` (``u_lane_b``), ``operand_valid`` stuck at 1 as the
       load condition of ``product_qi``
     - equivalent
     - ``product_qi`` is then loaded in every cycle. Its operands change
       only with ``issue``, and ``product_qi`` is read only with
       ``product_valid``, which follows ``operand_valid`` by one cycle, so
       every value that is read is the one that the design loads. The
       mutation tool's proof did not finish within its time.
   * - ``brx_equalizer``, ``rel[0] >= 5'd4`` stuck at 1 in ``level_fill``,
       the clear of channel 0's decision levels
     - equivalent
     - The clear turns the channel's ring of seven decision levels with
       zeros entering, in every preset period ahead of the burst's first
       symbol. The mutant adds four turns to the thirteen of each period,
       and the ring is all zeros after either. No decision of the channel
       enters the ring in those periods, since the channel's previous burst
       ends before its estimation starts.
   * - ``brx_eq_burst`` of channel 0, the value that the close of entry 1
       gives ``n_ended0`` stuck at 1
     - equivalent
     - ``burst_end`` closes the newest open burst. Entry 1 exists only for a
       burst that opened after the burst in entry 0 had ended, so when entry
       1 is the one that closes, ``ended0`` is already set and the mutant
       writes the value it holds.
   * - ``brx_resets``, ``smp_clear_n`` stuck at 1, so ``u_smp_seen`` is never
       cleared
     - equivalent
     - ``smp_reset`` still rises and stays high with the synchronized
       ``SMP_RST`` request, and only its release comes two core edges early.
       ``u_fifo_read`` takes the same request and releases two edges after
       it falls, so no word arrives in those two cycles, and ``smp_reset``
       acts only on a channel with a word or an open burst, which the first
       cycle of the reset has closed. After ``rst_n`` the datapath is in
       reset for as long as ``smp_reset`` would be.
   * - ``brx_gap_lane`` (``u_lane_a``), ``operand_lag[3]`` stuck at 0 in the
       load of ``product_lag``
     - equivalent at ``PRED_ORDER`` 8
     - Lane A takes the odd lags up to the run-time order, which is at most
       ``PRED_ORDER``, so at order 8 its lags are 1, 3, 5 and 7 and bit 3 is
       never set. At order 10 the ``carrier`` run catches it.
