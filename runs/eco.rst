ECO: symmetric LLR range at the output (release 1.2)
=====================================================

Release 1.2 clamps every LLR on ``llr_data`` to [-127, +127], so that an
LLR that release 1.1 sends as -128 (0x80) leaves as -127 (0x81). The
decoder negates LLRs and works in sign and magnitude. The change is
metal-only on release 1.1 (commit c8b08a3, final-8): its base layers
are fixed, and the clamp is built from spare cells.

Release 1.1 stays buildable as it was. Its RTL, model, testbench,
constraints and flow scripts are unchanged, ``make`` rebuilds its routed
database bit for bit (the DEF of a clean clone of c8b08a3 has the same
SHA-256 as final-8), and ``signoff/odawara_pdcch.toml`` still judges it.

The patch
---------

The source changes are patches under ``eco/``, which ``make eco-src``
applies with no fuzz to a copy in ``build/eco/src``. The RTL patch is
the whole functional change:

::

  +  // OUTPUT CLAMP
  +  // The decoder negates LLRs in sign and magnitude, so -128 leaves as -127.
  +  logic [15:0] data_clamped;
  +
  +  assign data_clamped[7:0] = (fifo_head.data[7:0] == 8'h80) ? 8'h81 : fifo_head.data[7:0];
  +  assign data_clamped[15:8] = (fifo_head.data[15:8] == 8'h80) ? 8'h81 : fifo_head.data[15:8];
  ...
  -    llr_data <= fifo_head.data;
  +    llr_data <= data_clamped;

The model patch clamps the output beats alone, the generator patch adds
the case ``llr_full_scale`` and counts the clamped LLRs, and the bench
patch takes the case folder as ``+case_dir``. The copy is synthesized by
the same rule as release 1.1 (77,455 cells by sign-off's count), and
that netlist is what the equivalence proofs and the ECO's sign-off
compare the layout against.

Where the clamp goes
--------------------

Only bit 0 of each byte changes: it becomes ``d0 | (d7 & !d1 & ... &
!d6)``. It can be formed ahead of the ``llr_data`` register, on the FIFO
head that carries the LL store's read data, or behind it, inside the
output budget of 335 ps. We read both paths on final-8, one corner a
session (``eco/touched_paths.tcl``):

.. list-table::
   :header-rows: 1

   * - path
     - setup slack at SS, 16 bits
     - hold slack at FF
   * - FIFO head to the register's D pins
     - 259.3 to 272.7 ps
     - 31.9 to 39.6 ps
   * - register to the ``llr_data`` ports
     - 186.9 to 201.2 ps
     - 34.1 to 40.5 ps

The D paths have about 70 ps more slack, and a clamp there leaves the
port paths' cells, and with them the clock-to-output arcs of the
hand-off views, as in release 1.1. Only the coupling of the rerouted
nets moves those arcs, by at most 0.49 ps at SS. The clamp therefore goes ahead of the
register, as the RTL patch has it, and the register keeps its name.

Spares used
-----------

``eco/llr_clamp.tcl`` finds the path by query: it traces each
``llr_data`` port back through its output buffer and inverter to the
register, takes the register's D net, and takes the input of the
inverter that drives bit 0's D pin as the inverted bit 0. For each byte
it computes, with spare gates,

::

  a = NOR2(d1, d2)        b = AOI21(d3, d3, d4)   t = NAND2(a, b)
  c = NOR(d5, d6)         e = NAND(d7, c)         D0 = OAI21(t, e, !d0)

A cluster gives one gate of each kind, and a byte needs three NOR and
two NAND functions besides its OAI21, so no single cluster can hold a
byte's clamp. Each byte takes NOR2, AOI21, NAND2 and OAI21 from the
free cluster nearest its logic, and one shared cluster gives byte 0 its
NOR2 and NAND2 and byte 1 its AOI21 and OAI21 with paired inputs, which
act as NOR2 and NAND2. Distances are Manhattan, from the mean point of
the byte's D-net drivers and D pins to the cluster's mean point.

.. list-table::
   :header-rows: 1

   * - cluster
     - distance
     - gates used
     - place of the gates (um)
   * - ``spare_c09_r03_0``
     - 13.9 um from byte 0
     - nor4, aoi5, nand3, oai6
     - (204.1 to 205.2, 85.5 to 86.3)
   * - ``spare_c09_r03_1``
     - 16.7 um from byte 1
     - nor4, aoi5, nand3, oai6
     - (204.4 to 205.4, 87.6 to 87.9)
   * - ``spare_c09_r02_2``
     - 24.9 and 27.3 um from bytes 0 and 1
     - nor4 and nand3 (byte 0), aoi5 and oai6 (byte 1)
     - (204.2 to 205.3, 64.4)

Twelve of the 880 spares are used and 868 are left, all 88 flops among
them (spare check on the ECO layout). No delay cell or buffer was needed
for hold or slew.

Nets rerouted
-------------

The script moves the used gates' inputs off their clusters' tie nets,
connects their outputs to twelve new nets (``eco_llr0_*``,
``eco_llr8_*``), drives the D pins of bits 0 and 8 from the clamp, and
destroys the wires of every net whose pins changed. An incremental
global route and the detailed router then route those nets alone. The
bound of the frozen goal follows from the change:

* 12 new nets, six for each byte,
* 18 nets of the FIFO head: d1 to d7 and the inverted d0 of each byte
  gain a load, and each byte's old D net loses its only load,
* 3 tie nets of the clusters used, which lose pins.

That is 33. ``eco/route_diff.py`` compares the DEF of final-8 with the
ECO's and finds exactly those 33 nets with new wiring and no other::

  NETS before 95849, after 95861, added 12, removed 0
  REWIRED 21 nets change their pins
  REROUTED 33 nets change their wiring (12 of them new)
  OUTSIDE 0 rerouted nets are not among the 33 that the change rewired

.. list-table::
   :header-rows: 1

   * - layer
     - M1
     - M2
     - M3
     - M4
     - M5
     - M6
     - M7
     - M8, M9
   * - rerouted nets with wiring on it
     - 31
     - 31
     - 28
     - 23
     - 16
     - 7
     - 2
     - 0

M1 carries only the pin-access stubs that the router leaves on every
net. The two old D nets keep one pin each and no wiring. The router
reported no violation, and ``check_placement`` and the rule check after
it were clean. The stage takes about 3 s, and the whole ``make eco``
about a minute after release 1.1's layout.

Slack on the touched paths
--------------------------

One corner a session, on final-8 and on the ECO layout (``make
eco-records``):

.. list-table::
   :header-rows: 1

   * - end
     - setup at SS, before
     - after
     - hold at FF, before
     - after
   * - ``llr_data[0]`` D
     - 268.0 ps
     - 139.3 ps
     - 33.1 ps
     - 46.6 ps
   * - ``llr_data[8]`` D
     - 271.5 ps
     - 135.5 ps
     - 34.5 ps
     - 51.3 ps
   * - other 14 D pins, least
     - 259.3 ps
     - 209.3 ps
     - 31.9 ps
     - 43.0 ps
   * - ``llr_data`` ports, least
     - 186.9 ps
     - 186.8 ps
     - 34.1 ps
     - 34.2 ps
   * - whole design
     - 18.2 ps
     - 18.3 ps
     - 9.5 ps
     - 9.5 ps

Bits 0 and 8 lose about 130 ps to three gate levels and the round trip
to the shared cluster 25 um south. The other bits lose 25 to 57 ps to
the wire that now runs from their D nets to the clusters. Every path
keeps over 130 ps, and the design's worst paths are elsewhere and do
not move.

Frozen check and sign-off
-------------------------

``signoff/odawara_pdcch_eco.toml`` includes the locked limits unchanged,
names the patched copy's design file and netlist, and compares the ECO
layout with release 1.1's routed DEF, keeping ports, placement, base
layers, pins, pin order, outline and clock tree, and the wires, vias
and fill of M8 and M9, with no exception. Its goals hold each of
``cells_added``, ``cells_removed``, ``cells_moved`` and ``cells_resized``
to 0 and ``nets_rerouted`` to 33.

A whole run of the ECO configuration on this layout (signoff-7,
``signoff run signoff/odawara_pdcch_eco.toml``, 22 minutes)::

  PASS  frozen       9 of 9 items passed, 388 s
  PASS  slack        42 of 42 items passed, 339 s
  PASS  equiv        6 of 6 items passed, 560 s
  PASS  rtl          7 of 7 items passed, 1320 s
  PASS  goals        7 of 7 items passed, 0 s
  FAIL  mutants      1 of 2 items passed, 483 s
  ERROR record       0 of 1 items passed, 0 s
  figures: synth_cells=77455 power_mw=105.25 setup_slack_ns=0.025177 hold_slack_ns=0.009057
  frozen figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=33

Every other check passed (28 in all). The record check had no row for
the new configuration yet, and the mutant draw catches 25 of 30, the
same 51 mutants with the same verdicts as release 1.1's draw, which
``signoff/pending`` now lists under the ECO's own name.

From a clean clone, ``make signoff`` (signoff-9, with ``--record``)
rebuilt the same ECO layout and gave the ECO configuration SIGNOFF OPEN
with 28 checks passing and only the mutant draw open, and the release
run on commit 06ee8c6 (release-4) SIGNOFF FAIL on the mutant draw alone,
with 29 checks passing (release record, ``runs/release.rst``).

Equivalence
-----------

Both links of the chain pass on the ECO (``make eco-equiv``): the
patched RTL against the patched copy's netlist, and that netlist against
the ECO's final netlist with the placement copies mapped, each
EQUIVALENT (exit 0). Release 1.1's final netlist against the patched
copy's netlist is refused (``make eco-equiv-base``, which passes only
on a difference)::

  Found difference for PO: llr_data[8] (index 0)
  diagnosis: suspect: u_classifier.u_output.llr_data[0]$_DFF_P_ (DFFHQNx1_ASAP7_75t_L) net at its data
  Verdict: NOT-EQUIVALENT (exit 1)

Bench
-----

The patched bench passes on the patched RTL (nine runs) and fails on
release 1.1's RTL in the function, stall and errors runs, on 24 records
of clamped beats and on nothing else (verification notes, Release 1.2
bench). The cases hold 938 LLRs of -128, in 24 CCEs of 4 cases.

Own checks on the ECO layout
----------------------------

``make eco-checks`` ran the routed checks on the ECO layout with the
patched sources, 10 of 10 passing: stage balance (45.0 ps spread, M3
663.8 ps), fanout (24, 145 copies of 39 flops), the equivalence chain,
floorplan and pin order, spares (12 used, 868 left), four-state reset,
clock gating, scan shift through all 16 chains, clock tree (54.9 and
40.6 ps worst slew at SS and FF) and SLVT share (9.39%). The check
self-tests run on release 1.1's databases only.

What failed along the way
-------------------------

* The first picture script highlighted the clamp's nets with ``select``,
  which openroad refuses without its window. The picture now drops the
  wiring of every other net in its own session instead.
* A change to the tool settings file, an input of every stage, rebuilt
  release 1.1's layout once. The rebuild was identical, so the ECO did
  not run again.
* The four-state simulator stops the bench's random-start run on the
  RTL's assertions before the first reset, on both releases. The ECO's
  bench runs give that run a random two-state start, as sign-off's
  simulator does.

Not checked
-----------

* The ECO was not tried with a delay cell or buffer, since no path
  needed one.
* The pictures show the clamp's nets and the whole routed layout; the
  GDS was checked by sign-off's DRC and LVS only.

Since release 1.3 the clamp is in the sources, and the ECO stage with
its patches is retired on main. It still runs from commit 06ee8c6
(``make eco``). ``runs/eco_clamp.png`` is the picture that ``make
eco-picture`` writes there, unchanged (1000 x 1401 pixels). The route
comparison and the report of touched paths stay on main as general tools
(``make route-diff``, ``make touched-paths``).
