Odawara-PDCCH verification
==========================

The top-level testbench ``odawara_pdcch_tb`` (``tb/odawara_pdcch_tb.sv``)
holds one instance of ``odawara_pdcch`` as ``dut``, with ``LANES`` at its
default. It was written from the specification and the interface notes,
and it sees the block only at its ports. Stimulus and expected results
come from the reference model's generated cases in ``tests/cases/``. The
bench reads them with ``$readmemh`` and compares each output record
with the model bit for bit.

Stimulus and checking
---------------------

For each case the bench applies both resets together at their minimum
lengths, runs the first APB segment and then streams the REs of
``re.hex`` with the idle gaps it gives. An RE that calls for the next APB
segment waits until that segment has run and ``STATUS.busy`` has read 0.
The APB accesses of a segment run back to back with no idle cycle, so
an access right after a ``COMMIT`` write sees the commit crossing, as
the model expects. ``llr_ready`` is held high, or is dropped at random
in ``N`` percent of the cycles with ``+stall=N``. ``+burst=N`` adds an
occasional stall of ``N`` cycles, long enough to fill the LL store and
hold ``re_ready`` low.

Records are compared in order. A decided CCE is 54 beats with its
class and margin, and an aborted CCE is one ``cls_error`` pulse. A
pulse is counted for each cycle in which ``cls_error`` is high. The
bench checks the following rules in each cycle:

.. list-table::
   :header-rows: 1

   * - rule
     - check
   * - beat held until taken
     - once ``llr_valid`` is high and the beat is not taken, the next cycle
       offers the same ``llr_data``, ``llr_last``, ``cls_valid``,
       ``cls_class`` and ``cls_margin``
   * - first beat
     - ``cls_valid`` is high exactly while beat 0 is offered, and low
       whenever ``llr_valid`` is low
   * - last beat
     - ``llr_last`` is high on beat 53 only
   * - class constant
     - ``cls_class`` and ``cls_margin`` do not change within a CCE
   * - error pulse
     - ``cls_error`` is never high with ``llr_valid``, and never between
       two beats of one CCE
   * - core reset
     - ``re_ready``, ``llr_valid`` and ``cls_valid`` are low 1 ps after
       ``core_rst_n`` falls and at each edge while it is low, and
       ``cls_error`` is low once the first edge in reset has passed
   * - APB reset
     - ``apb_pready`` is low 1 ps after ``apb_rst_n`` falls and at each
       edge while it is low, ``apb_pslverr`` and ``apb_prdata`` are 0
       once the first edge in reset has passed, and ``apb_pready`` is
       high from the fourth edge after the release
   * - known values
     - no control output, beat or read data is unknown once a reset has
       acted
   * - APB responses
     - ``apb_pslverr`` and the read data equal the case's expectation

The bench also follows the input checks of the specification on each
RE that it hands over. From them it counts decided and aborted CCEs and
dropped REs, and it counts fallback bundles from DMRS sequences
(TS 38.211, 5.2.1 and 7.4.1.3) and fit determinants that it computes itself. After each case it
polls ``COUNT0`` and ``COUNT1`` until they agree, because the counters
come from a snapshot that reaches the APB side up to 771 ``core_clk``
plus 6 ``apb_clk`` cycles after a count (interface notes, APB). The
same tracker checks that the model's expected output has a decided or
an aborted CCE where the input checks say so.

A progress watchdog fails a run when no transfer completes on any port
for 60,000 core cycles (``+stall_limit``), and a second one ends a
run after 3 ms of simulated time (``+limit_us``).

Runs
----

Each run starts from the repository root with ``+period_ns=0.741`` added.

