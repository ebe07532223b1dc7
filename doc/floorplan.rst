Odawara-PDCCH floorplan and clocking
====================================

The block is one flat level, a 3:2 rectangle that is wider east to west,
because the data flows that way. REs enter at the west edge, the REG
buffer and the estimate store feed the precompute from the north-west and
the south-west, the metric array fills the middle at full height, and the
classifier with its LL store writes to the east edge. A 25 x 25 um
keep-out on all layers sits in the south-west corner for the modem's
process and temperature monitor.

One RTL gives four configurations. This note describes the 1,350 MHz
grade first and then what the others change.

.. list-table::
   :header-rows: 1

   * - configuration
     - make variable
     - ``core_clk``
     - die (um)
     - SRAMs
   * - 1,350 MHz grade
     - (default)
     - 741 ps
     - 224.64 x 149.04
     - 11 x 256x64
   * - 1,500 MHz grade
     - ``GRADE=1500``
     - 666.7 ps
     - 224.64 x 149.04
     - 11 x 256x64
   * - compact derivative
     - ``FOOTPRINT=compact``
     - 741 ps
     - 213.84 x 142.56
     - 11 x 256x64
   * - wide-memory derivative
     - ``MEMORY=wide``
     - 741 ps
     - 224.64 x 149.04
     - 3 x 256x128, 256x64, 256x256

Every size below follows from the flow's settings and the kit's views.
Measured figures name their run, and the trials that led to the plan are
in the run records (floorplan trials record, and the placement, compact,
wide and speed grade records).

Outline
-------

The floorplan stage sizes the core so that cells, taps and SRAMs fill a
target share of the core outside the keep-out: 63% for the full outline
and 70% for the compact one. The die is 3:2 and snapped to 2.16 um, which
is 8 rows of 0.27 um and 45 M4 tracks of 0.048 um, so the SRAMs' M4 pins
stay on tracks. The core lies 2.16 um inside the die. Of the die heights
near the estimate, the one whose utilization comes nearest the target is
taken, and taps are counted at one per 25 um of every row plus one at
each row end.

Both outlines are frozen in the settings (``frozen_die``), so a later
netlist keeps them and only the planned utilization moves.

.. list-table::
   :header-rows: 1

   * - item
     - full outline
     - compact outline
   * - die
     - 224.64 x 149.04 um
     - 213.84 x 142.56 um
   * - core
     - 220.32 x 144.72 um
     - 209.52 x 138.24 um
   * - keep-out inside the core (22.84 x 22.84 um)
     - 522 um2
     - 522 um2
   * - core outside the keep-out
     - 31,363.0 um2
     - 28,442.1 um2
   * - cells, SRAMs and taps at the floorplan (1,350 MHz netlist)
     - 12,079.9 + 7,724.6 + 169.0 um2
     - 12,079.9 + 7,724.6 + 155.0 um2
   * - start planned by the floorplan stage
     - 63.68%
     - 70.18%
   * - target of the floorplan check
     - 63% +- 1
     - 70% +- 1

The floorplan check takes its target from the configuration
(``START_UTILIZATION`` in ``flow/config.mk``) and holds the die to the
frozen outline. The starts it read in release 1.9 are 63.58%
(1,350 MHz, signoff-27), 62.95% (1,500 MHz, signoff-29), 70.07% (compact,
signoff-28) and 63.72% (wide-memory, signoff-30). Scan flops, repair,
the broadcast copies, the clock tree and hold buffers then add about 7
points by the routed database.

Keep-out
--------

The keep-out spans (0, 0) to (25, 25) um in die coordinates. The
floorplan stage puts a placement blockage and a routing obstruction on
every routing layer over it, and cuts the rows back to its edge plus the
0.54 um halo. The grid stage stops with an error if any supply shape
enters it.

SRAM placement
--------------

