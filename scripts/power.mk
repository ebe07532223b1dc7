# POWER BREAKDOWN
# Sign-off's power run split by unit, cell class and threshold voltage,
# with the leakage of the same layout at the slow corner. Both steps read
# the run's activity, so that state-dependent leakage is weighted alike.
POWER_RUN ?= $(BUILD_DIR)/signoff/full
POWER_NETLIST ?= $(BUILD_DIR)/final/$(DESIGN).v
POWER_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
POWER_DIR ?= $(BUILD_DIR)/power
POWER_LIMITS ?= signoff/$(DESIGN)$(CONFIG_SUFFIX).limits.toml
POWER_LEF_DIR ?= $(FLOW_HOME)/platforms/asap7/lef
POWER_LEFS ?= $(foreach threshold,L R SL,$(POWER_LEF_DIR)/asap7sc7p5t_28_$(threshold)_1x_220121a.lef) \
	$(addprefix $(POWER_LEF_DIR)/,$(addsuffix .lef,$(SRAM_MASTERS)))
POWER_INPUTS = $(POWER_RUN)/report.json $(POWER_RUN)/power/instances.tsv $(POWER_RUN)/activity/activity.tcl \
	$(POWER_NETLIST) $(POWER_DEF) $(POWER_LIMITS) $(POWER_LEFS)
POWER_BREAKDOWN = python3 scripts/power_breakdown.py --netlist $(POWER_NETLIST) $(addprefix --lef ,$(POWER_LEFS)) \
	--limits $(POWER_LIMITS)

.PHONY: power-breakdown power-selftest

power-breakdown:
	@for input in $(POWER_INPUTS); do \
	  test -f $$input || { echo "POWER BREAKDOWN FAIL: no $$input"; exit 1; }; \
	done
	@mkdir -p $(POWER_DIR)
	@rm -f $(POWER_DIR)/leakage_ss.txt $(POWER_DIR)/breakdown.rst
	@CHECK_DB=$(POWER_DEF) LEAKAGE_ACTIVITY=$(POWER_RUN)/activity/activity.tcl LEAKAGE_REPORT=$(POWER_DIR)/leakage_ss.txt \
	$(OPENROAD) -no_init -no_splash -threads 4 -exit scripts/leakage_ss.tcl > $(POWER_DIR)/leakage_ss.log 2>&1; \
	status=$$?; grep "^LEAKAGE" $(POWER_DIR)/leakage_ss.log; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(POWER_DIR)/leakage_ss.log | grep -q "^LEAKAGE PASS"; then \
	  echo "POWER BREAKDOWN FAIL: leakage at SS (exit $$status), see $(POWER_DIR)/leakage_ss.log"; exit 1; \
	fi
	@$(POWER_BREAKDOWN) --run $(POWER_RUN) --leakage $(POWER_DIR)/leakage_ss.txt --out $(POWER_DIR)/breakdown.rst

# SELF-TEST
# The breakdown must refuse a power table cut short in a line and a report
# whose total is 0.02 mW off the instances.
POWER_SELFTEST = $(POWER_DIR)/selftest

