Odawara-PDCCH specification
===========================

Odawara-PDCCH detects the PDCCH of an NR handset modem when a neighbor
cell's PDCCH lands on the same resource elements (REs). For every REG
bundle it estimates the serving and the neighbor channel from both cells'
DMRS. It scores every data RE jointly against the four serving QPSK
symbols and every point of the interferer's possible constellation,
decides per CCE whether the interferer is absent or QPSK, 16QAM or 64QAM,
and sends the winning class's 108 LLRs to the polar decoder. One instance
serves all component carriers in turn.

The block is one flat level on ASAP7 (``odawara_pdcch``), closed at
741 ps (1,350 MHz grade) and at 666.7 ps (1,500 MHz grade) at the SS
corner, with eleven ``fakeram_256x64`` SRAMs. This
document is the specification of its function. The ports and registers
are specified in the interface notes, the physical plan in the
floorplan and clocking notes.

Data flow
---------

REs flow west to east through six units.

.. list-table::
   :header-rows: 1

   * - unit
     - module
     - SRAMs
   * - input stage
     - ``pdcch_input``
     -
   * - REG buffer and read scheduler
     - ``pdcch_reg_buffer``
     - RB0 to RB3
   * - DMRS estimator and estimate store
     - ``pdcch_dmrs_estimator``
     - CE0 to CE2
   * - metric precompute
     - ``pdcch_precompute``
     -
   * - joint metric array
     - ``pdcch_metric_array`` (``LANES`` x ``pdcch_metric_lane``,
       four ``pdcch_min_tree``)
     -
   * - classifier, LLR store and output
     - ``pdcch_classifier``
     - LL0 to LL3
   * - APB register file and crossing
     - ``pdcch_apb_regs``
     -

``LANES`` is 32. A data RE then takes four passes of the array, one
cycle each.

RE stream and CCE structure
---------------------------

An RE carries four antennas of 16-bit two's-complement I and Q. Antenna
``a`` occupies ``re_data[32a+31:32a]``, I in the low half. The tag holds:

.. list-table::
   :header-rows: 1

   * - bits
     - field
     - meaning
   * - 8:0
     - ``crb``
     - common resource block of the RE's REG
   * - 12:9
     - ``symbol``
     - OFDM symbol in the slot, 0 to 13
   * - 13
     - ``dmrs``
     - the RE carries DMRS
   * - 14
     - ``cce_first``
     - first RE of a CCE
   * - 15
     - ``context``
     - configuration context of the CCE (read on the first RE only)

