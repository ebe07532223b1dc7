Odawara-PDCCH integration notes
===============================

Odawara-PDCCH goes to the chip as one hard block, ``odawara_pdcch``, on
ASAP7. It holds eleven ``fakeram_256x64`` SRAMs and its own power grid up
to M9. Signal pins are on M4 on the west and east edges, and the supply
pins are the M8 and M9 straps of the grid. ``core_clk`` runs at 741 ps in
the 1,350 MHz grade and its compact derivative and at 666.7 ps in the
1,500 MHz grade, at SS (0.63 V, 100 C), and ``apb_clk`` at 10 ns,
asynchronous to each other. The compact derivative has its own footprint
(section Compact derivative) and the wide-memory derivative five wider
SRAMs in place of the eleven (section Wide-memory derivative); everything
else below holds for all four.

The block is not signed off, and the open items are listed at the end.
Each figure below names the run that made it.

Releases
--------

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - change at the ports
     - hand-off
   * - 1.1
     - final-8, commit c8b08a3
     - the base release
     - ``make handoff HANDOFF_RELEASE=1.1`` at commit 06ee8c6
   * - 1.2
     - the ECO layout on final-8, commit 06ee8c6
     - every LLR on ``llr_data`` lies in [-127, +127], a -128 leaves as
       -127
     - ``make handoff`` at commit 06ee8c6
   * - 1.3
     - final-11, commit da80328
     - none
     - ``make handoff`` at commit da80328
   * - 1.4, 1,350 MHz
     - grade-2
     - none
     - ``make handoff``, into ``build/handoff/``
   * - 1.4, 1,500 MHz
     - speed-3
     - none, with ``core_clk`` at 666.7 ps
     - ``make handoff GRADE=1500``, into ``build/grade_1500/handoff/``
   * - 1.5, compact derivative
     - compact-3
     - a new footprint with the 1,350 MHz grade's ports (section Compact
       derivative)
     - ``make handoff FOOTPRINT=compact``, into ``build/compact/handoff/``
   * - 1.5, 1,350 MHz
     - grade-3
     - none; a new layout of the same outline and pins
     - ``make handoff``
   * - 1.5, 1,500 MHz
     - speed-4
     - none; a new layout of the same outline and pins
     - ``make handoff GRADE=1500``
   * - 1.6, wide-memory derivative
     - wide-3
     - none; the 1,350 MHz grade's outline, pins and clocks with five
       wider SRAMs (section Wide-memory derivative)
     - ``make handoff MEMORY=wide``, into ``build/wide/handoff/``
   * - 1.6, 1,500 MHz
     - speed-5
     - none; a new layout of the same outline and pins
     - ``make handoff GRADE=1500``
   * - 1.6, 1,350 MHz and compact derivative
     - grade-3 and compact-3, rebuilt exactly
     - none
     - as in release 1.5
   * - 1.7, all four configurations
     - the label, signoff-19 to signoff-22, commit 89ac10b
     - none; new layouts of the same outlines and pins
     - ``make handoff`` with ``GRADE=1500``, ``FOOTPRINT=compact`` or
       ``MEMORY=wide``, in the label's clone

Release 1.4 comes in two speed grades of the same RTL and function as
release 1.3. Both drop into release 1.3's slot:

* The outline, the keep-out, the 295 signal pins and the M8 and M9
  supply pins are those of release 1.2 in both grades. Each grade's
  hand-off compares its abstract's size and every signal pin shape with
  release 1.2's pin table (``pins.txt`` in each hand-off folder, both
  pass). The two abstracts differ only in the M4 obstruction inside the
  pin openings, where other nets' metal lies.
* The views of each grade are those of its own folder and must not be
  mixed: ``build/handoff/`` holds the 1,350 MHz grade, timed at 741 ps,
  and ``build/grade_1500/handoff/`` the 1,500 MHz grade, timed at
  666.7 ps. The file names are the same in both.
* The 1,350 MHz grade keeps release 1.3's placement and routing. Only the
  threshold swap after routing differs, with the margins now derived
  from sign-off (floorplan notes, Threshold swap margins), so its port
  arcs are release 1.3's to within 0.2 ps, and only the scan outputs
  move (by up to 37.6 ps at SS).
* The 1,500 MHz grade is a layout of its own. Its tree is later:
  the mean clock arrival at the ``core_clk`` registers is 285.3 ps at SS
  and 170.3 ps at FF, against 259.3 and 154.8 ps in the 1,350 MHz grade.
  A chip that runs the faster grade balances its clock to that arrival.

Port timing at 40 ps input slew and 5 fF, the largest change of each
port's arcs against release 1.3 (``make views-compare
VIEWS_BEFORE=DIR``, generated into ``runs/views_1.3_1.4-1350_*.txt``
and ``runs/views_1.3_1.4-1500_*.txt``), in ps, where a positive change
is later or longer:

.. list-table::
   :header-rows: 1

   * - port
     - arc
     - 1,350 MHz, SS
     - 1,500 MHz, SS
     - 1,350 MHz, FF
     - 1,500 MHz, FF
   * - ``re_valid``
     - setup and hold
     - -0.1
     - +34.4
     - -0.1
     - +18.9
   * - ``re_data``
     - setup and hold
     - 0.0
     - +57.6
     - 0.0
     - -33.8
   * - ``re_tag``
     - setup and hold
     - +0.2
     - -48.3
     - +0.1
     - -28.5
   * - ``re_ready``
     - clock to output
     - 0.0
     - +38.6
     - 0.0
     - +22.2
   * - ``llr_valid``
     - clock to output
     - 0.0
     - +6.9
     - 0.0
     - +19.5
   * - ``llr_data``
     - clock to output
     - 0.0
     - +97.5
     - 0.0
     - +44.0
   * - ``llr_last``
     - clock to output
     - 0.0
     - -10.9
     - 0.0
     - +11.3
   * - ``llr_ready``
     - setup and hold
     - 0.0
     - -81.1
     - 0.0
     - -35.5
   * - ``cls_valid``
     - clock to output
     - 0.0
     - -21.6
     - 0.0
     - -8.1
   * - ``cls_class``
     - clock to output
     - 0.0
     - -80.0
     - 0.0
     - +33.7
   * - ``cls_margin``
     - clock to output
     - -0.1
     - -29.9
     - -0.1
     - +23.5
   * - ``cls_error``
     - clock to output
     - 0.0
     - +28.3
     - 0.0
     - +15.2
   * - APB inputs
     - setup and hold
     - 0.0
     - up to +104.7 (``apb_paddr``)
     - 0.0
     - up to +45.1
   * - APB outputs
     - clock to output
     - 0.0
     - up to +88.3 (``apb_pready``)
     - 0.0
     - up to +32.1
   * - ``scan_out``
     - clock to output
     - +37.6
     - -90.9
     - +12.5
     - -36.6

