# SCAN ENABLE LEAVES
# Every buffer of the scan enable tree with its loads, wire, capacitance
# and slew at SS, level by level. CHECK_DB and CHECK_SPEF take another
# layout than the routed one. The layout is not rebuilt for the report.
.PHONY: scan-enable-leaves

SE_LEAVES_DB ?= $(or $(CHECK_DB),$(ROUTED_DB))
SE_LEAVES_SPEF ?= $(or $(CHECK_SPEF),$(ROUTED_SPEF))
SE_LEAVES_DIR ?= $(BUILD_DIR)/scan_enable_leaves

scan-enable-leaves:
	@mkdir -p $(SE_LEAVES_DIR)
	@CHECK_DB=$(SE_LEAVES_DB) CHECK_SPEF=$(SE_LEAVES_SPEF) CHECK_SDC=constraints/shift.sdc \
	CHECK_TABLE=$(SE_LEAVES_DIR)/leaves.csv \
	$(PNR) $(PNR_OPTIONS) scripts/scan_enable_leaves.tcl > $(SE_LEAVES_DIR)/leaves.txt 2>&1; \
	status=$$?; last=$$(tail -n 1 $(SE_LEAVES_DIR)/leaves.txt); \
	case "$$last" in "SCAN ENABLE LEAVES DONE: "*) done=1;; *) done=0;; esac; \
	if [ $$status -eq 0 ] && [ $$done -eq 1 ]; then echo "$$last, see $(SE_LEAVES_DIR)/leaves.txt"; \
	else grep "^SCAN ENABLE LEAVES FAIL" $(SE_LEAVES_DIR)/leaves.txt \
	  || echo "SCAN ENABLE LEAVES FAIL: exit $$status without a result, see $(SE_LEAVES_DIR)/leaves.txt"; exit 1; fi
