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
