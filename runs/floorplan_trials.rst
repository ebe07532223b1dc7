Floorplan trials
================

These are the trials and measurements behind the floorplan and clocking
notes that no other record holds. The floorplan and placement record has
the first placements and the SRAM pin strip, the compact and wide records
the derivatives' first layouts, the speed grade record the shared clock
buffer of the 1,500 MHz grade, and the closure record the grid pitch.

Library reading order
---------------------

The flow times both corners in one session, and the timer builds every
cell's arcs from the first file that holds the cell. The kit's RVT SIMPLE
file at FF (``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``) is a link
to a later characterization (library
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``). ``scripts/liberty_arcs.py``
compared the timing groups of all 606 cells of the fifteen file pairs,
and seven RVT cells differ: XNOR2x1, XNOR2x2, XOR2x1 and XOR2x2, and also
XNOR2xp5, XOR2xp5 and HAxp5, which are on the don't-use list. At FF each
input has a third, unconditional ``non_unate`` group besides the two
conditional ones. The release 1.3 layout contains 2,016 of the four
placed cells.

With the SS files linked, the flow's session dropped that group, and the
router's timer said so once per cell type::

  STA-1122 (four lines in each log, input A only)

OpenROAD warns with STA-1111 for both inputs of all seven cells.
Sign-off times each corner alone, so it times the default group. In
instance ``remap6228`` (XNOR2x1) that group gives A rising to Y rising
in 15.7 ps at FF, where the positive-unate group gives 22.4 ps.

Hold at FF on release 1.3 (final SPEF, no derate except in the last row):

.. list-table::
   :header-rows: 1

   * - session
     - hold ends
     - in the fan-out of an A pin
     - worst hold through an A pin
   * - two corners, router's timer or OpenROAD
     - 38,475
     - 3,507
     - 22.9 ps
   * - FF alone, router's timer or OpenROAD
     - 38,475
     - 3,507
     - 22.9 ps
   * - sign-off FF, 5% OCV and its own SPEF
     - 38,475
     - 3,507
     - 21.7 ps

No hold check went unchecked, but the two-corner session missed the
faster pairings of the default group: 552 ends lost hold slack through
an A pin (588 in OpenROAD), by 0.5 ps at the median and 11.1 ps at most,
the least of them keeping 26.1 ps, and 642 ends through B lost up to
8.5 ps. The flow's hold repair could therefore leave up to about 11 ps
less hold at sign-off than it reported.

Release 1.5 reads the RVT SIMPLE file at FF first. On release 1.4's
layout:

.. list-table::
   :header-rows: 1

   * - figure
     - every file linked at SS
     - RVT SIMPLE linked at FF
   * - session part of the FF hold difference, register pins
     - 6.0 ps
     - 0.5 ps
   * - session part at ports (reference register)
     - 6.0 ps
     - 3.8 ps
   * - SS hold, pessimism from the FF group
     - none
     - up to 60.6 ps on 1,848 ends, least flow slack 37.0 ps
   * - SS setup
     - as before
     - moves by under 0.01 ps

Linking more files at FF was tried and not taken: with all files linked
at FF the tree took 1,635 buffers against 1,288, and with the buffer
file linked at FF repair added 530 fewer buffers with the same timing.
The timer offers no per-corner groups within one session
(``define_scene -liberty`` maps onto the linked views, and
``set_disable_timing`` cuts every arc between two pins). About 600 port
paths also move between the two kinds of session, by up to 10.2 ps,
because each session picks its own reference register for the port
budgets.

Threshold swap margins
----------------------

The first margins were measured on release 1.3's final database with
``scripts/swap_margin.tcl`` and ``scripts/swap_margin.py``, over 6,599
setup ends at SS and 31,604 hold ends at FF within 60 ps of the worst.
``signoff_timer`` matched sign-off's own table to within 0.001 ps at all
38,741 setup and 38,475 hold ends.

