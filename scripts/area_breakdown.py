#!/usr/bin/env python3
import argparse
import collections
import json
import re
import sys
from pathlib import Path

import power_breakdown as power
from power_breakdown import BLOCK_LEVEL, UNITS, InputError, list_table

TOLERANCE_UM2 = 0.01
UNIT_NAMES = [unit for unit, _ in UNITS] + [BLOCK_LEVEL]

# CELL CLASSES
# Sign-off's cell_area_um2 holds the standard cells below. Taps, fill and
# decap cells and the SRAMs stand apart.
LOGIC_CLASSES = [f"logic, {unit}" for unit in UNIT_NAMES]
CELL_CLASSES = LOGIC_CLASSES + [
    "scan flops",
    "other flops",
    "broadcast clones",
    "clock gates",
    "clock tree buffers and inverters",
    "scan-enable tree",
    "repair buffers",
    "hold buffers",
    "port buffers",
    "spare clusters",
    "tie cells",
]
TAPS = "taps"
FILL = "fill and decap"
SRAMS = "SRAMs"
SET_APART = [TAPS, FILL, SRAMS]

# Placement copies a broadcast flop as <flop>_copy<N>, and a cluster of
# inverted loads hangs on <flop>_home_inv<N> or <flop>_copy<N>_inv<N>.
CLONE_NAME = re.compile(r"(_copy\d+)+(_inv\d+)?$|_home_inv\d+$")
TAP_CELL = re.compile(r"^TAPCELL")
REPEATER_CELL = re.compile(r"^(BUF|HB|INV|CKINV)[x0-9]")
TOP_LEVEL_CLASSES = {
    "repair buffers": "repair buffers",
    "port buffers": "port buffers",
    "scan enable tree": "scan-enable tree",
}
ROLES = [
    ("clock tree", ["clock tree buffers and inverters"]),
    ("hold", ["hold buffers"]),
    ("repair", ["repair buffers"]),
    ("port", ["port buffers"]),
    ("scan enable", ["scan-enable tree"]),
    ("clone", ["broadcast clones"]),
    ("spare", ["spare clusters"]),
    ("logic", LOGIC_CLASSES),
]
ROLE_OF = {name: role for role, names in ROLES for name in names}


# DEF
def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


COMPONENT_LINE = re.compile(r"^- (\S+) (\S+)(?: \+ .*)? ;$")
SECTION_LINE = re.compile(r"^([A-Z]+) (\d+) ;$")
BUS_BIT = re.compile(r"\[\d+\]$")


