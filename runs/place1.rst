place1: first placement of the full netlist
===========================================

The netlist at ``PRED_ORDER`` 10 (63,042 cells, 8,819 registers) was taken
through the floorplan, the grid, scan insertion, global placement, repair
and detailed placement on 8 threads. The run decided the outline and found
three faults outside the floorplan.

Outline
-------

At the plan's core of 1,600 um the generator found no heights that hold the
units at 60% in the channel and 50% in the bands. The netlist has twice the
planned cell area (1.069 mm2 with scan flops against about 0.6 mm2), and the
north band alone needs 0.98 mm2 of rows for the gap accumulator and the
solver. The core is therefore sized by the plan's own rule, 52% utilization
at synthesis, which gives a core of 1,828 um and a die of 2,570 um.

.. list-table::
   :header-rows: 1

   * - Figure
     - Planned
     - place1
   * - Die
     - about 2,300 um
     - 2,570 um
   * - Core
     - about 1,600 um
     - 1,828 um
   * - North band
     - about 330 um
     - 681 um
   * - Channel
     - about 500 um
     - 543 um
   * - South band
     - about 330 um
     - 166 um

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Target
   * - Cells after detailed placement
     - 70,813
     -
   * - Utilization, placed (synthesized)
     - 53.9% (51.9%)
     - 52% at synthesis
   * - Density, channel
     - 58.3%
     - 60%
   * - Density, north band
     - 47.8%
     - 50%
   * - Density, south band
     - 11.8%
     - 50%
   * - WNS, ``clk_core`` to ``clk_core``
     - +3.070 ns
     - -0.41 ns
   * - WNS and TNS, all paths
     - -5.337 ns, -505.8 ns
     - -0.41 ns
   * - Burst-buffer read paths (``u_bb0``, ``u_bb1``)
     - +0.072 ns, +0.090 ns
     - 0 ns within the 0.6 ns budget
   * - Scan chains
     - 4,410 and 4,409 flops, 2 lockup latches
     - equal, latch at each change of domain

Stage times were 2 s for the floorplan, 1 s for the grid and the first
global placement, 18 s for global placement, 3 s for repair and 3 s for
detailed placement. The CI target took 39 s through global placement and
the checks.

Faults found
------------

Every negative path crosses between asynchronous clocks. The worst runs from
the ring's shift register (``clk_cfg``) into
``u_cfg_ring.u_regs.acknowledge_data`` (``clk_core``), which the constraints
leave timed as a synchronous path, with the warning that the two clocks have
no common period::

    Startpoint: u_core.u_cfg_ring.u_link.shift[29]$_DFFE_PP0P_ (clk_cfg)
    Endpoint: u_core.u_cfg_ring.u_regs.acknowledge_data[3]$_DFFE_PP0P_ (clk_core)
    -5.34   slack (VIOLATED)

The same holds the other way, from ``clk_core`` into the ring's shift
register (-2.37 ns at ``u_link.shift[13]``). The last kind is the scan path
through the lockup latch from ``clk_cfg`` into ``clk_smp`` (-0.65 ns), which the functional constraints time because
``scan_en`` is left free. In shift mode the clocks are one waveform and the
path is a half cycle.

The flow checks at global placement fail on 8,857 unconstrained endpoints:
8,851 scan enables (``scan_en`` has no input delay), the two first scan
inputs and both scan outputs (the scan constraints are not in the flow's
constraint file), ``clk_mac``, and the first stage of the BIST request
synchronizer. No constraint matched nothing, the seven macros were legal and
every supply pin was on its net.

Checks
------

The floorplan check passed on the detailed placement. It failed, as it must,
on a copy of that placement with ``u_bb0`` turned from MX to R0::

    FAIL macro u_bb0 is R0, planned MX
    FAIL macro u_bb0 has its pins to the south, planned north
    floorplan check: 2 failures

On the global placement it found 881 cell centres in macro keep-outs, which
legalization then moved out, so it runs on the legalized placement.

Not run
-------

Clock tree, global and detailed routing, hold analysis, the drop analysis
of the grid and the power run. The 120 mW planning figure still stands in
the grid design.