.. list-table:: Flow minus sign-off on release 1.3 (ps)
   :header-rows: 1

   * - part
     - setup SS, worst / p99.9 / p99 / mean
     - hold FF, worst / p99.9 / p99 / mean
   * - session (flow - corner)
     - 1.1 / 0.0 / 0.0 / 0.0
     - 6.2 / 2.4 / 0.2 / 0.0
   * - extraction (corner - signoff_spef)
     - 5.8 / 2.4 / -1.4 / -7.7
     - 10.3 / 5.4 / 3.2 / 0.9
   * - timer (signoff_spef - signoff_timer)
     - 0.8 / 0.8 / 0.7 / -1.2
     - 0.7 / 0.6 / 0.1 / -0.3
   * - total, end by end
     - 5.8 / 1.8 / -1.6 / -8.9
     - 7.3 / 4.4 / 2.8 / 0.6

* The session part at FF was the library reading above: the adder paths
  of the lanes and the precompute read up to 6.2 ps too well for hold.
* Sign-off's via resistances (17.2 ohm on V1 to V3, 11.8 on V4 and V5,
  8.2 on V6 and V7, 6.3 on V8 and V9) read the near-critical setup ends
  3.4 ps slower on average and up to 11.8 ps slower than the same
  extraction without them. The router's extraction reads them 11.1 ps
  slower again on average, but up to 5.8 ps faster at a few lane
  registers (``u_metric_array.g_lane[26]``, ``y1_q[6]``: flow 35.6 ps,
  sign-off 29.7 ps).
* Before the swap the worst differences were 2.3 ps (setup) and 6.6 ps
  (hold), after it 5.8 and 7.3 ps. That step (3.5 and 0.7 ps) is the
  allowance for further swaps.
* Over the ends near sign-off's worst hold, the hold difference was
  8.0 ps.

So release 1.3 set the swap's ``setup_margin`` to 10 ps (5.8 + 3.5) and
its ``hold_floor`` to 9 ps (8.0 + 0.7). Release 1.5 changed the library
order and measured again on release 1.4's layout against signoff-12:

.. list-table::
   :header-rows: 1

   * - worst difference on near-critical ends (ps)
     - release 1.3 order
     - release 1.5 order
   * - hold FF, session part
     - 6.0
     - 3.8 (ports; register pins 0.5)
   * - hold FF, ends near the flow's worst
     - 6.6
     - 6.6
   * - hold FF, ends near sign-off's worst
     - 8.0
     - 6.6
   * - setup SS
     - 5.8
     - 5.8
   * - hold floor
     - 9
     - 8
   * - setup margin
     - 10
     - 10

With the floor at 8 ps, hold repair on extracted wires runs to the floor
where an end lies below it (it had run to 3 ps, under the measured
difference). Behind the tree and on global routes the margin stays
10 ps, because hold loses about 1.3 ps from the global routes to the
routed extraction (10.01 to 8.68 ps on release 1.4). A margin of 8 ps
there was tried on compact-2 and left about 6.7 ps after routing (compact
record, Runs).

Not measured: the margins on the 1,500 MHz grade's own layout, which
takes the 1,350 MHz grade's. The compact derivative's measure on
compact-3 gives 7.72 + 0.7 ps, so a floor of 9 ps, where its flow keeps
8 ps (compact record, Sign-off). The wide-memory derivative has its own
(wide record, Swap margins).

Scan-enable root
----------------

On release 1.3 the routed scan-enable check reached all 19,060 SE pins
(18,788 scan flops and 272 clock gates) 198.3 to 539.4 ps after the port
(mean 374.9 ps), with at most 135.1 ps of slew, where release 1.1 had
measured 425.5 ps. The difference was two repair buffers (``BUFx2``) in
series on the port net ahead of the tree, which added up to 242 ps. The
tree had stopped at four top ``BUFx12f`` wired straight to the port, and
the port's drive (``BUFx4`` in the constraints) then saw 41.8 fF of wire
and 356 ps of slew at the far top buffers, against the cell's 320 ps.
The last ``repair_design`` of placement fixed that slew with the two
buffers.

