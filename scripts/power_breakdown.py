#!/usr/bin/env python3
import argparse
import collections
import json
import math
import re
import sys
import tomllib
from pathlib import Path

# UNITS
# Rows in the order of the data flow, each with the instance prefixes that
# the top module gives its parts.
UNITS = [
    ("input stage", ("u_input",)),
    ("REG buffer", ("u_reg_buffer",)),
    ("DMRS estimator", ("u_dmrs_estimator",)),
    ("metric precompute", ("u_precompute",)),
    ("joint metric array", ("u_metric_array",)),
    ("classifier", ("u_classifier",)),
    ("APB and crossings", ("u_apb_regs", "u_cfg_sync", "u_apb_reset_sync", "u_core_reset_sync")),
]
BLOCK_LEVEL = "block level"
UNIT_OF_PREFIX = {prefix: unit for unit, prefixes in UNITS for prefix in prefixes}

# CELL CLASSES
CLASSES = [
    "clock buffers and inverters",
    "clock gates",
    "flops",
    "hold buffers",
    "other combinational",
    "spare and tie cells",
    "SRAMs",
]
THRESHOLDS = [("SLVT", "SL"), ("LVT", "L"), ("RVT", "R")]
PHYSICAL_CELL = re.compile(r"^(FILLER|DECAP|TAPCELL)")
CLOCK_GATE_CELL = re.compile(r"^ICG")
TIE_CELL = re.compile(r"^TIE(HI|LO)")
THRESHOLD_SUFFIX = re.compile(r"_ASAP7_75t_(SL|L|R)$")
HOLD_NAME = re.compile(r"^hold\d+$")
SPARE_NAME = re.compile(r"^spare_")

# Top-level cells by the names that the flow's stages give them, for the
# report alone. Where a cell goes is found from the netlist.
TOP_LEVEL_KINDS = [
    ("clock tree", re.compile(r"^clkbuf_")),
    ("hold buffers", HOLD_NAME),
    ("repair buffers", re.compile(r"^(rebuffer|remap|load_slew|split|wire)\d+$")),
    ("port buffers", re.compile(r"^(input|output)\d+$")),
    ("scan enable tree", re.compile(r"^scan_en_tree_")),
    ("spare clusters", SPARE_NAME),
    ("synthesized top-level logic", re.compile(r"^_\d+_")),
]
OTHER_TOP_LEVEL = "other top-level cells"

TOLERANCE_MW = 0.01
FIGURES = [
    "power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw",
    "clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw",
]
INSTANCE_HEADER = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
CORNER_LINE = re.compile(r"^corner (\S+) ([\d.]+) V (-?[\d.]+) C$")
LIBRARY_LINE = re.compile(r"^library (\S+) ([\d.]+) V (-?[\d.]+) C( not at the corner)?$")
GROUP_LINE = re.compile(r"^group (\S+) (\d+) cells ([\d.eE+-]+) mW$")
TOTAL_LINE = re.compile(r"^total (\d+) cells ([\d.eE+-]+) mW$")


class InputError(Exception):
    pass


Power = collections.namedtuple("Power", "internal switching leakage total")


def add(first, second):
    return Power(*(a + b for a, b in zip(first, second)))


ZERO = Power(0.0, 0.0, 0.0, 0.0)


# INPUTS
def read_report(path):
    if not path.is_file():
        raise InputError(f"no sign-off report {path}")
    try:
        report = json.loads(path.read_text())
    except json.JSONDecodeError as error:
        raise InputError(f"{path}: not JSON ({error})")
    figures = report.get("figures", {})
    missing = [name for name in FIGURES if not isinstance(figures.get(name), (int, float))]
    if missing:
        raise InputError(f"{path}: no figure {', '.join(missing)}")
    power = report.get("checks", {}).get("power")
    if not power or power.get("status") != "pass":
        raise InputError(f"{path}: the power check did not pass ({power.get('status') if power else 'not run'})")
    return report


