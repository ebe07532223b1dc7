Speed grade 1,500 MHz
=====================

The 1,500 MHz grade is the same RTL as the 1,350 MHz grade, synthesized
and laid out with ``core_clk`` at 666.7 ps (``make layout GRADE=1500``,
build folder ``build/grade_1500``). Uncertainty stays at 22 ps for setup
and 8 ps for hold, and the port budgets stay in picoseconds (re 300 ps,
llr 335 ps, cls 370 ps), so the block keeps 74.3 ps less of every
register-to-register period and as much less of every port path.

First layout at 666.7 ps
------------------------

Run speed-1 is the flow of release 1.3 unchanged, with only the period
set by the grade (commit 9afc2f6). Synthesis at 666.7 ps gave 74,372
cells against 76,472 at 741 ps, and its own estimate misses the clock by
120 ps (59 ps at 741 ps), with the latest path from the precompute's
pass register into a lane's second sum.

Through placement, repair and the clock tree the flow's timing at SS
reads -8.46 ps of setup slack (TNS -77.8 ps), and hold +0.95 ps at FF
ahead of the routing stages' hold repair::

  corner    setup_wns    setup_tns     hold_wns     hold_tns
  slow          -8.46       -77.79        12.02         0.00
  fast         119.49         0.00         0.95         0.00

The stage-balance check on the tree's database (estimated parasitics,
propagated clocks) gives the worst path of every stage. The stages lie
within 38.4 ps of each other, far inside the 100 ps that 15% of the
period allows:

.. list-table::
   :header-rows: 1

   * - stage
     - data path ps
     - slack ps
     - clock launch -> capture ps
     - cells L/R/SL
     - worst path
   * - P1
     - 592.1
     - +7.3
     - 300.3 -> 257.0
     - 5/0/5
     - REG buffer SRAM ``rd_out[9]`` to ``cs1_a[9]``
   * - P2
     - 603.0
     - +1.9
     - 304.8 -> 264.8
     - 4/3/1
     - ``cs1_a[16]`` to ``cs2_r0[16]``
   * - P3
     - 601.9
     - -4.0
     - 308.3 -> 265.9
     - 0/1/15
     - ``cs2_r2[7]`` to ``zir_re[29]``
   * - P4
     - 604.3
     - -1.9
     - 300.6 -> 264.6
     - 1/0/16
     - ``zir_kind[1]`` to ``term_a[15]``
   * - P5
     - 574.3
     - +4.1
     - 311.6 -> 261.2
     - 1/0/19
     - ``zsr_re[17]`` to broadcast ``gm_q[15]`` copy
   * - M1
     - 584.2
     - +23.6
     - 294.4 -> 259.1
     - 2/2/5
     - broadcast ``x1_q[41]`` copy to lane 8 ``y1_sum_q[17]``
   * - M2
     - 612.7
     - -4.5
     - 304.3 -> 258.7
     - 4/1/13
     - lane 15 ``y1_cy_q[5]`` to ``y1_q[18]``
   * - M3
     - 600.4
     - -2.7
     - 304.9 -> 258.7
     - 0/1/16
     - lane 16 ``y1_q[2]`` to ``metric[11]``
   * - T1
     - 604.9
     - -3.0
     - 298.2 -> 261.5
     - 10/0/7
     - lane 26 ``metric[19]`` to tree 1 node 6
   * - T2
     - 595.7
     - -1.3
     - 309.8 -> 266.3
     - 2/0/17
     - tree 2 node 4 to ``min[17]``

The other path classes, from ``make path-survey GRADE=1500
CHECK_LAYOUT=build/grade_1500/cts/cts.odb`` (``scripts/path_survey.tcl``)
on the same database:

.. list-table::
   :header-rows: 1

   * - paths
     - slack ps
     - clock launch -> capture ps
     - cells L/R/SL
     - worst path
   * - worst of all
     - -8.5
     - 311.9 -> 267.5
     - 0/0/23
     - classifier ``diff1_q[10]`` to LL field 2 ``field_q[13]``
   * - SRAM read
     - +7.3
     - 300.3 -> 257.0
     - 5/0/5
     - REG buffer bank 1 to ``cs1_a[9]`` (P1 above)
   * - SRAM write
     - -7.3
     - 299.4 -> 250.4
     - 7/1/2
     - output ``rd_index[4]`` to LL SRAM 3 address
   * - core clock-gate enable
     - -4.5
     - 303.3 -> 198.9
     - 4/1/9
     - input ``valid`` to estimator item queue entry 0 gate
   * - input ports
     - +26.5
     - port -> 220.1
     - 4/0/2
     - ``llr_ready`` to the ``llr_data`` gate
   * - output ports
     - -4.3
     - 301.5 -> port
     - 3/0/1
     - ``cls_margin[4]``
   * - APB to core, bounded
     - +463.5
     - (latency ignored)
     - 0/2/0
     - holding register to ``u_cfg_sync.ctx_q[151]``
   * - core to APB, bounded
     - +500.6
     - (latency ignored)
     - 0/2/0
     - ``stat_req`` to its synchronizer

The sizes of the cells on these paths, from the survey's report (the
threshold counts as L/R/SL, then the cells by drive)::

  stage P1               slack     7.3  cells 11  L/R/SL 5/0/5  x1:9 x3:1
  stage P2               slack     1.9  cells  8  L/R/SL 4/3/1  x1:8
  stage P3               slack    -4.0  cells 16  L/R/SL 0/1/15  x1:13 x2:3
  stage P4               slack    -1.9  cells 17  L/R/SL 1/0/16  x1:9 x2:6 x3:2
  stage P5               slack     4.1  cells 20  L/R/SL 1/0/19  x1:16 x2:4
  stage M1               slack    23.6  cells  9  L/R/SL 2/2/5  x1:3 x2:4 x6:1 x6f:1
  stage M2               slack    -4.5  cells 18  L/R/SL 4/1/13  x1:15 x2:3
  stage M3               slack    -2.7  cells 17  L/R/SL 0/1/16  x1:14 x2:3
  stage T1               slack    -3.0  cells 17  L/R/SL 10/0/7  x1:15 x2:2
  stage T2               slack    -1.3  cells 19  L/R/SL 2/0/17  x1:16 x2:2 x5:1
  worst overall          slack    -8.5  cells 23  L/R/SL 0/0/23  x1:11 x2:10 x4:2
  SRAM read              slack     7.3  cells 11  L/R/SL 5/0/5  x1:9 x3:1
  SRAM write             slack    -7.3  cells 11  L/R/SL 7/1/2  x1:7 x2:3
  core clock-gate enable slack    -4.5  cells 14  L/R/SL 4/1/9  x1:10 x2:3 x3:1
  input port             slack    26.5  cells 21  L/R/SL 5/12/3  x1:14 x2:4 x3:2
  output port            slack    -4.3  cells 13  L/R/SL 3/5/3  x1:5 x2:3 x3:3

After the tree, 20.62% of the cells are SLVT, 33.26% LVT and 46.12% RVT.
The tree's clock-pin slew is at most 49.2 ps at SS (mean 35.0 ps), and
150 clock gates took the stronger cell.

Three things stand out. First, the stages are balanced and each misses
by under 5 ps, so no stage is worth a pipeline change. Second, on every
stage's worst path the launching register is clocked 35 to 50 ps after
the capturing one, against the tree's skew bound of 30 ps: the worst
paths are those where the tree's spread works against them. Third, the
worst path of all is in the classifier, 23 cells deep and all SLVT, so
threshold has no more to give there.

Routed, the first layout reads -4.24 ps at SS in the flow, on one
endpoint (``llr_ready`` into ``u_output.fifo_count[1]``), and hold
+7.18 ps at FF. Sign-off's timing on it (``--only
parasitics,slack,clocks,electrical,sdc,constrained,exceptions``) fails
setup by 0.26 ps on that endpoint alone::

  fail setup/func/SS: -0.00026 ns (at least 0), llr_ready to
    u_classifier.u_output.fifo_count[1]$_DFF_P_/D; 1 of 38616 endpoints miss

