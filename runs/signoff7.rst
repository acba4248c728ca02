signoff7: whole sign-off after the equalizer change
===================================================

The RTL was reopened for design review S1 (:doc:`freeze`): the equalizer
presets its filters from the canceller's taps of each burst and gains six
decision-feedback taps per channel. Synthesis of the new RTL gives 63,395
logic cells and 65,895 in all (57,513 and 60,452 before), with 9,097
registers. The frozen core no longer held the channel at its 60% density
limit, so the floorplan's limits were raised to 65% in the channel and 55%
in the bands, and the placement density to 0.65, at the same outline
(floorplan, Bands, strips and channel). The layout was rebuilt from an empty
folder with ``make synth`` and ``make pnr-final PNR_RUN=final`` at commit
5de62f4. The whole sign-off ran twice at ``-j 8`` on that layout, and the
project's own scripts once (``make -k signoff-scripts``). The first run, on
the configuration of commit 5de62f4, gave SIGNOFF FAIL on two items that
the change itself called for: ``goals`` asked for the carrier goal's
pending row to be removed, since nothing fails under it any more, and
``record`` found the figures that the change moves (decision errors,
cells, cell area, wire length, timed endpoints) outside 2% of
``runs/signoff.csv``. With the row removed (commit 84ca2fa), the second
run went with ``--record``, which rewrote ``runs/signoff.csv``. Both runs
gave the same figures, and the table gives them.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff4 (frozen design)
     - signoff7
   * - decisions wrong in the ``carrier`` run (bench, goal none)
     - 175 of 200
     - 0 of 200
   * - slack, every mode and corner
     - +0.335 ns setup, +0.013 ns hold
     - +0.479 ns setup (func and bist, slow: ``u_equalizer.u_shift[2][2]``
       to a feedback tap of ``u_fb``), +0.046 ns hold (func and bist, fast:
       ``u_equalizer.oq_q[2]`` to the ``u_oq`` macro)
   * - shift mode
     - +2.815 ns setup, +0.089 ns hold
     - +2.535 ns setup, +0.092 ns hold
   * - router violations, DRC deck markers
     - 0, 0
     - 0, 0 (DRC 3 of 3 items, 61 minutes)
   * - power (workload), static drop
     - 46.6 mW, 1.28 mV (0.11%) on VSS, 1.12 mV on VDD; 0.13% and 0.12%
       at 1.25 times
     - 46.3 mW, 1.32 mV (0.11%) on VSS, 1.00 mV on VDD; 0.14% and 0.10%
       at 1.25 times (own script)
   * - worst clock cell at 1.25 times (own script)
     - 0.13% of 1,755
     - 0.14% of 1,988 (``clkbuf_0_clk_core_tap_south_out``, VSS)
   * - grid current density at 1.25 times (own script)
     - 26% of the limit at worst
     - 25.6% at worst (a Metal1 cell pin); grid wires 25.0% or under, vias
       16.1% or under
   * - insertion delay, skew (own script, slow)
     - 2.304 ns, 0.459 ns; sign-off's skew 0.679 ns
     - 2.272 ns, 0.402 ns; sign-off's skew 0.635 ns
   * - macro clock lead over the read registers (own script, slow)
     - 0.271 to 0.387 ns
     - 0.259 to 0.398 ns at every macro clock pin
   * - four-state runs of the RTL and the final netlist, scan shift (own
       scripts)
     - pass; 2 chains of 4,108 flops
     - pass; chains of 4,549 and 4,548 flops, 2 and 0 lockup latches
   * - equivalence of the routed netlist with the RTL (own job)
     - equivalent
     - equivalent, scan enable held low
   * - LVS, gate-level runs, coverage, mutants
     - pass (LVS 25 of 25, gatesim 24 of 24, lines 98.4%, branches 97.3%,
       mutants 93.3% and 90.0% in control logic)
     - pass (LVS 25 of 25, gatesim 24 of 24, lines 98.8%, branches 97.1%,
       mutants 86.7% (26 of 30, bar 85%) and 90.0% in control logic)
   * - cells, utilization
     - 60,429 at synthesis, 70,704 placed, 55.5% after layout
     - 65,872 at synthesis, 76,997 placed, 59.1% after layout
   * - placement density (``brx_placement.rpt``)
     - channel 58.8%, north 48.0%, south 11.5%
     - channel 63.1%, north 52.6%, south 12.0%
   * - die
     - 6,451,600 um2
     - 6,451,600 um2
   * - antennas in the GDS, diodes counted strictly (own script)
     - none
     - none
   * - hand-off views and check (own script)
     - pass
     - pass

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: routing; not applicable: frozen, rebuilt, levels, faults, record

The one open item stands in ``signoff/pending``: the top-layer check counts
the 62 signal ports, which lie on the kit's bond pads on TopMetal2, and the
project's layer check finds no signal or clock wire above Metal5 on the
routed DEF. It was retried on this run with signoff 1.6d. The goal on the
carrier run, open since the freeze, is met, and its pending row is removed.
Every other check of the command passes.

Six mutants survive, five as before and one in the new equalizer logic,
which is equivalent (verification plan, Surviving mutants). Sign-off's
comparison of the netlist with the RTL rests 883 of 29,180 compare points on
random cycles, the canceller's lane products among them, as before.
