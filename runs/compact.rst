Compact derivative run record
=============================

The compact derivative (``odawara_pdcch_compact``) lays out the 1,350 MHz
grade's netlist (76,461 cells, 18,648 registers) on a 213.84 x 142.56 um
die, 91.05% of the grade's. The plan is in the floorplan notes (section
Compact derivative) and its review in the design review (D1 to D8). This
record holds the runs that decided something, the area recovery and the
findings on release 1.4 that the flow took up in the same release.

.. image:: congestion_compact_1.png
   :width: 100%

The picture is the router's use of every gcell at global routing on the
first layout, compact-1, drawn by ``make picture-congestion`` (openroad
routes the stage's placement again with the flow's layers and reserve).
Red is 100%, including the 25% reserve, and the SRAMs and the keep-out
read full because their layers are blocked. The hot area lies between
the LL pairs and the array. ``congestion_compact.png`` is the same map
of compact-3, the release layout, and ``place_compact.png`` and
``route_compact.png`` its placement and routing.

Runs
----

.. list-table::
   :header-rows: 1

   * - run
     - what changed
     - what it showed
   * - compact-1
     - the first layout: outline at the 70% start, estimate store turned
       against the keep-out, LL pairs back to back as in the grade,
       density 0.80 with routability-driven placement, the scan-enable
       root and the library order of the findings in an early form
     - routes clean (0 DRC), setup +10.00 ps and hold +9.13 ps in the
       flow, 14,571.5 um2; but placement's worst spot asks 118% at the
       top of LL2 with 73 tracks over 115% and 1% of the die over 100%
   * - compact-2
     - LL pairs face to face (review D5), hold repair without padding,
       hold buffer recovery on global routes, ``BUFx2`` scan-enable
       leaves, and a hold margin of 8 ps behind the tree and on global
       routes
     - placement peaks at 115% with 8 tracks over 115%; stopped at the
       swap, because 8 ps on global routes leaves about 6.7 ps after the
       routed extraction, under the swap's floor of 8 ps
   * - compact-3
     - compact-2 with the hold margins derived in the floorplan notes
       (10 ps behind the tree and on global routes, 8 ps on extracted
       wires), from a clean clone of bd47f05
     - the release layout: 3 gcell edges over the reserve, 0 DRC,
       setup +10.00 ps and hold +8.19 ps in the flow, 14,366.8 um2

The first layout ran from a snapshot of the working tree, whose library
reading was the early form of ``read_corner_libraries``. Its figures are
kept for the floorplan's effect and were not signed off.

First layout
------------

Placement of compact-1 read a minimum feasible density of 0.741 (0.744
planned), and global placement ended at 13,703 um2 (+2.05% in timing
repair, +2.03% in the grade). The global router's first routes
overflowed 11,981 tracks on 6,126 gcell edges (9,067 on 4,553 in the
grade), and its iterations took that to none over the layers' capacity,
with 15 gcell edges into the 25% reserve, as many as release 1.4.

.. list-table:: Routing demand at global routing, from ``make route-demand``
   :header-rows: 1

   * - region
     - release 1.4, H use / H gcells over 100%
     - compact-1
     - compact-3
   * - array column
     - 63.0% / 4
     - 63.3% / 11
     - 64.2% / 4
   * - band between the SRAM rows
     - 65.3% / 14
     - 68.6% / 16
     - 67.2% / 9
   * - array within the band
     - 70.9% / 4
     - 70.1% / 10
     - 69.7% / 4
   * - north, RB3 to LL0
     - 55.3% / 0
     - 56.8% / 0
     - 58.5% / 0
   * - core
     - 60.4% / 16
     - 63.1% / 21
     - 62.0% / 9

