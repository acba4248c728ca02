signoff11: the equalizer's training step, rebuilt layout
========================================================

The RTL was reopened for design review S5 (:doc:`freeze`). The equalizer
now trains its feedforward taps at twice the step during the preamble (a
gear of 4 where it was 3) and holds its feedback taps at their preset until
the first payload decision. The model and the cases changed with it, and
the bench's twelve runs pass bit for bit in the project's simulator and
under sign-off. The 64-QAM bursts of ``qam64`` go from 133 to 22 wrong
decisions of 600, all runs from 823 to 694 of 4,840, and the ``carrier``
run stays at 0 of 200 (verification plan, Decisions against the
transmitted symbols). Synthesis gives 63,313 logic cells and 65,800 in all
(63,395 and 65,895 before), with the same 9,097 registers. The layout was
rebuilt from synthesis at the fixed outline.

Setup on the routed design
--------------------------

The first layout met timing in the router's own extraction, but sign-off's
slack check failed on one path (``--only slack,electrical``)::

    fail setup/func/slow_1p08V_125C: -0.12318 ns (at least 0),
         u_core.u_fs1.a_dout[0]$_DFF_P_/Q to u_core.u_equalizer.ua_q[9]$_DFF_P_/D;
         1 of 19124 endpoints miss, by 0.1232 ns in all

The path ends on an ``sg13g2_nand4_1`` that drives 67 fF of routed wire at
1.23 ns of slew. The router's extraction gives that net 61 fF, and the
path's cells about 0.35 ns less delay than sign-off's OpenRCX extraction
with the same rules file. The router put the path at +0.248 ns. A setup
repair on the extracted routes now runs in the post-route hook, after the
clock cells are chosen again, timed with the functional mode's test-pin
settings and aimed at 0.5 ns to cover the difference (Tools, Routed setup
repair). It sized 65 cells, swapped the pins of 14, and added one buffer and
42 hold buffers, and left the clock tree as built.

Macro lead
----------

The clock report of the routed design then failed on one read group::

    FAIL slow: u_core.u_fs0.u_mem/A_CLK leads u_core.u_fs0.a_dout\[12\]$_DFF_P_/CLK
         by 0.420 ns, outside 0.2 to 0.4 ns

Its six registers hang on a lead cell that was already the fastest of its
list (``sg13g2_buf_4``), below a leaf that comes 0.08 ns later than that of
the port's other groups. The hook without the setup repair gave the same
0.420 ns, so the repair did not cause it. With ``sg13g2_buf_8`` in the
group's place the lead is 0.372 ns, so the clock cells chosen on the routed
design now include it (clock tree chapter, Macro lead). 82 clock cells
changed on the routed design, where 12 did before, and every read register
now lies between 0.276 and 0.372 ns. Sign-off's slack check then gave
+0.132 ns setup and +0.058 ns hold.

A fresh clone of commit 6cf87f7, built with ``make synth`` and ``make
pnr-route PNR_RUN=final`` in an empty folder, gave a routed DEF equal byte
for byte to the one of the layout signed off here, whose route stage was
run again from the saved global route.

The whole sign-off
------------------

Command: ``signoff run signoff/brx_chip.toml -j 12 --record --out
build/signoff/brx_chip`` (signoff 1.6d) on that layout, with the project's
scripts that need no sign-off output beside it (``make -k signoff-clock
signoff-layers signoff-checks signoff-equiv signoff-antenna``), then ``make
-k signoff-ir signoff-em handoff``. The sign-off took 1 h 45 min, 6,221 s of it in DRC.

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 29 passed; open: routing;
    not applicable: frozen, rebuilt, levels, record

Excerpts of the report::

    PASS  bench        17 of 17 items passed, 36 s
    PASS  slack        60 of 60 items passed, 331 s
    PASS  gatesim      24 of 24 items passed, 689 s
    PASS  mutants      2 of 2 items passed, 898 s
    PASS  ir           2 of 2 items passed, 1599 s
    PASS  lvs          25 of 25 items passed, 3653 s
    PASS  drc          3 of 3 items passed, 6221 s
    PASS  faults       3 of 3 items passed, 37 s
    N/A   record       19 figures were written to runs/signoff.csv, not compared
    OPEN  routing      5 of 6 items passed, 1043 s
            fail top_layer: 62 nets above Metal5: bist_en on TopMetal2 at
              1567.000 105.000 um, ... and 57 more [open: tool: ...]

``--record`` renewed ``runs/signoff.csv`` with the figures that the change
moves. The mutants that survive are the six of signoff10, and coverage is
unchanged. The top-layer item stays open as a tool row; it was also run
alone on the signoff10 layout before this run (``--only routing``, its own
output folder, 534 s), with the same 62 bond-pad ports.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff10
     - signoff11
   * - decisions wrong, ``qam64`` and all runs (model, which the bench
       matches bit for bit)
     - 133 of 600, 823 of 4,840
     - 22 of 600, 694 of 4,840
   * - decisions wrong in the ``carrier`` run (bench, goal none)
     - 0 of 200
     - 0 of 200
   * - slack, every mode and corner
     - +0.104 ns setup, +0.047 ns hold
     - +0.132 ns setup (func and bist, slow: a ``u_fs1`` read register to
       ``u_equalizer`` ``ua_i[14]``), +0.058 ns hold (fast)
   * - shift mode, slow corner
     - +2.507 ns setup
     - +2.544 ns setup
   * - router violations, DRC
     - 0, clean
     - 0, clean (DRC 3 of 3 items)
   * - power (workload), static drop at 1x
     - 46.4 mW; 1.32 mV (0.11%) on VSS, 0.98 mV on VDD
     - 46.3 mW; 1.17 mV (0.10%) on VSS, 1.03 mV on VDD
   * - static drop at 1.25 times, worst clock cell (own script)
     - 0.14% (VSS), 0.10% (VDD); 0.14% of 1,995 clock cells
     - 0.12% (VSS), 0.11% (VDD); 0.12% of 1,930 clock cells
       (``clkbuf_0_clk_core_tap_channel_out``, VSS)
   * - grid current density at 1.25 times (own script)
     - 25.8% of the limit at worst
     - 25.0% at worst (Metal3 and Metal5, VSS), vias 15.7% or under
   * - insertion delay, skew (own script, slow)
     - 2.295 ns, 0.422 ns
     - 2.390 ns, 0.428 ns; ``clk_smp`` 1.277 and 0.133 ns, ``clk_cfg``
       0.906 and 0.061 ns
   * - sign-off's ``clock_skew_ns``
     - 0.638 ns
     - 0.588 ns
   * - macro clock lead over the read registers (own script, slow)
     - 0.260 to 0.394 ns
     - 0.276 to 0.372 ns
   * - cells at synthesis, placed; utilization after layout
     - 65,872 and 77,003; 59.1%
     - 65,777 and 76,992; 59.1%
   * - routed wire
     - 4.51 m
     - 4.63 m

The project's scripts on this layout pass: the clock report, the signal
layer check, the four-state runs on the RTL and the routed netlist, both
scan chains (4,549 and 4,548 flops), the equivalence of the routed netlist
with the RTL (exit 0, ``scan_en`` held low), the GDS antenna check with
diodes counted strictly, the drop and current-density reports, and
the hand-off check (14 files with matching sums, the BIST run on the routed
netlist with ``BIST_STATUS 0x0001``). The twelve runs of the bench in the
project's simulator and the unit benches pass on the RTL of this change.
