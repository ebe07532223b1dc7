#!/usr/bin/env python3
import argparse
import math
import re
import sys
from pathlib import Path

# Ends within this much of the flow's worst slack are counted.
WINDOW_PS = 60.0

CHECKS = [("setup", "SS", "max"), ("hold", "FF", "min")]

# Each part is the difference of two neighbouring timings.
TIMINGS = [
    ("flow", "flow"),
    ("corner", "corner"),
    ("signoff_spef", "signoff_spef"),
    ("signoff_timer", "signoff_timer"),
    ("signoff", None),
]
PARTS = [
    ("session", "flow", "corner"),
    ("extraction", "corner", "signoff_spef"),
    ("timer", "signoff_spef", "signoff_timer"),
    ("rest", "signoff_timer", "signoff"),
]


def fail(message):
    sys.exit(f"swap_margin: {message}")


def plain(name):
    return name.replace("\\", "")


def read_table(path):
    if not path.is_file():
        fail(f"cannot read {path}")
    slacks = {}
    with path.open() as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header[:3] != ["side", "end", "slack_ps"]:
            fail(f"{path} has no table header")
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            end = plain(fields[1])
            slack = float(fields[2])
            slacks[end] = min(slack, slacks.get(end, math.inf))
    if not slacks:
        fail(f"{path} holds no end")
    return slacks


# Sign-off's own table holds one line a path group and end, in ns.
def read_signoff(path, side):
    if not path.is_file():
        fail(f"cannot read {path}")
    slacks = {}
    worst = None
    with path.open() as stream:
        for line in stream:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "slack" and fields[1] == side:
                end = plain(fields[5])
                slacks[end] = min(1000.0 * float(fields[4]), slacks.get(end, math.inf))
            elif fields[0] == "worst" and fields[1] == side:
                worst = 1000.0 * float(fields[2])
    if not slacks or worst is None:
        fail(f"{path} gives no {side} slack")
    if abs(min(slacks.values()) - worst) > 0.01:
        fail(f"{path}: least end slack {min(slacks.values()):.3f} ps is not the worst {worst:.3f} ps")
    return slacks


def percentile(values, share):
    ordered = sorted(values)
    position = share * (len(ordered) - 1)
    low = math.floor(position)
    high = min(low + 1, len(ordered) - 1)
    return ordered[low] + (ordered[high] - ordered[low]) * (position - low)


def summary(values):
    return (max(values), percentile(values, 0.999), percentile(values, 0.99),
            sum(values) / len(values), min(values))


# DERATES
# Every session must hold the same derates as sign-off's, and give the
# SRAM the same clock-to-output delays.
def derates(path):
    lines = set()
    for line in path.read_text().splitlines():
        if line.startswith("set_timing_derate"):
            words = [re.sub(r"^(\d+\.\d*?)0*$", r"\1", word) for word in line.split()]
            lines.add(" ".join(words))
    if not lines:
        fail(f"{path} holds no derate")
    return lines


def sram_delays(path):
    found = re.findall(r"^\s*(?:\S+\s+){2}(\S+)\s+\S+ [v^] \S+/rd_out\[\d+\] \(fakeram\w+\)",
                       path.read_text(), re.M)
    if not found:
        fail(f"{path} shows no SRAM clock-to-output delay")
    return sorted(set(round(float(delay), 1) for delay in found))


