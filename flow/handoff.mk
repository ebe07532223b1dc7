# HAND-OFF
# Read by the Makefile after the back end. Every view for chip integration
# is gathered in one folder from the final layout. The LEF, the constraints
# and the two reports are written here, the rest is copied.
.PHONY: handoff handoff-views views-compare

HANDOFF_DIR ?= $(BUILD_DIR)/handoff

handoff: handoff-views

HANDOFF_LOGS := $(HANDOFF_DIR)/logs
HANDOFF_MODES := func shift
FINAL_DB := $(BUILD_DIR)/final/final.odb
FINAL_NETLIST := $(BUILD_DIR)/final/$(DESIGN).v
FINAL_SPEF := $(BUILD_DIR)/final/$(DESIGN).spef

HANDOFF_FILES := $(addprefix $(HANDOFF_DIR)/$(DESIGN), .gds .lef .v .spef _slow.lib _fast.lib) \
  $(foreach mode,$(HANDOFF_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc) \
  $(HANDOFF_DIR)/stage_balance.txt $(HANDOFF_DIR)/fanout.txt $(HANDOFF_DIR)/pins.txt \
  $(HANDOFF_DIR)/scan_chains.txt

handoff-views: $(HANDOFF_DIR)/MANIFEST.sha256
	@echo "hand-off views in $(HANDOFF_DIR):"
	@ls -l $(HANDOFF_FILES) | awk '{printf "  %12d  %s\n", $$5, $$NF}'
	@echo "  checksums in $(HANDOFF_DIR)/MANIFEST.sha256 (sha256sum -c in that folder)"

# MANIFEST
# The SHA-256 of every view, so that the chip team can check what it took
# against what was signed off.
$(HANDOFF_DIR)/MANIFEST.sha256: $(HANDOFF_FILES)
	@cd $(HANDOFF_DIR) && sha256sum $(notdir $(HANDOFF_FILES)) > MANIFEST.sha256.new \
	  && test $$(wc -l < MANIFEST.sha256.new) -eq $(words $(HANDOFF_FILES)) \
	  && mv MANIFEST.sha256.new MANIFEST.sha256 || { rm -f MANIFEST.sha256.new; echo "hand-off manifest FAIL"; exit 1; }

# COPIES
$(HANDOFF_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(HANDOFF_DIR)/$(DESIGN).v $(HANDOFF_DIR)/$(DESIGN).spef: $(HANDOFF_DIR)/%: $(call stamp,$(FINAL_DB))
	@mkdir -p $(@D)
	cp $(BUILD_DIR)/final/$* $@

$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(BUILD_DIR)/final/$(DESIGN)_%.lib
	@mkdir -p $(@D)
	cp $< $@

# ABSTRACT
$(HANDOFF_DIR)/$(DESIGN).lef: $(call stamp,$(FINAL_DB) flow/abstract.tcl flow/settings.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	ABSTRACT_LEF=$@ $(PNR) $(PNR_OPTIONS) flow/abstract.tcl > $(HANDOFF_LOGS)/abstract.log 2>&1 \
	  || (grep "^ABSTRACT" $(HANDOFF_LOGS)/abstract.log; tail -5 $(HANDOFF_LOGS)/abstract.log; rm -f $@; exit 1)
	@grep "^ABSTRACT" $(HANDOFF_LOGS)/abstract.log

# PINS
# A chip team takes each release into the same slot, so the abstract's
# size and signal pins must equal the footprint's table, shape by shape:
# release 1.2's for both grades, release 1.5's for the compact derivative.
HANDOFF_PIN_TABLE ?= $(PIN_TABLE.$(FOOTPRINT))

$(HANDOFF_DIR)/pins.txt: $(HANDOFF_DIR)/$(DESIGN).lef $(HANDOFF_PIN_TABLE) scripts/lef_pins.py
	@python3 scripts/lef_pins.py $< --compare $(HANDOFF_PIN_TABLE) > $@.new || (cat $@.new; rm -f $@.new; exit 1)
	@mv $@.new $@
	@cat $@

# SCAN CHAINS
# Every chain as the final layout stitched it, flop by flop in shift order
# with the polarity of each stored bit, so that a tester can load and
# unload the chains of this layout.
$(HANDOFF_DIR)/scan_chains.txt: $(call stamp,$(FINAL_DB) flow/scan_chains.tcl flow/settings.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	@SCAN_CHAINS_DB=$(FINAL_DB) SCAN_CHAINS_FILE=$@.new \
	$(PNR) $(PNR_OPTIONS) flow/scan_chains.tcl > $(HANDOFF_LOGS)/scan_chains.log 2>&1 \
	  || (tail -3 $(HANDOFF_LOGS)/scan_chains.log; rm -f $@.new; exit 1)
	@mv $@.new $@
	@grep "^SCAN CHAINS" $(HANDOFF_LOGS)/scan_chains.log

# VIEWS AGAINST AN EARLIER RELEASE
# Every timing table of both corners is read at the earlier view's index
# points and at the sign-off operating point (40 ps, 5 fF), and the
# largest change per port and table is listed.
VIEWS_BEFORE ?=

views-compare: $(HANDOFF_DIR)/$(DESIGN)_slow.lib $(HANDOFF_DIR)/$(DESIGN)_fast.lib
	@test -n "$(VIEWS_BEFORE)" || { echo "views-compare: set VIEWS_BEFORE to the earlier release's hand-off folder"; exit 1; }
	@for corner in slow fast; do \
	  python3 scripts/lib_compare.py $(VIEWS_BEFORE)/$(DESIGN)_$$corner.lib $(HANDOFF_DIR)/$(DESIGN)_$$corner.lib \
	    > $(HANDOFF_DIR)/views_$$corner.txt || exit 1; \
	  echo "== $$corner"; head -n 13 $(HANDOFF_DIR)/views_$$corner.txt; \
	done

# CONSTRAINTS
# The mode's file is read on the final layout and written out as plain SDC.
# Each file is then read alone, and the timer must hold the same
# constraints from both, or the copy is refused. The stamps of the modes'
# files are kept, because make would delete them as intermediate files.
.SECONDARY: $(call stamp,$(foreach mode,$(HANDOFF_MODES),constraints/$(mode).sdc))

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: $(call stamp,$(FINAL_DB) constraints/%.sdc flow/handoff_sdc.tcl flow/settings.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	HANDOFF_SDC_IN=constraints/$*.sdc HANDOFF_SDC_DUMP=$(HANDOFF_LOGS)/$*_project.sdc HANDOFF_SDC_OUT=$@.new \
	$(PNR) $(PNR_OPTIONS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*.log 2>&1 \
	  || (tail -5 $(HANDOFF_LOGS)/sdc_$*.log; rm -f $@.new; exit 1)
	HANDOFF_SDC_IN=$@.new HANDOFF_SDC_DUMP=$(HANDOFF_LOGS)/$*_handoff.sdc \
	$(PNR) $(PNR_OPTIONS) flow/handoff_sdc.tcl > $(HANDOFF_LOGS)/sdc_$*_reread.log 2>&1 \
	  || (tail -5 $(HANDOFF_LOGS)/sdc_$*_reread.log; rm -f $@.new; exit 1)
	@diff $(HANDOFF_LOGS)/$*_project.sdc $(HANDOFF_LOGS)/$*_handoff.sdc > $(HANDOFF_LOGS)/sdc_$*.diff \
	  || (echo "$*: the written SDC does not give the constraints of constraints/$*.sdc:"; \
	      head -20 $(HANDOFF_LOGS)/sdc_$*.diff; rm -f $@.new; exit 1)
	@mv $@.new $@

# REPORTS
# The project's own checks run on the final layout, and their report is kept
# from its heading on. A check that fails stops the hand-off unless
# signoff/pending lists it under its make target.
handoff_report = status=$$?; \
	sed -n '/^$(2)/,$$p' $(3) > $(4); \
	[ -s $(4) ] || grep "^CHECK " $(3) > $(4); \
	case "$$(tail -n 1 $(4))" in "CHECK "*) ;; *) echo "$(1): no verdict, see $(3)"; rm -f $(4); exit 1;; esac; \
	if [ $$status -ne 0 ]; then \
	  if grep -q "^$(1) " signoff/pending; then echo "$(1): fails, listed in signoff/pending"; \
	  else echo "$(1): fails, see $(3)"; rm -f $(4); exit 1; fi; \
	fi

$(HANDOFF_DIR)/stage_balance.txt: $(call stamp,$(FINAL_DB) scripts/stage_balance.tcl scripts/read_design.tcl scripts/stages.txt constraints/func.sdc)
	@mkdir -p $(HANDOFF_LOGS)
	@CHECK_DB=$(FINAL_DB) CHECK_SPEF=$(FINAL_SPEF) \
	$(PNR) $(PNR_OPTIONS) scripts/stage_balance.tcl > $(HANDOFF_LOGS)/stage_balance.log 2>&1; \
	$(call handoff_report,stage-balance,STAGE BALANCE:,$(HANDOFF_LOGS)/stage_balance.log,$@.new)
	@mv $@.new $@
	@tail -n 1 $@

# The fanout report gains the count of placement copies and the verdicts
# of both equivalence proofs, from the RTL to the synthesized netlist and
# from there to the final one, which run here.
$(HANDOFF_DIR)/fanout.txt: $(call stamp,$(FINAL_DB) $(NETLIST) scripts/fanout_check.tcl scripts/read_design.tcl flow/broadcast_copies.tcl)
	@mkdir -p $(HANDOFF_LOGS)
	@CHECK_DB=$(FINAL_DB) \
	$(PNR) $(PNR_OPTIONS) scripts/fanout_check.tcl > $(HANDOFF_LOGS)/fanout.log 2>&1; \
	$(call handoff_report,fanout,FANOUT:,$(HANDOFF_LOGS)/fanout.log,$@.new)
	@$(PNR) $(PNR_OPTIONS) flow/broadcast_copies.tcl > $(HANDOFF_LOGS)/copies.log 2>&1 \
	  || (tail -5 $(HANDOFF_LOGS)/copies.log; rm -f $@.new; exit 1)
	@echo >> $@.new
	@sed -n '/^COPIES:/,$$p' $(HANDOFF_LOGS)/copies.log >> $@.new
	@echo >> $@.new
	@if $(MAKE) --no-print-directory equiv-synth equiv > $(HANDOFF_LOGS)/equiv.log 2>&1; then \
	  echo "EQUIVALENCE: RTL against the synthesized netlist: $$(grep -h Verdict $(EQUIV_SYNTH_DIR)/run.log)" >> $@.new; \
	  echo "EQUIVALENCE: synthesized against the final netlist, copies mapped to their sources: $$(grep -h Verdict $(EQUIV_DIR)/run.log)" >> $@.new; \
	else \
	  echo "EQUIVALENCE FAIL: see $(HANDOFF_LOGS)/equiv.log"; rm -f $@.new; exit 1; \
	fi
	@mv $@.new $@
	@grep -h "^CHECK\|^COPIES\|^EQUIVALENCE" $@