.. list-table::
   :header-rows: 1

   * - plusargs
     - cases
     - what it covers
   * - ``+test=workload``
     - ``workload_sustained``
     - 48 CCEs with no idle cycles and ``llr_ready`` high. It gives the
       throughput figure and the activity for power.
   * - ``+test=function +stall=20 +seed=1``
     - ``basic_*``, ``classes_high_snr``, ``snr_*``
     - bundles of 2, 3 and 6 REGs, CORESETs of one to three symbols,
       all four classes, SNRs from 3 to 30 dB
   * - ``+test=stall +stall=50 +burst=2500 +seed=2``
     - ``contexts_and_commits``, ``commit_inside_cce``, ``coreset0_ref_rb``,
       ``coreset_late_symbols``, ``channel_selective``, ``classes_pruned``,
       ``class_ties``
     - output backpressure with contexts committed between CCEs and
       inside one, so that each CCE is checked with the configuration it began with,
       as well as reference RBs, pruning and ties
   * - ``+test=errors +stall=40 +burst=1500 +seed=3``
     - ``abort_*``, ``stray_res``, ``fit_singular``, ``fit_near_singular``,
       ``clamps_hot``
     - CCEs cut at each REG position for each bundle size, wrong
       ``dmrs`` bits, REs with no open CCE, singular and near-singular
       fits, saturation, and ``cls_error`` at its place in the order
       under output stalls
   * - ``+test=apb +seed=4``
     - register tests of the bench, then ``apb_refusals``
     - the register map, read-back with unused bits 0, ignored address
       bits 1:0, unmapped addresses, refused ``MODE`` writes (empty class
       mask, bundle code 3) with no effect, ``COMMIT`` of 0, busy
       refusal, writes to the context being sent, ``STATUS`` during and
       after a commit, and an APB reset that clears the staged contexts
   * - ``+test=reset_alone +stall=30 +seed=5``
     - ``contexts_and_commits``
     - two core resets and two APB resets, each alone and in mid-traffic,
       after an odd and an even number of commits
   * - ``+test=reset_both +seed=6``
     - ``basic_b3_3sym``
     - 200 core cycles without reset and with unknown, then random,
       inputs, then both resets together at their minimum lengths and
       normal traffic
   * - ``+test=sweep_core +seed=7``
     - ``contexts_and_commits``
     - ``core_rst_n`` asserted in each core cycle of a commit crossing
   * - ``+test=sweep_apb +seed=8``
     - ``contexts_and_commits``
     - ``apb_rst_n`` asserted in each half ``apb_clk`` cycle of a commit
       crossing

``+cases=A,B`` replaces the case list of a run.

Resets
------

All runs but the random start assert both resets 0.1 ns after time 0,
ahead of the first clock edge. Resets assert and release at an arbitrary
point inside a cycle, but at least 20 ps from any rising clock edge, so
that no result depends on the order of two events in one time step.

The core reset in mid-traffic cuts the RE being offered. CCEs that had
not left the block are lost, and the bench goes on with the next CCE of
the case. It offers that CCE's first RE in the first cycle after the
release, runs the APB segments of the REs it skipped, and commits again the
contexts that the case has committed. ``re_ready`` must stay low until a
``COMMIT`` write has completed, and the CCE that follows must match the
model. The APB reset in mid-traffic leaves the RE stream running. The
bench starts a read of ``ID`` in the first cycle after the release, which
must complete with the right value, checks that ``STATUS`` reads 0 and
the staged registers read their reset values, and stages the contexts again from its shadow of the
model's registers.

The sweeps switch context 0 between the first two contexts of
``contexts_and_commits`` (A and B). CCE 0 of that case gives its expected
record only under A, and CCE 1 only under B, so a CCE shows which
context is loaded, and a torn context matches neither. Both sweeps place
the reset from 15 ns before the ``COMMIT`` write completes to two
``apb_clk`` cycles after ``STATUS.busy`` is seen to clear, with a phase
inside the cycle drawn from the seed.

* Around each core reset, ``STATUS`` is read back to back from the
  ``COMMIT`` write, at either phase of the two-cycle access, until
  ``busy`` reads 0, and a read with ``busy`` set and context 0 not being
  sent fails. A reset that asserts at least four ``apb_clk`` cycles
  before ``busy`` clears in a commit without reset finds the commit
  under way: context 0 must then load when the core leaves reset, with
  no new ``COMMIT``, so ``re_ready`` must rise within 100 ``core_clk``
  cycles. After a later reset a new commit of both contexts is made.
  Either way the CCE that follows must match the value committed.
