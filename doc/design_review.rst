Odawara-PDCCH design review
===========================

The plan was reviewed before design work by reviewers who had no part in
it, each working concrete cases through it. A second review of the plan
added three cases (R1 to R3). Every finding below held for the plan and
was fixed there. The last column names the bench run (``+test=NAME``),
the unit test or the flow run that covers it.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - O1
     - A configuration copied at a CCE boundary splits CCE ``k``: its last
       REs reach the LL store after CCE ``k+1`` has entered, and APB
       writes straddle the boundary.
     - serious
     - Commit register, snapshot at ``cce_first`` carried in the CCE's
       descriptor.
     - ``stall`` run: contexts committed between CCEs and inside one
       under output stalls, each CCE checked with its own configuration.
   * - O2
     - DMRS counted from CRB 0 is wrong for CORESET 0 starting at CRB 10
       and for a neighbor on another grid.
     - serious
     - A reference RB per cell in each context.
     - ``stall`` run (case ``coreset0_ref_rb``); estimator unit test.
   * - O3
     - With REs back to back, the Gold bits of a REG are late for its
       first DMRS RE.
     - serious
     - DMRS REs wait in a queue in the estimator; ``re_ready`` falls when
       it is full.
     - ``workload`` run (no gaps); ``stall`` run (case
       ``coreset_late_symbols``); estimator unit test with back-to-back
       REs.
   * - O4
     - A gated lane holds the previous RE's metrics, which win the 16QAM
       minimum of the next RE.
     - serious
     - Each class takes its minimum from a tree node that covers exactly
       its lanes; every gate's enable includes the reset.
     - Array unit test with a strong RE followed by a weak one; RTL
       assertion that no used minimum reads an unclocked lane.
   * - O5
     - An output read wins an LL bank and the RE's write slips into the
       next RE's fields.
     - minor
     - LL writes win over reads on every bank; reads wait.
     - ``stall`` and ``errors`` runs with output stalls during writes;
       classifier unit test with bank conflicts (writes are presented
       exactly two cycles after pass 3).
   * - L1
     - A toggle handshake loses or fakes an update when one side alone is
       reset.
     - serious
     - Four-phase level handshake, a loaded flag per context in the core,
       ``re_ready`` low until the named context is loaded. The core's half
       of the commit handshake and its record of the commit under way are
       outside the core reset, which keeps the contexts of a commit under
       way and loads them when the core leaves reset.
     - ``reset_alone``, ``sweep_core`` (``STATUS`` read through the reset,
       the commit under way loaded without a new ``COMMIT``) and
       ``sweep_apb`` runs, in every configuration's sign-off bench
       (signoff-27 to signoff-30); APB unit test (427 reset-during-commit
       trials a seed).
   * - L2
     - A CCE cut short never completes its bundle, so the REG buffer
       fills and ``re_ready`` stays low.
     - serious
     - The abort travels with the CCE; the estimator closes the bundle,
       the REG buffer releases the REs, the classifier frees the LL place
       and pulses ``cls_error``.
     - ``errors`` run: a cut at each REG position for each bundle size.
   * - L3
     - 64QAM pruned from reset leaves lanes 16 to 31 unknown.
     - serious
     - Reset in every clock gate's enable.
     - Four-state reset check (``make xcheck``), with 64QAM pruned from
       the first commit.
   * - L4
     - A transfer completes on the edge after the reset asserts.
     - serious
     - ``re_ready``, ``llr_valid``, ``cls_valid`` and ``apb_pready`` pass
       one gate of the synchronized reset, which asserts at once.
     - The bench's reset rules in every run: ``re_ready``, ``llr_valid``,
       ``cls_valid`` and ``apb_pready`` low 1 ps after the reset falls.
   * - L5
     - A near-singular fit (N = 18, c = 17 + j) overflows the estimate.
     - minor
     - Determinant floor with a serving-only fallback, and saturation.
     - ``errors`` run with singular and near-singular cases.
   * - L6
     - A class mask with no class leaves no winner.
     - minor
     - The APB write is refused with ``apb_pslverr``.
     - ``apb`` run.
   * - B1
     - The four-antenna product sums do not fit two stages.
     - serious
     - Five precompute stages, LL write at edge 16.
     - Stage-balance report on the routed design (runs/, final-2).
   * - B2
     - Tree levels split 2, 2, 1 leave a short stage.
     - serious
     - Two levels of all-pairs nodes.
     - Stage-balance report: 89.4 ps spread, routed (final-2).
   * - B3
     - The per-stage budget ignored the scan flop and the derated clock.
     - serious
     - Budget rebuilt from Liberty, stronger broadcast flops, three lane
       stages.
     - Sign-off slack at SS, +13.5 ps (signoff-2).
   * - B4
     - 32 lanes need about 115,000 placed cells against 85,000.
     - serious
     - Cheaper exact arithmetic first (shared serving terms, shared
       products), then the trial count decides.
     - Trial synthesis count per unit (runs/, Trial synthesis): 32
       lanes place 88,649 cells.
   * - B5
     - Pin channels of about 2 um between SRAMs get no taps.
     - serious
     - Back-to-back pairs with every pin side facing rows at least 14 um
       wide.
     - Floorplan check and the early sign-off run on the placed design;
       sign-off placement (taps).
   * - B6
     - SRAM read data drive about 48 Booth selectors.
     - minor
     - The fanout target covers flip-flops; SRAM outputs are buffered.
     - Fanout script, which states its scope.
   * - R1
     - With the output stalled, an aborted CCE's ``cls_error`` comes
       before the decided CCEs queued ahead of it, so the decoder takes
       the next CCE for the dropped one.
     - serious
     - An aborted CCE keeps an output queue entry and an LL place until
       its turn; ``cls_error`` pulses between the previous CCE's last beat
       and the next CCE's first.
     - ``errors`` run under output stall.
   * - R2
     - An abort overtakes REs already in the metric pipeline, and the
       classifier counts them into the next CCE.
     - serious
     - A marker slot follows the REs read for an aborted CCE; the
       classifier closes the CCE only at that marker.
     - ``errors`` run with bundles of 2 cut at each REG.
   * - R3
     - A commit while the previous commit is crossing has no defined
       outcome, and a write to the context being sent can tear it.
     - serious
     - Such writes and commits are refused with ``apb_pslverr``;
       ``STATUS.busy`` can be polled.
     - ``apb`` run; APB unit test.

