# Chojnicea-BRX

Chojnicea-BRX is a two-channel ingress-canceling upstream burst receiver for
cable headend line cards, in IHP SG13G2 at 122.88 MHz. Each channel takes
5.12 MBd QAM at two complex 10-bit samples per symbol. The chip measures the
ingress in the gaps between bursts, solves a complex prediction-error filter
with the Levinson recursion at each gap-end strobe, cancels the ingress from
the next burst, equalizes the burst on its preamble and sends 8-bit soft
decisions to the MAC on a bus-invert coded bus. It is one flat level,
`brx_chip`, with 78 pads, seven SRAM macros and about 58,000 logic cells at
predictor order 8.

![routed layout](doc/layout.png)

The design is **not signed off**. The RTL is frozen ([runs/freeze](runs/freeze.rst)),
with the die fixed at 2,540 um square (6,451,600 um2). It is routed to a
filled GDS with its seal ring, and the whole sign-off gives SIGNOFF OPEN,
both in [runs/signoff4](runs/signoff4.rst) and each time `make signoff`
rebuilt the same layout from a clean checkout ([runs/signoff5](runs/signoff5.rst),
and [runs/signoff6](runs/signoff6.rst) on another machine).
Every check passes (timing in every mode and corner, static drop, DRC with
density rules, LVS, antennas, equivalence, gate-level simulation with BIST
on the final netlist, coverage and mutants) except two items listed in
`signoff/pending`: a strong carrier at band centre defeats the equalizer,
and sign-off counts the bond pads as signal wiring above Metal5.

## Targets and results