* After each APB reset, the first access is a ``STATUS`` read, which must
  show no context sent or committed. The bench then sends CCE 0 and CCE 1
  with context 0, and CCE 1 with context 1. Exactly one of the first two
  must match, which tells whether the commit was made, and the third
  must match, because the core keeps context 1. A commit whose ``COMMIT``
  access was cut by the reset must not be made, and one whose crossing
  had ended before the reset must be. A plain commit then follows, and
  its CCE must show the new context, so that a handshake left stuck by
  the reset is found.

Throughput figure
-----------------

The workload run prints ``FIGURE cycles_per_re X``, the steady-state
rate as the specification defines it. ``X`` is the number of
``core_clk`` cycles between the taken first beats of the first and the
last CCE, divided by the 72 input REs of each CCE in between (47 CCEs
of the 48). The run fails when it gives fewer than ten CCEs, or when
any of its records is not a decided CCE, because the window counts 72
REs for each. The RTL gives 3.000 cycles per RE
against the goal of 4.0, since a CCE takes 216 cycles of the array.

We measure at the output because the input is not in steady state at
the start. Until the queues ahead of the array have filled, the first
CCEs are taken 83 and 93 cycles apart, and the input's own first and
last RE gave 2.926.

Beat spacing
------------

``make beat-spacing`` runs a bench outside sign-off around the top-level
testbench, whose workload run drives the block at full input with
``llr_ready`` high and still checks every record against the model. It
watches the LLR port and counts, for each decided CCE, the beats, the
cycles from the first beat to ``llr_last``, the cycles from one
``llr_last`` to the next and the longest gap inside the CCE. It runs 15
cases with 203 decided CCEs on the 1,350 MHz grade's RTL and on the
wide-memory derivative's, and fails on a CCE of other than 54 beats, on
a gap of more than one cycle, on a CCE over 60 cycles (grade) or 72
cycles (derivative), and on a CCE count other than the case index's.
The microarchitecture notes derive both limits (LLR beat spacing, LL
store organization). Two
planted faults must fail it: ``llr_ready`` low for two cycles inside a
CCE, and a port that goes silent. It checks these limits; the spacing
figures in the integration notes follow from the LL write pattern and
are not its measurement. The bench reads one signal inside the block, the classifier's
LL write, for a count that it reports and does not check.

Simulators
----------

The bench builds with ``verilator --binary --timing`` and also runs in
the four-state simulator. Inputs change a fifth of a period after the
clock edge, and outputs are sampled at the edge. Verilator lets a
testbench assignment made at the edge itself reach the design's flops at
that edge, which would turn each transfer into a race. Every run,
the random start included, runs in four states from an unknown start.

``make bench-four-state`` runs each entry of the bench plusargs in
``design.json`` in the four-state simulator, from the repository root
with ``+period_ns=0.741`` last, as sign-off runs them in Verilator. A
run passes when it exits 0 with BENCH PASS as its last line and no
BENCH FAIL. A crash, a run cut off after 600 s, a missing log or fewer
runs than entries fails the target. ``BENCH_RTL_FILES`` can name the RTL
of another release, and ``BENCH_FOUR_STATE_DIR`` the folder for its
logs, one log per run.

Assertions before reset
~~~~~~~~~~~~~~~~~~~~~~~

From an unknown start the logic holds X until the first reset has acted,
and the random start runs 200 cycles before it asserts the resets. Every
RTL assertion therefore waits for its module's reset. Each module with
assertions has a flag (``armed``) that starts at 0 and is set at a clock
edge where its reset input is low. An immediate assertion is evaluated
only while ``armed`` and the reset input are both high, and a concurrent
one has ``disable iff (!rst_n || !armed)``. A reset input at X neither
sets the flag nor enables a check. ``disable iff (!rst_n)`` alone would
not help here, since it does not disable a property while ``rst_n`` is
X. After the first reset every assertion checks exactly what it checked
before.

Only the assertions read the flags, so synthesis reports them as unused
registers and removes them. The synthesized netlist with the flags is
the same file, byte for byte, as the one without them, and Verilator's
lint gives the same warnings with and without them. With three
assertions inverted in a copy of the RTL (one immediate assertion of the
input stage, one concurrent assertion of the estimator item queue and
the APB commit check), every run fails, and the random start first fails
at 165 ns, after its reset.

Results
-------