def read_instances(path):
    if not path.is_file():
        raise InputError(f"no instance table {path}")
    instances = {}
    with path.open() as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != INSTANCE_HEADER:
            raise InputError(f"{path}:1: header is not {' '.join(INSTANCE_HEADER)}")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(INSTANCE_HEADER):
                raise InputError(f"{path}:{number}: {len(fields)} fields, not {len(INSTANCE_HEADER)}")
            name, cell = fields[0], fields[1]
            try:
                values = [float(field) * 1e3 for field in fields[2:]]
            except ValueError:
                raise InputError(f"{path}:{number}: a power figure is not a number")
            if not all(math.isfinite(value) for value in values):
                raise InputError(f"{path}:{number}: a power figure is not finite")
            power = Power(*values)
            if abs(power.internal + power.switching + power.leakage - power.total) > 1e-9 + 1e-6 * power.total:
                raise InputError(f"{path}:{number}: internal, switching and leakage do not add up to the total")
            if name in instances:
                raise InputError(f"{path}:{number}: instance {name} appears twice")
            instances[name] = (cell, power)
    if not instances:
        raise InputError(f"{path}: no instances")
    return instances


def read_limits(path):
    if not path.is_file():
        raise InputError(f"no limits file {path}")
    try:
        limits = tomllib.loads(path.read_text())
    except tomllib.TOMLDecodeError as error:
        raise InputError(f"{path}: {error}")
    macro_mw = limits.get("power", {}).get("macro_mw", {})
    if not all(isinstance(value, (int, float)) for value in macro_mw.values()):
        raise InputError(f"{path}: power.macro_mw holds a value that is not a number")
    return macro_mw


def read_lefs(paths):
    macros = {}
    for path in paths:
        if not path.is_file():
            raise InputError(f"no LEF {path}")
        macro = pin = None
        for line in path.open():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = {"class": "", "pins": {}}
                macros[words[1]] = macro
            elif macro is None:
                continue
            elif words[0] == "CLASS" and pin is None:
                macro["class"] = words[1]
            elif words[0] == "SIZE" and pin is None and len(words) > 3 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) > 1:
                pin = {"direction": "", "use": "SIGNAL"}
                macro["pins"][re.sub(r"\[\d+\]$", "", words[1])] = pin
            elif words[0] == "DIRECTION" and pin is not None:
                pin["direction"] = words[1]
            elif words[0] == "USE" and pin is not None:
                pin["use"] = words[1]
            elif words[0] == "END" and len(words) > 1:
                if pin is not None:
                    pin = None
                else:
                    macro = None
    if not macros:
        raise InputError("the LEFs hold no macro")
    return macros


# NETLIST
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\[[^\]]*\]|\d+'[sS]?[bodhBODH][\w?]+|\d+|/\*.*?\*/|//[^\n]*|\S", re.S)
DECLARATIONS = {"input", "output", "inout", "wire", "supply0", "supply1"}


def statements(text):
    statement = []
    for match in TOKEN.finditer(text):
        token = match.group()
        if token.startswith(("//", "/*")):
            continue
        if token.startswith("\\"):
            token = token[1:]
        if token == ";":
            yield statement
            statement = []
        elif token.startswith("[") and statement and statement[-1] not in DECLARATIONS and statement[-1] not in "(){},.":
            statement[-1] += token
        elif token == "endmodule":
            continue
        else:
            statement.append(token)
    if statement:
        raise InputError("the netlist ends inside a statement")


def parse_connections(tokens, where):
    connections = []
    position = 0
    while position < len(tokens):
        if tokens[position] != "." or position + 2 >= len(tokens) or tokens[position + 2] != "(":
            raise InputError(f"{where}: cannot read the connections")
        pin = tokens[position + 1]
        position += 3
        nets = []
        while position < len(tokens) and tokens[position] != ")":
            token = tokens[position]
            if token not in "{},":
                if re.match(r"\d", token):
                    nets.append(None)
                else:
                    nets.append(token)
            position += 1
        if position >= len(tokens):
            raise InputError(f"{where}: pin {pin} is not closed")
        connections.append((pin, nets))
        position += 1
        if position < len(tokens) and tokens[position] == ",":
            position += 1
    return connections


