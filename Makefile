include tools/tools.mk

include flow/config.mk
BUILD_DIR ?= build
export BUILD_DIR
RTL_FILES ?= rtl/pdcch_pkg.sv $(filter-out rtl/pdcch_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
OPENROAD ?= openroad

.PHONY: all synth floorplan place picture early validate lock clean FORCE
all: place

# CONTENT STAMPS
# A stamp holds the checksum of one input and is rewritten only when that
# changes, so a stage runs again only when the content of an input does.
STAMPS := $(BUILD_DIR)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@sha256sum $< | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(STAMPS)/rtl_files.sha: FORCE
	@mkdir -p $(@D)
	@echo $(RTL_FILES) | sha256sum | cut -d' ' -f1 > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk

synth: $(NETLIST)

$(NETLIST): $(call stamp,$(SYNTH_INPUTS)) $(STAMPS)/rtl_files.sha
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=constraints/func.sdc RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) $(SYNTH_OPTIONS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, as
# .odb and as DEF.
STAGE_SETTINGS := flow/settings.tcl flow/config.mk constraints/func.sdc tools/tools.mk

define stage
$(BUILD_DIR)/$(1)/$(1).odb: $(call stamp,$(2) flow/$(1).tcl $(3) $(STAGE_SETTINGS))
	@rm -rf $(BUILD_DIR)/$(1) && mkdir -p $(BUILD_DIR)/$(1)
	$(PNR) $(PNR_OPTIONS) flow/$(1).tcl > $(BUILD_DIR)/$(1)/$(1).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/$(1).log; rm -f $$@; exit 1)
endef

$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,pdn,$(BUILD_DIR)/floorplan/floorplan.odb))
$(eval $(call stage,scan,$(BUILD_DIR)/pdn/pdn.odb))
$(eval $(call stage,place,$(BUILD_DIR)/scan/scan.odb,flow/clone_broadcast.tcl flow/scan_stitch.tcl $(PLACE_HOOK)))

floorplan: $(BUILD_DIR)/scan/scan.odb

place: $(BUILD_DIR)/place/place.odb $(BUILD_DIR)/place/place.png

# PICTURE
# The router draws no picture, so openroad draws it from the DEF.
$(BUILD_DIR)/place/place.png: $(call stamp,$(BUILD_DIR)/place/place.odb flow/picture.tcl)
	PICTURE_STAGE=place PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init flow/picture.tcl > $(BUILD_DIR)/place/picture.log 2>&1

picture: $(BUILD_DIR)/place/place.png

# SIGN-OFF
validate:
	signoff validate $(SIGNOFF_CONFIG)

lock:
	signoff run $(SIGNOFF_CONFIG) --only lock --out $(BUILD_DIR)/signoff/lock

early: $(BUILD_DIR)/place/place.odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/place.def --out $(BUILD_DIR)/signoff/early

clean:
	rm -rf $(BUILD_DIR)/synth $(BUILD_DIR)/floorplan $(BUILD_DIR)/pdn $(BUILD_DIR)/scan $(BUILD_DIR)/place $(STAMPS)

FORCE:

# BACK END
include flow/backend.mk
include flow/handoff.mk

# OWN CHECKS
include scripts/checks.mk
include scripts/signoff.mk

# CONTINUOUS INTEGRATION
# Every step runs even when an earlier one fails, and the last line counts
# them. The flow goes as far as it is built.
CI_STEPS := ci-model ci-cases ci-function ci-flow ci-layout ci-early ci-equiv ci-checks

.PHONY: ci $(CI_STEPS)

ci:
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  echo "== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "== $$step: pass"; \
	  else failed=$$((failed + 1)); echo "== $$step: FAIL"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-model:
	python3 -m model.selftest

ci-cases:
	python3 tests/gen_cases.py --check

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

ci-flow: layout

# The routed layout: legal placement and macros, a connected grid, no
# router marker, open or unrouted net, and no negative slack that the
# pending list does not name.
ci-layout: layout
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack --out $(BUILD_DIR)/signoff/layout

ci-early: early

# The chain from the RTL to the final netlist: both proofs must pass.
ci-equiv: equiv-synth
	@$(MAKE) --no-print-directory equiv

ci-checks: checks-routed