On the RTL as it stands, all nine runs pass in Verilator, in about 6 s
together, and in the four-state simulator (``make bench-four-state``,
about 6 s). Release 1.2's RTL (commit ``860c800``), run by the same
target with the same testbench, fails the random start. Its assertions
fail 2,462 times from 1.732 ns until the resets act at about 151 ns,
although the bench itself prints BENCH PASS. The first is
``u_input.a_fill_bound`` at 1.732 ns, with the rest of the input stage's
checks, the descriptor queue, REG buffer, precompute and output checks
at the same edge.

.. list-table::
   :header-rows: 1

   * - run
     - Verilator
     - four-state
     - four-state, release 1.2 RTL
   * - workload (3.000 cycles per RE)
     - pass
     - pass
     - pass
   * - function, stall, errors, apb, reset_alone, sweep_core, sweep_apb
     - pass
     - pass
     - pass
   * - reset_both
     - pass
     - pass
     - fail, assertions before reset

The mutant check catches 25 of the 30 mutants drawn over all modules,
one short of the 85% bar, and 19 of the 20 in control logic. None of
the five survivors shows at the ports:

* two hold a clock-gate enable on (the precompute's RE copy and array
  stage 0), whose registers then load values that no stage reads,
* one leaves the reset out of the gate of estimator item queue entry 2,
  which is always written before it is read,
* one changes only bundle code 3, which the APB refuses,
* one changes the pass-0 entry of lane 18, which pass 0 does not clock.

Release 1.2 bench
-----------------

Since release 1.3 the clamp is part of the sources: the patches below
were applied to ``rtl/``, ``model/``, the case generator and ``tb/``, the
cases were generated again, and the bench is the locked one. The targets
named in this section are retired on main and run from commit 06ee8c6,
where the text below describes them as they were.

Release 1.2 clamps the LLRs at the output (specification, Output). The
sources of release 1.1 stay as they are, and the change reaches the
bench through a patched copy under the build folder. ``make eco-src``
copies the RTL, the model, the testbench and the case generator, applies
the patches of ``eco/`` with no fuzz, regenerates the cases in the copy
and writes a design file for it. The patches are:

* the RTL: the clamp ahead of the ``llr_data`` register,
* the model: the clamp on the output stream, and a self-test of it
  (-128 leaves as -127, -127 and +127 as they are, the LL word keeps
  -128),
* the generator: the case ``llr_full_scale``, and a count of the output
  LLRs that release 1.1 sends as -128,
* the testbench: ``+case_dir=DIR`` names the case folder (default
  ``tests/cases``), and ``llr_full_scale`` joins the function run.

``llr_full_scale`` holds 12 CCEs of strong QPSK at 25 dB through both
contexts, with LLR scales 255 and 200, so that LLRs of either sign
saturate. Every other case comes back from the patched generator with
its stimulus unchanged and with its expected beats changed only where a
byte of 0x80 becomes 0x81, which ``make eco-model`` checks after the
self-test. The clamp changes these LLRs of the cases:

.. list-table::
   :header-rows: 1

   * - case
     - run
     - LLRs of -128 in release 1.1
     - CCEs
   * - ``snr_low``
     - function
     - 2
     - 1
   * - ``llr_full_scale``
     - function
     - 142
     - 7
   * - ``class_ties``
     - stall
     - 1
     - 1
   * - ``clamps_hot``
     - errors
     - 793
     - 15
   * - all 28 cases
     -
     - 938
     - 24

``make eco-bench`` runs the nine entries of the copy's design file on the
patched RTL in the four-state simulator, with ``+period_ns=0.741`` last,
and every run must end with BENCH PASS and exit 0. The random start is
given a random two-state start there, because the assertions of release
1.2 fail on unknown state before the first reset.
``make eco-bench-base`` runs the same entries on the RTL of release 1.1,
which must fail, and only on beats where it sends 0x80 and the patched
model expects 0x81. A run whose cases hold no -128 passes, and any other
failure, a crash or a cut run fails the target, as does a release 1.1
RTL that passes.

