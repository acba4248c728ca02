route6: denser grid, pad feeds and the clock network kept
=========================================================

route6 ran the whole flow with the TopMetal1 straps at 40 um, the feeds from
the north and south core pads to the ring, the clock network don't-touch
during timing repair, and the lead cells aimed at 0.29 ns on the routed
design. The don't-touch was dropped again after this run, since it did not
bear on the fanout. It decided the grid: the drop estimate now meets every limit with
room. It also found the cause of the clock fanout.

Drop
----

.. list-table:: Estimate at 120 mW, fed from the core pads, at 1.25 times
   :header-rows: 1

   * - Figure
     - route3
     - route6
     - Limit
   * - VDD
     - 2.22%
     - 0.64% (6.16 mV at 1x)
     - 2.0%
   * - VSS
     - 1.40%
     - 0.63% (6.06 mV at 1x)
     - 2.0%
   * - Worst clock cell
     - 2.22%
     - 0.64%
     - 1.5%

::

    VDD          6.16 mV (0.51%) at 1x, 0.64% at 1.25x, at clkbuf_3_3__f__000460_
    VSS          6.06 mV (0.51%) at 1x, 0.63% at 1.25x, at clkbuf_3_6__f__000469_
    clock cells  4792 cells, worst 0.64% at 1.25x on VDD at clkbuf_3_3__f__000460_ (sg13g2_buf_16)
    ir report: pass

The 20 feeds carry the eight north and south core pads into the ring. The
figures rest on a flat activity scaled to the planning power and are
estimates until sign-off's power run replaces them.

Routing
-------

The doubled via stacks took capacity from Metal2 to Metal5: global routing
left 1,714 gcell edges over the reserve (route3: 301), all with free tracks.
Detailed routing went from 3,164 violations in its first pass to none in the
seventh, in 86 s. Antenna repair put in 11 diodes and 171 layer jumpers and
left no violation.

Clock
-----

.. list-table:: Core clock with metal fill, extracted
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
     - Target
   * - Insertion delay from the pad
     - 2.417 ns
     - 1.069 ns
     - 3.5 ns
   * - Skew, macro clock pins included
     - 0.418 ns
     - 0.198 ns
     - 0.6 ns
   * - Lead over the read registers
     - 0.220 to 0.374 ns
     -
     - 0.2 to 0.4 ns

The clock report still failed, on 63 clock nets over eight loads, such as::

    FAIL slow: clock net clknet_3_1__f__000431_ has 35 loads, over 8

Keeping the clock network through timing repair changed nothing, and the
whole clock script, run alone on the placement of route6, left no clock net
over eight loads. The loads of the crowded nets are inverters
(``sg13g2_inv_8/A 35``): the first pass of trees used inverter pairs, and the
flow's tree step clones every clock inverter next to its register before the
second pass, so that one buffer came to drive up to 51 inverter copies. The
trees are now built from buffers alone (route7).

Timing
------

.. list-table:: Functional mode, extracted with metal fill
   :header-rows: 1

   * - Figure
     - Slow corner
     - Fast corner
   * - Setup, ``clk_core`` register to register
     - +1.611 ns
     - +5.251 ns
   * - Setup, all ends
     - -6.268 ns, TNS -90.2 ns
     - -4.552 ns
   * - Hold, ``clk_core`` register to register
     - +3.092 ns
     - +1.294 ns
   * - Hold, all ends
     - +0.075 ns
     - -0.021 ns (``scan_in[0]``)

In the shift mode setup met by 0.736 ns at the slow corner. The ends that
fail are those of route2: ``scan_in[0]`` into the first flop of chain 0,
the two scan outputs against 20% of the core period, the lockup latch into
``u_smp_if.capture_word``, and the paths from ``rst_n`` against their
8.138 ns bound.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Floorplan, grid, feeds, first global placement
     - 3 s
   * - Global placement, repair, detailed placement
     - 25 s
   * - Clock tree with tap delays, lead cells and timing repair
     - 264 s
   * - Global routing with repair and antennas
     - 20 s
   * - Detailed routing with antennas and the clock tuning
     - 86 s
   * - Metal fill, final report, GDS merge
     - 20 s

Cells: 77,644 standard cells (1.256 mm2) without fill, 56.8% of the
3.386 mm2 core with the macros, on a die of 2,581 um.
