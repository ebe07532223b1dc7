# TOP-LEVEL PIN ACCESS
# The abstract is written from a routed layout and placed in a small top,
# with a port on every signal pin, and the top is routed on the signal
# layers. Origins on the block's grid must route cleanly, with the ports
# facing the pins and with the ports turned away from them. Origins that
# put the pins off the top's M4 tracks must fail, which shows that the
# trial can fail and keeps the grid rule of the integration notes in force.
.PHONY: pin-access

PIN_ACCESS_DB ?= $(BUILD_DIR)/final/final.odb
PIN_ACCESS_DIR := $(BUILD_DIR)/pin_access
PIN_ACCESS_ORIGINS ?= 21.6,21.6
PIN_ACCESS_OFF_TRACK ?= 20,20

# The abstract script reads final/final.odb of the build folder that it is
# given, and the final stage writes the DEF beside it.
pin_access_build = $(patsubst %/final/final.odb,%,$(PIN_ACCESS_DB))
pin_access_trial = PIN_ACCESS_ORIGIN=$(1) PIN_ACCESS_PORTS=$(3) PIN_ACCESS_LEF=$(PIN_ACCESS_DIR)/$(DESIGN).lef \
	PIN_ACCESS_DEF=$(dir $(PIN_ACCESS_DB))$(DESIGN).def PIN_ACCESS_REPORT=$(PIN_ACCESS_DIR)/drc_$(2).rpt \
	$(PNR) $(PNR_OPTIONS) scripts/pin_access.tcl > $(PIN_ACCESS_DIR)/trial_$(2).log 2>&1

pin-access:
	@case "$(PIN_ACCESS_DB)" in */final/final.odb) ;; \
	  *) echo "PIN ACCESS FAIL: PIN_ACCESS_DB must name a layout's final/final.odb"; exit 1;; esac
	@test -f $(PIN_ACCESS_DB) || { echo "PIN ACCESS FAIL: no layout $(PIN_ACCESS_DB)"; exit 1; }
	@mkdir -p $(PIN_ACCESS_DIR)
	@rm -f $(PIN_ACCESS_DIR)/$(DESIGN).lef $(PIN_ACCESS_DIR)/trial_*.log $(PIN_ACCESS_DIR)/drc_*.rpt
	@BUILD_DIR=$(pin_access_build) ABSTRACT_LEF=$(PIN_ACCESS_DIR)/$(DESIGN).lef \
	$(PNR) $(PNR_OPTIONS) flow/abstract.tcl > $(PIN_ACCESS_DIR)/abstract.log 2>&1 \
	  || { grep "^ABSTRACT" $(PIN_ACCESS_DIR)/abstract.log; tail -5 $(PIN_ACCESS_DIR)/abstract.log; exit 1; }
	@grep "^ABSTRACT" $(PIN_ACCESS_DIR)/abstract.log
	@failed=0; \
	for origin in $(PIN_ACCESS_ORIGINS); do \
	  for ports in free turned; do \
	    name=$$(echo $$origin | tr , _)_$$ports; \
	    $(call pin_access_trial,$$origin,$$name,$$ports); status=$$?; \
	    grep "^PIN ACCESS" $(PIN_ACCESS_DIR)/trial_$$name.log; \
	    if [ $$status -ne 0 ] || ! grep -q "^PIN ACCESS PASS" $(PIN_ACCESS_DIR)/trial_$$name.log; then \
	      failed=$$((failed + 1)); echo "PIN ACCESS FAIL: see $(PIN_ACCESS_DIR)/trial_$$name.log"; \
	    fi; \
	  done; \
	done; \
	for origin in $(PIN_ACCESS_OFF_TRACK); do \
	  name=$$(echo $$origin | tr , _); \
	  $(call pin_access_trial,$$origin,$$name,free); status=$$?; \
	  grep "^PIN ACCESS .* edge:\|^PIN ACCESS .* routed\|^PIN ACCESS \(PASS\|FAIL\) at" $(PIN_ACCESS_DIR)/trial_$$name.log; \
	  if [ $$status -ne 0 ] && grep -q "^PIN ACCESS FAIL at" $(PIN_ACCESS_DIR)/trial_$$name.log; then \
	    echo "PIN ACCESS off the M4 tracks at ($$origin): fails, as it must"; \
	  else \
	    failed=$$((failed + 1)); echo "PIN ACCESS FAIL: off the M4 tracks at ($$origin) the trial must fail with a verdict, see $(PIN_ACCESS_DIR)/trial_$$name.log"; \
	  fi; \
	done; \
	test $$failed -eq 0