def check_derates(tables, signoff_run, timer_as_signoff):
    reference = {}
    for corner in ("SS", "FF"):
        if timer_as_signoff:
            reference[corner] = derates(tables / f"signoff_timer_{corner}_effective.sdc")
        else:
            reference[corner] = derates(signoff_run / "timing/func" / corner / "effective.sdc")
    rows = []
    for name, prefix in TIMINGS:
        if prefix is None:
            continue
        for corner in ("SS", "FF"):
            session = f"{prefix}_{corner}" if prefix != "flow" else prefix
            sdc = tables / f"{session}_effective.sdc"
            if not sdc.is_file():
                fail(f"cannot read {sdc}")
            if session in (row[0] for row in rows):
                continue
            held = derates(sdc)
            if held != reference[corner]:
                fail(f"{sdc} derates {sorted(held)} differ from sign-off's {sorted(reference[corner])}")
            rows.append((session, sram_delays(tables / f"{session}_sram.txt")))
    delays = set(tuple(row[1]) for row in rows)
    if len(delays) != 1:
        fail(f"SRAM clock-to-output delays differ between sessions: {rows}")
    return rows[0][1], len(rows)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("tables", type=Path)
    parser.add_argument("signoff_run", type=Path)
    parser.add_argument("--window", type=float, default=WINDOW_PS)
    parser.add_argument("--timer-as-signoff", action="store_true",
                        help="for a layout that sign-off did not time: signoff_timer stands for it")
    arguments = parser.parse_args()
    timings_used = TIMINGS[:-1] if arguments.timer_as_signoff else TIMINGS
    parts_used = PARTS[:-1] if arguments.timer_as_signoff else PARTS
    reference = "signoff_timer" if arguments.timer_as_signoff else "signoff"

    sram, sessions = check_derates(arguments.tables, arguments.signoff_run, arguments.timer_as_signoff)
    print(f"derates: {sessions} sessions hold sign-off's derate lines; "
          f"SRAM clock to output {' and '.join(f'{delay:.1f}' for delay in sram)} ps in each")
    print()

    for check, corner, side in CHECKS:
        timings = {}
        for name, prefix in timings_used:
            if prefix is None:
                path = arguments.signoff_run / "timing/func" / corner / "sta.tsv"
                timings[name] = read_signoff(path, side)
            else:
                timings[name] = read_table(arguments.tables / f"{prefix}_{corner}_{side}.tsv")
        ends = set.intersection(*(set(slacks) for slacks in timings.values()))
        for name, slacks in timings.items():
            missing = len(slacks) - len(ends)
            if missing > 0.002 * len(slacks):
                fail(f"{check}: {missing} of {len(slacks)} ends of {name} are missing elsewhere")
        flow = timings["flow"]
        worst = min(flow[end] for end in ends)
        near = sorted(end for end in ends if flow[end] <= worst + arguments.window)

        print(f"{check} at {corner}: {len(ends)} ends in every timing, {len(near)} within "
              f"{arguments.window:.0f} ps of the flow's worst")
        print("  worst slack (ps): " + ", ".join(
            f"{name} {min(timings[name][end] for end in ends):.2f}" for name in timings))
        print(f"  {'flow - sign-off (ps)':<38} {'worst':>8} {'p99.9':>8} {'p99':>8} {'mean':>8} {'least':>8}")
        parts = parts_used + [("total", "flow", reference)]
        for part, left, right in parts:
            values = [timings[left][end] - timings[right][end] for end in near]
            print(f"  {part + ' (' + left + ' - ' + right + ')':<38} "
                  + " ".join(f"{value:8.2f}" for value in summary(values)))
        signoff = timings[reference]
        total = {end: flow[end] - signoff[end] for end in ends}
        top = max(near, key=total.get)
        print(f"  largest total at {top}: flow {flow[top]:.2f}, sign-off {signoff[top]:.2f}")

        # Groups of ends
        groups = [
            ("ports", [end for end in near if "/" not in end]),
            ("SRAM pins", [end for end in near if "u_ram/" in end]),
            ("other pins", [end for end in near if "/" in end and "u_ram/" not in end]),
        ]
        for label, group in groups:
            if group:
                session = [flow[end] - timings["corner"][end] for end in group]
                print(f"  {label}: {len(group)} ends, largest session part {max(session):.2f}, "
                      f"largest total {max(total[end] for end in group):.2f}")
        for window in (10.0, 20.0, 40.0):
            group = [end for end in near if flow[end] <= worst + window]
            print(f"  within {window:.0f} ps of the worst: {len(group)} ends, "
                  f"largest total {max(total[end] for end in group):.2f}")
        signoff_worst = min(signoff[end] for end in ends)
        group = [end for end in ends if signoff[end] <= signoff_worst + arguments.window]
        print(f"  within {arguments.window:.0f} ps of sign-off's worst instead: {len(group)} ends, "
              f"largest total {max(total[end] for end in group):.2f}")
        print()


if __name__ == "__main__":
    main()
