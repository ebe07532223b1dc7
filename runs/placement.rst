Floorplan and placement
=======================

The outline comes from the synthesized area: 11,844 um2 of cells
(12,047 um2 in place-5, which gives the same outline), 7,725 um2 of SRAMs
and about 170 um2 of taps, at 63% of the core outside
the keep-out, in a 3:2 core. That gives a core of 220.32 x 146.88 um
(die 224.64 x 151.20 um), against the 216 x 144 um first estimate. The
eleven SRAMs stand upright in back-to-back pairs along the north and south
edges, with 15.55 um channels, so that every row beside a macro is at
least 14 um long after the 0.54 um halo and the snap to sites (no row
under 14 um, 4,258 taps). All figures here are at SS with ideal clocks,
estimated wires and a typical-only SRAM view, so they are estimates.

.. image:: place.png

The picture (place-7) is drawn by ``make picture`` from the placed DEF,
with wires and grid hidden, and copied here.

Results
-------

.. list-table::
   :header-rows: 1

   * - item
     - place-4
     - place-5 (later RTL)
   * - netlist cells
     - 73,996
     - 75,721
   * - placed cells without taps
     - 79,269
     - 81,082
   * - utilization (cells, taps and SRAMs over the core)
     - 66%
     - 67%
   * - worst setup slack, core_clk
     - +11.9 ps
     - +9.8 ps
   * - TNS
     - 0
     - 0
   * - largest fanout in precompute and array, through repeaters
     - 24
     - 24
   * - flops copied (copies)
     - 40 (126), then 6 (7)
     - 37 (139), then 3 (5)
   * - scan chains
     - 15 of 1,210 or 1,211 core_clk flops, 1 of 625 apb_clk flops
     - the same
   * - SLVT share
     - 10.4%
     - 10.1%
   * - routing demand at the worst spot
     - 109%, nothing over 115%
     - 101%, nothing over 115%
   * - worst hold slack, ideal clocks
     - -8.9 ps on scan inputs of neighbours
     - not read

The worst paths are all logic. In place-4 the top one runs inside lane 29, from
``y2_q`` through a chain of nine full adders to ``metric``:

::

  Startpoint: u_metric_array.g_lane[29].u_lane.y2_q[0]$_DFF_P_
  Endpoint: u_metric_array.g_lane[29].u_lane.metric[49]$_DFF_P_
       4    3.5   54.9   74.0   74.0 ^ ...y2_q[0]$_DFF_P_/QN (SDFHx1_ASAP7_75t_L)
       1    2.0   78.2   43.1  139.0 ^ ..._1103_/CON (FAx1_ASAP7_75t_L)
       1    0.7   30.7   46.9  633.4 ^ ..._1202_/Y (XNOR2x1_ASAP7_75t_R)
                      -41.1  677.9   library setup time
                              11.9   slack (MET)

The next ones are the same M3 sums in other lanes and the estimator's
solver products, within 2 ps of it. Of the ten worst, each spans under
13 um and spends 13 to 30 ps in wire, 570 ps in logic and 40 to 50 ps in
setup, so the stage depth of the RTL, not the floorplan, sets the period.
In place-5 the estimator's solver products and the classifier's LLR
fields lead, within 2 ps of each other, with the same split.
Note that the RVT scan flop asks 41 ps of setup against 26 ps for SLVT.

Fanout after repair (place-1)
-----------------------------

The copies were first made once, after global placement. Timing repair
then rebuilt cones of logic behind ``u_precompute.pass_count[0]`` and
``[1]``, which came to 57 and 41 loads. We now make the copies a second
time behind repair, and the final repair after stitching neither copies
gates nor rebuilds cones. The stage stops with an error if any flop of the
two units is left over 24 loads, and it did so once (one flop at 25)
before the scan load was counted.

Scan load (place-3)
-------------------

Stitching gives every flop one more load, its successor's SI pin, so five
flops that the copies had left at exactly 24 came to 25. The copies now
keep one place free for the chain.

SRAM pin corner (place-3 to place-4)
------------------------------------

With the chains in, the router's estimate showed 118% of demand at
(179.0, 2.3), the south-west corner of LL2, where the pin edge meets the
core's lower edge, and 27 tracks over 115%. Cells had filled the rows in
front of the pins. A soft placement blockage 4.32 um wide along every
SRAM pin edge keeps global placement out of that strip and leaves it to
repair and legalization. The worst spot then moved into the array at
109%, with nothing over 115%, and slack went from -0.1 to +11.9 ps.

.. list-table::
   :header-rows: 1

   * - run
     - worst slack
     - worst demand
     - tracks over 115%
   * - place-3, no pin-edge blockage
     - -0.1 ps
     - 118%
     - 27
   * - place-4, soft blockage on pin edges
     - +11.9 ps
     - 109%
     - 0

Pin groups (place-6)
--------------------

The last run keeps each interface's pins together on its edge (RE input,
APB, clocks with resets and scan on the west, LLR, class and scan on the
east), on RTL that had changed again (73,377 cells). The worst path is
again an M3 sum inside a lane, at -7.3 ps, and no port path is among the
worst, so the groups cost nothing that can be seen against the spread of
about 10 ps from run to run. Demand peaks at 107%.

Net names and the final netlist (place-7)
-----------------------------------------

Reading the placed netlist for the crossing check failed: a copy and its
output net had the same name, which a Verilog netlist does not allow. New
nets now end in ``_out``. On the next placement (RTL changed again, 73,889
cells) the sign-off structure and crossing checks both passed on the
placed netlist, copies and chains included, once the two ignored APB
address bits were listed as unread. Worst slack is +7.7 ps, the worst
path runs inside the classifier's LLR fields, demand peaks at 107%, and
38 flops got 123 copies, then 7 flops 8 more behind repair.

Trials
------

Placement density from 0.60 to 0.75 moved the worst slack between -4.3
and +10.8 ps with no trend, and wire length fell from 549 to 487 mm, so
0.70 stays. On one snapshot of the RTL, high effort in synthesis gave 2%
fewer cells for the same slack, and high effort in placement gained
nothing (runs.csv, trial rows).

Checks seen to fail
-------------------

Each check of the flow was run once on a bad input and stopped the stage:
channels of 14.04 um left 877 rows under 14 um (floorplan), a keep-out
without routing obstructions let 36 grid shapes into it (grid), and a
fanout limit of 10 found 1,410 flops over it (placement).

Not yet run
-----------

No clock tree, hold repair, routing, extraction or full sign-off has been
run. The early sign-off run on the placed DEF of place-7 passed its five
checks (lock, placement taps, constraints, exceptions, SDC limits), and
structure and crossings passed on the same placement. Equivalence of the placed
netlist with its copies and chains has not been checked, and the stage
balance over P1 to T2 is for the routed design.