Each port meets its budget in its own grade, since sign-off's slack
check times the port paths. A top that moves from release 1.3 to the
1,350 MHz grade keeps its port timing, except at the scan outputs. A top
that takes the 1,500 MHz grade must be timed again with its views.

Release 1.3 was a new layout with release 1.2's function, built for
power. The chip took it into the same slot:

* The outline, the keep-out, the 295 signal pins and the M8 and M9
  supply pins are those of release 1.2. The hand-off compares the
  abstract's size and every signal pin shape with release 1.2's pin
  table and stops on any difference (``build/handoff/pins.txt``).
* On the bench's workload the block draws 80.4 mW at TT, against 105.2 mW
  for release 1.2 (signoff-11, signoff-9), and leaks 1.504 mW against
  1.552 mW. The REG buffer and LL SRAMs are now clocked through clock
  gates, so they draw their clock energy only in cycles that read or
  write them (power record, ``runs/power.rst``).
* The timing views change, because every cell is placed and routed
  again. At SS, read at a 40 ps input slew and 5 fF, the clock-to-output
  arcs of the ``core_clk`` outputs move by up to 86 ps (``llr_valid``,
  earlier) and 71 ps (``llr_data``, later), the setup and hold arcs of
  the ``core_clk`` inputs by up to 74 ps (``re_data``), the scan outputs
  by 205 ps (earlier) and the APB arcs by up to 76 ps. At FF the same
  arcs move by at most about half as much. Every port still meets the
  budgets below, since sign-off's slack check times them. A top timed
  with release 1.2's views must be timed again with release 1.3's, and
  ``make views-compare VIEWS_BEFORE=DIR`` lists the change of every
  arc against another release's hand-off folder.
* The threshold swap left the cells between the ``core_clk`` ports and
  their registers at the thresholds that routing gave them, so the
  slack behind the port budgets is that of the new placement.
* Scan chains are stitched again by location, so their order differs
  from release 1.2's and test patterns must be generated anew. The
  chains are 16 as before, on the same ports.
* The spare cells are the same 880 of the same mix and tiling, at new
  places, and all are free: release 1.2's clamp is now logic of the
  netlist.

Release 1.7
-----------

Release 1.7 is the label of all four configurations, commit 89ac10b,
each rebuilt and judged in one clean clone (signoff-19 to signoff-22).
Its ports, outlines, pins, clocks, constraints and function are release
1.6's. Every layout is new, with fewer hold buffers in the 1,500 MHz grade
and the wide-memory derivative and the scan-enable loads moved to nearer
leaves in all four, so every view is new. Each hand-off was made in the
label's clone and passes the pin comparison with release 1.2's table
(the compact derivative with its own table). The figures below supersede
the earlier releases' figures above and in the derivatives' sections,
which describe each configuration as its release introduced it.

.. list-table::
   :header-rows: 1

   * - figure
     - 1,350 MHz
     - 1,500 MHz
     - compact
     - wide-memory
   * - run
     - signoff-19
     - signoff-21
     - signoff-20
     - signoff-22
   * - hand-off folder
     - ``build/handoff``
     - ``build/grade_1500/handoff``
     - ``build/compact/handoff``
     - ``build/wide/handoff``
   * - mean tree arrival at the ``core_clk`` registers, SS and FF (own
       clock check)
     - 277.7 ps, 167.9 ps
     - 282.9 ps, 169.6 ps
     - 281.7 ps, 166.8 ps
     - 280.4 ps, 168.2 ps
   * - power on the bench's workload, TT
     - 80.63 mW
     - 87.10 mW
     - 79.54 mW
     - 77.46 mW
   * - leakage, TT
     - 1.497 mW
     - 1.565 mW
     - 1.491 mW
     - 0.710 mW, 0.644 mW of it the SRAMs (estimate)
   * - static IR drop, worst rail
     - 1.69%
     - 1.86%
     - 1.81%
     - 1.61%
   * - largest change of a port arc against release 1.6, at 40 ps and
       5 fF, SS
     - ``re_ready`` output -98.6 ps (earlier); ``scan_out[15]`` +74.9 ps
     - ``re_data[6]`` setup -118.4 ps (less); ``scan_out[15]`` +122.9 ps
     - ``apb_pready`` output +65.7 ps; ``scan_out[7]`` -182.4 ps
     - ``re_data[10]`` setup -53.3 ps (less); ``scan_out[15]`` -198.9 ps

