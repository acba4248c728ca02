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

![placed layout](doc/layout_placed.png)

The design is **not signed off**. The RTL, the testbench and the flow through
placement are in place. The clock tree, routing, GDS and the whole sign-off
run (static IR drop included) are not yet done.

## Targets and results

Figures are from commit `048065b` unless a row names another run.

| Target | Specification | Result | Run |
| --- | --- | --- | --- |
| Sustained input rate | 6.0 core cycles a sample or less | 6.0 | bench `throughput`, sign-off `--only bench` |
| Solver, idle | 1,000 cycles or less from the strobe | 470 | bench `solver` |
| Solver, two strobes together | 2,457 cycles (20 us) or less | 865 | bench `solver` |
| Decisions under a strong carrier | all correct | 175 of 200 wrong (open) | bench `carrier` |
| Cells | about 32,000 (ceiling 64,000) | 57,875 logic, 60,447 all, order 8 | `make synth`, [runs/synth1](runs/synth1.rst) |
| Utilization at freeze | 52% | 51.9% at synthesis, 54.2% placed | CI placement |
| Placement density | channel 60%, bands 50% | channel 59.0%, north 48.0%, south 11.6% | CI placement |
| Setup at placement, slow corner | no worse than -0.41 ns | see [runs](runs/README.rst) | placement runs |
| Static IR drop, each rail | 2% at 1.25 times the virus power (1.6% at 1x) | not run | |
| Clock buffers and gates | 1.5% drop at 1.25 times | not run | |
| Insertion delay, skew | 3.5 ns, 0.6 ns | not run | |
| Decision feedback subtract-and-slice | one cycle | one cycle in the RTL | equalizer chapter |
| Equivalence, placed netlist with scan | proved | equivalent | `make ci-equiv` |
| Coverage, mutants | 90% lines and branches; sign-off's bars | pass | `make ci-bench` |

## What is closed and what is open

Closed at this commit: the specification and interface description, the
bit-exact model, the RTL of every unit at full size, the self-checking
testbench (twelve runs, all passing against the model), coverage and
mutants, constraints for the three modes with the early sign-off passing on
the placed design, synthesis, the floorplan, pad ring, power grid, scan
insertion and placement, and equivalence of the placed netlist.

Open, each listed in `signoff/pending` or below:

- Under a strong carrier at band centre, 64-QAM decisions are wrong (design
  review S1). The feedforward filter and noise predictor are too short to undo
  the canceller's own response; decision feedback spanning it is needed.
- No order in the accepted range reaches the planned 32,000 cells. The order
  is 8, the nearest, and the planned size is corrected to about 58,000 logic
  cells; the outline is sized from that, so the die is 2.54 mm.
- Clock tree, routing, fill, GDS, static IR drop on the power-virus workload,
  clock-cell drop, DRC, LVS and timing sign-off.
- Six mutants survive (listed in the verification plan).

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
