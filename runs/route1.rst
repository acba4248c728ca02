route1: first routed layout
===========================

The netlist of the second synthesis (60,493 logic cells, 8,896 registers)
was taken from the floorplan through the clock tree, global and detailed
routing, antenna repair, fill cells, metal fill and the GDS on 8 threads.
The floorplan generator gave a die of 2,581 um for it. The run decided that
the layout routes with the planned layers and reserves, without blockages at
the channel's mouths, and showed that the clock cells must be tuned once
routed.

Routing
-------

Global routing ended with 92 gcell edges over the reserved capacity, all of
them with free tracks, and none at the channel's mouths::

    Metal2   340051   88113   25.91%   0 / 2 / 43
    Metal3   629483  145826   23.17%   1 / 0 / 18
    Metal4   824232  182272   22.11%   0 / 1 / 26
    Metal5  1149982  184197   16.02%   1 / 0 /  5
    Tightest area (1195.2, 907.2) (1224.0, 936.0) um: 105% of what detailed routing can fill

Detailed routing went from 524 violations in its first pass to none in the
fifth. Antenna repair after global routing put in 3 diodes, and after
detailed routing 4 diodes and 221 layer jumpers, leaving no violation.

Clock
-----

After the tree, with estimated wires, the clock met every target: insertion
2.913 ns, skew 0.499 ns, every read register 0.215 to 0.390 ns behind its
macro port at the slow corner. On the extracted routes the skew was
0.664 ns, because the two delay cells of the south tap, chosen on estimated
wires, stayed while the deep channel and north trees came out faster, and
the lead of some read registers fell under 0.2 ns::

    FAIL slow: skew 0.664 ns over 0.6 ns
    FAIL slow: u_core.u_bb0.u_mem/A_CLK leads u_core.u_bb0.a_dout\[2\]$_DFF_P_/CLK by 0.174 ns, outside 0.2 to 0.4 ns
    clock report: 49 failures

These figures came from timing that saw no wires: the extraction was not
read back into the timer. With the parasitics written and read again, the
taps of route1 lay within 0.1 ns of each other (south 4.404 ns, channel
4.308, north 4.375 from the board's driver), and 2.145 ns of every arrival
lay before the pad, in the board driver's edge on the bond pad's
capacitance. The reports now read the extraction back, and measure the
insertion delay from the pad's input. The tuning of the clock cells on the
extracted routes was added to the routing step (route2).

Not run
-------

The density check of the kit on the GDS was started and is recorded in
route2. Sign-off was not run.
