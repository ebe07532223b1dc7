# Included by the Makefile after scripts/checks.mk and flow/backend.mk.
# The routed checks read the hand-off files of ROUTED_DIR, so that they can
# run on a copy of the layout as well (make checks-routed ROUTED_DIR=...).
ROUTED_DIR ?= $(BUILD_DIR)/final
ROUTED_DB ?= $(firstword $(wildcard $(ROUTED_DIR)/final.odb $(ROUTED_DIR)/$(DESIGN).odb) $(ROUTED_DIR)/final.odb)
ROUTED_SPEF ?= $(ROUTED_DIR)/$(DESIGN).spef
ROUTED_NETLIST ?= $(ROUTED_DIR)/$(DESIGN).v
ROUTED_CHECKS_DIR ?= $(BUILD_DIR)/checks/routed
SCAN_CHAIN_LIST ?= $(BUILD_DIR)/place/chains.txt
CLOCK_CORNERS := slow fast
CLOCK_MODES := func shift
FINAL_LAYOUT := $(BUILD_DIR)/final/final.odb $(BUILD_DIR)/final/$(DESIGN).gds
SIGNOFF_FLAGS ?=

ROUTED_MAKE = $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST))
ROUTED_CHECKS := stage-balance fanout equiv-chain floorplan-check spare-check xcheck gate-check scan-shift clock-check scan-enable-check vt-share check-selftests $(if $(filter wide,$(MEMORY)),ll-store-unit)

.PHONY: signoff checks-routed equiv-chain scan-shift clock-check scan-enable-check vt-share

# SIGN-OFF
# The configuration judges the final layout, and the routed checks run on
# it even when sign-off fails. The summary repeats the command's own
# verdict line, since SIGNOFF OPEN exits 0 as well and is not signed off.
SIGNOFF_OUT := $(BUILD_DIR)/signoff/full

signoff: $(FINAL_LAYOUT)
	@status=0; mkdir -p $(BUILD_DIR)/signoff; rm -f $(BUILD_DIR)/signoff/verdicts.txt; \
	signoff run $(SIGNOFF_CONFIG) $(SIGNOFF_FLAGS) --out $(SIGNOFF_OUT) > $(SIGNOFF_OUT).log 2>&1; \
	command_status=$$?; \
	cat $(SIGNOFF_OUT).log; \
	verdict=$$(grep -E '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' $(SIGNOFF_OUT).log | tail -n 1); \
	if [ -z "$$verdict" ]; then verdict="no verdict line"; fi; \
	if [ $$command_status -ne 0 ] || [ "$${verdict%% *}" != SIGNOFF ]; then status=1; fi; \
	$(ROUTED_MAKE) checks-routed ROUTED_DIR=$(BUILD_DIR)/final && checks=pass || { checks=FAIL; status=1; }; \
	echo "$(SIGNOFF_CONFIG): $$verdict (exit $$command_status), routed checks $$checks, see $(SIGNOFF_OUT)" \
	  > $(BUILD_DIR)/signoff/verdicts.txt; \
	echo "sign-off command:"; \
	cat $(BUILD_DIR)/signoff/verdicts.txt; \
	grep -q "SIGNOFF PASS" $(BUILD_DIR)/signoff/verdicts.txt || echo "not signed off: only SIGNOFF PASS is"; \
	exit $$status

# ROUTED CHECKS
# A check that fails while signoff/pending lists it under its own name is
# counted as open, not failed.
checks-routed:
	@mkdir -p $(ROUTED_CHECKS_DIR)
	@rm -f $(ROUTED_CHECKS_DIR)/summary.txt
	@passed=0; failed=0; listed=0; \
	for check in $(ROUTED_CHECKS); do \
	  $(ROUTED_MAKE) $$check CHECKS_DIR=$(ROUTED_CHECKS_DIR) CHECK_LAYOUT=$(ROUTED_DB) \
	    CHECK_SPEF=$(ROUTED_SPEF) CHECK_SCAN=1 > $(ROUTED_CHECKS_DIR)/$$check.log 2>&1; \
	  if [ $$? -eq 0 ]; then passed=$$((passed + 1)); result=pass; \
	  elif grep -q "^$$check " signoff/pending 2>/dev/null; then listed=$$((listed + 1)); result=OPEN; \
	  else failed=$$((failed + 1)); result=FAIL; fi; \
	  printf "%-16s %-4s %s\n" $$check $$result "$$(grep '^CHECK ' $(ROUTED_CHECKS_DIR)/$$check.log | tail -n 1)" \
	    >> $(ROUTED_CHECKS_DIR)/summary.txt; \
	done; \
	echo "routed checks on $(ROUTED_DB)"; \
	cat $(ROUTED_CHECKS_DIR)/summary.txt; \
	echo "$$listed failed checks are listed in signoff/pending"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# EQUIVALENCE
