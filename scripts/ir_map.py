"""Print sign-off's static IR drop as a coarse map, for the run records.

Reads ir/NET.voltage.csv from a sign-off output folder and prints, for
each net, the worst instances and the largest drop in each square bin.
"""

import argparse
import csv
import sys
from pathlib import Path


def drop_map(path, net, supply, bin_um, worst):
    rows = []
    with open(path, newline="") as handle:
        for row in csv.DictReader(handle):
            volts = float(row["Voltage"])
            drop = supply - volts if net == "VDD" else volts
            rows.append((row["Instance"], float(row["X location"]), float(row["Y location"]), drop))
    if not rows:
        raise SystemExit(f"{path}: no voltages")
    rows.sort(key=lambda item: -item[3])
    peak = rows[0][3]
    print(f"{net}: worst {peak * 1e3:.2f} mV ({peak / supply * 100:.2f}%), "
          f"mean {sum(item[3] for item in rows) / len(rows) * 1e3:.2f} mV over {len(rows)} pins")
    for name, x, y, drop in rows[:worst]:
        print(f"  {drop * 1e3:6.2f} mV  ({x:7.2f}, {y:7.2f})  {name}")
    columns = int(max(item[1] for item in rows) // bin_um) + 1
    lines = int(max(item[2] for item in rows) // bin_um) + 1
    grid = [[0.0] * columns for _ in range(lines)]
    for _, x, y, drop in rows:
        cell = grid[int(y // bin_um)]
        cell[int(x // bin_um)] = max(cell[int(x // bin_um)], drop)
    print(f"  largest drop in mV per {bin_um:g} um bin, north at the top, x from 0 at the left")
    for line in range(lines - 1, -1, -1):
        print(f"  {line * bin_um:5.0f} " + " ".join(f"{value * 1e3:3.0f}" for value in grid[line]))


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("folder", help="sign-off output folder, holding ir/")
    parser.add_argument("--volts", type=float, default=0.7)
    parser.add_argument("--bin", type=float, default=10.0)
    parser.add_argument("--worst", type=int, default=5)
    args = parser.parse_args()
    for net in ("VDD", "VSS"):
        path = Path(args.folder) / "ir" / f"{net}.voltage.csv"
        if not path.is_file():
            sys.exit(f"{path}: missing")
        drop_map(path, net, args.volts, args.bin, args.worst)


if __name__ == "__main__":
    main()