The path's cells are interface cells that the threshold swap keeps, yet
the swap's own timing read +1.78 ps for it and the final stage -4.24 ps.
The swap changes the threshold of flops, whose clock pins load the tree,
so the registers' mean clock arrival moves; the port budgets count from
that mean and are fixed when the constraints are read, which the swap
did once, ahead of all swaps.

Plan
----

Each measure answers a path class above, with the gain expected before
it was run:

.. list-table::
   :header-rows: 1

   * - measure
     - answers
     - expected
   * - Repair prices slack higher in this grade (the router's area per
       period at 10 for each percent of the period, default 1.2)
     - every stage and the classifier's LL field paths. At global
       routing the router stopped setup repair 7.3 ps short of its 15 ps
       margin with "further steps gained less than they cost", with 55.8%
       of the cell area free.
     - 7 to 10 ps on the worst paths, for about 1% of cell area
   * - The threshold swap reads the constraints again before each check
     - the port paths, whose budgets count from the registers' mean
       clock arrival, which moves as flops change threshold
     - the 6 ps that ``llr_ready`` lost between the swap and the final
       stage
   * - Swap margins derived from the flow's and sign-off's timing
       (floorplan notes, Threshold swap margins): 10 ps of setup at SS
       and 9 ps of hold at FF, in both grades
     - the sign-off slack of every end that the swap touches
     - sign-off at 0 ps or more with less padding, and less leakage
   * - Not taken unless the above fall short: a tighter skew bound for
       the tree, and the clock arrival of the registers on the worst
       paths
     - the 35 to 50 ps by which the launching register follows the
       capturing one on each stage's worst path
     - up to 15 ps, against more hold buffers
   * - Not taken: logic moved between P1 and T2, or one more pipeline
       stage
     - none: the stages lie within 38.4 ps of each other, and each
       misses by under 5 ps
     - nothing that the repair price does not give, for about 1,000
       more flops
   * - Not taken: SLVT on critical paths by hand
     - the repair already uses SLVT on them (the worst path is all
       SLVT), and the swap takes it back elsewhere
     - none

No pipeline change was made, so the architecture, the specification and
the latency of 16 edges to the LL write are those of release 1.3.

Runs
----

Each run is ``make layout GRADE=1500`` from the stage that changed, and
sign-off's timing (``signoff run signoff/odawara_pdcch_1500.toml --only
parasitics,slack`` or more, with its own ``--out``) on the result.

* speed-1 (9afc2f6): release 1.3's flow at 666.7 ps, as above. Sign-off
  (timing-1) fails setup by 0.26 ps on ``llr_ready``, hold +6.5 ps at FF.
* speed-2 (aeb6530, 808806e): the repair price and the swap reading the
  constraints again, swap margins still 20 and 10 ps. Through the tree
  the flow reads +9.47 ps (from -8.46 ps), after repair at global
  routing +11.62 ps (from +2.64 ps), routed +10.98 ps, for 0.6% more
  cell area at the tree. Sign-off (timing-2) passes slack, clocks, electrical,
  sdc, constrained and exceptions: +14.6 ps setup (func SS), +7.9 ps
  hold (FF). The swap took 346 s, against 48 s when it read the
  constraints once.
* speed-3 (da38ef0): the derived swap margins of 10 and 9 ps. The swap
  takes 24,761 cells instead of 20,265 and leaves the flow at +10.00 ps.
  Sign-off's timing (timing-3): +9.7 ps setup (func SS), +7.9 ps hold (FF), all 42
  slack items passing.

The same margins on the 1,350 MHz grade change its layout after the swap
only: the swap takes 15,541 cells instead of 13,785, and sign-off's
timing falls from +21.7 to +12.7 ps of setup, with hold at +8.4 ps
(run timing-4).

