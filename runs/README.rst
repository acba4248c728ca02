Runs
====

The RTL is frozen, and with it the outline (die 2,540 um square,
6,451,600 um2): see :doc:`freeze`. Every run from signoff3 to routing1 is of
the RTL as first frozen, every run from signoff7 to signoff10 of the RTL
frozen again after the equalizer change of design review S1, and signoff11
and signoff12 of the RTL frozen after the training change of design review
S5, and signoff13 and signoff14 of the RTL frozen after the burst queue
and reset changes.

Layout runs of ``brx_chip`` on the synthesized netlist. Setup slack is at
the slow corner and hold at the fast corner, in the functional mode of
sign-off, with estimated wires before routing and extracted parasitics after
it; placement runs have ideal clocks. Where a run has ends that fail only on
scan or reset ports, the register-to-register slack of ``clk_core`` is given
first. Overflow counts the gcell edges over the reserved capacity of global
routing, and DRC the markers that detailed routing leaves.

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
   * - :doc:`cts1`
     - clock tree
     - +0.962 ns (registers), -3.602 ns (scan ports)
     - -8.5 ns
     - -0.899 ns (``scan_in[0]``), slow corner
     - not run
     - not run
     - core 3.345 mm2, utilization 56.8%
   * - :doc:`route1`
     - GDS
     - +1.632 ns (registers), -5.525 ns (scan and reset ports)
     - -33.5 ns
     - +0.289 ns (registers), -0.291 ns (``scan_in[0]``)
     - 92 edges, none over the tracks
     - 0
     - die 6.662 mm2, core 3.386 mm2, cells 1.252 mm2, utilization 56.7%
   * - :doc:`route2`
     - GDS
     - +1.632 ns (registers), -5.525 ns (scan and reset ports)
     - -33.5 ns
     - +0.289 ns (registers), -0.291 ns (``scan_in[0]``)
     - as route1
     - 0
     - as route1
   * - :doc:`route3`
     - GDS
     - +1.723 ns (registers), -6.168 ns (scan and reset ports)
     - -461.7 ns
     - +1.160 ns (registers), -0.038 ns (``scan_in[0]``)
     - 301 edges, none over the tracks
     - 0
     - die 6.662 mm2, core 3.386 mm2, cells 1.267 mm2, utilization 57.2%
   * - :doc:`route6`
     - GDS
     - +1.611 ns (registers), -6.268 ns (scan and reset ports)
     - -90.2 ns
     - +1.294 ns (registers), -0.021 ns (``scan_in[0]``)
     - 1,714 edges, none over the tracks
     - 0
     - die 6.662 mm2, core 3.386 mm2, cells 1.256 mm2, utilization 56.8%
   * - :doc:`route7`
     - GDS
     - +1.557 ns (registers), -2.767 ns (lockup latch and ``rst_n``)
     - -34.4 ns
     - +0.292 ns (registers), +0.075 ns (all ends)
     - 754 edges, none over the tracks
     - 0
     - die 6.662 mm2, core 3.386 mm2, cells 1.193 mm2, utilization 55.0%
   * - :doc:`signoff1`
     - whole sign-off on an earlier final layout (order 8)
     - -3.897 ns (``scan_in[0]``); every functional path met
     - -5.381 ns (func, slow)
     - -0.594 ns (``scan_in[0]``)
     - not read
     - 0 router markers; 58 DRC deck markers (fill, TopMetal2 slits)
     - die 6.452 mm2, core 3.236 mm2, cells 1.177 mm2, utilization 57.0%
   * - :doc:`final1`
     - filled GDS, order 8; partial sign-off
     - +0.508 ns (all ends), +2.528 ns (registers)
     - 0
     - +0.072 ns (all ends, fast)
     - 380 edges, none short of tracks
     - 0
     - die 6.452 mm2, core 3.236 mm2, cells 1.125 mm2
   * - :doc:`signoff2`
     - whole sign-off on final1
     - +0.272 ns (every mode and corner, after the scan bounds)
     - 0
     - +0.049 ns
     - as final1
     - 0 router markers; DRC density, slit and fill rules open
     - die 6.452 mm2, core 3.236 mm2, cells 1.125 mm2
   * - :doc:`signoff3`
     - whole sign-off on the rebuilt layout, with the core's own metal fill
     - +0.590 ns (every mode and corner)
     - 0
     - +0.050 ns
     - 0
     - 0 router markers; DRC off-grid feed edges (32), antenna one net
     - die 6.452 mm2, core 3.236 mm2, cells 1.124 mm2
   * - :doc:`signoff4`
     - whole sign-off of the frozen RTL, rebuilt from an empty folder
     - +0.335 ns (every mode and corner)
     - 0
     - +0.013 ns
     - 398 edges over the reserved capacity, none short of tracks
     - 0 router markers; DRC clean
     - die 6.452 mm2, core 3.236 mm2, cells 1.126 mm2, utilization 55.5%
   * - :doc:`signoff5`
     - ``make signoff`` from a clean checkout, the layout of signoff4 again
     - +0.335 ns (every mode and corner)
     - 0
     - +0.013 ns
     - as signoff4
     - 0 router markers; DRC clean
     - as signoff4
   * - :doc:`signoff6`
     - ``make signoff`` on another machine, the layout of signoff4 again
     - +0.335 ns (every mode and corner)
     - 0
     - +0.013 ns
     - as signoff4
     - 0 router markers; DRC clean
     - as signoff4
   * - :doc:`routing1`
     - sign-off's routing group alone, on the signoff6 layout
     - not run
     - not run
     - not run
     - as signoff4
     - 0 router markers
     - as signoff4
   * - :doc:`signoff7`
     - whole sign-off after the equalizer change, layout rebuilt at the fixed
       outline
     - +0.479 ns (every mode and corner)
     - 0
     - +0.046 ns
     - not read
     - 0 router markers; DRC clean
     - die 6.452 mm2, core 3.236 mm2, cells 1.243 mm2, utilization 59.1%
   * - :doc:`signoff8` (route8)
     - GDS; stopped after LVS, since sign-off's slack check failed
     - -0.081 ns (func and bist, slow)
     - -0.100 ns
     - +0.057 ns (own report, fast)
     - 511 edges, none short of tracks
     - 0 router markers; DRC not run
     - as signoff7
   * - :doc:`signoff8`
     - whole sign-off, trees of ``clk_smp`` and ``clk_cfg`` built again
     - +0.104 ns (every mode and corner)
     - 0
     - +0.047 ns
     - 509 edges, none short of tracks
     - 0 router markers; DRC clean
     - die 6.452 mm2, core 3.236 mm2, cells 1.243 mm2, utilization 59.1%
   * - :doc:`signoff9`
     - whole sign-off with the planted faults, on the rebuilt layout of
       signoff8; 30 checks pass, the faults and the comparison with the
       record among them
     - +0.104 ns (every mode and corner)
     - 0
     - +0.047 ns
     - as signoff8
     - 0 router markers; DRC clean
     - as signoff8
   * - :doc:`signoff10`
     - whole sign-off after the order run's read-back check, on the same
       layout; 30 checks pass
     - +0.104 ns (every mode and corner)
     - 0
     - +0.047 ns
     - as signoff8
     - 0 router markers; DRC clean
     - as signoff8
   * - :doc:`signoff11`
     - whole sign-off after the training change, on a layout rebuilt at the
       fixed outline with the routed setup repair; 29 checks pass
     - +0.132 ns (every mode and corner)
     - 0
     - +0.058 ns
     - 764 edges, none short of tracks
     - 0 router markers; DRC clean
     - die 6.452 mm2, core 3.236 mm2, cells 1.243 mm2, utilization 59.1%
   * - :doc:`signoff12`
     - ``make signoff`` from a clean checkout; the same layout as signoff11,
       rebuilt exactly, every recorded figure unchanged; 30 checks pass
     - +0.132 ns (every mode and corner)
     - 0
     - +0.058 ns
     - as signoff11
     - 0 router markers; DRC clean
     - as signoff11
   * - :doc:`signoff13`
     - whole sign-off after the burst queue and reset changes, on a layout
       rebuilt at the fixed outline; SIGNOFF OPEN with 27 checks passed,
       the planted clock fault listed while the clock report fails on
       ``u_fs1``
     - +0.443 ns (every mode and corner)
     - 0
     - +0.074 ns
     - 312 edges, none short of tracks
     - 0 router markers; DRC clean
     - die 6.452 mm2, core 3.236 mm2, cells 1.271 mm2, utilization 59.9%
   * - :doc:`signoff14`
     - ``make signoff`` from a fresh clone, with the lockup latches on their
       tree level and a clock cell at every macro port; the clock report
       passes and the planted clock fault is caught; SIGNOFF OPEN with 27
       checks passed
     - +0.166 ns (every mode and corner)
     - 0
     - +0.076 ns
     - 314 edges, none short of tracks
     - 0 router markers; DRC clean
     - die 6.452 mm2, core 3.236 mm2, cells 1.265 mm2, utilization 59.8%
