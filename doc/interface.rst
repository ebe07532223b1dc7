Odawara-PDCCH interface
=======================

The block has two clocks, ``core_clk`` (741 ps in the 1,350 MHz grade
and its compact and wide-memory derivatives, 666.7 ps in the 1,500 MHz
grade) and
``apb_clk`` (10 ns),
which are asynchronous to each other. Every port but the APB port and
``apb_rst_n`` belongs to ``core_clk``.

Ports
-----

.. list-table::
   :header-rows: 1

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - west
     - core clock
   * - ``core_rst_n``
     - in
     - 1
     - west
     - core reset, active low, asynchronous
   * - ``apb_clk``
     - in
     - 1
     - west
     - APB clock
   * - ``apb_rst_n``
     - in
     - 1
     - west
     - APB reset, active low, asynchronous
   * - ``re_valid``
     - in
     - 1
     - west
     - an RE is offered
   * - ``re_ready``
     - out
     - 1
     - west
     - the block takes the RE in this cycle
   * - ``re_data``
     - in
     - 128
     - west
     - four antennas of I/Q, antenna ``a`` at ``32a+31:32a``, I low
   * - ``re_tag``
     - in
     - 16
     - west
     - ``crb``, ``symbol``, ``dmrs``, ``cce_first``, ``context``
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - west
     - APB control
   * - ``apb_paddr``
     - in
     - 12
     - west
     - byte address; bits 1:0 are ignored
   * - ``apb_pwdata``
     - in
     - 32
     - west
     - write data
   * - ``apb_prdata``
     - out
     - 32
     - west
     - read data
   * - ``apb_pready``
     - out
     - 1
     - west
     - high except in APB reset
   * - ``apb_pslverr``
     - out
     - 1
     - west
     - the access was refused and had no effect
   * - ``llr_valid``
     - out
     - 1
     - east
     - an LLR beat is offered
   * - ``llr_ready``
     - in
     - 1
     - east
     - the decoder takes the beat in this cycle
   * - ``llr_data``
     - out
     - 16
     - east
     - ``LLR0`` in 7:0, ``LLR1`` in 15:8, two's complement
   * - ``llr_last``
     - out
     - 1
     - east
     - beat 53 of the CCE
   * - ``cls_valid``
     - out
     - 1
     - east
     - high while the CCE's first beat is offered
   * - ``cls_class``
     - out
     - 2
     - east
     - winning class of the CCE on the bus
   * - ``cls_margin``
     - out
     - 8
     - east
     - decision margin of that CCE
   * - ``cls_error``
     - out
     - 1
     - east
     - one-cycle pulse for an aborted CCE, at its place in the order
   * - ``scan_en``
     - in
     - 1
     - west
     - scan shift enable, 0 in function
   * - ``scan_in``
     - in
     - 16
     - west
     - scan chain inputs
   * - ``scan_out``
     - out
     - 16
     - east
     - scan chain outputs

Both streams use valid and ready. A transfer happens in a cycle where
both are high. ``re_ready`` and ``llr_valid`` come straight from
registers through one gate of the synchronized reset, so ``re_ready`` may
be high with ``re_valid`` low. Once ``llr_valid`` is high it stays high,
with ``llr_data``, ``llr_last``, ``cls_class``, ``cls_margin`` and
``cls_valid`` stable, until the beat is taken or ``core_rst_n`` asserts.
``re_valid`` may fall before the RE is taken.
``cls_error`` is never high in a cycle where ``llr_valid`` is high.

The range of each LLR on ``llr_data`` depends on the release:

.. list-table::
   :header-rows: 1

   * - release
     - ``LLR0`` and ``LLR1``
   * - 1.1
     - -128 to +127
   * - 1.2
     - -127 to +127, an LLR of -128 leaves as -127 (0x81)

APB
---

The APB port follows AMBA APB with ``apb_pready`` and
``apb_pslverr``. It has no wait states outside the first cycles after
``apb_rst_n`` (Reset): an access ends in the first cycle of its access
phase. Reads of unmapped addresses return 0 and writes to them are
ignored; neither is an error. So are writes to ``ID``, ``STATUS``,
``COUNT0`` and ``COUNT1``.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - content
   * - 0x000
     - ``ID``
     - RO
     - 0x4F445043
   * - 0x004
     - ``COMMIT``
     - WO
     - bit ``k``: send context ``k`` to the core; reads 0
   * - 0x008
     - ``STATUS``
     - RO
     - bit 0 ``busy`` (a commit is crossing), bits 2:1 the contexts
       being sent, bits 4:3 the contexts committed since APB reset,
       set by the ``COMMIT`` write that sends the context
   * - 0x010
     - ``COUNT0``
     - RO
     - 15:0 decided CCEs, 31:16 aborted CCEs
   * - 0x014
     - ``COUNT1``
     - RO
     - 15:0 fallback bundles, 31:16 dropped REs
   * - 0x040 + 0x40k
     - ``NID``
     - RW
     - 15:0 ``nid_serving``, 31:16 ``nid_neighbor``
   * - 0x044 + 0x40k
     - ``REFRB``
     - RW
     - 8:0 ``ref_rb_serving``, 24:16 ``ref_rb_neighbor``
   * - 0x048 + 0x40k
     - ``SLOT``
     - RW
     - 7:0 ``slot``
   * - 0x04C + 0x40k
     - ``MODE``
     - RW
     - 1:0 ``bundle``, 7:4 ``class_enable``, 15:8 ``llr_scale``,
       24:16 ``det_floor``
   * - 0x050 + 0x40k
     - ``PEN01``
     - RW
     - 11:0 ``penalty[0]``, 27:16 ``penalty[1]``
   * - 0x054 + 0x40k
     - ``PEN23``
     - RW
     - 11:0 ``penalty[2]``, 27:16 ``penalty[3]``

