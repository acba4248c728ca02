signoff8: balanced trees for the sample and ring clocks
=======================================================

The project's clock report judged only ``clk_core``. It now also reads the
rising-edge arrival at every sink of ``clk_smp`` and ``clk_cfg`` and judges
their insertion delay and skew against the same 3.5 ns and 0.6 ns. On the
signoff7 layout it fails::

    clk_smp   246 sinks, insertion 1.426 ns, skew 0.618 ns
              (u_core.u_resets.u_smp.first_stage/CLK to u_core.u_smp_if.g_entry[3].entry_word[22]/CLK)
    FAIL slow: clk_smp skew 0.618 ns over 0.6 ns

The sample FIFO's eight entries are on gated clocks. The ``clk_smp`` tree was
built in the same pass as the trees behind the gates, so it could not see
their insertion delay, and the 200 entry flops came 0.6 ns after the 46
ungated flops of that clock. Sign-off's timing log of signoff7 shows the
same spread (1.024 to 1.623 ns over the ``clk_smp`` flops at the slow
corner).

Two fixes were tried, each rebuilt from an empty folder in a fresh clone
(``make synth``, ``make pnr-final PNR_RUN=final``, then the whole sign-off
with ``--record`` and ``make -k signoff-scripts``).

route8, commit 0ac39b9
    The pad nets of ``clk_smp`` and ``clk_cfg`` joined the tap pass. Their
    trees balanced (``clk_smp`` 0.116 ns after routing), but the tree builder
    then gave the core clock's trees other buffers too, and the layout came
    out different. Sign-off's slack check failed, and the clock report
    failed on five read registers of ``u_fs1`` port A at a lead of 0.427 ns,
    whose lead cell was already the fastest of its list. The run was stopped
    after LVS::

        fail setup/func/slow_1p08V_125C: -0.080791 ns (at least 0),
             u_core.u_equalizer.f_start[2]$_DFF_PN0_/Q to u_core.u_equalizer.ua_q[4]$_DFF_P_/D;
             2 of 19125 endpoints miss, by 0.09953 ns in all

    The failing path ends on a ``sg13g2_nand3_1`` that drives 57 fF of
    routed wire at 0.82 ns of slew.

signoff8, commit db18a95
    The first pass is kept exactly as before. The two pad trees are then
    taken out (17 buffers of ``clk_smp`` and 12 of ``clk_cfg``) and built
    again on the finished gated trees, before the tap pass. The core clock's
    tap arrivals after the tree stay within 6 ps of signoff7's
    (2.535 ns against 2.529), and the placement is unchanged.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff7
     - signoff8
   * - clock report, slow (own script)
     - fail: ``clk_smp`` 0.618 ns
     - pass
   * - ``clk_smp`` insertion, skew (own script, slow)
     - 1.426 ns, 0.618 ns
     - 1.259 ns, 0.119 ns
   * - ``clk_cfg`` insertion, skew (own script, slow)
     - 0.889 ns, 0.046 ns
     - 0.850 ns, 0.080 ns
   * - ``clk_core`` insertion, skew (own script, slow)
     - 2.272 ns, 0.402 ns
     - 2.295 ns, 0.422 ns
   * - macro clock lead over the read registers (own script, slow)
     - 0.259 to 0.398 ns
     - 0.260 to 0.394 ns
   * - sign-off's ``clock_skew_ns``
     - 0.635 ns
     - 0.638 ns
   * - slack, every mode and corner (sign-off)
     - +0.479 ns setup, +0.046 ns hold
     - +0.104 ns setup (func and bist, slow: a ``u_fs1`` read register
       to ``u_equalizer`` ``ua_i[3]``), +0.047 ns hold (fast)
   * - shift mode (sign-off)
     - +2.535 ns setup, +0.092 ns hold
     - +2.507 ns setup, +0.090 ns hold
   * - router violations, DRC
     - 0, clean
     - 0, clean (DRC 3 of 3, 59 minutes)
   * - power (workload), static drop
     - 46.3 mW; 0.11% on VSS at 1x, 0.14% at 1.25 times
     - 46.4 mW; 1.32 mV (0.11%) on VSS and 0.98 mV on VDD at 1x;
       0.14% and 0.10% at 1.25 times
   * - worst clock cell at 1.25 times (own script)
     - 0.14% of 1,988
     - 0.14% of 1,995 (``clkbuf_0_clk_core_tap_south_out``, VSS)
   * - grid current density at 1.25 times (own script)
     - 25.6% of the limit at worst
     - pass, 25.8% of the limit at worst (the rebuild below)
   * - four-state runs, scan shift, equivalence of the routed netlist,
       antennas in the GDS, hand-off views (own scripts)
     - pass
     - pass (chains of 4,549 and 4,548 flops)
   * - LVS, gate-level runs, coverage, mutants (sign-off)
     - pass (LVS 25 of 25, gatesim 24 of 24, lines 98.8%, branches 97.1%,
       mutants 86.7% and 90.0% in control logic)
     - pass (LVS 25 of 25, gatesim 24 of 24, lines 98.8%, branches
       97.1%, mutants 86.7% and 90.0% in control logic)
   * - cells, utilization
     - 65,872 at synthesis, 76,997 placed, 59.1% after layout
     - 65,872 at synthesis, 77,003 placed, 59.1% after layout