Each ``fakeram_256x64`` is 16.72 um wide and 42 um high, with all its
signal pins on the west edge in M4 and its supply bars in M4 across the
full width. It obstructs M1 to M4 only. Every SRAM stands upright, and
pairs stand back to back, R0 with its pins to the west and MY with its
pins to the east. Every pin edge then faces open rows of at least the
channel width, 15.552 um, which leaves 14.47 um of rows after the 0.54 um
halo on each side. The kit places no tap in a row shorter than 14 um
beside a macro, and sign-off wants every cell within 30 um of a tap, so
the floorplan stage stops if any row is shorter than 14 um.

.. list-table:: SRAM positions of the full outline (lower-left corners, die coordinates)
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

The positions follow from the core edges, the keep-out and the channel
width, so they move with the outline.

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
  Global placement stays out of the strip where the pin wires leave the
  macro, and repair and legalization may still put cells there, such as
  the hold buffers of the SRAM inputs (floorplan and placement record,
  SRAM pin corner).

Placement is timing driven with no region or fence. The input stage and
the APB register file sit at the west pins between the SRAM rows, the
32 lanes fill the middle, and the tree levels lead east to the
classifier between the LL pairs. Placement density is 0.70. Every
broadcast flop of the precompute and the array that reaches more than
24 loads is copied once for each compact cluster of its loads, and again
after timing repair (``flow/clone_broadcast.tcl``).

Pins
----

Signal pins are 0.084 x 0.024 um rectangles on M4 at the die edge, placed
by the floorplan stage at computed positions and fixed, so a rebuild gives
the same shapes. West and east pins lie between 2 um above the south SRAM
row and 2 um below the north row (y = 46.16 to 102.88 um on the full
outline), so they clear the keep-out and leave the SRAM channels free.

* Interfaces follow the data flow from north to south. The west edge
  carries the RE input, then ``core_clk`` and ``core_rst_n``, the APB
  port with its clock and reset, and ``scan_en`` with the scan inputs.
  The east edge carries the LLR output, the class outputs and the scan
  outputs.
* Within an interface the handshake comes first and each bus follows,
  bit 0 southmost.
* Pins of one interface stand four M4 tracks apart (0.192 um), and
  interfaces 16 tracks apart (0.768 um). Every pin is centred on an M4
  track, and each edge's set is centred in the span.

Four tracks leave three free M4 tracks between neighbouring pins, so the
router can step each pin's wire up to M5 beside the next pin's wire.
Five tracks would need 59.0 um on the west edge, more than the 56.7 um
span.

.. list-table::
   :header-rows: 1

   * - edge
     - pins
     - interfaces
     - tracks
     - pin centres, full outline
   * - west
     - 248
     - 4
     - 1,024 (49.152 um)
     - y = 49.932 to 99.084 um
   * - east
     - 47
     - 3
     - 208 (9.984 um)
     - y = 69.516 to 79.500 um

The floorplan check (``make floorplan-check``) holds every pin to its
edge, its place in this order, its pitch, its track and its fixed
status. The hand-off compares each abstract with the configuration's pin
table (``tests/pins/release_1.2.txt``, compact ``tests/pins/compact_1.5.txt``),
and the integration notes give each interface's first and last pin.

Spare cells
-----------

Spare cells let a late logic fix go in by a change of the metal layers
alone. They are added after global placement (``flow/spare_cells.tcl``)
in 88 clusters of ten cells, each cluster with a ``TIELOx1`` of its own.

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
short of time. The count is 1% of the 87,712 placed cells of release 1.0,
so 880 spare cells and 88 tie cells. The spare check holds them to 0.9%
to 1.5% of the placed cells.

* The core is cut into a 10 x 6 grid of tiles. Every tile whose rows
  cover at least half of it gets one cluster (47 tiles on the full
  outline), and the other 41 go to the tiles in proportion to their
  cells of the metric array and the classifier, up to three a tile.
* Every spare input and the D, SE and SI pins of a spare flop take the
  cluster's tie cell, and outputs are left open.
* A spare flop's clock pin is on ``core_clk`` ahead of every clock gate,
  so the tree builder balances it and an ECO that uses it needs no clock
  wire. SE and SI tied low keep it off the scan chains.
