routing1: the top-layer item on sign-off 1.6d again
===================================================

Sign-off's routing group ran alone (``--only routing``, own output folder)
on the layout of signoff6, whose ``6_final.def`` has the same digest
(``446242fb...``), at commit 599fa69. It took 3 minutes. Five of its six
items pass, and the top-layer item fails as before::

    OPEN  routing      5 of 6 items passed, 174 s
        fail top_layer: 62 nets above Metal5: bist_en on TopMetal2 at 1567.000 105.000 um,
        cfg_frame on TopMetal2 at 874.000 105.000 um, ... and 57 more
    figures: wire_length_um=4.1682e+06

The 62 nets are the signal ports, and the places given are their bond pads
on TopMetal2. Sign-off's help still reads "ports count too" under
``[routing]``, and it offers no setting that exempts a pad, so the item
stays in ``signoff/pending`` as a fault of the tool. The project's layer
check (``make signoff-layers``) was not run again, since the DEF is
unchanged; its signoff6 result stands: no signal or clock wire above
Metal5 in 1,239,181 routed segments.

Cell count behind design review S1
----------------------------------

The whole sign-off of signoff6 reports how its size check counts::

    cells  pass  57513 cells (at most 96000), buffers and ties aside; 64000 planned

The freeze had compared the preset-filter design of S1 with the 64,000-cell
ceiling on the count with buffers and ties (60,452). On the logic-cell count
6,487 cells remain below the ceiling, so the design fits at its estimate
(4,200) and misses by about 500 cells at the growth that the units showed
(about 7,000). Design review S1, the freeze record and ``signoff/pending``
now give these figures. The goal stays open, since the RTL is frozen.

Retried on the signoff7 layout
------------------------------

The routing group ran alone once more on sign-off 1.6d, on the layout of
signoff7 (``6_final.def`` digest ``8fcf6b15...``), with its own output folder.
It took 4 minutes and gives the same result: five of six items pass, and the
top-layer item lists the 62 ports at their bond pads::

    OPEN  routing      5 of 6 items passed, 238 s
        fail top_layer: 62 nets above Metal5: bist_en on TopMetal2 at 1567.000 105.000 um, ...
        pass top_supply_layer: 0 nets above TopMetal2
    figures: ... wire_length_TopMetal1_um=0 wire_length_TopMetal2_um=0 router_violations=0

Sign-off's own figures show no signal wire on either top metal, which agrees
with the project's layer check. The row stays in ``signoff/pending``.
