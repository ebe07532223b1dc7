# ECO SOURCES
# Release 1.2 changes no committed source. Its patches are applied to a
# copy under the build folder, which has its own cases and design file.
ECO_DIR := $(BUILD_DIR)/eco
ECO_SRC := $(ECO_DIR)/src
ECO_DESIGN := $(ECO_DIR)/design.json
ECO_PATCHES ?= eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch
ECO_RTL_FILES := $(addprefix $(ECO_SRC)/,$(RTL_FILES))
ECO_COPIED := $(RTL_FILES) $(sort $(shell find model tb -type f ! -name '*.pyc')) tests/gen_cases.py
ECO_INPUTS := $(ECO_COPIED) $(ECO_PATCHES) design.json eco/source.mk

# The design file names the copy by its path from the project root, which
# is where sign-off runs. The path keeps the build link as it is written.
eco_src_path = $(shell realpath -s -m --relative-to=$(CURDIR) $(ECO_SRC))

.PHONY: eco-src eco-model eco-bench eco-bench-base

# COPY AND PATCHES
# Every patch is tried first, so that one that does not apply exactly
# leaves no half-patched copy behind.
define eco_design_script
import json
import os
import sys

source = sys.argv[1]
rtl_files = sys.argv[2:]
design = json.load(open("design.json"))
bench = design["bench"]
if design["files"] != rtl_files:
    sys.exit("design.json files differ from RTL_FILES")
if bench["data"] != ["tests/cases"]:
    sys.exit("design.json bench data is not tests/cases alone")
cases = source + "/tests/cases"

def moved(path):
    copy = source + "/" + path
    if not os.path.isfile(copy):
        sys.exit("no %s in the copy" % copy)
    return copy

design["files"] = [moved(path) for path in design["files"]]
bench["files"] = [moved(path) for path in bench["files"]]
bench["data"] = [cases]
bench["plusargs"] = [args + " +case_dir=" + cases for args in bench["plusargs"]]
design["model"] = moved(design["model"])
print(json.dumps(design, indent=2))
endef

eco-src: $(ECO_DESIGN)

$(ECO_DESIGN): export ECO_DESIGN_SCRIPT = $(eco_design_script)
$(ECO_DESIGN): $(call stamp,$(ECO_INPUTS)) $(STAMPS)/rtl_files.sha
	@rm -rf $(ECO_SRC) $(ECO_DESIGN) && mkdir -p $(ECO_SRC)
	@cp --parents $(ECO_COPIED) $(ECO_SRC)/
	@: > $(ECO_DIR)/patch.log
	@for patch in $(ECO_PATCHES); do \
	  if ! patch -p1 --dry-run --batch --fuzz=0 -d $(ECO_SRC) < $$patch > $(ECO_DIR)/patch_try.log 2>&1; then \
	    cat $(ECO_DIR)/patch_try.log; echo "eco-src: $$patch does not apply to release 1.1"; exit 1; \
	  fi; \
	done
	@for patch in $(ECO_PATCHES); do \
	  echo "== $$patch" >> $(ECO_DIR)/patch.log; \
	  patch -p1 --batch --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC) < $$patch >> $(ECO_DIR)/patch.log 2>&1 \
	    || { cat $(ECO_DIR)/patch.log; echo "eco-src: $$patch failed"; exit 1; }; \
	done
	@mkdir -p $(ECO_DIR)/tmp
	@cd $(ECO_SRC) && TMPDIR=$(abspath $(ECO_DIR))/tmp \
	  python3 tests/gen_cases.py --out tests/cases --stats > $(abspath $(ECO_DIR))/cases.log 2>&1 \
	  || { tail -n 20 $(abspath $(ECO_DIR))/cases.log; echo "eco-src: the patched generator failed"; exit 1; }
	@grep "^gen_cases:" $(ECO_DIR)/cases.log
	@python3 -c "$$ECO_DESIGN_SCRIPT" $(eco_src_path) $(RTL_FILES) > $@.new || { rm -f $@.new; exit 1; }
	@mv $@.new $@
	@echo "eco-src: $(words $(ECO_PATCHES)) patches on release 1.1 in $(ECO_SRC), design file $@"