class DefReader:
    def __init__(self, path):
        self.path = path
        self.number = 0

    def fail(self, text):
        raise InputError(f"{self.path}:{self.number}: {text}")

    def read(self):
        if not self.path.is_file():
            raise InputError(f"no DEF {self.path}")
        components = {}
        ports = {}
        pin_nets = {}
        connections = collections.defaultdict(list)
        counts = {}
        ended = False
        with self.path.open() as lines:
            for line in lines:
                self.number += 1
                text = line.strip()
                section = SECTION_LINE.match(text)
                if not section:
                    if text == "END DESIGN":
                        ended = True
                        break
                    if text == "PROPERTYDEFINITIONS":
                        self.skip(lines, text)
                        continue
                    if text and not text.endswith(";"):
                        self.fail(f"cannot read '{text[:80]}'")
                    continue
                kind, expected = section.group(1), int(section.group(2))
                if kind == "COMPONENTS":
                    found = self.components(lines, components)
                elif kind == "PINS":
                    found = self.pins(lines, ports, pin_nets)
                elif kind == "NETS":
                    found = self.nets(lines, connections, pin_nets)
                else:
                    found = self.skip(lines, kind)
                if found != expected:
                    self.fail(f"{kind} holds {found} entries, not {expected}")
                counts[kind] = found
        if not ended:
            raise InputError(f"{self.path}: the DEF ends before END DESIGN")
        missing = [kind for kind in ("COMPONENTS", "PINS", "NETS") if kind not in counts]
        if missing:
            raise InputError(f"{self.path}: no {' or '.join(missing)} section")

        unknown = sorted(set(connections) - set(components))
        if unknown:
            raise InputError(f"{self.path}: nets reach {len(unknown)} instances that are not components, first {unknown[0]}")
        instances = {name: (cell, connections.get(name, [])) for name, cell in components.items()}
        return {pin_nets.get(name, name): direction for name, direction in ports.items()}, instances

    def entries(self, lines, kind):
        for line in lines:
            self.number += 1
            text = line.strip()
            if text == f"END {kind}":
                return
            yield text
        self.fail(f"the DEF ends inside {kind}")

    def components(self, lines, components):
        for text in self.entries(lines, "COMPONENTS"):
            match = COMPONENT_LINE.match(text)
            if not match:
                self.fail(f"cannot read the component '{text[:80]}'")
            name = unescape(match.group(1))
            if name in components:
                self.fail(f"component {name} appears twice")
            components[name] = match.group(2)
        return len(components)

    def pins(self, lines, ports, pin_nets):
        entry = []
        found = 0
        for text in self.entries(lines, "PINS"):
            words = text.split()
            if not words:
                continue
            if not entry and words[:1] != ["-"]:
                self.fail(f"cannot read the pin '{text[:80]}'")
            entry.extend(words)
            if words[-1] != ";":
                continue
            found += 1
            fields = {entry[index + 1]: entry[index + 2] for index in range(len(entry) - 2) if entry[index] == "+"}
            if len(entry) < 3 or "NET" not in fields or "DIRECTION" not in fields:
                self.fail(f"pin {entry[1] if len(entry) > 1 else ''} has no NET or DIRECTION")
            if fields.get("USE", "SIGNAL") not in ("POWER", "GROUND"):
                name = unescape(entry[1])
                ports[name] = fields["DIRECTION"].lower()
                pin_nets[name] = unescape(fields["NET"])
            entry = []
        if entry:
            self.fail("a pin is not closed")
        return found

    # The connections stand ahead of the first '+'. The routing after it is
    # only checked for its form, up to the closing ';'.
    def nets(self, lines, connections, pin_nets):
        found = 0
        net = None
        reading = False
        for text in self.entries(lines, "NETS"):
            words = text.split()
            if not words:
                continue
            if net is None:
                if words[:1] != ["-"] or len(words) < 2:
                    self.fail(f"cannot read the net '{text[:80]}'")
                net = unescape(words[1])
                words = words[2:]
                reading = True
                found += 1
            elif not reading:
                self.check_routing(words, net)
            position = 0
            while reading and position < len(words):
                word = words[position]
                if word in ("+", ";"):
                    reading = False
                    break
                if word != "(" or position + 3 >= len(words) or words[position + 3] != ")":
                    self.fail(f"cannot read the connections of {net}")
                owner, pin = unescape(words[position + 1]), unescape(words[position + 2])
                if owner == "PIN":
                    pin_nets[pin] = net
                elif owner == "*":
                    self.fail(f"net {net} connects every instance's {pin}")
                else:
                    connections[owner].append((BUS_BIT.sub("", pin), [net]))
                position += 4
            if words and words[-1] == ";":
                net = None
                reading = False
        if net is not None:
            self.fail(f"net {net} is not closed")
        return found

    # A routing line holds words and points such as ( 167589 146385 ) or
    # ( * 146385 0 ).
    def check_routing(self, words, net):
        if words[0] not in ("+", "NEW", ";"):
            self.fail(f"cannot read the routing of {net}")
        inside = False
        for word in words:
            if word == "(" and not inside:
                inside = True
            elif word == ")" and inside:
                inside = False
            elif "(" in word or ")" in word or inside and word != "*" and not word.lstrip("-").isdigit():
                self.fail(f"cannot read the routing of {net}")
        if inside:
            self.fail(f"cannot read the routing of {net}")

    def skip(self, lines, kind):
        found = 0
        for text in self.entries(lines, kind):
            if text.startswith("- "):
                found += 1
        return found


# CLASSES
def is_scan_flop(design, name):
    pins = design.macros[design.cells[name]]["pins"]
    return "SE" in pins and "SI" in pins


def area_class(design, name, power_class, unit):
    if power_class == "SRAMs":
        return SRAMS
    if power.SPARE_NAME.match(name):
        return "spare clusters"
    if power_class == "spare and tie cells":
        return "tie cells"
    if power_class == "clock gates":
        return "clock gates"
    if power_class == "clock buffers and inverters":
        return "clock tree buffers and inverters"
    if power_class == "hold buffers":
        return "hold buffers"
    if CLONE_NAME.search(name):
        return "broadcast clones"
    if power_class == "flops":
        return "scan flops" if is_scan_flop(design, name) else "other flops"
    top_level = TOP_LEVEL_CLASSES.get(power.top_level_kind(name))
    return top_level or f"logic, {unit}"


