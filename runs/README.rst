Runs
====

Placement runs of ``brx_chip`` on the synthesized netlist. Slack is at the
slow corner with ideal clocks. Hold, overflow and DRC wait for the clock tree
and routing.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS
     - TNS
     - Hold
     - Overflow
     - DRC count
     - Area
   * - :doc:`place1`
     - detailed placement
     - -5.337 ns (all paths), +3.070 ns (``clk_core`` to ``clk_core``)
     - -505.8 ns
     - not run
     - not run
     - not run
     - die 6.605 mm2, core 3.345 mm2, cells 1.136 mm2
