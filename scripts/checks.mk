# Included at the end of the Makefile, after its own variables.
CHECKS_DIR = $(BUILD_DIR)/checks
CHECK_STAGE ?= place
CHECK_LAYOUT ?= $(BUILD_DIR)/$(CHECK_STAGE)/$(CHECK_STAGE).odb
CHECK_FLOORPLAN ?= $(BUILD_DIR)/floorplan/floorplan.def
CHECK_SPEF ?=
CHECK_SCAN ?= 0
XCHECK_CASE ?= tests/cases/basic_b2_1sym
XCHECK_VARIANTS = pruned_from_reset full_then_pruned
SRAM_MODELS = $(addprefix tb/models/,$(addsuffix .v,$(SRAM_MASTERS)))
XCHECK_FILES = $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.v $(SRAM_MODELS) tests/xcheck/xcheck_tb.sv

.PHONY: checks stage-balance path-survey fanout floorplan-check xcheck

checks: stage-balance fanout floorplan-check xcheck gate-check bench-four-state $(if $(filter wide,$(MEMORY)),ll-store-unit)

# A check passes only when it exits 0 with its PASS line last, so that a
# crash or a report cut short fails as well.
verdict = status=$$?; last=$$(tail -n 1 $(2)); \
	if [ $$status -eq 0 ] && [ "$$last" = "CHECK $(1) PASS" ]; then echo "$$last"; \
	else grep "^CHECK $(1) FAIL" $(2) || echo "CHECK $(1) FAIL: exit $$status without a verdict, see $(2)"; exit 1; fi

stage-balance: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF) \
	$(PNR) $(PNR_OPTIONS) scripts/stage_balance.tcl > $(CHECKS_DIR)/stage_balance.txt 2>&1; \
	$(call verdict,STAGE_BALANCE,$(CHECKS_DIR)/stage_balance.txt)

# The worst path of each stage and path class, with its thresholds, drives
# and clock arrivals. A survey for the run records, not a check.
path-survey: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_LAYOUT) CHECK_SPEF=$(CHECK_SPEF) \
	$(PNR) $(PNR_OPTIONS) scripts/path_survey.tcl > $(CHECKS_DIR)/path_survey.txt 2>&1; \
	$(call verdict,PATH_SURVEY,$(CHECKS_DIR)/path_survey.txt)

# CLOCK SKEW ON THE STAGES' WORST PATHS
# Setup at SS and hold at FF, one session each, on the routed layout with
# its SPEF. The layout is no prerequisite, because make would build a
# missing one. The script refuses it instead.
PATH_SKEW_LAYOUT ?= $(BUILD_DIR)/final/final.odb
PATH_SKEW_SPEF ?= $(BUILD_DIR)/final/$(DESIGN).spef
PATH_SKEW_STAGES ?= scripts/stages.txt
PATH_SKEW_WINDOW ?= 20

.PHONY: path-skew path-skew-selftest

path-skew:
	@mkdir -p $(CHECKS_DIR)
	@failed=""; rm -f $(CHECKS_DIR)/path_skew.txt; \
	for corner in slow fast; do \
	  report=$(CHECKS_DIR)/path_skew_$$corner.txt; \
	  CHECK_DB=$(PATH_SKEW_LAYOUT) CHECK_SPEF=$(PATH_SKEW_SPEF) CHECK_STAGES=$(PATH_SKEW_STAGES) \
	  CHECK_CORNER=$$corner CHECK_WINDOW=$(PATH_SKEW_WINDOW) CHECK_ROWS=$(CHECKS_DIR)/path_skew_$$corner.tsv \
	  $(PNR) $(PNR_OPTIONS) scripts/path_skew.tcl > $$report 2>&1; \
	  status=$$?; \
	  cat $$report >> $(CHECKS_DIR)/path_skew.txt; echo >> $(CHECKS_DIR)/path_skew.txt; \
	  if [ $$status -ne 0 ] || [ "$$(tail -n 1 $$report)" != "PATH SKEW PASS" ]; then \
	    reason=$$(grep -m 1 "^PATH SKEW FAIL" $$report | sed 's/^PATH SKEW FAIL: //'); \
	    failed="$$failed $$corner: $${reason:-exit $$status without a verdict};"; \
	  fi; \
	done; \
	if [ -z "$$failed" ]; then echo "PATH SKEW PASS" | tee -a $(CHECKS_DIR)/path_skew.txt; \
	else echo "PATH SKEW FAIL:$${failed%;}, see $(CHECKS_DIR)/path_skew.txt" | tee -a $(CHECKS_DIR)/path_skew.txt; exit 1; fi