The scaled estimate of the plan (75 to 84% in the array within the band,
480 to 2,500 gcells over) did not come true, because the turned estimate
store and the density target spread the array over the rows that the
corners gave up. The hot spot stayed where release 1.4 had it, at the
LL pair corners. The review traced it to the LL write bus, which all four
LL SRAMs share and which had to reach both outer faces of each back to
back pair. Standing face to face, the pairs take it in one channel, and
placement's worst spot fell from 118% with 73 tracks over 115% (compact-1)
to 115% with 8 (compact-2 and compact-3), against 116% with 29 in release
1.4. The lanes no longer spill into a channel behind the pairs.

Area recovery
-------------

Release 1.4's 1,350 MHz layout holds 14,580.6 um2 of cells (signoff-12,
``make area-breakdown``, whose total equals sign-off's ``cell_area_um2``,
which counts every standard cell with the spares and tie cells and leaves
out taps, fill and the SRAMs). The goal is 14,150 um2, 430.6 um2 less.

.. list-table:: Cell area by class (um2), final layouts
   :header-rows: 1

   * - cell class
     - release 1.4, 1,350 MHz
     - 1.5, 1,350 MHz (grade-3)
     - compact-1
     - compact-3
   * - logic, all units
     - 6,490.8
     - 6,494.4
     - 6,539.0
     - 6,503.3
   * - scan flops
     - 6,815.2
     - 6,818.5
     - 6,814.8
     - 6,838.0
   * - clock tree buffers and inverters
     - 197.0
     - 193.6
     - 193.7
     - 190.2
   * - clock gates
     - 75.8
     - 75.8
     - 75.8
     - 75.8
   * - broadcast clones
     - 64.3
     - 64.4
     - 62.6
     - 63.8
   * - scan-enable tree
     - 131.7
     - 132.0
     - 132.0
     - 87.2
   * - repair buffers
     - 298.5
     - 305.7
     - 258.5
     - 281.9
   * - hold buffers
     - 362.1
     - 339.6
     - 350.8
     - 181.2
   * - port buffers, spares, tie cells and other flops
     - 145.2
     - 144.7
     - 144.5
     - 145.4
   * - cell area
     - 14,580.6
     - 14,568.6
     - 14,571.5
     - 14,366.8

The scan flops (47%) and the logic (45%) are the netlist's and stay.
Of the 4,657 hold buffers in release 1.4, 4,051 sit on scan hops between
neighbouring flops. The router's hold repair also pads ends that already
meet the margin, for coupling and variation: on compact-1's global-route
database it added 1,190 buffers at 1,775 such ends. The
flow's hold margins are derived from the routed difference to sign-off,
so that padding bought nothing that the margins do not already hold.

.. list-table:: Measures, expected and measured
   :header-rows: 1

   * - measure
     - expected
     - measured
     - kept
   * - hold repair without padding at ends that meet the margin
       (``HOLD_PADDING = off``), and removal of hold buffers whose output
       keeps the margin and a 2 ps guard without them, on global routes
       (``flow/hold_recovery.tcl``)
     - about 160 um2 at the 10 ps margin (surplus counted end by end on
       release 1.4)
     - hold buffers 2,317 against 4,657, 181.2 against 362.1 um2; the
       recovery took out 343 buffers (25.4 um2) on compact-3, the rest
       never went in
     - yes
   * - ``BUFx2`` scan-enable leaves in place of ``BUFx4f``
     - 44.8 um2
     - 44.5 um2 (87.2 against 131.7 um2)
     - yes
   * - power recovery in repair at global routing
       (``repair_timing -recover_power 100``), trial on compact-2's
       global-route database
     - about 30 um2 of downsizing
     - 8 um2, for a setup slack that fell from 18.8 to 7.9 ps
     - no
   * - downsizing every cell with 40 ps over the 15 ps setup margin to
       the smallest size of its function and threshold that keeps the
       margin at its outputs, trial on compact-3's global-route database
     - at most about 100 um2 outside the clock tree (262.6 um2 of all
       cells lie above their smallest size, 105 um2 of it in the tree)
     - 103.0 um2, but setup fell from 18.1 to 9.9 ps and hold to
       -0.1 ps, with 93 slew and 25 capacitance misses; repairing them
       gave back all but 29 um2
     - no
   * - a lower hold margin on global routes (8 ps, compact-2)
     - about 40 um2
     - 1,780 hold buffers against 2,317; below the derived margin
     - no

