# Chojnicea-BRX

Chojnicea-BRX is a two-channel ingress-canceling upstream burst receiver for
cable headend line cards, in IHP SG13G2 at 122.88 MHz. Each channel takes
5.12 MBd QAM at two complex 10-bit samples per symbol. The chip measures the
ingress in the gaps between bursts, solves a complex prediction-error filter
with the Levinson recursion at each gap-end strobe, cancels the ingress from
the next burst, equalizes the burst on its preamble and sends 8-bit soft
decisions to the MAC on a bus-invert coded bus. It is one flat level,
`brx_chip`, with 78 pads, seven SRAM macros and about 63,800 logic cells at
predictor order 8.

![routed layout](doc/layout.png)

The design is **not signed off**. The RTL is frozen ([runs/freeze](runs/freeze.rst)),
with the die fixed at 2,540 um square (6,451,600 um2). It was reopened three
times: for the equalizer's preset (design review S1) and training step
(design review S5), and for faults of the burst queue and the soft resets,
after which each channel keeps three burst entries and every soft reset
reaches the core's reset synchronizers through a core flop. The layout was
rebuilt at the fixed outline after each change. It is routed to a filled
GDS with its seal ring, built by `make signoff` from a fresh clone of
commit `9dd2c93`. Its sign-off failed only on the pending row of a planted
fault that is now caught and on the record of a setup slack that moved,
and a second whole run on the same build, with that row removed and the
record renewed, gives SIGNOFF OPEN with 27 checks passed
([runs/signoff14](runs/signoff14.rst)). Every
check passes (function, timing in every mode and corner, clocks, static
drop, DRC with density rules, LVS, antennas, equivalence, gate-level
simulation with BIST on the final netlist, coverage, crossings and the
planted faults) except three items listed in `signoff/pending`: sign-off
counts the bond pads as signal wiring above Metal5; decisions under a
strong carrier miss their goal in some random scenes; and the mutation
score is 80% against a bar of 85%, with two survivors that are equivalent
at the pins. The project's own scripts pass, the clock report among them.
Three checks do not apply: frozen and rebuilt, which judge an ECO, and
levels, which judges a hierarchy; in the fresh clone the lock check found
no locked limits to compare and did not apply either.

## Targets and results