def read_netlist(path):
    if not path.is_file():
        raise InputError(f"no netlist {path}")
    ports = {}
    instances = {}
    modules = 0
    for statement in statements(path.read_text()):
        if not statement:
            continue
        keyword = statement[0]
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise InputError(f"{path}: more than one module, the netlist must be flat")
        elif keyword in ("input", "output", "inout"):
            low = high = None
            names = statement[1:]
            if names and names[0].startswith("["):
                bounds = re.fullmatch(r"\[(\d+):(\d+)\]", names[0])
                if not bounds:
                    raise InputError(f"{path}: cannot read the range {names[0]}")
                high, low = sorted(int(bound) for bound in bounds.groups())[::-1]
                names = names[1:]
            for name in names:
                if name == ",":
                    continue
                bits = [name] if low is None else [f"{name}[{bit}]" for bit in range(low, high + 1)]
                for bit in bits:
                    ports[bit] = keyword
        elif keyword == "assign":
            raise InputError(f"{path}: assign statements are not read, write the netlist without them")
        elif keyword in DECLARATIONS:
            continue
        else:
            if len(statement) < 4 or statement[2] != "(" or statement[-1] != ")":
                raise InputError(f"{path}: cannot read the statement that begins {' '.join(statement[:4])}")
            cell, name = statement[0], statement[1]
            if name in instances:
                raise InputError(f"{path}: instance {name} appears twice")
            instances[name] = (cell, parse_connections(statement[3:-1], f"{path}: {name}"))
    if modules != 1 or not instances:
        raise InputError(f"{path}: no design")
    return ports, instances


# CONNECTIVITY
class Design:
    def __init__(self, ports, instances, macros):
        self.ports = ports
        self.macros = macros
        self.cells = {}
        self.drivers = collections.defaultdict(list)
        self.loads = collections.defaultdict(list)
        self.inputs = collections.defaultdict(list)
        self.outputs = collections.defaultdict(list)
        for port, direction in ports.items():
            if direction == "input":
                self.drivers[port].append(None)
            else:
                self.loads[port].append((None, None))
        for name, (cell, connections) in instances.items():
            macro = macros.get(cell)
            if macro is None:
                raise InputError(f"cell {cell} of {name} is in no LEF")
            self.cells[name] = cell
            for pin, nets in connections:
                info = macro["pins"].get(pin)
                if info is None:
                    raise InputError(f"pin {pin} of {name} is not a pin of {cell}")
                if info["use"] in ("POWER", "GROUND"):
                    continue
                for net in nets:
                    if net is None:
                        continue
                    if info["direction"] == "OUTPUT":
                        self.drivers[net].append(name)
                        self.outputs[name].append(net)
                    else:
                        self.loads[net].append((name, pin))
                        self.inputs[name].append((pin, net))

    def pin_info(self, name, pin):
        return self.macros[self.cells[name]]["pins"][pin]

    def signal_pins(self, cell):
        pins = self.macros[cell]["pins"].values()
        inputs = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == "INPUT")
        outputs = sum(1 for pin in pins if pin["use"] not in ("POWER", "GROUND") and pin["direction"] == "OUTPUT")
        return inputs, outputs

    def is_register(self, name):
        cell = self.cells[name]
        if CLOCK_GATE_CELL.match(cell) or self.macros[cell]["class"] == "BLOCK":
            return False
        return any(pin["use"] == "CLOCK" and pin["direction"] == "INPUT" for pin in self.macros[cell]["pins"].values())

    # A net carries a clock from a port through cells of one input and one
    # output, and through a clock gate's clock pin. A port is a clock port
    # when that reaches the clock pin of a register.
    def clock_network(self):
        network = set()
        for port, direction in self.ports.items():
            if direction != "input":
                continue
            reached = set()
            sinks = 0
            nets = [port]
            seen = {port}
            while nets:
                net = nets.pop()
                for load, pin in self.loads[net]:
                    if load is None:
                        continue
                    cell = self.cells[load]
                    info = self.pin_info(load, pin)
                    passes = self.signal_pins(cell) == (1, 1) or (CLOCK_GATE_CELL.match(cell) and info["use"] == "CLOCK")
                    if passes:
                        reached.add(load)
                        for output in self.outputs[load]:
                            if output not in seen:
                                seen.add(output)
                                nets.append(output)
                    elif info["use"] == "CLOCK":
                        sinks += 1
            if sinks:
                network |= reached
        return network


