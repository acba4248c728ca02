Clock tree
==========

``clk_core`` is distributed from its pad at the south-west corner by a trunk
of fixed buffers along the west edge of the core and three leaf trees below
it, one for each region of the floorplan. ``clk_smp`` and ``clk_cfg`` get
small trees of their own from their pads. The trunk and its taps are placed
by ``flow/clock_trunk.tcl`` before the tree is built, the leaf trees by the
router's tree builder, and the balance between the taps, the lockup latches
and the lead of the macros by ``flow/clock_repair.tcl`` and, once routed,
``flow/clock_eco.tcl``.

.. list-table:: Targets
   :header-rows: 1

   * - Quantity
     - Limit
   * - Insertion delay from the ``clk_core`` pad, every sink
     - 3.5 ns
   * - Skew over all ``clk_core`` sinks, macro clock pins included
     - 0.6 ns
   * - Lead of a macro port's clock pin over each of its read registers, slow corner
     - 0.2 to 0.4 ns
   * - Loads of a clock buffer or clock gate
     - 8

Trunk
-----

Six ``sg13g2_buf_16`` cells form the trunk. They stand in the column of the
TopMetal1 strap nearest the core's west edge, fixed, and are never sized or
removed by a repair. The first and third sit under the crossing of that strap
with a TopMetal2 strap, where the via stacks from the rails reach the top
metals.

.. list-table::
   :header-rows: 1

   * - Cell
     - Place
     - Drives
   * - ``clk_core_trunk_0``
     - south band, the row under the first TopMetal2 strap, beside the pad
     - ``clk_core_trunk_1``
   * - ``clk_core_trunk_1``
     - top row of the south band below the keep-out of ``u_bb0``
     - ``clk_core_trunk_2``, across the south strip (about 380 um)
   * - ``clk_core_trunk_2``
     - first channel row under a TopMetal2 strap
     - the three taps
   * - ``clk_core_tap_south``, ``clk_core_tap_channel``, ``clk_core_tap_north``
     - one row above ``clk_core_trunk_2``, side by side
     - the leaf tree of their region

Every sink of the pad's net is moved to the tap of the region that holds it,
by the region boxes of the floorplan (the strips belong to the channel). Clock
gates are sinks of their tap, and their registers follow them.

Leaf trees
----------

The leaf trees are built in passes. The first builds the trees behind the
clock gates, and those of ``clk_smp`` and ``clk_cfg`` from their pad nets.
The trees of the two pad nets are then taken out and built again, and the
last pass builds the three tap trees. Both see the finished gated trees'
insertion delays and reach each gate earlier by that much. The sample
FIFO's eight entries are on gated clocks, and the ``clk_smp`` tree of the
first pass put them 0.6 ns after the rest of that clock. Built in the tap
pass instead, the two pad trees balanced as well, but the tree builder then
changed the core clock's trees too, so the first pass is kept as it was.

Clusters hold at most eight sinks, which is the kit's fanout limit, each
tree is held to 0.25 ns of skew, and no clock net gets a non-default rule.
The trees are built from buffers alone, because the flow's tree step copies
every clock inverter next to each of its registers before the tap pass,
which left single buffers driving up to 51 inverters.

Lockup latches
--------------

The two scan lockup latches, one clocked by ``clk_smp`` and one by
``clk_cfg``, open on the falling edge of their clock. An input pad passes
the falling edge later than the rising one (0.82 ns against 0.14 ns at the
slow corner), so a latch on a leaf of its tree opens about 0.6 ns after
every register of its domain has seen the rising edge. After the tree each
latch is tried on every net from its leaf up to its pad, placed beside the
buffer that the net feeds, and kept on the net whose falling edge comes
nearest the mean rising edge of the domain's other sinks. A tree buffer left
without loads is removed.

Tap balance
-----------

The tap trees differ in depth, since the south band holds about 200 sinks and
the channel and north band about 4,000 each. Delay cells are put between
``clk_core_trunk_2`` and a tap whose sinks are earlier, on average, than
those of the latest tap, largest first (``sg13g2_dlygate4sd3_1``, ``sd2``,
``sd1``, ``sg13g2_buf_2``), until the tap is within 40 ps or the next cell
would overshoot by more. They are named ``clk_core_delay_REGION_N``.

