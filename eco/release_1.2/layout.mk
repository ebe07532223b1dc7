# ECO LAYOUT
# The clamp is wired from spare cells into release 1.1's routed database.
# The ECO's own build folder then holds a finished layout, which the final
# stage, the GDS merge, the views, the equivalence chain and the routed
# checks of release 1.1 read there unchanged.
.PHONY: eco eco-synth eco-layout eco-records eco-equiv eco-equiv-base eco-checks eco-picture eco-frozen

ECO_START := $(BUILD_DIR)/final/final.odb
ECO_START_DEF := $(BUILD_DIR)/final/$(DESIGN).def
ECO_ROUTED := $(ECO_DIR)/droute/droute.odb
ECO_FINAL := $(ECO_DIR)/final
ECO_DB := $(ECO_FINAL)/final.odb
ECO_DEF := $(ECO_FINAL)/$(DESIGN).def
ECO_GDS := $(ECO_FINAL)/$(DESIGN).gds
ECO_VIEWS := $(ECO_FINAL)/$(DESIGN)_slow.lib $(ECO_FINAL)/$(DESIGN)_fast.lib
ECO_NETLIST := $(ECO_DIR)/synth/$(DESIGN).v
ECO_RECORDS := $(ECO_DIR)/records
ECO_MAKE = $(MAKE) --no-print-directory BUILD_DIR=$(ECO_DIR) RTL_FILES="$(ECO_RTL_FILES)" LAYOUT_FROZEN=1

eco: eco-layout eco-synth eco-records eco-picture
	@grep -h "^CLUSTER\|^REGISTER\|^TOUCHED" $(ECO_DIR)/droute/eco.txt | cut -c1-160
	@grep -h "^REROUTED\|^OUTSIDE" $(ECO_RECORDS)/route_diff.txt
	@cat $(ECO_FINAL)/timing.txt

# SYNTHESIS OF THE PATCHED COPY
# Its netlist is what the equivalence proofs and sign-off compare the ECO
# layout against.
eco-synth: eco-src
	@$(ECO_MAKE) synth

# ROUTED DATABASE
$(ECO_ROUTED): $(ECO_START) $(call stamp,$(ECO_START) eco/llr_clamp.tcl $(STAGE_SETTINGS))
	@rm -rf $(@D) && mkdir -p $(@D)
	ECO_START=$(ECO_START) ECO_OUT=$(@D) $(PNR) $(PNR_OPTIONS) eco/llr_clamp.tcl > $(@D)/eco.log 2>&1 \
	  || (tail -20 $(@D)/eco.log; rm -f $@; exit 1)

# The final stage of release 1.1 writes the database, DEF, netlist, SPEF
# and timing reports from the ECO's routed database.
$(ECO_DB): $(ECO_ROUTED) $(call stamp,$(ECO_ROUTED) flow/final.tcl $(STAGE_SETTINGS))
	@rm -rf $(ECO_FINAL) && mkdir -p $(ECO_FINAL)
	BUILD_DIR=$(ECO_DIR) $(PNR) $(PNR_OPTIONS) flow/final.tcl > $(ECO_FINAL)/final.log 2>&1 \
	  || (tail -20 $(ECO_FINAL)/final.log; rm -f $@; exit 1)

eco-layout: $(ECO_DB)
	@$(ECO_MAKE) gds views

# RECORDS
# Nets whose wiring changed, against release 1.1's DEF, and the slack of
# the register paths that the clamp joins, before and after.
$(ECO_RECORDS)/route_diff.txt: $(ECO_DB) $(call stamp,$(ECO_DB) $(ECO_START) eco/route_diff.py)
	@mkdir -p $(@D)
	python3 eco/route_diff.py $(ECO_START_DEF) $(ECO_DEF) --touched $(ECO_DIR)/droute/touched.txt > $@.new \
	  || (tail -5 $@.new; rm -f $@.new; exit 1)
	@mv $@.new $@

ECO_TIMING := $(foreach side,before after,$(foreach corner,slow fast,$(ECO_RECORDS)/timing_$(side)_$(corner).txt))

$(ECO_RECORDS)/timing_before_%.txt: $(ECO_START) $(call stamp,$(ECO_START) eco/touched_paths.tcl)
	@mkdir -p $(@D)
	ECO_DB=$(ECO_START) ECO_SPEF=$(BUILD_DIR)/final/$(DESIGN).spef ECO_CORNER=$* \
	$(PNR) $(PNR_OPTIONS) eco/touched_paths.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	@grep "^TIMING\|^PATH\|^PORT\|^WORST" $@.log > $@

