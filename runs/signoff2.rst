signoff2: whole sign-off on the order-8 layout
==============================================

The whole sign-off ran on the layout of :doc:`final1` (``make pnr-final
PNR_RUN=final``, the filled GDS with its seal ring) with the configuration of
commit 0ff77ce at ``-j 8``, output in ``build/signoff/brx_chip``. The
project's own scripts then ran on the same layout (``make signoff-ir
signoff-clock signoff-layers``).

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Figures or cause
   * - lock, design, size, bench, placement, structure, antenna, grid,
       crossings, equiv, parasitics, electrical, corners, clocks, constrained,
       sdc, exceptions, gatesim, macros, power, ir, mutants, rtl, coverage, lvs
     - pass
     - gate-level runs of every bench run, BIST among them, on the synthesized
       and the final netlist from random and all-ones starts; power 46.7 mW,
       static drop 1.28 mV (0.11%); LVS 25 of 25
   * - slack
     - fail, then pass
     - the whole run failed only on scan paths in func and bist: ``scan_in``
       into the ``clk_cfg`` head of chain 0 (-3.70 ns) and ``scan_out``
       (-1.45 ns); bounded as crossings (commit c628ef1), a run of ``--only
       slack,constrained,exceptions,sdc`` on the same layout passed every item,
       setup +0.272 ns and hold +0.049 ns
   * - routing
     - open
     - ``top_layer``: the 62 bond pads on TopMetal2, a fault of the check for
       a pad ring; ``scripts/check_signal_layers.py`` finds no signal wire above
       Metal5
   * - drc
     - fail
     - windowed density of Metal2 to Metal5 (24 windows), TopMetal2 slits at
       the four north and south VDD pad feeds, TopMetal2 fill against the
       east and west ring (52); 971 Pad.fR markers where the bond pads meet
       their cells are the kit's and not counted
   * - goals
     - open
     - 175 of 200 decisions wrong under a strong carrier (design review S1)
   * - record
     - error
     - no recorded figures yet

The run took 45 minutes and ended::

    FAIL  drc          3 of 9 items passed, 2678 s
            fail rule/M2Fil.h: 9 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
            fail rule/Slt.c.TM2: 4 of 'Max. TopMetal2 width without requiring a slit = 30.00'
            fail rule/TM2Fil.b: 52 of 'Min. TopMetal2:filler space = 3.00'
    PASS  lvs          25 of 25 items passed, 1537 s
    SIGNOFF FAIL brx_chip (not signed off): 25 passed; failed: drc, slack, record; open: routing, goals

The project's own scripts on this layout::

    VDD          0.96 mV (0.08%) at 1x, 0.10% at 1.25x, at FILLER_242_2145
    VSS          1.28 mV (0.11%) at 1x, 0.13% at 1.25x, at FILLER_273_2185
    clock cells  1634 cells, worst 0.13% at 1.25x on VSS at clkbuf_6_33__f_clk_core_tap_channel_out (sg13g2_buf_8)
    ir report: pass
    insertion delay                  2.269 ns from the pad to u_core.u_ps.dout\[5\]$_DFF_P_/CLK
    skew                             0.501 ns
    clock report: 16 failures
    signal layers: pass

The clock report's failures are the 16 read registers whose lead over their
macro's clock falls under 0.2 ns. The density, slit and fill markers need
the next layout: narrower pad feeds or slits, a fill keep-out along the
ring, and fill that reaches the windows between the macro strips.
