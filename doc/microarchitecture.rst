Odawara-PDCCH microarchitecture
===============================

This note fixes the units, the signals between them and the pipeline
timing. The function of every value is in the specification; names of
values here are the specification's.

Conventions
-----------

* Every unit but the APB register file runs on ``core_clk``. Each unit
  gets ``clk`` and ``rst_n``, the synchronized core reset, active low,
  which it uses synchronously. No flip-flop in the core has an
  asynchronous reset, because the kit's scan flops have none.
* Clock gates are ``pdcch_clock_gate`` instances (ports ``clk``,
  ``enable``, ``test_enable``, ``gated_clk``) around ``ICGx1_ASAP7_75t_L``.
  Every gate's enable includes ``!rst_n``, so gated registers are cleared
  by the reset. ``test_enable`` is ``scan_en``.
* SRAMs are ``pdcch_sram_256x64`` instances (ports ``clk``, ``ce``,
  ``we``, ``addr[7:0]``, ``wdata[63:0]``, ``rdata[63:0]``) around
  ``fakeram_256x64``. ``rdata`` is valid in the cycle after a read
  (``ce`` high, ``we`` low) and only then.
* Synchronizers are ``pdcch_sync`` (two flops, parameter ``WIDTH``) and
  ``pdcch_reset_sync`` (two flops with asynchronous clear, active-low
  output that asserts at once and releases after two edges).
* The configuration snapshot is the packed struct ``pdcch_cfg_t`` of
  package ``pdcch_pkg`` (``rtl/pdcch_pkg.sv``), with the fields of the
  specification's configuration table in that order, MSB first.

Pipeline
--------

Edges are counted from edge 0, at which a REG buffer SRAM captures an
RE's read address. Pass ``p`` (0 to 3) of an RE follows one edge after
pass ``p - 1``.

.. list-table::
   :header-rows: 1

   * - stage
     - edge of pass 0
     - unit
     - work
   * - R
     - 0
     - REG buffer
     - SRAM captures the read address; the REG's terms are loaded
   * - P1
     - 1
     - precompute
     - SRAM data, bank select, products ``conj(h) y``, first reduction levels
   * - P2
     - 2
     - precompute
     - middle reduction levels of the four-antenna sums
   * - P3
     - 3
     - precompute
     - last reduction and carry-propagate adds: ``zs``, ``zi``
   * - P4
     - 4
     - precompute
     - ``ZI``, ``ZQ`` and ``TI_c``, ``TQ_c`` rounded and clamped
   * - P5
     - 5 + p
     - precompute
     - broadcast registers of pass ``p``
   * - M1
     - 6 + p
     - array
     - lane selects and first sums
   * - M2
     - 7 + p
     - array
     - interferer and cross terms
   * - M3
     - 8 + p
     - array
     - four metrics per lane, clamped to 18 bits
   * - T1
     - 9 + p
     - array
     - 4:1 all-pairs group nodes, QPSK tap
   * - T2
     - 10 + p
     - array
     - all-pairs node over the groups, 16QAM tap and roots
   * - C1
     - 11 + p
     - classifier
     - running minimum per class, class likelihood
   * - C2
     - 12 + p
     - classifier
     - LLRs into the LL write register
   * - write
     - 16 (pass 3)
     - classifier
     - LL SRAM captures the RE's word

The stages P1 to T2 form the stage-balance set. Logic may move between
them, but the T2 register of pass 3 must be loaded at edge 13, and the
LL write must come at edge 17 at the latest.

Slot sideband
~~~~~~~~~~~~~

Every RE slot travels with a sideband, ``pdcch_slot_t``:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``is_re``
     - 1
     - a data RE was read; 0 for a marker slot with no RE
   * - ``last``
     - 1
     - the CCE ends after this slot
   * - ``abort``
     - 1
     - the CCE was aborted (with ``last``)
   * - ``reg_first``
     - 1
     - first RE of a REG: the REG's terms change here
   * - ``tag``
     - 4
     - descriptor tag of the CCE
   * - ``ll_slot``
     - 5
     - LL place of the CCE, 0 to 17
   * - ``index``
     - 6
     - data RE number ``r`` in the CCE

A complete CCE ends with ``last`` on its RE 53. An aborted CCE ends with
a marker slot (``is_re`` 0, ``last`` and ``abort`` 1) behind the REs that
were already read. A marker slot occupies one RE slot of four cycles.