On the patched RTL all nine runs pass. Release 1.1 fails the function
run in 8 records, the stall run in 1 and the errors run in 15, which are
the 24 CCEs above, and passes the other six. Its first failure is in the
function run, ``snr_low`` record 8, beat 11, with ``llr_data`` 0x8d80
where 0x8d81 is expected. Sign-off's design and bench checks, which build
the bench in Verilator, also pass on the copy's design file.

Each of these checks was seen to fail once on a bad input: the copy on a
patch that needs fuzz, the case comparison with the model patch left
out, ``eco-bench`` on the release 1.1 RTL, and ``eco-bench-base`` on the
patched RTL (which passes) and on a clamp to 0x82 (another reason).

Clock gating
------------

A second bench, ``pdcch_gate_tb`` in ``tests/gating/``, holds the
top-level bench and checks the clock-gating rule of the specification
at the gates themselves. It runs as a project check (``make
gate-check``) and not in sign-off, because it reaches inside the
design, which the sign-off bench must not do.

The bench checks every one of the 272 ``pdcch_clock_gate`` instances of
the elaborated design. At every ``core_clk`` edge it samples the gated
clock of each core gate, and at every ``apb_clk`` edge that of each APB
gate, and compares it with the rule. A clock pulse that the rule does
not allow is a fault, and so is a gate that stays closed at an edge of
its synchronized reset or at an edge with ``scan_en`` high. The core
status snapshot, the commit holding registers and their mask must
instead stay closed in reset, and the core's copy of the contexts opens
in reset only at a load while a commit is taken or kept. Every fault is an ``$error``, so the run
fails, and ``+gate_report`` prints the pulse and fault counts by group.
``+gate_selftest`` holds the enable of array stage 0 on, and the run
must then fail. The context copy's rule in reset was seen to fail on a
copy of the RTL whose context gate opens throughout the reset (1,625
faults in the ``sweep_core`` run).

The events come from the unit boundaries, or from the ports between the
sub-units of a unit. Each array and classifier stage takes its slot
from the broadcast by the fixed stage delays, and each queue entry
follows from the bench's own count of writes since reset. The other
groups follow these events:

.. list-table::
   :header-rows: 1

   * - group
     - clocked at an edge that
   * - estimate store SRAMs
     - has ``est_write`` from the solver, or after which ``ch_load``
       to the precompute is high (the load follows its granted read by
       one edge)
   * - Gold header, engine and result entries
     - has ``hdr_load`` for the header. The engine and the entries
       follow the bench's model of the generator, driven by
       ``hdr_load`` and ``gold_pop``: a header starts when the result
       queue will have room, the engine runs for the 12 edges after the
       start and pushes at the last into the entries in turn
   * - bundle record, antenna stage, sum ring
     - starts an item, known from its pop (``head_pop`` without
       ``head_abort``) three edges later. The antenna stage runs for the
       item's four edges and the ring one edge behind it. The record
       takes the first item after reset or after a bundle or an abort
       went to the solver
   * - solver sums and record
     - has ``load_bundle`` (the record also ``load_abort``)
   * - determinant, divider
     - is one or two edges after ``load_bundle`` or one after
       ``load_abort`` (determinant), or 2 to 14 edges after
       ``load_bundle`` (divider)
   * - product stages S0, S1, S2, M1, M2 and estimate word
     - is 0 to 4 edges after the product's ``issue_valid``, or has its
       ``result_valid`` (word)
   * - bundle status head and next
     - moves a status into the place, from the status handshake and the
       scheduler's pop
   * - precompute product stages, result and sum registers, REG term
       banks, scale lanes
     - carries an item of the kind in the bench's model, driven by
       ``rd_slot_valid`` and ``ch_load``: a slot enters P1 as zi and one
       edge later as zs, and after each load rho, Ei and Es enter at the
       next edges that neither holds. P2 is one edge behind P1, zi and
       zs two, rho, Ei and the E and W1 terms three, the first alpha and
       beta four. A scale job runs as soon as its sum is ready and the
       lanes are free of zi, and its terms land one edge later, in the
       bank chosen at the load
   * - slot hold, pass slot, pass terms, TI and TQ, broadcast
     - is 0, 3, 3 to 6, 3 to 5 or 4 to 7 edges after a slot
   * - winner and runner-up, decision
     - follows the edge at which C3 took a pass of the last data RE of a
       CCE that was not aborted, or pass 3 of a last slot (decision)
   * - LL read FIFO entry
     - follows a read request of the output, in turn from entry 0
   * - core contexts, core status snapshot
     - raises ``commit_ack``, or raises ``stat_req`` at least 768 edges
       after the previous snapshot was released or the reset ended
   * - APB response, staged register
     - has ``apb_psel`` high, or completes a write to the register's
       address with ``apb_pslverr`` low
   * - holding register, mask, APB snapshot
     - completes an accepted ``COMMIT`` write with the context's bit set
       (mask: any bit), or raises ``stat_ack`` (snapshot)