A CCE is six REGs of 12 REs, 72 REs in all, sent REG by REG and, within
a REG, in subcarrier order ``p = 0 .. 11``. DMRS lies on ``p = 1, 5, 9``
and data on the other nine, so a CCE holds 18 DMRS REs and 54 data REs.
The data REs of a CCE are numbered ``r = 0 .. 53`` in arrival order. A
REG's ``crb`` and ``symbol`` are read from its RE at ``p = 0``. The REGs
of a CCE form bundles of ``L`` consecutive REGs (``L`` = 2, 3 or 6, from
the CCE's configuration), so bundle ``j`` holds REGs ``jL`` to
``jL + L - 1`` and ``N = 3L`` DMRS REs.

Input checks
~~~~~~~~~~~~

The input stage counts REs from every ``cce_first``.

* ``cce_first`` on an RE whose count is not 0 or 72 (early): the open CCE
  is aborted, and the RE starts a new CCE.
* ``dmrs`` different from ``p mod 4 == 1``: the CCE is aborted. Its
  remaining REs, up to the next ``cce_first``, are dropped.
* An RE without ``cce_first`` while no CCE is open (after 72 REs or after
  an abort): dropped and counted (``dropped_re``).

An aborted CCE produces no LLR beats. It is reported by one ``cls_error``
pulse at its place in the output order (see Output).

Configuration
-------------

Two contexts of configuration are written over APB and committed as a
whole. The fields are:

.. list-table::
   :header-rows: 1

   * - field
     - bits
     - meaning
   * - ``nid_serving``, ``nid_neighbor``
     - 16 each
     - DMRS scrambling ID of each cell
   * - ``ref_rb_serving``, ``ref_rb_neighbor``
     - 9 each
     - DMRS reference RB of each cell
   * - ``slot``
     - 8
     - slot number in the frame
   * - ``bundle``
     - 2
     - REG bundle size code: 0 for 2, 1 for 3, 2 for 6
   * - ``class_enable``
     - 4
     - bit ``c`` enables class ``c`` (0 absent, 1 QPSK, 2 16QAM, 3 64QAM)
   * - ``llr_scale``
     - 8
     - LLR scale, unsigned
   * - ``det_floor``
     - 9
     - least determinant of the joint fit
   * - ``penalty[c]``
     - 12 each
     - per-RE penalty of class ``c``, unsigned

At ``cce_first`` the input stage takes a snapshot of the context that the
RE names. The snapshot travels with the CCE in its descriptor, so every
unit works on a CCE with the configuration that was committed when the
CCE began, and a commit never splits a CCE. An RE with ``cce_first`` that
names a context the core has not loaded since its reset waits in the
input stage, with ``re_ready`` low, until that context is loaded.

Rounding and saturation
-----------------------

All arithmetic is on integers. Two operators are used throughout:

* ``rhu(x, k) = floor((x + 2^(k-1)) / 2^k)`` for ``k >= 1``: round half
  up (towards plus infinity on a tie), an arithmetic right shift.
* ``clampS(x, w)`` limits ``x`` to ``[-2^(w-1), 2^(w-1) - 1]``,
  ``clampU(x, w)`` to ``[0, 2^w - 1]``.

Every intermediate value not named with a clamp is exact. An
implementation may reorder or regroup any exact sum, but must produce
the same clamped values.

DMRS sequences
--------------

Each cell's DMRS follows TS 38.211, sections 5.2.1 and 7.4.1.3. For the
REG with OFDM symbol ``l`` in slot ``n_s`` of a cell with scrambling ID
``N_ID``:

* ``c_init = (2^17 * (14 * n_s + l + 1) * (2 * N_ID + 1) + 2 * N_ID) mod 2^31``
* ``c(n) = x1(n + 1600) xor x2(n + 1600)``, with
  ``x1(0) = 1``, ``x1(1 .. 30) = 0``,
  ``x1(n + 31) = x1(n + 3) xor x1(n)``,
  ``x2(i) = bit i of c_init`` for ``i < 31``,
  ``x2(n + 31) = x2(n + 3) xor x2(n + 2) xor x2(n + 1) xor x2(n)``.
* The REG's RB index against the cell's reference is
  ``n = (crb - ref_rb) mod 512``. Its DMRS REs ``k' = 0, 1, 2``
  (at ``p = 1, 5, 9``) take sequence elements ``m = 3n + k'``.
* The DMRS symbol is kept unnormalized:
  ``d = dI + j dQ`` with ``dI = 1 - 2 c(2m)`` and
  ``dQ = 1 - 2 c(2m + 1)``, each +1 or -1.

A CRB below the reference RB is outside the CORESET and wraps modulo 512.

Channel estimation
------------------

Per bundle and antenna ``a``, with ``y = yI + j yQ`` the antenna's
sample and ``ds``, ``di`` the serving and neighbor DMRS of each of the
bundle's ``N`` DMRS REs:

* ``Ss = sum conj(ds) * y``: ``SsI = sum (dsI yI + dsQ yQ)``,
  ``SsQ = sum (dsI yQ - dsQ yI)``
* ``Si = sum conj(di) * y``, alike
* ``C = (1/2) sum conj(ds) * di`` (the same for every antenna):
  ``CI = sum (dsI diI + dsQ diQ) / 2``, ``CQ = sum (dsI diQ - dsQ diI) / 2``.
  Each term is 0 or +-2, so ``C`` is a Gaussian integer with
  ``|CI| + |CQ| <= N``.
* ``D = N^2 - CI^2 - CQ^2``

If ``D < max(det_floor, 1)`` the bundle falls back to a serving-only
fit: ``C``, ``Si`` are taken as 0 and ``D`` as ``N^2``, the neighbor
estimate is 0, and the bundle is counted (``fallback``). Otherwise the
joint fit uses them as they are. Then

* ``R = floor(2^20 / D)``
* ``Ns = N * Ss - C * Si``:
  ``NsI = N SsI - (CI SiI - CQ SiQ)``,
  ``NsQ = N SsQ - (CI SiQ + CQ SiI)``
* ``Ni = N * Si - conj(C) * Ss``:
  ``NiI = N SiI - (CI SsI + CQ SsQ)``,
  ``NiQ = N SiQ - (CI SsQ - CQ SsI)``
* each estimate component is ``h = clampS(rhu(Num * R, 25), 12)``, for
  ``Num`` in ``NsI, NsQ`` (serving ``hs``) and ``NiI, NiQ`` (neighbor
  ``hi``).

This is the least-squares solution of ``y = hs ds + hi di`` scaled by
1/16, so ``hs`` and ``hi`` are 12-bit. The estimate of a bundle (4
antennas, 2 channels, I and Q, 192 bits) is written to the estimate
store once for each REG of the bundle. Its word layout, from bit 0, is
``hsI, hsQ, hiI, hiQ`` of antenna 0, then of antennas 1, 2 and 3, 12
bits each.

Metric precompute
-----------------

Per REG, from its estimate:

* ``Es = sum_a (hsI^2 + hsQ^2)``, ``Ei = sum_a (hiI^2 + hiQ^2)``
* ``rhoI = sum_a (hsI hiI + hsQ hiQ)``, ``rhoQ = sum_a (hsI hiQ - hsQ hiI)``

Per data RE:

* ``zs = sum_a conj(hs) y``: ``zsI = sum_a (hsI yI + hsQ yQ)``,
  ``zsQ = sum_a (hsI yQ - hsQ yI)``
* ``zi = sum_a conj(hi) y``, alike

The interferer classes scale their odd-integer points ``a + jb`` by
``g_c``, which includes the factor that brings them to the serving
symbol's unnormalized scale. They are kept as 10-bit fractions ``G_c``
and their squares as ``G2_c``:

.. list-table::
   :header-rows: 1

   * - class ``c``
     - points ``a, b``
     - ``g_c``
     - ``G_c``
     - ``G2_c``
   * - 1, QPSK
     - +-1
     - 1
     - 1024
     - 1024
   * - 2, 16QAM
     - +-1, +-3
     - sqrt(1/5)
     - 458
     - 205
   * - 3, 64QAM
     - +-1, +-3, +-5, +-7
     - sqrt(1/21)
     - 223
     - 49

The terms that the array uses are:

.. list-table::
   :header-rows: 1

   * - term
     - value
     - when
   * - ``E``
     - ``clampU(rhu(Es, 7), 16)``
     - per REG
   * - ``W_c``
     - ``clampU(rhu(G2_c * Ei, 18), 14)``
     - per REG and class
   * - ``alpha_c``
     - ``clampS(rhu(G_c * (rhoI + rhoQ), 17), 14)``
     - per REG and class
   * - ``beta_c``
     - ``clampS(rhu(G_c * (rhoI - rhoQ), 17), 14)``
     - per REG and class
   * - ``ZI``, ``ZQ``
     - ``clampS(rhu(zsI, 11), 16)``, ``clampS(rhu(zsQ, 11), 16)``
     - per RE
   * - ``TI_c``, ``TQ_c``
     - ``clampS(rhu(G_c * ziI, 21), 14)``, ``clampS(rhu(G_c * ziQ, 21), 14)``
     - per RE and class

Joint metrics
-------------

The serving symbol is ``s = sI + j sQ`` with ``sI, sQ`` in {+1, -1}. Bit
0 of the QPSK symbol is 0 where ``sI = +1`` and bit 1 is 0 where
``sQ = +1`` (TS 38.211, 5.1.3). For an interferer point ``(a, b)`` of
class ``c`` the cross terms take, by serving symbol:

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``P``
     - ``Q``
   * - (+1, +1)
     - ``alpha_c``
     - ``beta_c``
   * - (+1, -1)
     - ``beta_c``
     - ``-alpha_c``
   * - (-1, +1)
     - ``-beta_c``
     - ``alpha_c``
   * - (-1, -1)
     - ``-alpha_c``
     - ``-beta_c``

and the metric is

``m_c(s, a, b) = clampS(E - sI ZI - sQ ZQ - a TI_c - b TQ_c + a P + b Q + (a^2 + b^2) W_c, 18)``

with the sum exact before the clamp. With the interferer absent it is
``m_0(s) = clampS(E - sI ZI - sQ ZQ, 18)``. These are the distances
``|y - hs s - hi x|^2 - |y|^2`` in units of ``2^8`` squared estimate
steps.

For every RE, class and serving symbol the array gives the minimum over
the class's points, ``M_c(s) = min over (a, b) of m_c(s, a, b)``
(``M_0(s) = m_0(s)``). The order in which points are tried, and the lane
that tries each, is free.

Pass schedule
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - pass
     - lanes
     - points
   * - 0
     - 0 to 3, 4
     - QPSK; lane 4 absent
   * - 1
     - 0 to 15
     - 16QAM
   * - 2, 3
     - 0 to 31
     - 64QAM, 32 points each

Lane ``k`` tries, in pass 0, ``a = 2(k mod 2) - 1``, ``b = 2(k div 2) - 1``;
in pass 1, ``a = 2(k mod 4) - 3``, ``b = 2(k div 4) - 3``; in pass ``2 + h``,
with ``q = 32h + k``, ``a = 2(q mod 8) - 7``, ``b = 2(q div 8) - 7``.
A class that ``class_enable`` prunes keeps its passes, with its lanes
gated and its result ignored, so the schedule never changes.

LLRs and likelihoods
--------------------

Per RE and class:

* ``LLR0_c = clampS(rhu(llr_scale * (min(M_c(-1,+1), M_c(-1,-1)) - min(M_c(+1,+1), M_c(+1,-1))), 12), 8)``
* ``LLR1_c = clampS(rhu(llr_scale * (min(M_c(+1,-1), M_c(-1,-1)) - min(M_c(+1,+1), M_c(-1,+1))), 12), 8)``
* ``L_c = min over s of M_c(s) + penalty[c]``

The LLR word of an RE is 64 bits: for class ``c`` at bits ``16c + 7 .. 16c``
``LLR0_c`` and at ``16c + 15 .. 16c + 8`` ``LLR1_c``.

Decision
~~~~~~~~

Over the CCE's 54 data REs, ``Lambda_c = sum L_c`` (exact). The winner
is the enabled class with the smallest ``Lambda_c``; on a tie the lower
class number wins. The margin is
``clampU(floor((Lambda_second - Lambda_winner) / 16), 8)``, where
``Lambda_second`` is the smallest ``Lambda`` among the other enabled
classes, and 255 where only one class is enabled.

Output
------

Decided and aborted CCEs leave in their input order. For a decided CCE
the block sends 54 beats, beat ``r`` holding the winner's ``LLR0`` in
``llr_data[7:0]`` and ``LLR1`` in ``llr_data[15:8]`` of data RE ``r``.
``llr_last`` marks beat 53. ``cls_class`` (the winner ``c``) and
``cls_margin`` hold for all 54 beats, and ``cls_valid`` is high with the
first beat, in every cycle in which that beat is offered. For an aborted
CCE, ``cls_error`` is high for one cycle, and the pulses of consecutive
aborted CCEs are separated by at least one low cycle. The pulse comes
after the previous CCE's last beat was taken and before the next CCE's
first beat is offered.

In release 1.2 each LLR passes an output clamp on its way to
``llr_data``, so that every LLR on the port lies in [-127, +127]. An LLR
of -128 leaves as -127 (byte 0x80 becomes 0x81), and every other value
leaves as it is. The decoder negates LLRs and works in sign and
magnitude, where -128 has no counterpart. The clamp acts on the output
stream alone. The LL store keeps the 8-bit saturated value, and the
likelihoods, the decision and ``cls_margin`` do not change. Release 1.1
sends the stored value, -128 included.

Throughput and latency
----------------------

The input accepts at most one RE a cycle. The array takes 4 cycles for
every data RE and none for a DMRS RE, so a CCE of 54 data REs occupies
it for 216 cycles.

The throughput is the steady-state rate at which the block takes input
REs while they are offered back to back and ``llr_ready`` is high. It is
measured at the output, over a stream of ``K`` decided CCEs
(``K >= 10``), as

``X = (c_K - c_1) / (72 (K - 1))`` cycles per input RE,

where ``c_k`` is the ``core_clk`` cycle in which the first beat of CCE
``k`` is taken. The array sets this rate, so ``X`` is 3.0 (4 cycles per
data RE), and the goal is at most 4.0. The input's own first and last
RE are not used, because the input takes the first REs faster, until
the queues between it and the array have filled.

The latency bound is counted in ``core_clk`` edges, from the edge at
which a REG buffer SRAM captures an RE's read address to the edge at
which an LL SRAM captures that RE's word after its last pass. It is at
most 17. An RTL assertion checks it for every RE.

Resets
------

``core_rst_n`` and ``apb_rst_n`` are active low and asynchronous. Each
asserts at once and is released through a two-flop synchronizer of its
own clock.

* A ``core_rst_n`` pulse must last at least 16 ``core_clk`` cycles. It
  clears every core register but the core's half of the commit
  handshake and the status snapshot, clears the descriptor and output
  queues and both loaded flags, and drops ``re_ready``, ``llr_valid``
  and ``cls_valid`` in the cycle it asserts. After it, each context
  that no commit under way sends must be committed again before CCEs
  that name it are accepted. The APB side is not affected.
* An ``apb_rst_n`` pulse must last at least 4 ``apb_clk`` cycles. It
  clears the staged contexts, the commit handshake on the APB side and
  the APB status snapshot, and drops ``apb_pready``. The core keeps its
  loaded contexts and goes on detecting.

A commit under way across a core reset completes when the core leaves
reset; across an APB reset it is completed with the values that were
sent, or not made. It is never torn. A commit is under way from its
``COMMIT`` access until ``busy`` clears, as the core sees ``busy``
through a two-flop synchronizer, so a core reset that asserts up to
three ``core_clk`` cycles after ``busy`` clears may still complete it.

SRAM contents are not cleared. Every SRAM word is written before it is
read, so results never depend on the contents at power-up or after a
reset.

Clock gating
------------

Every register group with a valid of its own is clocked through a
``pdcch_clock_gate``, and so is every SRAM: the estimate store's three
share one gate, and each REG buffer bank (two SRAMs) and each LL bank
has its own, opened by the bank's chip enable. Outside reset and scan,
a group's clock runs only at an edge where the group takes a value that
a later stage or an output will use.
At every other edge it is stopped and the group holds its last value,
which no result may use. The clock is therefore stopped:

* in idle cycles, when no RE, pass, likelihood or beat is at the
  group's stage,
* for a marker slot (``is_re`` 0) in every group that holds RE data,
* in a lane that the pass schedule leaves idle in the current pass,
* in the lanes and tree nodes of a class that ``class_enable`` prunes,
* in every queue entry that is not written at that edge, empty or not.

While the core's synchronized reset is asserted, from the fall of
``core_rst_n`` to the second ``core_clk`` edge after its rise, every
core gate is open, so that gated registers load known values. There
are two exceptions. The gate of the status snapshot that crosses to the
APB side stays closed, because the APB side may be reading it. The gate
of the core's copy of the contexts opens only at a load while a commit
is under way or kept through the reset, so that the copy never samples
a holding register that a later commit is changing. On the APB
side every gate is open during its own synchronized reset, except those
of the commit holding registers and their mask, which keep their value
through an APB reset. ``scan_en`` opens every gate.

A slot broadcast in cycle ``t`` is in array stage ``s`` (M1 = 0 to
T2 = 4) in cycle ``t + s + 1``, at C1 in ``t + 6`` and at the class sums
in ``t + 8``, because no stage after the REG buffer read stalls. The
rule for each group, outside reset, follows. Queue entries are written
in turn, from entry 0 after each reset.

.. list-table::
   :header-rows: 1

   * - unit
     - register group
     - clock runs only at an edge that
   * - input stage
     - descriptor queue entry (16)
     - allocates the entry to a new CCE
   * - DMRS estimator
     - item queue entry (5)
     - pushes a DMRS RE or an abort item into the entry
   * -
     - Gold header, engine and result entries
     - loads a REG's header, starts or steps a jump, or pushes the
       REG's bits into the entry
   * -
     - bundle record, antenna stage, sum ring
     - starts a bundle's first item, moves one of an item's four
       antenna updates, or lands an update
   * -
     - solver buffer, determinant, divider, products, estimate word
     - takes a bundle or an abort from the accumulator, or takes a step
       of the solve that uses the group
   * -
     - estimate store SRAMs
     - writes an estimate or reads one for the precompute
   * - REG buffer
     - bundle status head and next
     - moves a bundle status into the place
   * -
     - SRAM bank ``b`` (two SRAMs)
     - writes an RE into bank ``b`` or reads one from it
   * - metric precompute
     - pending estimate word
     - takes the next REG's estimate from the store
   * -
     - active estimate word
     - reads the first data RE of a REG
   * -
     - RE copy and slot hold
     - issues a slot (data RE or marker) from the REG buffer
   * -
     - product stages P1, P2 and their result registers
     - moves one of a slot's two correlations, or one of a REG's three
       sums, into the stage or the register of its kind
   * -
     - REG term banks and scale lanes
     - forms a term of that kind for that bank, or moves a scale job
   * -
     - pass terms and broadcast registers
     - loads one of a slot's four passes (terms that do not change
       from the previous pass are kept)
   * - joint metric array
     - stage registers M1 to T2 (pass and slot)
     - moves a slot, data RE or marker, into the stage
   * -
     - lane ``k``, stages M1 to M3
     - moves a data RE into the stage in a pass in which lane ``k``
       scores a point of an enabled class
   * -
     - tree group node ``g`` (lanes ``4g`` to ``4g + 3``), T1
     - moves a data RE into T1 in a pass whose lanes in the group were
       clocked: group 0 for QPSK and group 1 for the absent class in
       pass 0, groups 0 to 3 in pass 1, every group in passes 2 and 3,
       each only while its class is enabled
   * -
     - tree minimum, T2
     - moves a data RE into T2 (every pass), and for the absent
       register, pass 0 of a data RE
   * - classifier
     - C1 pass minima
     - takes a pass result, data RE or marker (the side register
       passes 0 to 2 only)
   * -
     - LL word field of class ``c``, LL write slot
     - takes pass ``c`` of a data RE (the write slot pass 3)
   * -
     - LL SRAM bank ``b``
     - writes an LL word into bank ``b`` or reads one for the output
   * -
     - likelihood register, C3 stage
     - takes a pass, data RE or marker
   * -
     - class sum ``c``
     - takes the class-``c`` likelihood of a data RE
   * -
     - winner, runner-up and decision registers
     - takes a class of a decided CCE's last data RE, or ends a CCE
   * -
     - output queue entry (18)
     - pushes a decided or aborted CCE into the entry
   * -
     - LL read FIFO entry (3) and ``llr_data``
     - takes an LL word from a read, or loads a beat so that
       ``llr_valid`` is high after the edge with a beat not yet offered
   * - configuration crossing
     - core contexts
     - loads a commit
   * -
     - core status snapshot
     - takes a snapshot, once the previous one has been copied and 768
       ``core_clk`` cycles have passed
   * - APB register file
     - response registers
     - sees ``apb_psel`` high
   * -
     - staged register, holding registers and mask
     - completes an accepted write to the register, or a ``COMMIT``
       write (for the holding registers, of their context)
   * -
     - APB status snapshot
     - receives a snapshot from the core

