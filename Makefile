include tools/tools.mk

include flow/config.mk
ifeq ($(filter $(GRADE),$(GRADES)),)
$(error GRADE=$(GRADE) is no speed grade, use one of $(GRADES))
endif
ifeq ($(filter $(GRADE),$(FOOTPRINT_GRADES.$(FOOTPRINT))),)
$(error FOOTPRINT=$(FOOTPRINT) takes GRADE $(or $(FOOTPRINT_GRADES.$(FOOTPRINT)),of none), not $(GRADE); footprints are $(FOOTPRINTS))
endif
ifeq ($(filter $(MEMORY),$(MEMORIES)),)
$(error MEMORY=$(MEMORY) is no memory organization, use one of $(MEMORIES))
endif
ifeq ($(filter $(GRADE),$(MEMORY_GRADES.$(MEMORY))),)
$(error MEMORY=$(MEMORY) takes GRADE $(MEMORY_GRADES.$(MEMORY)), not $(GRADE))
endif
ifeq ($(filter $(FOOTPRINT),$(MEMORY_FOOTPRINTS.$(MEMORY))),)
$(error MEMORY=$(MEMORY) takes FOOTPRINT $(MEMORY_FOOTPRINTS.$(MEMORY)), not $(FOOTPRINT))
endif
CORE_PERIOD_PS := $(GRADE_PERIOD_PS.$(GRADE))
START_UTILIZATION_PCT := $(START_UTILIZATION.$(FOOTPRINT))
RTL_DEFINES := $(MEMORY_DEFINES.$(MEMORY))
SRAM_MASTERS := $(SRAM_MASTERS.$(MEMORY))
export CORE_PERIOD_PS FOOTPRINT START_UTILIZATION_PCT MEMORY RTL_DEFINES SRAM_MASTERS
# The folder follows the configuration even where a calling make exports
# its own, and only the command line can name another.
CONFIG_SUFFIX := $(GRADE_SUFFIX.$(GRADE))$(FOOTPRINT_SUFFIX.$(FOOTPRINT))$(MEMORY_SUFFIX.$(MEMORY))
BUILD_DIR := $(if $(MEMORY_SUFFIX.$(MEMORY)),build/$(MEMORY),$(if $(FOOTPRINT_SUFFIX.$(FOOTPRINT)),build/$(FOOTPRINT),$(if $(GRADE_SUFFIX.$(GRADE)),build/grade$(GRADE_SUFFIX.$(GRADE)),build)))
export BUILD_DIR
RTL_FILES ?= rtl/pdcch_pkg.sv $(filter-out rtl/pdcch_pkg.sv,$(sort $(wildcard rtl/*.sv))) $(MEMORY_FILES.$(MEMORY))
SIGNOFF_CONFIG := signoff/$(DESIGN)$(CONFIG_SUFFIX).toml
DESIGN_FILE := design$(GRADE_SUFFIX.$(GRADE))$(MEMORY_SUFFIX.$(MEMORY)).json
OPENROAD ?= openroad

.PHONY: all synth floorplan place picture early validate lock clean FORCE
all: place

# CONTENT STAMPS
# A stamp holds the checksum of one input and is rewritten only when that
# changes, so a stage runs again only when the content of an input does.
STAMPS := $(BUILD_DIR)/stamps
stamp = $(addprefix $(STAMPS)/,$(addsuffix .sha,$(1)))

# Steps of CI that run side by side check the same stamps, so each
# writes its own temporary file.
$(STAMPS)/%.sha: % FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; sha256sum $< | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

$(STAMPS)/rtl_files.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; echo $(RTL_FILES) $(RTL_DEFINES) | sha256sum | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The grade's period and repair price reach the scripts from the
# environment, so they have a stamp of their own.
$(STAMPS)/grade.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; echo $(CORE_PERIOD_PS) $(REPAIR_AREA_PER_PERIOD) | sha256sum | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# The footprint and the memory organization reach the layout scripts from
# the environment. The stamp takes the footprint's own start target, so
# that a check run against another target on the command line leaves the
# stages as they are. Synthesis sees the memory organization in its files
# and defines.
$(STAMPS)/footprint.sha: FORCE
	@mkdir -p $(@D)
	@new=$@.$$$$; echo $(FOOTPRINT) $(START_UTILIZATION.$(FOOTPRINT)) $(MEMORY_SUFFIX.$(MEMORY)) | sha256sum | cut -d' ' -f1 > $$new; \
	if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi

# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
NETLIST := $(SYNTH_DIR)/$(DESIGN).v
SYNTH_INPUTS := $(RTL_FILES) constraints/func.sdc $(SYNTH_SCRIPT) tools/tools.mk

synth: $(NETLIST)

$(NETLIST): $(call stamp,$(SYNTH_INPUTS)) $(STAMPS)/rtl_files.sha $(STAMPS)/grade.sha
	@rm -rf $(SYNTH_DIR) && mkdir -p $(SYNTH_DIR)
	DESIGN_TOP=$(DESIGN) SYNTH_DIR=$(SYNTH_DIR) SYNTH_THREADS=$(SYNTH_THREADS) \
	SYNTH_SDC=constraints/func.sdc RTL_FILES="$(RTL_FILES)" \
	$(SYNTH) $(SYNTH_OPTIONS) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -20 $(SYNTH_DIR)/synth.log; exit 1)
	@$(SYNTH_SUMMARY) $(SYNTH_DIR)/synth.log

# LAYOUT STAGES
# Each stage reads the database of the one before and writes its own, as
# .odb and as DEF.
STAGE_SETTINGS := flow/settings.tcl flow/config.mk constraints/func.sdc tools/tools.mk $(REPAIR_HOOK)

# A build folder that holds a finished layout of its own, such as that of
# a metal-only change, is read with LAYOUT_FROZEN set: its stages then
# have no rules, so that no step there can start the flow again from its
# netlist.
ifdef LAYOUT_FROZEN
stage =
else
define stage
$(BUILD_DIR)/$(1)/$(1).odb: $(call stamp,$(2) flow/$(1).tcl $(3) $(STAGE_SETTINGS)) $(STAMPS)/grade.sha $(STAMPS)/footprint.sha
	@rm -rf $(BUILD_DIR)/$(1) && mkdir -p $(BUILD_DIR)/$(1)
	$(PNR) $(PNR_OPTIONS) flow/$(1).tcl > $(BUILD_DIR)/$(1)/$(1).log 2>&1 || (tail -20 $(BUILD_DIR)/$(1)/$(1).log; rm -f $$@; exit 1)
endef
endif

$(eval $(call stage,floorplan,$(NETLIST)))
$(eval $(call stage,pdn,$(BUILD_DIR)/floorplan/floorplan.odb))
$(eval $(call stage,scan,$(BUILD_DIR)/pdn/pdn.odb))
$(eval $(call stage,place,$(BUILD_DIR)/scan/scan.odb,flow/clone_broadcast.tcl flow/scan_enable_tree.tcl flow/spare_cells.tcl flow/scan_stitch.tcl $(PLACE_HOOK)))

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
include scripts/power.mk

# CONTINUOUS INTEGRATION
# The function sign-off needs only the sources, so it runs beside the
# flows, for all four configurations. The four flows are then laid out
# side by side, each on the thread count that its stage scripts pin, so
# that every DEF equals the release layout's. Each step writes its own
# log and status, every step runs even when another fails, and the last
# lines give each DEF's checksum and count the steps.
CI_DIR = $(BUILD_DIR)/ci
CONFIG_ARGS.compact := FOOTPRINT=compact
CONFIG_ARGS.1350 :=
CONFIG_ARGS.1500 := GRADE=1500
CONFIG_ARGS.wide := MEMORY=wide
CONFIG_BUILD.compact := build/compact
CONFIG_BUILD.1350 := build
CONFIG_BUILD.1500 := build/grade_1500
CONFIG_BUILD.wide := build/wide
CI_OTHERS := compact 1500 wide
CI_LAYOUTS ?= 1350 compact 1500 wide
CI_BESIDE := ci-function $(addprefix ci-function-,$(CI_OTHERS)) bench-four-state ci-units-wide beat-spacing
CI_FIRST := ci-model ci-cases ci-flow

# ROUTED STEPS
# A routed sign-off step reached 22.5 GB on the 1,350 MHz grade, most of
# it in the router's DRC tiles and the timing sessions that the command
# runs at once, and still 21.4 GB on 8 cores. Three side by side were
# killed (ci-17). These steps and the early sign-off run therefore take
# one slot, one at a time on every core, and the own checks and
# equivalence jobs, a few GB each, two.
CI_HEAVY := $(addprefix ci-layout-,$(CI_LAYOUTS)) ci-early
CI_LIGHT := ci-equiv $(addprefix ci-checks-,$(CI_LAYOUTS))
CI_STEPS := $(CI_BESIDE) $(CI_FIRST) $(CI_HEAVY) $(CI_LIGHT)
ci_step = flock $(CI_DIR)/slot_$(2).lock sh -c 'start=$$(date +%s); \
	$(MAKE) --no-print-directory $$0 > $(CI_DIR)/$$0.log 2>&1; \
	echo "$$? $$(( $$(date +%s) - start ))" > $(CI_DIR)/$$0.status' $(1)

.PHONY: ci $(CI_STEPS)

ci:
	@rm -rf $(CI_DIR) && mkdir -p $(CI_DIR)
	@start=$$(date +%s); index=0; \
	for step in $(CI_BESIDE); do index=$$((index + 1)); $(call ci_step,$$step,beside_$$index) & done; \
	for step in $(CI_FIRST); do $(call ci_step,$$step,first); done; \
	for step in $(CI_HEAVY); do $(call ci_step,$$step,heavy) & done; \
	index=0; for step in $(CI_LIGHT); do index=$$((index + 1)); $(call ci_step,$$step,light_$$((index % 2))) & done; \
	wait; \
	passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	  read status seconds < $(CI_DIR)/$$step.status || { status=1; seconds=0; }; \
	  if [ "$$status" = 0 ]; then passed=$$((passed + 1)); result=pass; \
	  else failed=$$((failed + 1)); result=FAIL; tail -n 20 $(CI_DIR)/$$step.log; fi; \
	  printf "== %-19s %-4s %5d s, see %s\n" $$step $$result $$seconds $(CI_DIR)/$$step.log; \
	done; \
	$(foreach config,$(CI_LAYOUTS),echo "DEF $(config) $$(sha256sum $(CONFIG_BUILD.$(config))/final/$(DESIGN).def | cut -c1-16)";) \
	echo "$$passed passed, $$failed failed, $$(( $$(date +%s) - start )) s"; \
	df -h $(BUILD_DIR)/ | tail -n 1; \
	test $$failed -eq 0

ci-model:
	python3 -m model.selftest

ci-cases:
	python3 tests/gen_cases.py --check
	python3 scripts/grade_design.py --check
	python3 scripts/shift_pin_table.py tests/pins/release_1.2.txt --size 213.84 142.56 --shift-tracks -67 \
	  | diff - tests/pins/compact_1.5.txt

ci-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(BUILD_DIR)/signoff/function

# The compact derivative's and the 1,500 MHz grade's design files differ
# from the default's in the clock alone or not at all, so their bench runs
# are repeated and the mutant draw is not. The wide-memory derivative has
# RTL of its own, so its coverage and mutant draw run too, with its unit
# bench and gate check.
$(addprefix ci-function-,$(filter-out wide,$(CI_OTHERS))): ci-function-%:
	@$(MAKE) --no-print-directory $(CONFIG_ARGS.$*) ci-function-config

ci-function-wide:
	@$(MAKE) --no-print-directory MEMORY=wide ci-function

ci-units-wide:
	@$(MAKE) --no-print-directory MEMORY=wide ll-store-unit gate-check

.PHONY: ci-function-config
ci-function-config:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(BUILD_DIR)/signoff/function

# The flows side by side; the step fails if any does.
ci-flow:
	@pids=""; \
	$(foreach config,$(CI_LAYOUTS),$(MAKE) --no-print-directory $(CONFIG_ARGS.$(config)) layout \
	  > $(CI_DIR)/ci-flow-$(config).log 2>&1 & pids="$$pids $$!"; ) \
	failed=0; for pid in $$pids; do wait $$pid || failed=1; done; \
	for config in $(CI_LAYOUTS); do tail -n 5 $(CI_DIR)/ci-flow-$$config.log; done; \
	test $$failed -eq 0

# The routed layout: legal placement and macros, a connected grid, no
# router marker, open or unrouted net, and no negative slack that the
# pending list does not name.
ci-layout: layout
	signoff run $(SIGNOFF_CONFIG) --only placement,macros,grid,routing,slack --out $(BUILD_DIR)/signoff/layout

$(addprefix ci-layout-,$(CI_LAYOUTS)): ci-layout-%:
	@$(MAKE) --no-print-directory $(CONFIG_ARGS.$*) ci-layout

ci-early: early

# The chain from the RTL to the final netlist: both proofs must pass.
ci-equiv: equiv-synth
	@$(MAKE) --no-print-directory equiv

# The equivalence chain of the default grade is the step ci-equiv, so its
# routed checks leave it out; the other configurations run all of them.
ci-checks-1350: layout
	@$(MAKE) --no-print-directory checks-routed ROUTED_CHECKS="$(filter-out equiv-chain,$(ROUTED_CHECKS))"

$(addprefix ci-checks-,$(filter-out 1350,$(CI_LAYOUTS))): ci-checks-%:
	@$(MAKE) --no-print-directory $(CONFIG_ARGS.$*) checks-routed

# METAL-ONLY CHANGES
# The route comparison and the report of touched paths, for an ECO on a
# routed database.
include eco/eco.mk
include scripts/pin_access.mk
include scripts/beats.mk
include scripts/hold_trace.mk
include scripts/scan_enable_leaves.mk
