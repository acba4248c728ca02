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

The design is **not signed off**. It is routed to a filled GDS with its seal
ring, and the whole sign-off ([runs/signoff3](runs/signoff3.rst)) leaves these
items open: a strong carrier at band centre defeats the equalizer, 32 edges of
the TopMetal2 pad feeds lie off the 5 nm grid (fixed in the scripts, not yet
rebuilt), one net exceeds the antenna ratio (205 against 200), and sign-off
counts the bond pads as signal wiring above Metal5. Timing in every mode and
corner, static drop, metal density, equivalence, gate-level simulation (BIST
on the final netlist among it), LVS, coverage and mutants pass.

## Targets and results

Figures are from commit `bbabc19` (the layout was built at `50895b7`) and the run named in each row:
`bench` is the bench under sign-off, `signoff3` the whole sign-off on the
layout of `make pnr-final PNR_RUN=final`, and `flow` that layout's own
reports with the project's scripts ([runs/final1](runs/final1.rst)).

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sustained input rate | 6.0 core cycles a sample or less | 6.0 | bench `throughput` |
| Solver, idle | 1,000 cycles or less from the strobe | 470 | bench `solver` |
| Solver, two strobes together | 2,457 cycles (20 us) or less | 865 | bench `solver` |
| Decisions under a strong carrier | all correct | 175 of 200 wrong (open) | bench `carrier` |
| Static drop, worst rail, 1.25 times the virus power | 2% (1.6% at 1x) | 0.13% (1.27 mV at 1x, VSS) | signoff3 `ir`, 46.7 mW workload |
| Clock buffers and gates, 1.25 times | 1.5% | 0.13%, worst of 1,644 clock cells | `make signoff-ir` |
| Insertion delay from the pad | 3.5 ns | 2.27 ns | flow, `scripts/clock_report.py` |
| Skew over all clk_core sinks, macro pins included | 0.6 ns | 0.50 ns (sign-off's own figure reads 0.68 ns) | flow, `scripts/clock_report.py` |
| Macro clock lead over read registers | 0.2 to 0.4 ns | within 0.2 to 0.4 ns for every read register | flow |
| Setup and hold, every mode and corner | no negative slack | +0.590 ns setup, +0.050 ns hold | signoff3 `slack` |
| Decision feedback subtract-and-slice | one cycle | one cycle in the RTL | equalizer chapter |
| Cells | about 32,000 (ceiling 64,000) | 57,513 logic, 60,429 all, order 8 | [runs/synth1](runs/synth1.rst) |
| Utilization | 52% at synthesis | 51.9% at synthesis | CI placement |
| Placement density | channel 60%, bands 50% | channel 59.1%, north 48.0%, south 11.5% | CI placement |
| Equivalence, placed and final netlists | proved | equivalent | `make ci-equiv`, signoff2 `equiv` |
| Coverage, mutants | 90% lines and branches; the tool's bars | 98.4%, 97.3%; 27 of 30 and 18 of 20 | signoff1, signoff2 |
| LVS | clean | clean, 25 of 25 | signoff3 |
| DRC | clean | fails: 32 off-grid TopMetal2 feed edges (open); density, slit and fill rules pass | signoff3 |
| Gate-level runs, BIST on the final netlist | pass | 24 of 24 | signoff3 `gatesim` |

## What is closed and what is open

Closed: the specification and interface description, the bit-exact model,
the RTL of every unit at full size, the self-checking testbench (twelve runs,
all bit-exact with the model), coverage and mutants, constraints for the
three modes, synthesis, the floorplan, pad ring, power grid, scan insertion,
the designed clock trunk, routing, and equivalence of the placed and final
netlists.

Open, each listed in `signoff/pending` or in the run records:

- Under a strong carrier at band centre, 64-QAM decisions are wrong (design
  review S1). Decision feedback spanning the canceller's response, started
  from a least-squares solve over the preamble, is needed.
- No order in the accepted range reaches the planned 32,000 cells. The order
  is 8, the nearest, the planned size is corrected to about 58,000 logic
  cells, and the die is 2.54 mm square.
- The GDS has 32 TopMetal2 edges off the 5 nm grid at the north and south
  VDD pad feeds; the feed script now rounds them, and the next layout must
  show it. One net into `u_bb1` breaks the antenna ratio (205 against 200).
- The four-state simulation of the final netlist finds `scan_out[1]`
  unknown, because chain 1 ends on a flop without reset.
- Sign-off's top-layer check counts the 62 bond pads as signal wiring on
  TopMetal2; the project's own layer check shows no signal wire above Metal5.
- The RTL is not frozen, because the fix of S1 changes the equalizer.
- Five mutants survive, with reasons in the verification plan.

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