$(ECO_RECORDS)/timing_after_%.txt: $(ECO_DB) $(call stamp,$(ECO_DB) eco/touched_paths.tcl)
	@mkdir -p $(@D)
	ECO_DB=$(ECO_DB) ECO_SPEF=$(ECO_FINAL)/$(DESIGN).spef ECO_CORNER=$* \
	$(PNR) $(PNR_OPTIONS) eco/touched_paths.tcl > $@.log 2>&1 || (tail -5 $@.log; exit 1)
	@grep "^TIMING\|^PATH\|^PORT\|^WORST" $@.log > $@

eco-records: $(ECO_RECORDS)/route_diff.txt $(ECO_TIMING)
	@paste $(ECO_RECORDS)/timing_before_slow.txt $(ECO_RECORDS)/timing_after_slow.txt \
	  $(ECO_RECORDS)/timing_before_fast.txt $(ECO_RECORDS)/timing_after_fast.txt \
	  | awk '/^PATH/ {printf "%-14s D    setup %7.1f -> %7.1f ps   hold %6.1f -> %6.1f ps\n", $$2, $$3, $$9, $$15, $$21} \
	         /^PORT/ {printf "%-14s port setup %7.1f -> %7.1f ps   hold %6.1f -> %6.1f ps\n", $$2, $$3, $$9, $$15, $$21} \
	         /^WORST/ {printf "%-19s setup %7.1f -> %7.1f ps   hold %6.1f -> %6.1f ps\n", "whole design", $$3, $$7, $$11, $$15}' \
	  > $(ECO_RECORDS)/touched_paths.txt
	@cat $(ECO_RECORDS)/touched_paths.txt

# PICTURES
# The whole routed ECO layout, and the spare clusters that it uses with
# the clamp's nets.
eco-picture: $(ECO_DIR)/droute/droute.png $(ECO_RECORDS)/clamp.png

$(ECO_DIR)/droute/droute.png: $(ECO_DB) $(call stamp,$(ECO_DB) flow/picture.tcl)
	BUILD_DIR=$(ECO_DIR) PICTURE_STAGE=droute PICTURE_WIRES=1 PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init flow/picture.tcl > $(ECO_DIR)/droute/picture.log 2>&1

$(ECO_RECORDS)/clamp.png: $(ECO_DB) $(call stamp,$(ECO_DB) eco/picture.tcl)
	@mkdir -p $(@D)
	ECO_DEF=$(ECO_DEF) ECO_REPORT=$(ECO_DIR)/droute/eco.txt ECO_TOUCHED=$(ECO_DIR)/droute/touched.txt PICTURE_FILE=$@ QT_QPA_PLATFORM=offscreen \
	$(OPENROAD) -exit -no_init eco/picture.tcl > $(ECO_RECORDS)/clamp_picture.log 2>&1

# EQUIVALENCE AND CHECKS
# The chain runs from the patched RTL through the patched copy's netlist
# to the ECO's final netlist. The routed checks read the ECO layout with
# release 1.1's floorplan and scan chains, which the change keeps. The
# check self-tests run on release 1.1's databases alone.
eco-equiv: eco-layout eco-synth
	@$(ECO_MAKE) equiv-synth equiv

# Release 1.1's final netlist against the patched copy's, which the first
# link proves equal to the patched RTL: the checker must find the change.
eco-equiv-base: eco-synth
	@$(ECO_MAKE) equiv-refused EQUIV_DIR=$(ECO_DIR)/equiv_base EQUIV_FINAL=$(BUILD_DIR)/final/$(DESIGN).v

ECO_BENCH_PLUSARGS := +case_dir=$(ECO_SRC)/tests/cases
ECO_ROUTED_CHECKS := $(filter-out check-selftests,$(ROUTED_CHECKS))

eco-checks: eco-layout eco-synth
	@$(ECO_MAKE) checks-routed ROUTED_CHECKS="$(ECO_ROUTED_CHECKS)" \
	  CHECK_FLOORPLAN=$(BUILD_DIR)/floorplan/floorplan.def SCAN_CHAIN_LIST=$(BUILD_DIR)/place/chains.txt \
	  GATE_BENCH=$(ECO_SRC)/tb/odawara_pdcch_tb.sv GATE_PLUSARGS="$(ECO_BENCH_PLUSARGS)"

# FROZEN CHECK
# Sign-off's comparison of the ECO layout with release 1.1's, alone.
eco-frozen: eco-layout eco-synth
	signoff run signoff/$(DESIGN)_eco.toml --only frozen --out $(BUILD_DIR)/signoff/eco_frozen
