# METAL-ONLY CHANGES
# Tools for an ECO on a routed database. The comparison lists every net
# whose wiring differs between two DEFs of the design, per layer, and with
# ECO_TOUCHED (one net a line) also the changed nets outside that list.
# The path report gives the slack at each endpoint of ECO_ENDPOINTS, at
# both corners, for the database and SPEF given.
.PHONY: route-diff touched-paths

ECO_BEFORE_DEF ?= $(BUILD_DIR)/final/$(DESIGN).def
ECO_AFTER_DEF ?=
ECO_TOUCHED ?=
ECO_DB ?= $(BUILD_DIR)/final/final.odb
ECO_SPEF ?= $(BUILD_DIR)/final/$(DESIGN).spef
ECO_ENDPOINTS ?=
ECO_REPORTS ?= $(BUILD_DIR)/eco_reports

route-diff:
	@test -n "$(ECO_AFTER_DEF)" || { echo "route-diff: set ECO_AFTER_DEF"; exit 1; }
	@mkdir -p $(ECO_REPORTS)
	python3 eco/route_diff.py $(ECO_BEFORE_DEF) $(ECO_AFTER_DEF) $(if $(ECO_TOUCHED),--touched $(ECO_TOUCHED)) \
	  > $(ECO_REPORTS)/route_diff.txt || { tail -5 $(ECO_REPORTS)/route_diff.txt; exit 1; }
	@grep "^REROUTED\|^OUTSIDE" $(ECO_REPORTS)/route_diff.txt

touched-paths:
	@test -n "$(ECO_ENDPOINTS)" || { echo "touched-paths: set ECO_ENDPOINTS"; exit 1; }
	@mkdir -p $(ECO_REPORTS)
	@for corner in slow fast; do \
	  ECO_DB=$(ECO_DB) ECO_SPEF=$(ECO_SPEF) ECO_CORNER=$$corner ECO_ENDPOINTS=$(ECO_ENDPOINTS) \
	  $(PNR) $(PNR_OPTIONS) eco/touched_paths.tcl > $(ECO_REPORTS)/touched_$$corner.log 2>&1 \
	    || { tail -5 $(ECO_REPORTS)/touched_$$corner.log; exit 1; }; \
	  grep "^TIMING\|^PATH\|^PORT\|^WORST" $(ECO_REPORTS)/touched_$$corner.log; \
	done