A bank's clock may run only at an edge that writes or reads it. The
bench finds both from the unit boundaries:

* REG buffer write: the write handshake from the input stage, in the
  bank given by bit 0 of the write pointer that the buffer reports.
* REG buffer read: a data RE slot after the edge. The bench keeps the
  read address, which is 0 after reset, steps by one for each data RE
  slot and moves at each marker slot to the pointer of the oldest abort
  status that the buffer has taken from the estimator. The bank is bit 0
  of that address.
* LL write: pass 3 of a data RE, at the edge at which the class sums take
  it, in bank ``r mod 4`` for RE ``r``.
* LL read: a read request of the output, in bank ``r mod 4`` for the
  ``r``-th read since reset, counted modulo the 54 words of a CCE.

The check runs seven tests of the top-level bench: ``workload``,
``errors``, ``reset_alone``, ``sweep_core``, ``reset_both``, whose
random start drives ``scan_en`` at random for 100 edges before the first
reset, ``apb``, with its refused writes, and ``sweep_apb``, which resets
the APB side at every phase of a transfer.

Some rules are checked less tightly than others:

* The bundle status places take their pops from the scheduler's own
  pop, which no boundary shows.
* The Gold engine and result entries, the REG sums and the scale jobs
  are judged against the bench's model of each unit's order, so a fault
  that the model shares with the design would pass.
* The accumulator's edges just before a core reset are not judged,
  because the item that they started never pops.
* Only pulses are judged outside reset and scan. A gate that stays
  closed at an edge that needs it loses a value, which the top-level
  bench sees at the ports.

The bench accepts two kinds of pulse that the rule, read strictly, does
not need. The determinant register takes ``c_square`` at the edge after
an abort load, which no solve uses (31 pulses in the errors run). The
pass terms load again for pass 3 with the terms of pass 2, whereas the
TI and TQ terms keep theirs (one pulse for each slot).

Every gate check was seen to fail on copies of the RTL with one planted
fault each, run through ``GATE_FILES``:

.. list-table::
   :header-rows: 1

   * - fault
     - runs
     - workload run
   * - REG buffer bank gates held open
     - all seven fail
     - 17,616 faults
   * - REG buffer gates opened by any data RE read, in both banks
     - all seven fail
     - 1,793 faults
   * - LL bank gates held open
     - all seven fail
     - 40,416 faults
   * - LL bank gates without the reset term
     - all seven fail
     - 92 missing in reset
   * - estimate store gate held open
     - all seven fail
     - 10,824 faults
   * - estimate store gate without the reset term
     - all seven fail
     - 23 missing in reset
   * - estimate store gate with its test enable tied low
     - reset_both fails
     - passes, reset_both has 46 missing in scan
   * - Gold header gate without the reset term
     - all seven fail
     - 23 missing in reset
   * - Gold engine opened while a header waits
     - all seven fail
     - 189 faults
   * - Gold result entries written at every push
     - all seven fail
     - 288 faults
   * - bundle record opened by every item
     - all seven fail
     - 744 faults
   * - antenna stage opened while an item waits
     - all seven fail
     - 6,671 faults
   * - sum ring held open
     - all seven fail
     - 7,941 faults
   * - solver sums opened by an abort too
     - errors fails
     - passes, errors has 31 faults
   * - solver record without the reset term
     - all seven fail
     - 23 missing in reset
   * - determinant opened while the solver is full
     - all seven fail
     - 9,837 faults
   * - divider opened in the drain phase too
     - all seven fail
     - 2,280 faults
   * - product S1 opened by the issue too
     - all seven fail
     - 120 faults
   * - estimate word opened by the store write too
     - all seven fail
     - 288 faults
   * - next status place opened by every push
     - all seven fail
     - 1 fault
   * - precompute P2 opened by P1 too
     - all seven fail
     - 2,306 faults
   * - zi result register opened by zs too
     - all seven fail
     - 2,592 faults
   * - zs result register without the reset term
     - all seven fail
     - 23 missing in reset
   * - rho sum opened by Ei and Es too
     - all seven fail
     - 576 faults
   * - Ei sum held open
     - all seven fail
     - 11,112 faults
   * - W1 terms written in both banks
     - all seven fail
     - 288 faults
   * - scale lanes held open
     - all seven fail
     - 10,704 faults
   * - slot hold opened one edge after the slot too
     - all seven fail
     - 2,592 faults
   * - pass slot register without the reset term
     - all seven fail
     - 23 missing in reset
   * - pass terms opened for every valid pass
     - all seven fail
     - 1 fault
   * - TI and TQ terms opened with the pass terms
     - all seven fail
     - 2,592 faults
   * - broadcast opened one edge after the last pass too
     - all seven fail
     - 1 fault
   * - winner and runner-up opened by markers and aborts
     - errors fails
     - passes, errors has 124 faults
   * - decision register opened by every pass of a last slot
     - all seven fail
     - 144 faults
   * - LL read FIFO entries written at every read
     - all seven fail
     - 5,184 faults
   * - core contexts open while the request is high
     - all seven fail
     - 40 faults
   * - core status snapshot opened in reset
     - all seven fail
     - 23 faults
   * - APB response open whenever ``apb_pready`` is high
     - all seven fail
     - 796 faults
   * - staged register written in both contexts
     - all seven fail
     - 12 faults
   * - holding registers opened in APB reset
     - all seven fail
     - 14 faults
   * - holding mask held open
     - all seven fail
     - 846 faults
   * - APB snapshot open while the request is high
     - all seven fail
     - 28 faults

On the RTL as it stands the seven gate runs pass with no fault:

.. list-table::
   :header-rows: 1

   * - run
     - ``core_clk`` edges judged (in reset, in scan)
     - ``apb_clk`` edges judged (in reset)
     - estimate store pulses
   * - ``workload``
     - 11,423 (23, 0)
     - 847 (7)
     - 599
   * - ``errors``
     - 28,157 (149, 0)
     - 2,087 (49)
     - 989
   * - ``reset_alone``
     - 5,674 (59, 0)
     - 421 (19)
     - 173
   * - ``sweep_core``
     - 133,745 (2,813, 0)
     - 9,911 (7)
     - 4,697
   * - ``reset_both``
     - 3,350 (18, 46)
     - 250 (6)
     - 184
   * - ``apb``
     - 7,496 (41, 0)
     - 556 (19)
     - 101
   * - ``sweep_apb``
     - 43,448 (23, 0)
     - 3,220 (139)
     - 1,103

In the workload run the estimate store takes 599 pulses, for 288 writes,
288 reads and 23 reset edges, the REG buffer banks 5,230 and the LL
banks 5,276. ``+gate_report`` lists the pulses of every group.

The wide-memory derivative runs the same check with its own groups
(``make MEMORY=wide gate-check``): the two gates of the estimate store
(1,198 pulses in the workload run, 599 each), the REG buffer's two banks
(5,230), its one LL SRAM (5,207, every write and every read) and the
three slots of the LL word holding register (1,989). A slot is allowed
only at the write of an RE in its place in the word, below RE 53, whose
value a later RE of the same word takes; with the slots loaded at RE 53
as well, the check fails on slot 1. ``make ll-store-unit`` runs the LL
store alone (microarchitecture notes, Wide-memory derivative) with four
planted faults, each of which must fail it by its own signature.

Layout checks
-------------

Sign-off does not measure every target, so short project scripts check
the routed database (``make checks-routed``, run by ``make signoff`` and
CI). Each passes only when it exits 0 with its PASS line last.

