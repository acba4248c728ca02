signoff13: the three-entry burst queue and the synchronized soft resets
=======================================================================

The RTL was reopened for faults of the burst queue and the soft resets
(:doc:`freeze`). Each channel now keeps three burst entries, each with its
own canceller-tap slot in the filter set, so a burst that opens after a
short burst between two gaps of 20 us is no longer dropped while the
burst before them is still equalized. The soft reset bits of the ring
enter the core through ``brx_sync``, so every clear of the core's reset
synchronizers but ``rst_n`` comes from a core flop. The out queue and the
ring registers take beats and serve preamble store accesses only while
``datapath_running`` is high, and the sample interface masks its words with
``smp_reset``. The gap accumulator's fold assertion, which fired on legal
input at orders 10 and 12, checks each lag now. Synthesis gives 63,823
logic cells, 66,180 in all and 9,186 registers (63,313, 65,800 and 9,097
before). The layout was rebuilt from synthesis at the fixed outline.

Floorplan and route stage
-------------------------

The floorplan generator stopped at the frozen outline on the larger
netlist::

    floorplan: the frozen core cannot hold the units at the planned densities

The channel and the north band met their densities, but their last step of
two rows left the south band at 158.14 um against the 158.78 um that
``u_ps`` and its keep-out need. The generator now grows them one row at a
time, which gives a channel of 592.0 um and a north band of 602.0 um with
the south band at its former 165.7 um (floorplan, Bands, strips and
channel).

The first route stage stopped in the routed setup repair::

    [CRITICAL LPN-0009] internal error: panicked at crates/lp-opt/src/buf/sites.rs:98:64:
    index out of bounds: the len is 477 but the index is 477

The repair's design pass had repaired no net in its first call and failed
in its second. The routed setup repair now leaves that pass out (Tools,
Routed setup repair), and the stage was run again from the saved global
route. The router put setup at +0.627 ns and hold at +0.079 ns before any
repair round, so the repair changed nothing.

Reset paths through the clear arcs
----------------------------------

On the first routed netlist of this change (before the sample words were
masked), static timing with preset and clear arcs enabled, which the
sign-off timing leaves off, timed the paths from the synchronized
``SMP_RST`` request through ``u_fifo_read`` and the word registers::

    *u_gap_acc.armed_q*   2 cells  worst -0.103 ns  from u_core.u_resets.u_smp_request_sync.q
    *u_solver.*        1362 cells  worst -0.134 ns  from u_core.u_resets.u_smp_request_sync.q

A word could therefore still be taken by some units and not others. The
sample interface now masks ``word_valid`` and ``fifo_overflow`` with
``smp_reset``, which rises on the request's own edge, so these ends see the
reset through paths that the sign-off timing times. The layout below is of
the RTL with that mask. This check was a one-off run of the open timer, and
no project script repeats it.

The whole sign-off
------------------

Command: ``signoff run signoff/brx_chip.toml -j 8 --record --out
build/signoff/brx_chip`` (signoff 1.6d), then the project's scripts. The
layout took about 17 minutes to its GDS, the kit's filler 39 minutes, the
layout's own metal fill 18 minutes, and the sign-off 1 h 8 min, 4,036 s of
it in DRC.

The verdict::

    SIGNOFF FAIL brx_chip (not signed off): 26 passed; failed: faults;
    open: mutants, routing, goals; not applicable: frozen, rebuilt, levels, record

Excerpts of the report::

    PASS  slack        60 of 60 items passed, 261 s
    PASS  gatesim      24 of 24 items passed, 570 s
    PASS  ir           2 of 2 items passed, 941 s
    PASS  lvs          25 of 25 items passed, 2683 s
    PASS  drc          3 of 3 items passed, 4036 s
    OPEN  mutants      1 of 2 items passed, 1062 s
            fail all: 80 % (at least 85), 24 of 30 caught (2 others proved equivalent)
    OPEN  goals        5 of 6 items passed, 0 s
            fail bench_transmitted_symbol_errors: 52 (at most 0)
    OPEN  routing      5 of 6 items passed, 752 s
            fail top_layer: 62 nets above Metal5: bist_en on TopMetal2 at
              1567.000 105.000 um, ... and 57 more [open: tool: ...]
    ERROR faults       2 of 3 items passed, 56 s
            error late_read_register: the command fails without the fault:
              make: *** [Makefile:78: signoff-clock] Error 1

The failed item is a consequence of the project's clock report, which
fails on this layout (below): the planted late read register must turn a
passing report into a failing one. It is now listed in ``signoff/pending``
beside the report's own row, and ``--only faults`` with its own output
folder then gives OPEN. The mutation draw of this RTL and the goal on
decisions under a strong carrier are listed there too (verification plan,
Surviving mutants and Carrier scenes).

A second whole run on the same layout, with the faults row in
``signoff/pending`` and without ``--record`` (``signoff run
signoff/brx_chip.toml -j 8 --out build/signoff/brx_chip``, 1 h 24 min,
4,632 s of it in DRC), gives the verdict of this layout::

    SIGNOFF OPEN brx_chip (not signed off): 27 passed; open: mutants,
    routing, goals, faults; not applicable: frozen, rebuilt, levels

    OPEN  faults       2 of 3 items passed, 66 s
    PASS  record       21 of 21 items passed, 0 s

