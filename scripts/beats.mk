# LLR BEAT SPACING
# The top-level testbench's workload run over every case whose CCEs all
# decide with no APB segment inside, with the input kept full and
# llr_ready high, on the 1,350 MHz grade's RTL and on the wide-memory
# derivative's. The bench beside it measures each decided CCE at the
# port and holds it to the limits below. Each planted fault must fail the
# run with its own signature: a gap of two cycles made by llr_ready, and
# a port that goes silent, which ends the run short of its CCEs.
BEATS_DIR ?= $(BUILD_DIR)/beats
BEATS_CASES ?= workload_sustained basic_b2_1sym basic_b2_2sym basic_b3_3sym basic_b6_1sym basic_b6_2sym \
	basic_b6_3sym classes_high_snr channel_selective coreset0_ref_rb coreset_late_symbols llr_full_scale \
	snr_low snr_mid snr_high
BEATS_CONFIGS := 1350 wide
BEATS_ARGS.1350 := GRADE=1350 FOOTPRINT=full MEMORY=narrow
BEATS_ARGS.wide := GRADE=1350 FOOTPRINT=full MEMORY=wide
BEATS_SECONDS ?= 600
BEATS_FAULTS = ready_gap:has.a.gap.of silent:decided.CCEs.seen
BEATS_FILES = $(RTL_FILES) $(BENCH_MODELS) tb/odawara_pdcch_tb.sv tests/beats/pdcch_beats_tb.sv

# LIMITS
# Derived in the microarchitecture notes (LLR beat spacing, LL store
# organization).
BEATS_SPAN_LIMIT.narrow := 60
BEATS_SPAN_LIMIT.wide := 72
BEATS_GAP_LIMIT := 1

beats_comma := ,
beats_space := $(subst ,, )
beats_sim = timeout $(BEATS_SECONDS) $(SIM) $(SIM_OPTIONS) $(BENCH_SIM_OPTIONS) $(SIM_DEFINES) $(BEATS_FILES) \
	--top pdcch_beats_tb +test=workload +cases=$(subst $(beats_space),$(beats_comma),$(strip $(BEATS_CASES))) \
	+period_ns=$$period +cces=$$cces +config=$(BEATS_CONFIG) \
	+span_limit=$(BEATS_SPAN_LIMIT.$(MEMORY)) +gap_limit=$(BEATS_GAP_LIMIT)

.PHONY: beat-spacing beat-spacing-config

beat-spacing:
	@rm -rf $(BEATS_DIR) && mkdir -p $(BEATS_DIR)
	@failed=0; \
	$(foreach config,$(BEATS_CONFIGS),$(MAKE) --no-print-directory $(BEATS_ARGS.$(config)) BEATS_CONFIG=$(config) \
	  BEATS_DIR=$(BEATS_DIR) beat-spacing-config || failed=1; ) \
	if [ $$failed -eq 0 ]; then echo "CHECK BEATS PASS"; else echo "CHECK BEATS FAIL: see $(BEATS_DIR)"; exit 1; fi

# One configuration, chosen by BEATS_ARGS.
beat-spacing-config:
	@mkdir -p $(BEATS_DIR)/$(BEATS_CONFIG)
	@period=$$(jq -er '.clocks[0].period_ns' $(DESIGN_FILE)) \
	  || { echo "beat-spacing $(BEATS_CONFIG): no clock in $(DESIGN_FILE)"; exit 1; }; \
	cces=0; \
	for name in $(BEATS_CASES); do \
	  decided=$$(sed -n "s/^$$name: .*(\([0-9]*\) CCEs, \([0-9]*\) decided, .*/\2/p" tests/cases/index.txt); \
	  [ -n "$$decided" ] || { echo "beat-spacing $(BEATS_CONFIG): no case $$name in tests/cases/index.txt"; exit 1; }; \
	  cces=$$((cces + decided)); \
	done; \
	failed=0; \
	log=$(BEATS_DIR)/$(BEATS_CONFIG)/run.log; \
	$(beats_sim) < /dev/null > $$log 2>&1; \
	status=$$?; \
	if [ $$status -eq 0 ] && grep -q "^BENCH PASS$$" $$log && [ "$$(tail -n 1 $$log)" = "BEATS PASS" ]; then \
	  grep "^beats $(BEATS_CONFIG)" $$log; \
	else \
	  echo "beat-spacing $(BEATS_CONFIG): exit $$status, last line '$$(tail -n 1 $$log)', see $$log"; \
	  grep -m 3 -E "^BEATS FAIL|^BENCH FAIL" $$log; \
	  failed=1; \
	fi; \
	for entry in $(BEATS_FAULTS); do \
	  fault=$${entry%%:*}; signature=$${entry#*:}; \
	  log=$(BEATS_DIR)/$(BEATS_CONFIG)/plant_$$fault.log; \
	  $(beats_sim) +plant=$$fault < /dev/null > $$log 2>&1; \
	  status=$$?; \
	  if [ "$$(tail -n 1 $$log)" != "BEATS PASS" ] && grep -q "^BEATS FAIL: .*$$signature" $$log; then \
	    echo "beat-spacing $(BEATS_CONFIG) $$fault: fails as it must, $$(grep -m 1 "^BEATS FAIL: .*$$signature" $$log)"; \
	  else \
	    echo "beat-spacing $(BEATS_CONFIG) $$fault: the planted fault passed or failed otherwise (exit $$status), see $$log"; \
	    failed=1; \
	  fi; \
	done; \
	test $$failed -eq 0