Sign-off's ``clock_skew_ns`` is the largest spread of sink latencies in one
clock, with each sink at its active edge. It hardly moves, because it is set
by the two scan lockup latches, which open on the falling edge. Sign-off's
timing log of signoff8 lists ``scan_lockup_0_0/GATE_N`` at 1.633 ns against
1.063 to 1.067 ns for the other ``clk_cfg`` sinks, and ``scan_lockup_0_1/GATE_N``
at 1.984 ns against 1.346 to 1.457 ns for the ``clk_smp`` flops. The rising
edge reaches both latches within 0.08 ns of the flops of their clocks (own
clock report), and without the latches sign-off's spreads are 0.111 ns for
``clk_smp`` (0.599 ns in signoff7), 0.005 ns for ``clk_cfg`` and 0.255 ns
for ``clk_core``. The figure is not judged by sign-off, and the project's skew
target is read on the rising edge at every sink.

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: routing;
    not applicable: frozen, rebuilt, levels, faults, record

The setup slack at the slow corner fell from +0.479 ns to +0.104 ns (a
``u_fs1`` read register to a lane U operand register of the equalizer),
since the routed wires changed with the new clock buffers. The figures of
``runs/signoff.csv`` were renewed with ``--record``.

Rebuild
-------

The layout was built once more from an empty folder in a fresh clone of
commit db18a95 (``make synth``, ``make pnr-final PNR_RUN=final``), to renew
the own scripts' figures, which were not kept from the first build. The
whole sign-off ran on it with ``--record`` beside the project's scripts.
It gives the same verdict, 28 passed with the top-layer item open, and
``--record`` wrote a ``runs/signoff.csv`` equal line for line to the first
build's: setup +0.103537 ns, hold +0.04686 ns, 46.3973 mW, 4.5149e6 um of
wire. DRC took 8,244 s on this machine (3,510 s in the first build), with
the other checks running beside it.

The own scripts on the rebuilt layout give the same figures as on the first
build: clock report pass (``clk_core`` 2.295 ns and 0.422 ns, ``clk_smp``
1.259 ns and 0.119 ns, ``clk_cfg`` 0.850 ns and 0.080 ns), signal layers
pass, four-state runs pass on the RTL and the routed netlist, both chains
shift (4,549 and 4,548 flops), and the routed netlist is equivalent to the
RTL with ``scan_en`` held low. The strict antenna deck finds no marker in
the GDS (31 rules). The drop report gives 0.98 mV (0.08%) on VDD and
1.32 mV (0.11%) on VSS at 1x, 0.14% at 1.25 times, and 0.14% at the worst
of 1,995 clock cells, and the hand-off views pass their check (14 files
with matching sums, the workload's SAIF over 664.1 us, and the BIST run on
the routed netlist with ``BIST_STATUS 0x0001``).

The grid's current density at 1.25 times the workload's current (own
script, ``make signoff-em``, on the rebuild's ``ir`` folder) passes. The
worst segment is a cell's Metal1 supply pin on VDD at 25.8% of its limit,
bounded at minimum width since no shape was found; the grid's wires stay at
25.0% or under (Metal3 to Metal5 at minimum width, TopMetal1 at 15.5%,
TopMetal2 at 23.7%), and the vias at 16.1% or under (Via4 on VDD).

The faults check ran alone on this layout (run faults1, see the
verification plan, Faults planted by sign-off) and caught all three of the
chip's planted faults.
