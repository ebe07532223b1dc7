Closure on the frozen outline
=============================

These records take the frozen block from final-3 to the closing run,
class by class. Each run is named in ``runs/runs.csv``. Figures marked
"flow" come from the flow's own extraction (``build/final/timing.txt``,
setup at SS and hold at FF). The others come from sign-off. The RTL did
not change.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - what changed
   * - final-3
     - 06dc020
     - rebuild from the frozen outline, the starting point
   * - final-4
     - 5491fce
     - clock-path transition limit, estimates from the extraction rules,
       tree aim 40 ps, SLVT end flops, repair margins
   * - final-5
     - e742f0c
     - supply grid with M7 to M9 at 10.8 um and SRAM M5 straps
   * - final-6
     - e43e668
     - SRAM clock pins left on the register tree
   * - signoff-3
     - e742f0c
     - whole sign-off run on final-5 (``make signoff``)
   * - signoff-4
     - e43e668
     - whole sign-off run on final-6, with ``--record``

Records and outline
-------------------

runs/signoff.csv (signoff-2) gave a die of 34,292.2 um2 and a core of
32,677.9 um2. That is a 226.80 x 151.20 um die with a 222.48 x 146.88 um
core, laid out before the outline was frozen, and not the frozen
224.64 x 149.04 um (33,480.3 um2) that runs/runs.csv and the README gave
for final-2. So final-2 and final-3 did not share a die, which explains
why their layouts differed. The rows of runs/runs.csv are corrected:
final-2 now gives its real core, and the rows whose core was never
recorded (place-1, place-2, the density trials, final-1 and signoff-1)
say so in place of the frozen die that they had been given.

The locked limits now carry the outline as a goal (``die_area_um2`` at
most 33,481 um2), and the project has the new copy. Sign-off measured
33,480.3 um2 on final-5 (goals pass). The settings' comment (62.7%) gave
the utilization that the trial netlist planned at the freeze, and the
README's 62.1% came from final-2's larger die. On the frozen outline the
frozen netlist plans 63.8% of the core outside the keep-out at the
floorplan (``OUTLINE planned utilization`` in the floorplan log), and
after routing the cells fill 71.2% of it (floorplan check, signoff-3).

Clock slew
----------

The own clock check on final-3 read:

::

  slow: CHECK CLOCK FAIL: 153 clock pins above 60.0 ps slew at slow, worst 85.8 ps at u_metric_array.g_lane[14].u_lane.u_gate_m1.u_icg/CLK
  fast: CHECK CLOCK FAIL: 21 clock pins above 60.0 ps slew at fast, worst 79.4 ps at u_metric_array.g_lane[14].u_lane.u_gate_m1.u_icg/CLK

The worst pins were not the outputs of the lane gates but their inputs.
An upper tree net such as ``clknet_leaf_5_core_clk`` ran from one
BUFx24 to 13 lane gates and 5 leaf buffers spread over 65 um. Its driver
switched in 53 ps, and the routed wire, with its coupling, took the far
loads to 72 to 86 ps. The tree had been built to 55 ps on estimates that
used the platform's clock wire values, which leave the coupling out, so
routing added about 25 ps where the tree could not see it. Sign-off's
clocks check passed, because the constraints set no clock-path limit.

The fix puts ``set_max_transition 60 -clock_path`` into both modes'
constraints, so that sign-off's electrical check and the tree work to
it, and makes the estimates follow the extraction rules
(``set_extraction_rules_file``). The tree now aims at 40 ps, which gives
more levels and shorter upper nets (1,102 core_clk buffers in final-6
against 880 in final-3). The own
check runs in both modes at both corners. A trial with the extraction
rules and a 45 ps aim alone still left 68.7 ps at the SRAM clock buffers
(not committed). In final-6 the SRAM clock pins stay on the register
tree (see below).

.. list-table::
   :header-rows: 1

   * - figure (own check, routed)
     - final-3
     - final-4
     - final-6
   * - worst clock slew, SS
     - 85.8 ps
     - 53.9 ps
     - 52.0 ps
   * - worst clock slew, FF
     - 79.4 ps
     - 47.0 ps
     - 35.7 ps
   * - pins over 60 ps, SS and FF
     - 153 and 21
     - none
     - none
   * - core_clk arrival spread over all clock pins, SS
     - 49.6 ps
     - 41.0 ps
     - 31.3 ps

