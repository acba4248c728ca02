signoff1: first whole sign-off
==============================

The whole sign-off ran once on the final layout of ``make pnr-final
PNR_RUN=final`` at ``PRED_ORDER`` 8, built from commit 048065b's netlist
with the clock and grid scripts as they stood during the clock tree work. It
took 49 minutes at ``-j 6``, most of it in the kit's DRC deck with its extra
rules. The verdict was SIGNOFF FAIL, with 16 checks passing.

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Cause
   * - lock, design, size, bench, coverage, mutants, placement, antenna, grid,
       corners, macros, constrained, clocks, exceptions, sdc, lvs
     - pass
     - coverage 98.4% of lines and 97.3% of branches; mutants 27 of 30 and 18
       of 20 caught
   * - rtl, structure, crossings, equiv, power, ir, gatesim (final netlist)
     - error
     - the clock trunk scripts gave 151 clock cells the name of their output
       net, which the netlist reader refuses
   * - parasitics
     - fail
     - the same 151 nets
   * - slack
     - fail
     - only the scan ports: -3.90 ns setup from ``scan_in[0]`` in func and
       bist, -0.59 ns hold in every mode, -1.51 ns to ``scan_out[0]``
   * - electrical
     - fail
     - 24 clock buffers of gated branches drive up to 46 loads against the
       kit's fanout limit of 8
   * - routing
     - fail
     - ``top_layer``: the 62 signal ports are the bond pads on TopMetal2
   * - drc
     - fail
     - no metal fill in the GDS (global and windowed density of Activ,
       GatPoly, Metal1 to Metal5) and four TopMetal2 shapes wider than 30 um
       without slits
   * - record
     - error
     - no ``runs/signoff.csv`` row yet

Lines from the report::

    FAIL  slack        43 of 60 items passed, 281 s
            fail setup/func/slow_1p08V_125C: -3.8972 ns (at least 0), scan_in[0] to u_core.u_resets.u_cfg.first_stage$_DFF_PN0_/SCD
    FAIL  electrical   19 of 28 items passed, 251 s
            fail fanout/func/slow_1p08V_125C: 24 pins over; worst clkbuf_3_2__f__000451_/X 46 (at most 8)
    FAIL  drc          3 of 12 items passed, 2916 s
            fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00'
    PASS  lvs          25 of 25 items passed, 1824 s

Every functional path met timing at every corner. The scan port misses came
from a hold budget of 0 ns at ``scan_in``, which forced a long chain of hold
buffers ahead of the first flop, and from timing the scan ports at the
functional period. The constraints now give the tester a hold of a fifth of
the period and check the scan ports' setup only in shift, whose equivalence
proof shows the paths carry no function in func. The clock net names were
changed in the trunk and repair scripts. The fill, slits and gated-branch
fanout were left to the next layout.

Figures of this run: die 2,540 um square (6.45 mm2), core 1,798.6 by
1,799.3 um, 73,887 placed cells, utilization 57.0% placed, router
violations 0, wire length 4.19 m, clock latency 2.34 ns and skew 0.93 ns at
the slow corner as sign-off measures them. Power and static drop were not
measured, because the final netlist could not be read.