# The survey must refuse a stage that names no register, a stage whose
# registers have no timed path (the spare flops), a missing SPEF, and a
# report of a form it does not read (the bounded APB crossing into the
# configuration copy, which has no clock paths).
PATH_SKEW_SELFTEST = $(CHECKS_DIR)/selftest/path_skew

path-skew-selftest:
	@rm -rf $(PATH_SKEW_SELFTEST) && mkdir -p $(PATH_SKEW_SELFTEST)
	@cp $(PATH_SKEW_STAGES) $(PATH_SKEW_SELFTEST)/no_register.txt
	@echo "P6 u_precompute.no_such_register*" >> $(PATH_SKEW_SELFTEST)/no_register.txt
	@cp $(PATH_SKEW_STAGES) $(PATH_SKEW_SELFTEST)/no_path.txt
	@echo "P6 spare_*" >> $(PATH_SKEW_SELFTEST)/no_path.txt
	@echo "P6 u_cfg_sync.ctx_q*" > $(PATH_SKEW_SELFTEST)/crossing.txt
	@failed=0; \
	for case in "no_register|stage P6 matches no register|PATH_SKEW_STAGES=$(PATH_SKEW_SELFTEST)/no_register.txt" \
	    "no_path|stage P6 has no setup path|PATH_SKEW_STAGES=$(PATH_SKEW_SELFTEST)/no_path.txt" \
	    "missing_spef|CHECK_SPEF: cannot read|PATH_SKEW_SPEF=$(PATH_SKEW_SELFTEST)/missing.spef" \
	    "crossing|report line [0-9]* not understood|PATH_SKEW_STAGES=$(PATH_SKEW_SELFTEST)/crossing.txt PATH_SKEW_WINDOW=1000"; do \
	  name=$${case%%|*}; rest=$${case#*|}; expected=$${rest%%|*}; settings=$${rest#*|}; \
	  folder=$(PATH_SKEW_SELFTEST)/$$name; \
	  if $(MAKE) --no-print-directory path-skew CHECKS_DIR=$$folder $$settings > $$folder.log 2>&1; then \
	    echo "path skew passed $$name"; failed=1; \
	  elif grep -q "^PATH SKEW FAIL: slow: $$expected" $$folder/path_skew.txt; then \
	    echo "path skew refuses $$name: $$(tail -n 1 $$folder/path_skew.txt)"; \
	  else echo "path skew failed $$name for another reason, see $$folder/path_skew.txt"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CHECK PATH_SKEW_SELFTEST PASS"; else echo "CHECK PATH_SKEW_SELFTEST FAIL"; exit 1; fi

fanout: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_LAYOUT) \
	$(PNR) $(PNR_OPTIONS) scripts/fanout_check.tcl > $(CHECKS_DIR)/fanout.txt 2>&1; \
	$(call verdict,FANOUT,$(CHECKS_DIR)/fanout.txt)

floorplan-check: $(CHECK_LAYOUT) $(CHECK_FLOORPLAN)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_LAYOUT) CHECK_FLOORPLAN_DB=$(CHECK_FLOORPLAN) CHECK_SCAN=$(CHECK_SCAN) \
	$(PNR) $(PNR_OPTIONS) scripts/floorplan_check.tcl > $(CHECKS_DIR)/floorplan.txt 2>&1; \
	$(call verdict,FLOORPLAN,$(CHECKS_DIR)/floorplan.txt)