Both trials ran in the router on copies of the global-route databases,
with the flow's two-corner session and ``estimate_parasitics
-global_routing``, and changed no committed stage. The derivative ends
at 14,366.8 um2, 213.7 um2 (1.5%) below the grade and 216.8 um2 over the
goal. That is three attempts, so the goal stays open in the pending list
with this figure. What is left lies in the netlist and the clock tree.

.. list-table:: Timing by stage in the flow (setup at SS / hold at FF, ps)
   :header-rows: 1

   * - stage
     - release 1.4, 1,350 MHz
     - compact-1
     - compact-3
   * - placement (setup, ideal clocks)
     - +8.69
     - +6.86
     - +7.00
   * - clock tree
     - +7.59 / +10.00
     - +23.99 / +10.01
     - +21.95 / +10.00
   * - global routing, after repair
     - +19.09 / +10.01
     - +19.94 / +10.06
     - +18.98 / +10.01
   * - final
     - +10.00 / +9.13
     - +10.00 / +9.13
     - +10.00 / +8.19

Sign-off
--------

``make FOOTPRINT=compact signoff SIGNOFF_FLAGS=--record`` in a clean clone
of b565ed7 (signoff-14, 20.8 minutes) ended SIGNOFF OPEN, 26 checks
passed, with the mutant draw, the leakage goal and the cell-area goal
open, all three listed, and the own routed checks 12 of 12.

.. list-table::
   :header-rows: 1

   * - figure
     - compact-3 (signoff-14)
     - 1,350 MHz, release 1.4 (signoff-12)
   * - die, core
     - 213.84 x 142.56 um (30,485.0 um2), 209.52 x 138.24 um
     - 224.64 x 149.04 um (33,480.3 um2), 220.32 x 144.72 um
   * - utilization at the start, after routing
     - 70.03%, 76.7%
     - 63.54%, 70.3%
   * - global route, detailed route
     - 0 tracks over capacity, 3 gcell edges into the reserve; 0 DRC
     - 0 over capacity, 15 edges into the reserve; 0 DRC
   * - worst setup, hold
     - +9.0 ps (func SS), +7.5 ps (func FF)
     - +12.7 ps (func SS), +8.4 ps (func FF)
   * - power_mw, leakage_power_mw
     - 79.68, 1.501 mW
     - 80.24, 1.492 mW
   * - cell area, placed cells
     - 14,366.8 um2, 85,476
     - 14,580.6 um2, 88,335
   * - SLVT share
     - 6.28%
     - 4.18%
   * - static IR drop, VDD and VSS
     - 1.77% and 1.71%
     - 1.60%
   * - stage balance
     - 44.8 ps spread (T1 678.5 ps, M1 633.7 ps)
     - 46.2 ps spread
   * - clock slew, SS and FF
     - 50.0 ps, 34.3 ps
     - 52.4 ps, 39.3 ps
   * - scan-enable tree, latest arrival and slew at SS
     - 343.5 ps, 225.4 ps
     - 539.3 ps, 135.0 ps
   * - spares
     - 880 (1.03%), all free
     - 880 (1.00%)

The mutant draw holds the same 51 mutants with the same verdicts as the
1,350 MHz grade's (the two ``mutants.csv`` files compared), 25 of 30
caught. The path survey (``make path-survey``) finds the worst SRAM read
at +10.1 ps (RB2 into P1) and the worst SRAM write at +10.9 ps (into LL2
from the LL writer), so the paths that the plan expected to lengthen
close with the swap's margin like every stage.

