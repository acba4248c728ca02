RTL freeze
==========

The RTL of ``brx_chip`` was frozen at the content of ``rtl/`` in commit
60b35bf (predictor order 8). It was reopened three times at the fixed
outline, for design reviews S1 and S5 and for faults of the burst queue and
the soft resets (below), and is now frozen at commit baf270f.
From the freeze on, a change of the RTL or of its tests comes as an ECO: a
patch that make applies to a copy, a script on the routed database, and a
sign-off configuration of its own with the same limits and a ``[frozen]``
table.

Outline
-------

The outline is set from the frozen design at 52% utilization (standard
cells, counting every flip-flop as its scan twin, and macros over the core),
square, with the pad ring, and now stays fixed. ``flow/floorplan.py`` holds
its core side (1,798.5 um) and fails where a netlist no longer fits the
density targets.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Source
   * - Die
     - 2,540 x 2,540 um, 6,451,600 um2
     - ``flow/floorplan.py`` on the synthesized netlist, and sign-off's
       ``die_area_um2`` (signoff3)
   * - Core
     - 1,798.56 x 1,799.28 um, 3,236,113 um2
     - the same
   * - Utilization at synthesis
     - 51.96%
     - ``flow/floorplan.py`` (``floorplan.json``), synthesis of the frozen
       RTL
   * - Cells at synthesis
     - 57,513 logic cells, 60,452 in all, 8,216 registers
     - :doc:`synth1` and the synthesis of the frozen RTL

Sign-off holds the die area as a goal (``die_area_um2``, 6,451,600 um2
exactly) in ``signoff/brx_chip.toml``.

What the freeze leaves open
---------------------------

The goal on decisions under a strong carrier (design review S1) is missed
at 175 of 200 and stays listed in ``signoff/pending``. The structure that
meets it in the model, filters preset from the canceller's taps, is
estimated above the 64,000-cell ceiling, and its reduced forms either stay
above it or drop the noise-predictive feedback that the specification
requires. That judgement counted all cells (60,452). Sign-off's size check
counts logic cells, buffers and ties aside (57,513), which leaves 6,487
below the ceiling: the change fits at its estimate of 4,200 cells and misses
by about 500 at the growth of 1.7 times that the units showed, and the
reduced form with frozen decision feedback fits. Design review S1 gives the
corrected figures. Five mutants survive, with reasons in the verification plan.

Reopened for the equalizer
--------------------------

The RTL was reopened once after the freeze, for design review S1. Over the
bench's runs the frozen design decided 2,515 of 4,840 payload symbols
wrongly and 175 of the 200 checked under a strong carrier, and the decision
probe (verification plan, Decisions against the transmitted symbols) showed
that no change of settings could mend it. The change presets the
equalizer's filters from the canceller's taps and adds six decision-feedback
taps per channel. It touches ``brx_canceller``, ``brx_core``,
``brx_equalizer``, ``brx_eq_burst`` and ``brx_eq_setup`` and adds
``brx_eq_fb``. The RTL is frozen again at commit fa072e1. The outline did
not change: the floorplan keeps the core side and die above, and the
density limits of the regions were raised to hold the larger equalizer
(floorplan, Bands, strips and channel).

A change of this size is not a patch to the routed database, so the layout
was rebuilt from synthesis at the fixed outline with the flow of the
frozen design, and the whole sign-off was run on it (:doc:`signoff7`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Frozen design
     - After the change
   * - Logic cells at synthesis
     - 57,513
     - 63,395
   * - All cells at synthesis
     - 60,452
     - 65,895
   * - Registers
     - 8,216
     - 9,097
   * - Decisions wrong, ``carrier`` (checked by the bench)
     - 175 of 200
     - 0 of 200
   * - Decisions wrong, all runs
     - 2,515 of 4,840
     - 823 of 4,840

Reopened for the training step
-------------------------------

The RTL was reopened a second time for design review S5. With the filters
preset, the 64-QAM bursts of ``qam64`` still had 133 of 600 payload
decisions wrong, because the feedforward taps left their preset little
within the preamble and the feedback taps followed the early errors. The
change doubles the feedforward step while the preamble trains and holds the
feedback taps at their preset until the first payload decision. It touches
``brx_equalizer`` (the gear of the step shift, 4 in place of 3, and the
feedback step taken from the payload step) and ``brx_eq_fb`` (no update
while the channel trains). The RTL is frozen again at commit 511b3c3.

A gate-level patch would have to replace the synthesized step subtractors
of both channels, so the layout was rebuilt from synthesis at the fixed
outline with the same flow, as for S1, and the whole sign-off was run on it
(:doc:`signoff11`).

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the change
   * - Logic cells at synthesis
     - 63,395
     - 63,313
   * - All cells at synthesis
     - 65,895
     - 65,800
   * - Registers
     - 9,097
     - 9,097
   * - Decisions wrong, ``carrier`` (checked by the bench)
     - 0 of 200
     - 0 of 200
   * - Decisions wrong, ``qam64``
     - 133 of 600
     - 22 of 600
   * - Decisions wrong, all runs
     - 823 of 4,840
     - 694 of 4,840

Reopened for the burst queue and the soft resets
------------------------------------------------

The RTL was reopened a third time for faults that legal input and the soft
resets could reach. A channel kept two burst entries, so a third burst,
opening after a short burst between two gaps of 20 us while the first was
still equalized, was dropped whole. The soft resets of the ring cleared the
core's reset synchronizers at any moment of ``clk_core``, while logic
outside those resets read what they cleared. The changes give each channel
three burst entries with a canceller-tap slot each (``brx_eq_burst``,
``brx_equalizer``), bring the soft reset bits into the core through
``brx_sync`` so that every clear but ``rst_n`` comes from a core flop
(``brx_resets``), gate the out queue's beats and the ring registers' store
accesses with ``datapath_running`` (``brx_out_queue``, ``brx_cfg_regs``,
``brx_cfg_ring``, ``brx_core``), and mask the sample words with
``smp_reset`` (``brx_smp_if``). The gap accumulator's fold assertion was
corrected as well, which changes no logic. The RTL is frozen again at
commit baf270f.

The queue adds registers in both channels' equalizers, so the layout was
rebuilt from synthesis at the fixed outline, as for S1 and S5. The
floorplan generator now grows the channel and the north band one row at a
time, since with two-row steps the south band came out 0.6 um short of
``u_ps`` and its keep-out.

.. list-table::
   :header-rows: 1

   * - Figure
     - Before
     - After the change
   * - Logic cells at synthesis
     - 63,313
     - 63,823
   * - All cells at synthesis
     - 65,800
     - 66,180
   * - Registers
     - 9,097
     - 9,186