# The bench prints XCHECK PASS last, and the simulator exits 1 on any
# failed assertion of the RTL as well.
xcheck:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for variant in $(XCHECK_VARIANTS); do \
	  report=$(CHECKS_DIR)/xcheck_$$variant.txt; \
	  $(SIM) $(SIM_OPTIONS) $(SIM_DEFINES) $(XCHECK_FILES) --top xcheck_tb +variant=$$variant +case=$(XCHECK_CASE) > $$report 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$report | grep -q "^XCHECK PASS"; then \
	    echo "xcheck $$variant: pass"; \
	  else \
	    echo "xcheck $$variant: exit $$status, $$(grep -c -E 'ERROR|XCHECK FAIL' $$report) errors, see $$report"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CHECK XCHECK PASS"; else echo "CHECK XCHECK FAIL: see $(CHECKS_DIR)/xcheck_*.txt"; exit 1; fi

# CLOCK GATES
# reset_both raises scan_en at random in its start, apb has refused writes
# and sweep_apb resets the APB side at every phase.
GATE_TESTS = workload errors reset_alone sweep_core reset_both apb sweep_apb
GATE_BENCH ?= tb/odawara_pdcch_tb.sv
GATE_PLUSARGS ?=
GATE_FILES = $(RTL_FILES) tb/models/ICGx1_ASAP7_75t_L.v $(SRAM_MODELS) \
	$(GATE_BENCH) tests/gating/pdcch_gate_tb.sv

.PHONY: gate-check

# The bench prints GATES PASS last with +gate_report, and the simulator
# exits 1 on any $error of the bench or the RTL.
gate-check:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	for test in $(GATE_TESTS); do \
	  report=$(CHECKS_DIR)/gates_$$test.txt; \
	  $(SIM) $(SIM_OPTIONS) $(BENCH_SIM_OPTIONS) $(SIM_DEFINES) $(GATE_FILES) --top pdcch_gate_tb +test=$$test +gate_report $(GATE_PLUSARGS) +period_ns=$$(jq -er '.clocks[0].period_ns' $(DESIGN_FILE)) > $$report 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && tail -n 1 $$report | grep -q "^GATES PASS"; then \
	    echo "gate-check $$test: pass"; \
	  else \
	    echo "gate-check $$test: exit $$status, see $$report"; \
	    failed=1; \
	  fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CHECK GATES PASS"; else echo "CHECK GATES FAIL: see $(CHECKS_DIR)/gates_*.txt"; exit 1; fi

# FOUR-STATE BENCH
# Every bench run of the grade's design file, as sign-off runs it from the project root
# with the first clock's period last, but in four states from an unknown
# start. BENCH_RTL_FILES may name another release's RTL, with
# BENCH_FOUR_STATE_DIR for its logs.
BENCH_RTL_FILES ?= $(RTL_FILES)
BENCH_FOUR_STATE_DIR ?= $(BUILD_DIR)/bench_four_state
BENCH_MODELS = tb/models/ICGx1_ASAP7_75t_L.v $(SRAM_MODELS)
BENCH_RUN_SECONDS ?= 600

.PHONY: bench-four-state