A top that balances its clock to the block takes the arrival of its own
configuration's views. The release 1.6 views that the last row compares
with are those of the release 1.6 hand-offs for the 1,500 MHz grade and
the wide-memory derivative, and for the other two are written again
from release 1.6's routed databases by the flow's view script
(``make views-compare`` in the label's clone, ``runs/views_1.6_1.7-*.txt``). Scan outputs are timed only in shift, at 10 ns.

The label's hand-off views by SHA-256 (first 16 digits), from the
``MANIFEST.sha256`` that ``make handoff`` now writes into each hand-off
folder beside the views, with the checksum of every view in it. The
manifests of the label were written in the label's clone, with the
manifest rule added to its tree and nothing rebuilt: the views are those
of the label's hand-offs. A chip team checks a copy with ``sha256sum -c
MANIFEST.sha256`` in its folder.

.. list-table::
   :header-rows: 1

   * - view
     - 1,350 MHz
     - 1,500 MHz
     - compact
     - wide-memory
   * - GDS
     - ``fb219eb398ffab87``
     - ``8591c4500361e6a2``
     - ``1fd84b898691a258``
     - ``87d6eb907e81af20``
   * - LEF abstract
     - ``63f63b047ec39a85``
     - ``75f388bee484dbed``
     - ``eee2160237099fce``
     - ``fdb54326769364ee``
   * - routed netlist
     - ``5d0370d0752d51fe``
     - ``25ffb19874f330d1``
     - ``c5d4b249cfef38ad``
     - ``59f66384e542c245``
   * - timing view, slow
     - ``58223f6a194ca03b``
     - ``bb17d0ffa6830b8e``
     - ``4a022462126e03c9``
     - ``4c7a7814002dfab3``
   * - timing view, fast
     - ``27c8a78e04f25c08``
     - ``61bd9ef52a613739``
     - ``96bfbdc04febcb99``
     - ``3c3f73a8cf1b6eb7``

Outline and keep-out
--------------------

The outline was frozen with the RTL at 224.64 x 149.04 um (die), with the
core 2.16 um inside it. The floorplan and clocking notes derive both.

* A keep-out of 25 x 25 um sits in the south-west corner, from (0, 0)
  to (25, 25) um. It is reserved for the modem's process and temperature
  monitor. The block has no cell, wire or supply shape in it on any
  layer.
* The abstract declares no symmetry, so the block is placed unrotated
  and unmirrored.
* The block's origin must lie on a 2.16 um grid of the chip. That keeps
  its M4 pins on the chip's M4 tracks, its M8 and M9 straps on the supply
  tracks and its edges on the rows.
* The chip must not route over the block on M1 to M7. Between the M8 and
  M9 supply straps the block has no metal, so chip wires may cross there.
* The LEF abstract obstructs M1 to M7 over the whole outline except the
  keep-out, which stays free on every layer for the monitor and its
  wires. Its size is still the full rectangle, because the kit's
  technology LEF has no overlap layer to describe the notch, so the
  chip's placer must be told that the monitor may overlap the block
  there.

Hand-off views
--------------

``make handoff`` builds every view from a clean checkout into
``build/handoff/``, after the layout targets. Views are built, never
committed.

.. list-table::
   :header-rows: 1

   * - file
     - content
     - written by
   * - ``odawara_pdcch.gds``
     - layout, the final DEF merged with the kit's cell layouts
     - ``gds`` (``flow/gds.py``)
   * - ``odawara_pdcch.lef``
     - abstract: size, signal pins, M8 and M9 supply pins, obstructions
       on M1 to M7
     - ``handoff`` (``flow/abstract.tcl``)
   * - ``odawara_pdcch.v``
     - final netlist, without taps and fill
     - final stage (``flow/final.tcl``)
   * - ``odawara_pdcch.spef``
     - parasitics of the final layout, one set of RC rules
     - final stage
   * - ``odawara_pdcch_slow.lib``, ``odawara_pdcch_fast.lib``
     - timing views at SS (0.63 V, 100 C) and FF (0.77 V, 0 C)
     - ``views`` (``flow/views.tcl``)
   * - ``odawara_pdcch_func.sdc``, ``odawara_pdcch_shift.sdc``
     - constraints of each mode as plain SDC, with the port references
       resolved
     - ``handoff`` (``flow/handoff_sdc.tcl``)
   * - ``stage_balance.txt``
     - worst routed path of each stage P1 to T2 and its margin to the
       slowest stage
     - ``handoff`` (``scripts/stage_balance.tcl``)
   * - ``fanout.txt``
     - largest register fanout in the precompute and the array, the
       placement copies and the verdicts of the equivalence chain
     - ``handoff`` (``scripts/fanout_check.tcl``,
       ``flow/broadcast_copies.tcl``, ``make equiv-synth equiv``)
   * - ``pins.txt``
     - the abstract's size and signal pins compared with the
       footprint's pin table
     - ``handoff`` (``scripts/lef_pins.py``)
   * - ``MANIFEST.sha256``
     - the SHA-256 of every file above, for ``sha256sum -c``
     - ``handoff`` (``flow/handoff.mk``)

``build/handoff/logs/`` keeps the log of every step.

* The GDS holds each SRAM as an empty cell of the macro's name, because
  the kit ships no layout for ``fakeram_256x64``. The chip's merge must
  supply it.
* The abstract is written from the final database. The script refuses to
  write it if any cell, wire or supply shape lies outside the outline or
  in the keep-out, or if a signal wire uses M8 or M9.
* The M4 obstruction leaves seven openings at the signal pins, one for
  each interface of the pin table below. Each reaches 0.072 um around
  every pin, which is the spacing that the router keeps from an
  obstruction. Metal of other nets that the block's router put inside an
  opening stays obstructed (six pieces in final-8).
* ``make pin-access`` places the abstract in a small top with a port on
  every signal pin and routes the top on M2 to M7. On release 1.1's fixed
  pins (final-8, commit c8b08a3), with the block at (21.6, 21.6) um, all
  295 nets route with no DRC marker and every pin has access, both with
  the ports facing the pins and with the ports moved off the west and
  east edges, so that every wire turns onto another layer (run record,
  Top-level pin access).
* Pin access needs only the block's y origin on the chip's 0.048 um M4
  pitch. With the block at (20, 20) um the router finds no access to any
  of the 295 pins, because every pin centre then lies 0.032 um above one
  M4 track and 0.016 um below the next, so no track crosses its 0.024 um
  shape. The 2.16 um grid of the origin rule above is the step on which
  the M4 tracks and the rows' sites (0.054 x 0.27 um) meet, and both
  origins tried on it, (21.6, 21.6) and (23.76, 23.76) um, route cleanly.
* Each Liberty view is written in a session of its own, from the
  constraints without their ``set_driving_cell`` lines. With both
  corners loaded, one corner's clock to output leaks into the other's
  view, and a driver on the clock port is counted into every arc. No
  typical view is written.
* The constraints of the project source a procedure of the sign-off
  installation to find their port references. The handed-over SDC files
  are written from them on the final layout, with every reference and
  value resolved, so they stand alone. Each file is read back, and the
  timer must hold exactly the constraints of the project's file, or the
  hand-off stops.
* The two reports fail the hand-off if their check fails, unless
  ``signoff/pending`` lists it. ``fanout.txt`` ends with the verdicts
  of both equivalence proofs (``make equiv-synth`` and ``make equiv``),
  which the hand-off runs, and it stops if either fails.

Pins
----

Every signal pin is a 0.084 x 0.024 um rectangle on M4 at the die edge,
centred on an M4 track and fixed. The floorplan stage computes each
position from the pin order below, so every rebuild gives the same
shapes, and the floorplan check holds side, order and pitch. Interfaces
run from north to south on each edge, pins of one interface stand
0.192 um apart and interfaces 0.768 um apart. Every bus rises northward
from bit 0, after its interface's single-bit ports. The y values are pin
centres (final-8, and the same in every later release, which the
hand-off's pin comparison holds), and a span runs from the lower edge of
the last pin to the upper edge of the first.

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - pins from north to south
     - first pin, y (um)
     - last pin, y (um)
     - span (um)
   * - RE input
     - west
     - ``re_valid``, ``re_ready``, ``re_tag[15:0]``, ``re_data[127:0]``
     - ``re_valid``, 99.084
     - ``re_data[0]``, 71.244
     - 27.864
   * - core clock and reset
     - west
     - ``core_clk``, ``core_rst_n``
     - ``core_clk``, 70.476
     - ``core_rst_n``, 70.284
     - 0.216
   * - APB
     - west
     - ``apb_clk``, ``apb_rst_n``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[11:0]``, ``apb_pwdata[31:0]``,
       ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr``
     - ``apb_clk``, 69.516
     - ``apb_pslverr``, 53.772
     - 15.768
   * - scan input
     - west
     - ``scan_en``, ``scan_in[15:0]``
     - ``scan_en``, 53.004
     - ``scan_in[0]``, 49.932
     - 3.096
   * - LLR output
     - east
     - ``llr_valid``, ``llr_ready``, ``llr_last``, ``llr_data[15:0]``
     - ``llr_valid``, 79.500
     - ``llr_data[0]``, 76.044
     - 3.480
   * - class and status
     - east
     - ``cls_valid``, ``cls_class[1:0]``, ``cls_margin[7:0]``,
       ``cls_error``
     - ``cls_valid``, 75.276
     - ``cls_error``, 73.164
     - 2.136
   * - scan output
     - east
     - ``scan_out[15:0]``
     - ``scan_out[15]``, 72.396
     - ``scan_out[0]``, 69.516
     - 2.904

Compact derivative
------------------

``odawara_pdcch_compact`` is the 1,350 MHz grade's netlist on a smaller
footprint. Its function, clocks, ports, pin order, sides and layer are the
grade's, and its constraints are the same files. The footprint is new,
so the derivative does not drop into release 1.4's slot. ``make handoff
FOOTPRINT=compact`` builds its views, the same files as above, into
``build/compact/handoff/``.

.. list-table::
   :header-rows: 1

   * - item
     - compact derivative
     - the grades
   * - die
     - 213.84 x 142.56 um (30,485.0 um2)
     - 224.64 x 149.04 um (33,480.3 um2)
   * - core
     - 209.52 x 138.24 um, 2.16 um inside the die
     - 220.32 x 144.72 um
   * - keep-out
     - 25 x 25 um at the south-west corner, all layers
     - the same
   * - SRAM rows
     - y = 2.16 to 44.16 um and 98.40 to 140.40 um
     - y = 2.16 to 44.16 um and 104.88 to 146.88 um
   * - pins
     - release 1.2's, every pin 3.216 um (67 M4 tracks) south, the east
       pins at x = 213.756 to 213.840 um
     - release 1.2's
   * - supply pins
     - M9 straps at 10.8 um, 19 of each net
     - 20 of each net
   * - origin rule
     - on the chip's 2.16 um grid, unrotated and unmirrored
     - the same

The pin table of the derivative, pin centres (compact-3, equal to
``tests/pins/compact_1.5.txt``, which the hand-off compares shape by
shape):

.. list-table::
   :header-rows: 1

   * - interface
     - edge
     - first pin, y (um)
     - last pin, y (um)
   * - RE input
     - west
     - ``re_valid``, 95.868
     - ``re_data[0]``, 68.028
   * - core clock and reset
     - west
     - ``core_clk``, 67.260
     - ``core_rst_n``, 67.068
   * - APB
     - west
     - ``apb_clk``, 66.300
     - ``apb_pslverr``, 50.556
   * - scan input
     - west
     - ``scan_en``, 49.788
     - ``scan_in[0]``, 46.716
   * - LLR output
     - east
     - ``llr_valid``, 76.284
     - ``llr_data[0]``, 72.828
   * - class and status
     - east
     - ``cls_valid``, 72.060
     - ``cls_error``, 69.948
   * - scan output
     - east
     - ``scan_out[15]``, 69.180
     - ``scan_out[0]``, 66.300

Port timing against the 1,350 MHz grade of this release (``make
views-compare FOOTPRINT=compact VIEWS_BEFORE=build/handoff``, the largest
change per port and table at the sign-off operating point of 40 ps and
5 fF, ``runs/views_1.5-1350_compact_*.txt``):

.. list-table::
   :header-rows: 1

   * - port
     - table
     - SS
     - FF
   * - ``scan_out[7]``
     - clock to output, rise
     - +189.7 ps
     - +98.3 ps
   * - ``cls_margin[1]``
     - clock to output, rise
     - -87.6 ps
     - -43.1 ps
   * - ``re_ready``
     - output transition, rise
     - +19.7 ps
     - +6.9 ps

* Every arc of the grade's views is present in the derivative's, and only
  the two clocks' minimum-period tables change shape.
* ``scan_out[7]`` leaves about 190 ps later at SS, because the chain's last
  flop lies further from the east pins in the smaller core. Scan outputs
  are timed only in shift, at 10 ns, where this is far inside the budget.
* The functional outputs keep their budgets at every corner (sign-off,
  signoff-14). A top that balances its tree to the block must use the
  derivative's own views, because its tree arrives at a mean of 284.2 ps
  at SS (own clock check, compact-3) against 277.8 ps in the 1,350 MHz
  grade.
* The derivative draws 79.68 mW on the bench's workload and leaks
  1.501 mW at TT (signoff-14). Its static drop reads 1.77% on VDD and
  1.71% on VSS with each SRAM at 2 mW, fed at the M9 pins.

Wide-memory derivative
----------------------

``odawara_pdcch_wide`` is the 1,350 MHz grade with its memories in five
wider SRAMs. It drops into the grade's slot: the same footprint, pins,
clocks, constraints, modes and scan ports, and the same function,
latency and throughput at the ports. ``make handoff MEMORY=wide`` builds
its views, the same files as above, into ``build/wide/handoff/``, and its
pin comparison against release 1.2's table (``tests/pins/release_1.2.txt``)
passes, size included (224.64 x 149.04 um).

.. list-table::
   :header-rows: 1

   * - item
     - wide-memory derivative
     - 1,350 MHz grade
   * - SRAMs, for the chip's memory lists and test
     - 3 x ``fakeram_256x128`` (REG buffer banks, estimate store bits
       127:0), 1 x ``fakeram_256x64`` (estimate store bits 191:128),
       1 x ``fakeram7_256x256`` (LL store)
     - 11 x ``fakeram_256x64``
   * - SRAM places
     - all along the north edge, y = 62.88 to 146.88 um (104.88 for the
       256x64)
     - north and south rows
   * - IR power of the SRAMs in the limits
     - 4 mW a 256x128, 2 mW the 256x64, 8 mW the 256x256, 22 mW in all
     - 2 mW each, 22 mW in all
   * - power on the bench's workload, TT
     - 77.80 mW (signoff-17)
     - 80.11 mW (signoff-15)
   * - leakage, TT
     - 0.740 mW, 0.644 mW of it the SRAMs (estimate)
     - 1.494 mW, 1.418 mW of it the SRAMs
   * - static drop, VDD and VSS
     - 1.58% and 1.58%
     - 1.63% and 1.66%
   * - tree arrival at the registers, SS
     - mean 280.7 ps (own clock check, wide-3)
     - mean 277.8 ps

The SRAM figures are estimates: the kit's views have a typical corner
only and leak the same whatever their size.

The LLR beats of a decided CCE come with more gaps while the next CCE is
written, because every LL write holds back the output's read for one
cycle. ``make beat-spacing`` measures them with the input kept full and
``llr_ready`` high, over 203 decided CCEs of 15 cases (bundles of 2, 3
and 6 REGs, one to three symbols, every interferer class), on the RTL of
both configurations:

.. list-table::
   :header-rows: 1

   * - figure
     - wide-memory derivative
     - 1,350 MHz grade
   * - beats per CCE
     - 54
     - 54
   * - first beat to ``llr_last``, CCE with another behind it
     - 71 cycles
     - 58 cycles
   * - the same, last CCE before the input idles
     - 54 cycles
     - 54 cycles
   * - ``llr_last`` to ``llr_last``, back to back
     - 216 cycles
     - 216 cycles
   * - longest gap between two beats of one CCE
     - 1 cycle
     - 1 cycle
   * - limit that the run holds
     - 72 cycles, gap 1
     - 60 cycles, gap 1

The CCE rate is the same, one every 216 cycles (54 data REs at four
cycles each). A polar decoder behind the port must take 54 beats within
72 cycles, with ``llr_valid`` low for single cycles but never for two in
a row inside a CCE, or hold ``llr_ready`` low as it needs, since the
handshake is unchanged. The two planted faults of the run, a two-cycle
gap made by ``llr_ready`` and a port that goes silent, each fail it.
The compact derivative and the 1,500 MHz grade have the grade's RTL.

Port timing against the 1,350 MHz grade (``make views-compare MEMORY=wide
VIEWS_BEFORE=build/handoff`` with release 1.5's grade views, the largest
change per port and table at 40 ps and 5 fF,
``runs/views_1.5-1350_1.6-wide_*.txt``):

.. list-table::
   :header-rows: 1

   * - port
     - table
     - SS
     - FF
   * - ``scan_out[15]``
     - clock to output, fall
     - +126.8 ps
     - +54.1 ps
   * - ``llr_data[9]``
     - clock to output, fall
     - -78.7 ps
     - -36.7 ps
   * - ``cls_margin``
     - clock to output, rise
     - -68.3 ps (bit 6)
     - -20.2 ps (bit 1)

* Every arc of the grade's views is present in the derivative's, and only
  the two clocks' minimum-period tables change shape.
* ``scan_out[15]`` leaves about 127 ps later at SS, timed only in shift
  at 10 ns. The functional outputs leave earlier, because the output
  stage stands nearer the east pins. A top balanced to the grade keeps
  its budgets, and the derivative's own views give the exact figures.

Spare cells
-----------

The block carries 88 clusters of spare cells for changes of the metal
layers alone: 176 ``INVx2``, 88 each of ``BUFx4``, ``NAND2x1``,
``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``AO22x1`` and ``XNOR2x1`` (all
LVT), and 88 ``SDFHx1_ASAP7_75t_R`` flops, 880 cells and 88 tie cells
(final-8 and final-11). The threshold swap leaves them at these
thresholds. Each cluster lies together in one tile of the core, and the
metric array and the classifier hold more of them. The floorplan note
derives the count, mix and spread.

* Names start with ``spare_``, so ``get_cells spare_*`` finds them. A
  cluster's tie cell is ``spare_c<column>_r<row>_<cluster>_tie`` and its
  net ``..._low``.
* Every gate input is on the cluster's ``TIELOx1`` and every output is
  open. The gates and tie cells are ``dont_touch``.
* A spare flop's clock pin is on the ``core_clk`` tree, ahead of every
  clock gate, and balanced with the registers. Its D, SE and SI are
  tied low, so it stays off the scan chains and holds 0 after the first
  edge. Using it takes a new D and a new Q wire, and stitching it into a
  chain would change the test patterns.
* The final netlist holds the spares, and the synthesized one does not.
  The equivalence chain leaves the spare flops out because they drive
  nothing (``tools/copy_hints.py``).
* ``make spare-check`` lists the spares of a database with their tile
  map, and per cluster the spares that a change has used and those left.
  Release 1.2 used twelve gates of ``spare_c09_r03_0``,
  ``spare_c09_r03_1`` and ``spare_c09_r02_2``, near the LL store at the
  east edge. In release 1.3 all 880 are free (1.00% of 88,335 placed
  cells, own spare check on final-11).

Power
-----

The block has one supply domain, ``VDD`` and ``VSS``, and no power
switch. The supply is 0.63 V at SS and 0.7 V at TT. The supply pins of
final-11 are listed below, the same as in releases 1.0 to 1.2 (the
abstracts' ``VDD`` and ``VSS`` pins are identical to release 1.2's).

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - pitch
     - straps per net
   * - M9
     - vertical
     - 1.6 um
     - 10.8 um
     - 20
   * - M8
     - horizontal
     - 1.6 um
     - 10.8 um
     - 13

Both layers are pins in the LEF, and each ``VSS`` strap lies 3.2 um
west of (on M9) or south of (on M8) its ``VDD`` strap. The M9 straps run
from y = 2.151 to 146.889 um, and the two westmost of each net start at
y = 26 um, clear of the keep-out. The M8 straps run from x = 6.56 to
217.36 um (``VDD``) and 5.888 to 222.432 um (``VSS``), and the two
southmost of each net start at x = 28.16 and 27.488 um. The chip must
feed all 20 M9 straps of both nets from above. The block's drop is
measured with each M9 pin shape as an ideal source, so a strap left
unfed raises it.

The specification allows the block a static drop of 3% per rail, from its
M9 pins at TT (21 mV). The drops of the block and of the chip's grid add,
so the chip's budget must leave the block its whole 3% and keep the
chip's own drop to the M9 pins within the rest. The release run measures,
from the M9 pins:

.. list-table::
   :header-rows: 1

   * - rail
     - worst static drop
     - where
   * - VDD
     - 11.2 mV, 1.60%
     - metric array, near (154, 76) um
   * - VSS
     - 11.2 mV, 1.61%
     - metric array, near (169, 73) um

The block thus takes 1.61% of the 3% (release-5, final-11), where
release 1.2 took 1.73%. In release 1.4 the 1,350 MHz grade takes 1.60%
(11.2 mV) and the 1,500 MHz grade 1.80% (12.6 mV, signoff-12 and
signoff-13). For the drop each SRAM counts 2 mW at full rate on top of
what its typical view gives on the workload. On the workload the block
draws 80.2 mW at TT in the 1,350 MHz grade and 89.2 mW in the 1,500 MHz
grade (signoff-12, signoff-13), against 80.4 mW in release 1.3 and
105.2 mW in release 1.2. These are estimates on the SRAM's typical-only
views.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - shift
     - setup / hold uncertainty
     - mean arrival at the registers, SS / FF, 1,350 MHz (grade-2)
     - mean arrival at the registers, SS / FF, 1,500 MHz (speed-3)
   * - ``core_clk``
     - 741 ps or 666.7 ps
     - 10 ns
     - 22 / 8 ps
     - 259.3 / 154.8 ps
     - 285.3 / 170.3 ps
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 22 / 8 ps
     - 147.6 / 83.9 ps
     - 139.3 / 81.1 ps

* The clocks have no phase relation. Every crossing inside is a
  two-flop synchronizer on a level of a four-phase handshake, or data
  held stable around it. Each direction is bounded to one core period
  without clock latency, and its hold check is cut.
* The chip's jitter and its skew to the block must fit the uncertainties
  above.
* The mean arrival is the insertion delay that the port budgets count
  from. The chip must balance its clock to the block's registers, not to
  the clock pin. The Liberty views carry the insertion delay in their
  arcs, and each handed-over SDC states the figures of the layout it was
  written from.
* Both modes hold every pin of both clock trees, from the port to the
  clock pins, to 60 ps of transition at each corner. The worst pin reads
  52.4 ps at SS and 39.3 ps at FF in the 1,350 MHz grade and 52.6 and
  39.7 ps in the 1,500 MHz grade, in both modes (own clock check,
  signoff-12 and signoff-13).
* Each SRAM clock pin loads 25 fF and is a sink of the register tree,
  which balances it with the registers. Since release 1.3 every SRAM
  sits behind a clock gate: the three of the estimate store share one,
  and each REG buffer bank and each LL bank has its own, opened by the
  bank's chip enable. Sign-off's clocks check reads 25.3 ps of skew
  over all clock pins at SS in the 1,350 MHz grade and 29.5 ps in the
  1,500 MHz grade (signoff-12, signoff-13).

Port budgets
------------

A port budget is the external delay that the constraints set on a port.
Every budget counts from the mean clock arrival at the block's registers
of its clock, at each corner. In the SDC this is the ``-reference_pin``
of each delay, the register clock pin whose arrival is nearest that mean
at both corners. The minimum delay is 0 for every port. The last column
is what a function budget leaves inside the block at SS after the 22 ps
setup uncertainty, before derates.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - function, max
     - shift, max
     - inside the block
   * - ``re_valid``, ``re_data``, ``re_tag`` (in), ``re_ready`` (out)
     - ``core_clk``
     - 300 ps
     - 3 ns
     - 419 ps
   * - ``llr_valid``, ``llr_data``, ``llr_last`` (out), ``llr_ready``
       (in)
     - ``core_clk``
     - 335 ps
     - 3 ns
     - 384 ps
   * - ``cls_valid``, ``cls_class``, ``cls_margin``, ``cls_error`` (out)
     - ``core_clk``
     - 370 ps
     - 3 ns
     - 349 ps
   * - APB inputs and outputs
     - ``apb_clk``
     - 5 ns
     - 3 ns
     - 4.98 ns
   * - ``scan_en``, ``scan_in[14:0]``, ``scan_out[14:0]``
     - ``core_clk``
     - 222.3 ps
     - 3 ns
     -
   * - ``scan_in[15]``, ``scan_out[15]``
     - ``apb_clk``
     - 3 ns
     - 3 ns
     -

The block is signed off against the reference pin's own arrivals, and
the derates of 5% move them off the mean that the budgets name. The timer
launches an input from the reference pin's late arrival for setup and its
early arrival for hold, and captures an output at its early arrival for
setup and its late arrival for hold. Each handed-over SDC states these
arrivals in its comments, and the table gives them for final-11. In
release 1.4 the 1,350 MHz grade's ``core_clk`` arrivals are 279.0 and
239.7 ps at SS and 165.8 and 143.9 ps at FF around the same means as
release 1.3, and the 1,500 MHz grade's are 307.4 and 263.1 ps at SS and
182.8 and 157.8 ps at FF around 285.3 and 170.3 ps (``apb_clk``: 151.9
and 127.6 ps at SS, 87.3 and 74.1 ps at FF, around 139.3 and 81.1 ps),
each from its own hand-off SDC.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - mean arrival
     - late arrival
     - early arrival
   * - ``core_clk``
     - SS
     - 259.4 ps
     - 280.3 ps (+20.9)
     - 238.5 ps (-20.9)
   * - ``core_clk``
     - FF
     - 154.8 ps
     - 166.6 ps (+11.8)
     - 143.1 ps (-11.7)
   * - ``apb_clk``
     - SS
     - 147.6 ps
     - 160.1 ps (+12.5)
     - 135.0 ps (-12.6)
   * - ``apb_clk``
     - FF
     - 83.9 ps
     - 90.6 ps (+6.7)
     - 77.3 ps (-6.6)

Counted from the mean, the block was therefore timed with 20.9 ps less
than each ``core_clk`` budget at SS, and about 12 ps less at FF.

* An input meets its setup inside the block when its data reaches the
  pin up to the budget plus 21.4 ps after the mean arrival at SS (for
  ``re_data``, 321.4 ps), and its hold when it changes no earlier than
  12.3 ps before the mean at FF.
* An output is valid at the pin by the period less its budget less
  21.4 ps after the mean at SS (for ``llr_data``, 384.6 ps), and holds
  until 12.2 ps after the mean at FF.
* A top that times the block from the handed-over SDC or the Liberty
  views gets these figures, and neither gains nor loses margin. A top
  that plans with the budgets against the mean arrival, as the tables
  above give them, gives away 20.9 ps at SS and about 12 ps at FF on
  every ``core_clk`` port path (about 12.5 and 7 ps on ``apb_clk``,
  final-11).

* Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``. Every
  output is timed into 5 fF, and the APB outputs into 10 fF. A larger
  load on the chip side needs a buffer there.
* The registers on port paths are clocked close to the mean arrival.
  Sign-off's clocks check finds the 352 ``core_clk`` port registers
  within 10.4 ps of their mean at every corner, against 37 ps allowed,
  and the 300 ``apb_clk`` port registers within 3.8 ps (signoff-11).
  In release 1.1 the worst function output path at SS had 80.8 ps to
  spare (``cls_error``, signoff-6); that figure was not read again for
  release 1.3, whose port paths sign-off's slack check passes.
* ``re_valid``, ``re_data`` and ``re_tag`` go straight to a register,
  through its load enable. ``llr_ready`` passes the output stage's
  control logic first.
  Every stream output leaves a register and passes at most its reset
  gate.
* The reset pins are asynchronous. The assertion path from each is
  bounded to one period of its clock (741 ps or 666.7 ps, and 10 ns) in function and
  to 10 ns in shift, and its hold check is cut.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low. Each asserts at once
and is released through a two-flop synchronizer of its own clock, so it
may assert and release at any time and in any order.

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - in reset
     - after this reset alone
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``re_ready``, ``llr_valid``, ``cls_valid`` and ``cls_error`` low
       from the cycle it asserts
     - every core register, both queues and both loaded flags are
       cleared. ``re_ready`` rises once the core is released and a
       context is loaded, so each context must be committed again. The
       APB side keeps its state, and a commit under way completes when
       the core leaves reset.
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - ``apb_pready`` low, ``apb_pslverr`` and ``apb_prdata`` 0 from the
       first ``apb_clk`` edge in reset
     - the staged contexts, the APB side of the commit handshake and the
       status snapshot are cleared. The core keeps its loaded contexts
       and goes on detecting. A commit under way is completed with the
       values sent, or not made, and never torn.

* The minimum length is counted in cycles of the reset's own clock,
  which must run through it, because the synchronizers and pipelines are
  cleared on clock edges.
* A reset pin clears its domain through the synchronizer's asynchronous
  clear, so a glitch on it resets the domain. The chip must drive both
  resets glitch-free.
* SRAM contents are not cleared. Every word is written before it is
  read, so no result depends on them.

Scan
----

The block has full scan in 16 chains. Chain ``k`` runs from
``scan_in[k]`` on the west edge to ``scan_out[k]`` on the east edge.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain (final-11, as in final-8)
   * - 0
     - ``core_clk``
     - 1,210
   * - 1 to 14
     - ``core_clk``
     - 1,211
   * - 15
     - ``apb_clk``
     - 625

* ``scan_en`` high shifts every chain and opens every clock gate. It is
  0 in function.
* Shift runs both clocks at 10 ns. No chain changes clock, so no chain
  needs a lock-up latch.
* Every scan input takes the previous flop's ``QN``, so the data inverts
  at every stage of a chain.
* The four reset synchronizer flops have asynchronous clears and no
  scan twin, and the 88 spare flops have SE and SI tied low, so all of
  them stay off the chains. The tester must reset the
  block once and then hold both resets high through shift and capture.
* The chains are stitched by placement, so their order changes with
  every layout. The placement stage lists each chain's length and its
  first and last flop in ``build/place/chains.txt``.
* The RTL drives ``scan_out`` to 0, because the chains exist only in the
  layout, and no test protocol file is delivered.

Timing of ``scan_en``
~~~~~~~~~~~~~~~~~~~~~

The constraints hold ``scan_en`` at 0 in function and at 1 in shift by
case analysis, so neither mode times a change of it. Its input delay in
both files is 30% of the period (222.3 ps or 200.0 ps in function, 3 ns in shift),
but with the case analysis nothing is timed from it. Placement gives it
a tree of its own (1,024 ``BUFx4f`` leaves of at most 24 pins, 64
``BUFx8`` and 4 ``BUFx12f``), through which it reaches the last of its
19,143 scan-enable pins 425.5 ps after the pin at SS and 226.6 ps at FF
(final-8, driven by a ``BUFx4_ASAP7_75t_R``), with at most 118 ps of
slew. The routed checks now measure the tree on every layout (``make
scan-enable-check``), from the port with the driver above, at SS:

.. list-table::
   :header-rows: 1

   * - layout
     - scan-enable pins
     - arrival, least / mean / largest
     - largest slew at a pin
   * - release 1.3 and the 1,350 MHz grade (signoff-12)
     - 19,060
     - 198.3 / 374.9 / 539.3 ps
     - 135.0 ps
   * - 1,500 MHz grade (signoff-13)
     - 19,040
     - 204.0 / 343.9 / 463.1 ps
     - 107.3 ps
   * - 1.5, compact derivative (compact-3)
     - 19,060
     - 268.8 / 300.2 / 343.5 ps
     - 225.4 ps
   * - 1.5, 1,350 MHz grade (grade-3)
     - 19,060
     - 252.9 / 299.9 / 393.9 ps
     - 143.1 ps
   * - 1.5, 1,500 MHz grade (speed-4)
     - 19,040
     - 253.2 / 288.4 / 346.0 ps
     - 108.2 ps

The latest arrival of releases 1.3 and 1.4 was later than release 1.1's,
because two repair buffers (``BUFx2``) stood in series on the port net
ahead of the tree. From release 1.5 the port drives one root
``BUFx12f``, so repair leaves the port net alone. The compact
derivative's leaves are ``BUFx2`` in place of ``BUFx4f``, for area,
which raises the slew at the pins to 225.4 ps, inside the 320 ps
limit. A change settles well within one 10 ns
shift period. Because no mode times a change against the ``core_clk``
cycle, ``scan_en`` may only change while both clocks run at
the shift period or are stopped.

SRAM model
----------

The kit's ``fakeram_256x64`` has a typical Liberty view only (0.7 V,
25 C), while the block is timed at SS and FF. The view is flat, with
218 ps from clock to output and 50 ps of setup and hold on every input,
whatever the slew and load.

* ``constraints/func.sdc`` and ``constraints/shift.sdc`` derate every
  SRAM arc by 10% early and late, twice the 5% of the cells, so the
  clock to output becomes 240 ps at the late edge.
* Every figure on a path into or out of an SRAM is an estimate. That
  covers stage P1 of the stage-balance report, which holds the paths
  from the SRAM read data, the hold buffers in front of the SRAM inputs
  (149 on the 814 input pins in final-8), and the power and drop
  figures, which take 2 mW for each SRAM.
* The kit's simulation model ORs a write into the old word. The
  project's own model replaces the word and gives unknown output in
  write and idle cycles.
* The real memory must match the LEF's size, pins and obstructions (M1
  to M4 over the whole macro) and the 25 fF clock pin, and its timing
  must fit the derated view.

