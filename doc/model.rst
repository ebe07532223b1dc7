Reference model and test vectors
================================

The reference model (``model/pdcch_model.py``) computes everything the
block computes, in plain Python integers, from the specification alone.
It is the golden result for the top-level testbench and for the unit
tests. The vector generator (``tests/gen_cases.py``) builds radio
scenarios, runs them through the model and writes the stimulus and the
expected output of every case to ``tests/cases/``.

Running
-------

All commands run from the repository root.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``python3 -m model.selftest``
     - self-test of the model and replay of every committed case, ends
       with ``selftest: N passed, N failed`` and exits 1 on a failure
   * - ``python3 tests/gen_cases.py``
     - regenerates ``tests/cases/`` (about 10 s, 1.1 MB)
   * - ``python3 tests/gen_cases.py --check``
     - regenerates into a scratch folder and fails if the committed
       cases differ
   * - ``python3 tests/gen_cases.py --stats``
     - also prints, per case, how many decisions match the transmitted
       interferer class and how often each clamp was hit

The generator needs NumPy. Its random streams come from NumPy's PCG64
generator, seeded by the CRC-32 of the case name, so a case does not
change when another one is added. A new NumPy release may in principle
change a stream, and ``--check`` will then report it.

Model
-----

The model has one function for each step of the specification, and
other units' tests import them directly. Every clamp and rounding is
the specification's, and every sum is exact.

.. list-table::
   :header-rows: 1

   * - function
     - result
   * - ``rhu(x, k)``, ``clamp_s(x, w)``, ``clamp_u(x, w)``
     - the rounding and saturation operators
   * - ``gold_c_init(nid, slot, symbol)``, ``gold_bits(c_init, start, count)``
     - ``c_init`` and ``c(n)`` for ``n = start .. start + count - 1``
   * - ``dmrs_symbols(nid, ref_rb, slot, symbol, crb)``
     - ``[(dI, dQ)] * 3`` for ``k' = 0, 1, 2``
   * - ``estimate_bundle(y, ds, di, det_floor)``
     - ``(est, fallback)``, ``est`` as 4 antennas of ``(hsI, hsQ, hiI, hiQ)``
   * - ``estimate_bundle_detail(...)``
     - dict with ``Ss``, ``Si``, ``C``, ``D``, ``D_fit``, ``R``, ``Ns``,
       ``Ni``, ``est``, ``fallback``
   * - ``pack_estimate(est)``, ``unpack_estimate(word)``
     - the 192-bit estimate store word
   * - ``reg_terms(est)``
     - dict with ``Es``, ``Ei``, ``rhoI``, ``rhoQ``, ``E`` and the lists
       ``W``, ``alpha``, ``beta`` indexed by class (entry 0 is 0)
   * - ``re_terms(est, y4)``
     - dict with ``zsI``, ``zsQ``, ``ziI``, ``ziQ``, ``ZI``, ``ZQ`` and the
       lists ``TI``, ``TQ`` indexed by class
   * - ``metric(c, s, a, b, reg_t, re_t)``
     - ``m_c(s, a, b)``, with ``s = (sI, sQ)`` and ``a``, ``b`` ignored for
       class 0
   * - ``class_minima(reg_t, re_t)``
     - ``M[c][si]``, serving symbols in the order (+1,+1), (+1,-1),
       (-1,+1), (-1,-1)
   * - ``lane_point(pass_index, lane)``
     - the lane's ``(a, b)``, ``(0, 0)`` for the absent lane, ``None`` for
       an idle lane
   * - ``broadcast(reg_t, re_t, pass_index)``
     - dict with ``ekw[10]``, ``ti[4]``, ``tq[4]``, ``al[4]``, ``be[4]``,
       ``gp``, ``gm``, ``pass`` and ``class``
   * - ``lane_metrics(bcast, a, b, k)``
     - the four metrics of a lane, with ``k = a^2 + b^2``
   * - ``array_minima(reg_t, re_t)``
     - ``M`` formed through the broadcast bus and the lanes
   * - ``llr_pair(M_c, llr_scale)``, ``llr_word(M, llr_scale)``
     - ``(LLR0, LLR1)`` and the 64-bit LL store word
   * - ``likelihood(M_c, penalty)``, ``decide(Lambda, class_enable)``
     - ``L_c`` and ``(class, margin)``
   * - ``pack_config``, ``pack_slot``, ``pack_bcast``
     - ``pdcch_cfg_t``, ``pdcch_slot_t`` and ``pdcch_bcast_t`` as integers
   * - ``make_tag``, ``pack_re_data``, ``unpack_re_data``
     - the RE tag and the 128-bit ``re_data`` word

