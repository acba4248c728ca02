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
significant bit first, followed by the edge that ends it and 12 cycles with
``cfg_frame`` low. A read is a read command followed by a frame whose
command bits 23:16 are not zero, which the chip ignores and which carries
the answer out. The answer must repeat the command in bits 31:16. A read
sent while the core is in reset must come back unchanged, data bits
included.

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
   * - Watchdog
     - A run that is still going at 1.5 times its planned length plus
       800 us fails.

Where a run resets the chip in mid-burst, the gate stays high until the
reset has landed at the latest and falls while the reset is still held.
A reset may cut a burst that is open when the reset lands, or that ended
less than 900 words (44 us) before, since the equalizer lags its input by up
to about 175 symbols. Such a burst must either arrive whole, or arrive as a
leading part of the model's burst closed by an abort beat, or not start at
all. The ``ABORT`` bits of ``STATUS`` are not compared where such a burst
exists, because the model cannot tell which of the three happened. A hard
reset closes an open burst without an abort beat, so the testbench takes a
burst that is open at ``rst_n`` as cut there.

Runs
----

Each run is selected by ``+test=<run>``. The sign-off runs add
``+period_ns=8.138``. Lengths are those of the cases for order 10.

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
     - 103,000
     - S3
   * - ``qam64``
     - 64-QAM on both channels, then ingress that fades evenly from 400 to
       200 LSB over the next window, after which the solve must not be
       abandoned
     - 75,000
     - S2
   * - ``carrier``
     - 64-QAM on channel 0 under a steady carrier of 400 LSB at band centre,
       decisions also compared with the transmitted symbols
     - 51,000
     - S1
   * - ``workload``
     - 64-QAM bursts of 260 symbols, one channel's gap window under the other
       channel's burst, so that accumulation, solving, cancellation and
       equalization overlap, with two tones of ingress that reach 500 LSB;
       measures ``sample_interval_cycles``
     - 81,000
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
     - every register after reset, write and read back, an unlisted
       address, the preamble store's address increment and wrap, a read
       dropped while the core is in reset, ``DROPPED`` and its clearing,
       ``RW1C`` clearing of ``STATUS`` bit by bit
     - 60,000
     - R1
   * - ``order``
     - run-time order changes to 4, 1 and 15 (taken as ``PRED_ORDER``), each
       followed by a fresh window, a solve and bursts
     - 144,000
     - R2
   * - ``bist``
     - ``bist_en`` raised while channel 1 is in a burst, ``BIST_STATUS``
       read after it falls, the core reset and preamble reload, then fresh
       solves and bursts
     - 107,000
     - R5
   * - ``resets``
     - core soft reset, sample soft reset (with bursts open on both
       channels) and both together in mid-burst, each soft reset alone six
       times in successive phases of the sample clock, ``rst_n`` in
       mid-burst (held 2 us) and for 300 ns in each core cycle of a sample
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

``SOLVE_CYCLES`` counts from the pop of the strobe's word. The 57 cycles
bound the time from the pin to that pop: one sample period of capture (6),
three core cycles for the write pointer's two synchronizer stages and edge
alignment, and at most eight words ahead of it in the FIFO, one slot of six
cycles each. A run that reads a counter of 0 or 0xFFFF, or a sample count
that did not advance, fails instead of printing the figure.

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
noise of 2 LSB, rounding and clipping to 10 bits), the script and the
expected symbols. A ring action lands in the core some words after the word
at which it starts, between 56 and 93 words for a frame and within ten words
for a pin. The generator runs the model twice, once with every action at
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

The interface description does not yet give the minimum length of each
reset. The testbench holds ``rst_n`` low for 300 ns, which covers two
synchronizer stages of the slowest clock, ``clk_cfg``, plus one cycle of
alignment. A soft reset lasts one ring frame, the minimum that the ring's
own stage allows. After ``rst_n`` rises, the first ring frame shifts on the
third rising edge of ``clk_cfg``, which is the first edge after the ring's
reset synchronizer has released.

Regenerating the cases
----------------------

.. code-block:: text

   make -f tests/cases.mk cases PRED_ORDER=10

The cases of another order go to ``tests/cases/order<P>/``. The target
``bench-sim`` of the same file runs every run in the simulator that the
project's tool settings name.
