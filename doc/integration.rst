Odawara-PDCCH integration notes
===============================

Odawara-PDCCH goes to the chip as one hard block, ``odawara_pdcch``, on
ASAP7. It holds eleven ``fakeram_256x64`` SRAMs and its own power grid up
to M9, with 295 signal pins on M4 on the west and east edges and the M8
and M9 straps as supply pins. ``core_clk`` runs at 741 ps (1,350 MHz) at
SS (0.63 V, 100 C) and ``apb_clk`` at 10 ns, asynchronous to each other.
The ports and their function are in the interface notes. One RTL is built
in four configurations. Everything below holds for the 1,350 MHz grade,
and the sections of the other three give what differs. The macro is
``odawara_pdcch`` in all four, so a chip takes one of them.

Release
-------

==================  ===================================================
release             1.9, all four configurations
commit              220b694
previous release    1.8, commit 3a6bc5d
record              Releases, Release 1.9
==================  ===================================================

Each configuration was laid out from synthesis, judged by ``make
signoff`` (signoff runs) and ``signoff run --release`` (release runs)
and handed off from one build folder that started empty, with the RTL
and flow of the commit. Ports, pins, clocks and constraints are the
previous release's. The function differs in one rule: a commit under way
when ``core_rst_n`` asserts completes when the core leaves reset
(section Resets). All four configurations have new layouts, netlists,
views and scan orders.

=============================================  ==============================================================
1,350 MHz grade                                value (run)
=============================================  ==============================================================
worst setup and hold, every mode and corner    +11.62 ps at func SS, +6.54 ps at func FF (signoff-27)
mean ``core_clk`` arrival at the registers     286.5 ps at SS, 174.3 ps at FF (own clock check, signoff-27)
power on the bench's workload, TT              79.66 mW, at most 94.7 mW (signoff-27)
leakage, TT                                    open, in section Open items
static IR drop, worst rail                     1.66%, at most 3% (signoff-27)
``scan_en`` tree at SS                         last pin at 319.2 ps, worst slew 92.0 ps (signoff-27)
LLR beats of a CCE with another behind it      54 in at most 60 cycles, gaps of one cycle
largest port-arc change against the previous   ``scan_out[15]`` clock to output -180.9 ps (less), ``apb_paddr[3]``
release at 40 ps and 5 fF, SS                  setup -103.0 ps (less) (``runs/views_1.8_1.9-1350_slow.txt``)
SHA-256 of GDS, LEF, netlist, slow and fast    ``af6b8a4253d60ac6``, ``3371e1ced9beab3f``, ``937772295ab9efab``,
views, first 16 digits (``MANIFEST.sha256``)   ``cd27e849555ff3ec``, ``8adee1c977d5f3ec``
=============================================  ==============================================================

Hand-off views
--------------

``make handoff`` builds every view after the layout targets into
``build/handoff``, and with ``GRADE=1500``, ``FOOTPRINT=compact`` or
``MEMORY=wide`` into ``build/grade_1500/handoff``, ``build/compact/handoff``
or ``build/wide/handoff``, with each step's log in ``logs/``. The file
names are the same in every folder, so two folders must not be mixed.

=============================================  ==================================================================
file                                           content
=============================================  ==================================================================
``odawara_pdcch.gds``                          layout, the final DEF merged with the kit's cell layouts
``odawara_pdcch.lef``                          abstract with size, signal and supply pins, obstructions on M1 to M7
``odawara_pdcch.v``, ``odawara_pdcch.spef``    final netlist with the spares, without taps and fill, and its
                                               parasitics (one set of RC rules)
``odawara_pdcch_slow.lib``, ``..._fast.lib``   timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
``odawara_pdcch_func.sdc``, ``..._shift.sdc``  constraints of each mode as plain SDC, every reference resolved
``stage_balance.txt``, ``fanout.txt``          stage timing, register fanouts and both equivalence verdicts
``pins.txt``                                   the abstract's size and pins compared with the footprint's pin table
``scan_chains.txt``                            the 16 scan chains in shift order with each flop's polarity (Scan chains)
``MANIFEST.sha256``                            SHA-256 of every file above, for ``sha256sum -c`` in the folder
=============================================  ==================================================================