Routed, worst path of every stage at SS from the stage-balance check
with the final SPEF (slack in ps, data path in ps):

.. list-table::
   :header-rows: 1

   * - stage
     - speed-1 after the tree
     - speed-1 routed
     - speed-3 routed
     - speed-3 data path
   * - P1
     - +7.3
     - +10.4
     - +10.0
     - 584.2
   * - P2
     - +1.9
     - +14.8
     - +10.3
     - 583.2
   * - P3
     - -4.0
     - +13.6
     - +10.2
     - 582.5
   * - P4
     - -1.9
     - +11.9
     - +10.2
     - 577.3
   * - P5
     - +4.1
     - +10.2
     - +10.0
     - 575.1
   * - M1
     - +23.6
     - +20.5
     - +10.6
     - 569.7
   * - M2
     - -4.5
     - +9.1
     - +10.0
     - 598.3
   * - M3
     - -2.7
     - +7.8
     - +10.0
     - 581.4
   * - T1
     - -3.0
     - +7.7
     - +10.0
     - 592.5
   * - T2
     - -1.3
     - +10.1
     - +10.0
     - 587.0

Every stage now ends at the swap's margin, because the swap spends all
slack above it on leakage. The stage spread is 28.6 ps, against the
100 ps limit. The other classes on speed-3 (``scripts/path_survey.tcl``,
final SPEF): SRAM read +10.0 ps, SRAM write +10.7 ps, core clock-gate
enables +12.0 ps, input ports +23.4 ps (``llr_ready``, from +0.3 ps in
speed-1), output ports +43.5 ps, and the bounded APB crossings +440.5 ps
and +510.7 ps. The worst path of all is a lane's M3 path at +10.0 ps,
launched 47 ps after its capture register is clocked, so the tree's
spread stays the largest single term on the critical paths.

Sign-off
--------

