signoff9: the whole sign-off with the planted faults
===================================================

The whole sign-off of signoff8 ran with the configuration of that time,
which listed no fault, so its ``faults`` check was not applicable. The
configuration of commit f9a4ae1 lists three faults special to the chip
(verification plan, Faults planted by sign-off). signoff9 is the whole
sign-off with that configuration, without ``--record``, so that its
``record`` check compares the run with ``runs/signoff.csv`` of signoff8.

The layout is the one that ``make synth`` and ``make pnr-final
PNR_RUN=final`` built from an empty folder in a fresh clone of commit
db18a95 (the rebuild of signoff8). Between db18a95 and f9a4ae1 no RTL,
constraint, flow or layout script changed, only documents, run records,
the sign-off configuration's ``[[fault]]`` entries and their files in
``tests/faults/``, so that layout is the layout of f9a4ae1.

Command: ``signoff run signoff/brx_chip.toml -j 8 --out
build/signoff/brx_chip`` (signoff 1.6d), then ``make -k signoff-ir
signoff-em handoff`` on its folder. The sign-off took 2 h 7 min, 7,486 s of
it in DRC.

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 30 passed; open: routing;
    not applicable: frozen, rebuilt, levels

Against signoff8, ``faults`` and ``record`` now pass. Excerpts of the
report::

    PASS  faults       3 of 3 items passed, 105 s
            late_read_register: the command exited with 2 and printed
              'outside 0.2 to 0.4 ns'
            top_metal_wire: the command exited with 2 and printed
              'wired on TopMetal1'
            coder_no_invert: caught by bench:run/test=basic: BENCH FAIL at
              280.505 us: lane 1 toggled 7 of its nine lines
            note: the project is over 3 GB, so its copies lack 68 built
              files of over 1 MB; a fault's needs = [paths] adds some
    PASS  record       21 of 21 items passed, 0 s
    OPEN  routing      5 of 6 items passed, 1178 s
            fail top_layer: 62 nets above Metal5: bist_en on TopMetal2 at
              1567.000 105.000 um, cfg_frame on TopMetal2 at 874.000
              105.000 um, ... and 57 more [open: tool: ...]
    N/A   levels       no macro is a hardened block with a gds and no netlist

Every figure equals signoff8's: setup +0.103537 ns (func and bist, slow),
hold +0.04686 ns (func and bist, fast), shift +2.507274 ns setup and
+0.090141 ns hold, 46.3973 mW, static drop 1.318 mV (0.110%) on the worse
rail, 4.5149e6 um of wire with none on TopMetal1 or TopMetal2, 77,003
placed cells, 59.09% utilization, ``clock_skew_ns`` 0.637761, lines and
branches as before, mutants 86.7% (90.0% in control logic), LVS 25 of 25,
gatesim 24 of 24, DRC 3 of 3.

The project's drop, current-density and hand-off scripts on this run's
folder pass with the figures of signoff8: ``ir report: pass`` for the rails
and the clock cells, ``em report: pass``, the BIST run on the routed netlist
with ``BIST_STATUS 0x0001``, and 14 hand-off files with matching sums.

The top-layer item
------------------

signoff 1.6d was installed anew on this machine. Its routing check was run
alone first (``--only routing``, its own --out, 550 s) and then in this
whole run, and both times it counts the 62 bond pads of the ring, which are
the chip's ports on TopMetal2, as signal nets above Metal5. Its own wire
lengths on TopMetal1 and TopMetal2 are zero. The row in ``signoff/pending``
stays, with the project's layer check standing in.

The check was run alone once more after this run, on the same folder's
layout and the same signoff 1.6d (``--only routing``, 408 s). It failed in
the same way, with 62 nets above Metal5 (``bist_en`` on TopMetal2 at
1567.000 105.000 um first) and its other five items passing.
