Odawara-PDCCH floorplan and clocking
====================================

The block is one flat level, a 3:2 rectangle that is wider east to west,
because the data flows that way. REs enter at the west edge, the REG
buffer and the estimate store feed the precompute from the north-west and
the south-west, the metric array fills the middle at full height, and the
classifier with its LL store writes to the east edge. A 25 x 25 um
keep-out on all layers sits in the south-west corner for the modem's
process and temperature monitor. Every size below is derived from the
flow's settings (``flow/settings.tcl``) and the kit's views, and each
figure says where it comes from.

Outline
-------

The outline is frozen with the RTL at a die of 224.64 x 149.04 um, a 3:2
rectangle (``frozen_die`` in ``flow/settings.tcl``). It was found from the
trial netlist at ``LANES`` = 32 by the rule that the floorplan stage still
applies when no frozen size is set. Cells, taps and SRAMs must fill 63%
of the core outside the keep-out. The die is snapped to 2.16 um, which is
8 rows of 0.27 um and 45 M4 tracks of 0.048 um, so that the SRAMs' M4
pins stay on tracks, and the core lies 2.16 um inside it. Of the die
heights near the estimate, the one whose utilization comes nearest 63%
is taken. Taps are counted at one per 25 um of every row and one at each
row end.

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - standard cells, synthesized (frozen netlist)
     - 12,130 um2
   * - SRAMs, 11 x 16.72 x 42 um
     - 7,725 um2
   * - taps, estimated at 0.0292 um2 each
     - about 170 um2
   * - keep-out inside the core (22.84 x 22.84 um)
     - 522 um2
   * - die, frozen
     - 224.64 x 149.04 um
   * - core
     - 220.32 x 144.72 um
   * - utilization planned at the floorplan (frozen netlist)
     - 63.8%

The keep-out is 25 x 25 um in die coordinates, so only 22.84 x 22.84 um
of it lies inside the core. Scan flops, timing repair, the broadcast
copies, the clock tree and hold buffers then add area, and the routed
block reads 71.7% (cells, taps, spares and SRAMs over the core outside
the keep-out, final-8).

SRAM placement
--------------

Each ``fakeram_256x64`` is 16.72 um wide and 42 um high, with all its
signal pins on the west edge in M4 and its supply bars in M4 across the
full width. It obstructs M1 to M4 only. We stand every SRAM upright and
pair them back to back, R0 with its pins to the west and MY with its pins
to the east. Every pin edge then faces open rows at least 15.552 um wide,
which leaves 14.47 um of rows after the 0.54 um halo on each side. The kit
places no tap in a row shorter than 14 um beside a macro, and sign-off
wants every cell within 30 um of a tap, so a narrower channel would leave
the hold buffers at the SRAM pins without taps.

.. list-table::
   :header-rows: 1

   * - SRAM
     - instance
     - x, y (um)
     - orientation
   * - RB0
     - ``u_reg_buffer.g_bank[0].u_high.u_ram``
     - 17.712, 104.880
     - R0
   * - RB1
     - ``u_reg_buffer.g_bank[0].u_low.u_ram``
     - 34.432, 104.880
     - MY
   * - RB2
     - ``u_reg_buffer.g_bank[1].u_high.u_ram``
     - 66.704, 104.880
     - R0
   * - RB3
     - ``u_reg_buffer.g_bank[1].u_low.u_ram``
     - 83.424, 104.880
     - MY
   * - CE0
     - ``u_dmrs_estimator.g_store[0].u_sram.u_ram``
     - 40.552, 2.160
     - R0
   * - CE1
     - ``u_dmrs_estimator.g_store[1].u_sram.u_ram``
     - 57.272, 2.160
     - MY
   * - CE2
     - ``u_dmrs_estimator.g_store[2].u_sram.u_ram``
     - 89.544, 2.160
     - R0
   * - LL0
     - ``u_classifier.u_ll0.u_ram``
     - 173.488, 104.880
     - R0
   * - LL1
     - ``u_classifier.u_ll1.u_ram``
     - 190.208, 104.880
     - MY
   * - LL2
     - ``u_classifier.u_ll2.u_ram``
     - 173.488, 2.160
     - R0
   * - LL3
     - ``u_classifier.u_ll3.u_ram``
     - 190.208, 2.160
     - MY

Positions are lower-left corners in die coordinates. They follow from the
core edges, the keep-out and the channel width, so they move with the
outline.

* The REG buffer runs along the north edge from one channel inside the
  west edge. Its two pairs share the channel between RB1 and RB2, and
  RB3's pins face the precompute.
* The estimate store starts one channel east of the keep-out. CE2 stands
  alone with its pins west, in the channel it shares with CE1.
* The LL store is one pair in each east corner. LL0 and LL2 face the
  classifier, and LL1 and LL3 face the channel along the east edge.
* The two SRAM rows leave 60.72 um of full-width rows between them
  (y = 44.16 to 104.88 um).
* A soft placement blockage 4.32 um wide runs along every SRAM pin edge.
  It keeps global placement out of the strip where the wires to the 139
  signal pins leave the macro, and leaves the strip to repair and legalization,
  which put the hold buffers there. Without it, place-3 showed 118% of
  routing demand at the LL2 pin corner and 27 tracks over 115%. With it,
  place-4 peaks at 109% with none over 115%.

Unit placement
--------------

Placement is timing driven with no region or fence, and the arrangement
below is what we expect from the data flow.

* The input stage and the APB register file sit at the west pins between
  the SRAM rows, with no logic ahead of the input registers.
* The DMRS estimator lies between the estimate store and the input stage,
  and the precompute lies east of the SRAMs that feed it.
* The 32 lanes fill the middle at full height, and the broadcast
  registers run west to east along their spine. Placement copies every
  broadcast flop that reaches more than 24 loads, counted through buffers
  and inverters, once for each compact cluster of its loads, and again
  after timing repair (``flow/clone_broadcast.tcl``).
* The tree levels sit at the centroids of their inputs and lead east to
  the classifier, between the LL pairs.

The first placements do not follow this fully. They put the lanes in the
east half of the core and spread the classifier along the north edge
between the REG buffer and the LL pairs. Place-4's ten worst paths each
span under 13 um and spend 13 to 30 ps in wire, so this costs no timing
yet. We add regions for the lanes and the classifier only if routed
timing or the broadcast wires show a need.

Pins
----

Signal pins are 0.084 x 0.024 um rectangles on M4 at the die edge, placed
by the floorplan stage at computed positions and fixed, so a rebuild gives
the same shapes. West pins lie between 2 um above the south SRAM row and
2 um below the north row (y = 46.16 to 102.88 um), so they clear the
keep-out and leave the SRAM channels free. East pins use the same span,
which lies between the LL pairs.