# The chain from the RTL to the final netlist: the RTL against the
# synthesized netlist, and that against the final one with its copies.
equiv-chain:
	@mkdir -p $(CHECKS_DIR)
	@$(MAKE) --no-print-directory equiv-synth equiv > $(CHECKS_DIR)/equiv.txt 2>&1; \
	if [ $$? -eq 0 ]; then grep -h Verdict $(EQUIV_SYNTH_DIR)/run.log $(EQUIV_DIR)/run.log; echo "CHECK EQUIV PASS"; \
	else echo "CHECK EQUIV FAIL: see $(CHECKS_DIR)/equiv.txt"; exit 1; fi

# SCAN SHIFT
# The netlist runs in the simulator from unknown flops with the kit's cell
# models, written again for every threshold under the build folder. The
# chain view is traced on the same layout by the hand-off's script, unless
# SCAN_CHAIN_VIEW names one, and the simulation loads every chain, reads
# back each flop and unloads it as the view predicts. CHECK_PLANT and
# CHECK_PLANT_VIEW plant a fault in the netlist or in the view.
SCAN_CHAIN_VIEW ?=
SCAN_VIEW_FILE = $(or $(SCAN_CHAIN_VIEW),$(CHECKS_DIR)/scan_chains.txt)
CHECK_PLANT ?=
CHECK_PLANT_VIEW ?=

scan-shift: $(ROUTED_NETLIST)
	@mkdir -p $(CHECKS_DIR)
	@if [ -z "$(SCAN_CHAIN_VIEW)" ]; then \
	  rm -f $(SCAN_VIEW_FILE); \
	  SCAN_CHAINS_DB=$(ROUTED_DB) SCAN_CHAINS_FILE=$(SCAN_VIEW_FILE) \
	  $(PNR) $(PNR_OPTIONS) flow/scan_chains.tcl > $(CHECKS_DIR)/scan_chains.log 2>&1 \
	  || { rm -f $(SCAN_VIEW_FILE); echo "CHECK SCAN_SHIFT FAIL: no chain view of $(ROUTED_DB), see $(CHECKS_DIR)/scan_chains.log"; exit 1; }; \
	fi
	@CHECK_NETLIST=$(ROUTED_NETLIST) CHECK_WORK=$(CHECKS_DIR)/scan_shift CHECK_CHAIN_LIST=$(SCAN_CHAIN_LIST) \
	CHECK_CHAIN_VIEW=$(SCAN_VIEW_FILE) CHECK_PLANT=$(CHECK_PLANT) CHECK_PLANT_VIEW=$(CHECK_PLANT_VIEW) \
	CHECK_SIM="$(SIM) $(SIM_OPTIONS) $(SCAN_SIM_OPTIONS)" \
	python3 scripts/scan_shift.py > $(CHECKS_DIR)/scan_shift.txt 2>&1; \
	$(call verdict,SCAN_SHIFT,$(CHECKS_DIR)/scan_shift.txt)

# CLOCK TREE
# One session for each corner and mode, and the check fails if any does.
clock-check: $(ROUTED_DB) $(ROUTED_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@failed=""; \
	for mode in $(CLOCK_MODES); do \
	  for corner in $(CLOCK_CORNERS); do \
	    report=$(CHECKS_DIR)/clock_$${mode}_$$corner.txt; \
	    CHECK_DB=$(ROUTED_DB) CHECK_SPEF=$(ROUTED_SPEF) CHECK_CORNER=$$corner CHECK_SDC=constraints/$$mode.sdc \
	    $(PNR) $(PNR_OPTIONS) scripts/clock_check.tcl > $$report 2>&1; \
	    printf "%s %s: " $$mode $$corner; \
	    ( $(call verdict,CLOCK,$$report) ) || failed="$$failed $$mode/$$corner"; \
	  done; \
	done; \
	if [ -z "$$failed" ]; then echo "CHECK CLOCK PASS"; else echo "CHECK CLOCK FAIL:$$failed, see $(CHECKS_DIR)/clock_*.txt"; exit 1; fi

# SCAN ENABLE TREE
# CHECK_DB and CHECK_SPEF take another layout than the routed one.
SCAN_ENABLE_DB = $(or $(CHECK_DB),$(ROUTED_DB))
SCAN_ENABLE_SPEF = $(or $(CHECK_SPEF),$(ROUTED_SPEF))

scan-enable-check: $(SCAN_ENABLE_DB) $(SCAN_ENABLE_SPEF)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(SCAN_ENABLE_DB) CHECK_SPEF=$(SCAN_ENABLE_SPEF) CHECK_SDC=constraints/shift.sdc \
	$(PNR) $(PNR_OPTIONS) scripts/scan_enable_check.tcl > $(CHECKS_DIR)/scan_enable.txt 2>&1; \
	$(call verdict,SCAN_ENABLE,$(CHECKS_DIR)/scan_enable.txt)

# THRESHOLD SHARE
vt-share: $(ROUTED_DB)
	@mkdir -p $(CHECKS_DIR)
	@CHECK_DB=$(ROUTED_DB) \
	$(PNR) $(PNR_OPTIONS) scripts/vt_share.tcl > $(CHECKS_DIR)/vt_share.txt 2>&1; \
	$(call verdict,VT_SHARE,$(CHECKS_DIR)/vt_share.txt)
