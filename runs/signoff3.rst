signoff3: whole sign-off after the fill, pad feed and clock lead changes
======================================================================

The layout was rebuilt from commit 50895b7 (``make pnr-final PNR_RUN=final``)
and the whole sign-off ran with ``--record`` at ``-j 8`` on the configuration
of commit bbabc19, which also wrote ``runs/signoff.csv``. The project's own
scripts then ran on the same layout (``make signoff-ir signoff-clock
signoff-layers`` and the scan and four-state checks on the final netlist).

.. list-table::
   :header-rows: 1

   * - Check
     - signoff2
     - signoff3
   * - drc
     - M*Fil.h in 24 windows, Slt.c.TM2 at 4 feeds, TM2Fil.b at 52 places
     - those three pass; topmetal2_drw_Offgrid at 32 feed strip edges
   * - antenna
     - pass
     - one net at a ratio of 205 (limit 200)
   * - slack
     - +0.272 ns setup, +0.049 ns hold
     - +0.590 ns setup, +0.050 ns hold, 60 of 60 items
   * - macro clock lead (own script)
     - 0.12 to 0.36 ns, 16 registers under 0.2 ns
     - every read register within 0.2 to 0.4 ns at the slow corner
   * - record
     - no figures
     - 19 figures written

The verdict::

    SIGNOFF FAIL brx_chip (not signed off): 25 passed; failed: antenna, drc, record; open: routing, goals

The record item failed only because its pending row was still listed; the
figures are now in ``runs/signoff.csv``. The off-grid edges come from strip
widths of a third of the pad plate (18.333 um); ``flow/pad_feeds.tcl`` now
rounds them to 10 nm, which the next layout must show. The own scripts give
1.27 mV (0.11%, 0.13% at 1.25x) on VSS, 0.13% at the worst of 1,644 clock
cells, insertion delay 2.270 ns and skew 0.502 ns, and the scan shift passes
through both chains of 4,108 flops. The four-state run of the final netlist
fails on ``scan_out[1]``, listed in ``signoff/pending``.