Compact derivative
------------------

The floorplan plan of the compact derivative (floorplan notes, section
Compact derivative) had two reviews of one reviewer each, the first on
the outline and goals before the plan was written (C1 to C4), the second
on the written plan and the first trial placement (D1 to D8), covering
area, pins, IR drop, congestion and timing. Every finding was fixed in
the plan or the flow before the layout that release 1.5 signs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - No 3:2 outline near 90% of the die fits the west pins: at 140.40 um
       of height the span between the SRAM rows is 48.08 um against the
       49.152 um of 248 pins at four tracks.
     - serious
     - The derivative is defined by a 70% start, which gives
       213.84 x 142.56 um and a 50.24 um span.
     - Floorplan check on the routed derivative (pins in order, pitch and
       gaps).
   * - C2
     - The fixed 63% +- 1 start target refuses any smaller die, whose
       core ring and keep-out do not shrink.
     - serious
     - A start target per configuration (70% +- 1 here), read by the
       floorplan check; the placement density derived before the first
       run.
     - ``make check-selftests``: each footprint's floorplan refused at
       the other's target.
   * - C3
     - Routing demand scaled by area understates the array column, which
       loses 16% of its width where release 1.4 already borrowed reserve
       tracks.
     - serious
     - Demand per region from release 1.4's routes, and the SRAM
       arrangement and density decided from it.
     - ``make route-demand`` and the congestion picture of the first
       layout and of compact-3 (compact record).
   * - C4
     - A derivative leakage goal of 1.50 mW would relax the grade's
       0.9309 mW for the same SRAMs.
     - serious
     - The goal is kept and listed with the grade's reason.
     - The derivative's sign-off run and its pending row.
   * - D1
     - The outline is recomputed from the netlist at every run: 209 um2
       more cells give 216.00 x 144.72 um, which the floorplan check
       passes.
     - serious
     - The outline is frozen in the settings, and the check compares the
       die with it.
     - Floorplan check (die against the frozen outline).
   * - D2
     - The trial placement plus the grade's tree and hold buffers gives at
       least 14,347 um2 against the 14,150 um2 goal.
     - serious
     - An area budget by class and stage, measures with their expected
       gains, and three attempts before the goal is listed.
     - Compact record, Area recovery; sign-off's goal item.
   * - D3
     - The derivative's pin table does not exist, one written from its own
       abstract proves nothing, the reason given for four tracks was
       wrong, and the check did not hold the 16-track interface gap.
     - minor
     - The table is derived from release 1.2's by moving every pin 67
       tracks south (``scripts/shift_pin_table.py``, checked in CI), the
       reason is taken from the span, and the check holds the gap
       exactly.
     - ``make handoff FOOTPRINT=compact`` (pin compare); floorplan check.
   * - D4
     - The drop estimate scaled by core area; the current is drawn in the
       rows, 13% fewer, which gives about 1.82%.
     - minor
     - The estimate is restated from the free rows.
     - Sign-off's IR drop on the derivative.
   * - D5
     - The trial's worst spot at the top of LL2 asks 118% with 73 tracks
       over 115%, worse than any placement accepted before; the LL write
       bus wraps round both outer faces of the back-to-back pairs.
     - serious
     - The LL pairs stand face to face and share one channel.
     - Placement routability of compact-3 (115%, 8 tracks) and its global
       route (3 gcell edges into the reserve).
   * - D6
     - Turning the estimate store widens the column's usable rows by
       0.7%, not 7%, once CE2's new pin strip is counted.
     - minor
     - The derivation is corrected; D5 takes LL2's strip out of the
       column.
     - Floorplan notes, SRAM arrangement.
   * - D7
     - The plan lists only paths that shorten; CE2's read data now runs
       west across CE1 and CE2 to its registers, the solver sits behind
       CE0, and lanes behind the LL pairs lengthen M1 and T1.
     - minor
     - The path classes that change are listed with their budgets.
     - ``make path-survey`` on compact-3.
   * - D8
     - The swap margins were measured on the grade; the denser derivative
       may read a larger extraction difference.
     - minor
     - ``make swap-margin`` on the derivative before its swap is accepted.
     - Compact record, swap margins on compact-3.

