Design review
=============

The plan was reviewed before design work, from the requirements and the plan
alone and apart from its writing. Each finding below was checked against the
plan and the kit and fixed in the plan before the RTL was written. Findings
S1 to S4 come from a second reading of the plan and were settled in the
specification, and the fix of S1 later reopened the frozen RTL. S5 comes
from the decision probe after that change and reopened it a second time.
The last column names the test or run that must show the fix.

.. list-table::
   :header-rows: 1
   :widths: 5 30 8 32 25

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run
   * - R1
     - The core soft reset bit lived in the core domain that it resets, so
       it cleared itself within a few core cycles, and the still-pending ring
       request set it again, resetting the core every 40 ns.
     - serious
     - The soft reset bits of the core and the sample side are held in the
       ring's ``clk_cfg`` stage, cleared only by ``rst_n`` and released by a
       later frame. The ring drops a transfer while the core is in reset and
       sets ``RING_STATUS.DROPPED``.
     - Testbench run ``resets``: each soft reset alone in mid-traffic at its
       minimum length, and a ring access in the first cycle after it ends.
   * - R2
     - Reset does not clear the autocorrelation RAM. From an all-ones start
       every word reads -1 and the first fold averages into it. After BIST
       the RAM is zero, and a strobe with no gap samples divides by zero.
     - serious
     - A valid flag per channel in flops, cleared by the datapath reset, BIST
       and an order change. The first fold writes instead of averaging. A
       solve whose lag 0 or any error power is not positive is abandoned
       and counted.
     - Gate-level runs from random and all-ones starts (sign-off); testbench
       run with a strobe and no gap samples right after reset.
   * - R3
     - The FIFO's write and read pointers were reset by two independent
       domain resets, so a sample-side reset mid-burst left an impossible
       occupancy and replayed stale words with their gate and strobe bits.
     - serious
     - Both ends reset together: each side takes its own reset or the
       other's through a reset synchronizer, nothing is captured while
       either is asserted, and an open burst ends with an abort beat.
     - Testbench run ``resets``: each domain reset alone in each cycle of a
       FIFO transfer, checked against the model.
   * - R4
     - A second strobe of a channel during its own queued solve folded new
       lags into the RAM while the solve read it, mixing old and new lags
       into a reflection coefficient above one.
     - serious
     - The solver copies its channel's lags into the filter set's scratch
       area at its start. The next fold of the same channel needs a new
       window of 1,024 samples, far longer than a solve. Solved taps load
       into the canceller only while the channel has no open burst.
     - Testbench run ``solver``: two channels strobing together, and a
       channel strobing again during its own solve.
   * - R5
     - ``bist_en`` as a static pin with the datapath running changed a
       macro's ``BIST_EN`` within a cycle of a functional access, and after
       BIST the MAC received March C- zeros as symbols.
     - serious
     - ``bist_en`` enters through ``brx_sync``. The datapath is held in reset
       while BIST is requested. ``BIST_EN`` changes only with ``MEN`` and
       ``BIST_MEN`` low a cycle on each side. A core reset and a preamble
       reload are required after BIST.
     - Testbench run ``bist``: entered and left with traffic running, also on
       the final netlist.
   * - R6
     - With a 300 um channel the canceller and equalizer filled its rows to
       about 100% once halos and the clock tree and repair were counted,
       while the north band sat near 30%.
     - serious
     - The channel is about 500 um, sized from the placed area at 60%
       density before the clock tree. The bands stay below 50%. A check in CI
       holds the region densities. Since the change of S1 the channel is
       588 um, with limits of 65% in the channel and 55% in the bands.
     - Placement run with a density report per region; the floorplan check
       in CI.
   * - R7
     - The grid was budgeted at 1.6% everywhere, but leaf clock buffers and
       clock gates sit in the channel's rows, so a leaf buffer could see
       2.0% at 1.25 times the power against the 1.5% limit.
     - serious
     - The grid is designed for 1.2% (14.4 mV) at the planning power of
       120 mW over every row. The clock trunk ends at the channel's west end
       under TopMetal straps.
     - Sign-off's static drop check, and the project's clock-cell drop
       script on the voltage report.
   * - R8
     - The 512x32 read path has 0.6 ns, not 1 ns, at the slow corner with
       the 5% derate. A tree that meets 0.6 ns skew with the macro clock late
       and the register early fails it.
     - serious
     - The path is budgeted at 0.6 ns. Each macro's clock pins lead its read
       registers by 0.2 to 0.4 ns, within the 0.6 ns skew.
     - Timing after placement and after the clock tree, slow corner;
       sign-off slack.
   * - R9
     - With ``clk_smp`` asynchronous to ``clk_core`` and the lanes fully busy
       at order 12, a 20 ppm faster sample clock fills the FIFO's spare
       entries in 15 ms and drops samples mid-burst.
     - serious
     - The clocks are frequency-locked by the line card and asynchronous
       only in phase. A sample that finds the FIFO full is dropped and sets a
       sticky bit, which every full-rate run checks.
     - Testbench runs ``throughput`` and ``workload`` read the overflow bit.
   * - R10
     - Gap sums grew with gap length. Lag 0 of full-scale input overflows a
       32-bit word after 4,096 samples (400 us), an ordinary quiet spell.
     - serious
     - A fixed window of 1,024 gap samples per fold (sums up to 2^29),
       skipping the first P samples after the gate closes.
     - Testbench run with a gap longer than 400 us at full-scale ingress.
   * - R11
     - The canceller read active taps from the filter set in free cycles,
       which at order 12 needs 24 reads plus the equalizer's 10 per 24
       cycles on one port.
     - minor
     - The canceller works from tap registers, loaded once per solve.
     - Testbench run ``throughput`` at order ``PRED_ORDER``.
   * - R12
     - "Finishes that sample within its slot" cannot hold with two-stage
       lanes, since the sixth product retires four cycles into the next slot.
     - minor
     - Results retire into the next slot with the channel tag carried down
       the pipeline, and same-channel samples may come back to back.
     - Testbench run ``throughput`` with runs of same-channel samples.
   * - R13
     - The unit estimates sum to 33,900 cells at order 10, so "come nearest
       32,000" would pick order 8 before anything was synthesized.
     - minor
     - The first synthesis is at order 10, and its count sets the order.
     - First synthesis cell count, recorded in the run records.
   * - S1
     - A strong steady carrier at band centre gives an order-10 predictor
       whose response subtracts about 0.2 of each of the previous five
       symbols. The 4-symbol feedforward filter cannot invert the response's
       null, and the 2-tap noise predictor leaves about -11.5 dB, short of
       the -22 dB that 64-QAM needs. A bench that compares only with the
       model still passes.
     - serious
     - The equalizer presets its filters from the canceller's taps of each
       burst. The decision probe (verification plan, Decisions against the
       transmitted symbols) found two causes: the noise predictor cannot
       stand in for feedback taps on the decisions (fitted by least squares
       over the preamble it still leaves 214 of the 300 decisions of the
       carrier run's first scene wrong), and LMS from a centre tap does not reach usable
       filters within a preamble of 16 to 32 symbols. The canceller now
       gives the equalizer its taps, which the equalizer copies at each
       burst start. The setup unit takes the first two terms of the inverse
       of the canceller's filter as the feedforward filter, measures the
       gain on the filtered on-time samples, and presets six decision-feedback
       taps from the canceller's response after that filter, sampled by the
       transmit pulse. The feedforward and feedback taps are trained by LMS
       on the error ahead of the noise predictor, which stays, with a step
       set from the power of the samples between. The carrier run's first
       scene has 0 of 200 decisions wrong at orders 8, 10 and 12, and the
       runs without the carrier scenes had 823 of 4,840 wrong at order 8
       (2,515 before), most of the rest where the input clips.
       The change reopened the frozen RTL once, and the layout was rebuilt
       at the fixed outline.
     - Testbench run ``carrier``, decisions against the transmitted
       symbols in its first scene and in six random scenes of this case,
       and the model over 96 scenes at each of orders 8, 10 and 12
       (``tests/carrier_scenes.py``). The target is missed in some scenes:
       the run has 52 of 5,600 decisions wrong, all in two of its random
       scenes, and the model has wrong decisions in 22 of 96 scenes at
       order 8 (verification plan, Carrier scenes).
   * - S2
     - Ingress that fades during the window makes the lag products at the
       window's start use samples from before it, so lag 1 can exceed lag 0,
       E goes negative and the solve is abandoned.
     - serious
     - The delay line is cleared at the start of every gap segment, so both
       samples of each product lie inside it and the lag matrix stays
       positive semidefinite apart from rounding.
     - Testbench run with ingress fading from 400 to 200 LSB over the
       window.
   * - S3
     - Gaps shorter than the 1,024-sample window (100 us) never fold, so the
       canceller is never updated and, after a reset, the valid flag never
       sets.
     - serious
     - The window's sums and count carry across gap segments until 1,024
       samples are in, and the next strobe folds them. No solve starts while
       the valid flag is clear.
     - Testbench run with 90 us gaps over several bursts.
   * - S4
     - A core soft reset in mid-burst clears the ``clk_mac`` divider, the MAC
       registers and the record of the open burst, so the promised
       ``mac_eob`` is never sent and the MAC sees a second ``mac_sob``.
     - serious
     - The divider, the MAC registers and the open-burst flags run on the
       core hard reset (``rst_n`` only). A datapath reset, BIST entry or a
       sample-side reset closes an open burst with an abort beat.
     - Testbench run ``resets``: core soft reset mid-burst, abort beat and
       framing checked.
   * - S5
     - The 64-QAM bursts of ``qam64`` follow a solve and do not clip, yet the
       model, and so the chip, decides 20 to 58 of each 150 payload symbols
       wrongly (133 of 600), where the floating-point preset leaves 14. At a
       training step of s_ffe - 3 the feedforward taps leave their preset
       little within the 24-symbol preamble, and the feedback taps follow
       the early errors at the same step.
     - serious
     - The training step is doubled (s_ffe - 4), and the feedback taps keep
       their preset until the first payload decision. ``qam64`` then has 22
       of 600 wrong and all runs 694 of 4,840 (823 before). The carrier run
       stays at 0 of 200. The RTL was reopened a second time, and the layout
       was rebuilt at the fixed outline.
     - Decision probe, column ``before`` against ``model``; testbench run
       ``carrier``.