* Gates and tie cells are ``dont_touch``. Flops are not, because the
  tree builder stops at a ``dont_touch`` sink.
* Spares are named ``spare_c<column>_r<row>_<cluster>_<function><index>``
  and their tie cells ``spare_c<column>_r<row>_<cluster>_tie``.

``make spare-check`` holds the count, the mix, the ties, the
``dont_touch`` marks and the spread on the routed database, and fails if
any row point lies more than 30 um from a cluster with spares left.

Electrical limits and routing layers
------------------------------------

Both modes set a fanout limit of 32 on every net, clock nets included,
and sign-off's electrical check judges it. The broadcast copies drive at
most 24 loads, and a clock leaf of 32 flop clock pins loads 14.3 fF
(0.45 fF each) before its wire.

Signals route on M2 to M7 and clock nets on M4 to M7. M8 and M9 carry
only the power grid. The flow estimates clock wires with M5's resistance
(19 ohm/um), because the platform's default of 51 ohm/um is far above
that of the layers the tree runs on, and it reads the extraction rules
for its estimates, so the tree and repair see the routed wires' coupling.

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
     - offset (um)
     - track share, both nets
   * - M1, M2
     - horizontal rails
     - 0.018
     -
     - 0.27, one a row
     -
     -
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 8.1
     - 2.0
     - 3.0%
   * - M6
     - horizontal
     - 0.288
     - 0.096
     - 10.8
     - 2.0
     - 5.3%
   * - M7
     - vertical
     - 0.544
     - 0.128
     - 10.8
     - 4.0
     - 10.1%
   * - M8
     - horizontal
     - 1.6
     - 1.6
     - 10.8
     - 6.0
     - 29.6%
   * - M9
     - vertical
     - 1.6
     - 1.6
     - 10.8
     - 6.0
     - 29.6%

* The M5 pitch is under half the SRAM width, so every SRAM is crossed by
  at least one core strap of each net. Over each macro the core's M5
  straps give way to the macro grid: M5 straps 0.216 um wide at 2.16 um
  (offset 0.54 um), on the macro's M4 supply bars and up to the M6
  straps. An SRAM draws about 6 mW on the workload, and with the core's
  two straps a net the SRAMs read the worst drop.
* M7 to M9 at 10.8 um put a VDD and a VSS pin within 7 um of every edge.
  At 21.6 um the east edge lay 18 um from the nearest VDD pin and the
  drop read 3.91% (closure record, IR drop).
* The rails connect to M5 through via stacks at every M5 strap, so a rail
  segment between vias is at most 8.1 um long.
* The V6 and V8 via arrays are set to cut pitches of 0.078 and 0.114 um,
  because the default arrays break the kit's cut spacing.
* Offsets count from the core's corner, so on the compact outline every
  strap lies where it lies on the full one relative to the south-west
  corner, and M9 gives 19 pins of each net where the full outline has 20.

The static drop must stay within 3% on each rail, with the limits' SRAM
powers (2 mW for each 64 bits of word). Sign-off judges it at the typical
corner, where 3% of 0.7 V is 21 mV. In release 1.9 the worst rail reads
1.66% (1,350 MHz, signoff-27), 1.88% (1,500 MHz, signoff-29), 1.70%
(compact, signoff-28) and 1.41% (wide-memory, signoff-30).

Clock tree
----------

``core_clk`` enters at the west edge and drives one tree to every core
register, every clock gate and every SRAM clock pin. The SRAM clock pins
are sinks of the register tree like any flop, so the tree builder
balances them with the registers. Each loads 25 fF, about 40 flop clock
pins. ``apb_clk`` has its own small tree for the APB register file and
its synchronizers. The two clocks are asynchronous, every crossing is
bounded to one core period without clock latency, and its hold check is
cut. In shift both clocks run at 10 ns, and no chain crosses between
them.

The clock tree stage (``flow/cts.tcl``) does the following, in order:

