First synthesis and the predictor order
=======================================

The whole chip was synthesized at the slow corner (1.08 V, 125 C) at the
planned order 10, then at the two ends of the accepted range. The counts come
from ``build/synth/cell_count.txt`` of each run (``make synth PRED_ORDER=N``),
at commit 861c314 for orders 10 and 12 and after the reset synchronizer change
(6193074) for order 8.

.. list-table::
   :header-rows: 1

   * - ``PRED_ORDER``
     - Logic cells (no buffers or ties)
     - All cells
     - Registers
   * - 8
     - 57,875
     - 60,447
     - 8,216
   * - 10
     - 60,493
     - 62,930
     - 8,896
   * - 12
     - 62,723
     - 65,427
     - 9,576

No order in the range reaches the planned 32,000 cells. Each order step costs
about 1,150 cells, against the 400 planned, because every lag adds a 64-bit
window sum per channel in the gap accumulator and a 32-bit tap per channel in
the canceller with its staging word. The units are also larger than their
estimates: the equalizer synthesized alone gave 21,600 cells (12,500 planned),
the gap accumulator 14,500 (7,000), the canceller 10,300 (7,000) and the solver
9,800 (3,500). Most of the excess is operand multiplexing around the shared
lanes and the register banks behind them.

By the plan's rule the order that comes nearest 32,000 is taken, so
``PRED_ORDER`` is 8, and the planned size is corrected to about 58,000 logic
cells (60,500 with buffers and ties). The specification's ceiling of 64,000
cells holds. The estimated timing meets 8.138 ns at every order, with 0.15 to
0.25 ns to spare before placement.

The bench passes at order 8 after ``make cases PRED_ORDER=8`` (sign-off
``--only lock,design,bench``), with ``sample_interval_cycles`` 6.0,
``solver_cycles`` 470 and ``solver_pair_cycles`` 865.