bench-four-state:
	@rm -rf $(BENCH_FOUR_STATE_DIR) && mkdir -p $(BENCH_FOUR_STATE_DIR)
	@jq -r '.bench.plusargs[]' $(DESIGN_FILE) > $(BENCH_FOUR_STATE_DIR)/plusargs.txt && \
	period=$$(jq -er '.clocks[0].period_ns' $(DESIGN_FILE)) && \
	top=$$(jq -er '.bench.top' $(DESIGN_FILE)) && \
	bench=$$(jq -er '.bench.files | join(" ")' $(DESIGN_FILE)) && \
	test -s $(BENCH_FOUR_STATE_DIR)/plusargs.txt || \
	  { echo "CHECK BENCH_FOUR_STATE FAIL: no bench runs or clock in $(DESIGN_FILE)"; exit 1; }; \
	failed=0; runs=0; \
	while read -r args; do \
	  name=$$(echo "$$args" | sed -e 's/^+//' -e 's/ +/,/g'); \
	  log=$(BENCH_FOUR_STATE_DIR)/$$name.log; \
	  start=$$(date +%s); \
	  timeout $(BENCH_RUN_SECONDS) $(SIM) $(SIM_OPTIONS) $(BENCH_SIM_OPTIONS) $(SIM_DEFINES) $(BENCH_RTL_FILES) $(BENCH_MODELS) $$bench \
	    --top $$top $$args +period_ns=$$period < /dev/null > $$log 2>&1; \
	  status=$$?; runs=$$((runs + 1)); seconds=$$(( $$(date +%s) - start )); \
	  last=$$(tail -n 1 $$log 2>/dev/null); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    echo "bench-four-state $$name: pass, $$seconds s"; \
	  else \
	    echo "bench-four-state $$name: exit $$status, last line '$$last', see $$log"; \
	    grep -m 1 -A 1 -E "^ERROR|BENCH FAIL" $$log; \
	    failed=1; \
	  fi; \
	done < $(BENCH_FOUR_STATE_DIR)/plusargs.txt; \
	expected=$$(grep -c . $(BENCH_FOUR_STATE_DIR)/plusargs.txt); \
	if [ $$failed -eq 0 ] && [ $$runs -eq $$expected ]; then \
	  echo "CHECK BENCH_FOUR_STATE PASS: $$runs of $$expected runs"; \
	else echo "CHECK BENCH_FOUR_STATE FAIL: see $(BENCH_FOUR_STATE_DIR)/*.log"; exit 1; fi

# SPARE CELLS
.PHONY: spare-check

spare-check: $(CHECK_LAYOUT)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(CHECK_LAYOUT) \
	$(PNR) $(PNR_OPTIONS) scripts/spare_check.tcl > $(CHECKS_DIR)/spares.txt 2>&1; \
	$(call verdict,SPARES,$(CHECKS_DIR)/spares.txt)

# BAD INPUTS
# Each check must refuse a database that breaks its rule: the floorplan
# with two bits of re_data exchanged, the grid stage, which holds no spare
# cells yet, and the final layout with a spare gate wired into logic whose
# output drives nothing.
.PHONY: check-selftests

# The other footprint's start target is a bad input for this one.
OTHER_START = $(START_UTILIZATION.$(firstword $(filter-out $(FOOTPRINT),$(FOOTPRINTS))))

# Floorplan trials of the wide-memory derivative: a name, the SRAM moved,
# the move (dy=UM, or at=X,Y in um for the lower-left corner) and the
# failure that the check must give among any others.
MACRO_SELFTESTS = partner_off_end:u_dmrs_estimator.u_store_high.u_ram:dy=-4.32:not.aligned.back.to.back \
	near_west_pins:u_dmrs_estimator.u_store_low.u_ram:at=12.0,62.88:within.28.0.um.of.the.west.pin.span \
	shared_column:u_classifier.u_ll_store.u_ll.u_ram:at=40.552,2.16:share.a.column