Context ``k`` (0 or 1) is staged in the APB domain. Reads return the
staged value, with unused bits 0. Every staged register resets to 0,
except ``MODE``, which resets to 0x000000F0 (every class enabled), so a
context committed before any ``MODE`` write still has a winner. The counters are 16-bit, wrap, and are
cleared by ``core_rst_n``; they are read from a snapshot that the core
sends back, and the snapshot reads 0 after ``apb_rst_n`` until the first
one arrives. While both clocks run, an event reaches the snapshot at most
771 ``core_clk`` cycles plus 6 ``apb_clk`` cycles after the cycle in
which it is counted (63 ``apb_clk`` cycles at 741 ps and 10 ns), and a
read whose setup phase follows returns it.

Refused accesses
~~~~~~~~~~~~~~~~

The access completes with ``apb_pslverr`` high and has no effect:

* a write to ``MODE`` with ``class_enable`` of 0 or ``bundle`` of 3;
* a write to ``COMMIT`` while ``busy`` is set;
* a write to any register of a context that is being sent.

A write to ``COMMIT`` with both bits set sends both contexts in one
crossing. A write of 0 to ``COMMIT`` does nothing.

Commit
~~~~~~

A commit copies the staged context into a holding register and raises
a level request, which the core samples through two flops. The core then
loads the holding register into its own copy of the context, sets the
context's loaded flag and raises an acknowledge, which the APB side
samples through two flops. The APB side then lowers the request, the core
lowers the acknowledge, and ``busy`` clears once the APB side sees it low.
``busy`` clears within 6 ``apb_clk`` and 6 ``core_clk`` cycles of the
``apb_clk`` edge that completes the ``COMMIT`` access, while both clocks
run, whether or not the core is in reset; at 741 ps and 10 ns it clears
at the sixth ``apb_clk`` edge after that edge. The core's half of the
handshake is not cleared by ``core_rst_n``: the core acknowledges in
reset as it does outside it, and sets the loaded flags of a commit under
way when it leaves reset (specification, Resets). The holding register
is not cleared by ``apb_rst_n``, so a reset of the APB side during a
commit never changes the data that the core may still be loading.

A loaded context applies to CCEs whose ``cce_first`` is accepted after
the core has loaded it. A CCE in flight keeps the configuration it began
with.

Order where requests meet
-------------------------

* LL store: a write of an RE's LLR word and an output read on the same
  bank in one cycle: the write goes first and the read waits one cycle.
  No write is ever delayed.
* REG buffer: the input's write and the scheduler's read on one bank in
  one cycle: the read goes first and the write waits in the input stage,
  with ``re_ready`` low if the input stage is full. Reads are never
  delayed once issued.
* Estimate store: the estimator's write and the scheduler's read in one
  cycle: the write goes first and the read is issued in a later cycle,
  before the REG's first RE is read.
* APB write against a commit in progress: refused as above.
* Context change against a CCE in flight: the CCE keeps its snapshot.
* Output: a decided CCE's beats and an aborted CCE's ``cls_error`` pulse
  leave in the CCEs' input order.

Reset
-----

.. list-table::
   :header-rows: 1

   * - reset
     - minimum length
     - ports in reset
   * - ``core_rst_n``
     - 16 ``core_clk`` cycles
     - ``re_ready``, ``llr_valid``, ``cls_valid``, ``cls_error`` low
   * - ``apb_rst_n``
     - 4 ``apb_clk`` cycles
     - ``apb_pready`` low; ``apb_pslverr`` and ``apb_prdata`` 0 from the
       first ``apb_clk`` edge in reset. ``apb_pready`` rises at the third
       ``apb_clk`` edge after ``apb_rst_n`` rises; an access begun
       earlier waits for it

A port accepts no transfer while the logic behind it is in reset. After
``core_rst_n`` is released, ``re_ready`` rises once the synchronizer has
released the core and either context is loaded. An RE with
``cce_first`` that names a context not loaded yet is taken and waits in
the input stage, with ``re_ready`` low, until that context loads.
``re_ready`` falls after at most one more RE, which waits with it.

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - base
     - change at the ports
   * - 1.1
     - commit c8b08a3
     - as described here, with LLRs from -128 to +127
   * - 1.2
     - metal-only change on the base layers of release 1.1
     - LLRs on ``llr_data`` from -127 to +127, with every other port,
       the timing and the handshakes as in release 1.1
   * - 1.3 to 1.8
     - release 1.2's function in new layouts, speed grades and derivatives
     - none; in the wide-memory derivative (release 1.6 on) a CCE's 54
       beats take up to 72 cycles with single-cycle gaps while the next
       CCE is written, against 60 in the grades, with the handshake
       unchanged (integration notes)
   * - 1.9
     - release 1.8 with the commit crossing mended, in new layouts
     - a commit under way when ``core_rst_n`` asserts completes when the
       core leaves reset (Commit); before, such a commit could be lost
       while ``STATUS`` showed it committed