# MODEL AND CASES
# The cases of release 1.1 must come back from the patched generator with
# their stimulus unchanged and their expected beats changed by the clamp
# alone (each byte 80 of a beat becomes 81).
eco-model: $(ECO_DESIGN)
	@mkdir -p $(ECO_DIR)/model/tmp
	@cd $(ECO_SRC) && python3 -m model.selftest > $(abspath $(ECO_DIR))/model/selftest.log 2>&1; \
	status=$$?; last=$$(tail -n 1 $(abspath $(ECO_DIR))/model/selftest.log); \
	if [ $$status -eq 0 ] && echo "$$last" | grep -q "^selftest: [0-9]* passed, 0 failed$$"; then \
	  echo "eco-model: $$last"; \
	else grep "^FAIL" $(abspath $(ECO_DIR))/model/selftest.log; echo "eco-model: self-test exit $$status: $$last"; exit 1; fi
	@cd $(ECO_SRC) && TMPDIR=$(abspath $(ECO_DIR))/model/tmp \
	  python3 tests/gen_cases.py --check --out tests/cases > $(abspath $(ECO_DIR))/model/check.log 2>&1 \
	  || { cat $(abspath $(ECO_DIR))/model/check.log; echo "eco-model: the cases of the copy are not the generator's"; exit 1; }
	@echo "eco-model: $$(tail -n 1 $(ECO_DIR)/model/check.log)"
	@failed=0; kept=0; \
	for folder in tests/cases/*/; do \
	  name=$$(basename $$folder); copy=$(ECO_SRC)/tests/cases/$$name; \
	  for file in re.hex apb.hex; do \
	    cmp -s $$folder/$$file $$copy/$$file || { echo "eco-model: $$name/$$file differs from release 1.1"; failed=1; }; \
	  done; \
	  sed -E -e 's/^(3000)80(..)$$/\181\2/' -e 's/^(3000..)80$$/\181/' $$folder/out.hex \
	    | cmp -s - $$copy/out.hex || { echo "eco-model: $$name/out.hex differs from release 1.1 beyond the clamp"; failed=1; }; \
	  kept=$$((kept + 1)); \
	done; \
	missing=$$(grep -Fxv -f $(ECO_SRC)/tests/cases/index.txt tests/cases/index.txt | grep -vc "^//"); \
	if [ $$missing -ne 0 ]; then echo "eco-model: $$missing index lines of release 1.1 are missing"; failed=1; fi; \
	if [ $$kept -lt 20 ] || [ $$failed -ne 0 ]; then echo "eco-model: FAIL"; exit 1; fi; \
	echo "eco-model: the $$kept cases of release 1.1 are kept, their beats changed by the clamp alone"

# BENCH RUNS
# Each plusargs entry of the ECO design runs as sign-off runs it, from the
# project root with the first clock's period last. $(1) is the RTL and $(2)
# the log folder, which gets runs.txt with each run's name and exit status.
ECO_BENCH_FILES = $(ECO_SRC)/tb/models/ICGx1_ASAP7_75t_L.v $(ECO_SRC)/tb/models/fakeram_256x64.v \
	$(ECO_SRC)/tb/odawara_pdcch_tb.sv
ECO_BASE_RTL_FILES ?= $(RTL_FILES)

# The random start (reset_both) begins from a random two-state state, as
# sign-off's simulator gives it, because the RTL's assertions fail on
# unknown state before the first reset.
ECO_RANDOM_START := $(BENCH_RANDOM_START_OPTIONS)

define eco_bench_runs
rm -rf $(2) && mkdir -p $(2) && \
jq -r '.bench.plusargs[]' $(ECO_DESIGN) > $(2)/plusargs.txt && \
period=$$(jq -r '.clocks[0].period_ns' $(ECO_DESIGN)) && \
top=$$(jq -r '.bench.top' $(ECO_DESIGN)) && \
test -s $(2)/plusargs.txt && : > $(2)/runs.txt && \
while read -r args; do \
  name=$$(echo "$$args" | sed -e 's/ *+case_dir=[^ ]*//' -e 's/^+//' -e 's/ +/,/g'); \
  case "$$args" in *+test=reset_both*) state="$(ECO_RANDOM_START)" ;; *) state="" ;; esac; \
  start=$$(date +%s); \
  $(SIM) $(SIM_OPTIONS) $(BENCH_SIM_OPTIONS) $$state $(1) $(ECO_BENCH_FILES) --top $$top \
    $$args +period_ns=$$period < /dev/null > $(2)/$$name.log 2>&1; \
  echo "$$name $$? $$(( $$(date +%s) - start ))" >> $(2)/runs.txt; \