* Buffers every switching port, because sign-off wants each port on a
  buffer of its own.
* Takes ``ICGx3`` for every clock gate with more than 33 registers
  behind it, since ``ICGx1`` left the gate's leaf buffers near 80 ps of
  slew at SS. Clock gates are ``pdcch_clock_gate`` wrappers, one for each
  register bank with its own valid, each lane and each SRAM bank, and
  their test enable is ``scan_en``, so every gated clock runs during
  shift.
* In the 1,500 MHz grade only, drives the clock pins of the classifier's
  LLR and decision gates from one ``BUFx6f`` at their centre (Speed
  grades).
* Builds the tree from ``BUFx2`` to ``BUFx24`` with ``-max_skew 30`` and
  ``-max_slew 40``, and routes it with double spacing on M5 to M7. The
  kit's width tables allow no width between the least and five times it
  on those layers, so the rule doubles the spacing alone.
* Hands the SE pins of the moved clock gates to the nearest scan-enable
  leaf again (Scan-enable tree).

The skew aim of 30 ps is the skew allowance of the stage budget. Both
modes' constraints limit clock-path transition to 60 ps at every tree
pin, and the tree aims 20 ps under it, because routing still adds to the
upper nets. On the release 1.7 label the ``core_clk`` tree of the
1,350 MHz grade has 1,332 buffers, 1,035 of them leaves, with 16.6 ps of
skew (power record, Release 1.7).

Scan-enable tree
----------------

``scan_en`` reaches about 19,000 SE pins (every scan flop and clock
gate), and no mode times a change of it, so nothing would hold the depth
of a buffer chain on it. Placement therefore builds it a tree of its own
once the broadcast copies exist (``flow/scan_enable_tree.tcl``).

* Median splits on the wider side form groups of at most 24 pins, so
  every level stays under the fanout limit of 32.
* Leaves are ``BUFx4f`` (``BUFx2`` in the compact derivative, for area),
  the levels above ``BUFx8`` and then ``BUFx12f``.
* The port drives one root ``BUFx12f``, placed at the centre of the pin
  and the top buffers. Wired straight to the top buffers, the port saw
  356 ps of slew at the far ones against the kit's 320 ps, and a root at
  the pin would leave about 265 ps at its far loads.
* Every tree buffer and net is ``dont_touch``, so repair leaves it alone.
* A load farther than 20 um from its leaf moves to the nearest leaf with
  fewer than 20 loads. This runs once the tree is built and again after
  the clock tree, which moves most clock gates, some by more than 50 um.

The setup check from ``scan_en`` is cut in the clock tree and later
stages, because the crossing bound would leave its tree too little time
to reach the APB flops. ``make scan-enable-check`` measures the tree at
SS on every routed layout against the kit's 320 ps slew limit. In
release 1.9 the latest SE arrival and the worst slew are 319.2 and
92.0 ps (1,350 MHz), 370.2 and 86.5 ps (1,500 MHz), 366.5 and 169.3 ps
(compact) and 335.5 and 93.1 ps (wide-memory).

Hold repair
-----------

Hold is repaired behind the tree and on global routes with a margin of
10 ps, and after detailed routing to the swap's hold floor of 8 ps when
an end lies below it. The 10 ps are the floor plus the 1.3 ps that hold
loses from the global routes to the routed extraction (10.01 to 8.68 ps
on release 1.4), rounded up.

Hold repair pads no end that already meets its margin, in any
configuration. The 741 ps layouts (the 1,350 MHz grade, the compact
derivative and the wide-memory derivative) also take out the hold
buffers that the global routes show to be spare (``flow/hold_recovery.tcl``).
The 1,500 MHz grade pads nothing and keeps its spare buffers.

Cell libraries
--------------

The block is timed with the kit's NLDM Liberty at two corners, SS
(0.63 V, 100 C) and FF. The flow reads both corners in one session, and
the timer builds every cell's arcs from the first file that holds the
cell. The other corner then gets only the groups that match those arcs
by pins, timing type, sense and condition. Sign-off times each corner in
a session of its own.