Open items
----------

The block is not signed off. In release 1.6 the whole sign-off run ends
SIGNOFF OPEN in all four configurations: the wide-memory derivative and
the 1,500 MHz grade with the mutant draw alone (signoff-17, signoff-18),
the 1,350 MHz grade with the mutant draw and its leakage goal and the
compact derivative with the mutant draw, its leakage goal and its
cell-area goal (signoff-15, signoff-14, release 1.5's runs on layouts
that this release rebuilds exactly).

* The leakage goal of the 1,350 MHz grade and the compact derivative, at
  most 0.9309 mW at TT, is missed at 1.494 and 1.501 mW, because their
  eleven SRAMs' views alone leak 1.418 mW. The wide-memory derivative
  meets it at 0.740 mW with five SRAMs, an estimate that rests on the
  kit's flat SRAM leakage. Every power goal is met.
* The compact derivative's cell area is 14,366.8 um2 against at most
  14,150 um2 after three attempts (compact record, Area recovery).
* The mutant draw catches 25 of 30 where 26 are needed, on the RTL of
  every release since 1.1, and 24 of 30 on the wide-memory derivative's
  RTL. The survivors change no port: two hold a clock gate open, one
  leaves a queue entry unloaded during reset although it is written
  before it is read, and the others need inputs that cannot occur (a
  refused bundle code, a lane that pass 0 does not clock) or change a
  value that the design always writes again or moves alike at its write
  and read. The project's gate check catches the gate mutants outside
  sign-off.
* The equivalence chain proves the final netlist through the synthesized
  one. The step that brings each broadcast copy to its source's value at
  reset rests on the netlist's structure, which a script checks, and not
  on the checker.
* Sign-off's rtl check leaves 65 compare points of the LL field
  registers to random cycles (signoff-11, signoff-12), and 61 of the
  1,500 MHz grade's (signoff-13). The equivalence chain proves them.
* The GDS has no SRAM layout, and no test protocol file is delivered.

``signoff/pending`` lists the open items of the sign-off checks with
their current figures.
