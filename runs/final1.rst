final1: the order-8 layout under sign-off
=========================================

``make pnr-final PNR_RUN=final`` took the netlist of ``PRED_ORDER`` 8
(57,513 logic cells) from the floorplan to the filled GDS with the seal ring,
in 8 minutes to the routed GDS and 21 more for the kit's filler. The
constraints were those of commit 82c878a, in which ``test_mode`` is held low
in the flow's file and the tester holds ``scan_in`` for a fifth of the
period. The run decided that the scan port misses of signoff1 came from the
constraints: with them changed, every end meets in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup, func, all ends (flow, extracted)
     - +0.508 ns
     - +4.868 ns
   * - Hold, func, all ends (flow, extracted)
     - +0.191 ns
     - +0.072 ns
   * - Setup and hold, every mode and corner (sign-off)
     - +0.272 ns, +0.049 ns
     -
   * - Insertion delay from the pad (``scripts/clock_report.py``)
     - 2.269 ns
     -
   * - Skew, macro clock pins included (same)
     - 0.501 ns
     -
   * - Macro lead over the read registers (same)
     - 0.120 to 0.359 ns; 16 registers under 0.2 ns
     -

Global routing left 380 gcell edges over the reserved capacity and none short
of tracks. Detailed routing ended with no violation and antenna repair with
none left.

The partial sign-off on this layout (``--only`` of the layout, logic and
timing checks, ``build/signoff_pre``) gave the workload's power and the drop
that the project's script turns into the 1.25 times figures::

    power_mw=46.702 ir_drop_mv=1.277 ir_drop_pct=0.1064
    VDD          0.96 mV (0.08%) at 1x, 0.10% at 1.25x, at FILLER_242_2145
    VSS          1.28 mV (0.11%) at 1x, 0.13% at 1.25x, at FILLER_273_2185
    clock cells  1634 cells, worst 0.13% at 1.25x on VSS at clkbuf_6_33__f_clk_core_tap_channel_out (sg13g2_buf_8)

The workload draws 46.7 mW, well under the 120 mW of the grid's planning
figure, so the drop leaves large margin against the 2% and 1.5% limits at
1.25 times the power. Clock power is 11.8 mW of it.

Open after this run: 16 read registers of ``u_bb1``, ``u_fs0`` and ``u_fs1``
lead their macro's clock by less than 0.2 ns at the slow corner (their read
paths still meet setup), and the structure and crossings items that the
configuration then named wrongly, which were corrected for the whole run.