A configuration is a dict with the field names of ``pdcch_cfg_t`` and
``penalty`` as a list of four. ``context_register_writes(k, cfg)`` gives
the APB writes that stage it.

``Detector`` is the whole block at transaction level. ``apb_write(addr,
data)`` returns ``pslverr``, ``apb_read(addr)`` the read data and
``push_re(tag, data)`` takes one RE. ``outputs`` lists
``("cce", class, margin, beats)`` with the 54 ``llr_data`` words, and
``("error",)`` for an aborted CCE, in output order. ``counters`` holds
the four status counters, and ``cce_log`` keeps for every CCE its
snapshot, the bundle details, the ``Lambda`` sums and the LL words of
all four classes.

Transaction-level rules
~~~~~~~~~~~~~~~~~~~~~~~

The model has no clock, so we fixed the following.

* A commit loads the core's context at once. ``busy`` stays set until
  ``apb_settle()``, which the generator calls at the end of every APB
  segment, when the testbench has seen ``busy`` read 0. A refusal for a
  write during a commit is therefore only placed on the access right
  after the ``COMMIT`` write, which the crossing cannot have finished by.
* The RE that carries a wrong ``dmrs`` bit aborts its CCE and is not
  counted as dropped. The REs after it are dropped and counted.
* A bundle counts as a fallback once its last DMRS RE (``p = 9`` of its
  last REG) has been taken, even if the CCE is aborted later. An RE with
  a wrong ``dmrs`` bit is not used, so a bundle whose last DMRS RE
  carries one is not counted as a fallback.
* A CCE that names a context which was never loaded raises an error in
  the model, because the block would wait for it forever.
* A write to ``COMMIT`` while ``busy`` is set is refused whatever its
  data.

The self-test checks the Gold sequence against a second implementation
that clocks both shift registers one step at a time, and checks hand
values of ``c_init`` (for example ``c_init = 25 * 2^26 + 131070`` for
``N_ID = 65535``, slot 255, symbol 13, where the product wraps). It
also checks that a noiseless fit returns the channel to one step, that
``metric`` matches the floating-point distance to rounding, that the
broadcast lanes equal ``metric`` for random and saturating inputs, and
the packing of every word against its table. The packing of
``pdcch_cfg_t`` and ``pdcch_bcast_t`` was compared once with the package
compiled in Verilator.

Scenarios
---------

Every CCE carries serving QPSK data and serving DMRS. A neighbor cell of
the chosen class (absent, QPSK, 16QAM or 64QAM, unit-energy points of
TS 38.211, 5.1) adds its own DMRS and data on the same REs. Each cell
gets a Rayleigh channel per bundle and antenna, flat or with a weak echo
that makes it mildly frequency selective. The serving signal has an RMS
of 4096 per antenna, the neighbor is 0 to 6 dB weaker unless a case says
otherwise, and the noise follows the SNR. Samples are rounded and
saturated to 16 bits.

At that level the serving estimates are about 130 steps RMS (at most
about 450 against the 12-bit limit of 2047), ``E`` is about 1,100 and
metrics stay below 16,000 against 131,071, so no clamp but the LLR
clamp is reached. The generator fails if a normal case saturates an
input or hits any other clamp. Only ``clamps_hot`` and
``fit_near_singular`` may, and ``clamps_hot`` must hit every named clamp.

REGs are numbered time first from the CORESET's lowest RB (TS 38.211,
7.3.2.2), so a bundle of 3 in a 3-symbol CORESET is one RB over three
symbols. Some cases use the interleaved CCE-to-REG mapping of the same
section, so REGs arrive out of frequency order.

The class penalties default to 0, 10, 18 and 26. The SNR cases set them
from the noise level, which a larger constellation fits better. At
25 dB and above almost every decision matches the transmitted class,
and at 3 dB about half do. These rates are not requirements, but a drop
after a model change is worth a look.

Cases
-----

``tests/cases/index.txt`` has one line per case, with its CCE, abort,
fallback and dropped-RE counts.

