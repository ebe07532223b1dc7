#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

CELL = re.compile(r"^\s*(\w+)\s+(\\\S+|[A-Za-z_][\w\[\]]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)", re.S)
FLOP = re.compile(r"^(SDFH|DFFHQN)")
OUTPUTS = {"Y", "QN", "GCLK", "H", "L"}
COPY = re.compile(r"_copy\d+$")


def read_netlist(path):
    flops = {}
    drivers = {}
    for cell, name, body in CELL.findall(Path(path).read_text()):
        pins = {pin: net.strip() for pin, net in PIN.findall(body)}
        name = name.lstrip("\\")
        if FLOP.match(cell):
            flops[name] = pins
        for pin, net in pins.items():
            if pin in OUTPUTS:
                drivers[net] = (cell, name, pins)
    return flops, drivers


# The net behind buffers and inverters, and whether it arrives inverted. A
# copy stands for its source, so that copies that feed copies compare.
def root(net, drivers, copies):
    inverted = False
    while net in drivers:
        cell, name, pins = drivers[net]
        if re.match(r"(BUF|HB|CKBUF)", cell):
            net = pins["A"]
        elif re.match(r"(INV|CKINV)", cell):
            net = pins["A"]
            inverted = not inverted
        elif FLOP.match(cell):
            return copies.get(name, name), inverted
        else:
            break
    return net, inverted


def source_of(name, sources):
    while name not in sources:
        if not COPY.search(name):
            return None
        name = COPY.sub("", name)
    return name


parser = argparse.ArgumentParser(description="Pairs the placement copies of registers with their sources, "
                                             "as hints for the equivalence checker.")
parser.add_argument("final", help="netlist with the copies, the golden design of the job")
parser.add_argument("synthesized", help="netlist without them, the candidate")
parser.add_argument("hint_dir")
parser.add_argument("--spare-prefix", default="spare_",
                    help="name prefix of spare flops, which the final netlist alone holds")
args = parser.parse_args()

final, drivers = read_netlist(args.final)
sources, _ = read_netlist(args.synthesized)
if not final or not sources:
    sys.exit("copy hints: no flip-flops read")

# COPIES AND THEIR SOURCES
# A copy is named after its source, with one _copyN for each round of cloning.
copies = {}
faults = []
spares = 0
for name in sorted(final):
    if name in sources:
        continue
    # A spare flop drives nothing, so it takes no part in the proof.
    if name.startswith(args.spare_prefix):
        if final[name].get("QN", ""):
            faults.append(f"spare flop {name} drives {final[name]['QN']}")
        spares += 1
        continue
    source = source_of(name, sources)
    if source is None:
        faults.append(f"{name} is in the final netlist only and is no copy")
    else:
        copies[name] = source
for name in sorted(set(sources) - set(final)):
    faults.append(f"{name} is missing from the final netlist")

# The job proves the copies equal to their sources only once they hold the
# same value, so each copy must load what its source loads, on its clock.
for name, source in copies.items():
    for pin in ("D", "CLK"):
        if root(final[name][pin], drivers, copies) != root(final[source][pin], drivers, copies):
            faults.append(f"{name} takes {pin} from {final[name][pin]}, its source {source} from {final[source][pin]}")
for fault in faults[:20]:
    print(f"copy hints: {fault}", file=sys.stderr)
if faults:
    sys.exit(1)

# HINTS
lines = []
pairs = sorted(copies.items()) + [(source, source) for source in sorted(set(copies.values()))]
for index, (name, source) in enumerate(pairs):
    lines += [f"word c{index} = A:@q:{name}", f"word o{index} = B:@q:{source}", f"map c{index} = o{index}"]
hint_dir = Path(args.hint_dir)
hint_dir.mkdir(parents=True, exist_ok=True)
(hint_dir / "hints.lec").write_text("\n".join(lines) + "\n")
print(f"copy hints: {len(copies)} copies of {len(set(copies.values()))} registers, "
      f"each on the clock and data of its source; {spares} spare flops left out")