Estimated and extracted wires put the taps up to 0.1 ns apart and move the
read registers by some tens of picoseconds. The delay cells are therefore
chosen again on the routed design, with extracted parasitics, by trying each
cell in place. The changed cells are legalized and only their nets and those
of cells that moved are routed again.

Macro lead
----------

The read path of the 512x32 macros has 0.6 ns at the slow corner with ideal
clocks, so each macro port is clocked 0.2 to 0.4 ns before its read
registers. A read register is a flop whose data input the macro's
``X_DOUT`` reaches through buffers and inverters only. Two kinds of clock
cell set the lead. Each macro port's clock pin gets a cell of its own
(``clk_port_MACRO_PORT``), which moves the lead of all the port's
registers, and the read registers of a port that share a leaf net get a
lead cell (``clk_lead_MACRO_PORT_N``), which moves that group's. A group
whose leaf comes too late for every lead cell is made up at the port's
cell, and the port's other groups then take slower lead cells.

After the tree each group's lead cell is chosen from ``sg13g2_buf_4``,
``sg13g2_buf_2``, ``sg13g2_buf_1``, ``sg13g2_dlygate4sd1_1``, ``sd2`` and
``sd3``, placed and legalized, whichever puts the group's worst register
nearest a lead of 0.3 ns against the port's pin on an ``sg13g2_buf_4``.
The port's cell and its lead cells are then chosen together, in place: each
master of the port's cell in turn, from ``sg13g2_buf_8`` to ``sd3``, with
every lead cell chosen again. Of the masters that keep the port's worst
register within 60 ps of 0.3 ns, or else within 15 ps of the nearest that
any brings it, the one is kept whose latest read register is earliest,
because slower port and lead cells together would meet the lead as well and
only add to the skew. Every group and port gets a cell, even where its
leaf alone is near 0.3 ns after the tree, because the routed wires move the
lead by up to 0.2 ns and only these cells are chosen again later. On the
extracted routes the same joint choice is made with the worst register aimed
at 0.29 ns, because the metal fill added after routing delays the read
registers' clocks by up to 10 ps. At the fast corner the same cells give
about 0.1 to 0.2 ns, where the read path has ample slack.

Timing repair
-------------

After the tree the constraints are read again with ``::clock_tree_built``
set, the clocks are propagated and timing is repaired at both corners with a
setup margin of 0.05 ns and a hold margin of 0.1 ns, which the SRAMs' hold
needs. The trunk, tap, delay, port and lead cells are don't-touch.

After routing and the clock cells' second choice, setup is repaired once
more on the extracted routes, timed as in the functional mode, and the
changed nets are routed again. The router's extraction reads less wire
capacitance than sign-off's, so this repair aims at 0.5 ns (tools chapter,
Routed setup repair). On the layout of run signoff14 the router put setup
at -0.059 ns before it and +0.530 ns after two rounds, and sign-off's own
timing gives +0.166 ns. It does not change the clock tree.

Report
------

``make pnr-cts``, ``make pnr-route`` and ``make pnr-final`` write, for each
corner in a session of its own, the arrival of every ``clk_core`` register and
macro clock pin and of every read register with its macro port's pin, from the
placed tree with estimated wires or from the routed design with extracted
parasitics. It also lists every cell of the three clock networks, for the drop
report, every clock net with more than eight loads, and the arrival at every
sink of ``clk_smp`` and ``clk_cfg`` and at their pads.
``scripts/clock_report.py`` reads them and fails on an insertion delay over
3.5 ns or a skew over 0.6 ns in any of the three clocks, a clock net over
eight loads, a clock pin without an arrival, a read register outside 0.2 to
0.4 ns at the slow corner, a line it cannot read, or a report without its
closing count. Each sink is timed at its active edge, against that edge of
its clock: the edge that launches its outputs, which is the falling edge for
the lockup latches, or else that of its setup checks, as at the macros'
BIST clock pins. Arrivals include the 5% late derate, and the insertion
delay counts from the arrival at the pad's input.

The pads are timed with the kit's pad library, as in sign-off, and the nets
between the ports and the pads with the pads' pin capacitance alone. The
extractor puts the pad cell's own pin metal, 1.5 pF, on each of those nets,
which at the slow corner adds 1.9 ns to the rising edge behind a clock pad
and 3.1 ns to the falling edge.