done < $(2)/plusargs.txt
endef

eco-bench: $(ECO_DESIGN)
	@$(call eco_bench_runs,$(ECO_RTL_FILES),$(ECO_DIR)/bench) || { echo "eco-bench: no runs"; exit 1; }
	@failed=0; runs=0; \
	while read -r name status seconds; do \
	  runs=$$((runs + 1)); log=$(ECO_DIR)/bench/$$name.log; last=$$(tail -n 1 $$log); \
	  if [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]; then echo "eco-bench $$name: pass, $$seconds s"; \
	  else echo "eco-bench $$name: exit $$status, $$last, see $$log"; grep -m 3 "BENCH FAIL \[" $$log; failed=1; fi; \
	done < $(ECO_DIR)/bench/runs.txt; \
	if [ $$runs -eq 0 ] || [ $$failed -ne 0 ]; then echo "ECO BENCH FAIL"; exit 1; fi; \
	echo "ECO BENCH PASS: $$runs runs of the patched RTL"

# RELEASE 1.1 ON THE PATCHED BENCH
# The release 1.1 RTL must fail, and only on beats where it sends a byte 80
# that the patched model expects as 81. A run whose cases hold no -128
# passes, and any other failure, a crash or a cut run fails the target.
define eco_base_verdict
import re
import sys

folder = sys.argv[1]
beat_fail = re.compile(r"BENCH FAIL \[(\S+)\] record (\d+): (\d+) of 54 beats differ, "
                       r"first beat (\d+) llr_data ([0-9a-f]{4}) expected ([0-9a-f]{4}) \(.*\)")


def clamp_only(got, expected):
    pairs = [(got[i:i + 2], expected[i:i + 2]) for i in (0, 2)]
    return got != expected and all(g == e or (g, e) == ("80", "81") for g, e in pairs)


failed = []
wrong = []
for line in open(folder + "/runs.txt"):
    name, status, seconds = line.split()
    log = "%s/%s.log" % (folder, name)
    lines = open(log).read().splitlines() or [""]
    summary = re.fullmatch(r"BENCH FAIL (\d+) failures", lines[-1])
    if status == "0" and lines[-1] == "BENCH PASS":
        print("eco-bench-base %s: pass, its cases hold no -128" % name)
        continue
    shown = [text for text in lines if text.startswith("BENCH FAIL [")]
    matches = [beat_fail.fullmatch(text) for text in shown]
    other = [text for text, match in zip(shown, matches)
             if not match or not clamp_only(match.group(5), match.group(6))]
    if status != "0" or not summary or other or len(shown) != int(summary.group(1)):
        wrong.append(name)
        print("eco-bench-base %s: exit %s, %s, see %s" % (name, status, lines[-1], log))
        for text in other[:3]:
            print("  " + text)
        continue
    first = matches[0]
    failed.append((name, first))
    print("eco-bench-base %s: fails as expected, %d records; first case %s record %s beat %s, "
          "llr_data %s where the patched model gives %s"
          % (name, len(shown), first.group(1), first.group(2), first.group(4), first.group(5),
             first.group(6)))

if wrong:
    sys.exit("ECO BENCH-BASE FAIL: %d runs fail for another reason" % len(wrong))
if not failed:
    sys.exit("ECO BENCH-BASE FAIL: the release 1.1 RTL passes the patched bench")
name, first = failed[0]
print("ECO BENCH-BASE PASS: release 1.1 fails %d runs on the clamp alone, first run %s case %s "
      "record %s beat %s (%s, expected %s)"
      % (len(failed), name, first.group(1), first.group(2), first.group(4), first.group(5),
         first.group(6)))
endef

eco-bench-base: export ECO_BASE_VERDICT = $(eco_base_verdict)
eco-bench-base: $(ECO_DESIGN)
	@$(call eco_bench_runs,$(ECO_BASE_RTL_FILES),$(ECO_DIR)/bench-base) || { echo "eco-bench-base: no runs"; exit 1; }
	@python3 -c "$$ECO_BASE_VERDICT" $(ECO_DIR)/bench-base
