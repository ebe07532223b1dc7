# EQUIVALENCE
# Two eqcheck jobs make the chain from the RTL to the final netlist. The RTL
# ties the scan outputs low while the chains drive them in the layout, so
# they are taken off the reference and off copies of both netlists, and the
# jobs hold scan_en at 0. eqcheck refuses a path through a link and inputs
# in its working folder, so it runs in the real folder with the inputs one
# below.
.PHONY: equiv-synth equiv

EQUIV_LIB_DIR := $(FLOW_HOME)/platforms/asap7/lib/NLDM
EQUIV_LIBS := $(foreach vt,LVT RVT SLVT,$(addprefix $(EQUIV_LIB_DIR)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SEQ_$(vt)_SS_nldm_220123.lib SIMPLE_$(vt)_SS_nldm_211120.lib.gz)) $(addprefix $(EQUIV_LIB_DIR)/,$(addsuffix .lib,$(SRAM_MASTERS)))
EQUIV_LIBERTY = $$(printf "'%s', " $(EQUIV_LIBS) | sed 's/, $$//')

# SCAN OUTPUTS OFF
# The two netlists write their port lists differently.
SYNTH_SCAN_OFF := -e 's/^\( *scan_en, scan_in\), scan_out);$$/\1);/' \
  -e 's/^\( *\)output \[15:0\] scan_out;$$/\1wire [15:0] scan_out;/'
FINAL_SCAN_OFF := -e 's/^\( *\)scan_in,$$/\1scan_in);/' -e '/^ *scan_out);$$/d' \
  -e 's/^ output \[15:0\] scan_out;$$/ wire [15:0] scan_out;/'

# RTL AND SYNTHESIZED NETLIST
# gatesyn's word-level reference of the RTL is the golden design, with the
# synthesis stages as hints.
EQUIV_SYNTH_DIR := $(BUILD_DIR)/equiv_synth

equiv-synth: $(NETLIST)
	rm -rf $(EQUIV_SYNTH_DIR) && mkdir -p $(EQUIV_SYNTH_DIR)/in
	$(SYNTH) ref --top $(DESIGN) $(addprefix --lib ,$(EQUIV_LIBS)) $(addprefix -D ,$(RTL_DEFINES)) --remove-port scan_out \
	  -o $(EQUIV_SYNTH_DIR)/in/ref.v $(RTL_FILES) > $(EQUIV_SYNTH_DIR)/ref.log 2>&1 || (tail -20 $(EQUIV_SYNTH_DIR)/ref.log; exit 1)
	sed $(SYNTH_SCAN_OFF) $(NETLIST) > $(EQUIV_SYNTH_DIR)/in/net.v
	grep -q '^ *wire \[15:0\] scan_out;$$' $(EQUIV_SYNTH_DIR)/in/net.v
	! grep -q 'scan_in, scan_out);$$' $(EQUIV_SYNTH_DIR)/in/net.v
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	  -e "s|@HINTS@|$$(readlink -f $(SYNTH_DIR))/stages|" tools/eqcheck.yaml.in > $(EQUIV_SYNTH_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_SYNTH_DIR))" && $(EQCHECK) $(EQCHECK_OPTIONS) job.yaml > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	@grep -h "Verdict" $(EQUIV_SYNTH_DIR)/run.log

# SYNTHESIZED AND FINAL NETLIST
# The placement copies of the broadcast registers have no reset, and eqcheck
# cannot show that the reset leaves a copy equal to its source, so a job
# with the final netlist as candidate ends with no answer. The final netlist
# is therefore the golden design: each copy is mapped to its source, which
# proves that the final netlist, with its copies holding their sources'
# values, steps and answers exactly as the synthesized one. copy_hints.py
# stops unless every copy takes the data and the clock of its source, and
# every clock gate passes the clock in reset, so the first edge of the reset
# brings each copy to its source's value.
EQUIV_DIR := $(BUILD_DIR)/equiv
EQUIV_FINAL ?= $(BUILD_DIR)/final/$(DESIGN).v

equiv: $(BUILD_DIR)/final/final.odb $(NETLIST)
	rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	sed $(FINAL_SCAN_OFF) $(EQUIV_FINAL) > $(EQUIV_DIR)/in/net.v
	grep -q '^ wire \[15:0\] scan_out;$$' $(EQUIV_DIR)/in/net.v
	! grep -q '^ *scan_out);$$' $(EQUIV_DIR)/in/net.v
	sed $(SYNTH_SCAN_OFF) $(NETLIST) > $(EQUIV_DIR)/in/synth.v
	grep -q '^ *wire \[15:0\] scan_out;$$' $(EQUIV_DIR)/in/synth.v
	python3 tools/copy_hints.py $(EQUIV_DIR)/in/net.v $(EQUIV_DIR)/in/synth.v $(EQUIV_DIR)/in/copies
	sed -e 's|@TOP@|$(DESIGN)|' -e "s|@LIBERTY@|$(EQUIV_LIBERTY)|" \
	  -e "s|@HINTS@|$$(readlink -f $(EQUIV_DIR))/in/copies|" tools/eqcheck_final.yaml.in > $(EQUIV_DIR)/job.yaml
	cd "$$(readlink -f $(EQUIV_DIR))" && $(EQCHECK) $(EQCHECK_OPTIONS) job.yaml > run.log 2>&1 \
	  || (tail -5 run.log; exit 1)
	@grep -h "Verdict" $(EQUIV_DIR)/run.log

# A PROOF THAT MUST FAIL
# The same job on a netlist that is known to differ, such as an older
# release's against a changed RTL. It passes only when the checker finds
# a difference, and prints the first output and the registers that it
# names.
.PHONY: equiv-refused

equiv-refused:
	@if $(MAKE) --no-print-directory equiv > $(EQUIV_DIR).log 2>&1; then \
	  echo "equiv-refused: $(EQUIV_FINAL) was proven equivalent, so the proof cannot see the change"; exit 1; fi
	@grep -q "Verdict: NOT-EQUIVALENT" $(EQUIV_DIR)/run.log \
	  || { tail -5 $(EQUIV_DIR).log; echo "equiv-refused: the job ended without a difference"; exit 1; }
	@grep -h "Found difference for PO\|diagnosis: suspect\|Verdict" $(EQUIV_DIR)/run.log | cut -d' ' -f4- | cut -c1-200