The arrival spread counts every register and SRAM clock pin. In final-5
it read 89.6 ps: the hand-made SRAM clock buffers, placed beside the
nearest leaf, left two LL SRAMs 45 ps late and two REG buffer SRAMs
40 ps early, because the far SRAMs lay up to 72 um from any leaf. This
router's tree builder balances SRAM clock pins with the registers when
they stay on the net, so final-6 leaves them there, and the spread falls
to 31.3 ps.

Setup margin
------------

final-3 met setup by +3.6 ps (flow). The worst paths were logic: the
classifier's class minima, the tree minima and the lane sums, mostly
ending on RVT flops. After the tree, every flop that ends a path with
under 30 ps of slack now takes the SLVT cell of its size, and repair
keeps 20, 15 and 10 ps in hand at the tree, at global route and after
detailed route. The flops swapped were 1,704 in final-4, 374 in final-5
and 765 in final-6, as each placement left more or fewer near paths.

.. list-table::
   :header-rows: 1

   * - figure
     - final-3
     - final-4
     - final-5
     - final-6
   * - setup at SS, flow
     - +3.6 ps
     - +17.6 ps
     - +11.7 ps
     - +14.7 ps
   * - hold at FF, flow
     - +4.4 ps
     - +9.1 ps
     - +9.1 ps
     - +8.9 ps
   * - setup, sign-off (worst mode and corner)
     - not run
     - not run
     - +22.0 ps (signoff-3)
     - +21.7 ps (signoff-4)
   * - hold, sign-off
     - not run
     - not run
     - +9.1 ps (signoff-3)
     - +8.9 ps (signoff-4)
   * - SLVT share of cells
     - 10.4%
     - 10.5%
     - 9.9%
     - 10.5%

IR drop
-------

Sign-off's ir check on final-3 (``--only ir``) failed:

::

  FAIL  ir           1 of 2 items passed, 832 s
          fail drop/VDD: 3.9086 % (at most 3), 27.4 mV at clkbuf_sram_3 (208.062, 44.01)

The drop map (``scripts/ir_map.py`` on sign-off's ir folder, the largest
drop in each 10 um square, in mV, north at the top) showed two causes.
On the frozen die the VDD pins at a 21.6 um pitch ended 18 um short of
the east edge, where the LL SRAMs and their clock buffers read 20 to
27 mV, and the metric array's centre, the densest logic, read 17 to
20 mV through M6 and M7 straps 21.6 um apart:

::

  VDD, final-3       x: 0 ......................... 220
    140   8  11   0   0   0  10  15   0   0   0   7   6   6   6   6   7  11  12   0   0  22  20  16
     70   4   4   4   3   5   7   9  10  10  10  14  14  17  17  19  20  20  19  17  17  18  20  20
     40   3   3   4   5   6   8   8   8   9   9  10  10  13  15  15  15  16  16  17  17  27  25  20

No signal routes on M8 and M9, so their straps, and M7's, now run at
10.8 um, which also puts a pin within 7 um of every edge. M7 gives up
about a tenth of its tracks. Each SRAM, which draws about 6 mW through
its M4 bars, gets eight M5 straps a net at 2.16 um in place of the
core's two. The worst drop then lies in the metric array's centre, at
about 11 mV, and the SRAMs read 6 mV or less:

::

  VDD, final-5       x: 0 ......................... 220
    140   4  10   0   0   0   2   2   0   0   0   2   3   3   2   3   3   4   5   0   0   6   6   3
     70   2   3   2   3   3   3   4   5   5   5   6   8   8   9  11  11  11  10   7   7   7   8   8
     40   2   2   1   2   3   4   4   4   4   4   4   5   6   8   9   8   9  10   6   4   7   6   6

