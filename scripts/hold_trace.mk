# HOLD BUFFERS BY END GROUP
# Every hold buffer of a routed layout is followed to the ends that it
# feeds, and the buffers, their area and leakage and the hold slack at FF
# are given by group of ends. A survey for the run records, not a check.
# The layout is no prerequisite, because make would build a missing one.
# The script refuses it instead.
.PHONY: hold-trace

HOLD_TRACE_DB ?= $(BUILD_DIR)/final/final.odb
HOLD_TRACE_SPEF ?= $(BUILD_DIR)/final/$(DESIGN).spef
HOLD_TRACE_DIR ?= $(BUILD_DIR)/hold_trace

hold-trace:
	@mkdir -p $(HOLD_TRACE_DIR)
	@rm -f $(HOLD_TRACE_DIR)/hold_trace.txt $(HOLD_TRACE_DIR)/table.txt $(HOLD_TRACE_DIR)/buffers.tsv
	@CHECK_DB=$(HOLD_TRACE_DB) CHECK_SPEF=$(HOLD_TRACE_SPEF) \
	HOLD_TRACE_TABLE=$(HOLD_TRACE_DIR)/table.txt HOLD_TRACE_ROWS=$(HOLD_TRACE_DIR)/buffers.tsv \
	$(PNR) $(PNR_OPTIONS) scripts/hold_trace.tcl > $(HOLD_TRACE_DIR)/hold_trace.txt 2>&1; \
	status=$$?; last=$$(tail -n 1 $(HOLD_TRACE_DIR)/hold_trace.txt); \
	if [ $$status -eq 0 ] && [ "$$last" = "CHECK HOLD_TRACE PASS" ] && [ -s $(HOLD_TRACE_DIR)/table.txt ]; then \
	  cat $(HOLD_TRACE_DIR)/table.txt; echo "$$last"; \
	else \
	  grep "^CHECK HOLD_TRACE FAIL" $(HOLD_TRACE_DIR)/hold_trace.txt \
	    || echo "CHECK HOLD_TRACE FAIL: exit $$status without a verdict, see $(HOLD_TRACE_DIR)/hold_trace.txt"; \
	  exit 1; \
	fi
