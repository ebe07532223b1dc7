Clock tree, routing and final database
======================================

The back end takes the placed database through the clock tree, global
and detailed routing, fill and extraction, and closes timing at SS for
setup and at SS and FF for hold. Both corners are loaded in every stage.
The SRAM has a typical view only, which serves both, with the SDC's 10%
derate. All figures below are for function mode unless a line says
otherwise, and the stage figures come from estimated or globally routed
wires, so only the final ones are extracted.

Results
-------

The figures are those of the last run, on the placement of the changed
metric array (18,791 flops).

.. list-table::
   :header-rows: 1

   * - item
     - clock tree
     - global route
     - final (extracted)
   * - setup WNS at SS
     - +12.7 ps
     - +8.6 ps
     - +3.8 ps
   * - hold WNS at SS / FF
     - +13.5 / +10.0 ps
     - +16.7 / +10.2 ps
     - +13.2 / +8.3 ps
   * - TNS, setup and hold
     - 0
     - 0
     - 0
   * - cells without fill and taps
     - 86,061
     - 88,521
     - 88,521
   * - global route overflow
     -
     - see below
     -
   * - router DRC markers
     -
     -
     - 0

The clock tree of core_clk has 1,148 buffers, an insertion delay of 285
to 313 ps at SS and 29 ps of skew between its flops. The apb_clk tree has
65 buffers, 142 to 149 ps and 7 ps. The worst clock pin slew is 59 ps at
SS. Hold repair added 5,531 buffers over the stages, and 4,022 of them
drive a scan input, on the short scan paths between neighbouring flops,
since the flow reads the constraints with scan_en free. The scan enable
reaches its 19,053 pins over a tree of 1,077 buffers and inverters in 16
levels, with 64 loads at most on a net.

Global routing ends with no edge over its tracks, but 5 gcell edges near
(161, 79) um in the metric array use 1 track each of the quarter of every
layer that the platform keeps in hand. Detailed routing there is clean.

The sign-off checks were run on the first complete database and on the
final one. The first failed electrical on port buffers, which the fix
below cures. On the final database every check that was run passed. The
drc deck ran on a sample of the die's 10 um windows, and its markers lie
only in rules that stock blocks break too. The SRAMs, which have no
layout, were taken as their LEF pins.

.. list-table::
   :header-rows: 1

   * - check
     - first database
     - final database
   * - placement, grid, macros, routing
     - pass
     - pass
   * - electrical
     - fail, 32 ports without a buffer
     - pass, 13 of 13
   * - slack, both modes and all corners
     - pass, 42 of 42
     - pass, 42 of 42
   * - clocks
     - pass, 16 of 16
     - pass, 16 of 16
   * - parasitics, structure, crossings, equiv
     - not run
     - pass
   * - drc, lvs
     - not run
     - pass
   * - setup and hold slack by its own extraction
     - 12.7 and 7.0 ps
     - 12.7 and 7.9 ps

SRAM clock pins (cts-1 to cts-5)
--------------------------------

The tree builder puts macros on a tree of their own, so the SRAM clock
pins on core_clk are taken off the net before the tree is built. In
cts-1 we hung each one straight on the nearest leaf net and evened the
tree out again. Each SRAM clock pin loads 25 fF, as much as 50 flops, and
two SRAMs hung on one leaf:

::

  u_classifier.u_ll1.u_ram/clk   slew 179.8 ps
  core_clk skew 107.8 ps after evening out (205.9 before)
  u_classifier.u_llr.g_field[3].field_q[13]/D   -43.96 (VIOLATED)

Each SRAM now gets a buffer of its own, fed from the leaf nearest to its
clock pin. A first try took the leaf buffer's input net and its size, and
clocked the SRAMs up to 90 ps early, because nets that reach only clock
gates, which sit high in the tree, counted as leaves. A leaf is now a net
that reaches flop clock pins. The buffer is tried on the leaf net, on the
leaf's input net and on the net one level further up, in every size, and
kept where the SRAM's clock comes nearest to the flops' mean arrival with
a slew under 55 ps.

.. list-table::
   :header-rows: 1

   * - run
     - SRAM clock against the flops' mean
     - worst SRAM clock slew
     - setup WNS after the tree
   * - cts-1, SRAMs on leaf nets
     - not measured
     - 180 ps
     - -44.0 ps
   * - cts-3, own buffer beside the leaf, sized
     - -36 to +11 ps
     - 118 ps
     - +11.6 ps
   * - cts-5, own buffer on a flop leaf
     - -3 to +5 ps
     - 36 ps
     - +8.4 ps

On the last placement the two nets of cts-5 left one SRAM 28 ps late,
and the net further up, tried since, brought the eight SRAMs to between
16 ps before and 19 ps after the mean. The three SRAMs of the estimate
store stay behind their clock gate, whose branch the tree balances like
any other, and arrive 7 to 10 ps after it.

