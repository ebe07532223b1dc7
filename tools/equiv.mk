# EQUIVALENCE
# eqcheck proves the final netlist against gatesyn's word-level reference
# of the RTL, with the synthesis stages as hints. The RTL ties the scan
# outputs low while the chains drive them in the netlist, so they are taken
# off the reference and off a copy of the netlist, and the job holds
# scan_en at 0. eqcheck refuses a path through a link and inputs in its
# working folder, so it runs in the real folder with the inputs one below.
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(EQUIV_LIB_DIR)/fakeram_256x64.lib

equiv: $(BUILD_DIR)/final/final.odb $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_DIR)/ref.log; exit 1)
	sed -e 's/^\( *\)scan_in,$$/\1scan_in);/' -e '/^ *scan_out);$$/d' \
	  -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/' \
	  $(BUILD_DIR)/final/$(DESIGN).v > $(EQUIV_DIR)/in/net.v
	grep -q '^ wire \[15:0\] scan_out;$$' $(EQUIV_DIR)/in/net.v
	! grep -q '^ *scan_out);$$' $(EQUIV_DIR)/in/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	  -e "s|@HINTS@|$$(readlink -f $(SYNTH_DIR))/stages|" tools/eqcheck.yaml.in > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQCHECK) $(EQCHECK_OPTIONS) job.yaml > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	@grep -h "Verdict" $(EQUIV_DIR)/run.log

# The synthesized netlist against the RTL, the first link of the chain that
# sign-off's own equiv check (final against synthesized) closes.
EQUIV_SYNTH_DIR := $(BUILD_DIR)/equiv_synth

equiv-synth: $(NETLIST)
	rm -rf $(EQUIV_SYNTH_DIR) && mkdir -p $(EQUIV_SYNTH_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	  -o $(EQUIV_SYNTH_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_SYNTH_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_SYNTH_DIR)/ref.log; exit 1)
	sed -e 's/^\( *scan_en, scan_in\), scan_out);$$/\1);/' \
	  -e 's/^\( *\)output \[15:0\] scan_out;$$/\1wire [15:0] scan_out;/' \
	  $(NETLIST) > $(EQUIV_SYNTH_DIR)/in/net.v
	grep -q '^ *wire \[15:0\] scan_out;$$' $(EQUIV_SYNTH_DIR)/in/net.v
	! grep -q 'scan_in, scan_out);$$' $(EQUIV_SYNTH_DIR)/in/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')|" \
	  -e "s|@HINTS@|$$(readlink -f $(SYNTH_DIR))/stages|" tools/eqcheck.yaml.in > $(EQUIV_SYNTH_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_SYNTH_DIR))" && $(EQCHECK) $(EQCHECK_OPTIONS) job.yaml > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	@grep -h "Verdict" $(EQUIV_SYNTH_DIR)/run.log