.. list-table::
   :header-rows: 1

   * - check
     - holds
   * - ``stage-balance``
     - worst routed path of each stage P1 to T2 within 111 ps of the
       slowest
   * - ``fanout``
     - at most 24 loads on every flop of the precompute and the array,
       through buffers and inverters
   * - ``equiv-chain``
     - RTL to synthesized and synthesized to final netlist, both proved
   * - ``floorplan-check``
     - outline, keep-out, utilization, macros and channels, routing
       layers, scan chains, and every pin on its edge, in its order, at
       its pitch, on a track and fixed
   * - ``spare-check``
     - spares 0.9% to 1.5% of the placed cells, the full mix in every
       cluster, inputs tied, flop clocks on ``core_clk``, outputs open,
       ``dont_touch`` on gates and tie cells only, every row point within
       30 um of a cluster, denser over the metric array and the
       classifier
   * - ``xcheck``
     - no control output unknown after reset, in the four-state simulator
   * - ``gate-check``
     - the clock-gating rule at every checked gate
   * - ``scan-shift``
     - every chain of the final netlist loads, reads back flop by flop
       and unloads as the hand-off's chain view predicts, the view equals
       the netlist trace, and spare flops stay off the chains
   * - ``clock-check``
     - 60 ps of slew at every clock tree pin, func and shift, SS and FF
   * - ``scan-enable-check``
     - every SE pin of a scan flop or clock gate is reached from
       ``scan_en`` through the tree, within its Liberty slew limit
       (320 ps at SS), with shift setup met; the report gives the
       arrival and slew at SS
   * - ``vt-share``
     - at most 32% SLVT cells
   * - ``check-selftests``
     - the floorplan check refuses the floorplan with ``re_data[3]`` and
       ``re_data[4]`` exchanged, the spare check refuses the grid
       stage's database, which holds no spares, and the scan shift
       refuses a chain view with two flops of chain 3 exchanged, one with
       a flop of chain 3 left out, a netlist whose chain 3 skips a flop,
       and the chain view refuses a layout with an open SI pin

The last item runs the bad inputs of the pin order, the spares and the
scan chains on every build.

The scan shift simulates the final netlist from unknown flops. It loads
every chain with a pseudo-random stream for as many cycles as the
longest chain holds flops, reads each flop's ``QN`` through a
hierarchical reference that it generates from the chain view
(``dut.\<instance> .QN``), compares it with the view's prediction, and
then unloads and compares ``scan_out`` with the view's polarities. A pure
shift-through cannot see the order of the flops, and this check can.
A single random load misses an exchange of two flops that hold the same
bit, so the planted exchange takes two flops whose bits differ, and the
comparison of the view with the netlist trace catches any exchange. The other checks were each seen to fail once on a planted
input: the scan shift on a netlist with one flop of chain 3 skipped
(``CHECK_PLANT=3``), the clock check with ideal clocks, the SLVT share
on a DEF with every R cell renamed to SL, the gate check with
``+gate_selftest`` and with the SRAM bank faults above, the four-state
bench on release 1.2's RTL, the equivalence chain on a flop with its scan
enable tied high, and the scan-enable check on a copy of release 1.3's
database with the SE pin of ``u_apb_regs.apb_prdata[0]`` moved to a tie
net (``1 SE pins not reached from scan_en``). Stage balance, fanout and the four-state check failed
on planted inputs when they were written, which their records do not
detail.

Open points
-----------

* The counters are compared at the end of each case only, and not in the
  reset sweeps, where the tracker cannot know which context a CCE used
  before its record arrives.
* After an APB reset in mid-case, ``STATUS`` bits 4:3 (contexts committed
  since APB reset) are no longer compared with the model, which has no
  APB reset.
* Scan is held off (``scan_en`` 0) except in the random start.
* The latency bound is left to the RTL assertion that checks it.
* The clock-gating rule of the specification is not checked by the
  top-level bench. A gate that is clocked more often than the rule allows
  changes no port, and the bench sees only the ports. The gate check
  below covers it outside sign-off, so it cannot count in the mutant draw.
* A core reset that asserts in the last four ``apb_clk`` cycles before
  ``busy`` clears is followed by a new commit, so the bench does not
  tell there whether the commit under way was loaded. The APB unit test
  (``tests/unit/apb``, run by hand and not in CI) covers that span: it
  requires the load for a core reset that asserts while the APB side's
  commit is still under way.
