Wide-memory derivative run record
=================================

The wide-memory derivative (``odawara_pdcch_wide``) is the 1,350 MHz
grade with its eleven 256x64 SRAMs replaced by three 256x128, one 256x64
and one 256x256, on the grade's outline, keep-out and pins. Its purpose
is leakage, and every leakage and SRAM power figure below is an estimate:
the kit's fakeram views have one typical corner and leak 128.9 uW each
whatever their size, where a real compiler's leakage grows with the bits.
The plan is in the microarchitecture and floorplan notes (sections
Wide-memory derivative) and its reviews in the design review (W1, W2,
R1 to R9). This record holds the runs that decided something.

.. image:: congestion_wide_1.png
   :width: 100%

The picture is the router's use of every gcell at global routing on the
first layout, wide-1, drawn by ``make picture-congestion`` (rebuilt from
commit abb633d). Red is 100%, including the 25% reserve, and the SRAMs
and the keep-out read full because their layers are blocked. The band
below the macros is open across the core, and the hottest areas lie
below the REG buffer pair and below the LL macros, where the precompute
and the classifier meet the array. ``congestion_wide.png`` is the same
map of wide-3, the release layout, and ``place_wide.png`` and
``route_wide.png`` its placement and routing.

Plan
----

* Memories: the REG buffer in one 256x128 a bank, the estimate store in
  a 256x128 and a 256x64, the LL store in one 256x256 with four REs a
  word and a 192-bit holding register in three gated slots. Every RE is
  still written at edge 16, and the latency check asserts it at the
  macro's write (review W2).
* The derivative's own design file adds the define ``PDCCH_WIDE_MEMORY``
  and the files of ``rtl/wide``; the grades' synthesized netlists stay
  byte-identical to release 1.5's (SHA-256 14ac5759... for the 1,350 MHz
  grade and the compact derivative, 6f44b646... for the 1,500 MHz grade).
* All five macros along the north edge, so that the band where release
  1.5 ran its horizontal layers at 65.4% of the router's capacity stays
  open below y = 62.88 um across the core, and no macro within 28 um of a
  fixed pin span.
* Start at 63% +- 1 on the grade's outline; the derivative's own swap
  margins before its release layout; goals of at most 0.9309 mW of
  leakage and 80.3 mW of power.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - what it showed
   * - wide-1
     - first layout (commit abb633d): the LL store in two 256x128 with two
       REs a word and a 64-bit holding register, all macros north; beside
       it the same design with the estimate store at the south edge
     - global routing after repair +19.05 ps (north) and +19.58 ps
       (south), 17 and 15 gcell edges into the reserve; north routed clean
       with +10.00 ps setup and +9.25 ps hold in the flow; sign-off's
       slack and electrical groups passed (+10.0 ps, +9.5 ps), but its
       power and IR runs stopped: the locked limits give the 256x256 an
       IR power, and sign-off stops on a row whose macro the layout
       lacks
   * - wide-2
     - the LL store in one 256x256 (commit 093ab7e)
     - start 63.35% planned, 63.21% read by the floorplan check (which
       failed on the unequal partners CE0 and CE1, review R1); 2 gcell
       edges into the reserve; flow +10.01 ps setup, +10.95 ps hold, 0
       DRC; sign-off's power, IR, slack and electrical groups: 77.57 mW,
       0.707 mW of leakage, 1.74% IR drop, +9.68 ps setup, +10.72 ps
       hold; its swap margins gave 6 ps setup and an 8 ps hold floor
   * - wide-3
     - the review's fixes (holding register slots not loaded at RE 53,
       floorplan check and script, unit bench) and the derivative's own
       swap margins, from a clean clone of 4bab9bd
     - the release layout: start 63.69%, 5 gcell edges into the reserve,
       0 DRC, flow +6.00 ps setup and +8.57 ps hold; signoff-17 below

