#!/usr/bin/env python3
"""Nets whose wiring differs between two DEFs of one design, per layer."""
import argparse
import re
import sys
from collections import Counter, defaultdict


def read_nets(path):
    """Return {net: (connections, wiring)} from the NETS section."""
    nets = {}
    section = None
    name = None
    statement = []
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "NETS" and section is None:
                section = "nets"
                continue
            if section != "nets":
                continue
            if words[0] == "END" and len(words) > 1 and words[1] == "NETS":
                break
            statement.append(line.strip())
            if line.rstrip().endswith(";"):
                text = " ".join(statement)
                statement = []
                match = re.match(r"-\s+(\S+)\s*(.*);$", text)
                if not match:
                    raise SystemExit(f"{path}: unparsed net statement: {text[:80]}")
                name, body = match.groups()
                cut = re.search(r"\+\s+(ROUTED|FIXED|COVER|NOSHIELD)\b", body)
                connections = body[:cut.start()] if cut else body
                wiring = body[cut.start():] if cut else ""
                wiring = re.sub(r"\+\s+USE\s+\S+", "", wiring)
                nets[name] = (" ".join(connections.split()), wiring)
    if section is None:
        raise SystemExit(f"{path}: no NETS section")
    return nets


def layers(wiring):
    """Segments per layer of a net's wiring."""
    count = Counter()
    for part in re.split(r"\b(?:ROUTED|NEW|FIXED|COVER)\b", wiring):
        words = part.split()
        if words and re.match(r"M\d+$", words[0]):
            count[words[0]] += 1
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--touched", help="file with the names of the nets that the change rewired")
    args = parser.parse_args()

    before = read_nets(args.before)
    after = read_nets(args.after)
    added = sorted(set(after) - set(before))
    removed = sorted(set(before) - set(after))
    rerouted = sorted(net for net in set(before) & set(after) if before[net][1] != after[net][1])
    rewired = sorted(net for net in set(before) & set(after) if before[net][0] != after[net][0])
    # A net left with one pin, such as an output that the change cut off
    # its load, keeps no wiring.
    unrouted = sorted(net for net in after if not after[net][1] and after[net][0].count("(") > 1
                      and net in before and before[net][1])

    print(f"NETS before {len(before)}, after {len(after)}, added {len(added)}, removed {len(removed)}")
    print(f"REWIRED {len(rewired)} nets change their pins")
    print(f"REROUTED {len(rerouted) + len(added)} nets change their wiring ({len(added)} of them new)")
    per_layer = defaultdict(int)
    for net in rerouted + added:
        for layer, segments in layers(after[net][1]).items():
            per_layer[layer] += 1
    for layer in sorted(per_layer):
        print(f"LAYER {layer} {per_layer[layer]} of the rerouted nets have wiring on it")
    for net in added + rerouted:
        old = dict(layers(before[net][1])) if net in before else {}
        new = dict(layers(after[net][1]))
        print(f"NET {net} before {old} after {new}")

    status = 0
    if removed:
        print(f"FAIL nets removed: {' '.join(removed[:5])}")
        status = 1
    if unrouted:
        print(f"FAIL nets lost their wiring: {' '.join(unrouted[:5])}")
        status = 1
    if args.touched:
        with open(args.touched) as handle:
            touched = set(handle.read().split())
        outside = sorted(set(rerouted + added) - touched)
        print(f"OUTSIDE {len(outside)} rerouted nets are not among the {len(touched)} that the change rewired")
        for net in outside:
            print(f"  {net}")
    return status


if __name__ == "__main__":
    sys.exit(main())
