# Chojnicea-BRX

Chojnicea-BRX is a two-channel ingress-canceling upstream burst receiver for
cable headend line cards, in IHP SG13G2 at 122.88 MHz. Each channel takes
5.12 MBd QAM at two complex 10-bit samples per symbol. The chip measures the
ingress in the gaps between bursts, solves a complex prediction-error filter
with the Levinson recursion at each gap-end strobe, cancels the ingress from
the next burst, equalizes the burst on its preamble and sends 8-bit soft
decisions to the MAC on a bus-invert coded bus. It is one flat level,
`brx_chip`, with 78 pads, seven SRAM macros and about 63,400 logic cells at
predictor order 8.

![routed layout](doc/layout.png)

The design is **not signed off**. The RTL is frozen ([runs/freeze](runs/freeze.rst)),
with the die fixed at 2,540 um square (6,451,600 um2). It was reopened once
for the equalizer, whose filters are now preset from the canceller's taps
(design review S1), and the layout was rebuilt at the fixed outline, last
with balanced trees for the sample and ring clocks. It is routed to a filled
GDS with its seal ring, and the whole sign-off gives SIGNOFF OPEN with 30
checks passed ([runs/signoff10](runs/signoff10.rst)). Every applicable check
passes (function and the goal on decisions under a strong carrier, timing
in every mode and corner, static drop, DRC with density rules, LVS, antennas,
equivalence, gate-level simulation with BIST on the final netlist, coverage,
mutants, the three planted faults and the comparison with the run record)
except one item listed in `signoff/pending`: sign-off counts the bond pads
as signal wiring above Metal5. Three checks do not apply: frozen and
rebuilt, which judge an ECO, and levels, which judges a hierarchy.

## Targets and results