The hand-off stops if the abstract differs from the pin table or holds
a shape outside the outline or in the keep-out, if an equivalence proof
fails, or if a report's check fails without a row in ``signoff/pending``.
The SDC files are read back, must give exactly the project's constraints,
and stand alone. Not delivered are the SRAM layouts (the GDS holds each
SRAM as an empty cell for the chip's merge to fill), a test protocol file
and a typical timing view.

Note that the GDS header holds the time at which the GDS was written, and
``fanout.txt`` the equivalence tool's time stamps, so a rebuild of the same
layout gives other digests for these two files. The netlist, the
parasitics, the LEF, the views and the constraints repeat exactly.

Outline and keep-out
--------------------

The die is 224.64 x 149.04 um with the core 2.16 um inside it (floorplan
notes, Outline).

* A keep-out from (0, 0) to (25, 25) um holds the modem's process and
  temperature monitor, with no shape of the block on any layer. The LEF
  size is the full rectangle, since the kit has no overlap layer, so the
  chip's placer must be told that the monitor may overlap the block.
* The block is placed unrotated and unmirrored with its origin on a
  2.16 um grid of the chip, which keeps the pins on the chip's M4 tracks,
  the straps on the supply tracks and the edges on the rows. At (20, 20)
  um no pin has access, while (21.6, 21.6) and (23.76, 23.76) um route all
  295 nets with no DRC marker (run record, Top-level pin access).
* The chip must not route over the block on M1 to M7, and may cross on
  M8 and M9 between the straps.

Pins
----

Every signal pin is a fixed 0.084 x 0.024 um rectangle on M4 at the die
edge, centred on a track, in the order of the floorplan notes (Pins).
Pins of one interface stand 0.192 um apart and interfaces 0.768 um apart,
and every bus rises northward from bit 0. The pins have not moved since
release 1.2, whose pin table (``tests/pins/release_1.2.txt``) each
hand-off compares with its abstract. The y values are centres in um.

=====================  ====  =============================  ==============================
interface              edge  first pin, y                   last pin, y
=====================  ====  =============================  ==============================
RE input               west  ``re_valid``, 99.084           ``re_data[0]``, 71.244
core clock and reset   west  ``core_clk``, 70.476           ``core_rst_n``, 70.284
APB                    west  ``apb_clk``, 69.516            ``apb_pslverr``, 53.772
scan input             west  ``scan_en``, 53.004            ``scan_in[0]``, 49.932
LLR output             east  ``llr_valid``, 79.500          ``llr_data[0]``, 76.044
class and status       east  ``cls_valid``, 75.276          ``cls_error``, 73.164
scan output            east  ``scan_out[15]``, 72.396       ``scan_out[0]``, 69.516
=====================  ====  =============================  ==============================

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, with no power
switch, at 0.63 V at SS and 0.7 V at TT. Both strap layers are LEF pins,
1.6 um wide at a 10.8 um pitch, with each ``VSS`` strap 3.2 um west (M9)
or south (M8) of its ``VDD`` strap. M9 has 20 straps of each net from
y = 2.151 to 146.889 um, the two westmost from y = 26 um, and M8 has 13
from x = 6.56 to 217.36 um (``VDD``) and 5.888 to 222.432 um (``VSS``),
the two southmost from x = 28.16 and 27.488 um.

The chip must feed all 20 M9 straps of both nets from above. The block
may drop 3% per rail from its M9 pins at TT (21 mV), which the chip's
budget must leave it, since the drops add. Each SRAM counts 2 mW for the
drop, and power and drop figures are estimates on typical SRAM views.

Clocks and constraints
----------------------

The block has two modes, function and shift, each with its own SDC, and
in shift both clocks run at 10 ns. Both clocks have 22 ps of setup and
8 ps of hold uncertainty, which must cover the chip's jitter and skew.
Every pin of both trees is held to 60 ps of transition, and each SRAM
clock pin (25 fF) is a sink of the register tree behind a clock gate.

* The budgets count from the mean clock arrival at the registers, so the
  chip balances its clock to that arrival and not to the clock pin, and
  the Liberty views carry it in their arcs. Sign-off's clocks check holds
  every port register within 37 ps of that mean.
* Every crossing between the clocks is a two-flop synchronizer on a level
  of a four-phase handshake, or data held stable around it, bounded to
  one core period without clock latency, with its hold check cut.
* Inputs are driven by a ``BUFx4_ASAP7_75t_R`` and outputs load 5 fF
  (APB outputs 10 fF), so a larger load needs a buffer on the chip side.
  Cells and nets are derated by 5%, the SRAMs by 10%.
* ``scan_en`` is held at 0 in function and 1 in shift, so no mode times
  a change of it, and it may change only while both clocks run at the
  shift period or are stopped.
* Both clocks run in function mode.
* Each asynchronous reset's assertion path is bounded to one period of
  its clock in function and to 10 ns in shift, with no hold check.

Port budgets
------------

A budget is the external delay set on a port. In the SDC it counts from
the ``-reference_pin``, the register clock pin whose arrival is nearest
its clock's mean at both corners. The minimum delay is 0 on every port,
and in shift every budget is 3 ns. The last column is what the function
budget leaves inside the block at SS after the setup uncertainty.

===================================================================  ========  ========  ========
ports                                                                clock     budget    inside
===================================================================  ========  ========  ========
``re_valid``, ``re_data``, ``re_tag`` (in), ``re_ready`` (out)       core_clk  300 ps    419 ps
``llr_valid``, ``llr_data``, ``llr_last`` (out), ``llr_ready`` (in)  core_clk  335 ps    384 ps
``cls_valid``, ``cls_class``, ``cls_margin``, ``cls_error``          core_clk  370 ps    349 ps
APB inputs and outputs                                               apb_clk   5 ns      4.978 ns
``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``                   core_clk  222.3 ps
``scan_in[15]``, ``scan_out[15]``                                    apb_clk   3 ns
===================================================================  ========  ========  ========

The timer launches an input from the reference pin's late arrival for
setup and early arrival for hold, captures an output the other way round,
and applies the derates, and each handed-over SDC states those arrivals.
A top timed with the SDC or the Liberty views gets the margin that
sign-off left, while one that plans against the mean gives away the
spread to the late or early arrival. The RE inputs and every stream
output meet a register directly, through at most a load enable or reset
gate, and ``llr_ready`` passes the output stage's control first.

Handshakes and beat spacing
---------------------------

Both streams use valid and ready (interface notes, Ports), and
``llr_ready`` may be held low as long as the decoder needs. A decided CCE
leaves as 54 beats, the first with ``cls_valid`` high and beat 53 with
``llr_last``, and the array takes a CCE every 216 cycles. While the next
CCE is written, an LL write can hold back the output's read for one
cycle, which the microarchitecture notes (LLR beat spacing) bound to 60
cycles for a CCE. A polar decoder behind the port must therefore take 54
beats within 60 cycles, with ``llr_valid`` low for single cycles only, or
hold ``llr_ready`` low. ``make beat-spacing`` holds the RTL to that limit over
203 decided CCEs of 15 cases with the input full, and CI runs it with a
two-cycle gap and a silent port planted to see it fail.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. Each asserts at once and
is released through a two-flop synchronizer of its own clock, so they may
change at any time and in any order. Each clock must run through its
reset, and the chip must drive both resets glitch-free. SRAM contents are
not cleared, and every word is written before it is read.

* ``core_rst_n`` needs at least 16 ``core_clk`` cycles. From the cycle it
  asserts, ``re_ready``, ``llr_valid``, ``cls_valid`` and ``cls_error`` are
  low. It clears the core, its queues and loaded flags, so every context
  that no commit under way sends must be committed again, while the APB
  side keeps its state.
* ``apb_rst_n`` needs at least 4 ``apb_clk`` cycles. From the first edge
  in reset ``apb_pready`` is low and ``apb_pslverr`` and ``apb_prdata``
  are 0. It clears the staged contexts, the APB side of the commit and
  the status snapshot, while the core goes on detecting.

A commit under way across a core reset completes when the core leaves
reset; across an APB reset it is completed with the values that were
sent, or not made.

Scan chains
-----------

The block has full scan in 16 chains, from ``scan_in[k]`` on the west
edge to ``scan_out[k]`` on the east edge. Chains 0 to 14 hold the
``core_clk`` flops and chain 15 the ``apb_clk`` flops, so no chain
changes clock and none needs a lock-up latch. The chains are stitched by
placement, so their order changes with every layout. ``make handoff``
therefore traces them on the final database (``flow/scan_chains.tcl``)
and writes ``scan_chains.txt``, whose checksum is in ``MANIFEST.sha256``.
A tester must take the chain view of the same hand-off as the netlist.

Every flop is an ``SDFH`` cell, which stores the bit on ``SI`` in shift
and drives its complement on ``QN``, so the data inverts at every stage.
Some scan paths also hold inverter pairs. The view gives the polarity of
every flop, so none of this needs to be traced by the chip team.

The view is plain text with fields separated by spaces, and ``#`` starts
a comment. A ``design NAME chains N flops TOTAL`` line comes first, then
each chain's header and one line for each of its flops in shift order,
and a line that holds ``end`` alone closes the file. A file without it is
cut short and must be refused.

==============  ===========================================================================
chain header    ``chain K in scan_in[K] out scan_out[K] clock C enable scan_en length L parity P tail T``
``clock``       the port that clocks every flop of the chain through the tree and its gates
``enable``      the port that reaches every SE pin of the chain without inversion, active high
``parity``      1 if ``scan_out`` gives the complement of the bit applied ``L`` shift cycles earlier
``tail``        inverters between the last flop's ``QN`` and ``scan_out``
flop line       ``flop K POSITION INSTANCE PIN MASTER INVERTERS STATE UNLOAD``
``POSITION``    0 next to ``scan_in``, ``L - 1`` next to ``scan_out``
``INSTANCE``    the flat netlist name (escaped in Verilog)
``PIN``         the pin that takes the scan data (``SI``)
``INVERTERS``   inverters between the previous flop's ``QN`` (or ``scan_in``) and this pin
``STATE``       0 if the flop stores the bit applied at ``scan_in``, 1 if its complement
``UNLOAD``      0 if the stored bit reaches ``scan_out`` unchanged, 1 if complemented
==============  ===========================================================================

A chain of length ``L`` is loaded with ``N`` shift cycles, ``N`` at
least ``L``. The bit applied in cycle ``c`` (0 for the first) ends in the
flop at position ``N - 1 - c``, so to store ``s`` at position ``p`` the
tester applies ``s`` XOR ``STATE`` in cycle ``N - 1 - p``. After a load
or a capture, ``scan_out`` shows position ``L - 1`` before the first
shift edge and position ``p`` after ``L - 1 - p`` edges, as the stored
bit XOR ``UNLOAD``.

The tester's procedure is below. In shift both clocks run at 10 ns, and
every scan input and output budget is 3 ns from the clock's mean arrival
at the registers (Port budgets). Capture is function mode.

====================  ==============================  ===============  ===================================
step                  ``core_rst_n``, ``apb_rst_n``    ``scan_en``      clocks and length
====================  ==============================  ===============  ===================================
reset                 0                               0                both at 10 ns, at least 16
                                                                       ``core_clk`` and 4 ``apb_clk`` cycles
release               1 to the end of the test        0                at least 2 cycles of each clock
load                  1                               1                both at 10 ns, the longest chain's
                                                                       length in cycles
``scan_en`` falls     1                               1 to 0           after the last shift edge, settled
                                                                       before the next rising edge
capture               1                               0                the first rising edge after
                                                                       ``scan_en`` falls, one clock at a time
unload and next load  1                               1                as the load
====================  ==============================  ===============  ===================================

* In shift every clock gate passes its clock, because ``scan_en`` drives
  the SE pin of all 272 gates. At the capture edge a gate passes the
  clock only if its enable, computed from the loaded state, is high, and
  the flops behind a closed gate keep their loaded bit.
* The four reset synchronizer flops are on no chain. With both resets
  held high the synchronized resets stay released through the test.
* The two clocks have no phase relation. When both capture in the same
  cycle, the synchronizers' first stages and the flops that take data
  from the other clock capture an undefined value, so one clock is
  captured at a time, or those flops are treated as unknown.
* The SRAMs are on no chain and have no bypass. A shift can write them,
  because their enables come from function logic, and the flops that
  take their read data capture unknown values.
* The 88 spare flops have SE and SI tied low and are on no chain.

Not delivered: test patterns of any kind (STIL, WGL or other), an ATPG
run or fault coverage, a test protocol or procedure file for a test
tool, scan compression, memory BIST, the list of flops that capture
unknown values, and timing for an at-speed capture.

SRAM model
----------

The kit's ``fakeram_256x64`` has a flat typical view only (0.7 V, 25 C),
with 218 ps from clock to output and 50 ps of setup and hold, which the
10% derate takes to 240 ps at the late edge, so every SRAM path figure is
an estimate. The kit's simulation model ORs a write into the old word,
while the project's replaces it. The real memory must match the LEF's
size, pins, obstructions (M1 to M4) and 25 fF clock pin, and its timing
must fit the derated view.

Spare cells
-----------

The block carries 88 clusters of spare cells for metal-only changes,
each of two ``INVx2``, one each of ``BUFx4``, ``NAND2x1``, ``NOR2x1``,
``AOI21x1``, ``OAI21x1``, ``AO22x1`` and ``XNOR2x1`` (LVT), one
``SDFHx1_ASAP7_75t_R`` flop and a ``TIELOx1`` (floorplan notes, Spare
cells). Names start with ``spare_``, every input is tied low, and the
gates and tie cells are ``dont_touch``. A spare flop is clocked ahead of
every clock gate with D, SE and SI tied low, so it stays off the chains.
The final netlist holds the spares, which ``make spare-check`` lists.

1,500 MHz grade
---------------

The 1,500 MHz grade is the same RTL laid out with ``core_clk`` at
666.7 ps, in the 1,350 MHz grade's slot with the same outline, pins,
modes, beats and constraint files. The function budgets leave 344.7,
309.7 and 274.7 ps inside the block for the RE, LLR and class ports, the
``core_clk`` scan ports get 200.0 ps, and ``core_rst_n`` is bounded to
666.7 ps. A chip that runs this grade balances its clock to this grade's
arrival and times its top with its views. Hold repair pads no end that
already meets the margin.

=============================================  ==============================================================
1,500 MHz grade                                value (run)
=============================================  ==============================================================
worst setup and hold, every mode and corner    +11.43 ps at func SS, +5.92 ps at func FF (signoff-29)
mean ``core_clk`` arrival at the registers     281.4 ps at SS, 171.0 ps at FF (own clock check, signoff-29)
power and leakage on the bench's workload, TT  87.38 mW, at most 94.7 mW, and 1.550 mW, at most 1.75 mW (signoff-29)
static IR drop, worst rail                     1.88%, at most 3% (signoff-29)
``scan_en`` tree at SS                         last pin at 370.2 ps, worst slew 86.5 ps (signoff-29)
largest port-arc change against the previous   ``scan_out[15]`` clock to output -152.7 ps (less), ``llr_data[5]``
release at 40 ps and 5 fF, SS                  clock to output -103.3 ps (less) (``runs/views_1.8_1.9-1500_slow.txt``)
SHA-256 of GDS, LEF, netlist, slow and fast    ``0eff2994e8ff1c76``, ``aa14c27f805e2ed7``, ``f6d8e57f542b4249``,
views, first 16 digits (``MANIFEST.sha256``)   ``d59ffc4ae2602881``, ``e46f284508662cfe``
=============================================  ==============================================================

Compact derivative
------------------

The compact derivative is the 1,350 MHz grade's netlist on a smaller
footprint of its own, with the grade's function, clocks, ports, pin order,
sides, layer, keep-out, origin rule, constraint files and beats.

=================  ==============================================  ===================================
item               compact derivative                              1,350 MHz grade
=================  ==============================================  ===================================
die                213.84 x 142.56 um (30,485.0 um2)               224.64 x 149.04 um (33,480.3 um2)
signal pins        each 3.216 um (67 M4 tracks) south, the east    the table in section Pins
                   pins at x = 213.756 to 213.840 um
M9 supply straps   19 of each net                                  20 of each net
=================  ==============================================  ===================================

The hand-off compares the abstract with the derivative's own pin table
(``tests/pins/compact_1.5.txt``), derived from release 1.2's by that
move. A top balanced to the block must use the derivative's own views.

=============================================  ==============================================================
compact derivative                             value (run)
=============================================  ==============================================================
worst setup and hold, every mode and corner    +6.34 ps at func SS, +7.25 ps at func FF (signoff-28)
mean ``core_clk`` arrival at the registers     260.1 ps at SS, 155.8 ps at FF (own clock check, signoff-28)
power on the bench's workload, TT              78.96 mW, at most 80.3 mW (signoff-28)
leakage, TT                                    open, in section Open items
static IR drop, worst rail                     1.70%, at most 3% (signoff-28)
``scan_en`` tree at SS                         last pin at 366.5 ps, worst slew 169.3 ps (signoff-28)
largest port-arc change against the previous   ``apb_paddr[5]`` setup -138.6 ps (less), ``apb_pready`` clock to
release at 40 ps and 5 fF, SS                  output -107.0 ps (less) (``runs/views_1.8_1.9-compact_slow.txt``)
SHA-256 of GDS, LEF, netlist, slow and fast    ``eb76bf3ce229b5e3``, ``f2287fb517687dd2``, ``c9f25a70dd47a923``,
views, first 16 digits (``MANIFEST.sha256``)   ``13ca61cacef1ec9c``, ``03e5752c0cb6dd87``
=============================================  ==============================================================

Wide-memory derivative
----------------------

The wide-memory derivative is the 1,350 MHz grade with its memories in
five wider SRAMs for lower leakage, in the grade's slot with the same
footprint, pins, clocks, constraints, modes, latency and throughput.

=================  ===================================================  ==========================
item               wide-memory derivative                               1,350 MHz grade
=================  ===================================================  ==========================
SRAMs, for the     3 x ``fakeram_256x128`` (REG buffer banks, estimate  11 x ``fakeram_256x64``
chip's memory      store bits 127:0), 1 x ``fakeram_256x64``
lists and test     (estimate store bits 191:128), 1 x
                   ``fakeram7_256x256`` (LL store)
SRAM power for     4 mW a 256x128, 2 mW the 256x64, 8 mW the 256x256    2 mW each, 22 mW in all
the drop           (22 mW in all)
=================  ===================================================  ==========================

Every LL write holds back the read of any RE here, where the grade holds
back only a read of the written bank, so a decoder must take a CCE's 54
beats within 72 cycles, the limit to which ``make beat-spacing`` holds
this RTL, with the CCE rate and handshake unchanged. The SRAM figures are
estimates, since the kit's views are typical only and leak the same
whatever their size.

=============================================  ==============================================================
wide-memory derivative                         value (run)
=============================================  ==============================================================
worst setup and hold, every mode and corner    +4.86 ps at func SS, +2.48 ps at func FF (signoff-30)
mean ``core_clk`` arrival at the registers     297.8 ps at SS, 177.3 ps at FF (own clock check, signoff-30)
power and leakage on the bench's workload, TT  78.34 mW, at most 80.3 mW, and 0.710 mW, at most 0.9309 mW, of
                                               which the SRAMs 0.644 mW, an estimate (signoff-30)
static IR drop, worst rail                     1.41%, at most 3% (signoff-30)
``scan_en`` tree at SS                         last pin at 335.5 ps, worst slew 93.1 ps (signoff-30)
LLR beats of a CCE with another behind it      54 in at most 72 cycles, a one-cycle gap for each LL write
largest port-arc change against the previous   ``re_ready`` clock to output -66.1 ps (less), ``llr_valid`` clock to
release at 40 ps and 5 fF, SS                  output -48.1 ps (less) (``runs/views_1.8_1.9-wide_slow.txt``)
SHA-256 of GDS, LEF, netlist, slow and fast    ``47038f2b88a1bcb2``, ``652f2e9771c1f2aa``, ``449b995b11075fd5``,
views, first 16 digits (``MANIFEST.sha256``)   ``dcfa09cfde93d684``, ``3333cb350cb47560``
=============================================  ==============================================================

Open items
----------

No configuration is signed off. Sign-off ends SIGNOFF OPEN in each with
only the rows below open (signoff-27 to signoff-30), and the release runs
end SIGNOFF FAIL on those rows alone (release-21 to release-24).
``signoff/pending`` gives each row with its three attempts.

============  ===================  ================================  ===================
row           configuration        figure (run)                      goal
============  ===================  ================================  ===================
mutant draw   1,350 MHz grade      25 of 30 caught (signoff-27)      at least 26 of 30
mutant draw   1,500 MHz grade      25 of 30 caught (signoff-29)      at least 26 of 30
mutant draw   compact derivative   25 of 30 caught (signoff-28)      at least 26 of 30
mutant draw   wide-memory          24 of 30 caught (signoff-30)      at least 26 of 30
leakage, TT   1,350 MHz grade      1.486 mW (signoff-27)             at most 0.9309 mW
leakage, TT   compact derivative   1.485 mW (signoff-28)             at most 0.9309 mW
cell area     compact derivative   14,364.1 um2 (signoff-28)         at most 14,150 um2
============  ===================  ================================  ===================

* No surviving mutant changes a port. Two hold a clock gate open, and
  the project's gate check catches such mutants outside sign-off. The
  others need an input that cannot occur or change a value that is
  written again, or moved alike at write and read, before it is read.
* The eleven SRAMs' views alone leak 1.418 mW (128.9 uW each), above the
  leakage goal, so only the wide-memory derivative meets it.
* The compact derivative's cell area lies mostly in the scan flops and
  the logic and needs a netlist or a clock tree of another kind.
* Sign-off's rtl check rests some compare points of the LL field
  registers on random cycles, and the equivalence chain proves them. The
  chain's step that brings each broadcast copy to its source's value at
  reset rests on the netlist's structure, which a script checks.

Earlier releases
----------------

=======  ========  ===================================================================
release  commit    change at the ports
=======  ========  ===================================================================
1.1      c8b08a3   the base release, with LLRs from -128 to +127
1.2      06ee8c6   a metal-only change of 1.1 with every LLR from -127 to +127
1.3      da80328   none, a new layout for power with new views and a new scan order
1.4      b41c9ec   none, and the 1,500 MHz grade added with views of its own
1.5      e558ba8   the compact derivative added on a footprint of its own
1.6      1e23919   the wide-memory derivative added, its CCE's beats over up to 72 cycles
1.7      89ac10b   none, new layouts of all four configurations with new views and scan orders
1.8      3a6bc5d   none, a new layout of the 1,350 MHz grade and the scan chain view in every hand-off
=======  ========  ===================================================================
