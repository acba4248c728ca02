route3: horizontal straps at 80 um over the bands
=================================================

route3 ran the whole flow again with the TopMetal2 straps of the bands at the
channel's 80 um. It decided nothing about the grid, since the drop got worse
at a new hot spot, and sign-off's electrical check on route2, run beside it,
found a fault of the clock tree that the flow's own report did not yet see.

Drop
----

.. list-table:: Estimate at 120 mW, fed from the core pads
   :header-rows: 1

   * - Figure
     - route2
     - route3
     - Limit
   * - VDD, at 1.25 times
     - 1.78%
     - 2.22%
     - 2.0%
   * - VSS, at 1.25 times
     - 1.51%
     - 1.40%
     - 2.0%
   * - Worst clock cell, at 1.25 times
     - 1.78%
     - 2.22%
     - 1.5%

The denser straps lowered the drop under the north band by 1 to 3 mV, but the
new placement packed the channel's north mouth, between ``u_bb1`` and
``u_fs1``, and the worst cell there dropped 21.3 mV::

    VDD          21.30 mV (1.78%) at 1x, 2.22% at 1.25x, at _074413_
    FAIL VDD drops 2.22% at 1.25x, over 2.0%
    FAIL clock cell clkbuf_leaf_56__000469__83480 drops 2.22% on VDD at 1.25x, over 1.5%

The rail current of a row reaches TopMetal1 only through the via stacks at
its vertical straps, 80 um apart, so the TopMetal1 pitch was halved to 40 um.

Looking for the sources of the drop analysis showed a second fault: the ring
met the pads' supply rails only on the west and east sides. On the north and
south sides the grid generator had made no stub, since its TopMetal2 ring
runs along the pads' rails::

    VDD west 38: {TopMetal2 1611} {TopMetal2 649} ...
    VDD south 0
    VDD north 0

The eight north and south core pads therefore fed the core only along the
pad ring's own rails. ``flow/pad_feeds.tcl`` now joins them to the ring after
the grid is built. Applied to this layout alone, the feeds lowered the worst
drop from 21.3 to 17.1 mV on VDD and from 13.4 to 11.0 mV on VSS, and the
worst clock cell from 2.22% to 1.77% at 1.25 times. The runs with the clock
network kept (route4) and with the denser TopMetal1 alone (route5) were
stopped at their clock trees, and all three changes went into route6.

Clock fanout
------------

Sign-off's electrical check on route2 failed on 39 clock buffers with more
than eight loads in every mode and corner::

    fail fanout/func/slow_1p08V_125C: 39 pins over; worst clkbuf_2_0__f__000431_/X 56 (at most 8), clkbuf_2_2__f__000435_/X 55 (at most 8)

The tree builder left none when run alone: both passes of trees ended with
every clock buffer at eight loads or fewer. The timing repair after the tree
(``Removed 3810 buffers``) was taken for the cause, the clock network was
made don't-touch for it, and the clock report now fails on any clock net
with more than eight loads. On route3 it found 49::

    FAIL slow: clock net clknet_2_2__f__000453_ has 14 loads, over 8
    clock report: 51 failures

route6 showed that the repair was not the cause.

Timing and routing
------------------

Global routing left 301 gcell edges over the reserve, all with free tracks,
and detailed routing and antenna repair ended with no violation. With metal
fill the clock met its targets: insertion 2.317 ns, skew 0.429 ns, leads
0.209 to 0.399 ns at the slow corner. Before the fill two read registers of
``u_ac`` lay 1 ps past the lead's limit, so the tuning on the routed design
now aims 10 ps under the window's middle.

Register-to-register setup of ``clk_core`` met by 1.723 ns at the slow
corner and hold by 1.160 ns at the fast corner. The ends that fail are the
scan ports of route2 and the paths from ``rst_n``, which now reach -2.3 ns
against their 8.138 ns bound in the functional mode and -2.4 ns in the shift
mode.

Sign-off on route2
------------------

``signoff run --only slack,electrical`` took 3 min 35 s on 4 cores. Besides
the fanout, slack failed only on scan ports and, in the functional and BIST
modes, on ``scan_in[0]`` into the first flop of chain 0 (-4.119 ns setup,
-0.449 ns hold at the slow corner) and ``scan_out[0]`` (-1.499 ns).

Density
-------

The kit's density check on the GDS of route1, with the router's metal fill,
took 14 minutes on 6 threads and failed::

    Violated rules are : {'M2Fil.h', 'M3Fil.h', 'M4Fil.h', 'M1.j', 'AFil.g', 'M5Fil.h', 'M2.j', 'GFil.g'}

The router's fill leaves Activ and GatPoly unfilled and Metal1 and Metal2
under their global 35%. The kit's own filler was started on the GDS of
route3.
