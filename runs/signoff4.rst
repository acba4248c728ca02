signoff4: whole sign-off of the frozen RTL after the antenna, scan and feed fixes
================================================================================

The synthesis was run again on the frozen RTL and the committed constraints
(60,452 cells, as before), and the layout was rebuilt from an empty folder
with the flow of commit 674dca3 (``make synth`` and ``make pnr-final
PNR_RUN=final``). The whole sign-off ran with ``--record`` at ``-j 8`` on the
configuration of commit 9be3dd2, which also wrote ``runs/signoff.csv``. The
project's own scripts then ran on the same layout (``make -k
signoff-scripts``: drop report, clock report, signal layers, four-state and
scan shift simulations of the final netlist, hand-off views).

Changes since signoff3:

* the pad feed strips have edges on the 10 nm grid (``flow/pad_feeds.tcl``);
* after the clock cells are tuned on the routed design, antennas are repaired
  to 45% below the limit (327 layer jumps on 314 nets, one diode), because
  sign-off's check adds an SRAM pin's own Metal2 area into the cumulative
  ratio and the router's check does not;
* each scan chain ends on a flop with a reset (chain 1 now ends on
  ``u_core.u_out_queue.mac_data[4]``);
* the grid's source points were regenerated from the new DEF.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff3
     - signoff4
   * - drc
     - fails: 32 off-grid TopMetal2 feed edges
     - pass, 0 markers (3 of 3 items, 42 minutes)
   * - antenna
     - one net at 205 (limit 200)
     - pass
   * - slack, every mode and corner
     - +0.590 ns setup, +0.050 ns hold
     - +0.335 ns setup (func and bist, slow: ``u_solver.phase[3]`` to the
       ``u_fs1`` macro), +0.013 ns hold (func and bist, fast:
       ``u_gap_acc.u_fold.result_q[2]`` to the ``u_ac`` macro)
   * - shift mode
     - +2.532 ns setup, +0.093 ns hold
     - +2.815 ns setup, +0.089 ns hold
   * - router violations, DRC deck markers
     - 0, 32
     - 0, 0
   * - global route overflow
     - 0 edges short of tracks
     - 398 gcell edges over the reserved capacity by 417 tracks, none short
       of tracks
   * - power (workload), static drop
     - 46.7 mW, 1.27 mV (0.11%)
     - 46.6 mW, 1.28 mV (0.11%) on VSS, 1.12 mV (0.09%) on VDD; 0.13% and
       0.12% at 1.25 times (own script)
   * - worst clock cell at 1.25 times (own script)
     - 0.13% of 1,644
     - 0.13% of 1,755 (``clkbuf_6_29__f_clk_core_tap_channel_out``, VSS)
   * - insertion delay, skew (own script, slow)
     - 2.270 ns, 0.502 ns
     - 2.304 ns, 0.459 ns; sign-off's own figures 2.311 ns and 0.679 ns
   * - macro clock lead over the read registers (own script, slow)
     - within 0.2 to 0.4 ns
     - 0.271 to 0.387 ns at every macro clock pin
   * - four-state run of the final netlist (own script)
     - fails on ``scan_out[1]``
     - pass
   * - scan shift through both chains (own script)
     - pass, 4,108 flops each
     - pass, 4,108 flops each, 2 and 0 lockup latches
   * - LVS, gate-level runs, equivalence, coverage, mutants
     - pass
     - pass (LVS 25 of 25, gatesim 24 of 24, lines 98.4%, branches 97.3%,
       mutants 93.3% and 90.0% in control logic)
   * - cells, utilization
     - 60,429 at synthesis, 70,828 placed, 55.4%
     - 60,429 at synthesis, 70,704 placed, 55.5% after layout
   * - die
     - 6,451,600 um2
     - 6,451,600 um2, now also a goal
   * - hand-off views and check (own script)
     - pass
     - pass

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 27 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults, record

Both open items stand in ``signoff/pending``. ``goals`` is the carrier run
(175 of 200 decisions wrong, design review S1), with which the RTL is frozen.
``routing`` is the top-layer item, retried on this run with signoff 1.6d:
it counts the 62 signal ports, which lie on the kit's bond pads on
TopMetal2; the project's layer check finds no signal or clock wire above
Metal5 on the routed DEF. Every other check of the command passes. The setup
margin is smaller than in signoff3 (0.335 against 0.590 ns) on a path into a
filter set macro; hold at the fast corner is positive everywhere, with 13 ps
at the worst end.