def cell_area(macros, cell):
    size = macros.get(cell, {}).get("size")
    if size is None:
        raise InputError(f"cell {cell} has no SIZE in the LEFs")
    return size[0] * size[1]


class Area:
    def __init__(self):
        self.cells = collections.Counter()
        self.area = collections.defaultdict(float)

    def add(self, key, value):
        self.cells[key] += 1
        self.area[key] += value

    def total(self, keys):
        return sum(self.cells[key] for key in keys), sum(self.area[key] for key in keys)


class Layout:
    def __init__(self, source, ports, netlist, macros):
        self.source = source
        unknown = sorted({cell for cell, _ in netlist.values() if cell not in macros})
        if unknown:
            raise InputError(f"{source}: cells {', '.join(unknown[:5])} are in no LEF")
        physical = power.physical_cells(netlist)
        design = power.Design(ports, {name: netlist[name] for name in netlist if name not in physical}, macros)
        unit_of, top_level = power.assign_units(design)
        _, power_class = power.classify_cells(design)

        self.by_class = Area()
        self.by_unit = Area()
        self.top_level = Area()
        self.srams_by_unit = Area()
        self.by_class_unit = Area()
        self.families = Area()
        self.roles = collections.defaultdict(collections.Counter)
        self.spares_in_use = 0
        self.ties = Area()
        for name, (cell, _) in netlist.items():
            area = cell_area(macros, cell)
            if name in physical:
                self.by_class.add(TAPS if TAP_CELL.match(cell) else FILL, area)
                continue
            unit = unit_of[name]
            item = area_class(design, name, power_class[name], unit)
            self.by_class.add(item, area)
            if item == SRAMS:
                self.srams_by_unit.add(unit, area)
                continue
            self.by_unit.add(unit, area)
            self.by_class_unit.add((item, unit), area)
            if name in top_level:
                self.top_level.add(unit, area)
            if power.TIE_CELL.match(cell):
                self.ties.add(item, area)
            if item == "spare clusters" and not power.TIE_CELL.match(cell) and power.is_used(design, name):
                self.spares_in_use += 1
            if REPEATER_CELL.match(cell):
                family = power.THRESHOLD_SUFFIX.sub("", cell)
                self.families.add(family, area)
                self.roles[family][ROLE_OF.get(item, "other")] += 1
        self.family_area = {power.THRESHOLD_SUFFIX.sub("", cell): cell_area(macros, cell)
                            for cell in {cell for cell, _ in netlist.values()} if REPEATER_CELL.match(cell)}

    def counted(self):
        return self.by_class.total(CELL_CLASSES)


