Odawara-PDCCH integration notes
===============================

Odawara-PDCCH is handed to the chip as one hard block (``odawara_pdcch``)
on ASAP7. It has its own power grid up to M9, eleven ``fakeram_256x64``
SRAMs inside, signal pins in M4 on its west and east edges and supply pins
on M9. It runs ``core_clk`` at 741 ps at SS (0.63 V, 100 C) and
``apb_clk`` at 10 ns, asynchronous to each other. The outline is frozen
at 224.64 x 149.04 um. The floorplan and clocking notes derive it. The chip must not
route over the block on M1 to M7, and M8 and M9 carry the block's own
grid.

Hand-off views
--------------

Make builds the views from the checkout into ``build/``, which is never
committed.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - make target
     - state
   * - synthesized netlist
     - ``build/synth/odawara_pdcch.v``
     - ``synth``
     - built
   * - final DEF, GDS and LEF abstract
     - ``build/final/odawara_pdcch.def``, ``.gds``, ``.lef``
     - ``layout``
     - built
   * - final netlist and SPEF (one set of RC rules)
     - ``build/final/odawara_pdcch.v``, ``.spef``
     - ``layout``
     - built
   * - constraints for hand-off
     - ``build/final/odawara_pdcch.sdc``; sources ``constraints/func.sdc``,
       ``constraints/shift.sdc``
     - ``layout``
     - built
   * - Liberty, slow and fast
     - ``build/final/odawara_pdcch_slow.lib``, ``_fast.lib``
     - ``views``
     - built; no typical view is written
   * - layout pictures
     - ``build/place/place.png``, ``build/droute/droute.png``
     - ``picture``, ``picture-routed``
     - built
   * - stage-balance and fanout reports
     - ``build/checks/routed/stage_balance.txt``, ``fanout.txt``
     - ``checks-routed``
     - built
   * - scan chain list
     - ``build/place/chains.txt``
     - ``place``
     - built

The GDS holds each SRAM as an empty cell of the macro's name, because the
kit ships no layout for ``fakeram_256x64``; the chip merges the SRAM's own
layout there.

Each corner's Liberty view is written in a session of its own, from
the constraints without their ``set_driving_cell`` lines. With several
corners loaded, one corner's clock to output leaks into another's view,
and a driver on the clock port is counted into every arc.

The constraints count the port budgets from the mean clock arrival at
the block's registers, through ``at_mean_arrival``, a procedure that the
sign-off installation provides to SDC files. A chip flow that reads these
files without it must define that procedure or replace each call by
``-clock core_clk`` (or ``apb_clk``).

Ports
-----

Port budgets are the external delays that the constraints set. The last
column is what that leaves inside the block in function at SS, after the
22 ps setup uncertainty, from the port to the first register or from the
last register to the port.

.. list-table::
   :header-rows: 1

   * - ports
     - edge
     - clock
     - external delay, max (min 0)
     - inside the block
   * - ``core_clk``, ``core_rst_n``, ``apb_clk``, ``apb_rst_n``
     - west
     -
     - resets asynchronous
     -
   * - ``re_valid``, ``re_data[127:0]``, ``re_tag[15:0]`` (in)
     - west
     - ``core_clk``
     - 300 ps
     - 419 ps to the input registers
   * - ``re_ready`` (out)
     - west
     - ``core_clk``
     - 300 ps
     - 419 ps
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_paddr[11:0]``,
       ``apb_pwdata[31:0]`` (in)
     - west
     - ``apb_clk``
     - 5 ns
     - 4.98 ns
   * - ``apb_prdata[31:0]``, ``apb_pready``, ``apb_pslverr`` (out)
     - west
     - ``apb_clk``
     - 5 ns
     - 4.98 ns
   * - ``llr_valid``, ``llr_data[15:0]``, ``llr_last`` (out)
     - east
     - ``core_clk``
     - 335 ps
     - 384 ps
   * - ``llr_ready`` (in)
     - east
     - ``core_clk``
     - 335 ps
     - 384 ps
   * - ``cls_valid``, ``cls_class[1:0]``, ``cls_margin[7:0]``,
       ``cls_error`` (out)
     - east
     - ``core_clk``
     - 370 ps
     - 349 ps
   * - ``scan_en``, ``scan_in[14:0]`` (in), ``scan_out[14:0]`` (out)
     - ``scan_in`` and ``scan_en`` west, ``scan_out`` east
     - ``core_clk``
     - 30% of the period
     -
   * - ``scan_in[15]`` (in), ``scan_out[15]`` (out)
     - west, east
     - ``apb_clk``
     - 30% of the period
     -

* Every input is assumed to be driven by a ``BUFx4_ASAP7_75t_R``. Every
  output is timed into 5 fF, and the APB outputs into 10 fF. A larger
  load on the chip side needs a buffer there.
* The registers on port paths are clocked within 30 ps of the mean
  arrival at every corner, as sign-off requires on ASAP7.
* The chip's clock must be balanced to the block's registers, because
  the budgets count from there. The block's insertion delay will be in
  its timing views.