* Interfaces follow the data flow from north to south. The west edge
  carries the RE input nearest the REG buffer, then ``core_clk`` and
  ``core_rst_n``, the APB port with its clock and reset, and the scan
  inputs with ``scan_en``. The east edge carries the LLR output, the
  class outputs and the scan outputs.
* Within an interface the handshake comes first and each bus follows in
  index order, bit 0 southmost.
* Pins of one interface stand four M4 tracks apart (0.192 um), and
  interfaces 16 tracks apart (0.768 um). Every pin is centred on an M4
  track.
* Each edge's set is centred in the span.

Four tracks leave three free M4 tracks between neighbouring pins, so the
router can step each pin's wire up to M5 beside the next pin's wire. Two
tracks (0.096 um), as the pin placer chose before, kept the 128 bits of
``re_data`` within 12 um but left no track between wires. Five tracks
(0.240 um) would need 59.0 um on the west edge, more than the 56.7 um
span. At four tracks and 16 between interfaces the west edge takes
1,024 tracks (49.2 um) and the east edge 208 tracks (10.0 um).

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - interfaces
     - extent
   * - west
     - 248
     - 4
     - 49.152 um, y = 49.932 to 99.084 um (pin centres)
   * - east
     - 47
     - 3
     - 9.984 um, y = 69.516 to 79.500 um (pin centres)

The floorplan check (``make floorplan-check``) holds every pin to its
edge, its place in this order, its pitch, its track and its fixed
status, and refuses a floorplan with two bits of ``re_data`` exchanged
(``make check-selftests``). The integration notes give each
interface's first and last pin.

Spare cells
-----------

Spare cells let a late logic fix go in by a change of the metal layers
alone. They are added after global placement
(``flow/spare_cells.tcl``), in clusters of ten cells, each with a low tie
cell of its own.

.. list-table::
   :header-rows: 1

   * - cell
     - per cluster
     - serves
   * - ``INVx2_ASAP7_75t_L``
     - 2
     - polarity, the select of the multiplexer below
   * - ``BUFx4_ASAP7_75t_L``
     - 1
     - a repeater or a delay on a long or fast net
   * - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1`` (LVT)
     - 1 each
     - a gated condition or an added term
   * - ``AO22x1_ASAP7_75t_L``
     - 1
     - a 2:1 multiplexer with one inverter, since the kit has no
       multiplexer cell
   * - ``XNOR2x1_ASAP7_75t_L``
     - 1
     - a compare or parity bit
   * - ``SDFHx1_ASAP7_75t_R``
     - 1
     - a register bit, as the design's own registers

The gates are LVT because a late fix most often sits on a path that is
short of time. The count follows the placed design. One percent of the
87,712 placed cells of release 1.0 is 877, so we place 88 clusters, 880
spare cells and 88 tie cells.

* The core is cut into a 10 x 6 grid of tiles of 22.0 x 24.1 um. Every
  tile whose rows cover at least half of it gets one cluster (47 tiles),
  so no row lies far from a spare.
* The other 41 clusters go to the tiles in proportion to their cells of
  the metric array and the classifier, where late fixes are likeliest.
  A tile there holds up to three clusters.
* Every input of a spare gate and the D, SE and SI pins of a spare flop
  take the cluster's ``TIELOx1``. Outputs are left open.
* A spare flop's clock pin is on ``core_clk``, ahead of every clock
  gate, so the tree builder balances it with the registers and an ECO
  that uses it needs no clock wire. Its SE and SI are tied low, so it
  captures D in both modes and stays off the scan chains, whose order
  the test patterns follow.
* Gates and tie cells are ``dont_touch``, so that repair neither resizes
  nor removes them. Flops are not, because the tree builder stops at a
  ``dont_touch`` sink.
* Every spare is named ``spare_c<column>_r<row>_<cluster>_<function><index>``,
  for example ``spare_c05_r03_1_nand3``, and its tie cell
  ``spare_c05_r03_1_tie``. ``get_cells spare_*`` finds them all.

``make spare-check`` reads the routed database and reports the count, the
mix, the wiring and the spread, and for each cluster the spares used by
a metal-only change and the spares left. A spare counts as used when an
input leaves its own cluster's tie net or its output drives a load. The
check fails unless the spares make 0.9% to 1.5% of the placed cells,
every cluster holds the full mix, every spare left is tied or clocked as
above with its output open, every used spare has each input on a driven
net and drives a load, the ``dont_touch`` marks are as above, no row
point lies more than 30 um from a cluster with spares left, and tiles
where the metric array and the classifier hold most cells carry more
spares left than the rest. It refuses a database without spares and one
in which a used spare drives nothing (``make check-selftests``). Release
1.1 uses none of them, and release 1.2 uses twelve gates of three
clusters for its output clamp (ECO record).

Electrical limits
-----------------

Both modes set a fanout limit of 32 on every net, clock nets included,
and sign-off's electrical check judges it. The limit sits above the 24
loads that the broadcast registers of the precompute and the array may
drive, which placement meets by copying those registers, so it leaves
them as they are.

* A clock leaf of 32 flop clock pins loads 14.3 fF (0.45 fF each) before
  its wire. The tree builder fills its clusters up to the limit, where
  it had filled them with up to 56 sinks, and its ``BUFx6f`` to
  ``BUFx10`` leaf buffers keep every register clock pin at or below
  43.1 ps of slew at SS (final-8), inside the tree's aim.
* In release 1.0, 161 logic nets and 187 clock nets drove more than 32
  loads (final-6). Synthesis and repair now buffer the logic nets, and
  the synthesized netlist grows by 649 cells (77,134 against 76,485).
* ``scan_en`` reaches about 19,000 SE pins, and no mode times a change
  of it, so repair alone had strung its buffers into chains of 17 cells
  under the limit. Placement therefore builds it a tree of its own once
  the broadcast copies exist: median splits into groups of at most 24
  pins, with ``BUFx4f`` leaves, ``BUFx8`` and ``BUFx12f`` above them,
  all kept from repair (``flow/scan_enable_tree.tcl``). The routed
  check ``make scan-enable-check`` measures it at SS on every layout.
  On release 1.3 it reaches all 19,060 SE pins (18,788 scan flops and
  272 clock gates) 198.3 to 539.4 ps after the port (mean 374.9 ps),
  with at most 135.1 ps of slew against the kit's 320 ps. Release 1.1
  had measured 425.5 ps. The difference was two repair buffers
  (``BUFx2``) in series on the port net ahead of the tree, which added
  up to 242 ps. The tree had stopped at four top ``BUFx12f``, wired
  straight to the port, and the port's drive (``BUFx4`` in the
  constraints) then saw 41.8 fF of wire and 356 ps of slew at the far
  top buffers, against the cell's 320 ps. The last ``repair_design`` of
  placement fixed that slew with the two buffers. From release 1.5 the
  port drives one root ``BUFx12f``, placed at the centre of the pin and
  the top buffers, so repair leaves the port net alone. A root at the pin
  would carry all the long wire itself and leave about 265 ps of slew at
  its far loads. On placement estimates the latest arrival falls from
  481.3 to 366.3 ps. The compact derivative takes ``BUFx2`` leaves in
  place of ``BUFx4f``, for area.

