Top-level pin access
====================

We repeated the routing trial at the block's pins on release 1.1's
fixed pins, which release 1.2 keeps. ``make pin-access`` writes the
abstract from the final layout with the hand-off's own abstract script,
builds a top of 270 x 194.4 um (the die of the release 1.0 trial) that
holds the block as one instance, gives every signal pin a net and a top
port, places the ports and routes the top on M2 to M7
(``scripts/pin_access.tcl``). Each origin is routed twice, once with the
ports where the placer puts them, facing the pins, and once with the
ports kept off the top's west and east edges, so that every wire must
turn onto another layer. The layout was final-8, the flow's database of
commit c8b08a3, whose flow figures it repeats (setup +18.24 ps, hold
+9.53 ps) and whose pins stand where the integration notes' pin table
puts them. The whole target took about 4 s, the abstract 2.3 s of it.

::

  ABSTRACT 295 signal pins, supply pins VDD, VSS on M8, M9, obstructions on M1, M2, M3, M4, M5, M6, M7 with the keep-out and 7 openings at the pins left free, 6 shapes of other nets in the openings obstructed
  PIN ACCESS origin (21.6, 21.6) um: on the sites of the rows (0.054 x 0.27 um) yes, on the 2.16 um block grid yes
  PIN ACCESS west edge: 248 pins, 248 on tracks, 0 without access
  PIN ACCESS east edge: 47 pins, 47 on tracks, 0 without access
  PIN ACCESS free ports: routed nets 295 of 295, wiring faults 0, DRC markers 0, pins without access 0
  PIN ACCESS turned ports: routed nets 295 of 295, wiring faults 0, DRC markers 0, pins without access 0
  PIN ACCESS FAIL at (20, 20) um, free ports
  PIN ACCESS off the M4 tracks at (20,20): fails, as it must

Results
-------

The first three rows are the target's own runs. The other origins ran
through the same target with its origin lists set on the command line,
to find which part of the top's grid matters.

.. list-table::
   :header-rows: 1

   * - origin (um)
     - on row sites
     - on 2.16 um grid
     - pins on M4 tracks
     - without access, west / east
     - nets routed
     - DRC markers
   * - 21.6, 21.6, free ports
     - yes
     - yes
     - 295
     - 0 / 0
     - 295 of 295
     - 0
   * - 21.6, 21.6, turned ports
     - yes
     - yes
     - 295
     - 0 / 0
     - 295 of 295
     - 0
   * - 20, 20
     - no
     - no
     - 0
     - 248 / 47
     - 0 of 295
     - 0
   * - 23.76, 23.76, both port sets
     - yes
     - yes
     - 295
     - 0 / 0
     - 295 of 295
     - 0
   * - 20.16, 20.16, both port sets
     - no
     - no
     - 295
     - 0 / 0
     - 295 of 295
     - 0
   * - 20, 21.6, both port sets
     - no
     - no
     - 295
     - 0 / 0
     - 295 of 295
     - 0
   * - 21.87, 21.87
     - yes
     - no
     - 0
     - 248 / 47
     - 0 of 295
     - 0
   * - 21.6, 20 and 21.6, 21.624
     - no
     - no
     - 0
     - 248 / 47
     - 0 of 295
     - 0

With the ports free the placer lines each port up with its pin, and all
6,474 um of wire runs straight on M4 without a via. With the ports
turned the wires take 26,998 um and 1,435 vias, mostly on M3, M5 and M7.
The first iteration of the detailed route left 5 violations and the
second none. The release 1.0 trial, with free ports, had used 276 vias
and 1,432 um of M6.

Pin access follows the y origin alone, and only its step of 0.048 um
matters. Every pin is a horizontal M4 shape, so an origin whose y is a
multiple of the M4 pitch keeps all pins on the top's tracks, whatever x
and the rows do, and the origins (20.16, 20.16) and (20, 21.6) um route
cleanly. At (20, 20) um every
pin centre lies 0.032 um above one top M4 track and 0.016 um below the
next, so no track crosses the 0.024 um shape and the router finds no
access point at all:

::

  #access points         = 0
  #stdCellPinNoAp        = 295
  [ERROR DRT-0073] No access point for u_block/apb_clk (odawara_pdcch). 295 pins have none (...)

The same origin failed the same way on release 1.0. The meaningful
origins are those on the 2.16 um grid that the integration notes
require, where the M4 tracks and the row sites meet. An origin that
keeps the pins on tracks but leaves the rows is no legal block place,
and (20, 20) is off both, so its run serves as the trial's failing case.
The target requires it to fail.

Bad inputs
----------

The trial must fail on a faulty abstract, and it does:

* With ``re_data[5]`` cut from the LEF, the top routes 294 of 294 nets
  without a marker, and the comparison with the layout's pins stops it:
  ``PIN ACCESS pin re_data[5] of the layout is missing from the
  abstract``, then ``FAIL``, exit 1.
* With ``re_data[1]`` drawn on ``re_data[0]``'s shape, 2 pins have no
  access and one marker remains (``Short`` on M4 between
  ``n_re_data[0]`` and ``n_re_data[1]``), so it fails.
* An origin off the M4 tracks in the list that must pass (21.6, 20), or
  an on-grid origin in the list that must fail (23.76, 23.76), makes the
  target fail. So does a layout that is missing or that is not a
  ``final/final.odb``.

What was not checked
--------------------

* The top has no power grid, no other block and no cells, so the chip's
  M5 to M7 straps and its neighbours' pins near the block's edges are
  not in the way, and the M8 and M9 supply pins are not connected.
* The result is the router's own rule check, not a DRC run on the top's
  GDS. The block is placed unrotated only, because the abstract declares
  no symmetry.
* The routed layout of release 1.2 has the same pins but was not run.
  ``make pin-access PIN_ACCESS_DB=FOLDER/final/final.odb`` runs the
  trial on it.
