Releases
========

A release is named by its commit. Tags are not kept, because they do not
reach the landed repository.

Each release is rebuilt from a clean clone of its own commit, with
``build/`` linked to an empty folder. Release 1.4 has two speed grades
on one commit, each rebuilt and judged with its ``GRADE``, release 1.5
adds the compact derivative, selected with ``FOOTPRINT=compact``, and
release 1.6 the wide-memory derivative, selected with ``MEMORY=wide``.
Release 1.7 is the label of all four, rebuilt in one clone. Main no longer builds releases 1.0
to 1.2: their sources were folded or changed after them, and release
1.2's ECO stage is retired there.

.. list-table::
   :header-rows: 1

   * - release
     - commit
     - rebuild
     - judge
     - release run
   * - 1.7, all four configurations (the label)
     - 89ac10b
     - ``make layout``, with ``GRADE=1500``, ``FOOTPRINT=compact`` or
       ``MEMORY=wide``
     - ``make signoff`` with the same, or ``signoff run signoff/NAME.toml``
     - release-13 (1,350 MHz), release-14 (compact), release-15
       (1,500 MHz), release-16 (wide-memory): SIGNOFF FAIL on the listed
       rows alone; CI's DEFs (ci-20) equal the label's, Release 1.7 below
   * - 1.6, wide-memory derivative
     - 1e23919
     - ``make MEMORY=wide layout``
     - ``make MEMORY=wide signoff``, or ``signoff run
       signoff/odawara_pdcch_wide.toml``
     - release-11: SIGNOFF FAIL on the mutant draw alone, 28 checks
       pass
   * - 1.6, 1,500 MHz
     - 1e23919
     - ``make layout GRADE=1500``
     - ``make signoff GRADE=1500``, or ``signoff run
       signoff/odawara_pdcch_1500.toml``
     - release-12: SIGNOFF FAIL on the mutant draw alone, 28 checks
       pass
   * - 1.6, 1,350 MHz and compact derivative
     - 1e23919
     - ``make layout``, ``make FOOTPRINT=compact layout``
     - as for release 1.5
     - the DEFs and netlists are release 1.5's, so release-9 and
       release-8 stand for them
   * - 1.5, compact derivative
     - e558ba8
     - ``make FOOTPRINT=compact layout``
     - ``make FOOTPRINT=compact signoff``, or ``signoff run
       signoff/odawara_pdcch_compact.toml``
     - release-8: SIGNOFF FAIL on the mutant draw, the leakage goal and
       the cell-area goal, 27 checks pass
   * - 1.5, 1,350 MHz
     - e558ba8
     - ``make layout``
     - ``make signoff``, or ``signoff run signoff/odawara_pdcch.toml``
     - release-9: SIGNOFF FAIL on the mutant draw and the leakage goal,
       27 checks pass
   * - 1.5, 1,500 MHz
     - e558ba8
     - ``make layout GRADE=1500``
     - ``make signoff GRADE=1500``, or ``signoff run
       signoff/odawara_pdcch_1500.toml``
     - release-10: SIGNOFF FAIL on the mutant draw alone, 28 checks pass
   * - 1.4, 1,350 MHz
     - b41c9ec
     - ``make layout``
     - ``make signoff``, or ``signoff run signoff/odawara_pdcch.toml``
     - release-6: SIGNOFF FAIL on the mutant draw and the leakage goal,
       27 checks pass
   * - 1.4, 1,500 MHz
     - b41c9ec
     - ``make layout GRADE=1500``
     - ``make signoff GRADE=1500``, or ``signoff run
       signoff/odawara_pdcch_1500.toml``
     - release-7: SIGNOFF FAIL on the mutant draw alone, 28 checks pass
   * - 1.3
     - da80328
     - ``make layout``
     - ``make signoff``, or ``signoff run signoff/odawara_pdcch.toml``
     - release-5: SIGNOFF FAIL on the mutant draw and the leakage goal,
       27 checks pass
   * - 1.2
     - 06ee8c6
     - ``make eco`` (release 1.1's layout, then the metal-only change in
       ``build/eco``)
     - ``make signoff`` (both configurations), or ``signoff run
       signoff/odawara_pdcch_eco.toml``
     - release-4: SIGNOFF FAIL on the mutant draw alone, 29 checks pass
   * - 1.1
     - c8b08a3
     - ``make layout``
     - ``make signoff``, or ``signoff run signoff/odawara_pdcch.toml``
     - release-3: SIGNOFF FAIL on the mutant draw alone
   * - 1.0
     - 94cbbf9
     - ``make layout``
     - ``signoff run signoff/odawara_pdcch.toml``
     - release-1: SIGNOFF FAIL on the mutant draw alone

The lock now holds release 1.2's bench, which came into ``tb/`` only with
the fold, so the lock check of all three fails when they are judged
again (``tb/odawara_pdcch_tb.sv`` changed, seen on the rebuilds of 1.1
and 1.2). Their release runs above were made under the earlier lock.

The rebuilds of rebuild-2 ran in clean clones of the three commits, one
after the other on 8 threads, and each gave the DEF of its release
exactly:

.. list-table::
   :header-rows: 1

   * - release
     - command
     - time
     - DEF SHA-256 (first 16 digits)
     - layout it equals
   * - 1.0
     - ``make layout``
     - 145 s
     - ``a581ae7ea69a8395``
     - final-6
   * - 1.1
     - ``make layout``
     - 179 s
     - ``623903b6f69f7af8``
     - final-8
   * - 1.2
     - ``make eco``
     - 245 s
     - ``d49bc26bbb1c3a15`` (``build/eco/final``), with final-8 under it
     - eco-1

Release 1.7
-----------

Release 1.7 is commit 89ac10b, the label of the four configurations:
the 1,350 MHz grade, the 1,500 MHz grade (``GRADE=1500``), the compact
derivative (``FOOTPRINT=compact``) and the wide-memory derivative
(``MEMORY=wide``). Every one was rebuilt from nothing and judged in one
clean clone of that commit, with ``build/`` linked to an empty folder and
nothing copied in. The records, the README and the return of CI to the
schedule of ci-20 (8039c33, which changes no flow) came after it.

What changed since release 1.6:

* Hold repair pads no end that meets the margin in the 1,500 MHz grade
  and the wide-memory derivative, as in the compact derivative, and the
  wide-memory derivative takes out the spare hold buffers on global
  routes (speed grade record, Release 1.7; wide record, Hold buffers).
  Only the 1,350 MHz grade still pads.
