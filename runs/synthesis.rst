Trial synthesis
===============

We synthesized the full block at SS (741 ps, 22 ps setup uncertainty, 5%
derates) with all three thresholds allowed, registers kept by name and
polarity, and the instantiated clock gates kept. The netlist is flat, and
every cell name begins with the path of its unit, so the counts below come
from the instance prefix. The RTL was still changing between runs, so the
table gives the netlist of the last placement (runs.csv, place-7).

.. list-table::
   :header-rows: 1

   * - unit
     - cells
     - flops
   * - ``u_metric_array`` (32 lanes, four trees)
     - 40,872
     - 9,057
   * - ``u_precompute``
     - 13,042
     - 2,856
   * - ``u_dmrs_estimator``
     - 8,771
     - 2,444
   * - ``u_classifier``
     - 4,564
     - 889
   * - ``u_input``
     - 3,122
     - 2,443
   * - ``u_apb_regs``
     - 1,292
     - 642
   * - ``u_cfg_sync``
     - 919
     - 406
   * - ``u_reg_buffer``
     - 653
     - 173
   * - reset synchronizers
     - 6
     - 4
   * - top level (port gates, ties, buffers)
     - 637
     - 0
   * - SRAMs
     - 11
     -
   * - total
     - 73,889
     - 18,914

Flops include the 266 clock gates, which the layout database counts as
sequential. The register count of synthesis alone is 18,648.

The standard cells take 11,830 um2 and the SRAMs 7,725 um2. The first
netlist of the day had 77,216 cells at medium effort, and high effort
took the same RTL from 75,326 to 73,768 cells (2% fewer, 1% less area)
with the same placed slack, so high effort is now the setting.

Notes
-----

* At placement the count was 13% under the specification's 85,000
  placed cells at 32 lanes (78,969 without taps). The clock tree, hold
  buffers (about 5,500, most on scan paths) and repair bring the routed
  block to 88,649 cells without fill and taps (final-2), 4% over. The
  lane count stays at 32, the only count that meets the throughput goal
  of 4 cycles per RE (``2 + ceil(64 / LANES)``).
* Synthesis estimates the output paths behind the reset gates
  (``cls_error``, ``cls_valid``, ``llr_valid``) about 75 ps short,
  because it counts their budget from the clock source and charges the
  whole tree latency to them. After placement, with the budget taken from
  the mean clock arrival as the constraints ask, the worst of them
  (``llr_valid``) has 75 ps of slack at ideal clocks. This path must be watched behind the tree,
  since one synchronizer output reaches both edges of the die.
* 86% of the flops are RVT, which synthesis picks where the estimate has
  slack. The placed SLVT share is 9.2%, well under the 32% limit.
