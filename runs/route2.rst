route2: clock cells tuned on the routed design
==============================================

route2 restarted from the global routes of route1 with the tuning of the tap
delays and lead cells on the extracted routes after detailed routing. Each
delay and lead cell is tried in place with every candidate master, the
changed cells are legalized, and only their nets and those of moved cells are
routed again. The run decided that the clock is met on the routed design and
that the grid misses the clock-cell drop limit by the estimate.

Clock
-----

The taps stayed within 0.1 ns of each other, so the south tap kept its two
delay cells. Twelve lead cells took another master and 24 nets were routed
again, in under a second, with no new violation::

    [INFO FLW-0972] 12 clock cells changed on the routed design
    [INFO FLW-0973] 24 nets routed again

.. list-table:: Core clock on extracted routes, slow corner
   :header-rows: 1

   * - Figure
     - Routed
     - With metal fill
     - Target
   * - Insertion delay from the pad
     - 2.435 ns
     - 2.449 ns
     - 3.5 ns
   * - Skew, macro clock pins included
     - 0.495 ns
     - 0.478 ns
     - 0.6 ns
   * - Macro clock pins, from the pad
     - 1.940 to 2.071 ns
     - 1.971 to 2.085 ns
     -
   * - Lead over the read registers
     - 0.245 to 0.392 ns
     - 0.245 to 0.401 ns
     - 0.2 to 0.4 ns

At the fast corner the insertion delay is 1.091 ns and the skew 0.214 ns. The
metal fill adds enough capacitance to push four read registers of
``u_fs1`` port A 1 ps past the lead's limit::

    FAIL slow: u_core.u_fs1.u_mem/A_CLK leads u_core.u_fs1.a_dout\[17\]$_DFF_P_/CLK by 0.401 ns, outside 0.2 to 0.4 ns
    clock report: 4 failures

Timing
------

Register-to-register paths of ``clk_core`` met setup by 1.632 ns at the slow
corner and hold by 0.289 ns at the fast corner, in the functional mode of
sign-off. The ends that fail are ports and scan paths:

.. list-table::
   :header-rows: 1

   * - End
     - Slack, slow corner
     - Cause
   * - ``u_resets.u_cfg.first_stage`` scan input, from ``scan_in[0]``
     - -5.553 ns setup, -0.582 ns hold
     - the first flop of chain 0 is clocked by ``clk_cfg``, while
       ``scan_in`` is timed against ``clk_core``
   * - ``scan_out[0]``, ``scan_out[1]``
     - -3.627 ns, -3.351 ns
     - 20% of the functional core period with a 10 pF load
   * - ``u_smp_if.capture_word[8]`` scan input, from the lockup latch
     - -2.859 ns
     - the functional clocks of both domains time a shift path
   * - reset synchronizers and registers after ``rst_n``
     - -1.289 ns and less
     - 8.138 ns bound from the pin, of which 2.1 ns is the board driver's
       edge on the bond pad

In the shift mode the worst end is ``u_out_queue.u_datapath_sync`` after
``rst_n`` (-1.436 ns).

Drop
----

The estimate at 120 mW, fed only from the core pads, missed the clock-cell
limit under the north band and the channel's north mouth::

    VDD          17.13 mV (1.43%) at 1x, 1.78% at 1.25x, at clkbuf_3_6__f__000459_
    VSS          14.51 mV (1.21%) at 1x, 1.51% at 1.25x, at clkbuf_2_0__f__000431_
    FAIL clock cell clkbuf_3_6__f__000459_ drops 1.78% on VDD at 1.25x, over 1.5%

The first reading of the report failed on 38 clock gates without a voltage,
because the clock report keeps the escapes of their names; the report now
compares names without them. The TopMetal2 straps of the bands were brought
from 160 um to the channel's 80 um (route3).

.. list-table::
   :header-rows: 1

   * - Stage
     - Time
   * - Floorplan, grid, first global placement
     - 3 s
   * - Global placement, repair, detailed placement
     - 30 s
   * - Clock tree with tap delays, lead cells and timing repair
     - 329 s
   * - Global routing with repair and antennas
     - 22 s
   * - Detailed routing with antennas and the clock tuning
     - 37 s
   * - Metal fill, final report, GDS merge
     - 19 s

Checks
------

The clock report failed, as it must, on a copy of the slow-corner clock
report of cts1 cut after 5,000 lines, on one with an arrival replaced by a
word, and on a file that does not exist::

    clock report: truncated.tsv has no buffer count or pad arrival, so it is cut short
    clock report: garbled.tsv line 243 cannot be read: register	u_core.u_resets.u_fifo_read.first_stage$_DFF_PN0_/CLK	late
    clock report: [Errno 2] No such file or directory: 'missing.tsv'

The drop report failed on a voltage file whose ``Voltage`` column was renamed
and on a folder without ``VSS.voltage.csv``::

    ir report: irbad/VDD.voltage.csv has no column Voltage (columns: Instance, Terminal, Layer, X location, Y location, Volts)
    ir report: no voltage file irbad/VSS.voltage.csv