The kit's RVT SIMPLE file at FF is a later characterization than its SS
twin, and XNOR2x1, XNOR2x2, XOR2x1 and XOR2x2 carry an unconditional
``non_unate`` group there that the SS file lacks and sign-off times. The
flow therefore reads that one file at FF first and every other file at
SS first (``read_corner_libraries`` in ``flow/settings.tcl``), and the
session stops if any group of either corner would be dropped.

* At FF the four cells are then timed as sign-off times them.
* At SS they carry the FF file's extra group, which only makes SS hold
  pessimistic and leaves setup as it is.
* Every other file stays linked at SS, because the tree builder and
  repair size cells by the linked views.

The comparison that found this is in the floorplan trials record
(Library reading order).

Speed grades
------------

The 1,500 MHz grade is built from the same RTL on the same outline and
pins. ``make GRADE=1500`` synthesizes and lays it out at 666.7 ps in
``build/grade_1500/``. The settings that differ:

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
     - the router's default
     - 10
     - at 666.7 ps repair stopped 7.3 ps short of its margin at global
       routing with more than half the free area unused
   * - clock gates of the classifier's LLR and decision stages
       (``shared_clock_units``)
     - on the tree like every gate
     - behind one ``BUFx6f`` at their centre, placed ahead of the tree
     - see below
   * - hold repair
     - no padding, spare buffers taken out
     - no padding, spare buffers kept
     - Hold repair
   * - build folder and configuration
     - ``build/``, ``signoff/odawara_pdcch.toml``
     - ``build/grade_1500/``, ``signoff/odawara_pdcch_1500.toml``
     - each grade is judged against its own limits and goals

At 666.7 ps the classifier's C1 to C2 paths (``diff*_q`` behind
``u_gate_c1`` to ``field_q`` behind the ``g_field`` gates) are about
594 ps of SLVT logic with nothing left to size. Their slack rests on the
clock path that launch and capture share, and the tree builder's split
of the block by place can fall between their gates. The shared buffer
keeps the common path down to that buffer (about 170 ps) whatever the
split, which gives these paths 22.7 ps of reconvergence credit (speed
grade record, Release 1.6: margin lost in release 1.5).

The crossing bound of one core period follows the grade in both modes.
Every other setting, the swap margins included, is shared. The design
file of the 1,500 MHz grade is generated from ``design.json`` by
``scripts/grade_design.py``, and CI checks that it is current.

Compact derivative
------------------

The compact derivative (``odawara_pdcch_compact``) is the 1,350 MHz
grade's netlist on the compact outline, for a lower-cost part. It keeps
the grade's function, clock, ports, pin order, pin sides and pin layer.
``make FOOTPRINT=compact`` lays it out in ``build/compact/`` and
``signoff/odawara_pdcch_compact.toml`` judges it with the grade's design
file and bench. The plan was derived from release 1.4's 1,350 MHz
layout.

Outline
~~~~~~~