Wide-memory derivative
----------------------

The plan of the wide-memory derivative (microarchitecture and floorplan
notes, sections Wide-memory derivative) rests on a plan that one
reviewer had corrected before the RTL (W1, W2). The written plan, its
RTL, the floorplan script and the floorplan check then had a review of
one reviewer (R1 to R9), on the in-progress layout wide-2. The findings
on release 1.5 (F1 to F3) were closed in the same release.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - W1
     - The plan counted Liberty areas, but the floorplan counts LEF
       footprints: one 64x256 in place of three 256x64 starts the fixed
       outline at about 62.0%, on or under the 63% +- 1 floor, and its
       521 pins sit on every M4 track.
     - serious
     - The 64x256 is not used. The estimate store is one 256x128 and one
       256x64, and the plan's areas are the LEF footprints.
     - Floorplan check on the derivative (start utilization, SRAMs by
       kind and count).
   * - W2
     - Words filled in a register before one whole write move the
       latency bound from the LL macro to the register: RE 0 of a
       four-RE word would reach the macro at edge 28, and the last RE of
       a place could wait without bound.
     - minor
     - Every RE is written at edge 16 into its own slot, with the word's
       earlier REs from the holding register, which is read only within
       one word.
     - The latency assertion at the macro's write in every bench run;
       ``make ll-store-unit``.
   * - R1
     - CE0 (84 um) and CE1 (42 um) stand back to back, and the
       floorplan check demanded equal ends of partners, so it failed the
       plan's own layout.
     - serious
     - Partners may share one end, and the rest of the taller one's back
       must face at least the 14 um channel minimum (CE0: 51.9 um).
     - Floorplan check on wide-3; its self-tests on the derivative's
       floorplan fail a partner moved off its end, a macro within the
       west pin span's clearance, and two 84 um macros in one column.
   * - R2
     - CI ran neither the derivative's function nor its flow, and no
       mutant was drawn on its RTL, whose design file differs from the
       grade's in more than the clock.
     - serious
     - CI runs the derivative's lock, design, bench, coverage and mutant
       draw, its unit bench and gate check, and lays out its flow first;
       ``make checks`` and the routed checks run the unit bench.
     - The CI run of the release.
   * - R3
     - ``a_word_order`` and ``a_read_free`` had never been seen to fail,
       and one planted fault switched the first off.
     - minor
     - Two more planted faults, one RE left out in mid-word and reads
       issued while a write holds the macro, each of which must fail on
       its own assertion.
     - ``make ll-store-unit`` (four planted faults).
   * - R4
     - The unit bench reset the core only when idle, for 3 cycles, and
       never drove ``scan_en``.
     - minor
     - Resets of 16 cycles in the cycle that presents a write and while
       reads wait, and scan bursts with random writes before a reset,
       each counted and required.
     - ``make ll-store-unit``.
   * - R5
     - The notes put a CCE at 162 cycles and the reads at two cycles of
       three, and missed that every write now holds back the output's
       read.
     - minor
     - A CCE holds the array for 216 cycles, reads have three cycles of
       four, and a CCE's beats spread over up to 72 cycles instead of 60
       while the next CCE is written, which the integration notes state.
     - Microarchitecture and integration notes.
   * - R6
     - Pin tracks between the 256x256's pins, the leakage margin, the
       start utilization and a run that the notes cited but no record
       held were wrong or unsupported.
     - minor
     - Two free tracks, margins after the standard cells, 63.21% read by
       the check, and the wide record with wide-1 and both arrangements.
     - Wide-memory derivative run record.
   * - R7
     - The specification's gating text, its revisions and the
       integration notes did not cover the derivative.
     - minor
     - Gating groups of the derivative, including the holding register,
       a 1.6 revision, and an integration section.
     - Gate check (the holding register's rule); specification and
       integration notes.
   * - R8
     - Slot 1 of the holding register loaded at RE 53, which no later RE
       reads, against the gating rule, and the gate check copied the
       RTL's enable.
     - minor
     - The slots load only for REs below 53, and the gate check holds
       that rule; it fails the earlier RTL.
     - ``make MEMORY=wide gate-check``.
   * - R9
     - The floorplan script took the estimate macros by the sort order of
       their names and used fixed sizes.
     - minor
     - It picks them by master and takes every size from the master.
     - Floorplan stage and check on wide-3.
   * - F1
     - The 1,500 MHz grade kept +5.4 ps of setup at sign-off against
       +9.7 ps in release 1.4, and the flow read -0.35 ps at a classifier
       end: the scan-enable root moved the placement, and the tree builder
       then split the classifier's C1 and C2 gates below its second level,
       15 ps of shared clock path lost to the derate.
     - serious
     - In that grade the 15 gates share one buffer ahead of the tree; the
       other configurations keep their trees.
     - Reverts of each release 1.5 change (speed grade record); speed-5
       (flow +10.00 ps); signoff-18 (+9.27 ps) and release-12.
   * - F2
     - Release 1.5's sign-off clones took their synthesized netlists from
       the project's build.
     - minor
     - The sign-off runs of this release start from clean clones with
       nothing copied in.
     - signoff-17 and signoff-18, with their times; the 1,500 MHz grade's
       netlist equal to release 1.5's by SHA-256.
   * - F3
     - The compact derivative's own swap margins gave a 9 ps hold floor
       where its flow used 8 ps.
     - minor
     - The wide-memory derivative takes the margins of its own measure
       (6 ps setup, 8 ps hold floor) before its release layout. The
       compact derivative's 8 ps stands, because its 7.72 ps was measured
       on the layout that the 8 ps floor had swapped.
     - ``make swap-margin`` on wide-2; signoff-17; signoff-14's hold
       (+7.5 ps, every end met).

Release 1.7
-----------

The findings on release 1.6 (G1 to G5) were closed in release 1.7, whose
label rebuilt and judged all four configurations from one clean clone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - G1
     - The wide-memory derivative's LLR beat spacing (about 72 cycles a
       CCE) was an estimate from the output FIFO's loop.
     - minor
     - 54 beats in up to 72 cycles against 60 in the grade, gaps of
       one cycle at most, one CCE every 216 cycles in both; the
       integration notes give the figures and what the decoder must
       take, and ``make beat-spacing`` holds the RTL to that limit.
     - ``make beat-spacing`` (in CI), with a two-cycle gap and a silent
       port planted, each of which fails it.
   * - G2
     - The wide-memory derivative's 732 hold buffers more than the
       grade's were not traced.
     - minor
     - Traced by end group: about 350 are needed at the 256x256's and
       the estimate store's write data, the rest padding and spares.
       The derivative's flow pads no end that meets the margin and takes
       out the spare buffers on global routes, as the compact derivative
       does: 5,015 to 3,141 hold buffers, 148 um2 and 0.024 mW less, hold
       at FF +7.75 ps.
     - ``make hold-trace`` on wide-3 and wide-4; wide record, Hold
       buffers; the label's sign-off run of the derivative.
   * - G3
     - The 1,500 MHz grade kept 1,780 padded hold buffers.
     - minor
     - Hold repair pads no end that meets the margin in that grade:
       266.8 um2 and 3,383 cells less, sign-off hold at FF +7.28 ps with
       every end met.
     - speed-6 (speed grade record, Release 1.7); the label's sign-off
       run of the grade.
   * - G4
     - The leakage rows of the 1,350 MHz grade and the compact
       derivative did not name the configuration that meets the goal.
     - minor
     - Both rows name the wide-memory derivative and its leakage.
     - ``signoff/pending``; the label's runs.
   * - G5
     - The compact derivative's scan-enable slew (225.4 ps) stood far
       above the others' (110.8 to 143.1 ps) without a reason.
     - minor
     - Two causes: its ``BUFx2`` leaves, an area choice, and far loads
       in every configuration, mostly clock gates that the tree builder
       moved after the enable tree was built. Loads farther than 20 um
       from their leaf move to the nearest leaf with room, after the
       enable tree and again after the clock tree.
     - ``make scan-enable-leaves``; compact record, Scan-enable slew;
       the own scan-enable check on the label's layouts.