.. list-table::
   :header-rows: 1

   * - figure
     - final-3
     - final-5 (signoff-3)
     - final-6 (signoff-4)
   * - static IR drop, worst net
     - 3.91% (27.4 mV, VDD)
     - 1.59% (11.1 mV, VSS)
     - 1.71% (12.0 mV, VSS)
   * - M9 pin shapes a net
     - 10
     - 20
     - 20
   * - power on the workload
     - not read
     - 104.3 mW
     - 105.1 mW
   * - gcell edges over the adjusted capacity, global route
     - 5
     - 6 (none over the physical tracks)
     - 6 (none over the physical tracks)

Clock gating and the mutant draw
--------------------------------

Three survivors of the mutant draw hold a clock gate open or leave one
shut during reset. The specification now states when each gated group's
clock runs: only at an edge where the group takes a value that is used,
never for idle cycles, marker slots, lanes that a pass leaves idle,
pruned classes or queue entries not written, and open during reset.

A check of that rule in the top-level bench, at the gates, fails
sign-off's design check (``fail bench/inside: ... dut.u_metric_array``),
because the sign-off bench may not reach inside the design. The same
check as an extra bench does not build on the flattened RTL that the
mutant check uses. So it stands as a project check, ``make gate-check``
(tests/gating), part of the routed checks. It passes on four runs of the
bench, fails with 1,032 faults when array stage 0 is held open
(``+gate_selftest``), and in scratch copies of the RTL it shows each of
the three gate mutants (23 cycles with entry 2's gate shut in reset,
8,808 extra pulses of the precompute copy, 1,032 of array stage 0). The
draw stays at 25 of 30, against 26, and stays listed. Survivor 1 was
misdescribed: it leaves estimate-queue entry 2 unloaded during reset,
and the entry is always written before it is read. The other two
survivors need bundle code 3, which the APB refuses, or a pass-0 input of
lane 18, which pass 0 does not clock. The throughput figure is now the
steady-state rate at the output, 3.000 cycles per input RE.

Whole sign-off runs
-------------------

signoff-3 (``make signoff`` on final-5) ended:

::

  SIGNOFF FAIL odawara_pdcch (not signed off): 27 passed; failed: record; open: mutants
  fail bench_cycles_per_re: 3, recorded as 2.926 (within 0.0585)
  fail die_area_um2: 33480, recorded as 34292 (within 686)

The record check failed only because runs/signoff.csv still held
signoff-2's figures of the larger die. signoff-4 records the figures
again.

signoff-4 (``signoff run signoff/odawara_pdcch.toml --record`` on
final-6) ended:

::

  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  ir           2 of 2 items passed
          note: static, with ideal supplies: VDD over its 20 pin shapes on M9; VSS over its 20 pin shapes on M9
  OPEN  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 65 of 57290 compare points rest on 20000 random cycles
  figures: setup_slack_ns=0.021706 hold_slack_ns=0.008883 power_mw=105.06 die_area_um2=33480
  SIGNOFF OPEN odawara_pdcch (not signed off): 27 passed; open: mutants

The own routed checks on final-6 (``make checks-routed``) pass, 8 of 8:

.. list-table::
   :header-rows: 1

   * - check
     - final-6
   * - stage balance, P1 to T2
     - 92.9 ps spread (T2 670.8 ps, M1 577.9 ps) against 111 ps
   * - register fanout after cloning
     - at most 24 loads
   * - floorplan, utilization outside the keep-out
     - 71.4% after routing, outline, pins, macros, channels, layers
   * - four-state reset check, both variants (64QAM pruned from reset, and
       after a full CCE)
     - pass
   * - clock-gating rule
     - pass, four runs
   * - scan shift, 16 chains
     - pass, no mismatch
   * - clock tree, both modes, SS and FF
     - worst slew 52.0 ps (SS) and 35.7 ps (FF), none over 60 ps
   * - SLVT share
     - 10.45% of cells

Nothing failed besides the mutant draw. The equivalence chain was not
yet part of these checks on final-6; it was run on final-6 by itself
(below).

Equivalence
-----------

``make equiv`` on final-3 ended with no answer (exit 2) after its
1,800 s budget: the checker found no partner for the placement copies of
the broadcast registers. The copies have no reset, like their sources,
and the checker tracks constant reset values only, so with the final
netlist as candidate it cannot show that the reset leaves each copy
equal to its source. Runs in modes replace and reset, with the copies
mapped to their sources as hints, proved all 76,312 step goals and
still ended with no answer after 630 to 710 s.