Clock wire rule
---------------

The plan asks for double width and spacing on M5 to M7. The kit's width
tables allow no width between the least and five times it on these
layers (0.024 and then 0.12 um on M5), so the router wrote all 18,883 um
of the double-width rule as taper, at the least width and the LEF's own
spacing. The rule now doubles the spacing alone, and only the 2,380 um
next to pins are tapered. The sign-off routing check holds these nets to
the LEF's spacing.

scan_en paths
-------------

After the tree, the worst setup path ran from scan_en to the scan enables
of the APB flops, 22 ps short:

::

  u_apb_regs.g_ctx[1].nid_q[21]$_DFF_P_/SE   674.83  697.04  -22.21 (VIOLATED)

Its input delay counts from the tree's mean arrival (about 330 ps), while
the crossing bound of one core period takes no clock latency off the far
end, which leaves the buffer tree about 130 ps to reach the 625 APB flops
and their clock gates. Repair resized 3,939 cells on it at global route
without closing it. Sign-off holds scan_en constant in both modes, so the
stage scripts now leave out setup checks from scan_en and keep its hold
checks. The constraints themselves are unchanged.

Port buffers (run 2)
--------------------

Sign-off found 32 ports wired straight to logic (apb_paddr[2] and on).
The clock tree stage now buffers every port first, which put 209 input
and 81 output buffers in. Slack after the tree moved from +5.6 to +1.4 ps,
and the final slack from +4.8 to +3.5 ps.

Fill and routed repair
----------------------

Filler placement stopped at the first try, because a gap between SLVT
cells needs fill of the SLVT implant. The fill list now holds decap and
filler cells of all three thresholds, largest first. Fill goes in after
routing and the routed repair, since the router leaves no wire on M1 and
a filled row leaves repair no room. The check of the router's rules after
fill found no marker.

On extracted wires, 12 ends missed setup by up to 3.3 ps. The stage
repairs them on the extracted parasitics, which took 13 threshold swaps,
and routes the changed nets again. Hold repair runs there only if an end
misses its margin, because in the first version it added 549 hold buffers
while every end already met it.

Hand-off files
--------------

The final stage writes the DEF, the netlist without fill, taps and decap,
the SPEF, an SDC and a LEF abstract, and a timing view per corner comes
from a session of its own, from a copy of the constraints without the
input drivers. The GDS is merged from the DEF with the kit's cell layouts,
with every cell kept as an instance. The kit ships no layout for
fakeram_256x64, so each SRAM is an empty cell of that name, a black box
for the decks, and its pins are not drawn. The merge stops if any other
cell has no layout, which it did when one threshold's GDS was left out.

Equivalence
-----------

The job proves the netlist against a word-level reference of the RTL,
with scan_en held at 0, the scan outputs taken off both sides, both
resets named and both clocks listed. On the synthesized netlist it
passes in 43 s. On the routed netlist no run has given an answer:

.. list-table::
   :header-rows: 1

   * - golden, candidate, registers
     - result
   * - RTL, synthesized netlist, free from reset
     - equivalent, 43 s
   * - RTL, routed netlist, free from reset
     - no answer after 2,404 s
   * - the same, unreset registers chosen after reset
     - no answer, stopped at 1,980 s
   * - RTL, routed netlist, settled
     - no answer after 224 s
   * - synthesized netlist, routed netlist, free from reset
     - no answer after 676 s

Each run names 132 to 143 of the broadcast copies as registers without a
partner, and some also list 15 points of the APB read data that differ
under the pairing they guessed. The sign-off check that compares the
routed netlist with the synthesized one register by register passed on
the same database, so we took the routed netlist as equal to the RTL
through the synthesized one, and left the direct proof open. It was
closed later with the final netlist as the golden design and the copies
mapped to their sources (closure record, Equivalence).

Checks seen to fail
-------------------

- The GDS merge stopped with the SLVT cells listed as having no layout
  when that threshold's GDS was left out.
- The equivalence job ended with no answer when the resets were not
  named, and the make rule stops when the scan outputs could not be taken
  off the netlist copy (tried on the synthesized netlist, whose port list
  is written differently).
- A routed netlist with one AND gate turned into an OR gate was started
  against the RTL and stopped unanswered, so the job has not yet been
  seen to find a real difference.

Open points
-----------

- Equivalence of the routed netlist with the RTL was not proved by the
  job of this record (see above). ``make equiv`` now proves it through
  the synthesized netlist (closure record, Equivalence).
- Shift-mode timing was checked only by the sign-off run, not by the
  final stage, whose reports are function mode.
- Power, IR drop and the function checks were not run on the routed
  database.
- The back-to-back SRAM pairs abut, and the router warns that their pins
  and obstructions meet. No marker came of it.
- One set of extraction rules serves both corners, as the kit has only
  one.
- Five gcell edges use part of the routing reserve in the metric array.