The first layout decided the LL store's organization. With two 256x128
it met timing with the grade's margins, but sign-off could give it no
power, IR or leakage figure, so we moved to the 256x256, which the plan
allowed and which leaks 0.128 mW less. Its 525-pin edge routed clean in
every later run.

The estimate store at the south edge cut the precompute's region from
both sides in the placement picture, and both arrangements reached
global routing alike, so the plan kept the open south strip. The synthesis
of wide-3 gave 76,484 cells against 75,301 for wide-2 from a change of one
gate enable, within the spread that the synthesis gives between runs of
near-identical RTL.

Swap margins
------------

``make swap-margin`` on wide-2 against its own sign-off timing:

::

  setup at SS: 39034 ends in every timing, 6740 within 60 ps of the flow's worst
    total (flow - signoff)                     2.32     0.35    -1.34    -8.21   -56.83
  hold at FF: 38768 ends in every timing, 32279 within 60 ps of the flow's worst
    total (flow - signoff)                     5.19     3.78     2.81     0.54   -14.90
    within 60 ps of sign-off's worst instead: 32346 ends, largest total 6.47

With the allowances of the floorplan notes (3.5 ps setup, 0.7 ps hold),
the derivative's swap keeps 6 ps of setup at SS and an 8 ps hold floor
(review finding F3). On wide-3, sign-off reads +8.56 ps of setup against
the flow's +6.00 ps and +8.29 ps of hold against +8.57 ps.

The compact derivative's 8 ps floor stands. Its measure on compact-3 gave
7.72 ps near sign-off's worst hold, 8.4 ps with the 0.7 ps allowance,
which the rule rounds to 9 ps. The allowance covers a lower floor letting
more cells swap, but 7.72 ps was measured on the layout that the 8 ps
floor itself had swapped, so no further swap is made, and every end that
the swap held at 8 ps in the flow holds at least 0.28 ps at sign-off.
Sign-off read +7.5 ps with every end met (signoff-14). Its DEF is release
1.5's, rebuilt exactly in this release, so no new compact layout was
made, and the next one would take 9 ps.

Sign-off
--------

``make MEMORY=wide signoff SIGNOFF_FLAGS=--record`` in a clean clone of
4bab9bd, with an empty build folder and nothing copied in (signoff-17),
took 1,401 s, synthesis and layout included:

::

  PASS  slack        42 of 42 items passed, 216 s
  PASS  power        4 of 4 items passed, 646 s
  PASS  ir           2 of 2 items passed, 736 s
  OPEN  mutants      1 of 2 items passed, 744 s
        fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
  PASS  goals        4 of 4 items passed, 0 s
  SIGNOFF OPEN odawara_pdcch_wide (not signed off): 27 passed; open: mutants
  13 passed, 0 failed

.. list-table:: The derivative against the 1,350 MHz grade
   :header-rows: 1

   * - figure
     - 1,350 MHz grade (signoff-15)
     - wide-memory derivative (signoff-17)
   * - SRAMs
     - 11 x 256x64, 7,724.6 um2
     - 3 x 256x128, 1 x 256x64, 1 x 256x256, 7,708.7 um2
   * - die, core
     - 224.64 x 149.04 um, 220.32 x 144.72 um
     - the same
   * - utilization, start and routed
     - 63.54%, 70.3%
     - 63.69%, 70.8%
   * - global routing, routed DRC
     - 22 gcell edges into the reserve, 0 over capacity; 0
     - 5 gcell edges into the reserve, 0 over capacity; 0
   * - worst setup, hold
     - +10.1 ps func SS, +8.9 ps func FF
     - +8.56 ps func SS, +8.29 ps func FF
   * - power_mw
     - 80.11
     - 77.80
   * - leakage_power_mw (SRAMs + standard cells)
     - 1.494 (1.418 + 0.076)
     - 0.740 (0.644 + 0.095)
   * - cell area, placed cells
     - 14,568.6 um2, 88,021
     - 14,735.0 um2, 89,392
   * - SLVT share
     - 4.50%
     - 5.15%
   * - IR drop VDD, VSS
     - 1.63%, 1.66%
     - 1.58%, 1.58%
   * - stage spread P1 to T2
     - 33.9 ps (P4 667.2 ps, P5 633.3 ps)
     - 35.2 ps (T1 675.8 ps, M1 640.6 ps)
   * - worst clock slew SS, FF
     - 55.1 ps, 37.7 ps
     - 47.6 ps, 38.9 ps
   * - scan enable, latest SE pin and largest SE slew at SS
     - 393.9 ps, 143.1 ps
     - 386.1 ps, 139.3 ps
   * - spares
     - 880 (1.00%)
     - 880 (0.98%)

