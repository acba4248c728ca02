signoff12: make signoff from a clean checkout
=============================================

``make signoff`` was run in a fresh clone of commit ``5dfa4d0`` with an
empty build folder. It synthesized the frozen RTL, built the layout through
fill and the GDS, ran the whole sign-off without ``--record`` and then the
project's own scripts. The layout took 19 minutes to its first GDS, the
two fill steps 2 h 5 min, and the sign-off at ``-j 8`` 2 h 1 min, 6,998 s of
it in DRC.

The layout is the one of :doc:`signoff11`. The routed DEF, the final
netlist and the extracted SPEF equal that run's byte for byte, and
``strmcmp`` finds the two filled GDS files equal as layouts (the files are
not equal byte for byte, and their first difference lies in the library's
time stamp). With no ``--record``, the record check compared 19 figures
with ``runs/signoff.csv`` and every one lay within its tolerance, so the
figures of signoff11 stand as the sign-off of the committed sources.

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 30 passed; open: routing;
    not applicable: frozen, rebuilt, levels

Excerpts of the report::

    PASS  slack        60 of 60 items passed, 471 s
    PASS  gatesim      24 of 24 items passed, 951 s
    PASS  mutants      2 of 2 items passed, 1535 s
    PASS  ir           2 of 2 items passed, 1672 s
    PASS  lvs          25 of 25 items passed, 3947 s
    PASS  drc          3 of 3 items passed, 6998 s
    PASS  record       21 of 21 items passed, 0 s
    OPEN  routing      5 of 6 items passed, 1097 s
            fail top_layer: 62 nets above Metal5: bist_en on TopMetal2 at
              1567.000 105.000 um, ... and 57 more [open: tool: ...]

Lines of the record check::

    setup_slack_ns   0.13225, recorded as 0.13225 (within 0.163)
    hold_slack_ns    0.057728, recorded as 0.057728 (within 0.163)
    power_mw         46.338, recorded as 46.338 (within 0.927)
    synth_cells      65777, recorded as 65777 (within 1.32e+03)
    wire_length_um   4.6291e+06, recorded as 4.6292e+06 (within 9.26e+04)

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff11
     - signoff12
   * - verdict
     - OPEN, 29 passed, record not applicable (``--record``)
     - OPEN, 30 passed, record 21 of 21
   * - slack, every mode and corner
     - +0.132 ns setup, +0.058 ns hold
     - the same
   * - static drop at 1x, VSS and VDD
     - 1.17 mV, 1.03 mV
     - the same
   * - worst clock cell at 1.25 times (own script)
     - 0.12% of 1,930
     - the same
   * - insertion delay, skew (own script, slow)
     - 2.390 ns, 0.428 ns
     - the same
   * - DRC, LVS
     - clean, 25 of 25
     - the same

Of the project's scripts, the drop and current-density reports, the clock
report and the signal layer check passed on this build, with the figures of
signoff11 (worst clock cell 0.12% of 1,930 at 1.25 times, insertion delay
2.390 ns, skew 0.428 ns, every macro lead in 0.276 to 0.372 ns). The GDS
antenna check with diodes counted strictly, the four-state and scan shift
runs, the equivalence of the routed netlist and the hand-off views were
still running when this record was written, and their results on this
build are not recorded here. On the same layout they passed in signoff11.

The top-layer item was also run alone on the signoff11 layout before this
run (``--only routing``, its own output folder, 518 s), with the same 62
bond-pad ports.
