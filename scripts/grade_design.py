#!/usr/bin/env python3
"""Write the design files of the speed grades and derivatives from design.json.

A faster grade's file differs only in the core clock's period and target,
so that sign-off runs the bench, and with it the power workload, at the
grade's clock. The wide-memory derivative's file adds the define and the
files that choose its memories, and names its macros. With --check, the
committed files must equal the output.
"""
import argparse
import json
import sys

# The bench steps its clock in whole picoseconds and predicts its edges
# from the period, so the period must be a whole number of picoseconds:
# 667 ps, the grade's limit, while the constraints time 666.7 ps.
GRADES = {"1500": 0.667}
CLOCK = "core_clk"

# Memory organizations other than the grade's, with their define, files
# and macros; the same lists stand in flow/config.mk.
MEMORIES = {
    "wide": {
        "defines": ["PDCCH_WIDE_MEMORY"],
        "files": ["rtl/wide/pdcch_ll_store.sv", "rtl/wide/pdcch_sram_256x128.sv",
                  "rtl/wide/pdcch_sram_256x256.sv"],
        "macros": ["fakeram_256x128", "fakeram_256x64", "fakeram7_256x256"],
    },
}


def grade_design(base, period_ns):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: design.json has {len(clocks)} clocks on {CLOCK}, expected 1")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def memory_design(base, memory):
    design = json.loads(json.dumps(base))
    if design.get("defines"):
        raise SystemExit(f"grade_design: design.json already has defines {design['defines']}")
    missing = [name for name in memory["files"] if name in design["files"]]
    if missing:
        raise SystemExit(f"grade_design: design.json already lists {', '.join(missing)}")
    design["files"] = design["files"] + memory["files"]
    design["defines"] = memory["defines"]
    design["macros"] = memory["macros"]
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open("design.json") as source:
        base = json.load(source)
    stale = []
    outputs = [(f"design_{grade}.json", grade_design(base, period_ns), f"{CLOCK} at {period_ns} ns")
               for grade, period_ns in GRADES.items()]
    outputs += [(f"design_{name}.json", memory_design(base, memory), f"defines {', '.join(memory['defines'])}")
                for name, memory in MEMORIES.items()]
    for path, text, label in outputs:
        if args.check:
            try:
                with open(path) as committed:
                    if committed.read() != text:
                        stale.append(path)
            except FileNotFoundError:
                stale.append(path)
        else:
            with open(path, "w") as out:
                out.write(text)
            print(f"grade_design: wrote {path}, {label}")
    if stale:
        print(f"grade_design: {', '.join(stale)} differ from design.json; run scripts/grade_design.py")
        return 1
    if args.check:
        print(f"grade_design: {len(outputs)} design files match design.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