Routing layers
--------------

Signals route on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry
only the power grid. The flow estimates clock wires with M5's resistance
(19 ohm/um), because the platform's default of 51 ohm/um is far above
that of the layers the tree runs on.

Power grid
----------

The grid feeds the rows from M9 through every layer. M1 and M2 rails
follow the rows, M5 to M7 carry straps of growing width, and M8 and M9
form a mesh whose M9 straps are the block's supply pins.

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width (um)
     - spacing (um)
     - pitch (um)
     - track share, both nets
   * - M1, M2
     - horizontal rails
     - 0.018
     -
     - 0.27, one a row
     -
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 8.1
     - 3.0%
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - 5.3%
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - 10.1%
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 10.8
     - 29.6%
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.8
     - 29.6%

* Over each SRAM the core's M5 straps give way to the SRAM's own: 0.216 um
  wide at 2.16 um, seven or eight of each net, on its M4 supply bars and to the
  M6 straps. An SRAM draws about 6 mW on the workload, and with the core's
  two straps a net the SRAMs read the worst drop.
* M7 to M9 run at 10.8 um, which puts a VDD and a VSS pin within 7 um of
  every edge. No signal routes on M8 and M9.
* The rails connect to M5 through via stacks at every M5 strap, so a rail
  segment between vias is at most 8.1 um long.
* The V6 and V8 via arrays are set to cut pitches of 0.078 and 0.114 um,
  because the default arrays break the kit's cut spacing.
* No supply shape enters the keep-out, and the grid stage stops with an
  error if one does.
* The static drop must stay within 3% on each rail, with each SRAM at
  2 mW. Sign-off judges it at the typical corner, where 3% of 0.7 V is
  21 mV. On the workload the block draws 105.2 mW, and the drop reads
  1.73% (12.1 mV on VDD, in the metric array, signoff-6). The grid at 21.6 um read 3.91% on the frozen die
  (closure record, IR drop).

Clocks
------

``core_clk`` enters at the west edge and drives one tree to every core
register, every clock gate and the 11 SRAM clock pins. The SRAM clock
pins are sinks of the register tree like any flop, and the tree builder
balances them with the registers. Each SRAM clock pin loads 25 fF, which
is about 40 flop clock pins.

* Skew at SS aims at 30 ps, the skew allowance of the stage budget
  below. The routed tree spreads the late arrivals at all 18,265
  core_clk register and SRAM clock pins over 31.0 ps at SS (277.2 to
  308.2 ps, mean 295.6 ps, final-8, own clock check), and sign-off finds
  every port register within 9.6 ps of the mean at every corner
  (signoff-6).
* Both modes' constraints limit clock-path transition to 60 ps, at every
  tree pin. The tree aims at 40 ps on estimates that follow the
  extraction rules, and clock gates with more than 33 registers behind
  them take ``ICGx3`` before the tree is built. The worst clock slew is
  54.9 ps at SS and 40.6 ps at FF (final-8, own clock check).
* Clock gates are ``pdcch_clock_gate`` wrappers around ``ICGx1`` (266 in
  the place-4 netlist), one for each register bank with its own
  valid, each lane and each SRAM. Their test enable is ``scan_en``, so
  every gated clock runs during shift.
* ``apb_clk`` has its own small tree for the APB register file and its
  synchronizers (625 scan flops in place-4).
* The two clocks are asynchronous. Every crossing is bounded to one core
  period without clock latency, and its hold check is cut.
* In shift both clocks run at 10 ns, and no chain crosses between them.

Cell libraries
--------------

The block is timed with the kit's NLDM Liberty at two corners. The flow
reads the SS files of its settings for the slow corner and the same names
with ``_SS_`` replaced by ``_FF_`` for the fast corner, in one session.
The timer builds every cell's arcs from the first file that holds the
cell, and gives the other corner only the groups that match those arcs by
pins, timing type, sense and condition. Pin capacitances and limits are
read per corner in any order. Sign-off times each corner in a session of
its own, so there every corner has its own groups. From release 1.5 the
flow reads the RVT SIMPLE file at FF first and every other file at SS
first (``read_corner_libraries`` in ``flow/settings.tcl``), for the reason
below, and the session stops if any group of either corner would be
dropped.

The kit's RVT combinational file at FF,
``asap7sc7p5t_SIMPLE_RVT_FF_nldm_211120.lib.gz``, is a link to a later
characterization (library ``asap7sc7p5t_SIMPLE_RVT_FF_nldm_250407``).
Every other FF file comes from the same release as its SS twin. We
compared the timing groups of all 606 cells of the fifteen file pairs by
related pin, timing type, sense, ``when`` and ``sdf_cond`` conditions and
table kinds (``scripts/liberty_arcs.py``). Seven RVT cells differ:
XNOR2x1, XNOR2x2, XOR2x1 and XOR2x2, and also XNOR2xp5, XOR2xp5 and
HAxp5, which are on the don't-use list and are not placed. The LVT and
SLVT versions have the same groups at both corners. The release 1.3
layout contains 2,016 of the four RVT cells.

.. list-table::
   :header-rows: 1

   * - cells
     - group on input A
     - SS
     - FF
   * - XNOR2x1, XNOR2x2
     - ``positive_unate``, when ``B``
     - yes
     - yes
   * - XNOR2x1, XNOR2x2
     - ``negative_unate``, when ``!B``
     - yes
     - yes
   * - XNOR2x1, XNOR2x2
     - ``non_unate``, no condition
     - no
     - yes
   * - XOR2x1, XOR2x2
     - ``positive_unate``, when ``!B``
     - yes
     - yes
   * - XOR2x1, XOR2x2
     - ``negative_unate``, when ``B``
     - yes
     - yes
   * - XOR2x1, XOR2x2
     - ``non_unate``, no condition
     - no
     - yes

Input B has the same groups with A and B exchanged. Every group is
``combinational`` and holds ``cell_rise``, ``cell_fall``,
``rise_transition`` and ``fall_transition`` tables.

The extra FF group is the default for all input states. For each output
edge its tables are copies of one of the two conditional groups (in
XNOR2x1 those of the negative-unate group, in XNOR2x2 the rise of the
negative-unate and the fall of the positive-unate group). Because it is
non-unate, it also pairs an input edge with the faster table of the other
sense. In instance ``remap6228`` (XNOR2x1) it times A rising to Y rising
in 15.7 ps at FF, where the positive-unate group gives 22.4 ps.