power-selftest:
	@rm -rf $(POWER_SELFTEST) && mkdir -p $(POWER_SELFTEST)/cut/power $(POWER_SELFTEST)/off/power
	@cp $(POWER_RUN)/report.json $(POWER_SELFTEST)/cut/
	@lines=$$(wc -l < $(POWER_RUN)/power/instances.tsv); \
	head -n $$((lines / 2)) $(POWER_RUN)/power/instances.tsv > $(POWER_SELFTEST)/cut/power/instances.tsv; \
	sed -n "$$((lines / 2 + 1))p" $(POWER_RUN)/power/instances.tsv | cut -f 1-3 >> $(POWER_SELFTEST)/cut/power/instances.tsv
	@cp $(POWER_RUN)/power/instances.tsv $(POWER_SELFTEST)/off/power/
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["power_mw"] += 0.02; \
	json.dump(report, open(sys.argv[2], "w"))' $(POWER_RUN)/report.json $(POWER_SELFTEST)/off/report.json
	@failed=0; \
	for case in cut:"fields, not 6" off:"power_mw is"; do \
	  name=$${case%%:*}; expected=$${case#*:}; \
	  $(POWER_BREAKDOWN) --run $(POWER_SELFTEST)/$$name --out $(POWER_SELFTEST)/$$name.rst > $(POWER_SELFTEST)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^POWER BREAKDOWN FAIL: .*$$expected" $(POWER_SELFTEST)/$$name.log; then \
	    echo "$$name: refused, $$(grep '^POWER BREAKDOWN FAIL' $(POWER_SELFTEST)/$$name.log)"; \
	  else \
	    echo "$$name: exit $$status without the expected failure, see $(POWER_SELFTEST)/$$name.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0

# AREA BREAKDOWN
# Cell area by class, unit and drive strength, held to sign-off's
# cell_area_um2. A netlist named in AREA_NETLIST is read instead of the DEF,
# and an empty AREA_REPORT leaves the total unchecked.
AREA_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
AREA_NETLIST ?=
AREA_REPORT ?= $(POWER_RUN)/report.json
AREA_DIR ?= $(BUILD_DIR)/area
AREA_LAYOUT = $(if $(AREA_NETLIST),--netlist $(AREA_NETLIST),--def $(AREA_DEF))
AREA_BREAKDOWN = python3 scripts/area_breakdown.py $(addprefix --lef ,$(POWER_LEFS))

# The final stage writes its DEF under the design's name.
AREA_STAGE_DEFS = $(foreach stage,place cts groute droute vtswap,$(stage)=$(BUILD_DIR)/$(stage)/$(stage).def) \
	final=$(BUILD_DIR)/final/$(DESIGN).def

.PHONY: area-breakdown area-stages area-selftest

area-breakdown:
	@for input in $(or $(AREA_NETLIST),$(AREA_DEF)) $(AREA_REPORT) $(POWER_LEFS); do \
	  test -f $$input || { echo "AREA BREAKDOWN FAIL: no $$input"; exit 1; }; \
	done
	@mkdir -p $(AREA_DIR)
	@rm -f $(AREA_DIR)/breakdown.rst
	@$(AREA_BREAKDOWN) $(AREA_LAYOUT) $(if $(AREA_REPORT),--report $(AREA_REPORT)) --out $(AREA_DIR)/breakdown.rst

area-stages:
	@for input in $(foreach stage,$(AREA_STAGE_DEFS),$(lastword $(subst =, ,$(stage)))) $(AREA_REPORT) $(POWER_LEFS); do \
	  test -f $$input || { echo "AREA BREAKDOWN FAIL: no $$input"; exit 1; }; \
	done
	@mkdir -p $(AREA_DIR)
	@rm -f $(AREA_DIR)/stages.rst
	@$(AREA_BREAKDOWN) $(addprefix --stage ,$(AREA_STAGE_DEFS)) $(if $(AREA_REPORT),--report $(AREA_REPORT)) \
	  --out $(AREA_DIR)/stages.rst

# The breakdown must pass on the layout and its report, and refuse a
# report whose cell area is 0.02 um2 off and a DEF that ends in the middle
# of a component.
AREA_SELFTEST = $(AREA_DIR)/selftest

area-selftest:
	@rm -rf $(AREA_SELFTEST) && mkdir -p $(AREA_SELFTEST)
	@python3 -c 'import json, sys; report = json.load(open(sys.argv[1])); report["figures"]["cell_area_um2"] += 0.02; \
	json.dump(report, open(sys.argv[2], "w"))' $(AREA_REPORT) $(AREA_SELFTEST)/off.json
	@first=$$(grep -n "^COMPONENTS " $(AREA_DEF) | cut -d: -f1); last=$$(grep -n "^END COMPONENTS" $(AREA_DEF) | cut -d: -f1); \
	test -n "$$first" && test -n "$$last" || { echo "area-selftest: no COMPONENTS section in $(AREA_DEF)"; exit 1; }; \
	middle=$$(((first + last) / 2)); \
	head -n $$middle $(AREA_DEF) > $(AREA_SELFTEST)/cut.def; \
	awk -v line=$$((middle + 1)) 'NR == line { printf "%s", substr($$0, 1, int(length($$0) / 2)); exit }' \
	  $(AREA_DEF) >> $(AREA_SELFTEST)/cut.def
	@$(AREA_BREAKDOWN) --def $(AREA_DEF) --report $(AREA_REPORT) --out $(AREA_SELFTEST)/same.rst > $(AREA_SELFTEST)/same.log 2>&1; \
	status=$$?; \
	if [ $$status -ne 0 ] || ! tail -n 1 $(AREA_SELFTEST)/same.log | grep -q "^AREA BREAKDOWN PASS"; then \
	  echo "same: exit $$status on the layout and its own report, see $(AREA_SELFTEST)/same.log"; exit 1; \
	fi; \
	echo "same: $$(grep '^cell area' $(AREA_SELFTEST)/same.log)"
	@failed=0; \
	for case in "off:--def $(AREA_DEF) --report $(AREA_SELFTEST)/off.json:cell_area_um2 is" \
	            "cut:--def $(AREA_SELFTEST)/cut.def:cannot read the component"; do \
	  name=$${case%%:*}; rest=$${case#*:}; options=$${rest%%:*}; expected=$${rest#*:}; \
	  $(AREA_BREAKDOWN) $$options --out $(AREA_SELFTEST)/$$name.rst > $(AREA_SELFTEST)/$$name.log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 1 ] && grep -q "^AREA BREAKDOWN FAIL: .*$$expected" $(AREA_SELFTEST)/$$name.log; then \
	    echo "$$name: refused, $$(grep '^AREA BREAKDOWN FAIL' $(AREA_SELFTEST)/$$name.log)"; \
	  else \
	    echo "$$name: exit $$status without the expected failure, see $(AREA_SELFTEST)/$$name.log"; failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