Figures are from the run named in each row: `bench` is the bench under
sign-off, `signoff4` the whole sign-off (configuration of commit `9be3dd2`)
on the layout that `make synth` and `make pnr-final PNR_RUN=final` built
from an empty folder with the flow of commit `674dca3`, and `own` the
project's scripts on that layout (`make -k signoff-scripts`). `make signoff`
on a clean checkout of commit `8dc47ba` (signoff5) rebuilt the same DEF and
gave the same sign-off figures; the current-density and GDS antenna rows
are from commit `8932542` on that layout. `make signoff` at commit `cf9e0f7`
on another machine (signoff6) gave the same figures again, and proved the
routed netlist equal to the RTL.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sustained input rate | 6.0 core cycles a sample or less | 6.0 | bench `throughput` |
| Solver, idle | 1,000 cycles or less from the strobe | 470 | bench `solver` |
| Solver, two strobes together | 2,457 cycles (20 us) or less | 865 | bench `solver` |
| Decisions under a strong carrier | all correct | 175 of 200 wrong (open) | bench `carrier` |
| Static drop, worst rail, 1.25 times the virus power | 2% (1.6% at 1x) | 0.13% (1.28 mV, 0.11% at 1x, VSS); VDD 0.12% | signoff4 `ir` (46.6 mW workload), own drop report |
| Clock buffers and gates, 1.25 times | 1.5% | 0.13%, worst of 1,755 clock cells | own drop report |
| Grid current density, 1.25 times the virus current | none stated; held to the technology LEF's DC limits | 26% of the limit at worst (a cell's VSS pin); grid wires under 25%, vias under 12% | own current-density report (signoff5) |
| Insertion delay from the pad | 3.5 ns | 2.30 ns | own clock report (slow) |
| Skew over all clk_core sinks, macro pins included | 0.6 ns | 0.46 ns (sign-off's own figure reads 0.68 ns) | own clock report (slow) |
| Macro clock lead over read registers | 0.2 to 0.4 ns | 0.27 to 0.39 ns for every read register | own clock report (slow) |
| Setup and hold, every mode and corner | no negative slack | +0.335 ns setup, +0.013 ns hold | signoff4 `slack` |
| Decision feedback subtract-and-slice | one cycle | one cycle in the RTL | equalizer chapter |
| Cells | about 32,000 (ceiling 64,000) | 57,513 logic (sign-off's bar 96,000), 60,429 all at synthesis, order 8; 70,704 placed | signoff4 `size` |
| Utilization at freeze | 52% | 51.96% at synthesis (55.5% after layout) | [runs/freeze](runs/freeze.rst), signoff4 |
| Die | fixed at freeze | 2,540 x 2,540 um, 6,451,600 um2 | signoff4 `goals` |
| Placement density | channel 60%, bands 50% | channel 58.8%, north 48.0%, south 11.5% | detailed placement of the final layout (`brx_placement.rpt`) |
| Routing | Metal1 to Metal5 for signals | 0 router violations; no signal wire above Metal5 | signoff4 `routing`, own layer check |
| Equivalence, final netlist | proved | equivalent to the RTL, proved with the scan enable low (2,109 compare points); equivalent to the synthesized netlist, proved | own equivalence job (signoff6); signoff4 `equiv` |
| Coverage, mutants | 90% lines and branches; the tool's bars | 98.4%, 97.3%; 93.3% of mutants, 90.0% in control logic | signoff4 |
| LVS | clean | clean, 25 of 25 | signoff4 |
| DRC | clean | clean, density rules on | signoff4 |
| Antennas | none | none; none in the GDS with diodes counted strictly either | signoff4; own GDS antenna check (signoff5) |
| Gate-level runs, BIST on the final netlist | pass | 24 of 24 | signoff4 `gatesim` |
| Four-state run, scan shift | no unknown control output; every chain shifts | pass; 2 chains of 4,108 flops | own scripts |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact model,
the RTL of every unit at full size, now frozen, the self-checking testbench
(twelve runs, all bit-exact with the model), coverage and mutants,
constraints for the three modes, synthesis, the floorplan with its frozen
outline, pad ring, power grid, scan insertion, the designed clock trunk,
routing, antenna repair, fill, GDS, DRC, LVS, equivalence, static drop, the
grid's current density, and the hand-off views, with the power-virus
activity as SAIF, the drop reports at 1.25 times its power and a BIST run on
the routed netlist. `make signoff` rebuilds all of it from a clean checkout.

Open, each listed in `signoff/pending` or in the run records:

- Under a strong carrier at band centre, 64-QAM decisions are wrong (design
  review S1, 175 of 200). Beyond that goal the receiver decodes poorly:
  over all the bench's runs the model, which the chip matches bit for bit,
  decides 2,515 of 4,840 payload symbols wrongly. Most QPSK bursts are
  right, but 16-QAM bursts have up to 90% and every 64-QAM burst nearly all
  of its decisions wrong (verification plan, Decisions against the
  transmitted symbols). No limit or goal but the carrier goal judges this.
  A floating-point probe on the same canceled samples finds two causes: the
  noise predictor cannot stand in for feedback taps on the decisions (2,044
  wrong even with filters fitted by least squares), and LMS from a centre
  tap does not converge within a preamble (2,421 wrong, against 722 with
  two feedback taps solved by least squares). Filters preset from the
  canceller's taps, with six feedback taps, leave 723 wrong and none in the
  carrier run, nearly all of the rest where the input clips. That preset is
  the candidate for an ECO (about 2,500 to 3,500 cells estimated, 4,300 to
  6,000 at the growth seen at synthesis, against 6,487 left below the
  ceiling). The RTL is frozen with the goal open.
- No order in the accepted range reaches the planned 32,000 cells. The order
  is 8, the nearest, and the planned size is corrected to about 58,000 logic
  cells.
- Sign-off's top-layer check counts the 62 bond pads (the ports, on
  TopMetal2) as signal wiring above Metal5 (a `tool:` row, retried on
  signoff 1.6d in signoff4, signoff5, signoff6 and
  [runs/routing1](runs/routing1.rst)); the project's own layer
  check shows no signal wire above Metal5.
- Sign-off's own comparison of the netlist with the RTL proves 7,371 of
  8,206 registers and covers the other 835 (the canceller's lane products
  among them) by 64 random runs of 20,000 cycles. The project's equivalence
  job proves the routed netlist equal to the RTL at every output and macro
  pin (signoff6), with the scan enable held low and glitches and crossings
  left to sign-off's crossing check. The scan path itself is exercised by
  the scan shift simulation, which shifts a pattern through both chains.
- Five mutants survive, with reasons in the verification plan.
- Hold at the fast corner has 13 ps at the worst end, into the
  autocorrelation RAM.
- The skew target is met by the project's clock report at 0.46 ns, without
  derates (registers spread by 0.29 ns, macro clock pins 0.2 to 0.4 ns
  ahead by design). Sign-off's `clock_skew_ns` figure reads 0.68 ns, about
  what the 5% derate on late and early arrivals would give
  (2.304 x 1.05 - 1.845 x 0.95 = 0.66 ns); this reading of the figure is an
  estimate. Should the target be meant with derates, it is missed.

## Using the repository

`make test` runs the landing checks: the bench, coverage and mutants under
sign-off, synthesis and placement with the flow checks and the floorplan
check, the early sign-off on the placed design, and equivalence of the placed
netlist. `.ci/run` calls it step by step. `make signoff` builds the design to
GDS and runs the whole sign-off. `make unit` runs the unit benches against
the unit models, and `make cases` regenerates the bench's cases from the
model.

The project needs the machine's `signoff` command, which is the sign-off of
record: only its SIGNOFF PASS is signed off. The synthesis, place-and-route,
simulation and equivalence tools, their versions and which step each runs
are listed in [tools/README.rst](tools/README.rst). Everything else is
OpenROAD-flow-scripts with the IHP SG13G2 kit, Python 3 and Verilator.

## Documents

- [Specification](doc/specification.rst), with the [unit chapters](doc/units)
- [Interface](doc/interface.rst): ports, bus protocols, registers and shared resources
- [Design review](doc/design_review.rst)
- [Constraints](doc/constraints.rst) and [floorplan](doc/floorplan.rst)
- [Verification plan](doc/verification.rst)
- [Run records](runs/README.rst)
