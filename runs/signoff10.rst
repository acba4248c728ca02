signoff10: the whole sign-off after the bench's order read-back
===============================================================

The order run now reads ``CTRL`` back after each run-time order change and
compares the order in use, where it masked the order bits after an order
outside the range (verification plan, Runs). The model returns the order in
use on a read, as the RTL does, and only the order run's actions changed.
The four-state runs hold ``rst_n`` for the interface description's minimum
of 200 ns. signoff10 is the whole sign-off with the configuration of commit
5288229, without ``--record``, on the layout of signoff8 and signoff9. No
RTL, constraint, flow or layout script changed since that layout was built,
and every file that sign-off reads is the same at commit 4e38051, which
changed only the decision probe, an option of the equalizer model that its
default leaves off, and documents.

Command: ``signoff run signoff/brx_chip.toml -j 8 --out
build/signoff/brx_chip`` (signoff 1.6d), then ``make -k signoff-ir
signoff-em handoff`` and ``make signoff-checks`` on its folder. The sign-off
took 2 h 8 min, 7,570 s of it in DRC.

The verdict::

    SIGNOFF OPEN brx_chip (not signed off): 30 passed; open: routing;
    not applicable: frozen, rebuilt, levels

Excerpts of the report::

    PASS  bench        17 of 17 items passed, 40 s
    PASS  gatesim      24 of 24 items passed, 940 s
    PASS  mutants      2 of 2 items passed, 1412 s
    PASS  drc          3 of 3 items passed, 7570 s
    PASS  faults       3 of 3 items passed, 87 s
    PASS  record       21 of 21 items passed, 0 s
    OPEN  routing      5 of 6 items passed, 1007 s
            fail top_layer: 62 nets above Metal5: bist_en on TopMetal2 at
              1567.000 105.000 um, ... and 57 more [open: tool: ...]

Every figure of the report equals signoff9's but the bench's simulation
time (16.5 s against 15.9 s). The mutants that survive are the six of
signoff9.

.. list-table::
   :header-rows: 1

   * - Figure
     - signoff9
     - signoff10
   * - Setup slack, every mode and corner
     - +0.103537 ns
     - +0.103537 ns
   * - Hold slack
     - +0.04686 ns
     - +0.04686 ns
   * - Power of the workload
     - 46.3973 mW
     - 46.3973 mW
   * - Static drop, worse rail
     - 1.318 mV (0.110%)
     - 1.318 mV (0.110%)
   * - Mutants caught
     - 26 of 30, 18 of 20 in control logic
     - 26 of 30, 18 of 20 in control logic

The project's scripts on this folder pass: the drop and current-density
reports (``ir report: pass``, ``em report: pass``), the hand-off check (14
files with matching sums, the BIST run on the routed netlist with
``BIST_STATUS 0x0001``), the four-state runs on the RTL and the routed
netlist with ``rst_n`` held 200 ns, and both scan chains (4,549 and 4,548
flops). The clock report, the signal layer check and the equivalence of
the routed netlist with the RTL (``make -k signoff-clock signoff-layers
signoff-equiv``) pass as well, as do the twelve runs of the bench in the
project's simulator (``make bench-sim``) and the unit benches (``make
unit``). The top-layer item stays open as a tool row, as in signoff9.
