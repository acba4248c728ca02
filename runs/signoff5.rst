signoff5: ``make signoff`` from a clean checkout, with the grid's current density and a stricter antenna check
==============================================================================================================

``make signoff`` ran on a fresh clone of commit 8dc47ba with an empty build
folder: synthesis, the layout to the filled GDS, the whole sign-off at
``-j 8`` and the project's own scripts, in 90 minutes (real time) and with
exit 0. The rebuilt layout is the one of signoff4. The DEF is identical
byte for byte, the filled GDS has the same size, and 121 of sign-off's 122
figures are equal; the other is the simulator's run time (3.562 against
3.563 s). Every figure of signoff4 therefore stands for this run as well.

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults

``record`` is judged in this run, since it ran without ``--record``, and
passes against ``runs/signoff.csv`` (21 of 21 items). ``routing`` was also
run alone on the signoff4 layout (``--only routing``, 3 minutes), as the
retry of its pending item on signoff 1.6d. It is unchanged: the top-layer
item counts the 62 signal ports, which lie on the bond pads on TopMetal2,
and the help of the check says that ports count. The item stays open as a
fault of the tool. The project's layer check again finds no signal or clock
wire above Metal5 (1,239,181 routed segments).

Two checks were added to the project's own scripts, for what sign-off
leaves out.

Current density of the grid
---------------------------

Sign-off's drop analysis writes the current of every grid segment and via
(``ir/VDD.current.csv``, ``ir/VSS.current.csv``) and does not judge it.
``scripts/em_report.py`` (``make signoff-em``) holds each segment at 1.25
times the workload's current to the technology LEF's average DC limit. A
segment is first bounded at its layer's minimum width, or as one cut. A
wire over a quarter of its limit on that bound is measured on the layout.

The first version judged only the bound, and failed on the pad ring::

    FAIL VSS on Metal3 carries 148.8% of its limit at 289.000 1557.000
    FAIL VSS on Metal4 carries 130.7% of its limit at 310.100 1557.000
    FAIL VSS on Metal5 carries 148.8% of its limit at 309.000 1557.000

These segments run inside the west VSS pad and the I/O fillers beside it,
along the pad ring's core rail, which is 15.8 to 18 um wide on those layers.
The script now reads the rail's special wires from the DEF and the supply
pins of the placed pads, fillers, macros and cells from their LEFs, and
takes the narrowest cross-section along the segment. On the signoff4
layout (the same as this run's)::

      VSS: 613454 segments at 1.25 times the workload's current, 482 wires over 25% at minimum width measured
        Metal1       26.1% of the limit, 0.0614 mA at 405.015 1617.840 (0.23 um wide)
        Metal3       24.9% of the limit, 0.0995 mA at 2251.000 676.000 (minimum width)
        Via4         10.6% of the limit, 0.0425 mA at 1748.315 2033.140 (one cut)
        TopVia2      11.3% of the limit, 1.1259 mA at 309.000 1600.000 (one cut)
        TopMetal2    12.4% of the limit, 3.9525 mA at 2227.120 2082.000 (minimum width)
    em report: pass

The worst segment is the VSS pin of a scan flop in the north band's west
rows. VDD is lower on every layer (24.8% worst, TopMetal2 18.7%). The script
failed on a copy of the VDD currents multiplied by ten (one Metal1 segment
at 198%), on a file cut short in a line, on a line that names an unknown
layer and on a missing file.

Antennas in the GDS
-------------------

Sign-off's antenna check sees an SRAM only through its LEF, and the kit's
own antenna deck counts a protection diode on a net even where only a
higher metal joins it to the gate. ``make signoff-antenna`` runs the kit's
deck on the sign-off GDS with a diode counted only at the layers that
already join it, and ``scripts/check_markers.py`` fails on any marker, on a
report that cannot be read, and on a rule that the report does not list.
On the signoff4 GDS it found no marker in 31 rules, in 30 minutes. On an
inverter whose input carries a 2 by 300 um Metal2 plate it reported 12
markers (``Ant.b`` on Metal2 to TopMetal2), as the kit's own deck did.

Hand-off reports
----------------

The hand-off now holds what the specification's hand-over lists beyond the
views: the drop of each rail and at every clock cell at the stated load
(``brx_chip_ir_drop.rpt``, ``brx_chip_clock_cell_drop.rpt``), the grid's
current density (``brx_chip_grid_current.rpt``) and the testbench's BIST
run on the routed netlist in the simulator (``brx_chip_bist_final.log``,
``BIST_STATUS 0x0001``, 20 seconds). ``make handoff`` on the signoff4
layout passed its check with 14 files in the manifest, and the check failed
on a copy with a failure line in the drop report, without the bench's pass
in the BIST log and without the current report.

Own scripts at the later commit
-------------------------------

``make signoff`` in the clean clone predates the two new checks and the new
hand-off reports. The clone was then brought to commit 57b505b and ``make -k
signoff-scripts`` ran on its own build and sign-off output: drop report,
current density, clock report, layer check, the GDS antenna check, the
four-state and scan shift simulations and the hand-off with its check, all
passing, in 28 minutes with exit 0. The whole ``make signoff`` has not been
run again at that commit; its layout steps are unchanged.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff4
     - signoff5
   * - build
     - ``make synth``, ``make pnr-final`` and the sign-off run one by one
     - ``make signoff`` in a fresh clone, 90 minutes, exit 0
   * - verdict
     - OPEN, 27 passed (``record`` written)
     - OPEN, 28 passed (``record`` judged)
   * - sign-off figures
     - as in its record
     - 121 of 122 equal, the other a run time
   * - grid current density at 1.25 times (own)
     - not measured
     - 26.1% of the limit at worst, wires under 25%, vias under 12%
   * - antenna markers in the GDS, diodes counted strictly (own)
     - not run
     - 0 in 31 rules