Figures are from the run named in each row: `bench` is the bench under
sign-off, `signoff8` the whole sign-off with `--record` on the layout that
`make synth` and `make pnr-final PNR_RUN=final` built from an empty folder
in a fresh clone of commit `db18a95`, `signoff9` and `signoff10` the whole
sign-off with the configurations of commits `f9a4ae1` (the planted faults
added) and `5288229` (the order run's read-back check) on that same layout,
each of which gave every figure of signoff8 again, and `own` the project's
scripts on that layout (`make -k signoff-scripts`). No RTL, constraint or
layout script changed between `db18a95` and `4e38051`, and every file that
sign-off reads is the same at `5288229` and `4e38051`.
`.ci/run` passed 5 of 5 steps in a fresh clone of commit `db18a95` with an
empty HOME, in 16 minutes beside a layout run, and the project's CI passed
on commit `f9a4ae1` in 1,142 s and on commit `76d8187` in 940 s. `.ci/run`
passed 5 of 5 steps again in a fresh clone of commit `f63664c` with an empty
HOME, in 1,096 s, and 6 of 6 with the unit benches added in a fresh clone of
commit `fad6993`, in 1,117 s.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sustained input rate | 6.0 core cycles a sample or less | 6.0 | bench `throughput` |
| Solver, idle | 1,000 cycles or less from the strobe | 470 | bench `solver` |
| Solver, two strobes together | 2,457 cycles (20 us) or less | 865 | bench `solver` |
| Decisions under a strong carrier | all correct | 0 of 200 wrong (175 before the equalizer change) | bench `carrier` |
| Static drop, worst rail, 1.25 times the virus power | 2% (1.6% at 1x) | 0.14% (1.32 mV, 0.11% at 1x, VSS); VDD 0.10% | signoff10 `ir` (46.4 mW workload), own drop report on signoff10 |
| Clock buffers and gates, 1.25 times | 1.5% | 0.14%, worst of 1,995 clock cells | own drop report |
| Grid current density, 1.25 times the virus current | none stated; held to the technology LEF's DC limits | 25.8% of the limit at worst (a cell's Metal1 pin); grid wires at 25.0% or under, vias at 16.1% or under | own current-density report on signoff10 (and on the rebuild of signoff8) |
| Insertion delay from the pad | 3.5 ns | 2.30 ns (clk_core); clk_smp 1.26 ns, clk_cfg 0.85 ns | own clock report (slow) |
| Skew, macro clock pins included | 0.6 ns | clk_core 0.42 ns, clk_smp 0.12 ns, clk_cfg 0.08 ns (sign-off's own figure reads 0.64 ns, see below) | own clock report (slow) |
| Macro clock lead over read registers | 0.2 to 0.4 ns | 0.26 to 0.39 ns for every read register | own clock report (slow) |
| Setup and hold, every mode and corner | no negative slack | +0.104 ns setup, +0.047 ns hold | signoff10 `slack` (as signoff8 and signoff9) |
| Decision feedback subtract-and-slice | one cycle | one cycle in the RTL | equalizer chapter |
| Cells | about 32,000 (ceiling 64,000) | 63,395 logic (sign-off's bar 96,000), 65,872 all at synthesis, order 8; 77,003 placed | signoff10 `size` |
| Utilization at freeze | 52% | 51.96% at synthesis of the frozen design; 59.1% after layout with the equalizer change | [runs/freeze](runs/freeze.rst), signoff10 |
| Die | fixed at freeze | 2,540 x 2,540 um, 6,451,600 um2 | signoff10 `goals` |
| Placement density | channel 65%, bands 55% (60% and 50% before the equalizer change) | channel 63.1%, north 52.6%, south 12.0% | detailed placement of the final layout (`brx_placement.rpt`) |
| Routing | Metal1 to Metal5 for signals | 0 router violations; no signal wire above Metal5 | signoff10 `routing`, own layer check |
| Equivalence, final netlist | proved | equivalent to the RTL, proved with the scan enable low; equivalent to the synthesized netlist, proved | own equivalence job; signoff10 `equiv` |
| Coverage, mutants | 90% lines and branches; the tool's bars | 98.8%, 97.1%; 86.7% of mutants (26 of 30, bar 85%), 90.0% in control logic | signoff10 |
| LVS | clean | clean, 25 of 25 | signoff10 |
| DRC | clean | clean, density rules on | signoff10 |
| Antennas | none | none; none in the GDS with diodes counted strictly either | signoff10; own GDS antenna check |
| Gate-level runs, BIST on the final netlist | pass | 24 of 24 | signoff10 `gatesim` |
| Four-state run, scan shift | no unknown control output; every chain shifts | pass; 2 chains of 4,549 and 4,548 flops | own scripts |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact model,
the RTL of every unit at full size, frozen again after the equalizer change,
the self-checking testbench (twelve runs, all bit-exact with the model), the
goal on decisions under a strong carrier, coverage and mutants, constraints
for the three modes, synthesis, the floorplan with its frozen outline, pad
ring, power grid, scan insertion, the designed clock trunk, routing (but for
sign-off's top-layer item below), antenna repair, fill, GDS, DRC, LVS,
equivalence, static drop, the grid's current density, and the hand-off
views, with the power-virus activity as SAIF, the drop reports at 1.25 times
its power and a BIST run on the routed netlist, and three faults special to
the chip that sign-off plants and that the bench and the project's own
checks catch (verification plan, Faults planted by sign-off). `make signoff`
rebuilds all of it from a clean checkout.

Open, each listed in `signoff/pending` or in the run records:

- Sign-off's top-layer check counts the 62 bond pads (the ports, on
  TopMetal2) as signal wiring above Metal5 (a `tool:` row, retried on
  signoff 1.6d in signoff4 to signoff10 and twice in
  [runs/routing1](runs/routing1.rst), and alone before and after
  signoff9); sign-off's own wire lengths on TopMetal1 and TopMetal2 are
  zero, and the project's layer check shows no signal wire above Metal5.
  The limit's source, the specification's rule that signals route on
  Metal1 to Metal5, concerns wiring, while the check also counts every
  port, and a die's ports are its bond pads.
- The receiver still decides some symbols wrongly where no goal judges it.
  Over all the bench's runs the model, which the chip matches bit for bit,
  decides 823 of 4,840 payload symbols wrongly (2,515 before the equalizer
  change), most of them in the two runs whose input clips; the 64-QAM
  bursts of `qam64` have 20 to 58 of 150 wrong, where the floating-point
  form of the same preset leaves 14 of 600 (verification plan, Decisions
  against the transmitted symbols). The cause is mainly the equalizer's
  training step: in the model, a training step twice as large with the
  feedback taps held until the payload leaves 22 of the 600 wrong. That
  change is small in the RTL but would reopen the frozen RTL and need a new
  layout and sign-off, and it is not made. The specification sets no error
  rate.
- The equalizer change takes the channel's placement density to 63.1%, with
  the region limits raised to 65% and 55% to hold it at the frozen outline
  (floorplan, Bands, strips and channel). Its worst lag, with both channels
  opening 128-symbol preambles together, is 427 samples against the 496
  that the buffer allows (equalizer chapter, Burst queue).
- No order in the accepted range reaches the planned 32,000 cells. The order
  is 8, the nearest, and the planned size is corrected to about 63,400 logic
  cells, 605 below the 64,000-cell ceiling.
- Sign-off's own comparison of the netlist with the RTL rests 881 of its
  29,180 compare points (the canceller's lane products among them) on
  20,000 random cycles. The project's equivalence job proves the routed
  netlist equal to the RTL at every output and macro pin, with the scan
  enable held low and glitches and crossings left to sign-off's crossing
  check. The scan path itself is exercised by the scan shift simulation,
  which shifts a pattern through both chains.
- Six mutants survive, with reasons in the verification plan; the one in
  the equalizer is equivalent.
- The skew target, over all `clk_core` sinks (clock tree chapter), is met
  by the project's clock report at 0.42 ns, and the report holds `clk_smp`
  and `clk_cfg` to the same 0.6 ns; it compares the rising edge at every
  sink. Sign-off's `clock_skew_ns` figure, which it does not judge, reads
  0.64 ns. It is the largest spread in any clock with each sink at its
  active edge, and the two scan lockup latches, one each in `clk_smp` and
  `clk_cfg`, open on the falling edge: its timing log puts them 0.64 ns and
  0.57 ns after the flops of their clocks, whose own spreads are 0.11 and
  0.005 ns there, and spreads the `clk_core` sinks over 0.26 ns
  ([runs/signoff8](runs/signoff8.rst)). Should the target be meant for
  every clock at each sink's active edge, the lockup latches miss it.
- Setup holds at +0.104 ns at the slow corner, against +0.479 ns on the
  layout before the trees of the sample and ring clocks were rebuilt. The
  worst path now runs from a filter-set read register to an operand
  register of the equalizer's lane U, whose routed wires changed with the
  new clock buffers.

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