* Scan-enable loads farther than 20 um from their leaf move to the
  nearest leaf with room, once the enable tree is built and again after
  the clock tree, in every configuration (compact record, Scan-enable
  slew). This moved every DEF.
* ``make beat-spacing`` measures the LLR beat spacing under back-to-back
  CCEs on both RTLs (integration notes), ``make hold-trace`` and ``make
  scan-enable-leaves`` report hold buffers by end group and the enable
  tree's leaves.
* CI lays out all four configurations, with their routed sign-off steps,
  own checks and equivalence chains.
* The README is short, and its command table and this release's history
  moved to ``doc/building.rst`` and here.

The label's runs, in one clone of 89ac10b. The four flows ran side by
side first (``make layout`` each, 612 s, at most 2.1 GB each). The
1,350 MHz grade's and the compact derivative's ``make signoff`` then ran
as a pair with ``-j 4`` added to ``SIGNOFF_FLAGS``, since a whole run on
every core reaches about 31 GB and two would not fit in the machine's
47 GB. The pair took 43 minutes against about 20 for a run alone, so
the rest ran one at a time on every core:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time, peak memory
     - verdict
   * - signoff-19
     - ``make signoff SIGNOFF_FLAGS="--record -j 4"``
     - 2,596 s, 17.4 GB (beside signoff-20)
     - SIGNOFF OPEN, 26 passed, open the mutant draw and the leakage
       goal; own routed checks 12 of 12
   * - signoff-20
     - ``make FOOTPRINT=compact signoff SIGNOFF_FLAGS="--record -j 4"``
     - 2,549 s, 18.1 GB (beside signoff-19)
     - SIGNOFF OPEN, 26 passed, open the mutant draw, the leakage and
       the cell-area goals; own routed checks 12 of 12
   * - release-13
     - ``signoff run signoff/odawara_pdcch.toml --release``
     - 1,055 s, 31.4 GB
     - SIGNOFF FAIL, 27 passed, failed the mutant draw and the leakage
       goal; record 16 of 16
   * - release-14
     - ``signoff run signoff/odawara_pdcch_compact.toml --release``
     - 1,063 s, 29.5 GB
     - SIGNOFF FAIL, 27 passed, failed the mutant draw and the leakage
       and cell-area goals; record 16 of 16
   * - signoff-21
     - ``make GRADE=1500 signoff SIGNOFF_FLAGS=--record``
     - 1,241 s, 30.4 GB
     - SIGNOFF OPEN, 27 passed, open the mutant draw alone; goals 4 of
       4; own routed checks 12 of 12
   * - release-15
     - ``signoff run signoff/odawara_pdcch_1500.toml --release``
     - 1,147 s, 32.5 GB
     - SIGNOFF FAIL, 28 passed, failed the mutant draw alone; goals 4 of
       4; record 16 of 16
   * - signoff-22
     - ``make MEMORY=wide signoff SIGNOFF_FLAGS=--record``
     - 1,220 s, 28.9 GB
     - SIGNOFF OPEN, 27 passed, open the mutant draw alone; goals 4 of
       4; own routed checks 13 of 13
   * - release-16
     - ``signoff run signoff/odawara_pdcch_wide.toml --release``
     - 1,249 s, 30.0 GB
     - SIGNOFF FAIL, 28 passed, failed the mutant draw alone; goals 4 of
       4; record 16 of 16

