#!/usr/bin/env python3
"""Write the design file of each faster speed grade from design.json.

The grade's file differs only in the core clock's period and target, so
that sign-off runs the bench, and with it the power workload, at the
grade's clock. With --check, the committed files must equal the output.
"""
import argparse
import json
import sys

# The bench steps its clock in whole picoseconds and predicts its edges
# from the period, so the period must be a whole number of picoseconds:
# 667 ps, the grade's limit, while the constraints time 666.7 ps.
GRADES = {"1500": 0.667}
CLOCK = "core_clk"


def grade_design(base, period_ns):
    design = json.loads(json.dumps(base))
    clocks = [clock for clock in design["clocks"] if clock["port"] == CLOCK]
    if len(clocks) != 1:
        raise SystemExit(f"grade_design: design.json has {len(clocks)} clocks on {CLOCK}, expected 1")
    clocks[0]["period_ns"] = period_ns
    clocks[0]["target_ns"] = period_ns
    return json.dumps(design, indent=2) + "\n"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", action="store_true")
    args = parser.parse_args()
    with open("design.json") as source:
        base = json.load(source)
    stale = []
    for grade, period_ns in GRADES.items():
        path = f"design_{grade}.json"
        text = grade_design(base, period_ns)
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
            print(f"grade_design: wrote {path}, {CLOCK} at {period_ns} ns")
    if stale:
        print(f"grade_design: {', '.join(stale)} differ from design.json's grades; run scripts/grade_design.py")
        return 1
    if args.check:
        print(f"grade_design: {len(GRADES)} grade design files match design.json")
    return 0


if __name__ == "__main__":
    sys.exit(main())
