First whole sign-off runs
=========================

We ran the whole sign-off command twice on the routed block, both times
from ``make`` on a fresh build folder: signoff-1 on the first routed
database (final-1), and signoff-2 with ``--record`` after the clock gate
change below (final-2). Each run took about 27 minutes on this machine.

.. image:: route.png
   :width: 480

The picture is the routed block (final-3), drawn from the DEF with the
signal layers and without the M8/M9 mesh.

signoff-1
---------

27 checks passed and two failed. Lines from its report:

::

  PASS  slack        42 of 42 items passed, 449 s
  PASS  clocks       16 of 16 items passed, 1426 s
  PASS  routing      6 of 6 items passed, 961 s
  PASS  drc          3 of 3 items passed, 1152 s
          note: 37224 markers lie in 16 rules that stock blocks break too, and are not judged
  PASS  ir           2 of 2 items passed, 1370 s
  PASS  gatesim      18 of 18 items passed, 1384 s
  FAIL  mutants      1 of 2 items passed, 1330 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  figures: setup_slack_ns=0.012742 hold_slack_ns=0.007916 power_mw=104.27 cell_area_um2=14570

* Mutants. The same draw had caught 26 of 30 in a run of the function
  checks alone, before the array stopped clocking its lanes for marker
  slots. Since then the mutant of the array's control stage 0 (its clock
  gate enable held on) survives as well, in the whole run and alone. All five
  survivors change no port: three hold a clock gate enable on over
  registers whose data are only read when valid, one differs only for
  bundle code 3, which the APB refuses, and one changes a pass-0 input of
  lane 18, which pass 0 does not clock. No test can show them, so they
  stand in ``signoff/pending``.
* Record. ``runs/signoff.csv`` did not exist yet; signoff-2 wrote it.

The project's own checks on the routed design passed, but for the clock
check at SS:

::

  worst clock slew 79.1 ps at clkbuf_leaf_1_u_metric_array_g_lane_5__u_lane__0185_/A, limit 60.0 ps
  CHECK CLOCK FAIL: 86 clock pins above 60.0 ps slew at slow

The sign-off clocks check holds clock-pin slew at the typical corner and
passed. Our check holds every tree pin at every corner to 60 ps. The
worst pins were the inputs of the leaf buffers behind the lane clock
gates: the ICGx1 gate of a lane drives six leaf buffers.

Clock gates (final-1 to final-2)
--------------------------------

Gates with more than 33 registers behind them (150 of 266) now take
ICGx3 before the tree is built, so that the tree is balanced with the
stronger cell.

.. list-table::
   :header-rows: 1

   * - figure
     - final-1
     - final-2
   * - worst clock slew at SS, any tree pin
     - 79.1 ps
     - 68.9 ps
   * - worst clock slew at FF
     - 56.9 ps
     - 53.7 ps
   * - core_clk skew at SS (own check)
     - 39.2 ps
     - 41.7 ps
   * - setup WNS at SS (flow's extraction)
     - +9.5 ps
     - +6.1 ps
   * - hold WNS at FF
     - +7.4 ps
     - +5.6 ps

The worst pins are now the SRAM clock buffers' outputs (68.9 ps at
``clkbuf_sram_5/Y``), which the tree stage sizes for arrival, not for
slew at SS. The clock check stays open in ``signoff/pending``.

signoff-2
---------

The run with ``--record`` on final-2 ended ``SIGNOFF OPEN``: 27 checks
passed, the mutant draw failed as in signoff-1 and is listed, and the
record check wrote the main figures to ``runs/signoff.csv`` (that file is
written by the sign-off command's ``--record`` and compared by later
runs).

::

  OPEN  mutants      1 of 2 items passed, 807 s
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  rtl          7 of 7 items passed, 1092 s
          note: not a full proof: 58 of 57272 compare points rest on 20000 random cycles
  figures: setup_slack_ns=0.013536 hold_slack_ns=0.00502 power_mw=104.38 cell_area_um2=14606
  SIGNOFF OPEN odawara_pdcch (not signed off): 27 passed; open: mutants

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-1
     - signoff-2
   * - setup slack, worst mode and corner
     - +12.7 ps
     - +13.5 ps
   * - hold slack
     - +7.9 ps
     - +5.0 ps
   * - static IR drop
     - not read
     - 2.98% (20.9 mV)
   * - power on the workload
     - 104.3 mW
     - 104.4 mW
   * - core_clk latency and skew at SS
     - not read
     - 282 ps, 37 ps
   * - placed cells
     - not read
     - 88,649

The IR drop is within the 3% limit by 0.02 points, fed at the block's
ten M9 pin shapes per rail with ideal supplies. The chip's own drop adds
to it, so the block's share must be agreed at integration. The rtl check
rests 58 compare points of the classifier's LLR fields on random cycles,
not on a proof.

Rebuild from the frozen outline (final-3)
-----------------------------------------

With the outline frozen in the settings, ``make`` rebuilt the block from
the floorplan on. Two builds from the frozen settings gave the same
placement byte for byte, and a clean clone in CI gave the same final
figures, but the result differs from final-2, which came from the
placement made before the freeze with the same netlist. The cause,
found later (closure record, Records and outline): final-2 was laid out
on a 226.80 x 151.20 um die, not on the frozen outline, so the two did
not share a die. The flow's own extraction gives setup +3.6 ps
at SS and hold +4.4 ps at FF. On this database sign-off's placement,
macros, grid, routing, slack, electrical and clocks checks pass
(``--only``, run for CI), and the own clock check reads 85.8 ps at SS at
the clock pin of lane 14's M1 gate. The whole sign-off run has not been
repeated on final-3, so signoff-2's figures stand for final-2 only.