check-selftests: $(BUILD_DIR)/floorplan/floorplan.odb $(BUILD_DIR)/pdn/pdn.odb $(BUILD_DIR)/final/final.odb
	@mkdir -p $(CHECKS_DIR)/selftest
	@CHECK_DB=$(BUILD_DIR)/floorplan/floorplan.odb SHUFFLED_DB=$(CHECKS_DIR)/selftest/shuffled.odb \
	$(PNR) $(PNR_OPTIONS) tests/floorplan/shuffle_pins.tcl > $(CHECKS_DIR)/selftest/shuffle.log 2>&1 \
	  || (echo "shuffled database not written, see $(CHECKS_DIR)/selftest/shuffle.log"; exit 1)
	@failed=0; \
	if $(MAKE) --no-print-directory floorplan-check CHECK_LAYOUT=$(CHECKS_DIR)/selftest/shuffled.odb \
	    CHECKS_DIR=$(CHECKS_DIR)/selftest > /dev/null 2>&1; then \
	  echo "floorplan check passed shuffled pins"; failed=1; \
	elif grep -q "^CHECK FLOORPLAN FAIL: west pins out of order" $(CHECKS_DIR)/selftest/floorplan.txt; then \
	  echo "floorplan check refuses shuffled pins: $$(grep '^CHECK FLOORPLAN FAIL' $(CHECKS_DIR)/selftest/floorplan.txt)"; \
	else echo "floorplan check failed shuffled pins for another reason, see $(CHECKS_DIR)/selftest/floorplan.txt"; failed=1; fi; \
	if $(MAKE) --no-print-directory floorplan-check START_UTILIZATION_PCT=$(OTHER_START) \
	    CHECK_LAYOUT=$(BUILD_DIR)/floorplan/floorplan.odb CHECKS_DIR=$(CHECKS_DIR)/selftest/start > /dev/null 2>&1; then \
	  echo "floorplan check passed a start target of $(OTHER_START)%"; failed=1; \
	elif grep -q "^CHECK FLOORPLAN FAIL: .*start utilization [0-9.]*% is outside $(OTHER_START)% +- 1" $(CHECKS_DIR)/selftest/start/floorplan.txt; then \
	  echo "floorplan check refuses the other footprint's start target: $$(grep '^CHECK FLOORPLAN FAIL' $(CHECKS_DIR)/selftest/start/floorplan.txt)"; \
	else echo "floorplan check failed the start target for another reason, see $(CHECKS_DIR)/selftest/start/floorplan.txt"; failed=1; fi; \
	if $(MAKE) --no-print-directory spare-check CHECK_LAYOUT=$(BUILD_DIR)/pdn/pdn.odb \
	    CHECKS_DIR=$(CHECKS_DIR)/selftest > /dev/null 2>&1; then \
	  echo "spare check passed a database without spares"; failed=1; \
	elif grep -q "^CHECK SPARES FAIL: no spare cells" $(CHECKS_DIR)/selftest/spares.txt; then \
	  echo "spare check refuses a database without spares: $$(grep '^CHECK SPARES FAIL' $(CHECKS_DIR)/selftest/spares.txt)"; \
	else echo "spare check failed for another reason, see $(CHECKS_DIR)/selftest/spares.txt"; failed=1; fi; \
	CHECK_DB=$(BUILD_DIR)/final/final.odb SPARES_DB=$(CHECKS_DIR)/selftest/open_output.odb SPARES_BAD=open_output \
	$(PNR) $(PNR_OPTIONS) tests/spares/use_spares.tcl > $(CHECKS_DIR)/selftest/use_spares.log 2>&1 \
	  || { echo "spare edit not written, see $(CHECKS_DIR)/selftest/use_spares.log"; failed=1; }; \
	if $(MAKE) --no-print-directory spare-check CHECK_LAYOUT=$(CHECKS_DIR)/selftest/open_output.odb \
	    CHECKS_DIR=$(CHECKS_DIR)/selftest > /dev/null 2>&1; then \
	  echo "spare check passed a used spare whose output drives nothing"; failed=1; \
	elif grep -q "^CHECK SPARES FAIL: used spares wired wrongly: .* drives nothing" $(CHECKS_DIR)/selftest/spares.txt; then \
	  echo "spare check refuses a used spare that drives nothing: $$(grep '^CHECK SPARES FAIL' $(CHECKS_DIR)/selftest/spares.txt)"; \
	else echo "spare check failed the open output for another reason, see $(CHECKS_DIR)/selftest/spares.txt"; failed=1; fi; \
	if [ "$(MEMORY)" = wide ]; then \
	  for trial in $(MACRO_SELFTESTS); do \
	    name=$${trial%%:*}; rest=$${trial#*:}; macro=$${rest%%:*}; rest=$${rest#*:}; move=$${rest%%:*}; expected=$${rest#*:}; \
	    case $$move in \
	      dy=*) move_env="SHIFTED_DY=$${move#dy=}";; \
	      *) move_env="SHIFTED_AT=$$(echo $${move#at=} | tr , ' ')";; \
	    esac; \
	    env CHECK_DB=$(BUILD_DIR)/floorplan/floorplan.odb SHIFTED_DB=$(CHECKS_DIR)/selftest/$$name.odb \
	      SHIFTED_MACRO=$$macro "$$move_env" \
	      $(PNR) $(PNR_OPTIONS) tests/floorplan/shift_macro.tcl > $(CHECKS_DIR)/selftest/$$name.log 2>&1 \
	      || { echo "$$name database not written, see $(CHECKS_DIR)/selftest/$$name.log"; failed=1; continue; }; \
	    if $(MAKE) --no-print-directory floorplan-check CHECK_LAYOUT=$(CHECKS_DIR)/selftest/$$name.odb \
	        CHECKS_DIR=$(CHECKS_DIR)/selftest/$$name > /dev/null 2>&1; then \
	      echo "floorplan check passed $$name"; failed=1; \
	    elif grep -q "^CHECK FLOORPLAN FAIL: .*$$expected" $(CHECKS_DIR)/selftest/$$name/floorplan.txt; then \
	      echo "floorplan check refuses $$name: $$(grep -o "$$expected" $(CHECKS_DIR)/selftest/$$name/floorplan.txt | head -n 1)"; \
	    else echo "floorplan check failed $$name for another reason, see $(CHECKS_DIR)/selftest/$$name/floorplan.txt"; failed=1; fi; \
	  done; \
	fi; \
	$(MAKE) --no-print-directory scan-shift-selftests || failed=1; \
	if [ $$failed -eq 0 ]; then echo "CHECK SELFTESTS PASS"; else echo "CHECK SELFTESTS FAIL"; exit 1; fi