The swap margins measured on compact-3 (``make swap-margin`` against
signoff-14, review D8) give a worst setup difference of 2.95 ps and a
worst hold difference of 6.67 ps near the flow's worst and 7.72 ps near
sign-off's worst, at an SRAM input (CE2 ``wd_in[60]``: flow 25.5 ps,
sign-off 18.8 ps). With the 0.7 ps allowance that is 8.4 ps, so by the
rule of the floorplan notes the derivative's hold floor would be 9 ps
where the flow uses 8 ps. Sign-off's worst hold is +7.5 ps with every end
met, so the release keeps this layout, and the next layout of the
derivative should take the floor of 9 ps.

Findings on release 1.4
-----------------------

* Scan-enable repair buffers. The two ``BUFx2`` on the ``scan_en`` port
  net came from the last ``repair_design`` of placement, for slew: the
  tree had stopped at four top ``BUFx12f`` wired to the port, whose drive
  saw 41.8 fF of wire and 356 ps at the far tops against 320 ps. The port
  now drives one root ``BUFx12f`` at the centre of the pin and the top
  buffers, and repair leaves the port net alone. The routed scan-enable
  check measures the tree in every configuration (table in the sign-off
  section).
* FF views read through the SS cells. The session part of the flow's
  FF hold difference came only from the unconditional group of the RVT
  XOR2 and XNOR2 cells, which the SS file lacks and the timer dropped.
  Every two-corner session now reads that file at FF first (floorplan
  notes, Cell libraries), the swap's hold floor follows from ``make
  swap-margin`` at 8 ps, and hold repair on extracted wires runs to that
  floor. The grades' layouts move with it and are judged again in this
  release.
* Clock skew on the worst paths (``make path-skew``). The 35 to 50 ps by
  which the launching register is clocked after the capturing one is
  the derates' pessimism on the unshared clock path, not skew that the
  tree builds. On compact-3, over the 3,566 setup ends within 20 ps of
  their stage's worst, launch less capture is 42.4 ps as timed, 22.7 ps
  after the common-path credit and 1.9 ps with the derates removed. Each
  stage's worst setup and hold path:

  .. list-table::
     :header-rows: 1

     * - stage
       - setup: slack, L-C, net, tree
       - hold: slack, L-C, net, tree
     * - P1
       - 10.1, 46.8, 36.9, 7.3
       - 9.8, -30.6, -22.1, -8.0
     * - P2
       - 10.3, 39.4, 29.5, -0.2
       - 11.3, -28.3, -17.3, -6.9
     * - P3
       - 10.5, 38.8, 18.4, -2.3
       - 10.6, -25.4, -14.4, -2.9
     * - P4
       - 10.9, 30.2, 3.6, -9.9
       - 11.6, -31.3, -25.7, -8.6
     * - P5
       - 10.2, 40.6, 30.7, 1.4
       - 9.8, -25.4, -19.7, -2.9
     * - M1
       - 10.2, 38.8, 28.8, -1.0
       - 8.6, -36.6, -31.0, -14.2
     * - M2
       - 10.1, 45.1, 17.9, 3.5
       - 8.2, -23.0, -4.3, -0.7
     * - M3
       - 10.0, 58.1, 31.5, 17.1
       - 9.4, -22.5, -6.4, 0.4
     * - T1
       - 10.2, 25.6, -1.0, -15.3
       - 9.9, -23.2, -11.6, -0.6
     * - T2
       - 10.1, 45.7, 35.8, 3.6
       - 9.7, -24.3, -15.8, -1.2

  L-C is the launching register's clock arrival less the capturing
  one's as timed (ps), net is what slack sees after the common-path
  credit, and tree is L-C with the derates removed. A tighter skew aim
  (30 to 15 ps) would gain about 1 ps on the mean and up to 7 ps at a few
  ends, since the tree's own skew is already near zero there. Sharing
  the tree down to the gate inputs of consecutive stages would gain
  about 8 ps on the mean, with no hold buffers, but the gates' clock
  inputs then sit 100 ps apart in height and the balancing must move
  below them. We leave the tree as it is, because every stage closes
  with its 10 ps margin and the derivative has no clock to gain.