No other register is gated. The two pin registers of the input stage
use a plain load enable instead, so that the capture of primary inputs
has no gate in its clock path.

The wide-memory derivative (``odawara_pdcch_wide``) has the same groups
with its own SRAMs, and one group more:

.. list-table::
   :header-rows: 1

   * - unit
     - group
     - clocked at an edge that
   * - DMRS estimator
     - estimate store SRAMs, bits 127:0 and bits 191:128 (one gate each)
     - writes an estimate or reads one for the precompute
   * - REG buffer
     - SRAM bank ``b`` (one SRAM)
     - writes an RE into bank ``b`` or reads one from it
   * - classifier
     - LL SRAM (one for all REs)
     - writes an LL word or reads one for the output
   * -
     - LL word holding register, slot ``s`` (``s`` = 0 to 2)
     - writes RE ``r`` with ``r mod 4 = s`` and ``r`` below 53, whose
       LL word a later RE of the same word rewrites

Revisions
---------

.. list-table::
   :header-rows: 1

   * - release
     - base
     - change
   * - 1.1
     - commit c8b08a3
     - the function as stated here, without the output clamp
   * - 1.2
     - metal-only change on the base layers of release 1.1
     - the output clamp of LLRs (Output), with ports, latency,
       throughput and handshakes unchanged
   * - 1.3
     - new layout in release 1.2's outline and pins
     - release 1.2's function; the REG buffer and LL SRAM banks are
       clocked through gates (Clock gating), with nothing changed at the
       ports
   * - 1.4
     - two speed grades of release 1.3's RTL in its outline and pins
     - release 1.3's function in both grades; latency and throughput
       counted in ``core_clk`` cycles are the same at 741 ps and at
       666.7 ps
   * - 1.5
     - release 1.4's RTL in both grades, and the 1,350 MHz grade on the
       compact derivative's smaller outline
     - release 1.4's function, ports and timing in all three; only the
       derivative's footprint and pin positions differ
   * - 1.6
     - release 1.5's three configurations, and the wide-memory
       derivative of the 1,350 MHz grade on its outline and pins
     - release 1.5's function, ports, latency and throughput in all
       four; the derivative's memories are five wider SRAMs, and its LLR
       beats may come with more gaps while the next CCE is written