On the grade's netlist the nearest 3:2 die to a 70% start on the 2.16 um
snap is 213.84 x 142.56 um (30,485.0 um2, 91.05% of the grade's die),
frozen as the grade's outline is. Left to the rule, 209 um2 more cells
would give 216.00 x 144.72 um, which breaks the die limit.

SRAM arrangement
~~~~~~~~~~~~~~~~

Kept where the grade has them, the SRAMs would give all the lost width to
the array's column between the estimate store and the LL pairs, 67.2 um
wide in release 1.4 and 56.4 um here, and the band between the SRAM rows
would lose 6.48 um of its 60.72 um height. ``make route-demand`` on
release 1.4's routed 1,350 MHz layout gives the demand per region:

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
blockages, so 100% is its limit. Scaled to the narrower column (x 1.19)
and the lower band (x 1.11), the array within the band would reach 75 to
84% of the router's capacity on the horizontal layers, with 480 to 2,500
gcells over it. We therefore take the area from the channels and corners
and keep the array's column.

* The estimate store turns round. CE0 stands with its back against the
  keep-out and its pins east, CE1 faces it across one channel, and CE2
  stands back to back with CE1 with its pins east into the array.
* The LL pairs stand face to face, LL0 and LL2 with their backs to the
  array and LL1 and LL3 with their backs on the east core edge, so that
  the write bus that all four share drops into the one channel between
  them instead of wrapping round the corners where the array meets them.
* The array's column then runs from CE2's pin strip to the backs of LL0
  and LL2, 67.66 um of usable rows against 62.90 um in release 1.4.
* The REG buffer keeps its place and channels. The north region between
  RB3 and LL0 narrows from 73.3 to 62.5 um, and it ran at 55% of the
  router's capacity, the lowest of the open regions.
* Channels stay 15.552 um, since the pin channels ran at 45 to 58%.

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

Placement and pins
~~~~~~~~~~~~~~~~~~

Global placement of release 1.4 needed a density of at least 0.641, and
the compact core has 2,921 um2 less of free rows, so the same cells need
0.744. Repair inside global placement adds about 2%, and the routed
cells fill about 0.81 of the free rows. The target density is 0.80 with
routability-driven placement, so the placer widens cells where its own
estimate of demand runs high.

The pins keep their edges, order, layer, pitch and interface gaps, and
move with the centre of the span (y = 46.16 to 96.40 um). The west set
of 49.152 um fits the 50.24 um span with 1.09 um to spare. Every pin
lies 67 M4 tracks (3.216 um) south of its place on the full outline, and
the east pins 10.8 um west with the edge. The pin table is derived from
release 1.2's by that move (``scripts/shift_pin_table.py``), and CI
checks that it is current.

.. list-table::
   :header-rows: 1

   * - edge
     - pins, extent
     - pin centres
   * - west
     - 248, 49.152 um
     - y = 46.716 to 95.868 um
   * - east
     - 47, 9.984 um
     - y = 66.300 to 76.284 um

The spares keep their count and mix on tiles of 20.95 x 23.04 um, and the
grid keeps its layers, widths and pitches (Power grid).

Wide-memory derivative
----------------------

The wide-memory derivative (``odawara_pdcch_wide``) is the 1,350 MHz
grade with its eleven 256x64 SRAMs replaced by three 256x128, one 256x64
and one 256x256 (microarchitecture, Wide-memory derivative). It keeps the
grade's outline, keep-out, pin table, clock and settings, so that it
drops into the grade's place. ``make MEMORY=wide`` lays it out in
``build/wide/`` and ``signoff/odawara_pdcch_wide.toml`` judges it with
its own design file.

Start utilization
~~~~~~~~~~~~~~~~~

The floorplan counts LEF footprints, and the five macros take 7,708.7
um2 against the eleven's 7,724.6 um2 (3 x 1,404.5 + 702.2 + 2,793.0).
The netlist has 192 more flops for the LL holding register and about
1,170 fewer cells of bank address and enable logic, so the start stays
within 63% +- 1 on the grade's outline.

Macro arrangement
~~~~~~~~~~~~~~~~~

The 84 um macros fill 58% of the 144.72 um core height, so two of them
never stand in one column, and each reaches 42 um into the band between
the grade's SRAM rows (y = 44.16 to 104.88 um), where the pins lie. The
band carries the east-west flow on the horizontal layers and was the
tightest region of release 1.5 (65.4% of the router's capacity on H, 1,377
gcells over 90%, ``make route-demand``). All five macros therefore stand
along the north edge, so the strip below y = 62.88 um stays open across
the core, 60.7 um high, as high as the grade's band.

* The REG buffer pair stands back to back north of the input stage, RB0
  with its pins west over the input stage and RB1 with its pins east.
* The estimate store stands east of it, CE0 (bits 127:0, 84 um) with its
  pins west facing RB1 across one channel, and CE1 (bits 191:128, 42 um)
  back to back with it, pins east, both tops on the core edge. The rest
  of CE0's back, below CE1, faces 51.9 um of rows to the LL macro.
* The LL macro (33.25 um wide) stands north of the classifier with its
  pins west, where the LL write and the output's read select meet, two
  channels from the east core edge, and those 31.1 um of rows hold the
  output stage.
* Channels stay 15.552 um.

The floorplan check keeps every macro 28 um (two minimum channels) off
both pin spans, so that the pin wires and the input and output stages
turn into the core before any macro. It fails a layout with two 84 um
macros in one column, lets partners of unequal height share one end, and
holds the rest of the taller one's back to the 14 um channel minimum.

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

Pin access and power
~~~~~~~~~~~~~~~~~~~~

The 256x128 macros have 269 pins on the long edge, six M4 tracks apart
as on the 256x64, and the 256x256 has 525, three tracks apart, which
leaves two free tracks between neighbours for the router's access. Each
pin edge keeps the 4.32 um soft blockage strip, and the routed DRC and
the unconnected-pin count show that every macro pin has an access point.

The locked limits give each macro 2 mW of IR power for each 64 bits of
word, 4 mW for a 256x128 and 8 mW for the 256x256, 22 mW in all as in the
grade, in five places along the north edge. The macro grid is the same
as over the 256x64.

Swap margins
~~~~~~~~~~~~

The derivative takes its swap margins from its own measure, ``make
swap-margin`` on wide-2 against that layout's sign-off timing (rule of
Threshold swap margins).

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
configurations) and the common hold floor of 8 ps. The grade's larger
setup difference (5.8 ps) comes from a few lane registers whose
extraction reads slower in sign-off, while the derivative's worst is at
a broadcast copy.

