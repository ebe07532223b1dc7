#!/usr/bin/env python3
"""Compare the timing tables of two Liberty views of one block, arc by arc."""
import argparse
import re
import sys
from collections import defaultdict

GROUP = re.compile(r'^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{')
ATTRIBUTE = re.compile(r'^\s*(\w+)\s*:\s*"?([^";]*)"?\s*;')
TABLES = ("cell_rise", "cell_fall", "rise_transition", "fall_transition",
          "rise_constraint", "fall_constraint")


def read_tables(path):
    """Return {(pin, arc, table): (template values, values)} and the templates."""
    tables = {}
    templates = {}
    variable_names = {}
    variables = []
    stack = []
    arc_count = defaultdict(int)
    arc = None
    table = None
    values = []
    template = None
    indexes = []
    with open(path) as handle:
        for line in handle:
            group = GROUP.match(line)
            if group:
                kind, name = group.groups()
                stack.append((kind, name))
                if kind == "timing":
                    pin = next(n for k, n in reversed(stack) if k == "pin")
                    arc_count[pin] += 1
                    arc = [pin, arc_count[pin], "", ""]
                elif kind in TABLES:
                    table = kind
                    template = name
                    values = []
                elif kind.endswith("_template"):
                    template = name
                    indexes = []
                    variables = []
                continue
            attribute = ATTRIBUTE.match(line)
            if attribute and arc is not None and stack and stack[-1][0] == "timing":
                key, value = attribute.groups()
                if key == "related_pin":
                    arc[2] = value
                elif key == "timing_type":
                    arc[3] = value
            if "values" in line or (table and line.lstrip().startswith('"')):
                values.extend(float(number) for number in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("values")[-1]))
            if attribute and stack and stack[-1][0].endswith("_template") and attribute.group(1).startswith("variable_"):
                variables.append(attribute.group(2))
            if re.match(r"^\s*index_\d", line):
                indexes.append(tuple(float(n) for n in re.findall(r"-?\d+\.?\d*(?:e-?\d+)?", line.split("(", 1)[1])))
            if line.strip().startswith("}"):
                kind, name = stack.pop()
                if kind in TABLES and arc is not None:
                    key = (arc[0], "%s %s #%d" % (arc[2], arc[3], arc[1]), kind)
                    tables[key] = (template, values)
                    table = None
                elif kind.endswith("_template"):
                    templates[name] = tuple(indexes)
                    variable_names[name] = tuple(variables)
                elif kind == "timing":
                    arc = None
    if not tables:
        sys.exit(f"{path}: no timing tables")
    return tables, templates, variable_names


def port_group(pin):
    return pin.split("[")[0]


def axis_weights(points, x):
    """Two neighbours and weights on one axis, extrapolating at the ends."""
    if len(points) == 1:
        return [(0, 1.0)]
    upper = next((i for i, point in enumerate(points) if point >= x), len(points) - 1)
    upper = min(max(upper, 1), len(points) - 1)
    lower = upper - 1
    fraction = (x - points[lower]) / (points[upper] - points[lower])
    return [(lower, 1.0 - fraction), (upper, fraction)]


def evaluate(indexes, values, point):
    """A table's value at a point of its own variables, bilinear."""
    if len(indexes) == 1:
        return sum(weight * values[i] for i, weight in axis_weights(indexes[0], point[0]))
    width = len(indexes[1])
    return sum(w1 * w2 * values[i * width + j]
               for i, w1 in axis_weights(indexes[0], point[0])
               for j, w2 in axis_weights(indexes[1], point[1]))


# The operating point of the sign-off constraints: ports see 5 fF, and
# 40 ps stands for the slew of a clock or a data input at the top.
SLEW = 40.0
LOAD = 5.0


def operating_point(variable):
    if variable.endswith("capacitance"):
        return LOAD
    if variable.endswith("transition"):
        return SLEW
    sys.exit(f"unknown table variable {variable}")


def grid(indexes):
    if len(indexes) == 1:
        return [(x,) for x in indexes[0]]
    return [(x, y) for x in indexes[0] for y in indexes[1]]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    args = parser.parse_args()
    before, before_templates, before_variables = read_tables(args.before)
    after, after_templates, _ = read_tables(args.after)
    only_before = sorted(set(before) - set(after))
    only_after = sorted(set(after) - set(before))
    worst = defaultdict(lambda: (0.0, None))
    at_point = defaultdict(lambda: (0.0, None))
    reshaped = []
    for key in sorted(set(before) & set(after)):
        (template_before, values_before), (template_after, values_after) = before[key], after[key]
        indexes_before = before_templates.get(template_before)
        indexes_after = after_templates.get(template_after)
        if (indexes_before is None or indexes_after is None or len(indexes_before) != len(indexes_after)
                or len(values_before) != len(grid(indexes_before))
                or len(values_after) != len(grid(indexes_after))):
            reshaped.append(key)
            continue
        # Both tables are read at the index points of the earlier view.
        points = grid(indexes_before)
        change = max((evaluate(indexes_after, values_after, point) - value
                      for point, value in zip(points, values_before)), key=abs)
        group = (port_group(key[0]), key[2])
        if abs(change) >= abs(worst[group][0]):
            worst[group] = (change, key)
        point = tuple(operating_point(name) for name in before_variables[template_before])
        shift = evaluate(indexes_after, values_after, point) - evaluate(indexes_before, values_before, point)
        if abs(shift) >= abs(at_point[group][0]):
            at_point[group] = (shift, key)
    print(f"# generated by scripts/lib_compare.py from {args.before} and {args.after}")
    print(f"ARCS compared {len(set(before) & set(after)) - len(reshaped)} tables, "
          f"{len(reshaped)} of another shape, {len(only_before)} only before, {len(only_after)} only after")
    for key in (only_before + only_after)[:10]:
        print(f"  UNMATCHED {key[0]} {key[1]} {key[2]}")
    for key in reshaped[:10]:
        print(f"  RESHAPED {key[0]} {key[1]} {key[2]}")
    for group in sorted(worst, key=lambda item: -abs(worst[item][0])):
        change, key = worst[group]
        shift, point_key = at_point[group]
        print(f"PORT {group[0]:<14} {group[1]:<16} largest change {change:+8.2f} ps, "
              f"{shift:+8.2f} ps at {SLEW:g} ps and {LOAD:g} fF, at {point_key[0]} {point_key[1]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
