signoff6: ``make signoff`` on a new machine, and the routed netlist proved equal to the RTL
=============================================================================================

``make signoff`` ran on commit cf9e0f7 with an empty build folder on a
machine that held none of the earlier builds: synthesis, the layout to the
filled GDS, the whole sign-off at ``-j 8`` and the project's own scripts.
The scripts ran from the Makefile of commit ba1c96b, which adds
``signoff-equiv`` and changes nothing else; that commit landed while the
layout ran. The layout steps took 9 minutes, the kit's fill 25, the
project's metal fill 30, the sign-off 57 and the project's scripts 40,
in 2 hours 41 minutes in all. No step failed, and the log holds no error
from make; the exit status itself was not captured.

The verdict is unchanged::

    SIGNOFF OPEN brx_chip (not signed off): 28 passed; open: routing, goals; not applicable: frozen, rebuilt, levels, faults

``record`` passes against ``runs/signoff.csv`` (21 of 21 items), and every
figure that the README gives from signoff4 came out the same: setup
+0.335 ns and hold +0.013 ns (func and bist, slow and fast), shift +2.815
and +0.089 ns, power 46.56 mW, drop 1.276 mV on the worst rail, clock skew
0.679 ns in sign-off's figure, 0 router violations, 0 DRC markers, LVS 25 of
25, 70,704 placed cells and 55.47% utilization. The layout files of this
run have these digests, so that a later rebuild can be compared byte for
byte::

    6_final.def  446242fbdd9194f0949c65fb6da3ebc2bd76083229cee9208fec7dd808caec7b
    6_final.v    c4937ea1b378e581225e09192ef359a5ef26c6e552c1734972606b8e7f749dc4

Top layer
---------

The top-layer item was run again on signoff 1.6d, with the same result::

    top_layer  fail  62 nets above Metal5: bist_en on TopMetal2 at 1567.000 105.000 um, cfg_frame on TopMetal2 at 874.000 105.000 um, ... and 57 more

The 62 nets are the signal ports, whose pins are the bond pads on
TopMetal2. The project's layer check again found no signal or clock wire
above Metal5 in 1,239,181 routed segments, with 62 port pins on bond pads.
The item stays in ``signoff/pending`` as a fault of the tool.

Routed netlist against the RTL
------------------------------

Sign-off proves the routed netlist equal to the synthesized one, and
compares it with the RTL partly by proof and partly by random simulation
(835 of 8,206 registers). The project's equivalence job, which CI runs on
the placed netlist, now also runs on the routed netlist of the final run
(``make signoff-equiv``), with ``scan_en`` held low and ``scan_out`` taken
off both sides::

    Verdict: EQUIVALENT (exit 0): the Lean checker accepted the certificate of mode replace,
    with registers free (not paired one to one), assuming inputs held at constants: scan_en=0; ...
    boxes, compared at their pins alone: 68; instances dropped: 16 in the golden, 16 in the candidate

It compared 2,109 points (24 outputs and 1,977 pins of the 68 macro and pad
boxes, the rest register inputs) in 15 seconds. On a copy of the routed
netlist in which the buffer ahead of the ``mac_valid`` pad is an inverter it
ended ``NOT-EQUIVALENT (exit 1)``. The proof leaves out what the job's
assumptions say: the scan path with ``scan_en`` high, which the scan shift
simulation exercises by shifting a pattern through both chains, and glitches on clocks and resets and the clock
crossings, which sign-off's crossing check covers.

Own scripts
-----------

Every own script passed on this build, with the figures of signoff5: drop
1.12 mV on VDD and 1.28 mV on VSS (0.13% at 1.25 times), worst of 1,755
clock cells 0.13%, grid current 26.1% of the limit at worst, insertion
2.304 ns and skew 0.459 ns at the slow corner, no marker in 31 rules of the
strict GDS antenna check, the four-state simulation on the RTL and on the
routed netlist, both chains of 4,108 flops traced and shifted, the
equivalence job above, and the hand-off with its check (14 files in the
manifest, the BIST run on the routed netlist ending ``BIST_STATUS
0x0001``).

.. list-table::
   :header-rows: 1

   * - Check or figure
     - signoff5
     - signoff6
   * - build
     - ``make signoff`` in a fresh clone, 90 minutes, exit 0
     - ``make signoff`` on a new machine, 161 minutes, no failed step
   * - verdict
     - OPEN, 28 passed
     - OPEN, 28 passed
   * - sign-off figures
     - as signoff4
     - as signoff4
   * - routed netlist against the RTL (own)
     - not run
     - equivalent, proved
