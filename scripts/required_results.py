#!/usr/bin/env python3
"""Print the two required results of one or more builds from their routed checks."""
import re
import sys
from pathlib import Path

STAGES = ("P1", "P2", "P3", "P4", "P5", "M1", "M2", "M3", "T1", "T2")


class ReportError(Exception):
    pass


def read(path):
    if not path.is_file():
        raise ReportError(f"{path} is missing")
    return path.read_text()


# STAGE BALANCE
def stage_balance(checks):
    text = read(checks / "stage_balance.txt")
    stages = {}
    for match in re.finditer(r"^(\S+)\s+(\d+)\s+([\d.]+)\s+(-?[\d.]+)\s+(\S+) <- (\S+)$", text, re.M):
        stages[match.group(1)] = (float(match.group(3)), match.group(5), match.group(6))
    missing = [stage for stage in STAGES if stage not in stages]
    if missing:
        raise ReportError(f"stage balance has no row for {', '.join(missing)}")
    limit = re.search(r"every stage must reach ([\d.]+) ps \(15% of ([\d.]+) ps", text)
    if not limit or "CHECK STAGE_BALANCE PASS" not in text:
        raise ReportError("stage balance has no limit line or no pass")
    slowest = max(STAGES, key=lambda stage: stages[stage][0])
    fastest = min(STAGES, key=lambda stage: stages[stage][0])
    period = float(limit.group(2))
    return {
        "slowest": (slowest, *stages[slowest]),
        "fastest": (fastest, *stages[fastest]),
        "spread": stages[slowest][0] - stages[fastest][0],
        "limit": 0.15 * period,
    }


# FANOUT AND EQUIVALENCE
def fanout(checks):
    text = read(checks / "fanout.txt")
    if "CHECK FANOUT PASS" not in text:
        raise ReportError("fanout check did not pass")
    rows = re.findall(r"^\s+(\d+)\s+(\S+_ASAP7_75t_\w+)\s+(\S+)$", text, re.M)
    if not rows:
        raise ReportError("fanout report lists no flip-flop")
    loads, cell, flop = max(rows, key=lambda row: int(row[0]))
    equiv = read(checks / "equiv.txt")
    copies = re.search(r"copy hints: (\d+) copies of (\d+) registers", equiv)
    verdicts = re.findall(r"Verdict: (\w+)", equiv)
    if not copies or len(verdicts) != 2:
        raise ReportError("equivalence report lacks the copy count or one of the two verdicts")
    return {"loads": int(loads), "flop": flop, "copies": int(copies.group(1)),
            "sources": int(copies.group(2)), "verdicts": verdicts}


def main(arguments):
    if not arguments:
        raise ReportError("usage: required_results.py NAME=BUILD_DIR ...")
    for argument in arguments:
        name, _, build = argument.partition("=")
        checks = Path(build) / "checks" / "routed"
        balance = stage_balance(checks)
        loads = fanout(checks)
        slow, fast = balance["slowest"], balance["fastest"]
        print(f"{name}")
        print(f"  slowest {slow[0]} {slow[1]:.1f} ps  {slow[2]} <- {slow[3]}")
        print(f"  fastest {fast[0]} {fast[1]:.1f} ps  {fast[2]} <- {fast[3]}")
        print(f"  spread {balance['spread']:.1f} ps, limit {balance['limit']:.2f} ps")
        print(f"  largest fanout {loads['loads']} at {loads['flop']}")
        print(f"  copies {loads['copies']} of {loads['sources']} flip-flops")
        print(f"  equivalence RTL to synthesized {loads['verdicts'][0]}, synthesized to final {loads['verdicts'][1]}")


if __name__ == "__main__":
    try:
        main(sys.argv[1:])
    except (ReportError, OSError) as error:
        print(f"REQUIRED RESULTS FAIL: {error}")
        sys.exit(1)