Timing budget
-------------

Every register-to-register stage in the core gets the same budget at SS
(0.63 V, 100 C). The flop figures are read in the kit's Liberty
``asap7sc7p5t_SEQ_LVT_SS_nldm_220123`` (and its RVT twin for the last
row): the ``CLK`` to ``QN`` arc, indexed by clock transition and output
load, and the ``D`` to ``CLK`` ``setup_rising`` constraint, indexed by
data and clock transition, all at a clock transition of 40 ps.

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
     - 741 ps (ps)
     - 666.7 ps (ps)
   * - period
     - 741
     - 666.7
   * - setup uncertainty
     - 22
     - 22
   * - 5% derate on the data path and the unshared clock branches
     - about 45
     - about 41
   * - skew allowance
     - 30
     - 30
   * - scan flop clock to output and setup (SDFHx1, LVT)
     - about 115
     - about 115
   * - logic and wire per stage
     - about 525
     - about 458

The derate line is 5% of a data path of about 620 ps (31 ps) plus 5% of
an unshared clock branch of about 140 ps on the launch and on the capture
side (14 ps). At 666.7 ps the data path is about 546 ps, so about 27 ps.
The branch length is an estimate until the tree is built.

* The budget holds only for LVT or SLVT flops. An RVT scan flop costs
  about 40 ps more, so the clock tree stage gives every flop that ends a
  path with under 30 ps of slack the SLVT cell of the same size.
* The broadcast copies drive up to 24 loads, about 23 fF with their wire.
  SDFHx4 does this in 92 ps, where SDFHx3 needs 130 ps, so the copies
  must end up as SDFHx4, which comes from repair, since the scan swap
  gives SDFHx1 to SDFHx3 only.
* Stage P1 starts at an SRAM output. The SRAM has a typical view only and
  is derated by 10%, so its 218 ps clock to output becomes 240 ps, which
  leaves about 380 ps for the read data's buffering and logic at 741 ps.
* Paths into the SRAMs see a flat 50 ps setup and 50 ps hold on every
  input in the SRAM's view, which asks for about five hold buffers on
  each of the 74 inputs of each 256x64, placed in the channels.
* Each stage's worst routed path in P1 to T2 must lie within 15% of the
  period (111 ps at 741 ps) of the slowest stage's.