Unit signals
------------

Input stage (``pdcch_input``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* RE port: ``re_valid``, ``re_ready`` (registered; the top gates it with
  the reset), ``re_data[127:0]``, ``re_tag[15:0]``.
* Contexts: ``ctx_cfg[2]`` (``pdcch_cfg_t``), ``ctx_loaded[1:0]``.
* Descriptor queue (inside the input stage, 16 entries, tags 0 to 15
  in order): ``desc_alloc`` with ``desc_alloc_tag`` at ``cce_first``.
  Three read ports ``desc_rd_tag_X[3:0] -> desc_rd_cfg_X`` (X = ``est``,
  ``arr``, ``cls``) combinational from the entries. ``desc_free`` (from
  the classifier, frees the oldest tag). ``desc_count`` limits allocation.
* REG buffer writes: ``rb_wr_valid``, ``rb_wr_data[127:0]``,
  ``rb_wr_ready`` (a free place and the bank not read in this cycle).
* DMRS stream to the estimator: ``dm_valid``, ``dm_ready``, ``dm_data``,
  ``dm_info`` (``pdcch_dmrs_info_t``: ``tag``, ``reg_seq[7:0]``,
  ``reg_in_cce[2:0]``, ``k[1:0]``, ``crb[8:0]``, ``symbol[3:0]``,
  ``abort``, ``rb_ptr[8:0]``, ``reg_seq_next[7:0]``). An abort item has
  no RE: it carries the REG buffer write pointer after the CCE's last
  written RE and the next REG sequence number.
* CCE starts: the REG buffer is told of every CCE start
  (``cce_start``, ``cce_start_tag``, ``cce_start_ptr[8:0]``,
  ``cce_start_reg_seq[7:0]``).
* Status: ``dropped_re`` pulse.

``reg_seq`` counts every REG that the input stage starts, modulo 256,
and names the REG's place in the estimate store.

DMRS estimator (``pdcch_dmrs_estimator``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* DMRS stream in, as above, with a queue that absorbs REs while the
  Gold bits of their REG are computed.
* ``desc_rd_tag_est`` and ``desc_rd_cfg_est``.
* Bundle status to the REG buffer, in bundle order: ``bs_valid``,
  ``bs_tag``, ``bs_abort``, ``bs_first_reg_seq``, ``bs_regs`` (L), and
  for an abort ``bs_rb_ptr``, ``bs_reg_seq_next``. A bundle's status is
  given after its estimate words are written. An aborted CCE gives one
  status with ``bs_abort`` for the bundle that was open, and none for
  later bundles of that CCE.
* Estimate store read port: ``ce_rd_req``, ``ce_rd_addr[7:0]``,
  ``ce_rd_gnt`` (same cycle; low while the estimator writes),
  ``ce_rd_data[191:0]`` valid in the cycle after a grant.
* Status: ``fallback`` pulse.

REG buffer and scheduler (``pdcch_reg_buffer``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* SRAMs RB0 to RB3; 512 data REs; bank = RE address bit 0.
* Takes CCEs in order. For each bundle with a good status it reads the
  REG's estimate word and hands it to the precompute
  (``ch_load``, ``ch_word[191:0]``, ``ch_ready`` from the precompute),
  then reads the REG's nine REs, one every four cycles. For an aborted
  status it releases the CCE's remaining REs and issues a marker slot.
* Allocates the CCE's LL place from 18 (``ll_alloc``) before its first
  slot; ``ll_free`` from the classifier returns one.
* To the precompute: ``rd_slot_valid``, ``rd_slot`` (``pdcch_slot_t``),
  registered at edge 0, and ``rd_data[127:0]``, the SRAM output of the
  bank read, valid in the cycle after edge 0.

Metric precompute (``pdcch_precompute``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* ``ch_load``/``ch_word``/``ch_ready``: takes a REG's estimate and forms
  ``E``, ``W_c``, ``alpha_c``, ``beta_c`` and the estimate registers for
  P1 ahead of the REG's first RE (``reg_first`` in the slot).
  ``ch_ready`` is high when a new REG's terms can be taken.
* Broadcast registers to the array, one pass a cycle (``bcast``, a
  ``pdcch_bcast_t``).

Joint metric array (``pdcch_metric_array``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Takes the broadcast registers, and reads ``class_enable`` of the
  slot's CCE over ``desc_rd_tag_arr`` and ``desc_rd_cfg_arr`` to gate
  the lanes of pruned classes.
* Gives, at T2, one result a pass (``result``, a ``pdcch_result_t``):
  ``mt_valid``, ``mt_pass[1:0]``, ``mt_slot``, ``mt_min[4][18]`` (the
  pass's class minimum for each serving symbol, in the order (+1,+1),
  (+1,-1), (-1,+1), (-1,-1)), and in pass 0 also ``mt_absent[4][18]``.
  A pruned class's passes give any value, with ``mt_valid`` high.

Classifier (``pdcch_classifier``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* C1 and C2 from the array results, the LL word written at edge 16 for
  the RE's pass 3.
* Likelihood sums, decision and margin at the slot with ``last``.
* Output queue of 18 entries: decided CCEs (class, margin, LL place)
  and aborted CCEs (error). Output stream, ``cls_error``, ``ll_free``,
  ``desc_free``.
* Status: ``cce_decided`` and ``cce_aborted`` pulses.

APB register file (``pdcch_apb_regs``)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* On ``apb_clk`` with its own synchronized reset. Staged contexts,
  holding register, request, and the status snapshot.
* The core side (``pdcch_cfg_sync``, on ``core_clk``) samples the
  request, loads ``ctx_cfg`` and ``ctx_loaded`` and acknowledges; it
  also keeps the status counters and sends their snapshot back.
* The core's half of the commit handshake is outside the core reset.
  The acknowledge follows the synchronized request. A commit is taken
  (``taken``, with its contexts in ``taken_mask``) from the load until
  the core sees the APB side's ``busy_q`` fall through its own
  synchronizer. While the core is in reset, ``kept_mask`` gathers the
  contexts of every commit taken, and the core sets their loaded flags
  when it leaves reset. The APB side's synchronized reset also crosses
  and clears ``kept_mask``, so that an APB reset leaves such a commit
  not made and the record is known after power-up.

Broadcast bus
-------------

The precompute loads one broadcast set a cycle, for pass ``p`` of the RE
at edge ``5 + p``. It is the packed struct ``pdcch_bcast_t``:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - value for the pass's class ``c``
   * - ``valid``, ``pass``, ``slot``
     - 1, 2, slot
     - pass 0 to 3 of the slot
   * - ``ekw[j]``, j = 0 .. 9
     - 21 each, unsigned
     - ``E + k_j W_c`` for ``k_j`` in 0, 2, 10, 18, 26, 34, 50, 58, 74, 98
   * - ``ti[n]``, ``tq[n]``, n = 0 .. 3
     - 17 each, signed
     - ``(2n + 1) TI_c`` and ``(2n + 1) TQ_c``
   * - ``al[n]``, ``be[n]``, n = 0 .. 3
     - 17 each, signed
     - ``(2n + 1) alpha_c`` and ``(2n + 1) beta_c``
   * - ``gp``, ``gm``
     - 17 each, signed
     - ``ZI + ZQ`` and ``ZI - ZQ``

The class of a pass is fixed: pass 0 carries QPSK (and the absent class
through ``ekw[0]``, ``gp`` and ``gm``), pass 1 16QAM, passes 2 and 3
64QAM. A lane with point ``(a, b)`` and ``k = a^2 + b^2`` forms

* ``F = ekw[k] - a TI - b TQ``
* ``Y1 = a alpha + b beta - gp``, ``Y2 = a beta - b alpha - gm``
* ``m(+1,+1) = F + Y1``, ``m(-1,-1) = F - Y1``, ``m(+1,-1) = F + Y2``,
  ``m(-1,+1) = F - Y2``, each clamped to 18 bits

which equals the specification's metric. The absent lane takes
``a = b = 0`` and ``k = 0``.

The register set is one in RTL. Placement clones it, one copy for each
group of lanes, so that no copy drives more than 24 loads.

Estimate load
-------------

``ch_load`` is a one-cycle pulse with ``ch_word`` while ``ch_ready`` is
high. The REG's first RE (``reg_first``) may be read no earlier than
``CH_LOAD_CYCLES`` (8) cycles after the pulse. ``ch_ready`` falls at the
pulse and rises when the REG whose terms were loaded has had its first
RE read, so one REG's terms can be loaded while the previous REG streams.

LLR beat spacing
----------------

The output stage reads a decided CCE's 54 REs from the LL store, one a
cycle, while the classifier writes the REs of later CCEs. RE ``r`` goes
to bank ``r mod 4``, and a write holds back a read of its own bank for
one cycle, after which the read is tried again. Writes are at least four
cycles apart, so with ``llr_ready`` high every gap on the port is one
cycle long, and a CCE's 54 beats take 54 cycles plus one for each held
read.

While the writer runs at one RE a slot, the reader moves four REs less
its held cycles between two writes, and the writer one bank. A read that
one write holds back is held again three writes later, 12 cycles and 11
beats on, and not in between. A CCE then has at most five gaps, which
gives 59 cycles.

The pattern starts again at a new phase wherever a write comes more than
four cycles after the previous one or its bank does not step forward by
one. In the scheduler that happens at three places only:

* A bundle's first RE waits for the bundle's status and for its first
  REG's terms, and a CCE's first RE also for an LL place. At a CCE's
  first RE the bank steps back from 1 (RE 53) to 0.
* The first RE after a marker slot comes eight cycles or more after the
  last write, in any bank.
* The last two data REs of a bundle (``p`` = 10 and 11 of its last REG)
  follow its last DMRS RE, so they can reach the REG buffer after the
  bundle's status and wait for the input.

No other RE waits. The input stage passes REs in order, so every other
RE of a bundle is in the REG buffer before the bundle's status, and a
REG's terms are loaded while the previous REG's nine REs stream (Estimate
load). Bundle starts are at least 18 REs, 72 cycles, apart, and the
last two REs of a bundle are 16 REs after its start, so one CCE's reads
meet at most one restart, or a bundle's late end followed by the next
bundle's start.

After a restart, the next held read can come four cycles after the last
one (a CCE's first RE with the bank stepping back) or six (any restart)
instead of 12. That adds one gap at most, for 60 cycles. When a bundle's
last two REs wait for the input, the next bundle's status needs its own
last DMRS RE, at least 22 REs later at the input, which takes one RE a
cycle at most, and its first REG's terms need eight more cycles. The
writer therefore stops for more than 20 cycles after them, and the CCE
stays within 60 cycles. It would reach 61 only if the next write came
within 10 cycles.

``scripts/beat_bound.py`` enumerates these write patterns at every
phase and bank and prints the longest CCE for each:

==================================================================  ============
LL writes                                                           longest CCE
==================================================================  ============
one every four cycles on consecutive banks                          59 cycles
one restart (bundle start, next CCE, after a marker)                60 cycles
a bundle's last two REs late, next write 11 or more cycles later    60 cycles
a bundle's last two REs late, next write within 10 cycles           61 cycles
==================================================================  ============

The last row cannot occur in this RTL. A CCE's 54 beats therefore take
at most 60 cycles with gaps of one cycle. Where the writer passes from
one CCE to the next, two gaps can be three beats apart, and after any
other restart five.

Wide-memory derivative
----------------------

The wide-memory derivative (``odawara_pdcch_wide``) keeps the pipeline,
ports and register set of the 1,350 MHz grade and puts its memories in
fewer, wider SRAMs of the same kit. Its RTL is the grade's with the
define ``PDCCH_WIDE_MEMORY`` and the three files of ``rtl/wide``, which
its design file ``design_wide.json`` and ``make MEMORY=wide`` name.
Without the define the grade's netlist is unchanged.

.. list-table::
   :header-rows: 1

   * - store
     - grade
     - wide-memory derivative
   * - REG buffer
     - two 256x64 a bank, side by side
     - one 256x128 a bank (``g_bank[b].u_ram``)
   * - estimate store
     - three 256x64 on one address and one gate
     - a 256x128 for bits 127:0 (``u_store_low``) and a 256x64 for bits
       191:128 (``u_store_high``), each with its own gate
   * - LL store
     - four 256x64, RE ``r`` in bank ``r mod 4``
     - one 256x256, four REs a word (``u_ll_store.u_ll``)

Every SRAM keeps a clock gate of its own, opened only at an edge that
reads or writes it. Five macros replace eleven.

LL store organization
~~~~~~~~~~~~~~~~~~~~~

Two organizations fit the LL store: two 256x128 with two REs a word, or
one 256x256 with four. We take the 256x256.

.. list-table::
   :header-rows: 1

   * - item
     - two 256x128
     - one 256x256
   * - holding register
     - 64 flops
     - 192 flops in three slots, each with its own gate
   * - writes and reads on one macro
     - a write holds one macro in the cycle it is presented, and a read
       of the other goes ahead
     - every write and every read, so at full rate the output reads in
       three cycles of four
   * - shape and pins
     - 16.72 x 84.0 um each, 269 pins on a long edge, six M4 tracks apart
     - 33.25 x 84.0 um, 525 pins on a long edge, three M4 tracks apart
   * - SRAM leakage of the block (estimate)
     - 6 macros, 0.773 mW
     - 5 macros, 0.645 mW
   * - sign-off's macro power table
     - has no use for its 256x256 row
     - uses every row

A CCE holds the array for 216 cycles at full rate (54 REs, four cycles
a slot), and its 54 LL writes take one cycle in four, so the output still
has three cycles in four for its 54 reads. Every write now holds back the
read of any RE, where the grade held back only the read of the written
bank, so a CCE's 54 beats leave over up to 72 cycles instead of 60
while the next CCE is written (integration notes). The ports allow any gap between beats. The 256x256's pins stand
0.144 um apart on the 0.048 um M4 grid, which leaves two free tracks
between neighbours. Its SRAM leakage is 0.128 mW lower, and with release
1.5's 0.076 mW of standard cells it leaves 0.21 mW of margin under the
goal against 0.08 mW with six macros. The locked limits of the derivative give
an IR power for both wider macros, and sign-off's power and IR runs stop
on a row whose macro the layout lacks, so only the 256x256 gives a power
figure at all. A first layout with two 256x128 (wide-1 in the run
record) met timing, and its power run stopped on that row.

Word layout
~~~~~~~~~~~

RE ``r`` (0 to 53) of LL place ``n`` (0 to 17) lives at word
``14 n + r / 4``, in slot ``r mod 4`` (bits ``64 s + 63`` to ``64 s``).
A place takes 14 words, 13 full and one with REs 52 and 53, and the 18
places use 252 words. The address is the grade's, so the output stage
reads as before.

The SRAM has no write mask, so a word is written whole, and every RE is
still written at edge 16, at the pass-3 LL write of the grade. The RE of
slot ``s`` is written as

* slots below ``s``: the holding register's slots, which took the word's
  earlier REs at their own writes;
* slot ``s`` and the slots above it: the RE itself, copies that the later
  REs overwrite.

Slot ``s`` of the holding register (``s`` < 3) takes the RE written into
slot ``s`` at the same edge. The latency check still counts to the edge
at which the macro captures the RE's word, at most 17 (edge 16 here),
from ``ll_write`` and ``ll_write_slot``, which keep their grade timing.

Holding register rules
~~~~~~~~~~~~~~~~~~~~~~

* The register is read only by a word's later REs (slots 1 to 3). The
  classifier writes the REs of one CCE in order, one CCE at a time, so
  each of them follows the RE before it in the same word at the previous
  LL write, and the slots it reads were loaded by that word's own REs.
  The assertion ``a_word_order`` checks this at every write.
* An aborted CCE stops writing after any RE. The cut word keeps copies
  in its later slots, the error entry frees the place without a read,
  and the next CCE starts at RE 0, which reads no slot of the register.
* A core reset empties the pipeline, and the next LL write is RE 0 of a
  new CCE. The APB reset does not reach the LL store.
* A new place starts at RE 0 in every case, so no RE crosses into another
  word or place through the register.

Reads
~~~~~

* The output stage reads one RE a beat into its prefetch FIFO, as in the
  grade. Back-pressure on ``llr_ready`` only holds the reads back, and a
  place is read only after its CCE's decision, which follows the write of
  its last RE.
* A write holds the macro in the cycle it is presented, and a read waits
  for the next cycle. ``bank_busy`` keeps the grade's four bits, indexed
  by RE number mod 4, and raises all four at a write. The assertion
  ``a_read_free`` checks that no read is issued while a write holds the
  macro.
* ``rd_word[b]`` is slot ``b`` of the word read, so the output's select of
  ``rd_word[r mod 4]`` gives the beat's RE unchanged.

``make ll-store-unit`` runs the LL store alone
(``tests/unit/ll_store``), over 400 CCEs with aborted CCEs, core resets
and new places in mid-word, reads of the place before behind writes, and
two planted faults (slot 0 of the holding register loaded at every edge,
every RE written as the first of its word), each of which must fail it.
