Checks on the routed design
===========================

We ran the team's own checks on the routed database of the back end,
with its extracted SPEF, its final netlist and the chain list of the
placement stage. The routed checks run with ``make checks-routed``, and
``make signoff`` runs them behind the whole flow and the sign-off
command. Six of the seven checks pass. The clock check fails at SS on
the slew of the upper core_clk tree.

Results
-------

.. list-table::
   :header-rows: 1

   * - check
     - result
     - figure
   * - stage balance (SPEF)
     - pass
     - slowest stage M3 at 659.0 ps, limit 547.8 ps below it
   * - fanout
     - pass
     - at most 24 loads a flop, limit 24
   * - floorplan (with scan)
     - pass
     - 16 chains from scan_in to scan_out
   * - xcheck
     - pass
     - both variants
   * - scan shift
     - pass
     - 16 chains, 15 of 1,210 or 1,211 flops and one of 625
   * - clock tree
     - fail at SS
     - 28 pins above 60 ps, worst 90.4 ps
   * - SLVT share
     - pass
     - 10.62% of 87,082 cells, limit 32%

Scan shift
----------

The final netlist is simulated from unknown flops with the kit's cell
models and without specify blocks. The kit names its regular-Vt cells
only, so the check writes each model file again for the L and SL names
under the build folder. With scan_en high and both clocks at 10 ns, every
scan_in takes 1,411 bits of its own pseudo-random pattern, which is 200
more than the longest chain. A chain passes when its scan_out is unknown
until exactly its length and then repeats the pattern with the chain's
parity.

The parity is traced in the netlist, from scan_in through every buffer,
inverter and flop to scan_out. Each SDFH flop inverts, and no chain has
an inverter between flops, so the chains of even length (1,210) have
parity 0 and those of 1,211 and 625 flops have parity 1. The trace also
confirms that scan_en reaches the SE pin of every scan flop and clock
gate (19,042 pins) with even polarity, that every scan flop is on a
chain, and that each chain matches the placement's list in length, first
and last flop. The whole check took 5 seconds.

::

   chain 14  length 1211  parity 1  compared  200  mismatches    0  first known at 1211  first mismatch at -1
   chain 15  length  625  parity 1  compared  786  mismatches    0  first known at 625  first mismatch at -1
   SCAN SHIFT PASS

Clock tree
----------

Insertion is measured at every register and SRAM clock pin behind each
clock port. The early column is the least early arrival, and min, mean
and max are over the late arrivals, whose spread is given as skew. We
report it and fail on neither, because the plan's skew is an aim.

.. list-table::
   :header-rows: 1

   * - clock, corner
     - clock pins
     - early (ps)
     - late min / mean / max (ps)
     - skew (ps)
     - worst slew (ps)
   * - core_clk, SS
     - 18,164
     - 228.7
     - 270.6 / 284.1 / 306.6
     - 36.0
     - 90.4
   * - apb_clk, SS
     - 627
     - 143.4
     - 171.8 / 173.8 / 175.7
     - 3.9
     - 48.3
   * - core_clk, FF
     - 18,164
     - 136.9
     - 158.4 / 171.4 / 182.5
     - 24.0
     - 56.9
   * - apb_clk, FF
     - 627
     - 80.6
     - 93.9 / 98.5 / 100.9
     - 7.0
     - 26.2

Every one of the 18,791 register clock pins is reached by a propagated
clock at both corners. The slew limit is checked at all 22,701 pins of
the two trees, and 28 of them exceed 60 ps at SS::

   worst clock slew 90.4 ps at clkbuf_sram_6/A, limit 60.0 ps
        90.4  clkbuf_sram_6/A
        90.0  clkbuf_sram_5/A
        86.5  clkbuf_leaf_60_core_clk/A
        85.9  clkbuf_3_3__f_core_clk/Y
        65.4  u_metric_array.g_stage[0].u_gate.u_icg/CLK

The cause is the branch driven by clkbuf_3_3__f_core_clk, a BUFx4 whose
one net feeds six leaf buffers and two BUFx12f SRAM clock buffers
(clkbuf_sram_5 and clkbuf_sram_6). The final
stage's own report takes register clock pins only, where the worst is
54.7 ps, so it did not see these. The fix belongs to the clock tree stage
(a stronger or split driver on that branch, or a tighter slew target for
the tree builder), and the check must be run again on the new database.

Checks seen to fail
-------------------

Each check was run once on a bad input of its own kind:

- Scan shift, on a copy of the netlist in the build folder in which one
  flop of chain 3 is skipped (``CHECK_PLANT=3``). The expectation stays
  that of the netlist as built, and the simulation fails with 98 of 201
  bits wrong and the first known bit one cycle early (1,209).
- Clock tree, at SS on the routed database itself (above), and with the
  clocks left ideal (``CHECK_PROPAGATED=0``), where all 18,791 register
  clock pins fail.
- SLVT share, on a copy of the DEF whose R cells are renamed to their SL
  versions, which gives 69.65% and fails.

Open points
-----------

- The sign-off command itself was not run in this record, because a
  whole run takes about 20 minutes and 36 GB, and only one may run at a
  time on the machine.
- The Makefile does not yet include the back end's make file or the
  routed checks. Both are needed before ``make signoff`` works.
- The scan shift runs without timing, so it shows the chains' wiring and
  order but not their hold margins, which the shift-mode timing covers.
- The routed database has the router's own format, so every routed check
  runs in the router.