* The synchronized core reset gates ``re_ready``, ``llr_valid``,
  ``cls_valid`` and ``cls_error`` at their pins and must reach the east
  pins within the output budget, so the pin gates have their own branch
  of the reset net, apart from its tree to the synchronous clears.

The port budgets are in the integration notes.

Threshold swap margins
~~~~~~~~~~~~~~~~~~~~~~

The threshold swap (``flow/vtswap.tcl``) judges every swap by the flow's
own timing of the routed design, with both corners in one session on the
router's extraction. Sign-off extracts again and times each corner in a
session of its own. The swap must therefore keep each setup end at SS and
each hold end at FF above zero by the most that the flow's slack can
exceed sign-off's at the same end.

``make swap-margin`` (``scripts/swap_margin.tcl`` and
``scripts/swap_margin.py``) measures that difference end by end on a
routed layout against its sign-off run. It times the design in four
ways, and each part of the difference is taken between neighbours:

* ``flow``: both corners in one session on the flow's SPEF, as the swap
  reads them;
* ``corner``: one corner a session on the flow's SPEF, in sign-off's
  order of reading;
* ``signoff_spef``: as ``corner``, on sign-off's SPEF of that corner;
* ``signoff_timer``: as ``signoff_spef``, run in openroad on the final
  DEF, which gives sign-off's own slack to within 0.001 ps at every end.

The figures cover the ends within 60 ps of the worst slack, near the
flow's worst and near sign-off's. A positive difference means that the
flow reads the end better than sign-off does.

* The extraction is the largest part. Sign-off sets via resistances
  before it extracts, and the router's extraction reads most setup ends
  slower than sign-off's, so the flow is pessimistic for most of them. It
  is still optimistic by up to 5.8 ps at a few lane registers.
* The session part comes from the library reading (Cell libraries) and
  from the reference register of the port budgets, which each session
  picks for itself.
* Both timings hold the same derates (5% on cells and wires, 10% on the
  SRAM) and the same uncertainty (22 ps setup, 8 ps hold), so these add
  nothing to the difference.
* The swap moves the difference itself, and a lower margin lets more
  cells swap, so the margin allows for one more step of the size the
  swap took on release 1.3 (3.5 ps setup, 0.7 ps hold).

On release 1.4's 1,350 MHz layout with the current library order
(signoff-12):

.. list-table::
   :header-rows: 1

   * - item
     - setup at SS (ps)
     - hold at FF (ps)
   * - worst difference on near-critical ends
     - 5.8
     - 6.6
   * - allowance for further swaps
     - 3.5
     - 0.7
   * - sum
     - 9.3
     - 7.3
   * - margin, rounded up
     - 10
     - 8

The swap keeps ``setup_margin`` at 10 ps (6 ps in the wide-memory
derivative) and ``hold_floor`` at 8 ps, and hold repair follows from the
floor (Hold repair). The margins must be measured again when the
extraction, the library reading order or the timer changes. The
measurements behind the allowances and the earlier floor of 9 ps are in
the floorplan trials record (Threshold swap margins).

Status of the figures
---------------------

.. list-table::
   :header-rows: 1

   * - figure
     - status
   * - outlines, SRAM positions, pin spans, grid pitches
     - derived from the flow's settings and the kit's LEF
   * - start utilization, static drop, scan-enable arrival and slew
     - release 1.9, signoff-27 to signoff-30
   * - clock tree of the 1,350 MHz grade
     - release 1.7 label clone, clock tree stage
   * - flop delays and setup
     - read from the kit's Liberty at the loads above
   * - derate of 45 ps, unshared branch of 140 ps
     - budget estimate
   * - SRAM clock to output, P1 budget, hold buffer count
     - estimate, because the SRAM has a typical view only
   * - routing demand of release 1.4 and 1.5
     - ``make route-demand`` on those releases' routed 1,350 MHz layouts
   * - swap margins
     - ``make swap-margin`` against signoff-12 and, for the wide-memory
       derivative, wide-2