Both goals are met: leakage 0.740 mW against at most 0.9309 mW and power
77.80 mW against at most 80.3 mW. The 1,350 MHz grade's figures are
release 1.5's (signoff-15), whose DEF this release rebuilds exactly. The
mutant draw on the derivative's RTL catches 24 of 30, and its row in
``signoff/pending`` gives the six survivors: the grade's four, and two of
the derivative that no input reaches.

Cell area by class
------------------

``make area-breakdown`` and ``make area-stages`` on both routed layouts
(release 1.5's grade and wide-3), the classes that moved:

.. list-table::
   :header-rows: 1

   * - class
     - grade (um2)
     - derivative (um2)
     - change
   * - scan flops
     - 6,818.50 (18,644)
     - 6,869.28 (18,836)
     - +50.8, the 192 flops of the holding register
   * - hold buffers
     - 339.55 (4,283)
     - 398.46 (5,015)
     - +58.9
   * - repair buffers
     - 305.67
     - 333.24
     - +27.6
   * - logic, classifier
     - 433.78
     - 454.15
     - +20.4, the word select of the LL write
   * - logic, joint metric array
     - 3,773.45
     - 3,763.35
     - -10.1
   * - clock tree buffers and inverters
     - 193.59 (1,200)
     - 203.61 (1,239)
     - +10.0
   * - cell area
     - 14,568.55 (88,021)
     - 14,735.04 (89,392)
     - +166.5

.. list-table:: Cell area by stage (um2)
   :header-rows: 1

   * - stage
     - place
     - cts
     - groute
     - droute to final
   * - grade
     - 13,980.14
     - 14,441.81
     - 14,568.55
     - 14,568.55
   * - derivative
     - 14,090.42
     - 14,596.32
     - 14,735.04
     - 14,735.04
   * - hold buffers, grade
     - 0.00
     - 203.27
     - 339.55
     - 339.55
   * - hold buffers, derivative
     - 0.07
     - 259.38
     - 398.46
     - 398.46

The hold buffers grow behind the tree and on global routes. The SRAMs'
inputs ask for 50 ps of hold at every corner, and the derivative has 754
of them on five pin edges against the grade's 814 on eleven. We have not
traced the extra buffers end by end.

Power and leakage
-----------------

``make power-breakdown`` on signoff-17 and on signoff-15 (power record):

.. list-table::
   :header-rows: 1

   * - part
     - grade (mW)
     - derivative (mW)
   * - SRAMs, Liberty (internal, switching, leakage)
     - 7.14
     - 4.43
   * - SRAMs, macro_mw of the limits
     - 22.00
     - 22.00
   * - standard cells
     - 50.97
     - 51.37
   * - power_mw
     - 80.11
     - 77.80
   * - leakage, SRAMs
     - 1.418
     - 0.644
   * - leakage, standard cells
     - 0.076
     - 0.095
   * - leakage_power_mw
     - 1.494
     - 0.740

The SRAMs' clock and access energy falls with the macro count, because
each kit view charges the same energy a clocked edge or access whatever
its width. The standard cells leak 0.019 mW more, with 642 more SLVT
cells and the holding register.

Hold buffers
------------

Release 1.6's layout (wide-3) had 5,015 hold buffers against 4,283 in
the 1,350 MHz grade. ``make hold-trace`` follows every hold buffer to the
ends it feeds and counts it in the group of most of its ends, with the
hold slack at FF (func mode, routed SPEF). "bare" is the worst slack of a
route with every hold buffer on it taken out, "padding" counts buffers
whose routes keep the 8 ps floor bare, and "spare" the buffers that no
route needs to keep it:

.. list-table::
   :header-rows: 1

   * - group
     - grade-3 buffers
     - wide-3 buffers
     - wide-3 spare
     - wide-3 bare
     - wide-4 buffers
     - wide-4 worst, FF
   * - SRAM inputs
     - 543
     - 1,071
     - 430
     - -49.8 ps
     - 771
     - +10.7 ps
   * - LL holding register
     - 0
     - 6
     - 5
     - +5.7 ps
     - 1
     - +43.9 ps
   * - scan
     - 3,319
     - 3,513
     - 1,934
     - -31.4 ps
     - 2,008
     - +8.7 ps
   * - other
     - 421
     - 425
     - 218
     - -13.6 ps
     - 361
     - +11.9 ps
   * - all
     - 4,283
     - 5,015
     - 2,587
     - -49.8 ps
     - 3,141
     - +8.7 ps

Of the 732 more buffers, 528 sit at SRAM inputs, and about 350 of them
are needed. The 256x256's write data takes 533 buffers against 123 on
the grade's four LL macros, since all 256 bits run from the LLR field
flops through the word select into ``wd_in``, and the macro asks for
50 ps of hold plus the 8 ps uncertainty (bare -49.8 ps against
-26.2 ps). The estimate store's write data adds 142 needed buffers. The
rest is padding at ends that meet the floor, 257 of it on scan hops of
the classifier and the DMRS estimator, and spare buffers at ``u_input``
whose ends follow the port budgets.

The derivative's flow now takes the compact derivative's rule: hold
repair pads no end that meets the margin (``HOLD_PADDING`` off), and the
spare hold buffers that global routing shows are taken out
(``flow/hold_recovery.tcl``, 154 of 3,281 there). wide-4 is wide-3 with
this alone (commit 3f71c1a, same netlist ``db5d1eb1...``):

.. list-table::
   :header-rows: 1

   * - figure
     - wide-3 (signoff-17)
     - wide-4
   * - hold buffers
     - 5,015
     - 3,141
   * - placed cells
     - 89,392
     - 87,518
   * - cell area
     - 14,735.0 um2
     - 14,587.0 um2
   * - leakage_power_mw
     - 0.740
     - 0.716
   * - power_mw
     - 77.80
     - 77.43
   * - setup slack, func SS
     - +8.56 ps
     - +7.58 ps
   * - hold slack, func FF
     - +8.29 ps
     - +7.75 ps
   * - gcell edges into the reserve, routed DRC
     - 5, 0
     - 2, 0

wide-4's figures come from ``signoff run signoff/odawara_pdcch_wide.toml
-j 7 --only placement,macros,grid,routing,slack,electrical,power,ir,clocks``
on its layout (all nine groups passed, IR drop 1.58%). Its remaining
684 padded buffers were needed on the estimates on which hold repair
ran, before routing. The release layout adds the scan-enable change of
release 1.7 on top (compact record, Scan-enable slew).

Not checked
-----------

* Release 1.6 gave the beat spacing of the LLR output as an estimate.
  ``make beat-spacing`` now measures it (integration notes, Wide-memory
  derivative): 71 cycles for the 54 beats of a CCE with another behind it,
  against 58 in the 1,350 MHz grade.
* The pin access of the 256x256's 525-pin edge rests on the router's
  clean routes and sign-off's routing and DRC groups, not on a separate
  trial.