def assign_top_level(design, unit_of):
    forward_memo = {}
    backward_memo = {}

    def forward(name):
        if name in forward_memo:
            return forward_memo[name]
        forward_memo[name] = frozenset()
        units = set()
        for net in design.outputs[name]:
            for load, _ in design.loads[net]:
                if load is None or load not in design.cells:
                    continue
                if unit_of.get(load):
                    units.add(unit_of[load])
                elif load in unit_of and not design.is_register(load):
                    units |= forward(load)
        forward_memo[name] = frozenset(units)
        return forward_memo[name]

    def backward(name):
        if name in backward_memo:
            return backward_memo[name]
        backward_memo[name] = frozenset()
        units = set()
        for _, net in design.inputs[name]:
            for driver in design.drivers[net]:
                if driver is None:
                    continue
                if unit_of.get(driver):
                    units.add(unit_of[driver])
                elif driver in unit_of and not design.is_register(driver):
                    units |= backward(driver)
        backward_memo[name] = frozenset(units)
        return backward_memo[name]

    assigned = {}
    for name, unit in unit_of.items():
        if unit is not None:
            continue
        loads = forward(name)
        if len(loads) == 1:
            assigned[name] = next(iter(loads))
            continue
        drivers = backward(name)
        assigned[name] = next(iter(drivers)) if len(drivers) == 1 else BLOCK_LEVEL
    return assigned


# UNITS
def physical_cells(netlist):
    return {name for name, (cell, _) in netlist.items() if PHYSICAL_CELL.match(cell)}


# A cell inside a unit's instance belongs to that unit. A top-level cell
# goes to the one unit that it feeds, or else to the one that drives it.
def assign_units(design):
    unit_of = {}
    for name in design.cells:
        prefix = name.split(".", 1)[0] if "." in name else None
        if prefix is not None and prefix not in UNIT_OF_PREFIX:
            raise InputError(f"instance prefix {prefix} ({name}) belongs to no unit")
        unit_of[name] = UNIT_OF_PREFIX.get(prefix)
    top_level = assign_top_level(design, unit_of)
    unit_of.update(top_level)
    return unit_of, top_level


# CLASSIFICATION
def classify_cells(design):
    clock_network = design.clock_network()
    if not clock_network:
        raise InputError("no clock port reaches a register")
    return clock_network, {name: classify(design, name, clock_network) for name in design.cells}


def top_level_kind(name):
    for kind, pattern in TOP_LEVEL_KINDS:
        if pattern.match(name):
            return kind
    return OTHER_TOP_LEVEL


def is_used(design, name):
    return any(load is not None or net in design.ports for net in design.outputs[name] for load, _ in design.loads[net])


