route7: clock trees of buffers alone
====================================

route7 is route6 with the leaf trees built from buffers alone and without
the don't-touch on the clock network during repair. It is the current
layout: floorplan, grid with pad feeds, trunk, trees, routing, antenna
repair, fill cells, metal fill, seal ring and GDS, on the netlist of the
second synthesis (60,493 logic cells, 8,896 registers). The flow's
constraints were those of the constraints files at the run's start; the
reports read the files as they stand now.

Clock
-----

No clock net drives more than eight loads, and the clock networks hold
1,674 buffers where route6 had 4,752 with its inverter copies.

.. list-table:: Core clock, routed and extracted
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Target
   * - Insertion delay from the pad
     - 2.391 ns
     - 1.042 ns
     - 3.5 ns
   * - Skew, macro clock pins included
     - 0.466 ns
     - 0.207 ns
     - 0.6 ns
   * - Macro clock pins, from the pad
     - 1.925 to 2.009 ns
     - 0.835 to 0.888 ns
     -
   * - Lead over the read registers
     - 0.207 to 0.445 ns
     - 
     - 0.2 to 0.4 ns

Two read registers of ``u_fs1`` port A miss the lead::

    FAIL slow: u_core.u_fs1.u_mem/A_CLK leads u_core.u_fs1.a_dout\[12\]$_DFF_P_/CLK by 0.445 ns, outside 0.2 to 0.4 ns
    FAIL slow: u_core.u_fs1.u_mem/A_CLK leads u_core.u_fs1.a_dout\[11\]$_DFF_P_/CLK by 0.445 ns, outside 0.2 to 0.4 ns

With the metal fill the clock reads 2.407 ns of insertion delay and 0.465 ns
of skew at the slow corner (1.047 ns and 0.204 ns at the fast one), and four
read registers of ``u_fs1`` miss the lead: the two above at 0.450 ns and two
of port B at 0.400 and 0.401 ns.

The first two registers' lead cell is the fastest that the tuning may choose, and their leaf
net is already late against the macro. The tuning on the routed design can
only change masters, so such a group needs its lead cell taken out, which
is not done yet.

Timing
------

.. list-table:: Routed and extracted, without metal fill
   :header-rows: 1

   * - Mode and figure
     - Slow corner
     - Fast corner
   * - Functional, setup, ``clk_core`` register to register
     - +1.569 ns
     - +5.274 ns
   * - Functional, setup, all ends
     - -2.772 ns, TNS -31.3 ns
     - -1.115 ns
   * - Functional, hold, ``clk_core`` register to register
     - +0.787 ns
     - +0.291 ns
   * - Functional, hold, all ends
     - +0.148 ns
     - +0.072 ns
   * - Shift, setup and hold
     - +0.847 ns, +0.300 ns
     - +5.997 ns, +0.099 ns

With the metal fill the functional mode reads +1.557 ns of register setup
slack and -2.767 ns (TNS -34.4 ns) over all ends at the slow corner, and
+0.075 ns of hold over all ends at the fast corner.

Against the constraints as they now stand, the scan ports meet. The ends
that fail are the lockup latch into ``u_smp_if.capture_word[9]`` (-2.772 ns)
and 40 paths from ``rst_n`` against their 8.138 ns bound, the worst into
``u_out_queue.u_datapath_sync.first_stage`` (-1.273 ns). Of every path from
``rst_n``, 2.1 ns is the board driver's edge on the bond pad, which the
estimates of the flow's repair do not see.

Routing
-------

Global routing left 754 gcell edges over the reserve, all with free tracks.
Detailed routing went from 605 violations to none. Antenna repair put in 9
diodes and 166 layer jumpers and left no violation.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Floorplan, grid, feeds, first global placement
     - 3 s
   * - Global placement, repair, detailed placement
     - 21 s
   * - Clock tree with tap delays, lead cells and timing repair
     - 301 s
   * - Global routing with repair and antennas
     - 18 s
   * - Detailed routing with antennas and the clock tuning
     - 91 s
   * - Metal fill, final report, GDS merge
     - 18 s
   * - The kit's filler on the GDS
     - 21 min

Drop
----

The estimate at 120 mW, fed from the core pads, met every limit::

    VDD          3.36 mV (0.28%) at 1x, 0.35% at 1.25x, at clkbuf_1_0_0__000460_
    VSS          3.89 mV (0.32%) at 1x, 0.40% at 1.25x, at load_slew74134
    clock cells  1714 cells, worst 0.40% at 1.25x on VSS at clkbuf_leaf_31__000469_ (sg13g2_buf_16)
    ir report: pass

It is lower than route6's because the flat activity no longer lands on some
3,000 inverter copies in the clock networks.

The layout holds 73,984 standard cells (1.193 mm2) without fill, 55.0% of
the 3.386 mm2 core with the macros.

Density
-------

The kit's density check on ``6_final_filled.gds`` took 11 minutes on 8
threads. The global densities of Activ, GatPoly, Metal1 and Metal2 pass, and
27 windows of 800 um over the core stay under 25% of metal and fill::

    Violated rules are : {'M5Fil.h', 'M4Fil.h', 'M3Fil.h', 'M2Fil.h'}

Not run
-------

Sign-off on this layout. The
netlist of the latest synthesis (68,254 cells placed) passed the placement
checks of ``make pnr-ci`` in 54 s, but was not taken to routing.