The verdict lines of the label's runs, with the rows that did not pass::

  signoff-19 (1350)
  OPEN  mutants      1 of 2 items passed, 2497 s
  OPEN  goals        3 of 4 items passed, 0 s
  SIGNOFF OPEN odawara_pdcch (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff-20 (compact)
  OPEN  mutants      1 of 2 items passed, 2452 s
  OPEN  goals        3 of 5 items passed, 0 s
  SIGNOFF OPEN odawara_pdcch_compact (not signed off): 26 passed; open: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff-21 (1500)
  OPEN  mutants      1 of 2 items passed, 815 s
  SIGNOFF OPEN odawara_pdcch_1500 (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  signoff-22 (wide)
  OPEN  mutants      1 of 2 items passed, 814 s
  SIGNOFF OPEN odawara_pdcch_wide (not signed off): 27 passed; open: mutants; not applicable: frozen, antenna, rebuilt, levels, faults, record
  release-13 (1350)
  FAIL  mutants      1 of 2 items passed, 732 s
  FAIL  goals        3 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults
  release-14 (compact)
  FAIL  mutants      1 of 2 items passed, 774 s
  FAIL  goals        3 of 5 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_compact (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults
  release-15 (1500)
  FAIL  mutants      1 of 2 items passed, 888 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_1500 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults
  release-16 (wide)
  FAIL  mutants      1 of 2 items passed, 864 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_wide (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Each hand-off (``make handoff`` with the configuration's variable, in the
same clone, 67 to 83 s) passes the pin comparison (size and 295 signal
pins; the compact derivative's table is derived from release 1.2's) and
both equivalence links (EQUIVALENT twice). The pictures in ``runs/`` are
the label's layouts (``make record-pictures``).

Checksums (SHA-256, first 16 digits; every synthesized netlist equals
release 1.6's, so no change of this release reached synthesis):

.. list-table::
   :header-rows: 1

   * - configuration
     - netlist, 1.6 and 1.7
     - DEF, 1.6
     - DEF, 1.7 label
     - DEF, CI (ci-20)
     - what moved the DEF
   * - 1,350 MHz
     - ``14ac5759c6da0d9d``
     - ``cb4089c9cbda29cd``
     - ``1ad53b5fb91e6613``
     - ``1ad53b5fb91e6613``
     - the scan-enable loads (ac646ca)
   * - compact
     - ``14ac5759c6da0d9d``
     - ``17cc00134e69b680``
     - ``d3bc32c414a90b67``
     - ``d3bc32c414a90b67``
     - the scan-enable loads
   * - 1,500 MHz
     - ``6f44b6460df4ff19``
     - ``45529c3cd855f35a``
     - ``6d91cc7970b0ec10``
     - ``6d91cc7970b0ec10``
     - hold padding off (55b05f3), the scan-enable loads
   * - wide-memory
     - ``db5d1eb1de30a004``
     - ``6b9ece2f2ca617ea``
     - ``d9cdcfa404a718c1``
     - ``d9cdcfa404a718c1``
     - hold padding off and recovery (55b05f3, 3f71c1a), the
       scan-enable loads

Every DEF moved, so every configuration was judged again above. CI
(``.ci/run`` in a clean clone of 0ff9a3f with ``build/`` on an empty
cache folder, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment, ci-20) laid out all four flows and
gave the label's DEFs; the flows are the same on 89ac10b, whose later
commits changed records, pending reasons and CI's slots only. It passed
20 of 20 steps in 2,786 s, with a peak of 23.5 GB::

  == ci-function         pass   449 s, see build/ci/ci-function.log
  == ci-function-wide    pass   442 s, see build/ci/ci-function-wide.log
  == beat-spacing        pass    11 s, see build/ci/beat-spacing.log
  == ci-flow             pass   966 s, see build/ci/ci-flow.log
  == ci-layout-1350      pass   414 s, see build/ci/ci-layout-1350.log
  == ci-layout-compact   pass   426 s, see build/ci/ci-layout-compact.log
  == ci-layout-1500      pass   426 s, see build/ci/ci-layout-1500.log
  == ci-layout-wide      pass   342 s, see build/ci/ci-layout-wide.log
  == ci-early            pass   171 s, see build/ci/ci-early.log
  == ci-checks-wide      pass   127 s, see build/ci/ci-checks-wide.log
  DEF 1350 1ad53b5fb91e6613
  DEF compact d3bc32c414a90b67
  DEF 1500 6d91cc7970b0ec10
  DEF wide d9cdcfa404a718c1
  20 passed, 0 failed, 2786 s

The same CI on ed9039a, the last records commit with CI back on ci-20's
schedule (ci-21, a clean clone with an empty ``HOME``), passed 20 of 20
in 2,466 s with a peak of 22.4 GB and the same four DEFs.

The landing after ci-21 failed: the landing CI ended with exit 1 after
1,600 s and kept no output. This machine had 12 GB free on its disk
afterwards, and CI writes about 14 GB into ``build/`` (14.2 GB in
ci-22, free disk 67 GB before and 55 GB at the end), so a full disk is
the likely cause; it is not proven. Since 2a40821 ``.ci/run`` first runs
``scripts/ci_room.sh``, which prints the cores, memory and free disk and
fails at once with less than 20 GB free under ``build/`` or 30 GB of
memory; it was seen to fail with ``CI_DISK_GB=100000``,
``CI_MEMORY_GB=64`` and on a missing folder. CI on 2a40821 (ci-22, a
clean clone with an empty ``HOME``) passed 20 of 20 in 2,110 s with a
peak of 23.2 GB and the label's four DEFs; the flows took 752 s side by
side and the routed steps 270 to 317 s each.

CI misses its 30-minute aim. The four flows took 966 s side by side in
ci-20 (752 s in ci-22), and the four routed sign-off steps and the early
run 1,779 s one after the other (1,328 s in ci-22). A routed step reaches 22.5 GB on every core (21.4 GB on 8),
in the command's DRC tiles, its timing sessions and itself, and three
side by side were killed in ci-17, so they run one at a time.

Release 1.6
-----------

Release 1.6 is commit 1e23919, in four configurations: the
wide-memory derivative (``MEMORY=wide``), new in this release, and the
three of release 1.5. The derivative is the 1,350 MHz grade on its own
outline and pins with five wider SRAMs (wide record, ``runs/wide.rst``).
The 1,500 MHz grade's layout moved with finding 1 (speed grade record),
and the 1,350 MHz grade and the compact derivative rebuild release 1.5's
DEFs exactly (``cb4089c9cbda29cd``, ``17cc00134e69b680``), with their
synthesized netlists (SHA-256 ``14ac5759...``) and the 1,500 MHz grade's
(``6f44b646...``) equal to release 1.5's.

What changed since release 1.5:

* ``MEMORY=wide`` selects the derivative for every target, in
  ``build/wide/``, judged by ``signoff/odawara_pdcch_wide.toml`` with its
  own design file (the define ``PDCCH_WIDE_MEMORY`` and ``rtl/wide``).
  The LL store takes four REs a word, each written at edge 16 with the
  word's earlier REs from a holding register, every SRAM has its own
  clock gate, and the macros stand along the north edge (microarchitecture
  and floorplan notes, Wide-memory derivative; design review, W1, W2 and
  R1 to R9; run record ``runs/wide.rst``). ``make ll-store-unit`` tests
  the LL store alone with four planted faults.
* The other three configurations build as before: their synthesized
  netlists and the 1,350 MHz grade's and the compact derivative's DEFs
  equal release 1.5's by SHA-256.
* Findings on release 1.5: the 1,500 MHz grade's classifier clock gates
  share one buffer ahead of the tree, which brings its flow's final
  timing back to +10.00 ps and its sign-off setup slack from +5.4 to
  +9.3 ps (speed grade record); the sign-off runs of this release rebuild
  every stage from a clean clone; the derivative takes its own swap
  margins (6 ps setup, 8 ps hold floor), and the compact derivative's
  8 ps floor stands (wide record, Swap margins).
* CI runs lock, design and bench for all four configurations, the
  derivative's coverage, mutant draw, unit bench and gate check, and
  lays out the derivative's and the 1,350 MHz grade's flows side by side.
  It leaves out the compact derivative's and the 1,500 MHz grade's
  flows, because three routed sign-off steps side by side ran out of
  memory (ci-17).

Each sign-off run started from a clean clone of 4bab9bd with ``build/``
linked to an empty folder and nothing copied in, so every stage from
synthesis on was rebuilt:

.. list-table::
   :header-rows: 1

   * - run
     - command
     - time, with synthesis and layout
     - verdict
   * - signoff-17
     - ``make MEMORY=wide signoff SIGNOFF_FLAGS=--record``
     - 1,401 s
     - SIGNOFF OPEN, 27 passed, open the mutant draw; goals 4 of 4; own
       routed checks 13 of 13; DEF ``6b9ece2f2ca617ea``
   * - signoff-18
     - ``make GRADE=1500 signoff SIGNOFF_FLAGS=--record``
     - 1,586 s
     - SIGNOFF OPEN, 27 passed, open the mutant draw; goals 4 of 4; own
       routed checks 12 of 12; DEF ``45529c3cd855f35a``

The release commit 1e23919 adds the records of these runs and changes no
stage. In the same clones, taken to it, ``signoff run
signoff/odawara_pdcch_wide.toml --release`` (release-11, 18.7 minutes)
and ``signoff run signoff/odawara_pdcch_1500.toml --release``
(release-12, 18.7 minutes) judged the layouts with the release bars,
under which nothing may be open::

  release-11
  FAIL  mutants      1 of 2 items passed, 811 s
          fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent) [open: ...]
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_wide (not signed off): 28 passed; failed: mutants

::

  release-12
  FAIL  mutants      1 of 2 items passed, 840 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent) [open: ...]
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_1500 (not signed off): 28 passed; failed: mutants

The 1,350 MHz grade and the compact derivative were not judged again:
their configurations, netlists and DEFs are release 1.5's, so release-9
and release-8 stand for them.

Release 1.6 is therefore **not signed off**. ``make handoff MEMORY=wide``
and ``make handoff GRADE=1500`` in the sign-off clones pass the pin
comparison with release 1.2's table (size and 295 shapes) and both
equivalence links (EQUIVALENT). ``make views-compare MEMORY=wide
VIEWS_BEFORE=build/handoff`` compares the derivative's views with
release 1.5's 1,350 MHz views, copied into the clone's ``build/handoff``
from the release 1.5 clone (``runs/views_1.5-1350_1.6-wide_*.txt``).

CI (``.ci/run`` in a clean clone of 1e23919 with ``build/`` on an empty
cache folder, an empty ``HOME`` and only ``PATH``, ``FLOW_HOME`` and
``PYTHON_EXE`` in the environment, ci-18) passed 15 of 15 steps in
1,072 s, with the wide-memory derivative's and the 1,350 MHz grade's
flows from synthesis to GDS side by side in 607 s. Its DEFs equal the
release layouts' (``6b9ece2f2ca617ea`` and ``cb4089c9cbda29cd``)::

  == ci-function         pass   321 s, see build/ci/ci-function.log
  == ci-function-wide    pass   341 s, see build/ci/ci-function-wide.log
  == ci-units-wide       pass    52 s, see build/ci/ci-units-wide.log
  == ci-flow             pass   607 s, see build/ci/ci-flow.log
  == ci-layout-wide      pass   408 s, see build/ci/ci-layout-wide.log
  == ci-layout-1350      pass   428 s, see build/ci/ci-layout-1350.log
  == ci-checks-wide      pass   172 s, see build/ci/ci-checks-wide.log
  15 passed, 0 failed, 1072 s

The same CI on a720714, which adds the floorplan check's macro
self-tests and notes to the release (ci-19, a clean clone with an empty
``HOME``), passed 15 of 15 steps in 1,118 s, with the three macro trials
refused in ``ci-checks-wide`` and the same DEFs.

CI leaves out the compact derivative's and the 1,500 MHz grade's flows,
because three routed sign-off steps side by side ran out of memory in
ci-17. The compact derivative's DEF was rebuilt in the project's build
after this release's flow changes and equals release 1.5's
(``17cc00134e69b680``), and the 1,500 MHz grade's is the one that
signoff-18 rebuilt in its clean clone.

Release 1.5
-----------

Release 1.5 is commit e558ba8, in three configurations of release 1.4's
RTL: the compact derivative (``FOOTPRINT=compact``), the 1,350 MHz grade
and the 1,500 MHz grade, each with its own configuration
(``signoff/odawara_pdcch_compact.toml``, ``signoff/odawara_pdcch.toml``,
``signoff/odawara_pdcch_1500.toml``). The derivative is the 1,350 MHz
grade's netlist on a 213.84 x 142.56 um outline (compact record,
``runs/compact.rst``). The grades keep their outline and pins, and their
layouts moved with the findings on release 1.4 that the flow took up,
so both are judged again here.

A clean clone of bd47f05 built the three layouts side by side (compact-3,
grade-3 and speed-4, 25 minutes), with the synthesized netlists copied in
from the project's build, whose inputs were the same (the stages compare
inputs by content). The clone took the pending rows of b565ed7, which
change no stage, and ran ``make FOOTPRINT=compact signoff
SIGNOFF_FLAGS=--record`` (signoff-14, 20.8 minutes), ``make signoff
SIGNOFF_FLAGS=--record`` (signoff-15, 24.2 minutes) and ``make GRADE=1500
signoff SIGNOFF_FLAGS=--record`` (signoff-16, 23.9 minutes)::

  signoff-14
  OPEN  mutants      1 of 2 items passed, 841 s
  OPEN  goals        3 of 5 items passed, 0 s
          fail cell_area_um2: 14367 (at most 14150) [open: ...]
          fail leakage_power_mw: 1.5011 (at most 0.9309) [open: ...]
  figures: ... die_area_um2=30485 core_area_um2=28964 cell_area_um2=14367 ... power_mw=79.676 period_ns=0.741 setup_slack_ns=0.008996 hold_slack_ns=0.007548 ...
  SIGNOFF OPEN odawara_pdcch_compact (not signed off): 26 passed; open: mutants, goals; ...
  12 passed, 0 failed

  signoff-15
  OPEN  mutants      1 of 2 items passed, 934 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail leakage_power_mw: 1.4938 (at most 0.9309) [open: ...]
  figures: ... cell_area_um2=14569 ... power_mw=80.107 period_ns=0.741 setup_slack_ns=0.010116 hold_slack_ns=0.008885 ...
  SIGNOFF OPEN odawara_pdcch (not signed off): 26 passed; open: mutants, goals; ...
  12 passed, 0 failed

  signoff-16
  OPEN  mutants      1 of 2 items passed, 1016 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... cell_area_um2=14772 ... power_mw=89.291 period_ns=0.6667 setup_slack_ns=0.00542 hold_slack_ns=0.007157 ...
  SIGNOFF OPEN odawara_pdcch_1500 (not signed off): 27 passed; open: mutants; ...
  12 passed, 0 failed

Commit e558ba8 adds the rows that the three runs wrote to
``runs/signoff.csv``. The clone then took that commit and ran ``signoff
run signoff/NAME.toml --release`` for each configuration (release-8,
release-9 and release-10)::

  release-8, odawara_pdcch_compact, 17.5 minutes
  PASS  slack        42 of 42 items passed, 293 s
  FAIL  mutants      1 of 2 items passed, 716 s
  FAIL  goals        3 of 5 items passed, 0 s
          fail cell_area_um2: 14367 (at most 14150) [open: ...]
          fail leakage_power_mw: 1.5011 (at most 0.9309) [open: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_compact (not signed off): 27 passed; failed: mutants, goals; ...

  release-9, odawara_pdcch, 19.7 minutes
  PASS  slack        42 of 42 items passed, 310 s
  FAIL  mutants      1 of 2 items passed, 871 s
  FAIL  goals        3 of 4 items passed, 0 s
          fail leakage_power_mw: 1.4938 (at most 0.9309) [open: ...]
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch (not signed off): 27 passed; failed: mutants, goals; ...

  release-10, odawara_pdcch_1500, 21.1 minutes
  PASS  slack        42 of 42 items passed, 307 s
  FAIL  mutants      1 of 2 items passed, 863 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_1500 (not signed off): 28 passed; failed: mutants; ...

Release 1.5 is therefore **not signed off**. Every configuration fails on
listed rows alone: the mutant draw in all three, the leakage goal in the
derivative and the 1,350 MHz grade, and the cell-area goal in the
derivative, each with three attempts. The final DEFs are
``17cc00134e69b680``... (compact-3), ``cb4089c9cbda29cd``... (grade-3)
and ``c0d90d927effd633``... (speed-4).

In the same clone ``make FOOTPRINT=compact handoff``, ``make handoff``
and ``make GRADE=1500 handoff`` built every view of the three
configurations into their own folders, each with both links of the
equivalence chain EQUIVALENT and the pin comparison passing (``CHECK PINS
PASS: size and 295 signal pins equal the table, 295 shapes``), the
derivative against ``tests/pins/compact_1.5.txt``. ``make views-compare
FOOTPRINT=compact VIEWS_BEFORE=build/handoff`` wrote
``runs/views_1.5-1350_compact_*.txt``. The hand-offs ran with
``LAYOUT_FROZEN=1``, because the floorplan check's self-test of b565ed7
had rewritten the footprint stamp and left every stage stale by date
(fixed in da926a4, where the stamp takes the footprint's own target).
The stage databases that were rebuilt meanwhile (the floorplans and
grids, and the derivative's scan and placement stages) equal by SHA-256
those of earlier runs with the same inputs (release 1.4's for the
grades, compact-2's for the derivative). Sign-off read only the final
files, which were not rebuilt.

CI (``.ci/run`` in a clean clone of 42beb94 with ``build/`` on an empty
cache folder and an empty ``HOME``, ci-16) passed 13 of 13 steps in
1,017 s, with the derivative's and the 1,350 MHz grade's flows from
synthesis to GDS side by side in 555 s. Its DEFs equal the release
layouts' (``17cc00134e69b680``... and ``cb4089c9cbda29cd``...), so the
copied netlists of the release clone made no difference::

  == ci-function         pass   230 s, see build/ci/ci-function.log
  == ci-function-compact pass    60 s, see build/ci/ci-function-compact.log
  == ci-function-1500    pass    61 s, see build/ci/ci-function-1500.log
  == ci-flow             pass   555 s, see build/ci/ci-flow.log
  == ci-layout-compact   pass   410 s, see build/ci/ci-layout-compact.log
  == ci-layout-1350      pass   433 s, see build/ci/ci-layout-1350.log
  == ci-checks-compact   pass   178 s, see build/ci/ci-checks-compact.log
  == ci-checks-1350      pass   115 s, see build/ci/ci-checks-1350.log
  13 passed, 0 failed, 1017 s

The same CI with ``CI_LAYOUTS="compact 1350 1500"`` (ci-17, a clean clone
of 42beb94) laid out all three flows side by side in 663 s, but the
three routed sign-off steps then ran out of memory together (the routing
checks' openroad was killed, and all three ``ci-layout`` steps failed on
it) and the run took 3,309 s with 12 of 15 passed. CI therefore keeps two flows.

Release 1.4
-----------

Release 1.4 is commit b41c9ec, in two speed grades of release 1.3's RTL
on release 1.3's outline and pins: the 1,350 MHz grade, which is release
1.3's layout with the threshold swap run at the derived margins, and the
1,500 MHz grade, laid out at 666.7 ps (speed grade record,
``runs/speed_grade.rst``). Each grade has its own configuration,
``signoff/odawara_pdcch.toml`` and ``signoff/odawara_pdcch_1500.toml``.

CI (``.ci/run`` in a clean clone of cf4c0a9, empty ``HOME``, ci-14)
passed 12 of 12 steps in 1,232 s, with both grades laid out side by side
in 716 s::

  == ci-function     pass   230 s, see build/ci/ci-function.log
  == ci-function-1500 pass    53 s, see build/ci/ci-function-1500.log
  == ci-flow         pass   716 s, see build/ci/ci-flow.log
  == ci-layout       pass   492 s, see build/ci/ci-layout.log
  == ci-layout-1500  pass   492 s, see build/ci/ci-layout-1500.log
  == ci-checks-1500  pass   206 s, see build/ci/ci-checks-1500.log
  12 passed, 0 failed, 1232 s

CI on the recorded commit c5c2d79 (ci-15, same conditions) passed 12 of
12 in 1,180 s. Its DEFs equal those of the project's own build (SHA-256
``3cc123b1b98e08a3``... and ``024265f5427305c1``...).

A clean clone of a8d5fe9, with ``build/`` on an empty cache folder,
built both layouts side by side (706 s), then ran ``make signoff
SIGNOFF_FLAGS=--record`` (signoff-12, 22.7 minutes) and ``make signoff
GRADE=1500 SIGNOFF_FLAGS=--record`` (signoff-13, 21.2 minutes)::

  signoff-12
  OPEN  mutants      1 of 2 items passed, 894 s
  OPEN  goals        3 of 4 items passed, 0 s
          fail leakage_power_mw: 1.492 (at most 0.9309) [open: ...]
  figures: ... power_mw=80.245 period_ns=0.741 setup_slack_ns=0.012733 hold_slack_ns=0.008387 ...
  SIGNOFF OPEN odawara_pdcch (not signed off): 26 passed; open: mutants, goals; ...
  12 passed, 0 failed

  signoff-13
  OPEN  mutants      1 of 2 items passed, 898 s
  PASS  goals        4 of 4 items passed, 0 s
  figures: ... power_mw=89.176 period_ns=0.6667 setup_slack_ns=0.009652 hold_slack_ns=0.007861 ...
  SIGNOFF OPEN odawara_pdcch_1500 (not signed off): 27 passed; open: mutants; ...
  12 passed, 0 failed

Commit b41c9ec adds the rows that both runs wrote to ``runs/signoff.csv``
(and drops the retired ECO configuration's rows). The clone then took
that commit and ran ``signoff run signoff/odawara_pdcch.toml --release``
(release-6) and ``signoff run signoff/odawara_pdcch_1500.toml
--release`` (release-7)::

  release-6, 17.8 minutes
  PASS  slack        42 of 42 items passed, 345 s
  FAIL  mutants      1 of 2 items passed, 689 s
  PASS  power        4 of 4 items passed, 844 s
  PASS  ir           2 of 2 items passed, 1005 s
  PASS  clocks       16 of 16 items passed, 1052 s
  FAIL  goals        3 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

  release-7, 21.9 minutes
  PASS  slack        42 of 42 items passed, 357 s
  PASS  drc          3 of 3 items passed, 913 s
  FAIL  mutants      1 of 2 items passed, 961 s
  PASS  clocks       16 of 16 items passed, 1154 s
  PASS  goals        4 of 4 items passed, 0 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch_1500 (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.4 is therefore **not signed off**. The 1,500 MHz grade fails
on the mutant draw alone and the 1,350 MHz grade on the mutant draw and
its leakage goal, all listed with three attempts each. The 1,500 MHz
grade meets 666.7 ps and both of its goals.

In the same clone ``make handoff`` and ``make handoff GRADE=1500`` built
every view of both grades, 114 s each, into ``build/handoff/`` and
``build/grade_1500/handoff/``, with both links of the equivalence chain
EQUIVALENT in each and the pin comparison passing in each (``CHECK PINS
PASS: size and 295 signal pins equal the table, 295 shapes``). Their
timing views equal those of the project's build, from which ``make
views-compare`` wrote ``runs/views_1.3_1.4-1350_*.txt`` and
``runs/views_1.3_1.4-1500_*.txt``.

Release 1.3
-----------

Release 1.3 is commit da80328: a new layout with release 1.2's function,
the SRAM bank gates and the threshold swap, in the same outline and with
the same pins (power record, ``runs/power.rst``). The main configuration
``signoff/odawara_pdcch.toml`` judges it, with the power goals of the
release added to it.

The fold of release 1.2's function is commit 860c800. In a clean clone
of it, ``diff -r`` finds ``rtl/``, ``model/``, ``tb/``, ``tests/cases``
and ``tests/gen_cases.py`` equal to the patched copy that ``make
eco-src`` wrote for release 1.2 (signoff-9's clone of 06ee8c6), and
``signoff run signoff/odawara_pdcch.toml --only lock,design,bench,coverage``
passes all four (lock 3 of 3 with the locked bench, bench 13 of 13;
fold-1).

A clean clone of 041a174, with ``build/`` on an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 25.9 minutes (signoff-11). It
built the layout with the DEF of the project's own build (SHA-256
``b9f8dd50869ee03e``...), ran the sign-off command and the own checks::

  OPEN  goals        3 of 4 items passed, 0 s
          fail leakage_power_mw: 1.5041 (at most 0.9309) [open: ...]
  OPEN  mutants      1 of 2 items passed, 853 s
  figures: ... power_mw=80.381 period_ns=0.741 setup_slack_ns=0.021658 hold_slack_ns=0.008748 ...
  SIGNOFF OPEN odawara_pdcch (not signed off): 26 passed; open: mutants, goals; ...
  11 passed, 0 failed
  not signed off: only SIGNOFF PASS is

Commit da80328 adds the row that signoff-11 wrote to ``runs/signoff.csv``.
The clone then took that commit and ran ``signoff run
signoff/odawara_pdcch.toml --release`` (release-5, 20.9 minutes)::

  PASS  slack        42 of 42 items passed, 320 s
  PASS  lvs          7 of 7 items passed, 388 s
  PASS  equiv        6 of 6 items passed, 462 s
  FAIL  mutants      1 of 2 items passed, 876 s
  PASS  power        4 of 4 items passed, 882 s
  PASS  drc          3 of 3 items passed, 889 s
  PASS  ir           2 of 2 items passed, 991 s
  PASS  clocks       16 of 16 items passed, 1020 s
  PASS  record       16 of 16 items passed, 0 s
  SIGNOFF FAIL odawara_pdcch (not signed off): 27 passed; failed: mutants, goals; not applicable: frozen, antenna, rebuilt, levels, faults

Release 1.3 is therefore **not signed off**, for the mutant draw and the
leakage goal, both listed with three attempts each.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 (signoff-9, release-4)
     - release 1.3 (signoff-11, release-5)
   * - power on the workload
     - 105.25 mW
     - 80.38 mW
   * - leakage, TT
     - 1.5515 mW
     - 1.5041 mW
   * - setup slack, func SS
     - +25.2 ps
     - +21.7 ps
   * - hold slack, FF
     - +9.1 ps
     - +8.7 ps
   * - placed cells
     - 88,477
     - 88,346
   * - cell area
     - 14,627.4 um2
     - 14,580.6 um2
   * - wire length
     - 613,867 um
     - 634,665 um
   * - static IR drop
     - 1.73% (12.1 mV)
     - 1.61% (11.2 mV)
   * - synthesized cells (sign-off count)
     - 77,455 (patched copy)
     - 76,461
   * - rtl check on random cycles
     - 57 of 57,278 compare points
     - 65 of 57,281
   * - mutant draw
     - 25 of 30
     - 25 of 30

In the same clone ``make handoff`` built every view of release 1.3 in
82 s, with both links of the equivalence chain EQUIVALENT and the pin
comparison passing (``CHECK PINS PASS: size and 295 signal pins equal the
table, 295 shapes``). ``make views-compare`` against release 1.2's
hand-off folder wrote ``runs/views_1.2_1.3_slow.txt`` and
``runs/views_1.2_1.3_fast.txt``; the integration notes summarize them.

CI (``.ci/run`` in a clean clone of da80328, empty ``HOME``) passed 9 of
9 steps in 617 s::

  == ci-function  pass   204 s, see build/ci/ci-function.log
  == bench-four-state pass     6 s, see build/ci/bench-four-state.log
  == ci-flow      pass   255 s, see build/ci/ci-flow.log
  == ci-layout    pass   338 s, see build/ci/ci-layout.log
  9 passed, 0 failed, 617 s

Release 1.2
-----------

Release 1.2 is commit 06ee8c6: release 1.1's layout with the output
clamp of LLRs wired from spare cells, a metal-only change (ECO record,
``runs/eco.rst``). ``signoff/odawara_pdcch_eco.toml`` judges it, with
the locked limits, the patched RTL and netlist and a frozen table on
release 1.1's routed DEF.

A clean clone of 79157fe, with ``build/`` on an empty cache folder, ran
``make signoff SIGNOFF_FLAGS=--record`` in 43.4 minutes. It rebuilt
release 1.1's layout and the ECO on it, and ran both configurations with
the own checks of each layout::

  sign-off command, each configuration:
  signoff/odawara_pdcch.toml: SIGNOFF OPEN odawara_pdcch (not signed off): 27 passed; open: mutants; ... routed checks pass
  signoff/odawara_pdcch_eco.toml: SIGNOFF OPEN odawara_pdcch_eco (not signed off): 28 passed; open: mutants; ... routed checks pass
  not signed off: only SIGNOFF PASS is

Release 1.1's configuration gives the verdict of signoff-6 again
(signoff-8, its own checks 11 of 11), and its recorded figures did not
change. The ECO's (signoff-9, own checks 10 of 10) wrote its first row
to ``runs/signoff.csv``, which commit 06ee8c6 adds; the clone then took
that commit and ran ``signoff run signoff/odawara_pdcch_eco.toml
--release`` (release-4)::

  PASS  frozen       9 of 9 items passed, 246 s
  PASS  slack        42 of 42 items passed, 225 s
  PASS  equiv        6 of 6 items passed, 422 s
  PASS  rtl          7 of 7 items passed, 1000 s
  PASS  drc          3 of 3 items passed, 676 s
  PASS  lvs          7 of 7 items passed, 363 s
  PASS  ir           2 of 2 items passed, 757 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  mutants      1 of 2 items passed, 607 s
  PASS  record       16 of 16 items passed, 0 s
  figures: setup_slack_ns=0.025177 hold_slack_ns=0.009057 power_mw=105.25 die_area_um2=33480 bench_cycles_per_re=3
  SIGNOFF FAIL odawara_pdcch_eco (not signed off): 29 passed; failed: mutants; not applicable: antenna, rebuilt, levels, faults

The release run took 16.9 minutes. Every check passes but the mutant
draw, which ``--release`` does not take from the pending list, so release
1.2 is **not signed off**, for the mutant draw alone, as release 1.1. The
record check passes against the row that signoff-9 wrote.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (signoff-8)
     - release 1.2 (signoff-9, release-4)
   * - setup slack, func SS
     - +25.2 ps
     - +25.2 ps
   * - hold slack, FF
     - +9.1 ps
     - +9.1 ps
   * - placed cells
     - 88,477
     - 88,477, 12 spares used
   * - cells added, removed, moved, resized
     -
     - 0, 0, 0, 0
   * - nets rerouted
     -
     - 33 (goal at most 33)
   * - wire length
     - 613,520 um
     - 613,867 um
   * - static IR drop
     - 1.73% (12.1 mV)
     - 1.73% (12.1 mV)
   * - power on the workload
     - 105.24 mW
     - 105.25 mW
   * - synthesized cells (sign-off count)
     - 77,123
     - 77,455 (patched copy)
   * - rtl check on random cycles
     - 66 of 57,278 compare points
     - 57 of 57,278
   * - mutant draw
     - 25 of 30
     - 25 of 30, the same 51 mutants

In the same clone ``make handoff`` built release 1.2's views from the
ECO layout, with both links of its equivalence chain EQUIVALENT
(56 s). ``make handoff HANDOFF_RELEASE=1.1`` builds release 1.1's,
and the two LEF abstracts are identical.

CI (``.ci/run`` in a clean clone of 7eed97f, empty ``HOME``) passed 10
of 10 steps in 535 s, with the ECO stage, both links of its equivalence
chain and the frozen check in 267 s and the patched bench beside the
flow in 52 s::

  == ci-eco-function pass    52 s, see build/ci/ci-eco-function.log
  == ci-eco       pass   267 s, see build/ci/ci-eco.log
  10 passed, 0 failed, 535 s

The same in a clean clone of 54f04b8, the commit that records release
1.2, passed 10 of 10 in 573 s.

Pin access at a top was repeated on the fixed pins of release 1.1, which
release 1.2 keeps (pin-access-1, ``runs/pin_access.rst``), and ``make
pin-access`` passes on the ECO layout as well.

Release 1.1
-----------

Release 1.1 still builds from its commit. A clean clone of c8b08a3, with
``build/`` on an empty cache folder, ran ``make layout`` in 149 s
(rebuild-1.1), and its DEF has the SHA-256 of final-8
(``623903b6...2b19f0``), as does the database that ``make`` rebuilds in
the project's own checkout.

Release 1.1 is commit c8b08a3, the frozen block with fixed, ordered pins,
spare cells, the fanout limit of 32 and its own scan enable tree
(final-8). A clean clone of that commit, with ``build/`` on an empty cache
folder, ran ``make signoff SIGNOFF_FLAGS=--record`` (signoff-6, 20.8
minutes) and then ``signoff run signoff/odawara_pdcch.toml --release``
(release-3, 17.5 minutes) and ``make handoff`` (81 s). The records of the
changes are in ``runs/pins_spares.rst``.

::

  PASS  electrical   19 of 19 items passed
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  FAIL  mutants      1 of 2 items passed
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.025173 hold_slack_ns=0.009057 power_mw=105.24 die_area_um2=33480 bench_cycles_per_re=3
  SIGNOFF FAIL odawara_pdcch (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The block is not signed off, for the mutant draw alone (25 of 30 caught,
26 needed), which the whole run without ``--release`` reports as open
from ``signoff/pending`` (signoff-6). The row stays as it is under the
rule of three attempts. The record check passes against the figures that
signoff-6 wrote to ``runs/signoff.csv``.

.. list-table::
   :header-rows: 1

   * - figure
     - release-1 (1.0, final-6)
     - release-3 (1.1, final-8)
   * - setup slack, worst of func and shift at SS, TT and FF
     - +21.7 ps
     - +25.2 ps (func, SS)
   * - hold slack
     - +8.9 ps
     - +9.1 ps (func and shift, FF)
   * - placed cells without taps and fill
     - 87,712
     - 88,477, of which 968 spare and tie cells
   * - static IR drop
     - 1.71%
     - 1.73% (12.1 mV)
   * - power on the workload
     - 105.1 mW
     - 105.2 mW
   * - stage balance spread (own check)
     - 92.9 ps
     - 45.0 ps (M3 663.8 ps, M1 618.8 ps)
   * - register fanout (own check)
     - 24, 149 copies of 42 flops
     - 24, 145 copies of 39 flops
   * - largest net fanout (sign-off electrical)
     - 64, no limit set
     - 32, limit 32
   * - clock tree slew, SS / FF (own check)
     - 52.0 / 35.7 ps
     - 54.9 / 40.6 ps
   * - SLVT share
     - 10.45%
     - 9.39%
   * - pins
     - placed by the pin placer
     - fixed, in order, 0.192 um pitch
   * - spare cells
     - none
     - 880 in 88 clusters, 0.99%

``make signoff`` in the clone printed::

  routed checks on build/final/final.odb
  stage-balance    pass CHECK STAGE_BALANCE PASS
  fanout           pass CHECK FANOUT PASS
  equiv-chain      pass CHECK EQUIV PASS
  floorplan-check  pass CHECK FLOORPLAN PASS
  spare-check      pass CHECK SPARES PASS
  xcheck           pass CHECK XCHECK PASS
  gate-check       pass CHECK GATES PASS
  scan-shift       pass CHECK SCAN_SHIFT PASS
  clock-check      pass CHECK CLOCK PASS
  vt-share         pass CHECK VT_SHARE PASS
  check-selftests  pass CHECK SELFTESTS PASS
  0 failed checks are listed in signoff/pending
  11 passed, 0 failed
  sign-off command: SIGNOFF OPEN odawara_pdcch (not signed off): 27 passed; open: mutants; ... (exit 0), see build/signoff/full
  not signed off: only SIGNOFF PASS is

``make handoff`` in the same clone built the GDS, the LEF abstract with
the 295 fixed pins and seven pin openings, Liberty at SS and FF, the
netlist with the spares, the SPEF, plain SDC for both modes with the
reference pins' derated arrivals, and the stage-balance and fanout
reports, which end with both equivalence verdicts EQUIVALENT.

CI
~~

``.ci/run`` in a clean clone of commit d47e713 (the release commit with
the tool notes updated), with an empty ``HOME`` and ``build/`` empty,
passed in 543 s, against 41 minutes for the steps one after another in
release 1.0 (aa81fec). The function sign-off ran beside model, cases and
the flow, and the four routed steps side by side::

  == ci-function  pass   201 s
  == ci-model     pass     9 s
  == ci-cases     pass    11 s
  == ci-flow      pass   197 s
  == ci-layout    pass   326 s
  == ci-early     pass   161 s
  == ci-equiv     pass    46 s
  == ci-checks    pass    54 s
  8 passed, 0 failed, 543 s

ci-checks ran the ten routed checks other than the equivalence chain,
which ci-equiv ran. The mutant draw is open there, as in signoff-6.

Before the scan enable tree, commit 0a5fb64 went through the same steps
on final-7 (signoff-5: SIGNOFF OPEN, 27 passed, own checks 11 of 11;
release-2: SIGNOFF FAIL on the mutant draw alone). Its figures are in
``runs/runs.csv``. Release 1.1 replaces it because its ``scan_en`` took
1.4 ns through chains of buffers.

Release 1.0 still builds from commit 94cbbf9. A clean
clone of it ran ``make layout`` and gave the flow's figures of final-6
(setup +14.68 ps at SS, hold +8.91 ps at FF).

Release 1.0
-----------

Release 1.0 is commit 94cbbf9, the frozen block on the frozen outline
(final-6, rebuilt from that commit with the same DEF). The release run
release-1 is ``signoff run signoff/odawara_pdcch.toml --release``, whose
bars allow nothing open, and the project's own checks ran on the same
build (``make checks-routed``, ``make handoff``).

Verdict
~~~~~~~

::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 65 of 57290 compare points rest on 20000 random cycles
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.021706 hold_slack_ns=0.008883 power_mw=105.06 die_area_um2=33480 bench_cycles_per_re=3
  SIGNOFF FAIL odawara_pdcch (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The block is not signed off. The one failed check is the mutant draw,
which the whole run without ``--release`` (signoff-4) reports as open
from ``signoff/pending``. Its five survivors change no port, and three
attempts to catch a sixth missed (closure record, Clock gating and the
mutant draw). The figures equal signoff-4's, which judged the same
layout, and the record check passes against them.

Figures
~~~~~~~

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
   * - setup slack, worst of func and shift at SS, TT and FF
     - +21.7 ps (func, SS)
   * - hold slack
     - +8.9 ps (func and shift, FF)
   * - core_clk latency and skew
     - 286 ps, 30.2 ps
   * - placed cells
     - 87,712
   * - static IR drop
     - 1.71% (12.0 mV)
   * - power on the workload
     - 105.1 mW
   * - DRC markers judged, router violations
     - 0, 0
   * - bench throughput
     - 3.000 cycles per input RE

Own checks
~~~~~~~~~~

``make checks-routed`` on the release build, 9 passed, 0 failed:

::

  stage-balance    pass CHECK STAGE_BALANCE PASS
  fanout           pass CHECK FANOUT PASS
  equiv-chain      pass CHECK EQUIV PASS
  floorplan-check  pass CHECK FLOORPLAN PASS
  xcheck           pass CHECK XCHECK PASS
  gate-check       pass CHECK GATES PASS
  scan-shift       pass CHECK SCAN_SHIFT PASS
  clock-check      pass CHECK CLOCK PASS
  vt-share         pass CHECK VT_SHARE PASS

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stage balance, P1 to T2
     - slowest T2 670.8 ps, fastest M1 577.9 ps, 92.9 ps apart (limit 111)
   * - register fanout in the precompute and the array
     - at most 24 loads, 149 placement copies of 42 flops
   * - equivalence chain
     - RTL to synthesized and synthesized to final netlist, both
       EQUIVALENT (exit 0)
   * - floorplan
     - 71.4% of the core outside the keep-out after routing; outline,
       keep-out, pins, macros, channels and layers as planned
   * - four-state reset check
     - pass, with 64QAM pruned from reset and after a full CCE
   * - clock-gating rule
     - pass on four runs of the bench
   * - scan shift
     - all 16 chains shift without a mismatch
   * - clock tree, func and shift, SS and FF
     - worst slew 52.0 ps at SS and 35.7 ps at FF (limit 60 ps)
   * - SLVT share
     - 10.45% of cells

``make handoff`` built every view into ``build/handoff`` from the same
build: the GDS, the LEF abstract, Liberty at SS and FF, the netlist, the
SPEF, plain SDC for ``func`` and ``shift``, and the stage-balance and
fanout reports, the latter ending with both equivalence verdicts.

A clean clone of commit b95d590 (the same flow and constraints as the
release commit, which changes only the rule that rebuilds the GDS) ran
``make ci`` steps ci-equiv and ci-checks on top of a full ``make ci`` at
aa81fec (8 passed, 0 failed, 41 minutes), and built a DEF identical to
the release build's. Brought to the commit of this record, the same
clone ran ``make ci-flow`` (nothing to rebuild) and ``make handoff``,
which built every view and both reports in 77 s, both equivalence
verdicts EQUIVALENT. The whole sign-off command ran in the project's own
checkout, on the build that these committed files make, and not in the
clone.