The chain now runs the other way round in its second link. The final
netlist is the golden design and the synthesized netlist the candidate,
and the hints map each copy to its source. The checker then proves that
the final netlist, whenever its copies hold their sources' values, steps
and answers exactly as the synthesized netlist, at all 65 compared
outputs and 825 SRAM pins. A script stops the job unless every copy
takes its data and its clock from its source's nets, through buffers and
inverters only, and the broadcast registers' clock gate passes the
clock during reset (its enable is ``pass_valid || !rst_n``, as the
specification's clock-gating rule asks), so the first edge of the reset
gives each copy its source's value. That
step rests on the structure and the RTL, not on the checker.

.. list-table::
   :header-rows: 1

   * - link (``make equiv-chain``, final-6)
     - result
   * - RTL against the synthesized netlist (``equiv-synth``)
     - EQUIVALENT, exit 0, 31 s
   * - synthesized against the final netlist (``equiv``), 149 copies of
       42 registers, scan held off
     - EQUIVALENT, exit 0, 8 s

The second link failed as it should on a flop with its scan enable tied
high (exit 1), and the script stopped on a copy wired to another
register. An AND gate turned into an OR gate gave no answer (exit 2),
which fails too, since only exit 0 passes. The chain is now one of the
routed checks, and CI requires it.

Sign-off's rtl check
--------------------

Sign-off's rtl check passes but leaves 65 of 57,290 compare points to
20,000 random cycles: the 64 bits of ``u_classifier.u_llr``'s LL field
registers and one bit of ``u_dmrs_estimator.u_solver``'s ``c_square``.
They are the cones of the 9 x 19 scale product with rounding and
saturation, and of ``ci^2 + cq^2``, which synthesis builds very
differently from the check's own reading of the RTL, and the check's
solver stops at its conflict limit. A solver run on that remainder with
a thousand times the limit had not ended after 20 minutes. Listing the
registers under ``[[retimed]]`` (tried in a scratch copy of the
configuration) moved the same 65 points to ``u_classifier.ll_word`` and
did not close them, so nothing was added. The gap stays as stated: the
equivalence chain above proves these registers, and the rtl check
samples them.

Closing run
-----------

The closing run is the release run release-1 on commit 94cbbf9 (release
record). It judged the same layout as signoff-4 and gave the same
figures, with SIGNOFF FAIL under the release bars for the mutant draw
alone, and the own checks, the equivalence chain among them, passed 9 of
9 on that build. A first release run on commit b95d590 found no GDS,
because make had kept a GDS that the final stage had deleted, and its
drc and lvs checks could not run; the rule was mended (commit 94cbbf9)
before the release run.

Hold repair of the 1,350 MHz grade
----------------------------------

Until release 1.7 the 1,350 MHz grade was the only configuration whose
hold repair still padded ends that already met the margin, and it kept
the hold buffers that the global routes showed to be spare. On the
release 1.7 label's layout (signoff-19) ``make hold-trace`` counted
4,281 hold buffers (330.98 um2), 1,901 of them padding and 2,215 spare.

The fix is the rule of the compact and wide-memory derivatives, which
lay out the same netlist at the same period. Hold repair pads no end in
any configuration (``HOLD_PADDING`` off, commit 8a18ca2), and every
741 ps layout takes out the spare hold buffers on global routes (commit
5ece7f2). The 1,500 MHz grade already padded nothing and keeps its
spare buffers, so its flow is unchanged.

grade-4 laid out the label's synthesized netlist (``14ac5759...``) from
the floorplan stage with this rule and ran ``make signoff`` on it:

::

   HOLD RECOVERY removed 34 of 2466 hold buffers, 2.54 um2
   VTSWAP PASS: 14927 cells swapped in 263 s
   total                 2436   186.86    119.6   2452     0     9.89 ...   (make hold-trace)
   SIGNOFF OPEN odawara_pdcch (not signed off): 27 passed; open: mutants, goals

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.7 label (signoff-19)
     - grade-4
   * - hold buffers (``make hold-trace``)
     - 4,281 (330.98 um2)
     - 2,436 (186.86 um2)
   * - of them padding, spare (trace's measure on routed wires)
     - 1,901, 2,215
     - 471, 542
   * - cell area, placed cells
     - 14,567.6 um2, 88,261
     - 14,421.0 um2, 86,416
   * - ``power_mw``, ``leakage_power_mw``
     - 80.63 mW, 1.497 mW
     - 80.38 mW, 1.497 mW
   * - worst hold, func and shift FF
     - +9.14 ps
     - +5.33 ps
   * - worst setup, func SS
     - +10.98 ps
     - +9.66 ps
   * - flow hold at FF, setup at SS
     - +9.84 ps, +10.01 ps
     - +8.44 ps, +10.01 ps

Sign-off hold at FF stays positive at every end of both modes, so the
change is kept. The worst end is the estimate store's SRAM 0 write data
(``u_solver.est_word[62]`` to ``g_store[0].u_sram``, +5.33 ps), where the
flow's routed repair read +8.44 ps; the SRAM's typical-only view makes
every such figure an estimate. Leakage moves by less than 0.001 mW,
because a hold buffer leaks about 0.05 nW at FF against the SRAMs'
1.418 mW. By the trace's own measure on the routed wires, 471 buffers
still pad and 542 are spare: repair and recovery both work on the
global routes' estimates with a 10 ps margin, while the trace holds the
routed ends to the 8 ps floor. They were left, since taking them out
would need a recovery step on the routed database, which no
configuration has. grade-4 ran without ``--record`` in a scratch clone, and its
own routed checks, chain view and hand-off were run on it
(``make check-selftests``, ``make scan-shift``, ``make handoff``, all
passing). The label of release 1.8 judges the same rule from a clean
clone.

The commit crossing mended (release 1.9)
----------------------------------------

The locked top-level bench's ``sweep_core`` run reads ``STATUS`` back to
back from a ``COMMIT`` through a core reset and requires the commit
under way to load when the core leaves reset. Release 1.8's RTL failed
it with 34 failures (30 commits lost, 4 reads of ``busy`` with no
context being sent): the core reset cleared the core's acknowledge and
loaded flags while the APB side of the commit ran on. The mend keeps
the core's half of the handshake and a record of the commit under way
outside the core reset (specification, Resets; microarchitecture notes,
APB register file). It adds 9 flops and two synchronizers to the
synthesized netlist (18,648 to 18,657 flops in the grades) and changes
no port, pin, clock, constraint or outline. The bench passes in every
configuration, with 74 of 155 reset offsets keeping the commit under way
in the 1,350 MHz grade.

All four configurations were laid out again from synthesis with the
mended RTL (commit 15a7d4b), side by side in the working tree with
``build/`` linked to an empty folder. The 1,350 MHz grade's flow
stopped in the threshold swap:

::

   VTSWAP before: setup 17.46 ps at slow with 0 ends under 10.0 ps, hold 8.10 ps at fast with 0 ends under 8.0 ps, 0 limit violators
   Error: vtswap.tcl, 741 rules still fail with the whole of batch 1 taken back

With the batch taken back, two hold ends still broke the 8 ps floor:
``scan_in[13]`` to ``u_input.g_pin[0].data[120]`` SI (5.46 ps) and its
neighbour data[127] (6.45 ps). A session that read the constraints,
then the extracted wires, and then the constraints again gave 8.89 ps
and 5.46 ps on that one path: the port budgets count from the register
whose clock arrival is nearest the mean, which the constraints pick
when they are read. The stage took its "before" figures on the reading
made before the extraction (reference
``u_dmrs_estimator.u_accumulator.a1_yi[11]``, 153.79 ps at FF), while
its rules read the constraints again on the extracted wires (reference
``u_metric_array.g_lane[5].u_lane.y2_cy_q[5]``, 150.35 ps). The stage
now reads the constraints again after the extraction, before its
figures (commit 39dd839). All four configurations' threshold swaps ran
again with it, and their final stages after them:

.. list-table::
   :header-rows: 1

   * - configuration
     - before the swap, flow timing
     - swapped
     - hold recovery on global routes
   * - 1,350 MHz
     - setup 17.46 ps, hold 5.46 ps (2 ends under 8 ps)
     - 13,377 cells
     - 71 of 2,733 hold buffers
   * - compact
     - setup 15.77 ps, hold 8.21 ps
     - 13,211 cells
     - 57 of 2,958 hold buffers
   * - 1,500 MHz
     - setup 17.84 ps, hold 8.31 ps
     - 15,448 cells
     - none (the grade has no recovery)
   * - wide-memory
     - setup 13.24 ps (6 ps margin), hold 5.05 ps (1 end under 8 ps)
     - 15,279 cells
     - 663 of 3,944 hold buffers

``make signoff SIGNOFF_FLAGS=--record`` then ran on each layout, one
after the other (signoff-27 to signoff-30). Each ended SIGNOFF OPEN with
only the listed rows open, and the own routed checks passed in each (12
of 12, wide-memory 13 of 13):

.. list-table::
   :header-rows: 1

   * - figure
     - 1,350 MHz (signoff-27)
     - compact (signoff-28)
     - 1,500 MHz (signoff-29)
     - wide-memory (signoff-30)
   * - worst setup, func SS
     - +11.62 ps (release 1.8: +9.66)
     - +6.34 ps (+11.92)
     - +11.43 ps (+10.57)
     - +4.86 ps (+6.92)
   * - worst hold, func and shift FF
     - +6.54 ps (+5.33)
     - +7.25 ps (+6.59)
     - +5.92 ps (+6.30)
     - +2.48 ps (+6.29)
   * - ``power_mw``
     - 79.66 (80.38)
     - 78.96 (79.54)
     - 87.38 (87.10)
     - 78.34 (77.46)
   * - ``leakage_power_mw``
     - 1.486 (1.497)
     - 1.485 (1.491)
     - 1.550 (1.565)
     - 0.710 (0.710)
   * - cell area, placed cells
     - 14,443.6 um2, 86,246
     - 14,364.1 um2, 85,979
     - 14,390.4 um2, 85,991
     - 14,629.8 um2, 87,628
   * - static IR drop
     - 1.66%
     - 1.70%
     - 1.88%
     - 1.41%
   * - sign-off time
     - 1,374 s
     - 1,498 s
     - 1,240 s
     - 1,249 s

The worst ends:

::

   signoff-27 setup u_metric_array.g_lane[10].u_lane.f_q[7] to .metric[16]; hold u_classifier.u_llr.g_field[3].field_q[14] to u_classifier.u_ll1.u_ram/wd_in[62]
   signoff-28 setup u_dmrs_estimator.u_accumulator.antenna[1] to .a1_yq[15]; hold u_metric_array.g_lane[31].u_lane.metric[0] to g_lane[28].u_lane.f_q[7]/SI
   signoff-29 setup u_metric_array.g_lane[20].u_lane.y1_sum_q[0] to .y1_q[11]; hold u_dmrs_estimator.u_solver.est_word[62] to g_store[0].u_sram.u_ram/wd_in[62]
   signoff-30 setup u_metric_array.g_lane[20].u_lane.f_cy_q[13] to .f_q[21]; hold u_classifier.u_output.cur_ll_slot[4] to u_classifier.u_ll_store.u_ll.u_ram/addr_in[5]

No end is negative in any mode or corner. The wide-memory derivative's
setup (+4.86 ps) and hold (+2.48 ps) are the lowest of the four. Its
hold end is an SRAM address pin, whose typical-only view makes it an
estimate, and its setup end lies under the 6 ps margin that its swap
keeps in the flow's timing (floorplan notes, Wide-memory derivative),
so sign-off reads that path 1.1 ps lower than the flow's margin. The
layouts were kept: every end meets its bar, and the change was one of
function, not of closure. The mutant draws caught the same 25 of 30
(wide-memory 24 of 30) with the same survivors as release 1.8.

Release 1.8 was rebuilt in a clean clone of 3a6bc5d on this machine for
the view comparison: its four DEFs and final netlists have the label's
SHA-256 (f87410ed50a1c904, d3bc32c414a90b67, 6d91cc7970b0ec10,
d9cdcfa404a718c1).
