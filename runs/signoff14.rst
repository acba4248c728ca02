signoff14: lockup latches, macro port clock cells and a rebuild from a fresh clone
==================================================================================

The layout of signoff13 missed two clock figures that the layout before it
had met. Sign-off's ``clock_skew_ns`` read 0.610 ns against the
specification's 0.6 ns, and the project's clock report failed on three read
registers of ``u_fs1`` (0.429 and 0.450 ns against 0.2 to 0.4 ns), so the
planted fault ``late_read_register`` could not be judged. This run changes
the clock tree steps of the flow, not the RTL (commit ``baf270f`` as
before), and builds the layout with ``make signoff`` from a fresh clone.

Skew at the lockup latches
--------------------------

Sign-off takes each sink at its active edge, midway between its early and
late arrival. The two scan lockup latches open on the falling edge, and the
input pad passes a falling edge in 0.82 ns at the slow corner against 0.14
ns for a rising one. On signoff13 the latch of ``clk_smp`` opened 0.610 ns
after that clock's earliest register::

    sink  clk_smp  u_core.u_resets.u_smp.first_stage$_DFF_PN0_/CLK  1.434
    sink  clk_smp  scan_lockup_0_1/GATE_N                            2.044

The project's report had measured the rising edge at every sink and read
0.068 ns for ``clk_smp``. It had also timed the pads from an extraction
that puts the pad cell's own pin metal, 1.5 pF, on each net between a port
and its pad, which sign-off leaves to the pad's pin capacitance; with that
load the board's driver adds 1.9 ns to a clock's rising edge and 3.1 ns to
its falling edge. The report now takes each sink at its active edge, the
stage reports leave those nets out, and the flow reads the kit's pad
library, as sign-off does. On the layout of signoff13 the new report
fails, as it must::

    clk_smp  246 sinks, insertion 1.838 ns, skew 0.640 ns (... to scan_lockup_0_1/GATE_N)
    clk_cfg   50 sinks, insertion 1.582 ns, skew 0.605 ns (... to scan_lockup_0_0/GATE_N)

After the tree each latch is now tried on every net from its leaf up to its
pad and kept where its falling edge comes nearest the mean rising edge of
its domain (clock tree chapter, Lockup latches)::

    [INFO FLW-0956] lockup latch scan_lockup_0_0 on clknet_0__000426_: falling edge 1.351 ns, mean rising edge of 49 sinks 1.364 ns
    [INFO FLW-0956] lockup latch scan_lockup_0_1 on clknet_1_0__f__000489_: falling edge 1.551 ns, mean rising edge of 245 sinks 1.685 ns

Macro clock lead
----------------

The lead cells of ``u_fs1`` hung on a leaf that came up to 0.14 ns after
those of the port's other lead cells, and the routed clock ECO chose lead
cell masters only. A first try, on routes of the same netlist in a
working copy, moved such a lead cell to another net of the tree within
reach, predicted from that net's arrival and the cell's present input
wire. On the extracted routes the predictions missed by up to 0.15 ns, because the new branch's wire and load differ from the old
one, and ``u_bb0`` then led by up to 0.442 ns. That try is not kept.

Each macro port's clock pin now gets a clock cell of its own, chosen
together with the port's lead cells by trying masters in place, after the
tree and again on the extracted routes (clock tree chapter, Macro lead). A
group whose leaf comes late is made up at the port's cell, and the port's
other groups take slower lead cells. The first form of the choice, tried
on a working-copy route as well, kept the pair nearest the aim, which for ``u_bb0`` port B was a
``sg13g2_dlygate4sd1_1`` at the port and delay cells on every group; its
registers then came 2.504 ns after the pad and the skew of ``clk_core``,
macro pins included, read 0.592 ns. Of the choices within 60 ps of the aim
the one with the earliest latest register is now kept, which put the skew
at 0.509 ns on the routed design.

The clock report also found only 6 of the 32 read registers of ``u_bb1``
port A on one route: the timing repair had put inverter pairs on that
macro's outputs, and the report followed buffers only. It now follows
inverters too and fails on a macro output that reaches no read register.

The whole build
---------------

Command: ``make signoff`` in a fresh clone of commit ``9dd2c93``, with
``build`` linked to an empty folder. Synthesis gave the same netlist as
signoff13's, byte for byte. The route stage's setup repair found the
router's setup at -0.059 ns and kept two rounds, +0.400 and +0.530 ns, with
hold at +0.099 ns (15 cells sized, 18 buffers added, 9 pin swaps). Global
routing left 314 edges over their reserved capacity, none short of tracks,
and detailed routing no marker.