Figures are from the run named in each row: `bench` is the bench under
sign-off, `signoff14` the whole sign-off on the build that `make signoff`
made in a fresh clone of commit `9dd2c93` (RTL of commit `baf270f`), and
`own` the project's scripts that `make signoff` ran on that build.
`.ci/run` passed 6 of 6 steps in a fresh clone of commit `f4e01bb`, the run
record's, with an empty HOME, in about 12 minutes (725 s in its steps). The figures of the layout before these changes are in
[runs/signoff13](runs/signoff13.rst).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sustained input rate | 6.0 core cycles a sample or less | 6.0 | bench `throughput` |
| Solver, idle | 1,000 cycles or less from the strobe | 470 | bench `solver` |
| Solver, two strobes together | 2,457 cycles (20 us) or less | 865 | bench `solver` |
| Decisions under a strong carrier | all correct | not met: 52 of 5,600 wrong, all in two of six random scenes (first scene 0 of 200, 175 before design review S1); the model finds wrong decisions in 22 of 96 such scenes at order 8 (537 of 86,400) | bench `carrier`; `python3 tests/carrier_scenes.py` |
| Static drop, worst rail, 1.25 times the virus power | 2% (1.6% at 1x) | 0.13% (1.23 mV, 0.10% at 1x, VSS); VDD 0.11% | signoff14 `ir` (46.4 mW workload), own drop report on signoff14 |
| Clock buffers and gates, 1.25 times | 1.5% | 0.13%, worst of 2,559 clock cells | own drop report |
| Grid current density, 1.25 times the virus current | none stated; held to the technology LEF's DC limits | 28.1% of the limit at worst (Metal1 of VDD); vias at 14.0% or under | own current-density report on signoff14 |
| Insertion delay from the pad | 3.5 ns | 2.45 ns (clk_core); clk_smp 1.28 ns, clk_cfg 0.98 ns | own clock report (slow) |
| Skew, macro clock pins included | 0.6 ns | clk_core 0.51 ns, clk_smp 0.14 ns, clk_cfg 0.02 ns, each sink at its active edge; sign-off's `clock_skew_ns`, registers only, 0.440 ns | own clock report (slow); signoff14 `clocks` |
| Macro clock lead over read registers | 0.2 to 0.4 ns | 0.227 to 0.343 ns over all 400 read registers | own clock report (slow) |
| Setup and hold, every mode and corner | no negative slack | +0.166 ns setup, +0.076 ns hold | signoff14 `slack` |
| Decision feedback subtract-and-slice | one cycle | one cycle in the RTL | equalizer chapter |
| Cells | about 32,000 (ceiling 64,000) | 63,823 logic (sign-off's bar 96,000), 66,157 all at synthesis, order 8; 76,877 placed | synthesis; signoff14 `size` |
| Utilization at freeze | 52% | 51.96% at synthesis of the frozen design; 59.8% after layout with the equalizer and queue changes | [runs/freeze](runs/freeze.rst), signoff14 |
| Die | fixed at freeze | 2,540 x 2,540 um, 6,451,600 um2 | signoff14 `goals` |
| Placement density | channel 65%, bands 55% (60% and 50% before the equalizer change) | channel 63.6%, north 52.9%, south 12.1% | detailed placement of the final layout (`brx_placement.rpt`) |
| Routing | Metal1 to Metal5 for signals | 0 router violations; no signal wire above Metal5 | signoff14 `routing`, own layer check |
| Equivalence, final netlist | proved | equivalent to the RTL, proved with the scan enable low; equivalent to the synthesized netlist, proved | own equivalence job; signoff14 `equiv` |
| Coverage, mutants | 90% lines and branches; the tool's bars | 98.2%, 96.7%; not met: 80.0% of mutants (24 of 30, bar 85%), 90.0% in control logic | signoff14 |
| LVS | clean | clean, 25 of 25 | signoff14 |
| DRC | clean | clean, density rules on | signoff14 |
| Antennas | none | none; none in the GDS with diodes counted strictly either | signoff14; own GDS antenna check |
| Gate-level runs, BIST on the final netlist | pass | 24 of 24 | signoff14 `gatesim` |
| Four-state run, scan shift | no unknown control output; every chain shifts | pass; 2 chains of 4,593 flops each | own scripts |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact model,
the RTL of every unit at full size, frozen again after the equalizer changes
and the burst queue and reset faults, the self-checking testbench (twelve
runs under sign-off and the `queue` run beside them, all bit-exact with the
model), coverage, constraints for the three modes, synthesis, the floorplan
with its frozen outline, pad ring, power grid, scan insertion, the designed
clock trunk and tree (insertion, skew and macro lead), routing (but for
sign-off's top-layer item below), antenna
repair, fill, GDS, DRC, LVS, equivalence, the reset-domain check, static
drop, the grid's current density, and the hand-off views, with one SDC for
each sign-off mode, the power-virus activity as SAIF, the drop reports at
1.25 times its power and a BIST run on the routed netlist. `make signoff`
builds all of it from a clean checkout.

Open, each listed in `signoff/pending` or in the run records:

- The mutation score over all modules is 80% (24 of 30) against sign-off's
  bar of 85%. The draw of the current RTL holds two new survivors, the
  close of entry 1 in the burst queue and the clear of `u_smp_seen`, that
  are equivalent at the pins but not proved so by the mutation tool, beside
  the four of the earlier draw that no pin can show; control logic is at
  90% (verification plan, Surviving mutants).
- Sign-off's top-layer check counts the 62 bond pads (the ports, on
  TopMetal2) as signal wiring above Metal5 (a `tool:` row, retried on
  signoff 1.6d in signoff4 to signoff14 and twice in
  [runs/routing1](runs/routing1.rst), and alone before and after
  signoff9 and before signoff11 and signoff12); sign-off's own wire
  lengths on TopMetal1 and TopMetal2 are zero, and the project's layer
  check shows no signal wire above Metal5. The limit's source, the
  specification's rule that signals route on Metal1 to Metal5, concerns
  wiring, while the check also counts every port, and a die's ports are
  its bond pads.
- Decisions under a strong carrier miss their target that all are right.
  The carrier run's six random scenes of the case of design review S1
  decide 52 of 5,400 payload symbols wrongly, in two of 36 bursts, and the
  model's sweep (`python3 tests/carrier_scenes.py`) finds a wrong decision
  in 22 of 96 scenes at order 8 (537 of 86,400 symbols), 21 at order 10
  and 27 at order 12. The chip decides exactly as the bit-exact model of
  the equalizer chapter does, so the target needs a change of the
  equalizer (verification plan, Carrier scenes).
- The receiver still decides some symbols wrongly where no goal judges it.
  Over the twelve sign-off runs without the carrier scenes the model, which
  the chip matches bit for bit, decides 694 of 4,840 payload symbols
  wrongly (823 before the training change of design review S5, and 2,515
  before the preset of S1), most of them in the two runs whose input clips,
  and the `queue` run 3 of 3,208. The 64-QAM bursts of `qam64` have 22 of
  600 wrong (133 before S5), where the floating-point form of the same
  preset leaves 14; the clipped 16-QAM burst of `long_gap` has 71 of 100, 6
  more than before S5 (verification plan, Decisions against the transmitted
  symbols). The specification sets no error rate.
- The equalizer's preset and the three-entry queue take the channel's
  placement density to 63.6%, with the region limits raised to 65% and 55%
  to hold them at the frozen outline (floorplan, Bands, strips and
  channel). Its worst lag, with both channels opening 128-symbol preambles
  together, is 428 samples against the 496 that the buffer allows
  (equalizer chapter, Burst queue).
- No order in the accepted range reaches the planned 32,000 cells. The order
  is 8, the nearest, and the planned size is corrected to about 63,800 logic
  cells, 177 below the 64,000-cell ceiling.
- Sign-off's own comparison of the netlist with the RTL rests 868 of its
  29,438 compare points (the canceller's lane products among them) on
  20,000 random cycles. The project's equivalence job proves the routed
  netlist equal to the RTL at every output and macro pin, with the scan
  enable held low and glitches and crossings left to sign-off's crossing
  check. The scan path itself is exercised by the scan shift simulation,
  which shifts a pattern through both chains.
- The soft resets' clears still reach the flops of the datapath, the FIFO
  read side and the sample side through asynchronous clear arcs, which
  sign-off's timing does not follow. The logic outside each reset no longer
  depends on them (`datapath_running`, and the sample words masked with
  `smp_reset`), and a one-off run of the open timer with those arcs
  enabled found the paths that had depended on them
  ([runs/signoff13](runs/signoff13.rst)); no project script repeats it.
- Setup holds at +0.166 ns at the slow corner, on a path of the solver
  (`phase[1]` to `order[3]`) whose last cells, an `sg13g2_a22oi_1` and an
  `sg13g2_buf_1`, each drive a long wire. The setup repair on the routed
  design aims at 0.5 ns because the router's extraction reads less wire
  capacitance than sign-off's ([runs/signoff11](runs/signoff11.rst)); it
  found setup at -0.059 ns and left +0.530 ns, where the router's
  extraction reads this path at +0.839 ns and sign-off's at +0.166 ns
  ([runs/signoff14](runs/signoff14.rst)). The margin that the router needs
  is a measured offset, not a model of sign-off's extraction, and the
  project checks the result only with sign-off's slack.

## Using the repository

`make test` runs the landing checks: the bench, coverage and mutants under
sign-off, synthesis and placement with the flow checks and the floorplan
check, the early sign-off on the placed design, equivalence of the placed
netlist, the four-state and scan shift simulations, and the unit benches.
`.ci/run` calls it step by step. `make signoff` builds the design to GDS and
runs the whole sign-off. `make unit` runs the unit benches against the unit
models, and `make cases` regenerates the bench's cases from the model.

The project needs the machine's `signoff` command, which is the sign-off of
record: only its SIGNOFF PASS is signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs
are listed in [tools/README.rst](tools/README.rst). Everything else is
OpenROAD-flow-scripts with the IHP SG13G2 kit, KLayout, ImageMagick,
Python 3 and Verilator.

## Documents

- [Specification](doc/specification.rst), with the [unit chapters](doc/units)
- [Interface](doc/interface.rst): ports, bus protocols, registers and shared resources
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst) and [floorplan](doc/floorplan.rst)
- [Verification plan](doc/verification.rst)
- [Run records](runs/README.rst)