We timed release 1.3's routed layout with both timers in both kinds of
session:

* In the flow's two-corner session the timing graph is built from the
  linked SS cell. A to Y and B to Y keep their two conditional groups,
  and the fast corner reads the FF file's own conditional tables for
  them. The default group is left out. For example, XNOR2x2's A rising to
  Y falling gives 31.5 ps at 40 ps and 0.72 fF at FF, which is the
  negative-unate FF table and not the default group's 26.4 ps. The
  router's timer warns once per cell type and names only input A
  (STA-1122, four lines in each log). OpenROAD warns with STA-1111 for
  both inputs of all seven cells.
* In a session with the FF files alone, which is how sign-off runs, both
  inputs have all three groups, and the default group is timed because
  default arcs are enabled (``sta_cond_default_arcs_enabled`` is 1).
  Sign-off's FF log of release 1.3 has no arc warning.

Hold at FF on release 1.3, with the final SPEF and no derate except in
the last row:

.. list-table::
   :header-rows: 1

   * - session
     - hold endpoints
     - of them in the fan-out of an A pin
     - worst hold through an A pin
   * - two corners, router's timer
     - 38,475
     - 3,507
     - 22.9 ps
   * - two corners, OpenROAD
     - 38,475
     - 3,507
     - 22.9 ps
   * - FF alone, router's timer
     - 38,475
     - 3,507
     - 22.9 ps
   * - FF alone, OpenROAD
     - 38,475
     - 3,507
     - 22.9 ps
   * - sign-off FF, 5% OCV and its own SPEF
     - 38,475
     - 3,507
     - 21.7 ps (worst of these endpoints)

The same 38,475 endpoints have hold checks at SS and at FF in every
session, and each of the 3,507 endpoints in the fan-out of the A pins has
a hold path through an A pin at FF. No hold check goes unchecked through
these cells, so no cell has to be kept off a path and no gap is listed.

The two-corner session misses only the faster pairings of the default
group. With them, 552 endpoints lose hold slack on their paths through an
A pin (588 in OpenROAD), by 0.5 ps at the median and 11.1 ps at most, and
the least of them keeps 26.1 ps. Through B, 642 endpoints lose up to
8.5 ps and keep 29.9 ps or more. The worst hold path through either input
does not change. Sign-off times the default group, so its FF figures
include this loss. Note that the flow's hold repair sees the conditional
delays only, so a later netlist can show up to about 11 ps less hold
slack on these paths at sign-off than the flow reports.

About 600 paths that start or end at ports also move between the two
kinds of session, by up to 10.2 ps. They do not pass through these cells.
Their port delays refer to a register clock pin, and the two kinds of
session pick different pins.

Release 1.5 links the four RVT cells at FF. The FF corner then times the
default group as sign-off does, and on release 1.4's layout the session
part of the hold difference at FF falls from 6.0 ps to 0.5 ps at register
pins (3.8 ps remains at ports, from the choice of reference register).
At SS the four cells then carry one group that the SS file lacks, timed
with the FF file's tables. That only makes SS hold pessimistic (up to
60.6 ps on 1,848 ends, the least of which keeps 37.0 ps of flow slack),
and SS setup moves by under 0.01 ps. Every other file stays linked at SS,
because the tree builder and repair size cells by the linked views: with
all files linked at FF the tree took 1,635 buffers against 1,288, and
with the buffer file linked at FF repair added 530 fewer buffers with the
same timing. The timer offers no per-corner groups within one session
(``define_scene -liberty`` maps onto the linked views the same way, and
``set_disable_timing`` cuts every arc between two pins).

Speed grades
------------

The block is built in two speed grades from one RTL, on the same outline
and pins. ``make GRADE=1350`` (the default) and ``make GRADE=1500`` each
synthesize and lay out the design at the grade's ``core_clk`` period,
each in a build folder of its own, and each grade has its own sign-off
configuration and design file. The settings that differ:

.. list-table::
   :header-rows: 1

   * - setting
     - 1,350 MHz
     - 1,500 MHz
     - why
   * - ``core_clk`` period in both SDCs (``CORE_PERIOD_PS``)
     - 741 ps
     - 666.7 ps
     - the grade; uncertainty and port budgets in picoseconds stay
   * - bench clock (design file)
     - 741 ps (``design.json``)
     - 667 ps (``design_1500.json``)
     - the bench steps its clock in whole picoseconds and predicts its
       edges from the period, so at 666.7 ps its predicted edges drift
       onto the real ones after about 60,000 cycles
   * - repair's area per percent of period
     - the router's default, 1.2
     - 10
     - at 666.7 ps repair stopped 7.3 ps short of its margin at global
       routing with more than half the free area unused
   * - clock gates of the classifier's LLR and decision stages
       (``shared_clock_units``)
     - on the tree like every gate
     - behind one ``BUFx6f`` at their centre, placed ahead of the tree
     - see below
   * - build folder and configuration
     - ``build/``, ``signoff/odawara_pdcch.toml``
     - ``build/grade_1500/``, ``signoff/odawara_pdcch_1500.toml``
     - each grade is judged against its own limits and goals

At 666.7 ps the classifier's C1 to C2 paths (``diff*_q`` behind
``u_gate_c1`` to ``field_q`` behind the ``g_field`` gates) are the
grade's worst, about 594 ps of SLVT logic with nothing left to size. Their
slack rests on the clock path that launch and capture share, and the
tree builder's split of the block by place can fall between their gates.
In release 1.5 the placement moved by a median of 0.3 um, and the tree
split these gates below its second level instead of its third. The
common path fell from 196 to 114 ps, the derate on the unshared branches
cost the paths 15 ps, and the flow's final timing read -0.35 ps at
``g_field[1].field_q[8]``.
The shared buffer keeps the common path down to that buffer (about
170 ps) whatever the split, which gives these paths 22.7 ps of
reconvergence credit, and the grade's worst setup ends then lie in other
units. The 1,350 MHz grade and the compact derivative keep their trees
as they are.

The crossing bound of one core period follows the grade in both modes.
Every other setting, the swap margins below included, is shared. The
design file of the 1,500 MHz grade is generated from ``design.json`` by
``scripts/grade_design.py``, and CI checks that it is current.


Compact derivative
------------------

The compact derivative (``odawara_pdcch_compact``) is the 1,350 MHz
grade's netlist on a smaller outline, for a lower-cost part. It keeps the
grade's function, clock, ports, pin order, pin sides and pin layer, and
takes a new footprint. ``make FOOTPRINT=compact`` lays it out in
``build/compact/`` and ``signoff/odawara_pdcch_compact.toml`` judges it
with the grade's design file and bench. We derived the plan below from
release 1.4's 1,350 MHz layout before the first run.

Outline
~~~~~~~