* One figure, two values. The README quoted the grade's power as
  80.25 mW and the records 80.24 mW for the same run (80.245 mW). Every
  power figure is now given to two decimals as the records round it,
  80.24 mW (signoff-12).

Scan-enable slew
----------------

Release 1.6 gave the derivative 225.4 ps of slew at its worst SE pin at
SS, against 110.8 to 143.1 ps in the other configurations (limit
320 ps). ``make scan-enable-leaves`` reports every leaf with its loads,
routed wire and capacitance. On every layout the slew follows the load
capacitance with under 1 ps rms of residual, so two causes stack:

* The leaf cell. A ``BUFx2`` gives 128.2 ps into the median leaf's
  21.5 fF at SS, where the grades' ``BUFx4f`` give 67.1 ps, so the
  derivative's median leaf reads 133.7 ps against 70.3 ps. This is the
  derivative's area choice (44.5 um2, Area recovery above).
* Far loads, in all four configurations alike. The median leaf has 12 to
  13 um of route, but the worst one of the derivative had 109.1 um and
  16.7 fF of wire. Of the 25 worst leaves, 19 had clock gates among their
  loads that the tree builder moved after the enable tree was built
  (238 of the 272 gates move more than 5 um from placement to the tree
  stage, up to 73.5 um), and 6 came from a median split by pin count that
  put a few pins across an SRAM into a group of the channel beside it.

The tree was at fault in the second case. A load farther than 20 um
from its leaf now moves to the nearest leaf that has fewer than 20 loads,
once the tree is built and again after clock tree synthesis (commit
ac646ca). Leaves keep their cells. A trial from the derivative's scan
stage, whose unchanged rerun gave release 1.6's database byte for byte:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.6 (compact-3)
     - trial with the move
   * - worst SE slew, SS
     - 225.4 ps
     - 164.1 ps
   * - leaves over 160 ps
     - 22
     - 1
   * - longest leaf route, most leaf wire
     - 109.1 um, 16.7 fF
     - 44.0 um, 7.6 fF
   * - loads moved, at placement and after the tree
     - none
     - 9 and 67
   * - latest SE arrival, SS
     - 343.5 ps
     - 352.5 ps
   * - minimum period, DRC
     - 731.00 ps, 0
     - 731.00 ps, 0

The 1,350 MHz grade's trial went from 143.1 to 88.9 ps with 100 loads
moved. What remains in the derivative is the ``BUFx2`` drive, within the
limit, so the leaves stay ``BUFx2`` (``BUFx4f`` would give about 88 ps
for 44.8 um2 more, an estimate from the same extraction). The release
layouts of all four configurations carry the change and were judged
again in release 1.7.

The grades
----------

Both grades build as before, with ``GRADE`` alone, in ``build/`` and
``build/grade_1500/``, and their floorplan, grid and scan stages equal
release 1.4's by SHA-256. Their final DEFs do not: ``cb4089c9cbda29cd``
(1,350 MHz, grade-3) against ``3cc123b1b98e08a3``, and
``c0d90d927effd633`` (1,500 MHz, speed-4) against ``024265f5427305c1``.
Placement differs from the first global placement on, because the
scan-enable tree has its root buffer and repair no longer buffers the
port net, and the tree and routing stages also repair with the FF views
linked for the RVT SIMPLE cells and hold on extracted wires to the 8 ps
floor. Both were judged again (signoff-15 and signoff-16). The 1,500 MHz
grade came out with +5.4 ps of setup slack at sign-off against +9.7 ps,
and the flow reads one classifier end at -0.35 ps, because its repair on
global routes reached only +0.9 ps against its 15 ps aim (speed-4).

Not run or not checked
----------------------

* The demand projection of the plan was not run as a layout, and the
  first layout replaced it.
* The trials of the area table changed no stage and were not routed or
  signed off.
