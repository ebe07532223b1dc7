Fixed pins, spare cells and the fanout limit
============================================

These runs take the frozen block from release 1.0 (final-6) to the
layout of release 1.1 (final-7). The RTL and the outline did not
change. Three things did, each named in ``runs/runs.csv``:

* every signal pin is placed by the floorplan stage at a computed,
  fixed position, in interface order with each bus in index order;
* 88 clusters of spare cells are added after global placement;
* both modes set ``set_max_fanout 32``, which synthesis, repair and the
  tree builder follow.

Figures marked "flow" come from the flow's own extraction
(``build/final/timing.txt``, setup at SS and hold at FF) and placement
figures from the placement stage's estimate with ideal clocks. The others
come from sign-off. Each trial is one build with 8 threads, which repeats
exactly.

Synthesis
---------

The fanout limit is in ``constraints/func.sdc``, which synthesis reads,
so the netlist was synthesized again (synth-2). It buffers the nets over
32 loads and grows from 76,485 to 77,134 cells, with the same 18,648
registers. The equivalence chain proves it against the RTL as before.

Placement trials
----------------

We judged each change at placement and then carried each trial through
the whole flow, which takes about two minutes here. The placement
estimate moved in both directions by more than the changes could
explain, and its worst path in place-8 is a carry chain inside one lane
(``u_metric_array.g_lane[9].u_lane.metric[49]``), full adders and AO21
cells with 0.5 to 2.3 fF per net, which the repair after the tree with its
20 ps margin recovers. The routed figures decide.

.. list-table::
   :header-rows: 1

   * - run
     - pins
     - netlist
     - spares
     - setup at placement
     - setup / hold, final (flow)
   * - final-6 (release 1.0)
     - pin placer
     - synth-1
     - none
     - +8.6 ps
     - +14.7 / +8.9 ps
   * - trial-pins
     - fixed, ordered
     - synth-1
     - none
     - +5.9 ps
     - not routed
   * - trial-spares
     - pin placer
     - synth-1
     - 88 clusters
     - +8.1 ps
     - not routed
   * - trial-fanout
     - fixed, ordered
     - synth-2
     - none
     - -0.4 ps
     - +19.9 / +9.3 ps
   * - place-8, final-7
     - fixed, ordered
     - synth-2
     - 88 clusters
     - -18.9 ps
     - +22.2 / +9.0 ps

The spares take 968 cells and 118 um2, 0.4% of the core. At placement the
spare-only trial lost 0.5 ps against release 1.0, and with the other two
changes the routed layout gained 2.3 ps of setup over trial-fanout. The
fixed pins spread the west interfaces over 49.2 um, where the pin placer
had packed them into 23.7 um, and the input registers follow them.

Final-7
-------

Global routing reports no edge short of tracks. Its last overflow pass
uses part of the per-layer reserve on 7 gcell edges, against 5 in
final-6. Detailed routing ends with no violation. The flow's limit
report (``build/final/limits.txt``) lists no slew, capacitance or fanout
violator, and the largest fanout is 32, on clock leaves and logic alike.

.. list-table::
   :header-rows: 1

   * - figure
     - final-6
     - final-7
   * - setup, flow, SS
     - +14.7 ps
     - +22.2 ps
   * - hold, flow, FF
     - +8.9 ps
     - +9.0 ps
   * - worst register clock pin slew, SS
     - 52.0 ps
     - 42.5 ps
   * - nets over 32 loads (clock / logic)
     - 187 / 161
     - 0 / 0
   * - utilization after routing
     - 70%
     - 70%

The placement stage reports the repair of the last fanout violations::

   [INFO RSZ-0035] Found 10 fanout violations.
   [INFO RSZ-0038] Inserted 111 buffers in 98 nets.

and a warning that the 88 spare tie cells each hold more pins than the
tie repair would leave on one cell (22 each)::

   [WARNING RSZ-9918] 88 constant output(s), such as spare_c01_r00_0_tie/L,
   hold too many pins or too much wire and were left so.

Those nets carry a constant, stay under the fanout limit and pass the
electrical check, so they were left as they are.

Sign-off on final-7
-------------------

A partial run (timing, equiv, placement, rtl, structure, crossings) on
final-7 in the project's checkout passed every check it ran: setup
+26.4 ps, hold +8.4 ps, electrical 19 of 19 items with the fanout limit
judged, structure with the open spare outputs, equiv with the spare
flops in the final netlist only. The whole run is signoff-5 below.

Signoff-5 and release-2 on final-7
----------------------------------