The outline follows from the rule of the Outline section, with a start
target of 70%. On the grade's netlist the nearest 3:2 die on the 2.16 um
snap is 213.84 x 142.56 um (30,485.0 um2, 91.05% of the grade's die), and
the settings freeze it as the grade's outline is frozen. Left to the
rule, 209 um2 more cells would have given 216.00 x 144.72 um, which
breaks the die limit.

.. list-table::
   :header-rows: 1

   * - item
     - full footprint
     - compact
   * - die
     - 224.64 x 149.04 um
     - 213.84 x 142.56 um
   * - core
     - 220.32 x 144.72 um
     - 209.52 x 138.24 um
   * - core outside the keep-out
     - 31,363.0 um2
     - 28,442.1 um2
   * - cells, SRAMs and taps at the floorplan
     - 12,079.9 + 7,724.6 + 169.0 um2
     - 12,079.9 + 7,724.6 + 155.0 um2
   * - start planned by the floorplan stage
     - 63.68%
     - 70.18%
   * - start read by the floorplan check
     - 63.54%
     - 70.03%
   * - target of the floorplan check
     - 63% +- 1
     - 70% +- 1

The floorplan check takes its target from the configuration
(``START_UTILIZATION`` in ``flow/config.mk``) and holds the die to the
frozen outline, and ``make check-selftests`` shows it refusing each
footprint's floorplan against the other footprint's target.

SRAM arrangement and routing demand
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Kept against the west edge, the keep-out and the east edge, the SRAMs
would give all the lost width to the array's column between the estimate
store and the LL pairs, 67.2 um wide in release 1.4 and 56.4 um here
(-16%), and the band between the SRAM rows loses 6.48 um of its 60.72 um
height. We measured release 1.4's demand per region with ``make
route-demand`` (``scripts/route_demand.py`` on the routed DEF, and the
router's own use per gcell from its global route).

.. list-table:: Routing demand of release 1.4, 1,350 MHz
   :header-rows: 1

   * - region
     - wire, H / V
     - router use, H / V
     - H gcells over 90% / 100%
   * - array column, 67.2 x 144.7 um
     - 23.0 / 26.5%
     - 63.0 / 56.4%
     - 958 / 4
   * - band between the SRAM rows, 220.3 x 60.7 um
     - 24.9 / 26.1%
     - 65.3 / 56.5%
     - 1,300 / 14
   * - array column within the band
     - 30.8 / 32.6%
     - 70.9 / 62.1%
     - 853 / 4
   * - north, between RB3 and LL0
     - 16.9 / 19.1%
     - 55.3 / 49.3%
     - 28 / 0
   * - the nine pin channels
     - 6.6 to 15.7 / 11.5 to 27.4%
     - 45 to 56 / 42 to 58%
     - at most 27 / 0
   * - core
     - 20.5 / 21.0%
     - 60.4 / 53.3%
     - 2,733 / 16

Wire is the routed length in each layer's direction over the free track
length. The router's use counts its 25% reserve, the straps and the
blockages, so 100% is its limit. The tightest region is the array within
the band on the horizontal layers, and its hottest 20 um windows lie at
x = 142 to 182 um, y = 42 to 82 um, where the array meets the LL pairs.
Scaled to the narrower column (x 1.19) and the lower band (x 1.11), the
array within the band would reach 75 to 84% of the router's capacity on
the horizontal layers, with 480 to 2,500 gcells over it, where release
1.4 has 4. The averages stay below the limits, but the tail does not, so
we take the area from the channels and corners, and spread the array by
demand.

* The estimate store turns round. CE0 stands with its back against the
  keep-out and its pins east, CE1 faces it across one channel, and CE2
  stands back to back with CE1 with its pins east into the array. The
  row ends 15.55 um further west.
* The LL pairs stand face to face, LL0 and LL2 with their backs to the
  array and LL1 and LL3 with their backs on the east core edge, so that
  the write bus that all four share drops into the one channel between
  them. Back to back, as in the grade, that bus has to reach both outer
  faces of each pair and wraps round the corners where the array meets
  them, and the first trial placement asked 118% there (review D5).
* The array's column then runs from CE2's pin strip to the backs of LL0
  and LL2, 67.66 um of usable rows against 62.90 um in release 1.4
  (+7.6%), where keeping the grade's LL pairs would have given 63.34 um.
* The REG buffer keeps its place against the west edge, with the same
  channels. The north region between RB3 and LL0 narrows from 73.3 to
  62.5 um. It ran at 55% of the router's capacity, the lowest of the
  open regions.
* Channels stay 15.552 um. The pin channels ran at 45 to 58%, and a
  narrower one leaves rows under the 14 um that the taps need.

.. list-table:: SRAM positions of the compact derivative (lower-left corners, um)
   :header-rows: 1

   * - SRAM
     - x, y
     - orientation
     - pins face
   * - RB0, RB1
     - 17.712 and 34.432, 98.400
     - R0, MY
     - west channel, shared channel
   * - RB2, RB3
     - 66.704 and 83.424, 98.400
     - R0, MY
     - shared channel, north region
   * - CE0
     - 25.000, 2.160
     - MY
     - channel shared with CE1
   * - CE1, CE2
     - 57.272 and 73.992, 2.160
     - R0, MY
     - channel shared with CE0, array
   * - LL0, LL1
     - 162.688 and 194.960, 98.400
     - MY, R0
     - channel between them
   * - LL2, LL3
     - 162.688 and 194.960, 2.160
     - MY, R0
     - channel between them

Placement density
~~~~~~~~~~~~~~~~~

Global placement of release 1.4 read a minimum feasible density of 0.641
(13,430 um2 of cells on 20,965 um2 of free rows). The compact core has
2,921 um2 less, all of it free rows, so the same cells need 0.744. Timing
repair inside global placement added 2.0% in release 1.4, and the routed
cells fill about 0.81 of the free rows. We set the target density to 0.80
(0.70 in the grades), which leaves about 4 points over the feasible
density for spreading, and turn on routability-driven placement, so that
the placer widens cells where its own estimate of demand runs high, at
the LL pair corners first. The grades keep their settings.

Pins
~~~~

The pins keep their edges, order, layer, pitch and interface gaps. Only
their positions move, with the centre of the span.

.. list-table::
   :header-rows: 1

   * - edge
     - span between the SRAM rows
     - pins, extent
     - pin centres
   * - west
     - 50.24 um (y = 46.16 to 96.40 um)
     - 248, 49.152 um
     - y = 46.716 to 95.868 um
   * - east
     - 50.24 um
     - 47, 9.984 um
     - y = 66.300 to 76.284 um

Four tracks stay the pitch, because the west set at four tracks fits the
span with 1.09 um to spare, and five would need 1,268 tracks (60.9 um).
Every pin moves 67 M4 tracks (3.216 um) south, with the centre of the
span, and the east pins 10.8 um west with the edge. The floorplan check
holds the new positions to the same rules and the interface gaps to
exactly 16 tracks. The hand-off compares the derivative's abstract with
its pin table (``tests/pins/compact_1.5.txt``), which
``scripts/shift_pin_table.py`` derives from release 1.2's by that move,
and CI checks that it is current.

Power grid
~~~~~~~~~~

The grid keeps its layers, widths and pitches (M5 at 8.1 um, M6 to M9 at
10.8 um), with offsets from the core's corner, so each strap lies where
it lies in the grades relative to the south-west corner, and M9 gives 19
pins of each net where the grade has 20. The block draws the same
current from 13% fewer free rows (18,503 against 20,965 um2), so we
expect the static drop to rise in that proportion, from 1.60%
(signoff-12) to about 1.82%, against the 3% limit, with each SRAM at
2 mW.

Spares
~~~~~~

The spare settings stay: 88 clusters of the same mix (880 cells, 1.0% of
the grade's 88,335 placed cells), one in every tile of a 10 x 6 grid that
rows cover at least half of, and the rest by the cells of the metric
array and the classifier. The tiles shrink with the core to 20.95 x
23.04 um.

Timing
~~~~~~

The longest wires (the west pins to the input stage, the REG buffer to
the precompute, the tree levels to the classifier) shorten by about 5%,
and denser rows add detours and hold buffers in the array. Some paths
lengthen: CE2's read data runs back west across CE1 and CE2 to the
registers in the CE0 channel, the solver writes CE0 from behind its
back, and lanes that placement puts near the LL pairs lengthen M1 and
T1. Each of these is a path class of ``make path-survey``, whose budgets
are those of the timing budget below. We expect the worst setup slack
within 5 ps of the grade's +12.7 ps (signoff-12) and hold as in the
grade, and we judge the first layout at global routing. ``make
swap-margin`` on the derivative's routed layout checks that the swap's
margins hold there too.

Wide-memory derivative
----------------------

The wide-memory derivative (``odawara_pdcch_wide``) is the 1,350 MHz
grade with its eleven 256x64 SRAMs replaced by three 256x128, one 256x64
and one 256x256 (microarchitecture, Wide-memory derivative). It keeps the
grade's outline (224.64 x 149.04 um), keep-out, pin table, clock and
settings, so that it drops into the grade's place. ``make MEMORY=wide``
lays it out in ``build/wide/`` and ``signoff/odawara_pdcch_wide.toml``
judges it with its own design file. We planned the arrangement below from
the data flow and release 1.5's routing demand before the first layout.

Start utilization
~~~~~~~~~~~~~~~~~

The floorplan counts LEF footprints, and the five macros take 7,708.7
um2 against the eleven's 7,724.6 um2 (3 x 1,404.5 + 702.2 + 2,793.0).
The derivative's netlist has 192 more flops for the LL holding register
and about 1,170 fewer cells, mostly address and enable logic of the
banks it no longer has. The floorplan stage plans 63.35% on the grade's
outline, and the floorplan check reads 63.21% on the floorplan of wide-2,
within its 63% +- 1.

Macro arrangement
~~~~~~~~~~~~~~~~~

The 84 um macros fill 58% of the 144.72 um core height, so two of them
can never stand in one column, and each reaches 42 um into the band
between the grade's SRAM rows (y = 44.16 to 104.88 um), where the pins
lie. The fixed pin spans, taken from release 1.2's pin table, are y =
49.92 to 99.10 um on the west edge (248 pins) and y = 69.50 to 79.51 um on
the east edge (47 pins). The floorplan check keeps every macro 28 um
(two minimum channels) off both spans, so that the pin wires and the
input and output stages turn into the core before any macro, and fails a
layout with two 84 um macros in one column.

.. list-table:: Routing demand of release 1.5, 1,350 MHz (``make route-demand``)
   :header-rows: 1

   * - region
     - wire, H / V
     - router use, H / V
     - H gcells over 90% / 100%
   * - band between the SRAM rows, 220.3 x 60.7 um
     - 25.0 / 26.2%
     - 65.4 / 56.5%
     - 1,377 / 16
   * - array column within the band, 67.2 x 60.7 um
     - 31.0 / 32.2%
     - 71.0 / 61.8%
     - 898 / 4
   * - array column, 67.2 x 144.7 um
     - 23.0 / 26.2%
     - 62.9 / 56.1%
     - 989 / 5
   * - north, between RB3 and LL0, 73.3 x 42.0 um
     - 16.7 / 18.9%
     - 55.1 / 49.0%
     - 17 / 0
   * - core
     - 20.7 / 21.1%
     - 60.5 / 53.3%
     - 3,224 / 23

The band carries the east-west flow from the west pins through the
precompute and the array to the classifier, on the horizontal layers,
and is the tightest region. Any 84 um macro blocks M2 and M4 in part of
it. We therefore stand all five macros along the north edge, so that the
strip below y = 62.88 um stays open across the whole core: 60.7 um high,
as high as the grade's band, and free of macros where the grade had its
south row. The band's upper 42 um loses the macros' 83.4 um of width,
which the open south row gives back in area. The short estimate macro
stands at the north edge too, so that it stays beside its partner.

* The REG buffer pair stands back to back north of the input stage, RB0
  with its pins west over the input stage and RB1 with its pins east.
  RB0 stands 40.55 um from the west edge, outside the west pin span's
  clearance.
* The estimate store stands east of it, CE0 (bits 127:0, 84 um) with its
  pins west facing RB1 across one channel, and CE1 (bits 191:128, 42 um)
  back to back with it, pins east, their tops on the core edge. The rest
  of CE0's back, below CE1, faces 51.9 um of rows to the LL macro. The
  floorplan check lets partners of unequal height share one end, and
  holds the rest of the taller one's back to the 14 um channel minimum. Both feed the precompute below them
  through the REG buffer's estimate read, and the estimator writes CE0
  from the south-west.
* The LL macro (33.25 um wide) stands north of the classifier with its
  pins west, where the LL write and the output's read select meet, and
  31.1 um of rows between it and the east core edge hold the output
  stage. Its east side lies 33.3 um from the east edge, outside the east
  span's clearance.
* Channels stay 15.552 um, as in the grade, since the pin channels ran at
  45 to 58% of the router's capacity.

.. list-table:: SRAM positions of the wide-memory derivative (lower-left corners, um)
   :header-rows: 1

   * - SRAM
     - x, y
     - orientation
     - pins face
   * - RB0, RB1 (256x128)
     - 40.552 and 57.272, 62.880
     - R0, MY
     - input stage, channel shared with CE0
   * - CE0 (256x128)
     - 89.544, 62.880
     - R0
     - channel shared with RB1
   * - CE1 (256x64)
     - 106.264, 104.880
     - MY
     - region north of the array
   * - LL0 (256x256)
     - 158.126, 62.880
     - R0
     - classifier

A first arrangement with the estimate store in the south (CE0 at x =
89.54 um from the south edge) cut the precompute's region in the band
from both sides. With two 256x128 in the LL store (wide-1) both
arrangements reached global routing alike (+19.58 and +19.05 ps after
repair, 15 and 17 gcell edges into the router's reserve), so the plan
keeps the open south strip, which the wider LL macro needs more.

Pin access and power
~~~~~~~~~~~~~~~~~~~~

The 256x128 macros have 269 pins on the long edge, six M4 tracks apart,
as the 256x64 has, and the 256x256 has 525, three tracks apart, which
leaves two free tracks between neighbours for the router's access. Each
pin edge keeps a 4.32 um soft blockage strip, so that global placement
leaves room for the wires where they leave the macro, and the detailed
router must find an access point on every macro pin (the routed DRC and
the unconnected-pin count show it).

The locked limits give each macro 2 mW of IR power for each 64 bits of
word: 4 mW for a 256x128 and 8 mW for the 256x256, 22 mW in all as in
the grade, now in five places along the north edge. The macro grid keeps
its M5 straps at 2.16 um over every macro to the M6 straps. Every macro
draws 2.85 mW per 1,000 um2 of its footprint, as the 256x64 does, so we
expect the static drop near the grade's 1.63% (signoff-15), against the
3% limit.

Swap margins
~~~~~~~~~~~~

The derivative takes the threshold swap's margins from its own measure,
``make swap-margin`` on wide-2 against that layout's sign-off timing
(rule of Threshold swap margins below).

.. list-table::
   :header-rows: 1

   * - flow minus sign-off (ps), worst on near-critical ends
     - setup at SS
     - hold at FF
   * - ends near the flow's worst
     - 2.32
     - 5.19
   * - ends near sign-off's worst
     - 2.32
     - 6.47
   * - allowance for further swaps
     - 3.5
     - 0.7
   * - margin, rounded up
     - 6
     - 8

The swap keeps 6 ps of setup at SS in the derivative (10 ps in the other
configurations) and the hold floor of 8 ps, and hold repair on extracted
wires keeps running to the floor. The grade's larger setup difference
(5.8 ps) came from a few lane registers whose extraction reads slower in
sign-off. In the derivative the worst is 2.32 ps, at a broadcast copy.

Timing budget
-------------

Every register-to-register stage in the core gets the same budget at SS
(0.63 V, 100 C). We read the flop figures in the kit's Liberty
``asap7sc7p5t_SEQ_LVT_SS_nldm_220123`` (and its RVT twin for the last
row of the table): the ``CLK`` to ``QN`` arc
(``cell_rise`` and ``cell_fall``, indexed by clock transition and output
load) and the ``D`` to ``CLK`` ``setup_rising`` constraint (indexed by
data and clock transition). All are read at a clock transition of 40 ps.

.. list-table::
   :header-rows: 1

   * - cell
     - load
     - clock to QN, rise / fall (ps)
     - setup, data at 40 / 80 ps (ps)
   * - SDFHx1, LVT
     - 2.88 fF
     - 77.5 / 77.0
     - 23.0 / 30.2
   * - SDFHx1, LVT
     - 5.76 fF
     - 94.3 / 92.2
     - 23.0 / 30.2
   * - SDFHx3, LVT
     - 23.04 fF
     - 125.5 / 130.5
     - 25.2 / 30.8
   * - SDFHx4, LVT
     - 23.04 fF
     - 92.4 / 90.7
     - 24.4 / 33.3
   * - SDFHx1, RVT
     - 5.76 fF
     - 124.6 / 124.7
     - 33.2 / 41.3

A scan flop driving 3 to 6 fF thus costs 100 to 125 ps, which we budget
as 115 ps.

.. list-table::
   :header-rows: 1

   * - item
     - ps
   * - period
     - 741
   * - setup uncertainty
     - 22
   * - 5% derate on the data path and the unshared clock branches
     - about 45
   * - skew allowance
     - 30
   * - scan flop clock to output and setup (SDFHx1, LVT)
     - about 115
   * - logic and wire per stage
     - about 525

The derate line is 5% of a data path of about 620 ps (31 ps) plus 5% of
an unshared clock branch of about 140 ps on the launch and on the capture
side (14 ps). The branch length is an estimate until the tree is built.

* The budget holds only for LVT or SLVT flops. An RVT scan flop costs
  about 40 ps more, which no stage in P1 to T2 can absorb. Synthesis
  made 87% of the flops RVT where its estimate had slack (runs/, Trial
  synthesis), so the flops of the balanced stages must move to LVT as
  timing closes behind the tree.
* The broadcast copies drive up to 24 loads, about 23 fF with their wire.
  SDFHx4 does this in 92 ps, where SDFHx3 needs 130 ps, so the copies
  must end up as SDFHx4. The scan swap turns the plain flops into SDFHx1
  to SDFHx3 only, so the x4 size has to come from repair.
* Stage P1 starts at an SRAM output. The SRAM has a typical view only and
  is derated by 10%, so its 218 ps clock to output becomes 240 ps. That
  leaves about 380 ps for buffering the read data and the logic after
  it, after the setup, the skew allowance and the derate.
* Paths into the SRAMs see a flat 50 ps setup and 50 ps hold on every
  input in the SRAM's view. The hold figure asks for about five hold
  buffers on each of the 74 inputs of each SRAM, about 4,000 in all,
  placed in the channels.
* The stage-balance target covers P1 to T2. Each stage's worst routed
  path must lie within 111 ps (15% of 741 ps) of the slowest stage's.
* The synchronized core reset is a register output that gates
  ``re_ready``, ``llr_valid``, ``cls_valid`` and ``cls_error`` at their
  pins. It must reach the east pins within the output budget, so the pin
  gates need their own branch of the reset net, apart from its tree to
  the synchronous clears.

Place-4 (runs/, Floorplan and placement) meets ideal-clock timing with
+11.9 ps. Its worst path, an M3 sum in lane 29, launches from an LVT
flop in 74 ps and is captured by an RVT flop with 41 ps of setup, so
the flop costs 115 ps as budgeted. Its logic and wire take about 590 ps
with the derate, 564 ps without it, which is about 40 ps over the
525 ps of the budget. The skew allowance and the clock-branch derate (about 44 ps) are
not yet spent at placement. After the tree and routing, repair closed
the block at +25.2 ps of setup slack at SS (signoff-6), with SLVT flops
at the ends of the near paths, so the estimate
of about -30 ps was too pessimistic. An LVT capture flop would give back
11 to 18 ps more.

The port budgets are in the integration notes.

Threshold swap margins
~~~~~~~~~~~~~~~~~~~~~~

The threshold swap (``flow/vtswap.tcl``) judges every swap by the flow's
own timing of the routed design. That timing has both corners in one
session and reads the router's extraction. Sign-off extracts again with
OpenROAD and times each corner in a session of its own. The swap must
therefore keep each setup end at SS and each hold end at FF above zero by
the most that the flow's slack can exceed sign-off's at the same end.

We measured that difference end by end on release 1.3's final database
with ``scripts/swap_margin.tcl`` and ``scripts/swap_margin.py``. The Tcl
script times the design in four ways (``MARGIN_CONFIG``), and each part
of the difference is taken between two neighbours:

* ``flow``: both corners in one session on the flow's SPEF, read as the
  threshold swap reads them;
* ``corner``: one corner a session on the flow's SPEF, in sign-off's
  order of reading;
* ``signoff_spef``: as ``corner``, on sign-off's SPEF of that corner;
* ``signoff_timer``: as ``signoff_spef``, run in openroad on the final
  DEF.

``signoff_timer`` gives the slack of sign-off's own table
(``timing/func/*/sta.tsv``) to within 0.001 ps at every one of the 38,741
setup and 38,475 hold ends, so it stands for sign-off in what follows. The figures cover
the ends within 60 ps of the flow's worst slack: 6,599 setup ends at SS
and 31,604 hold ends at FF. A positive difference means that the flow
reads the end better than sign-off does.

.. list-table::
   :header-rows: 1

   * - flow minus sign-off (ps)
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
   * - derates and the SRAM's typical view
     - 0
     - 0
   * - total, end by end
     - 5.8 / 1.8 / -1.6 / -8.9
     - 7.3 / 4.4 / 2.8 / 0.6

The parts do not add up row by row, because each column is taken over
the ends separately. The total is the difference at each end.

* The session matters at FF. In the two-corner session the cells link
  to the SS libraries, and the FF views of four RVT XOR2 and XNOR2 cells
  hold arc groups that the SS views lack, which the router's timer passes
  over. The adder paths of the lanes and the precompute then read up to
  6.2 ps too well for hold. With the FF libraries read first, the
  largest session part at FF falls to 3.5 ps, at two ``scan_out`` ports.
* At the ports the session part comes from the reference register of the
  port budgets. Each session picks its own, and the flow picks it over
  both corners before the parasitics are read. Among the near-critical
  ends this gives 1.1 ps at SS and 3.5 ps at FF.
* Sign-off sets the via resistances before it extracts (17.2 ohm on V1
  to V3, 11.8 on V4 and V5, 8.2 on V6 and V7, 6.3 on V8 and V9). The same
  extraction without them reads the near-critical setup ends 3.4 ps
  faster on average and up to 11.8 ps faster. The router's extraction
  reads these ends 11.1 ps slower on average than that one, so the flow
  is pessimistic for most setup ends. It is still optimistic by up to
  5.8 ps at a few lane registers (``u_metric_array.g_lane[26]``,
  ``y1_q[6]``: flow 35.6 ps, sign-off 29.7 ps).
* Both timings hold the same derates, 5% on cells and wires and 10% on
  the SRAM, and every session gives the SRAM's clock to output as
  239.8 ps late and 196.2 ps early, its typical 218 ps derated. The
  derates and the typical-only SRAM view therefore add nothing to the
  difference. Figures at SRAM pins stay estimates.
* Both timings subtract the same uncertainty, 22 ps for setup and 8 ps
  for hold, so the uncertainty covers none of the difference.

The swap itself moves the difference. On the swap's input (the routed
database before the swap, with the swap's own extraction, against
OpenROAD's extraction with sign-off's via resistances) the worst setup
difference was 2.3 ps and the worst hold difference 6.6 ps. After the
swap they are 5.8 ps and 7.3 ps. A lower margin lets more cells swap, so
we allow for one more step of that size.

.. list-table::
   :header-rows: 1

   * - item
     - setup at SS (ps)
     - hold at FF (ps)
   * - worst difference on near-critical ends
     - 5.8
     - 8.0
   * - allowance for further swaps
     - 3.5
     - 0.7
   * - uncertainty, derates, SRAM view
     - 0
     - 0
   * - sum
     - 9.3
     - 8.7
   * - margin, rounded up
     - 10
     - 9

The hold row takes 8.0 ps, the worst difference over the ends within
60 ps of sign-off's worst hold slack, which is larger than the 7.3 ps
over the ends near the flow's worst. The setup figure is 5.8 ps in both
selections. The threshold swap should therefore keep ``setup_margin`` at
10 ps and ``hold_floor`` at 9 ps. Both margins rest on release 1.3's
layout and must be measured again when the extraction, the library
reading order or the timer changes.

Release 1.5 changed the library reading order, so we measured again on
release 1.4's 1,350 MHz layout (``make swap-margin`` against signoff-12,
with the new order in the flow's session).

.. list-table::
   :header-rows: 1

   * - flow minus sign-off (ps), worst on near-critical ends
     - before
     - after
   * - hold FF, session part
     - 6.0
     - 3.8 (ports; register pins 0.5)
   * - hold FF, total, ends near the flow's worst
     - 6.6
     - 6.6
   * - hold FF, total, ends near sign-off's worst
     - 8.0
     - 6.6
   * - setup SS, total
     - 5.8
     - 5.8

With release 1.3's allowance of 0.7 ps for further swaps, the hold floor
is 6.6 + 0.7 = 7.3 ps, rounded up to 8 ps. Setup keeps 5.8 + 3.5 = 9.3 ps,
so 10 ps. The margins of hold repair follow from the floor. On extracted
wires after detailed routing, repair runs to the floor itself when an end
lies below it (it ran to 3 ps before, under the measured difference).
Behind the tree and on global routes the margin stays 10 ps, because
hold loses about 1.3 ps from the global routes to the routed extraction
(10.01 to 8.68 ps on release 1.4).

Status of the figures
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - status
   * - outline, SRAM positions, pin spans, grid pitches
     - derived from the flow's settings and the place-4 netlist
   * - utilization of 62.0% and 66%, routing demand, worst paths
     - place-4, placed with ideal clocks and estimated wires
   * - setup +25.2 ps and hold +9.1 ps, routed and extracted
     - signoff-6
   * - flop delays and setup
     - read from the kit's Liberty at the loads above
   * - derate of 45 ps, unshared branch of 140 ps
     - budget estimate
   * - SRAM clock to output, P1 budget, hold buffer count
     - estimate, because the SRAM has a typical view only
   * - insertion delay 295.6 ps, spread 31.0 ps, clock slew 54.9 ps at SS
     - final-8 (own clock check)
   * - static drop 1.73%
     - signoff-6, an estimate on the SRAM's views
   * - pin positions, spare count and tiles
     - final-8 (floorplan and spare checks)