``make signoff SIGNOFF_FLAGS=--record`` and ``make signoff GRADE=1500
SIGNOFF_FLAGS=--record``, one after the other in a clean clone of commit
a8d5fe9 (both layouts built side by side first, 706 s), judged both
grades:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.3 (signoff-11)
     - 1,350 MHz (signoff-12)
     - 1,500 MHz (signoff-13)
   * - period
     - 741 ps
     - 741 ps
     - 666.7 ps
   * - worst setup, func SS
     - +21.7 ps
     - +12.7 ps
     - +9.7 ps
   * - worst hold, FF
     - +8.7 ps
     - +8.4 ps
     - +7.9 ps
   * - power_mw, TT
     - 80.38
     - 80.24
     - 89.18 (goal at most 94.7)
   * - leakage_power_mw, TT
     - 1.504
     - 1.492 (goal at most 0.9309, open)
     - 1.570 (goal at most 1.75)
   * - SLVT share (own check)
     - 5.20%
     - 4.18%
     - 10.65%
   * - cell area
     - 14,580.6 um2
     - 14,580.6 um2
     - 14,791.2 um2
   * - placed cells
     - 88,335
     - 88,335
     - 89,305
   * - synthesized cells (sign-off's count)
     - 76,461
     - 76,461
     - 74,361
   * - utilization after routing
     - 70.3%
     - 70.3%
     - 71.0%
   * - static IR drop, worst rail
     - 1.61%
     - 1.60%
     - 1.80%
   * - verdict
     - SIGNOFF OPEN: mutants, leakage
     - SIGNOFF OPEN: mutants, leakage
     - SIGNOFF OPEN: mutants

Every own routed check passes in both grades (12 of 12). The 1,500 MHz
grade's mutant draw is the 1,350 MHz grade's, mutant for mutant: the
same 51 mutants with the same verdicts, 25 of 30 caught, though a
different bench run catches some of them first at 667 ps.

The clock of the faster grade met on the second attempt, so the
three-attempt rule did not come into play. What is left in it: 9.7 ps
of setup at sign-off, the swap's margin of 10 ps less the difference
between the flow's timing and sign-off's. Every stage's worst path
ends at that margin (table above), so a change that needs more slack
anywhere must be made ahead of the swap.

Release 1.6: margin lost in release 1.5
---------------------------------------

Release 1.5 left the grade with +5.4 ps of setup at sign-off (signoff-16)
against +9.7 ps in release 1.4, and the flow's final timing read -0.35 ps
at ``u_classifier.u_llr.g_field[1].field_q[8]``, because repair on global
routes had stopped at +0.9 ps against its 15 ps aim. Release 1.5 changed
three things that reach this grade: the scan-enable root buffer, the
library order of the two-corner sessions, and the hold floor. We reverted
each alone, from the first stage that it reaches, with the thread count
pinned at 4 (at which the flow rebuilds release 1.5's cts, groute and
droute DEFs exactly).

.. list-table:: Flow timing (ps); the end is diff1_q[9] into g_field[1].field_q[8]
   :header-rows: 1

   * - run
     - change
     - cts
     - groute, before and after repair
     - swap input
     - final setup SS, hold FF
     - end: launch - capture, shared-path credit, slack
   * - release 1.4
     - b41c9ec
     - 9.47
     - 6.74, 11.62
     - 10.97
     - 10.00, 6.67
     - 34.9, 24.0, 10.0
   * - release 1.5
     - speed-4
     - 2.81
     - -0.97, 0.90
     - -0.36
     - -0.35, 8.98
     - 41.1, 14.9, -0.3
   * - eA
     - scan-enable root reverted, from place
     - 4.01
     - 5.07, 11.88
     - 10.58
     - 10.00, 8.18
     - 42.0, 23.6, 10.0
   * - eB
     - library order reverted, from cts
     - 6.67
     - 4.20, 9.09
     - 6.50
     - 6.52, 8.20
     - 40.7, 16.0, 6.5
   * - eC
     - hold floor 9 ps and routed hold repair to 3 ps, from droute
     - as 1.5
     - as 1.5
     - -0.36
     - -0.35, 8.98
     - DEF equal to release 1.5's
   * - speed-5
     - the fix below, from cts
     - 0.08
     - 5.23, 15.66
     - 14.57
     - 10.00, 10.29
     - 34.8, 22.7, 10.0

The data path of the end is 593.6 ps in release 1.5 against 597.7 ps in
release 1.4, all SLVT with nothing left to size, so the loss is in the
clock. Launch sits behind ``u_gate_c1`` and capture behind the
``g_field`` gates. In release 1.4, eA and speed-5 their clock paths share
the tree down to its third level (about 196 ps); in release 1.5 and eB
they part after the second (114 to 117 ps). That costs 9.1 ps of
reconvergence credit and 6.2 ps more launch than capture, about 15 ps,
which repair could not win back on global routes (18 cells resized) or
after routing (2 cells), and which the swap, which only slows cells, kept.

* The scan-enable root is the trigger but not the mechanism. The extra
  buffer moved 74,713 of 85,860 cells by a median of 0.32 um, the clock
  gates themselves stay within 0.3 um, and the tree builder's split by
  place then fell between them. The split follows the placement with
  either library order (release 1.5 and eB against release 1.4 and eA).
* The library order changes the tree on one placement (1,242 against
  1,155 clock buffers), by the linked views and not by which file is read
  first (a cts-only trial read an SS file first with the RVT cells linked
  at FF and built release 1.5's tree), but not the split.
* The hold floor does not reach this layout: droute's hold repair never
  ran in release 1.5, and eC gives release 1.5's DEFs.

The fix takes the split out of the builder's hands. In this grade the
clock pins of the 15 gates of the classifier's LLR and decision stages
hang on one ``BUFx6f`` at their centre, placed and fixed ahead of the
tree (``shared_clock_units`` in the settings, ``flow/cts.tcl``), which
the tree then balances as one sink. The paths keep the common path down
to that buffer (about 170 ps) whatever the split, and 22.7 ps of credit.
Applied to eA's placement as well, the fix gave +13.57 ps at the swap's
input and +10.00 ps at the end. The 1,350 MHz grade and the compact
derivative build no shared branch, and their DEFs equal release 1.5's.

The fix costs area: one end lay 0.011 ps under the 8 ps floor after
routing, hold repair on extracted wires ran, and it padded 1,780 hold
buffers at ends that met the margin (speed-5: 91,017 cells, 14,912.1 um2
against 89,273 and 14,771.5 um2). A trial with hold repair padding
nothing in this grade, as in the compact derivative, ended at +10.00 ps
setup and +8.15 ps hold with 266 um2 less, but it is a second change to
the grade and was not taken.

``make GRADE=1500 signoff SIGNOFF_FLAGS=--record`` in a clean clone of
4bab9bd (signoff-18, nothing copied in, 1,586 s with synthesis and
layout) rebuilt the synthesized netlist of release 1.5 exactly (SHA-256
6f44b646...) and the DEF of speed-5, and ends SIGNOFF OPEN with the
mutant draw alone open, 27 passed, own routed checks 12 of 12:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.5 (signoff-16)
     - release 1.6 (signoff-18)
   * - worst setup, func SS
     - +5.4 ps
     - +9.3 ps
   * - worst hold, func FF
     - +7.2 ps
     - +9.9 ps
   * - power_mw, leakage_power_mw
     - 89.29, 1.573
     - 88.91, 1.555
   * - cell area, placed cells
     - 14,771.5 um2, 89,273
     - 14,912.1 um2, 91,017
   * - SLVT share
     - 11.32%
     - 9.91%
   * - static IR drop, worst rail
     - 1.84%
     - 1.80%

Both goals hold (at most 94.7 mW and 1.75 mW). The grade has 4.0 ps more
setup and 2.7 ps more hold than in release 1.5 for 141 um2 and 1,744
cells more, most of them the hold buffers above.

Release 1.7: hold padding taken out
-----------------------------------

The fix of release 1.6 left 1,780 padded hold buffers in the grade. From
release 1.7 on, hold repair pads no end that meets the margin in this
grade either (``HOLD_PADDING`` off, as in the compact and wide-memory
derivatives), which is release 1.6's trial. speed-6 is speed-5 with this
alone (commit 55b05f3, same netlist ``6f44b646...``). It reproduced the
trial's flow figures exactly (+10.00 ps setup, +8.15 ps hold at FF), and
``make hold-trace`` gives the buffers by group of ends:

.. list-table::
   :header-rows: 1

   * - group
     - speed-5
     - speed-6
     - speed-6 worst hold, FF
   * - SRAM inputs
     - 547
     - 520
     - +13.5 ps
   * - scan
     - 6,322
     - 3,173
     - +8.8 ps
   * - other
     - 603
     - 358
     - +9.8 ps
   * - all
     - 7,472
     - 4,051
     - +8.8 ps

Sign-off's slack, electrical, power, IR and clock groups on speed-6
(``signoff run signoff/odawara_pdcch_1500.toml -j 7 --only
placement,macros,grid,routing,slack,electrical,power,ir,clocks``, all
nine passed):

.. list-table::
   :header-rows: 1

   * - figure
     - speed-5 (signoff-18)
     - speed-6
   * - worst setup, func SS
     - +9.27 ps
     - +8.30 ps
   * - worst hold, func FF
     - +9.93 ps
     - +7.28 ps
   * - power_mw, leakage_power_mw
     - 88.91, 1.555
     - 88.36, 1.555
   * - cell area, placed cells
     - 14,912.1 um2, 91,017
     - 14,645.3 um2, 87,634
   * - static IR drop, worst rail
     - 1.80%
     - 1.79%

Sign-off's hold at FF is 0.87 ps under the flow's, and every end meets
it in every mode and corner, so nothing speaks against the saving and we
took it: 266.8 um2 and 3,383 cells less. The setup slack is 1 ps less,
since the tree and the routes moved with the buffers. The release
layout adds the scan-enable change of release 1.7 on top (compact
record, Scan-enable slew).
