cts1: first clock tree with the placed trunk
============================================

The netlist of place1 (63,042 cells) was placed again with the current
constraints and the tracks on the cells' grid, and the clock tree was built
with the trunk, the two passes of leaf trees, the tap delays and the macro
lead cells. The run decided how the leaf trees are built and showed three
faults in the first version of the clock scripts.

One pass of trees
-----------------

With every tap and gated net in one call, the tree builder balanced each net
on its own. The registers behind the 32 clock gates came 0.4 to 0.9 ns after
their gates, and the taps differed by their depth::

    Clock net "clk_core_tap_south"    Latency 491.5 - 675.5 ps, skew 184.0 ps
    Clock net "clk_core_tap_channel"  Latency 784.8 - 1005.9 ps, skew 221.0 ps
    Clock net "clk_core_tap_north"    Latency 959.8 - 1199.1 ps, skew 239.3 ps
    clk_core  0.699 ... 3.001  latency, 2.303 skew

A later tree-balancing round changed no cell. The gated trees are therefore
built first and the tap trees after them, which then reach each gate earlier
by its tree's latency (``reaches a clock gate or divider 1310.6 ps before its
last register``), and the taps are balanced by delay cells.

.. list-table::
   :header-rows: 1

   * - Figure, slow corner, estimated wires
     - One pass
     - Two passes and tap delays
   * - Channel and north taps
     - 0.78 to 1.20 ns
     - 1.37 to 1.62 ns
   * - Skew over all ``clk_core`` sinks
     - 2.30 ns
     - 0.43 ns
   * - Insertion delay
     - 3.00 ns
     - 2.87 ns

Faults in the clock scripts
---------------------------

The second trunk cell fell on the row of the first, because the south band
has only one TopMetal2 strap across the trunk column, and detailed placement
stopped on the overlap (``clk_core_trunk_1 (sg13g2_buf_16) overlaps
clk_core_trunk_0``). It now takes the top row of the south band below the
strip's keep-out.

The read registers of ``u_ac``, ``u_fs0`` and most of ``u_bb1`` were not
found, because repair puts a buffer between each macro output and its
register (``max_cap80302 sg13g2_buf_2``). Read registers are now found
through buffers.

The drop estimate found 169 cells that draw no current (``PSM-9092 169
instances have power and draw no current from VDD ... The first is
clk_core_trunk_0``): the trunk, delay and lead cells had no supply
connections. Both clock scripts now connect the supplies of the cells that
they add.

Macro lead
----------

The lead cells were chosen by the mean lead of each group, before
legalization. The clock report failed on 29 read registers at the slow
corner::

    FAIL slow: u_core.u_oq.u_mem/A_CLK leads u_core.u_oq.a_dout\[8\]$_DFF_P_/CLK by 0.131 ns, outside 0.2 to 0.4 ns
    FAIL slow: u_core.u_bb1.u_mem/B_CLK leads u_core.u_bb1.b_dout\[30\]$_DFF_P_/CLK by 0.432 ns, outside 0.2 to 0.4 ns
    clock report: 29 failures

Each candidate cell is now legalized before it is judged, and judged by the
group's worst register.

Timing
------

After the tree and repair, ``clk_core`` register paths met setup at the slow
corner by 0.962 ns with estimated wires. Four ends failed, all scan paths
that the functional clocks time because the flow leaves ``scan_en`` free:
``scan_in[0]`` to the first flop of chain 0, which is in the ``clk_cfg``
domain (-3.602 ns setup, -0.899 ns hold), ``scan_out[0]`` and ``scan_out[1]``
against 20% of the core period (-1.911 ns and -1.485 ns), and the lockup
latch into ``u_smp_if.capture_word[11]`` (-1.511 ns).

Not run
-------

Routing. The run was overtaken by a new netlist.