Synthesis took a few seconds, the layout 10 minutes to its GDS, the kit's
filler 26 minutes, the layout's own metal fill 32 minutes and the sign-off
65 minutes, 3,830 s of it in DRC. The verdict::

    SIGNOFF FAIL brx_chip (not signed off): 25 passed; failed: faults, record;
    open: mutants, routing, goals; not applicable: lock, frozen, rebuilt, levels

    PASS  slack        60 of 60 items passed, 214 s
    PASS  clocks       33 of 33 items passed, 308 s
    PASS  gatesim      24 of 24 items passed, 478 s
    PASS  ir           2 of 2 items passed, 856 s
    PASS  lvs          25 of 25 items passed, 2529 s
    PASS  drc          3 of 3 items passed, 3830 s
    FAIL  faults       3 of 4 items passed, 62 s
            fail pending/late_read_register: nothing fails under the pending row
              brx_chip:faults:late_read_register: remove the row
    FAIL  record       20 of 21 items passed, 0 s
            fail setup_slack_ns: 0.166, recorded as 0.44343 (within 0.163)

Both failures follow from the change. The planted late read register is
caught again now that the clock report passes, so its row and the report's
own row left ``signoff/pending``, and ``--only faults`` with its own output
folder then passes 3 of 3. The lock check does not apply in a clone that
has no locked limits beside it.

Setup moved from +0.443 to +0.166 ns, beyond the record's 2% of the period.
The worst path runs from ``u_solver.phase[1]`` to ``u_solver.order[3]``,
whose last cells drive long wires::

    6  0.364  1.152  0.794  6.348 ^ load_slew67881/X (sg13g2_buf_2)
    1  0.112  1.206  1.802  8.150 v _098255_/Y (sg13g2_a22oi_1)
    1  0.197  1.018  1.068  9.217 v load_slew68066/X (sg13g2_buf_1)

The router's extraction puts 12% less capacitance on these three nets and
reads the same path at +0.839 ns, so the routed setup repair, which aims at
0.5 ns, did not see it. Setup is met, with less margin than before. The
slack figures were renewed with ``signoff run signoff/brx_chip.toml --only
slack --record`` (60 of 60 items, the same figures), and ``runs/signoff.csv``
holds them.

A second whole run on the same build, with both rows removed and the
renewed record (``signoff run signoff/brx_chip.toml -j 8 --out
build/signoff/brx_chip_second``, 60 minutes, 3,535 s of it in DRC), gives
the verdict of this layout, with every figure as in the first::

    SIGNOFF OPEN brx_chip (not signed off): 27 passed; open: mutants,
    routing, goals; not applicable: lock, frozen, rebuilt, levels

    PASS  faults       3 of 3 items passed, 51 s
    PASS  record       21 of 21 items passed, 0 s

The three open items are the rows that stay in ``signoff/pending``: the
top-layer count of the bond pads (a ``tool:`` row, tried again here), the
goal on decisions under a strong carrier and the mutation score (80%, 24 of
30).

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff13
     - signoff14
   * - slack, every mode and corner
     - +0.443 ns setup, +0.074 ns hold
     - +0.166 ns setup, +0.076 ns hold
   * - sign-off's ``clock_skew_ns`` (not judged), insertion
     - 0.610 ns, 2.43 ns
     - 0.440 ns, 2.42 ns
   * - insertion delay, skew (own script, slow, active edges)
     - 2.451 ns, 0.485 ns (rising edges); ``clk_smp`` 0.068 ns
     - 2.450 ns, 0.512 ns; ``clk_smp`` 0.142 ns, ``clk_cfg`` 0.018 ns
   * - macro clock lead over the read registers (own script, slow)
     - 0.262 to 0.450 ns, three registers of ``u_fs1`` above 0.4 ns
     - 0.227 to 0.343 ns, 400 registers
   * - power (workload), static drop at 1x
     - 46.6 mW; 1.16 mV (0.10%) on VSS
     - 46.4 mW; 1.23 mV (0.10%) on VSS, 1.03 mV (0.09%) on VDD
   * - static drop at 1.25 times, worst clock cell (own script)
     - 0.12% (VSS); 0.12% of 2,550 clock cells
     - 0.13% (VSS), 0.11% (VDD); 0.13% of 2,559 clock cells
   * - grid current density at 1.25 times (own script)
     - 25.6% at worst, vias 14.1% or under
     - 28.1% at worst (Metal1, VDD), vias 14.0% or under
   * - cells at synthesis and placed (sign-off), utilization after layout
     - 66,157 and 77,870; 59.9%
     - 66,157 and 76,877; 59.8%
   * - routed wire
     - 4.47 m
     - 4.43 m
   * - planted faults
     - late read register not judged
     - 3 of 3 caught

The project's scripts on this build pass: the clock report, the signal
layer check, the four-state runs on the RTL and the routed netlist, both
scan chains (4,593 flops each, the two lockup latches in chain 0), the
equivalence of the routed netlist with the RTL (exit 0, ``scan_en`` held
low), the reset-domain check, the GDS antenna check with diodes counted
strictly (31 rules), the drop and current-density reports and the hand-off.
They were run on the build while sign-off ran and again by ``make signoff``
after it, which took 50 minutes; ``make signoff`` then exited with status 1,
set by the sign-off's verdict. ``.ci/run`` passed 6 of 6 steps in a fresh
clone of ``9dd2c93`` with an empty HOME (772 s in its steps).