# SCAN SHIFT FAULTS
# The shift simulation must refuse two flops of chain 3 exchanged in the
# chain view and one flop left out of it, and the netlist whose chain 3
# skips a flop. Each is told apart by the line that the bench prints. The
# chain view must refuse a layout whose chain 3 has an open SI pin, and
# write no file. That copy of the layout is deleted after the trial.
.PHONY: scan-shift-selftests

scan_selftest = $(MAKE) --no-print-directory scan-shift $(2) CHECKS_DIR=$(CHECKS_DIR)/selftest/scan_$(1) > /dev/null 2>&1; \
	status=$$?; report=$(CHECKS_DIR)/selftest/scan_$(1)/scan_shift.txt; \
	if [ $$status -eq 0 ]; then echo "scan shift passed $(1)"; failed=1; \
	elif grep -q "$(3)" $$report; then echo "scan shift refuses $(1): $$(grep -m 1 "$(3)" $$report)"; \
	else echo "scan shift failed $(1) for another reason, see $$report"; failed=1; fi

scan-shift-selftests:
	@failed=0; \
	$(call scan_selftest,view_swap,CHECK_PLANT_VIEW=swap:3,^mismatch chain 3: 2 flops hold other than predicted); \
	$(call scan_selftest,view_omit,CHECK_PLANT_VIEW=omit:3,^mismatch chain 3: first known bit at cycle [0-9]*. the view gives [0-9]* flops); \
	$(call scan_selftest,netlist_skip,CHECK_PLANT=3,^mismatch chain 3: first known bit at cycle [0-9]*. the view gives [0-9]* flops); \
	trial=$(CHECKS_DIR)/selftest/scan_open_input; mkdir -p $$trial; rm -f $$trial/scan_chains.txt; \
	if ! CHECK_DB=$(ROUTED_DB) OPEN_SCAN_DB=$$trial/open.odb \
	    $(PNR) $(PNR_OPTIONS) tests/scan/open_scan_input.tcl > $$trial/open.log 2>&1; then \
	  echo "open scan input not written, see $$trial/open.log"; failed=1; \
	elif SCAN_CHAINS_DB=$$trial/open.odb SCAN_CHAINS_FILE=$$trial/scan_chains.txt \
	    $(PNR) $(PNR_OPTIONS) flow/scan_chains.tcl > $$trial/scan_chains.log 2>&1; then \
	  echo "chain view passed an open scan input"; failed=1; \
	elif grep -q "chain 3 after [0-9]* flops: 0 scan sinks" $$trial/scan_chains.log && [ ! -e $$trial/scan_chains.txt ]; then \
	  echo "chain view refuses an open scan input: $$(grep -o "chain 3 after [0-9]* flops: 0 scan sinks.*" $$trial/scan_chains.log)"; \
	else echo "chain view failed the open scan input for another reason, see $$trial/scan_chains.log"; failed=1; fi; \
	rm -f $$trial/open.odb; \
	test $$failed -eq 0