* Every stream output leaves a register and passes at most the reset
  gate, and every stream input goes straight to a register.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - function
     - shift
     - setup / hold uncertainty
   * - ``core_clk``
     - 741 ps
     - 10 ns
     - 22 / 8 ps
   * - ``apb_clk``
     - 10 ns
     - 10 ns
     - 22 / 8 ps

* The clocks have no phase relation, and none is assumed. Every crossing
  inside is a two-flop synchronizer on a level of a four-phase handshake,
  or data held stable around it.
* The chip's jitter and its skew to the block must fit into the
  uncertainties above.
* Both clocks must run through each reset for the reset's minimum length,
  because the synchronizers and pipelines are cleared on clock edges.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous. The
specification (Resets) and the interface notes (Reset) give their
minimum lengths and what each one alone clears.

* A reset may assert and release at any time, in any order, because each
  is released through a two-flop synchronizer of its own clock.
* A reset pin drops ``re_ready``, ``llr_valid``, ``cls_valid``,
  ``cls_error`` or ``apb_pready`` in the cycle it asserts, through the
  synchronizer's asynchronous clear. A glitch on a reset pin therefore
  resets its domain, so the chip must drive both resets glitch-free.
* The assertion path from each reset pin is bounded to one period of its
  clock (741 ps and 10 ns), and its hold check is cut.

Scan
----

The block has full scan in 16 chains. Scan flops replace the plain flops
after the floorplan, and the chains are stitched by location after global
placement and the broadcast copies, so the copies shift too. The counts
are those of place-4.

.. list-table::
   :header-rows: 1

   * - chains
     - clock
     - flops per chain
   * - 0 to 14
     - ``core_clk``
     - 1,210 or 1,211
   * - 15
     - ``apb_clk``
     - 625

* ``scan_en`` high shifts every chain and enables every clock gate.
  It must be 0 in function, where sign-off holds it by case analysis.
* Shift runs both clocks at 10 ns, and no chain changes clock.
* The four reset synchronizer flops have asynchronous clears and no scan
  twin, so they stay off the chains. The tester must reset the block once
  and then hold both resets high through shift and capture, because that
  is the only known state of those flops.
* Each core chain takes one horizontal band of flops, in order of x from
  west to east, and the bands hold equal counts. Every scan input takes
  the previous flop's ``QN``, so the data inverts at every stage of a
  chain. The chain order is in ``build/place/chains.txt``, and it changes
  with every placement.
* The RTL drives ``scan_out`` to 0, because the chains exist only in the
  layout. Simulations of the RTL therefore cannot shift, and no test
  protocol file is delivered yet.

Power
-----

The supply pins are the M9 straps of the grid, vertical, 1.6 um wide at
a pitch of 21.6 um over the full height, about ten of each net. The chip
must connect to all of them from above.

* The supply is 0.63 V at SS and 0.7 V at TT. The block has one domain
  and no power switch.
* The static drop inside the block, from its M9 pins, is held within 3%
  of the supply on each rail (21 mV at TT). It reads 2.98% (20.9 mV) in
  signoff-2, so the block uses all of its share. The chip's own drop to
  those pins adds to it, so the chip's budget must leave the block its 3%.
* For the drop, each SRAM counts 2 mW at full rate. The workload on the
  final netlist gives 104.4 mW, 53.3 mW of it in the SRAMs (signoff-2,
  an estimate on the SRAM's typical-only view).

SRAM model caveats
------------------

* The SRAM's Liberty view is typical only (0.7 V, 25 C), while the block is
  timed at SS and FF. Every SRAM arc is derated by 10% in both
  directions, and every figure on a path into or out of an SRAM is an
  estimate.
* The view is flat. Clock to output is 218 ps and setup and hold are
  50 ps on every input, whatever the slew and load.
* The kit's simulation model ORs a write into the old word. Our
  simulations use the project's own model (``tb/models/fakeram_256x64.v``),
  in which a write replaces the word and the output is unknown in write
  and idle cycles. The block reads every word only after writing it, so
  its results never depend on SRAM contents at power-up.
* The kit ships no layout for the SRAM, so the block's GDS will hold the
  SRAMs as cells without content, and DRC and LVS do not see inside them.
  The real memory must match the LEF's size, pins and obstructions (M1
  to M4 over the whole macro), and the chip's GDS merge must supply its
  layout.
* Each SRAM clock pin loads 25 fF.

What is estimated
-----------------

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - status
   * - outline
     - 224.64 x 149.04 um
     - frozen with the RTL
   * - chain lengths
     - 1,210 or 1,211, and 625 flops
     - final-2, changes with the netlist
   * - SRAM paths
     - 240 ps clock to output
     - estimate, typical-only SRAM view
   * - clock insertion delay and skew, core_clk at SS
     - 282 ps mean arrival, 37 ps skew
     - signoff-2
   * - power and static drop
     - 104.4 mW, 2.98%
     - signoff-2, estimates on the SRAM's views
   * - timing at SS, TT and FF, DRC, LVS
     - setup +13.5 ps, hold +5.0 ps, DRC and LVS clean
     - signoff-2