.. list-table::
   :header-rows: 1

   * - cases
     - cover
   * - ``basic_b2_1sym`` to ``basic_b6_3sym``
     - bundles of 2, 3 and 6 in CORESETs of one to three symbols, mixed
       classes and SNRs, a few idle cycles
   * - ``classes_high_snr``, ``snr_low``, ``snr_mid``, ``snr_high``
     - every class at 25 dB, and all classes at 3, 12 and 30 dB
   * - ``coreset0_ref_rb``, ``coreset_late_symbols``
     - serving reference RB 10, neighbor reference RBs 3 and 40 (so CRBs
       below it wrap), CRBs up to 511, CORESETs at symbols 7 to 9 and 11
       to 13, slots 159 and 200
   * - ``channel_selective``
     - frequency-selective channels over 6-RB and 2-RB bundles
   * - ``contexts_and_commits``, ``commit_inside_cce``
     - both contexts with different bundles and masks, slots 0 to 255,
       recommits between CCEs and inside an open CCE, long idle gaps
   * - ``abort_early_first_b2``, ``_b3``, ``_b6``
     - a CCE cut by an early ``cce_first`` in each of its six REGs, at a
       bundle edge and at RE 71, some cuts back to back
   * - ``abort_wrong_dmrs``
     - a wrong ``dmrs`` bit on RE 0, on DMRS and data REs and on RE 71
   * - ``stray_res``
     - REs with no open CCE before the first CCE, between CCEs and after
       an abort
   * - ``fit_singular``, ``fit_near_singular``
     - equal DMRS in both cells (every bundle falls back), and bundles with
       ``D = 10`` (2 REGs) and ``D = 28`` (3 REGs) taken by the joint fit
       at a low floor and by the fallback at a high one
   * - ``apb_refusals``
     - ``MODE`` with an empty class mask or bundle code 3, a register
       write and a ``COMMIT`` during a commit, a write to the other
       context during a commit, read-back with unused bits 0, unmapped
       addresses, ``COMMIT`` of 0
   * - ``classes_pruned``, ``class_ties``
     - masks 0011, 1001, 0100 and 1110 with pruned interferers present,
       and neighbor estimates of 0 so that every class ties (winner and
       margin asserted by the generator)
   * - ``clamps_hot``
     - inputs near full scale and a near-singular fit at floor 0, which
       saturate inputs, estimates, ``E``, ``W``, ``alpha``, ``beta``, ``Z``,
       ``T``, metrics and LLRs
   * - ``workload_sustained``
     - 48 CCEs back to back with no idle cycle, for the throughput figure

File formats
------------

Each case folder holds ``re.hex``, ``apb.hex`` and ``out.hex``, read with
``$readmemh``. The first line of each is a ``//`` comment that marks it
as generated, and every other line is one item.

.. list-table:: ``re.hex``, 40 hex digits
   :header-rows: 1

   * - bits
     - field
   * - 159:152
     - control. Bit 0: before this RE, run the next APB segment and wait
       until ``STATUS.busy`` reads 0. Bit 7: end of stream, rest of the
       line 0
   * - 151:144
     - idle cycles before the RE is offered
   * - 143:128
     - ``re_tag``
   * - 127:0
     - ``re_data``

.. list-table:: ``apb.hex``, 12 hex digits
   :header-rows: 1

   * - bits
     - field
   * - 47:44
     - 1 write and expect ``pslverr`` 0, 2 write and expect ``pslverr`` 1,
       3 read and expect the data, 15 end of segment
   * - 43:32
     - address
   * - 31:0
     - data

The first segment runs before the first RE, and the testbench waits for
``busy`` to clear after it as after every other segment. The accesses of
a segment must be issued back to back, because a refusal during a commit
is expected on the access that follows the ``COMMIT`` write. ``STATUS``
is only read where no commit can be crossing.

.. list-table:: ``out.hex``, 8 hex digits
   :header-rows: 1

   * - word
     - meaning
   * - ``1`` in 31:28, class in 27:26, margin in 25:18
     - a decided CCE, followed by its 54 beats
   * - ``2`` in 31:28
     - an aborted CCE (one ``cls_error`` pulse)
   * - ``3`` in 31:28, ``llr_data`` in 15:0
     - a beat, the 54th carries ``llr_last``
   * - ``F0000000``
     - end of the file

Not modelled
------------

* Cycle timing, back-pressure, the latency bound and throughput. The
  idle field and the output stalls are up to the testbench.
* Resets during traffic. ``core_reset()`` and ``apb_reset()`` only clear
  the state that each reset clears.
* The timing of the counter snapshot. The model's counters are exact
  after every RE, so the error and fit cases read ``COUNT0`` and
  ``COUNT1`` in a segment before their last CCE, and the testbench must
  poll those reads until they match. The final counts stand in
  ``index.txt``.
* The descriptor, REG buffer and LL store capacities, and SRAM contents.
* Pruned classes' LLR bytes in the LL word are computed like the others,
  where the block may hold any value. Only the winner's bytes leave the
  block.
