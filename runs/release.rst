Release 1.0
===========

Release 1.0 is commit 94cbbf9, the frozen block on the frozen outline
(final-6, rebuilt from that commit with the same DEF). The release run
release-1 is ``signoff run signoff/odawara_pdcch.toml --release``, whose
bars allow nothing open, and the project's own checks ran on the same
build (``make checks-routed``, ``make handoff``).

Verdict
-------

::

  FAIL  mutants      1 of 2 items passed
          fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent)
  PASS  slack        42 of 42 items passed
  PASS  clocks       16 of 16 items passed
  PASS  electrical   13 of 13 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  equiv        6 of 6 items passed
  PASS  rtl          7 of 7 items passed
          note: not a full proof: 65 of 57290 compare points rest on 20000 random cycles
  PASS  record       16 of 16 items passed
  figures: setup_slack_ns=0.021706 hold_slack_ns=0.008883 power_mw=105.06 die_area_um2=33480 bench_cycles_per_re=3
  SIGNOFF FAIL odawara_pdcch (not signed off): 28 passed; failed: mutants; not applicable: frozen, antenna, rebuilt, levels, faults

The block is not signed off. The one failed check is the mutant draw,
which the whole run without ``--release`` (signoff-4) reports as open
from ``signoff/pending``. Its five survivors change no port, and three
attempts to catch a sixth missed (closure record, Clock gating and the
mutant draw). The figures equal signoff-4's, which judged the same
layout, and the record check passes against them.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - release-1
   * - setup slack, worst of func and shift at SS, TT and FF
     - +21.7 ps (func, SS)
   * - hold slack
     - +8.9 ps (func and shift, FF)
   * - core_clk latency and skew
     - 286 ps, 30.2 ps
   * - placed cells
     - 87,712
   * - static IR drop
     - 1.71% (12.0 mV)
   * - power on the workload
     - 105.1 mW
   * - DRC markers judged, router violations
     - 0, 0
   * - bench throughput
     - 3.000 cycles per input RE

Own checks
----------

``make checks-routed`` on the release build, 9 passed, 0 failed:

::

  stage-balance    pass CHECK STAGE_BALANCE PASS
  fanout           pass CHECK FANOUT PASS
  equiv-chain      pass CHECK EQUIV PASS
  floorplan-check  pass CHECK FLOORPLAN PASS
  xcheck           pass CHECK XCHECK PASS
  gate-check       pass CHECK GATES PASS
  scan-shift       pass CHECK SCAN_SHIFT PASS
  clock-check      pass CHECK CLOCK PASS
  vt-share         pass CHECK VT_SHARE PASS

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - stage balance, P1 to T2
     - slowest T2 670.8 ps, fastest M1 577.9 ps, 92.9 ps apart (limit 111)
   * - register fanout in the precompute and the array
     - at most 24 loads, 149 placement copies of 42 flops
   * - equivalence chain
     - RTL to synthesized and synthesized to final netlist, both
       EQUIVALENT (exit 0)
   * - floorplan
     - 71.4% of the core outside the keep-out after routing; outline,
       keep-out, pins, macros, channels and layers as planned
   * - four-state reset check
     - pass, with 64QAM pruned from reset and after a full CCE
   * - clock-gating rule
     - pass on four runs of the bench
   * - scan shift
     - all 16 chains shift without a mismatch
   * - clock tree, func and shift, SS and FF
     - worst slew 52.0 ps at SS and 35.7 ps at FF (limit 60 ps)
   * - SLVT share
     - 10.45% of cells

``make handoff`` built every view into ``build/handoff`` from the same
build: the GDS, the LEF abstract, Liberty at SS and FF, the netlist, the
SPEF, plain SDC for ``func`` and ``shift``, and the stage-balance and
fanout reports, the latter ending with both equivalence verdicts.

A clean clone of commit b95d590 (the same flow and constraints as the
release commit, which changes only the rule that rebuilds the GDS) ran
``make ci`` steps ci-equiv and ci-checks on top of a full ``make ci`` at
aa81fec (8 passed, 0 failed, 41 minutes), and built a DEF identical to
the release build's. Brought to the commit of this record, the same
clone ran ``make ci-flow`` (nothing to rebuild) and ``make handoff``,
which built every view and both reports in 77 s, both equivalence
verdicts EQUIVALENT. The whole sign-off command ran in the project's own
checkout, on the build that these committed files make, and not in the
clone.