From release 1.5 the port drives one root ``BUFx12f`` at the centre of
the pin and the top buffers, and repair leaves the port net alone. A
root at the pin was not taken, since it would carry all the long wire and
leave about 265 ps of slew at its far loads.

.. list-table::
   :header-rows: 1

   * - figure
     - top buffers on the port
     - root at the centre
   * - latest SE arrival, placement estimates
     - 481.3 ps
     - 366.3 ps
   * - repair buffers on the port net
     - 2 ``BUFx2``
     - none

The routed figures with the root are in the compact record
(Findings on release 1.4), and the regrouping of far loads that followed
in the same record (Scan-enable slew).

Clock leaves and the fanout limit
---------------------------------

Release 1.0 had 161 logic nets and 187 clock nets over 32 loads
(final-6), and the tree builder filled its clusters with up to 56 sinks.
With the limit of 32 on every net, synthesis and repair buffer the logic
nets (the netlist grows by 649 cells, 77,134 against 76,485), and the
tree fills its clusters up to the limit. On final-8 its ``BUFx6f`` to
``BUFx10`` leaves kept every register clock pin at or below 43.1 ps of
slew at SS. The runs are in the record on fixed pins, spare cells and
the fanout limit.

On final-8 the routed tree spread the late arrivals at all 18,265
``core_clk`` register and SRAM clock pins over 31.0 ps at SS (277.2 to
308.2 ps, mean 295.6 ps, own clock check), the worst clock slew was
54.9 ps at SS and 40.6 ps at FF, and sign-off found every port register
within 9.6 ps of the mean at every corner (signoff-6).

Unit placement and the stage budget at place-4
----------------------------------------------

The first placements did not follow the planned arrangement fully. They
put the lanes in the east half of the core and spread the classifier
along the north edge between the REG buffer and the LL pairs. Place-4's
ten worst paths each spanned under 13 um and spent 13 to 30 ps in wire,
so this cost no timing, and no region or fence was added.

Place-4 met ideal-clock timing with +11.9 ps. Its worst path, an M3 sum
in lane 29, launched from an LVT flop in 74 ps and was captured by an
RVT flop with 41 ps of setup, so the flops cost 115 ps as budgeted.

.. list-table::
   :header-rows: 1

   * - figure
     - budget
     - place-4 worst path
   * - flops, clock to output and setup
     - about 115 ps
     - 115 ps
   * - logic and wire
     - about 525 ps
     - 564 ps (590 ps with the derate)
   * - skew allowance and clock-branch derate
     - about 44 ps
     - not yet spent

The estimate of about -30 ps after the tree was too pessimistic: repair
closed the block at +25.2 ps of setup at SS (signoff-6), with SLVT flops
at the ends of the near paths. An LVT capture flop alone would have
given back 11 to 18 ps.

Derivative plans against their layouts
--------------------------------------

The derivatives' plans stated figures that their layouts then measured.

.. list-table::
   :header-rows: 1

   * - figure
     - planned
     - measured
   * - compact, static drop
     - about 1.82% (signoff-12's 1.60% scaled by the free rows)
     - 1.77% (signoff-14), 1.81% (signoff-20)
   * - compact, worst setup
     - within 5 ps of the grade's +12.7 ps (signoff-12)
     - +9.0 ps (signoff-14), +11.92 ps (signoff-20)
   * - compact, start utilization
     - 70.18% planned
     - 70.03% read by the floorplan check
   * - wide-memory, static drop
     - near the grade's 1.63% (signoff-15)
     - 1.74% (wide-2), 1.61% (signoff-22)
   * - wide-memory, start utilization
     - 63.35% planned
     - 63.21% on wide-2, 63.69% on wide-3

Not checked: the routing demand per region was measured on the 1,350 MHz
layouts of release 1.4 and 1.5 only, not on any derivative's layout.