Release 1.8
-----------

The findings on release 1.7 (H1 to H5) read the hand-off as a chip
integration team reads it. They were closed in release 1.8, whose label
rebuilt and judged all four configurations from one clean clone.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - H1
     - The README's targets table had no row for either required result,
       and no record gave the label's figures for them.
     - major
     - Two rows with one figure per configuration: the slowest and the
       fastest of the stages P1 to T2 with the spread and the limit, and
       the largest register fanout with the placement copies and both
       equivalence verdicts. The release record gives each stage's worst
       path.
     - The routed stage-balance, fanout and equivalence checks of the
       label's signoff runs, read by ``scripts/required_results.py``.
   * - H2
     - The integration notes kept a section for every release since 1.1
       and gave release 1.6's figures under Open items.
     - major
     - The notes describe the release they ship with: its commit at the
       top, one table of figures per configuration with the run of each,
       one section per configuration's differences, the label's open
       rows, and a short table of earlier releases.
     - The label's runs; the release record keeps the history.
   * - H3
     - The hand-off did not describe the scan chains, whose order changes
       with every layout.
     - major
     - ``make handoff`` writes ``scan_chains.txt``, traced on the final
       database, into the manifest. The scan shift reads every flop
       against it and unloads as it predicts. The integration notes give
       its format and the tester's procedure.
     - ``make scan-shift``; ``make scan-shift-selftests`` (two flops
       exchanged, one left out, a skipped flop in the netlist, an open SI
       pin) in the own-check self-tests.
   * - H4
     - The 1,350 MHz grade still padded hold at ends that met the margin
       (4,281 hold buffers, 1,901 of them padding and 2,215 spare).
     - minor
     - The grade follows the rule of the other 741 ps layouts: no
       padding, spare hold buffers taken out on global routes.
     - grade-4 (closure record, Hold repair of the 1,350 MHz grade);
       ``make hold-trace``; the label's sign-off run of the grade.
   * - H5
     - The power record (3,110 lines) and the floorplan notes (1,355
       lines, with their trials) were far longer than their content.
     - minor
     - The power record holds one short record per decision. The
       floorplan notes give the plan as it stands, and the trials moved
       to the floorplan trials record.
     - Line counts in the release record; the citations of moved
       sections were searched and fixed.