def classify(design, name, clock_network):
    cell = design.cells[name]
    macro = design.macros[cell]
    if macro["class"] == "BLOCK":
        return "SRAMs"
    if TIE_CELL.match(cell):
        return "spare and tie cells"
    if SPARE_NAME.match(name) and not is_used(design, name):
        return "spare and tie cells"
    if CLOCK_GATE_CELL.match(cell):
        return "clock gates"
    if name in clock_network:
        return "clock buffers and inverters"
    if design.is_register(name):
        return "flops"
    if HOLD_NAME.match(name):
        return "hold buffers"
    return "other combinational"


# TABLES
def milliwatts(value, digits=2):
    return f"{value:,.{digits}f}"


def list_table(header, rows, title=None):
    lines = [f".. list-table::{' ' + title if title else ''}", "   :header-rows: 1", ""]
    for row in [header] + rows:
        first = True
        for cell in row:
            lines.append(f"   {'* -' if first else '  -'} {cell}".rstrip())
            first = False
    return "\n".join(lines) + "\n"


def power_cells(power, digits=2):
    return [milliwatts(power.internal, digits), milliwatts(power.switching, digits),
            milliwatts(power.leakage, 3), milliwatts(power.total, digits)]


def read_leakage(path):
    if not path.is_file():
        raise InputError(f"no leakage report {path}")
    corner = None
    libraries = []
    groups = {}
    total = None
    for number, line in enumerate(path.read_text().splitlines(), start=1):
        if match := CORNER_LINE.match(line):
            corner = (match.group(1), float(match.group(2)), float(match.group(3)))
        elif match := LIBRARY_LINE.match(line):
            libraries.append((match.group(1), float(match.group(2)), float(match.group(3)), bool(match.group(4))))
        elif match := GROUP_LINE.match(line):
            groups[match.group(1)] = (int(match.group(2)), float(match.group(3)))
        elif match := TOTAL_LINE.match(line):
            total = (int(match.group(1)), float(match.group(2)))
        else:
            raise InputError(f"{path}:{number}: cannot read '{line}'")
    expected = [label for label, _ in THRESHOLDS] + ["SRAM"]
    missing = [label for label in expected if label not in groups]
    if corner is None or total is None or missing or not libraries:
        raise InputError(f"{path}: the corner, a library, the total or group {' '.join(missing)} is missing")
    if abs(sum(value for _, value in groups.values()) - total[1]) > TOLERANCE_MW:
        raise InputError(f"{path}: the groups do not add up to the total")
    return corner, libraries, groups, total


class Breakdown:
    def __init__(self):
        self.by_unit = collections.defaultdict(lambda: ZERO)
        self.cells_by_unit = collections.Counter()
        self.top_level_by_unit = collections.Counter()
        self.by_class = collections.defaultdict(lambda: ZERO)
        self.cells_by_class = collections.Counter()
        self.by_kind = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
        self.threshold_cells = collections.defaultdict(collections.Counter)
        self.threshold_leakage = collections.defaultdict(lambda: collections.defaultdict(float))
        self.sram_count = collections.Counter()
        self.groups = {"clock": 0.0, "sequential": 0.0, "combinational": 0.0, "macro": 0.0}
        self.total = ZERO
        self.fixed_macro = 0.0


def break_down(instances, design, unit_of, top_level, class_of, macro_mw):
    result = Breakdown()
    for name in design.cells:
        cell, power = instances[name]
        unit = unit_of[name]
        item = class_of[name]
        result.total = add(result.total, power)
        result.by_unit[unit] = add(result.by_unit[unit], power)
        result.cells_by_unit[unit] += 1
        result.by_class[item] = add(result.by_class[item], power)
        result.cells_by_class[item] += 1
        if name in top_level:
            result.top_level_by_unit[unit] += 1
            kind = result.by_kind[top_level_kind(name)]
            column = 2 if unit == BLOCK_LEVEL else 0
            kind[column] += 1
            kind[column + 1] += power.total

        # Sign-off's groups: clock network, registers, macros and the rest.
        if item == "SRAMs":
            result.sram_count[cell] += 1
            result.groups["macro"] += power.total
            continue
        if item in ("clock buffers and inverters", "clock gates"):
            result.groups["clock"] += power.total
        elif design.is_register(name):
            result.groups["sequential"] += power.total
        else:
            result.groups["combinational"] += power.total

        suffix = THRESHOLD_SUFFIX.search(cell)
        if not suffix:
            raise InputError(f"cell {cell} of {name} has no threshold suffix")
        result.threshold_cells[unit][suffix.group(1)] += 1
        result.threshold_leakage[unit][suffix.group(1)] += power.leakage

    missing = [cell for cell in result.sram_count if cell not in macro_mw]
    if missing:
        raise InputError(f"the limits give no power.macro_mw for {', '.join(missing)}")
    result.fixed_macro = sum(count * macro_mw[cell] for cell, count in result.sram_count.items())
    result.groups["macro"] += result.fixed_macro
    return result