Its record check found the 19 figures that the first run wrote unchanged.
Sign-off's ``clock_skew_ns``, which it does not judge, reads 0.610 ns, over
the specification's 0.6 ns (0.588 ns in signoff11). The project's clock
report, on the rising edge at every ``clk_core`` sink, reads 0.485 ns; the
difference is the falling edge of the two scan lockup latches
(:doc:`signoff8`).

Clock report
------------

The project's clock report fails on three read registers of ``u_fs1``::

    FAIL slow: u_core.u_fs1.u_mem/A_CLK leads u_core.u_fs1.a_dout\[8\]$_DFF_P_/CLK by 0.429 ns, outside 0.2 to 0.4 ns
    FAIL slow: u_core.u_fs1.u_mem/B_CLK leads u_core.u_fs1.b_dout\[9\]$_DFF_P_/CLK by 0.450 ns, outside 0.2 to 0.4 ns
    FAIL slow: u_core.u_fs1.u_mem/B_CLK leads u_core.u_fs1.b_dout\[8\]$_DFF_P_/CLK by 0.450 ns, outside 0.2 to 0.4 ns

The routed design gives the same leads before fill, so fill did not cause
them. ``b_dout[8]`` and ``b_dout[9]`` hang on a lead cell of their own
(``clk_lead_u_core_u_fs1_u_mem_B_6``, an ``sg13g2_buf_2``). With each lead
cell tried in its place on the routed design their lead is 0.445 ns with
``sg13g2_buf_8``, 0.469 ns with ``sg13g2_buf_4`` and 0.457 ns with
``sg13g2_buf_1``, so the leaf ahead of the lead cell comes late and no
choice of lead cell mends it. ``a_dout[8]`` hangs on
``clk_lead_u_core_u_fs1_u_mem_A_6``, and both lead cells take the same
leaf, ``clknet_leaf_298_clk_core_tap_channel_out``, which reaches them at
4.453 ns. The leaves of the port's other lead cells arrive at 4.316 to
4.406 ns, and ``clknet_leaf_179_clk_core_tap_channel_out``, at 4.324 ns,
lies about 50 um from ``clk_lead_u_core_u_fs1_u_mem_B_6``. Taking the two
lead cells from that leaf would give about 0.32 ns, which is estimated from
these arrivals and not tried. The routed clock ECO chooses lead cell
masters only, not their leaf. Sign-off's timing of these read paths passes
at every corner. The mend is not made in this run.

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff11
     - signoff13
   * - slack, every mode and corner
     - +0.132 ns setup, +0.058 ns hold
     - +0.443 ns setup, +0.074 ns hold
   * - power (workload), static drop at 1x
     - 46.3 mW; 1.17 mV (0.10%) on VSS, 1.03 mV on VDD
     - 46.6 mW; 1.16 mV (0.10%) on VSS, 0.94 mV (0.08%) on VDD
   * - static drop at 1.25 times, worst clock cell (own script)
     - 0.12% (VSS), 0.11% (VDD); 0.12% of 1,930 clock cells
     - 0.12% (VSS), 0.10% (VDD); 0.12% of 2,550 clock cells
       (``clkbuf_4_16_0_clk_core_tap_channel_out``, VSS)
   * - grid current density at 1.25 times (own script)
     - 25.0% at worst, vias 15.7% or under
     - 25.6% at worst (Metal1, VDD), vias 14.1% or under
   * - insertion delay, skew (own script, slow)
     - 2.390 ns, 0.428 ns
     - 2.451 ns, 0.485 ns; ``clk_smp`` 1.297 and 0.068 ns, ``clk_cfg``
       1.018 and 0.003 ns
   * - macro clock lead over the read registers (own script, slow)
     - 0.276 to 0.372 ns
     - 0.262 to 0.450 ns, three registers of ``u_fs1`` above 0.4 ns
   * - mutants over all modules, in control logic
     - 26 of 30, 18 of 20
     - 24 of 30, 18 of 20
   * - cells at synthesis and placed (sign-off), utilization after layout
     - 65,777 and 76,992; 59.1%
     - 66,157 and 77,870; 59.9%
   * - sign-off's ``clock_skew_ns`` (not judged)
     - 0.588 ns
     - 0.610 ns
   * - coverage, lines and branches
     - 98.8%, 97.1%
     - 98.2%, 96.7%
   * - placement density, channel, north, south
     - 62.9%, 52.6%, 11.8%
     - 63.6%, 52.9%, 12.1%
   * - routed wire
     - 4.63 m
     - 4.47 m
   * - scan chains
     - 4,549 and 4,548 flops
     - 4,593 and 4,593 flops

The project's other scripts on this layout pass: the signal layer check,
the four-state runs on the RTL and the routed netlist, both scan chains,
the equivalence of the routed netlist with the RTL (exit 0, ``scan_en``
held low), the reset-domain check, the GDS antenna check with diodes
counted strictly (31 rules), the drop and current-density reports, and the
hand-off check with one SDC for each sign-off mode. The thirteen runs of
the bench in the project's simulator, the unit benches and ``.ci/run``
(6 of 6 steps, on commit 0cb0193, with an empty HOME) pass.