# SWAP MARGINS
# The flow's timing of the final layout against a sign-off run's, end by
# end, in the four ways of scripts/swap_margin.tcl. Sign-off's own timer
# cannot read the flow's database, so that way reads the DEF in OpenROAD.
MARGIN_RUN ?= $(BUILD_DIR)/signoff/full
MARGIN_DIR ?= $(BUILD_DIR)/margins

.PHONY: swap-margin

swap-margin:
	@rm -rf $(MARGIN_DIR) && mkdir -p $(MARGIN_DIR)/tables $(MARGIN_DIR)/logs
	@failed=""; \
	for config in flow corner signoff_spef signoff_timer; do \
	  for corner in SS FF; do \
	    if [ $$config = flow ] && [ $$corner = FF ]; then continue; fi; \
	    tool="$(PNR) $(PNR_OPTIONS)"; [ $$config = signoff_timer ] && tool="$(OPENROAD) -no_splash -exit"; \
	    MARGIN_CONFIG=$$config MARGIN_CORNER=$$corner MARGIN_OUT=$(MARGIN_DIR)/tables SIGNOFF_RUN=$(MARGIN_RUN) \
	    $$tool scripts/swap_margin.tcl > $(MARGIN_DIR)/logs/$${config}_$$corner.log 2>&1 || failed="$$failed $$config/$$corner"; \
	  done; \
	done; \
	if [ -n "$$failed" ]; then echo "swap-margin: failed:$$failed, see $(MARGIN_DIR)/logs"; exit 1; fi; \
	python3 scripts/swap_margin.py $(MARGIN_DIR)/tables $(MARGIN_RUN) | tee $(MARGIN_DIR)/margin.txt

# LL STORE UNIT BENCH
# The wide-memory LL store alone: words completed by the holding register
# across aborted CCEs, core resets, scan and new places in mid-word, and
# reads waiting on writes. Each planted fault must fail the bench with its
# own signature: a wrong word read, or the RTL assertion it breaks.
LL_STORE_FILES = rtl/pdcch_pkg.sv rtl/pdcch_clock_gate.sv rtl/wide/pdcch_ll_store.sv rtl/wide/pdcch_sram_256x256.sv \
	tb/models/fakeram7_256x256.v tb/models/ICGx1_ASAP7_75t_L.v tests/unit/ll_store/pdcch_ll_store_tb.sv
LL_STORE_FAULTS = hold_open:BENCH.FAIL no_hold:BENCH.FAIL skip:a_word_order read_busy:a_read_free

.PHONY: ll-store-unit

ll-store-unit:
	@mkdir -p $(CHECKS_DIR)
	@failed=0; \
	$(SIM) $(SIM_OPTIONS) $(BENCH_SIM_OPTIONS) $(LL_STORE_FILES) --top pdcch_ll_store_tb > $(CHECKS_DIR)/ll_store.txt 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && [ "$$(tail -n 1 $(CHECKS_DIR)/ll_store.txt)" = "BENCH PASS" ]; then \
	  grep "^bench:" $(CHECKS_DIR)/ll_store.txt; \
	else echo "ll-store-unit: exit $$status, see $(CHECKS_DIR)/ll_store.txt"; failed=1; fi; \
	for entry in $(LL_STORE_FAULTS); do \
	  fault=$${entry%%:*}; signature=$${entry#*:}; \
	  report=$(CHECKS_DIR)/ll_store_$$fault.txt; \
	  $(SIM) $(SIM_OPTIONS) $(BENCH_SIM_OPTIONS) $(LL_STORE_FILES) --top pdcch_ll_store_tb +plant=$$fault > $$report 2>&1; \
	  status=$$?; \
	  if [ $$status -ne 0 ] && grep -q "$$signature" $$report; then \
	    echo "ll-store-unit $$fault: fails as it must, $$(grep -m 1 "$$signature" $$report | cut -c1-120)"; \
	  else echo "ll-store-unit $$fault: the planted fault passed or failed otherwise (exit $$status), see $$report"; failed=1; fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "CHECK LL_STORE PASS"; else echo "CHECK LL_STORE FAIL"; exit 1; fi