``make signoff SIGNOFF_FLAGS=--record`` from a clean clone of commit
0a5fb64, with ``build/`` on an empty cache folder, rebuilt the layout
(a DEF identical to the checkout's final-7) and ran the whole command and
the own checks in 17.5 minutes::

   SIGNOFF OPEN odawara_pdcch (not signed off): 27 passed; open: mutants
   11 passed, 0 failed
   sign-off command: SIGNOFF OPEN ... (exit 0), see build/signoff/full
   not signed off: only SIGNOFF PASS is

Setup +26.4 ps (func, SS), hold +8.4 ps (FF), IR drop 1.55% (10.9 mV),
power 104.95 mW. The release run on the same clone (release-2) ended
SIGNOFF FAIL with 28 checks passed and only the mutant draw failed.

Scan enable
-----------

Reading the integration figures of final-7 showed that ``scan_en`` now
reached its last scan pin 1,442 ps after the port at SS, against 366 ps
in release 1.0 (final-6, measured the same way). The path ran through two
hold buffers and 15 buffers and inverters named ``rebuffer*``, with up to 160 ps of
slew::

    2    3.4   23.2    7.2  515.0 ^ scan_en (in)
    1    0.5   10.6   30.1  545.1 ^ hold9550/Y (BUFx2_ASAP7_75t_R)
    1    0.6   13.5   32.4  577.5 ^ hold9551/Y (BUFx4_ASAP7_75t_R)
    7    9.8   79.7   56.4  633.9 ^ rebuffer8388/Y (BUFx2_ASAP7_75t_R)
    3   13.1   87.2   64.2  698.1 v rebuffer3565/Y (INVx2_ASAP7_75t_R)
   ...
   20   22.7  121.5  109.9 1944.2 ^ rebuffer6691/Y (BUFx3_ASAP7_75t_R)

No mode times a change of ``scan_en``, because both hold it by case
analysis, so nothing held the depth of its buffering once the fanout
limit made repair split its 19,000 loads. Sign-off passed on it, and a
10 ns shift period leaves room, but such a tree is not one to hand over.

.. list-table::
   :header-rows: 1

   * - trial
     - scan_en, port to last SE pin at SS
     - setup / hold, final (flow)
   * - final-7
     - 1,442 ps
     - +22.2 / +9.0 ps
   * - setup cut from scan_en at placement
     - 1,823 ps
     - +18.0 / +9.9 ps
   * - own tree after global placement
     - 1,379 ps, repair chains below the leaves
     - +18.6 / +7.2 ps
   * - own tree, dont_touch, built once the copies exist (final-8)
     - 425.5 ps
     - +18.2 / +9.5 ps

Cutting the setup check at placement made the chains longer, so the
chains came from buffering for fanout and slew, not from timing repair.
A tree built right after global placement kept the synthesized and
placement buffers below its leaves, which repair then strung into chains
again, and broadcast copies made later all joined one leaf (122 loads).
The placement stage now keeps the ``scan_en`` net dont_touch from global
placement until the copies exist, removes every buffer and inverter
behind it (31), and builds a tree by median splits into groups of at
most 24 pins: 1,024 ``BUFx4f`` leaves, 64 ``BUFx8`` and 4 ``BUFx12f``,
all dont_touch (``flow/scan_enable_tree.tcl``). Two slew buffers that
repair puts on the port net lead to the four top buffers::

    1    8.5   43.2   15.8  532.6 ^ scan_en (in)
    3   21.7  116.9   85.5  618.1 ^ load_slew6256/Y (BUFx3_ASAP7_75t_R)
    2   17.8  100.3   96.6  714.7 ^ load_slew6257/Y (BUFx3_ASAP7_75t_R)
   16   57.2   74.4   63.4  778.1 ^ scan_en_tree_l2_3/Y (BUFx12f_ASAP7_75t_L)
   16   21.6   45.7   75.2  853.3 ^ scan_en_tree_l1_59/Y (BUFx8_ASAP7_75t_L)
   19   33.6  109.7   72.3  925.6 ^ scan_en_tree_l0_947/Y (BUFx4f_ASAP7_75t_L)
              117.9   16.7  942.3 ^ u_metric_array.g_stage[4].u_gate.u_icg/SE

Setup by the flow's extraction moved from +22.2 to +18.2 ps with the new
placement, within the spread that placement changes have given here.
The own routed checks pass on the trial (11 of 11).

Final-8 and signoff-6
---------------------

Commit c8b08a3 builds final-8, and a clean clone gave a DEF identical to
the trial's. ``make signoff SIGNOFF_FLAGS=--record`` there took
20.8 minutes::

   PASS  electrical   19 of 19 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   OPEN  mutants      1 of 2 items passed
           fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
   SIGNOFF OPEN odawara_pdcch (not signed off): 27 passed; open: mutants
   11 passed, 0 failed
   sign-off command: SIGNOFF OPEN ... (exit 0), see build/signoff/full
   not signed off: only SIGNOFF PASS is

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-4 (final-6)
     - signoff-5 (final-7)
     - signoff-6 (final-8)
   * - setup, func, SS
     - +21.7 ps
     - +26.4 ps
     - +25.2 ps
   * - hold, FF
     - +8.9 ps
     - +8.4 ps
     - +9.1 ps
   * - static IR drop
     - 1.71%
     - 1.55%
     - 1.73%
   * - power on the workload
     - 105.1 mW
     - 104.95 mW
     - 105.24 mW
   * - placed cells (without taps and fill)
     - 87,712
     - 88,023
     - 88,477
   * - stage balance spread (own check)
     - 92.9 ps
     - 60.3 ps
     - 45.0 ps
   * - worst clock tree pin slew, SS / FF (own check)
     - 52.0 / 35.7 ps
     - 54.1 / 46.8 ps
     - 54.9 / 40.6 ps
   * - scan_en, port to last SE pin, SS
     - 366 ps
     - 1,442 ps
     - 425.5 ps

The own checks on final-8 report 880 spares (0.99% of the placed
cells), the farthest row point 21.1 um from a cluster, 22.0 spares per
tile over the metric array and the classifier against 8.8 elsewhere,
295 pins in order, 16 complete chains with the 88 spare flops off them,
and 9.39% SLVT cells.