def reconcile(figures, result):
    unit_sum = sum(power.total for power in result.by_unit.values()) + result.fixed_macro
    class_sum = sum(power.total for power in result.by_class.values()) + result.fixed_macro
    checks = [
        ("internal_power_mw", result.total.internal),
        ("switching_power_mw", result.total.switching),
        ("leakage_power_mw", result.total.leakage),
        ("power_mw", result.total.total + result.fixed_macro),
        ("power_mw", unit_sum),
        ("power_mw", class_sum),
        ("clock_power_mw", result.groups["clock"]),
        ("sequential_power_mw", result.groups["sequential"]),
        ("combinational_power_mw", result.groups["combinational"]),
        ("macro_power_mw", result.groups["macro"]),
    ]
    for figure, value in checks:
        if abs(figures[figure] - value) > TOLERANCE_MW:
            raise InputError(f"{figure} is {figures[figure]:.4f} mW in the report and {value:.4f} mW in the breakdown")


def share(value, power_mw):
    return f"{100 * value / power_mw:.1f}%"


def write_report(path, sources, report, result, leakage, macro_mw, physical):
    figures = report["figures"]
    power_mw = figures["power_mw"]
    units = [unit for unit, _ in UNITS] + [BLOCK_LEVEL]
    srams = sum(result.sram_count.values())
    fixed_label = ", ".join(f"{count} x {cell} at {macro_mw[cell]:g} mW" for cell, count in sorted(result.sram_count.items()))
    text = [f".. Generated by scripts/power_breakdown.py from {', '.join(str(source) for source in sources)}.", ""]

    # SIGN-OFF FIGURES
    rows = [[name, f"{figures[name]:.3f}"] for name in FIGURES]
    text.append(list_table(["sign-off figure", "mW"], rows, f"Power of {report.get('name', 'the run')}"))
    notes = report["checks"]["power"].get("notes", [])
    if notes:
        text.append("Notes of the power check:\n")
        text.extend(f"* {note}" for note in notes)
        text.append("")

    # BY UNIT
    header = ["unit", "cells", "of which top level", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share"]
    rows = []
    for unit in units:
        power = result.by_unit[unit]
        rows.append([unit, f"{result.cells_by_unit[unit]:,}", f"{result.top_level_by_unit[unit]:,}"]
                    + power_cells(power) + [share(power.total, power_mw)])
    rows.append(["SRAM macro_mw", fixed_label, "", "", "", "", milliwatts(result.fixed_macro), share(result.fixed_macro, power_mw)])
    unit_sum = result.total.total + result.fixed_macro
    rows.append(["total", f"{sum(result.cells_by_unit.values()):,}", f"{sum(result.top_level_by_unit.values()):,}"]
                + power_cells(result.total)[:3] + [milliwatts(unit_sum), share(unit_sum, power_mw)])
    text.append(list_table(header, rows, "Power by unit"))

    rows = []
    for kind in [kind for kind, _ in TOP_LEVEL_KINDS] + [OTHER_TOP_LEVEL]:
        if kind in result.by_kind:
            assigned_cells, assigned, left_cells, left = result.by_kind[kind]
            rows.append([kind, f"{assigned_cells:,}", milliwatts(assigned, 3), f"{left_cells:,}", milliwatts(left, 3)])
    header = ["top-level cells", "assigned to a unit", "their power (mW)", "left at block level", "their power (mW)"]
    text.append(list_table(header, rows, "Top-level cells by connectivity"))
    held = ", ".join(f"{kind} ({count:,} cells, {value:.3f} mW)" for kind, (_, _, count, value) in
                     sorted(result.by_kind.items(), key=lambda item: -item[1][3]) if count)
    text.append(f"Block level holds the top-level cells that serve more than one unit, or none: {held}.\n")

    # BY CELL CLASS
    rows = []
    for name in CLASSES:
        power = result.by_class[name]
        rows.append([name, f"{result.cells_by_class[name]:,}"] + power_cells(power) + [share(power.total, power_mw)])
    rows.append(["SRAM macro_mw", "", "", "", "", milliwatts(result.fixed_macro), share(result.fixed_macro, power_mw)])
    rows.append(["total", f"{sum(result.cells_by_class.values()):,}"] + power_cells(result.total)[:3]
                + [milliwatts(unit_sum), share(unit_sum, power_mw)])
    header = ["cell class", "cells", "internal (mW)", "switching (mW)", "leakage (mW)", "total (mW)", "share"]
    text.append(list_table(header, rows, "Power by cell class"))
    text.append(f"Physical cells (FILLER, DECAP, TAPCELL), {physical:,} instances, are counted out.\n")

    # THRESHOLD VOLTAGE
    rows = []
    all_cells = collections.Counter()
    all_leakage = collections.defaultdict(float)
    for unit in units + ["total"]:
        if unit == "total":
            counts, leakages = all_cells, all_leakage
        else:
            counts, leakages = result.threshold_cells[unit], result.threshold_leakage[unit]
            all_cells.update(counts)
            for _, suffix in THRESHOLDS:
                all_leakage[suffix] += leakages[suffix]
        cells = sum(counts.values())
        rows.append([unit] + [f"{counts[suffix]:,}" for _, suffix in THRESHOLDS]
                    + [share(counts["SL"], cells) if cells else "-"]
                    + [f"{1e3 * leakages[suffix]:,.1f}" for _, suffix in THRESHOLDS])
    header = (["unit"] + [f"{label} cells" for label, _ in THRESHOLDS] + ["SLVT share"]
              + [f"{label} leakage (uW)" for label, _ in THRESHOLDS])
    text.append(list_table(header, rows, "Threshold voltage of the standard cells, typical corner"))
    sram_leakage = result.by_class["SRAMs"].leakage
    text.append(f"The {srams} SRAMs leak a further {milliwatts(sram_leakage, 3)} mW of the "
                f"{milliwatts(result.total.leakage, 3)} mW at the typical corner.\n")

    # LEAKAGE AT THE SLOW CORNER
    if leakage:
        (corner, voltage, temperature), libraries, slow, slow_total = leakage
        standard_cells = sum(all_cells.values())
        rows = []
        for label, suffix in THRESHOLDS:
            rows.append([label, f"{all_cells[suffix]:,}", milliwatts(all_leakage[suffix], 3),
                         milliwatts(slow[label][1], 3), f"{slow[label][1] / all_leakage[suffix]:.1f}"])
        typical = sum(all_leakage.values())
        slow_standard = sum(slow[label][1] for label, _ in THRESHOLDS)
        rows.append(["standard cells", f"{standard_cells:,}", milliwatts(typical, 3), milliwatts(slow_standard, 3),
                     f"{slow_standard / typical:.1f}"])
        rows.append(["SRAMs", f"{srams}", milliwatts(sram_leakage, 3), milliwatts(slow["SRAM"][1], 3),
                     f"{slow['SRAM'][1] / sram_leakage:.1f}"])
        rows.append(["total", f"{standard_cells + srams:,}", milliwatts(result.total.leakage, 3), milliwatts(slow_total[1], 3),
                     f"{slow_total[1] / result.total.leakage:.1f}"])
        header = ["leakage", "cells", "TT, sign-off (mW)", f"{corner} {voltage:g} V {temperature:g} C (mW)", "ratio"]
        text.append(list_table(header, rows, "Leakage at the typical and the slow corner"))
        for name, library_voltage, library_temperature, off in libraries:
            if off:
                text.append(f"{name} has no view at {corner}, so its cells count at {library_voltage:g} V and "
                            f"{library_temperature:g} C in the {corner} column, an estimate.\n")

    path.write_text("\n".join(text))


def main():
    parser = argparse.ArgumentParser(description="Power of a sign-off run by unit, cell class and threshold voltage.")
    parser.add_argument("--run", type=Path, required=True, help="sign-off run folder")
    parser.add_argument("--netlist", type=Path, required=True, help="the layout's flat netlist")
    parser.add_argument("--lef", type=Path, action="append", required=True, help="cell LEF, repeated")
    parser.add_argument("--limits", type=Path, required=True, help="limits file with power.macro_mw")
    parser.add_argument("--leakage", type=Path, help="leakage report of scripts/leakage_ss.tcl")
    parser.add_argument("--out", type=Path, required=True, help="reStructuredText file to write")
    arguments = parser.parse_args()

    try:
        report = read_report(arguments.run / "report.json")
        instances = read_instances(arguments.run / "power" / "instances.tsv")
        macro_mw = read_limits(arguments.limits)
        macros = read_lefs(arguments.lef)
        ports, netlist = read_netlist(arguments.netlist)
        leakage = read_leakage(arguments.leakage) if arguments.leakage else None

        # SAME LAYOUT
        only_table = sorted(set(instances) - set(netlist))
        only_netlist = sorted(set(netlist) - set(instances))
        if only_table or only_netlist:
            first = (only_table or only_netlist)[0]
            raise InputError(f"{len(only_table)} instances of the power table are not in the netlist and "
                             f"{len(only_netlist)} of the netlist are not in the table, first {first}")
        for name, (cell, _) in instances.items():
            if netlist[name][0] != cell:
                raise InputError(f"{name} is {cell} in the power table and {netlist[name][0]} in the netlist")

        physical = physical_cells(netlist)
        physical_power = sum(instances[name][1].total for name in physical)
        if physical_power > 1e-6:
            raise InputError(f"physical cells draw {physical_power:.6f} mW")
        design = Design(ports, {name: netlist[name] for name in netlist if name not in physical}, macros)

        unit_of, top_level = assign_units(design)
        clock_network, class_of = classify_cells(design)

        result = break_down(instances, design, unit_of, top_level, class_of, macro_mw)
        reconcile(report["figures"], result)
    except InputError as error:
        print(f"POWER BREAKDOWN FAIL: {error}", file=sys.stderr)
        return 1

    sources = [arguments.run, arguments.netlist] + ([arguments.leakage] if leakage else [])
    write_report(arguments.out, sources, report, result, leakage, macro_mw, len(physical))
    figures = report["figures"]
    print(f"power {figures['power_mw']:.2f} mW: {result.total.total:.2f} mW of the instance table "
          f"and {result.fixed_macro:.2f} mW of macro_mw")
    for unit in [unit for unit, _ in UNITS] + [BLOCK_LEVEL]:
        print(f"  {unit:20s} {result.by_unit[unit].total:8.2f} mW {result.cells_by_unit[unit]:8,d} cells")
    print(f"clock network {len(clock_network):,} cells, {result.groups['clock']:.3f} mW "
          f"(clock_power_mw {figures['clock_power_mw']:.3f})")
    print(f"POWER BREAKDOWN PASS: written {arguments.out}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