# SIGN-OFF
def read_report(path):
    if not path.is_file():
        raise InputError(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    for name in ("cell_area_um2", "macro_area_um2", "placed_cells"):
        if not isinstance(figures.get(name), (int, float)):
            raise InputError(f"{path}: no figure {name}")
    return report


def reconcile(figures, layout):
    cells, area = layout.counted()
    _, srams = layout.by_class.total([SRAMS])
    checks = [
        ("cell_area_um2", figures["cell_area_um2"], area, f"{figures['cell_area_um2']:.4f} um2", f"{area:.4f} um2"),
        ("macro_area_um2", figures["macro_area_um2"], srams, f"{figures['macro_area_um2']:.4f} um2", f"{srams:.4f} um2"),
    ]
    for name, expected, value, shown, found in checks:
        if abs(expected - value) > TOLERANCE_UM2:
            raise InputError(f"{name} is {shown} in the report and {found} in the breakdown")
    if figures["placed_cells"] != cells:
        raise InputError(f"placed_cells is {figures['placed_cells']} in the report and {cells} in the breakdown")


# TABLES
def um2(value):
    return f"{value:,.2f}"


def share(value, total):
    return f"{100 * value / total:.1f}%" if total else "-"


def matching_table(figures, layout):
    cells, area = layout.counted()
    target = figures["cell_area_um2"]
    sums = [
        ("standard cells without taps, fill and decap", []),
        ("the same without tie cells", ["-ties"]),
        ("the same without spare clusters", ["-spare clusters"]),
        ("standard cells and taps", [TAPS]),
        ("standard cells, taps, fill and decap", [TAPS, FILL]),
    ]
    rows = []
    for label, changes in sums:
        count, value = cells, area
        for change in changes:
            if change == "-ties":
                count -= sum(layout.ties.cells.values())
                value -= sum(layout.ties.area.values())
            elif change.startswith("-"):
                count -= layout.by_class.cells[change[1:]]
                value -= layout.by_class.area[change[1:]]
            else:
                count += layout.by_class.cells[change]
                value += layout.by_class.area[change]
        rows.append([label, f"{count:,}", f"{value:,.4f}", f"{round(value - target, 4) + 0.0:+,.4f}"])
    header = ["sum", "cells", "area (um2)", "less cell_area_um2 (um2)"]
    return list_table(header, rows, f"Sums against cell_area_um2 = {target:,.4f} um2 and placed_cells = {figures['placed_cells']:,}")


def class_table(layout):
    _, total = layout.counted()
    rows = []
    for name in CELL_CLASSES:
        rows.append([name, f"{layout.by_class.cells[name]:,}", um2(layout.by_class.area[name]), share(layout.by_class.area[name], total)])
    cells, _ = layout.counted()
    rows.append(["cell area", f"{cells:,}", um2(total), "100.0%"])
    for name in SET_APART:
        rows.append([f"{name} (not in cell area)", f"{layout.by_class.cells[name]:,}", um2(layout.by_class.area[name]), ""])
    return list_table(["cell class", "cells", "area (um2)", "share"], rows, "Cell area by class")


def unit_table(layout):
    _, total = layout.counted()
    rows = []
    for unit in UNIT_NAMES:
        rows.append([unit, f"{layout.by_unit.cells[unit]:,}", um2(layout.by_unit.area[unit]), share(layout.by_unit.area[unit], total),
                     f"{layout.top_level.cells[unit]:,}", um2(layout.top_level.area[unit]),
                     f"{layout.srams_by_unit.cells[unit]}", um2(layout.srams_by_unit.area[unit])])
    cells, _ = layout.counted()
    top_cells, top_area = layout.top_level.total(UNIT_NAMES)
    sram_cells, sram_area = layout.srams_by_unit.total(UNIT_NAMES)
    rows.append(["total", f"{cells:,}", um2(total), "100.0%", f"{top_cells:,}", um2(top_area), f"{sram_cells}", um2(sram_area)])
    header = ["unit", "cells", "area (um2)", "share", "top-level cells", "their area (um2)", "SRAMs", "SRAM area (um2)"]
    return list_table(header, rows, "Standard cell area by unit")


def class_unit_table(layout):
    rows = []
    for name in CELL_CLASSES[len(LOGIC_CLASSES):]:
        if not layout.by_class.cells[name]:
            continue
        rows.append([name] + [um2(layout.by_class_unit.area[(name, unit)]) for unit in UNIT_NAMES] + [um2(layout.by_class.area[name])])
    return list_table(["cell class (um2)"] + UNIT_NAMES + ["total"], rows, "Area of the classes outside logic by unit")


def family_key(family):
    match = re.match(r"^([A-Z]+)x(\d+)", family)
    return (match.group(1), int(match.group(2)), family) if match else (family, 0, family)


def family_table(layout):
    roles = [role for role, _ in ROLES if any(layout.roles[family][role] for family in layout.families.cells)]
    if any(layout.roles[family]["other"] for family in layout.families.cells):
        roles.append("other")
    rows = []
    for family in sorted(layout.families.cells, key=family_key):
        rows.append([family, f"{layout.family_area[family]:.5f}", f"{layout.families.cells[family]:,}", um2(layout.families.area[family])]
                    + [f"{layout.roles[family][role]:,}" for role in roles])
    cells, area = layout.families.total(list(layout.families.cells))
    rows.append(["total", "", f"{cells:,}", um2(area)]
                + [f"{sum(layout.roles[family][role] for family in layout.families.cells):,}" for role in roles])
    header = ["cell", "each (um2)", "cells", "area (um2)"] + [f"{role} cells" for role in roles]
    return list_table(header, rows, "Buffers and inverters by drive strength")


def stage_tables(layouts):
    names = [name for name, _ in layouts]
    area_rows = []
    cell_rows = []
    for item in CELL_CLASSES + ["cell area"] + SET_APART:
        if item == "cell area":
            totals = [layout.counted() for _, layout in layouts]
        else:
            totals = [(layout.by_class.cells[item], layout.by_class.area[item]) for _, layout in layouts]
        label = item if item in CELL_CLASSES + ["cell area"] else f"{item} (not in cell area)"
        area_rows.append([label] + [um2(area) for _, area in totals])
        cell_rows.append([label] + [f"{count:,}" for count, _ in totals])
    return (list_table(["cell class (um2)"] + names, area_rows, "Cell area by class and stage"),
            list_table(["cell class (cells)"] + names, cell_rows, "Cells by class and stage"))


def write_layout(path, layout, report, report_path):
    text = [f".. Generated by scripts/area_breakdown.py from {layout.source}.", ""]
    if report:
        figures = report["figures"]
        text.append(f"The sign-off report {report_path} gives cell_area_um2 = {figures['cell_area_um2']:,.4f} um2 "
                    f"on {figures['placed_cells']:,} placed cells. It counts every standard cell, tie cells and spare "
                    f"clusters included, and leaves out the taps, the fill and decap cells and the SRAMs "
                    f"(macro_area_um2 = {figures['macro_area_um2']:,.2f} um2).\n")
        text.append(matching_table(figures, layout))
    text.append(class_table(layout))
    spares = layout.by_class.cells["spare clusters"]
    text.append(f"Each spare cluster counts with its own tie cell. Besides those tie cells, "
                f"{layout.spares_in_use} of the {spares} spare cells drive a load.\n")
    text.append(unit_table(layout))
    text.append("A top-level cell counts in the one unit that it feeds, or else in the one that drives it, "
                "and otherwise at block level.\n")
    text.append(class_unit_table(layout))
    text.append(family_table(layout))
    path.write_text("\n".join(text))


def write_stages(path, layouts):
    text = [f".. Generated by scripts/area_breakdown.py from {', '.join(str(layout.source) for _, layout in layouts)}.", ""]
    text.extend(stage_tables(layouts))
    path.write_text("\n".join(text))


def read_layout(source, macros):
    if source.suffix == ".def":
        ports, netlist = DefReader(source).read()
    else:
        ports, netlist = power.read_netlist(source)
    return Layout(source, ports, netlist, macros)


def main():
    parser = argparse.ArgumentParser(description="Cell area of a layout by class, unit and drive strength, or by stage.")
    layout_inputs = parser.add_mutually_exclusive_group(required=True)
    layout_inputs.add_argument("--netlist", type=Path, help="the layout's flat netlist")
    layout_inputs.add_argument("--def", dest="def_file", type=Path, help="the layout's DEF")
    layout_inputs.add_argument("--stage", action="append", metavar="NAME=DEF", help="a stage's DEF, repeated in flow order")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--report", type=Path, help="sign-off report.json of the layout, or of the last stage")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        macros = power.read_lefs(arguments.lef)
        report = read_report(arguments.report) if arguments.report else None
        if arguments.stage:
            layouts = []
            for stage in arguments.stage:
                name, separator, source = stage.partition("=")
                if not separator or not name or not source:
                    raise InputError(f"--stage {stage} is not NAME=DEF")
                layouts.append((name, read_layout(Path(source), macros)))
            checked = layouts[-1][1]
        else:
            checked = read_layout(arguments.netlist or arguments.def_file, macros)
        if report:
            reconcile(report["figures"], checked)
    except InputError as error:
        print(f"AREA BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1

    if arguments.stage:
        write_stages(arguments.out, layouts)
        for name, layout in layouts:
            cells, area = layout.counted()
            print(f"  {name:8s} {area:11,.4f} um2 {cells:8,d} cells")
    else:
        write_layout(arguments.out, checked, report, arguments.report)
        for name in CELL_CLASSES:
            print(f"  {name:36s} {checked.by_class.area[name]:10,.2f} um2 {checked.by_class.cells[name]:7,d} cells")
    cells, area = checked.counted()
    if report:
        print(f"cell area {area:,.4f} um2 on {cells:,} cells, sign-off cell_area_um2 {report['figures']['cell_area_um2']:,.4f} um2")
    else:
        print(f"cell area {area:,.4f} um2 on {cells:,} cells, not checked against sign-off")
    print(f"AREA BREAKDOWN PASS: written {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
