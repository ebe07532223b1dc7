#!/usr/bin/env python3
import argparse
import bisect
import math
import os
import re
import sys
from collections import defaultdict

ROUTING_LAYERS = ("M2", "M3", "M4", "M5", "M6", "M7")
ORIENTATIONS = ("N", "FN", "S", "FS")
ROUTE_KEYS = ("ROUTED", "FIXED", "COVER", "NOSHIELD")
VALUE_KEYS = ("USE", "SOURCE", "WEIGHT", "PATTERN", "ESTCAP", "XTALK", "FREQUENCY", "ORIGINAL", "SHIELDNET")

# SRAM units, named as the floorplan names them: by unit, in name order
UNITS = (("u_reg_buffer.", "RB"), ("u_dmrs_estimator.", "CE"), ("u_classifier.", "LL"))

# Blocked track length is booked in this order, so that a track under an
# SRAM and a strap counts once, for the SRAM.
SRAM, BLOCKAGE, STRAP = 0, 1, 2


class DemandError(Exception):
    pass


def number(token, where):
    try:
        return float(token)
    except ValueError:
        raise DemandError(f"{where}: '{token}' is no number") from None


def integer(token, where):
    try:
        return int(token)
    except ValueError:
        raise DemandError(f"{where}: '{token}' is no integer") from None


# LEF
def lef_tokens(path):
    try:
        with open(path) as handle:
            text = handle.read()
    except OSError as error:
        raise DemandError(f"cannot read {path}: {error.strerror}") from None
    text = re.sub(r"#[^\n]*", " ", text)
    text = re.sub(r'"[^"]*"', ' "" ', text)
    return text.replace(";", " ; ").split()


def statement(tokens, start):
    end = tokens.index(";", start)
    return tokens[start:end], end + 1


def read_tech_lef(path, dbu):
    tokens = lef_tokens(path)
    layers, vias = {}, {}
    position = 0
    while position < len(tokens):
        token = tokens[position]
        if token == "LAYER":
            name = tokens[position + 1]
            position += 2
            layer = {"type": None, "direction": None, "pitch": None, "width": None,
                     "spacing": None, "table": []}
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                words, position = statement(tokens, position)
                where = f"{path}: layer {name}"
                if words[0] == "TYPE":
                    layer["type"] = words[1]
                elif words[0] == "DIRECTION":
                    layer["direction"] = words[1]
                elif words[0] == "PITCH":
                    layer["pitch"] = [round(number(word, where) * dbu) for word in words[1:]]
                elif words[0] == "WIDTH" and len(words) == 2:
                    layer["width"] = round(number(words[1], where) * dbu)
                elif words[0] == "SPACING" and len(words) == 2 and layer["spacing"] is None:
                    layer["spacing"] = round(number(words[1], where) * dbu)
                elif words[0] == "SPACINGTABLE" and words[1] == "PARALLELRUNLENGTH":
                    columns = words.index("WIDTH") - 2
                    for index in range(2 + columns, len(words), columns + 2):
                        layer["table"].append((round(number(words[index + 1], where) * dbu),
                                               round(number(words[index + 2], where) * dbu)))
            layers[name] = layer
            position += 2
        elif token == "VIA":
            name = tokens[position + 1]
            position += 2
            shapes = defaultdict(list)
            current = None
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                words, position = statement(tokens, position)
                if words[0].upper() in ("DEFAULT", "GENERATED"):
                    words = words[1:]
                if words and words[0] == "LAYER":
                    current = words[1]
                elif words and words[0] == "RECT":
                    values = [round(number(word, f"{path}: via {name}") * dbu) for word in words[-4:]]
                    shapes[current].append(tuple(values))
            vias[name] = dict(shapes)
            position += 2
        elif token in ("VIARULE", "SITE", "MACRO", "NONDEFAULTRULE"):
            name = tokens[position + 1]
            position += 2
            while not (tokens[position] == "END" and tokens[position + 1] == name):
                position += 1
            position += 2
        elif token in ("UNITS", "PROPERTYDEFINITIONS"):
            position = tokens.index(token, position + 1) + 1
        elif token == "END":
            position += 2
        else:
            _, position = statement(tokens, position)
    for name in ROUTING_LAYERS:
        layer = layers.get(name)
        if layer is None or layer["type"] != "ROUTING":
            raise DemandError(f"{path}: no routing layer {name}")
        for field in ("direction", "pitch", "width", "spacing"):
            if layer[field] is None:
                raise DemandError(f"{path}: layer {name} has no {field.upper()}")
        if layer["direction"] not in ("HORIZONTAL", "VERTICAL"):
            raise DemandError(f"{path}: layer {name} has direction {layer['direction']}")
        # A pair gives the x and the y pitch; the one across the direction counts.
        pitch = layer["pitch"]
        layer["pitch"] = pitch[-1] if layer["direction"] == "HORIZONTAL" else pitch[0]
    return layers, vias


def read_macro_lef(path, dbu):
    tokens = lef_tokens(path)
    macros = {}
    position = 0
    while position < len(tokens):
        if tokens[position] == "PROPERTYDEFINITIONS":
            position = tokens.index("PROPERTYDEFINITIONS", position + 1) + 1
            continue
        if tokens[position] != "MACRO":
            position += 1
            continue
        name = tokens[position + 1]
        position += 2
        macro = {"size": None, "obstructions": defaultdict(list), "pins": []}
        where = f"{path}: macro {name}"
        while not (tokens[position] == "END" and tokens[position + 1] == name):
            token = tokens[position]
            if token == "PIN":
                pin = tokens[position + 1]
                position += 2
                use = "SIGNAL"
                while not (tokens[position] == "END" and tokens[position + 1] == pin):
                    if tokens[position] == "USE":
                        use = tokens[position + 1]
                    if tokens[position] == "RECT" and use not in ("POWER", "GROUND"):
                        words, _ = statement(tokens, position)
                        macro["pins"].append(tuple(round(number(word, where) * dbu) for word in words[-4:]))
                    position += 1
                position += 2
            elif token == "OBS":
                position += 1
                layer = None
                while tokens[position] != "END":
                    words, position = statement(tokens, position)
                    if words[0] == "LAYER":
                        layer = words[1]
                    elif words[0] == "RECT":
                        rect = tuple(round(number(word, where) * dbu) for word in words[-4:])
                        macro["obstructions"][layer].append(rect)
                    elif words[0] == "POLYGON":
                        raise DemandError(f"{where}: obstruction polygons are not read")
                position += 1
            elif token == "SIZE":
                words, position = statement(tokens, position)
                macro["size"] = (round(number(words[1], where) * dbu), round(number(words[3], where) * dbu))
            elif token == "END":
                position += 2
            else:
                _, position = statement(tokens, position)
        position += 2
        if macro["size"] is None or not macro["pins"]:
            raise DemandError(f"{where}: no SIZE or no signal pins")
        macros[name] = macro
    if not macros:
        raise DemandError(f"{path}: no MACRO")
    return macros


# DEF
class DefReader:
    def __init__(self, path):
        self.path = path
        try:
            self.handle = open(path)
        except OSError as error:
            raise DemandError(f"cannot read {path}: {error.strerror}") from None
        self.line_number = 0

    def lines(self):
        for line in self.handle:
            self.line_number += 1
            yield line.replace(";", " ; ").split()

    def error(self, message):
        return DemandError(f"{self.path} line {self.line_number}: {message}")


def point(tokens, index, last, reader):
    """Reads ( x y [ext] ) at index; a star repeats the last coordinate."""
    close = index + 3
    if close < len(tokens) and tokens[close] != ")":
        close += 1
    if close >= len(tokens) or tokens[close] != ")":
        raise reader.error("unreadable point")
    values = []
    for axis in (0, 1):
        token = tokens[index + 1 + axis]
        if token == "*":
            if last is None:
                raise reader.error("a star with no point before it")
            values.append(last[axis])
        else:
            try:
                values.append(int(token))
            except ValueError:
                raise reader.error(f"unreadable coordinate '{token}'") from None
    return (values[0], values[1]), close + 1


def via_shapes(words, name, reader):
    """Metal rectangles of one DEF via, given as rectangles or by its rule."""
    shapes = defaultdict(list)
    index = 0
    rule = {}
    while index < len(words):
        if words[index] != "+":
            raise reader.error(f"unreadable via definition near '{words[index]}'")
        key = words[index + 1]
        if key == "RECT":
            layer = words[index + 2]
            start = index + 3
            if words[start] == "+" and words[start + 1] == "MASK":
                start += 3
            if words[start] != "(" or words[start + 3:start + 5] != [")", "("] or words[start + 7] != ")":
                raise reader.error(f"via {name}: unreadable rectangle")
            values = [int(words[start + k]) for k in (1, 2, 5, 6)]
            shapes[layer].append(normalized(values))
            index = start + 8
        elif key == "POLYGON":
            raise reader.error(f"via {name}: polygons are not read")
        else:
            end = index + 2
            while end < len(words) and words[end] != "+":
                end += 1
            rule[key] = words[index + 2:end]
            index = end
    if rule:
        try:
            bottom, _, top = rule["LAYERS"]
            cut_x, cut_y = map(int, rule["CUTSIZE"])
            space_x, space_y = map(int, rule["CUTSPACING"])
            enclosures = list(map(int, rule["ENCLOSURE"]))
            rows, columns = map(int, rule.get("ROWCOL", ("1", "1")))
            origin_x, origin_y = map(int, rule.get("ORIGIN", ("0", "0")))
            offsets = list(map(int, rule.get("OFFSET", ("0", "0", "0", "0"))))
        except (KeyError, ValueError):
            raise reader.error(f"via {name}: unreadable rule") from None
        width = columns * cut_x + (columns - 1) * space_x
        height = rows * cut_y + (rows - 1) * space_y
        for layer, enclose_x, enclose_y, offset_x, offset_y in (
                (bottom, enclosures[0], enclosures[1], offsets[0], offsets[1]),
                (top, enclosures[2], enclosures[3], offsets[2], offsets[3])):
            center_x, center_y = origin_x + offset_x, origin_y + offset_y
            half_x, half_y = width / 2 + enclose_x, height / 2 + enclose_y
            shapes[layer].append((center_x - half_x, center_y - half_y, center_x + half_x, center_y + half_y))
    return dict(shapes)


def normalized(rect):
    x0, y0, x1, y1 = rect
    return (min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1))


def moved(rect, x, y):
    return (rect[0] + x, rect[1] + y, rect[2] + x, rect[3] + y)


def placed(rect, size, orientation, location):
    width, height = size
    x0, y0, x1, y1 = rect
    if orientation in ("FN", "S"):
        x0, x1 = width - x1, width - x0
    if orientation in ("FS", "S"):
        y0, y1 = height - y1, height - y0
    return moved((x0, y0, x1, y1), *location)


class Design:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.rows = []
        self.tracks = defaultdict(set)
        self.vias = {}
        self.rules = {}
        self.srams = []
        self.blockages = defaultdict(list)
        self.straps = defaultdict(list)


def read_header(reader, design, layers):
    """Reads up to COMPONENTS, after which the sections come in turn."""
    for tokens in reader.lines():
        if not tokens:
            continue
        keyword = tokens[0]
        if keyword == "UNITS":
            design.dbu = integer(tokens[3], reader.path)
        elif keyword == "DIEAREA":
            design.die = (int(tokens[2]), int(tokens[3]), int(tokens[6]), int(tokens[7]))
        elif keyword == "ROW":
            x, y = int(tokens[3]), int(tokens[4])
            design.rows.append((x, y, x + int(tokens[7]) * int(tokens[11])))
        elif keyword == "TRACKS":
            axis, start, count, step = tokens[1], int(tokens[2]), int(tokens[4]), int(tokens[6])
            for layer in tokens[tokens.index("LAYER") + 1:tokens.index(";")]:
                design.tracks[(layer, axis)].update(range(start, start + count * step, step))
        elif keyword == "VIAS":
            read_vias(reader, design)
        elif keyword == "NONDEFAULTRULES":
            read_rules(reader, design, layers)
        elif keyword == "COMPONENTS":
            return
        elif keyword == "PROPERTYDEFINITIONS":
            for skipped in reader.lines():
                if skipped[:2] == ["END", "PROPERTYDEFINITIONS"]:
                    break
    raise reader.error("no COMPONENTS section")


def statements(reader, section):
    words = []
    for tokens in reader.lines():
        if tokens[:2] == ["END", section] and not words:
            return
        words.extend(tokens)
        if words and words[-1] == ";":
            yield words[:-1]
            words = []
    raise reader.error(f"no END {section}")


def read_vias(reader, design):
    for words in statements(reader, "VIAS"):
        if words[0] != "-":
            raise reader.error("unreadable via")
        try:
            design.vias[words[1]] = via_shapes(words[2:], words[1], reader)
        except (IndexError, ValueError):
            raise reader.error(f"unreadable via {words[1]}") from None


def read_rules(reader, design, layers):
    for words in statements(reader, "NONDEFAULTRULES"):
        name = words[1]
        weights = {}
        index = 2
        while index < len(words):
            if words[index] == "+" and words[index + 1] == "LAYER":
                layer = words[index + 2]
                width, spacing = None, None
                index += 3
                while index < len(words) and words[index] != "+":
                    if words[index] == "WIDTH":
                        width = int(words[index + 1])
                    elif words[index] == "SPACING":
                        spacing = int(words[index + 1])
                    index += 2
                if layer in ROUTING_LAYERS:
                    default = layers[layer]
                    width = width or default["width"]
                    spacing = spacing or default["spacing"]
                    # Tracks that one wire of the rule takes, counted as the
                    # router counts them: its own pitch over the layer's.
                    span = width / 2 + spacing + default["width"] / 2
                    weights[layer] = max(1, math.ceil(span / default["pitch"] - 1e-9))
            else:
                index += 1
        design.rules[name] = weights


def read_components(reader, design, macros):
    for words in statements(reader, "COMPONENTS"):
        if words[0] != "-":
            raise reader.error("unreadable component")
        master = words[2]
        if master not in macros:
            continue
        if "(" not in words:
            raise reader.error(f"SRAM {words[1]} is not placed")
        at = words.index("(")
        location = (int(words[at + 1]), int(words[at + 2]))
        orientation = words[at + 4]
        if orientation not in ORIENTATIONS:
            raise reader.error(f"SRAM {words[1]} stands in orientation {orientation}, which is not handled")
        design.srams.append({"name": words[1].replace("\\", ""), "master": master,
                             "location": location, "orientation": orientation})


def read_blockages(reader, design):
    for words in statements(reader, "BLOCKAGES"):
        if len(words) < 3 or words[1] != "LAYER":
            continue
        layer = words[2]
        index = 3
        while index < len(words):
            if words[index] == "RECT":
                rect = (int(words[index + 2]), int(words[index + 3]), int(words[index + 6]), int(words[index + 7]))
                design.blockages[layer].append(normalized(rect))
                index += 9
            elif words[index] == "POLYGON":
                raise reader.error("blockage polygons are not read")
            else:
                index += 1


def read_special_nets(reader, design, layers, vias):
    """Keeps the metal of the supply nets on the signal layers."""
    layer = last = None
    width = 0
    for tokens in reader.lines():
        if tokens[:2] == ["END", "SPECIALNETS"]:
            return
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if token == "-":
                index += 2
                layer = None
            elif token == ";":
                layer = None
                index += 1
            elif token == "(" and layer is None:
                index = tokens.index(")", index) + 1
            elif token == "MASK" and layer is not None:
                index += 2
            elif token in ("+", "NEW"):
                key = tokens[index + 1] if token == "+" else "NEW"
                if key in ROUTE_KEYS or key == "NEW":
                    layer = tokens[index + 2] if token == "+" else tokens[index + 1]
                    if layer not in layers:
                        raise reader.error(f"layer {layer} is not in the tech LEF")
                    index += 3 if token == "+" else 2
                    width = integer(tokens[index], reader.path) if index < len(tokens) else 0
                    index += 1
                    last = None
                elif key in ("SHAPE", "STYLE", "MASK") and layer is not None:
                    index += 3
                elif key == "RECT":
                    rect_layer = tokens[index + 2]
                    rect = (int(tokens[index + 4]), int(tokens[index + 5]),
                            int(tokens[index + 8]), int(tokens[index + 9]))
                    design.straps[rect_layer].append(normalized(rect))
                    index += 11
                elif key in ("POLYGON", "VIA"):
                    raise reader.error(f"special net {key.lower()} shapes are not read")
                else:
                    layer = None
                    index += 3
            elif token == "(" and layer is not None:
                current, index = point(tokens, index, last, reader)
                if last is not None:
                    half = width / 2
                    x0, x1 = sorted((last[0], current[0]))
                    y0, y1 = sorted((last[1], current[1]))
                    if x0 != x1 and y0 != y1:
                        raise reader.error("diagonal special wire")
                    if y0 == y1:
                        design.straps[layer].append((x0, y0 - half, x1, y1 + half))
                    else:
                        design.straps[layer].append((x0 - half, y0, x1 + half, y1))
                last = current
            elif layer is not None and (token in design.vias or token in vias):
                if last is None:
                    raise reader.error(f"via {token} with no point")
                shapes = design.vias.get(token) or vias[token]
                count_x = count_y = 1
                step_x = step_y = 0
                index += 1
                if index < len(tokens) and tokens[index] == "DO":
                    count_x, count_y = int(tokens[index + 1]), int(tokens[index + 3])
                    step_x, step_y = int(tokens[index + 5]), int(tokens[index + 6])
                    index += 7
                for column in range(count_x):
                    for row in range(count_y):
                        x = last[0] + column * step_x
                        y = last[1] + row * step_y
                        for via_layer, rects in shapes.items():
                            for rect in rects:
                                design.straps[via_layer].append(moved(rect, x, y))
            else:
                raise reader.error(f"unreadable special wiring near '{token}'")
    raise reader.error("no END SPECIALNETS")


# REGIONS
def region(name, x0, y0, x1, y1):
    if x1 <= x0 or y1 <= y0:
        raise DemandError(f"region {name} is empty: x {x0} to {x1}, y {y0} to {y1}")
    return {"name": name, "box": (x0, y0, x1, y1)}


def pin_side(macro):
    width = macro["size"][0]
    middle = sum((rect[0] + rect[2]) / 2 for rect in macro["pins"]) / len(macro["pins"])
    return "west" if middle < width / 2 else "east"


def make_regions(design, macros):
    # A ROW gives no height, so the step between rows stands for it.
    heights = sorted({row[1] for row in design.rows})
    row_height = min((upper - lower for lower, upper in zip(heights, heights[1:])), default=0)
    if row_height <= 0:
        raise DemandError("fewer than two row heights in the DEF")
    core = (min(row[0] for row in design.rows), heights[0],
            max(row[2] for row in design.rows), heights[-1] + row_height)
    units = defaultdict(list)
    for sram in design.srams:
        macro = macros[sram["master"]]
        width, height = macro["size"]
        x, y = sram["location"]
        sram["box"] = (x, y, x + width, y + height)
        side = pin_side(macro)
        if sram["orientation"] in ("FN", "S"):
            side = "east" if side == "west" else "west"
        sram["pin_side"] = side
        for prefix, label in UNITS:
            if sram["name"].startswith(prefix):
                units[label].append(sram)
                break
        else:
            raise DemandError(f"SRAM {sram['name']} belongs to no known unit")
    for label, count in (("RB", 4), ("CE", 3), ("LL", 4)):
        if len(units[label]) != count:
            raise DemandError(f"{len(units[label])} SRAMs of unit {label} in the DEF, not {count}")
        for index, sram in enumerate(sorted(units[label], key=lambda item: item["name"])):
            sram["label"] = f"{label}{index}"
    middle = (core[1] + core[3]) / 2
    south = [sram for sram in design.srams if (sram["box"][1] + sram["box"][3]) / 2 < middle]
    north = [sram for sram in design.srams if sram not in south]
    if not south or not north:
        raise DemandError("the SRAMs do not stand in a north and a south row")
    south_top = max(sram["box"][3] for sram in south)
    north_bottom = min(sram["box"][1] for sram in north)
    estimate_east = max(sram["box"][2] for sram in units["CE"])
    ll_west = min(sram["box"][0] for sram in units["LL"])
    reg_east = max(sram["box"][2] for sram in units["RB"])
    ll_north_west = min(sram["box"][0] for sram in units["LL"] if sram in north)

    regions = [
        region("array column", estimate_east, core[1], ll_west, core[3]),
        region("band", core[0], south_top, core[2], north_bottom),
        region("array in band", estimate_east, south_top, ll_west, north_bottom),
        region("north", reg_east, north_bottom, ll_north_west, core[3]),
    ]
    regions.extend(channels(design, core))
    regions.append(region("core", *core))
    return core, regions


def channels(design, core):
    """The strip in front of each pin edge, up to the next SRAM, blockage or
    core edge. An edge that faces open rows gets the narrowest width found."""
    obstacles = [sram["box"] for sram in design.srams]
    obstacles.extend({box for boxes in design.blockages.values() for box in boxes})
    found = []
    for sram in design.srams:
        x0, y0, x1, y1 = sram["box"]
        if sram["pin_side"] == "west":
            edge, reach = x0, core[0]
            for box in obstacles:
                if box[2] <= x0 and box[1] < y1 and box[3] > y0:
                    reach = max(reach, box[2])
            gap = edge - reach
        else:
            edge, reach = x1, core[2]
            for box in obstacles:
                if box[0] >= x1 and box[1] < y1 and box[3] > y0:
                    reach = min(reach, box[0])
            gap = reach - edge
        found.append((sram, gap))
    width = min(gap for _, gap in found)
    strips = {}
    for sram, gap in found:
        x0, y0, x1, y1 = sram["box"]
        strip_width = min(gap, width)
        if sram["pin_side"] == "west":
            box = (x0 - strip_width, y0, x0, y1)
        else:
            box = (x1, y0, x1 + strip_width, y1)
        strips.setdefault(box, []).append(sram["label"])
    ordered = sorted(strips.items(), key=lambda item: (item[0][1], item[0][0]))
    return [region("channel " + "|".join(sorted(labels)), *box) for box, labels in ordered]


# WIRES
class WireTally:
    def __init__(self, regions, layers):
        self.regions = regions
        self.layers = layers
        self.wire = defaultdict(float)
        self.wrong_way = defaultdict(float)
        self.rule_extra = defaultdict(float)

    def segment(self, layer, start, end, weight):
        horizontal = start[1] == end[1]
        if not horizontal and start[0] != end[0]:
            return False
        preferred = horizontal == (self.layers[layer]["direction"] == "HORIZONTAL")
        if horizontal:
            across, low, high = start[1], min(start[0], end[0]), max(start[0], end[0])
        else:
            across, low, high = start[0], min(start[1], end[1]), max(start[1], end[1])
        for index, item in enumerate(self.regions):
            x0, y0, x1, y1 = item["box"]
            if horizontal:
                inside, along0, along1 = y0 <= across < y1, x0, x1
            else:
                inside, along0, along1 = x0 <= across < x1, y0, y1
            if not inside:
                continue
            length = min(high, along1) - max(low, along0)
            if length <= 0:
                continue
            if preferred:
                self.wire[(index, layer)] += length * weight
                self.rule_extra[(index, layer)] += length * (weight - 1)
            else:
                self.wrong_way[(index, layer)] += length
        return True


def read_nets(reader, design, layers, vias, tally):
    via_layers = {}
    for name, shapes in list(vias.items()) + list(design.vias.items()):
        metals = [layer for layer in shapes if layers.get(layer, {}).get("type") == "ROUTING"]
        if len(metals) == 2:
            via_layers[name] = metals
    in_net = False
    layer = None
    last = None
    weights = {}
    for tokens in reader.lines():
        if tokens[:2] == ["END", "NETS"] and not in_net:
            return
        index = 0
        while index < len(tokens):
            token = tokens[index]
            if not in_net:
                if token != "-" or index + 1 >= len(tokens):
                    raise reader.error(f"unreadable net start '{token}'")
                in_net, layer, last, weights = True, None, None, {}
                index += 2
            elif token == ";":
                in_net = False
                layer = None
                index += 1
            elif token == "(" and layer is None:
                try:
                    index = tokens.index(")", index) + 1
                except ValueError:
                    raise reader.error("unreadable connection") from None
            elif token == "(":
                current, index = point(tokens, index, last, reader)
                if last is not None and layer in ROUTING_LAYERS:
                    if not tally.segment(layer, last, current, weights.get(layer, 1)):
                        raise reader.error("diagonal wire")
                last = current
            elif token == "+":
                if index + 1 >= len(tokens):
                    raise reader.error("unreadable net option")
                key = tokens[index + 1]
                if key in ROUTE_KEYS:
                    if index + 2 >= len(tokens):
                        raise reader.error(f"+ {key} with no layer")
                    layer, last = tokens[index + 2], None
                    index += 3
                elif key == "NONDEFAULTRULE":
                    rule = tokens[index + 2] if index + 2 < len(tokens) else None
                    if rule not in design.rules:
                        raise reader.error(f"rule {rule} is not among the NONDEFAULTRULES")
                    weights = design.rules[rule]
                    layer = None
                    index += 3
                elif key in VALUE_KEYS:
                    layer = None
                    index += 3
                elif key == "PROPERTY":
                    layer = None
                    index += 2
                    while index < len(tokens) and tokens[index] not in ("+", ";"):
                        index += 1
                else:
                    raise reader.error(f"unreadable net option '+ {key}'")
                if layer is not None and layer not in layers:
                    raise reader.error(f"layer {layer} is not in the tech LEF")
            elif token == "NEW":
                if layer is None or index + 1 >= len(tokens):
                    raise reader.error("NEW outside a route")
                layer, last = tokens[index + 1], None
                if layer not in layers:
                    raise reader.error(f"layer {layer} is not in the tech LEF")
                index += 2
            elif layer is None:
                raise reader.error(f"unreadable net text '{token}'")
            elif token == "TAPER":
                index += 1
            elif token in ("TAPERRULE", "STYLE", "MASK"):
                index += 2
            elif token == "RECT":
                if index + 6 >= len(tokens) or tokens[index + 1] != "(" or tokens[index + 6] != ")":
                    raise reader.error("unreadable patch")
                index += 7
            elif token == "VIRTUAL":
                last, index = point(tokens, index + 1, last, reader)
            elif token in via_layers:
                if last is None:
                    raise reader.error(f"via {token} with no point")
                bottom, top = via_layers[token]
                if layer not in (bottom, top):
                    raise reader.error(f"via {token} does not touch {layer}")
                layer = top if layer == bottom else bottom
                index += 1
                if index < len(tokens) and tokens[index] in ORIENTATIONS + ("E", "W", "FE", "FW"):
                    index += 1
            else:
                raise reader.error(f"unreadable route element '{token}'")
    raise reader.error("no END NETS")


def read_design(path, layers, vias, macros):
    reader = DefReader(path)
    try:
        return read_sections(reader, layers, vias, macros)
    except (IndexError, ValueError):
        raise reader.error("unreadable line") from None


def read_sections(reader, layers, vias, macros):
    path = reader.path
    design = Design()
    read_header(reader, design, layers)
    if design.dbu is None or design.die is None or not design.rows:
        raise reader.error("no UNITS, DIEAREA or ROW before COMPONENTS")
    read_components(reader, design, macros)
    if not design.srams:
        raise DemandError(f"{path}: no SRAM of {', '.join(macros)}")
    core, regions = make_regions(design, macros)
    tally = WireTally(regions, layers)
    nets_seen = False
    for tokens in reader.lines():
        if not tokens:
            continue
        if tokens[0] == "BLOCKAGES":
            read_blockages(reader, design)
        elif tokens[0] == "SPECIALNETS":
            read_special_nets(reader, design, layers, vias)
        elif tokens[0] == "NETS":
            read_nets(reader, design, layers, vias, tally)
            nets_seen = True
        elif tokens[:2] == ["END", "DESIGN"]:
            break
        elif tokens[0] in ("PINS", "REGIONS", "GROUPS", "FILLS", "SCANCHAINS", "STYLES", "PINPROPERTIES",
                           "COMPONENTMASKSHIFT", "NONDEFAULTRULES"):
            for _ in statements(reader, tokens[0]):
                pass
        else:
            raise reader.error(f"unreadable section '{tokens[0]}'")
    if not nets_seen:
        raise DemandError(f"{path}: no NETS section")
    return design, core, regions, tally


# SUPPLY
def spacing_for(layer, width):
    spacing = layer["spacing"]
    for threshold, value in layer["table"]:
        if width >= threshold:
            spacing = max(spacing, value)
    return spacing


class TrackBlocks:
    """Blocked stretches of every track, by layer and cause."""

    def __init__(self, design, layers, macros):
        self.layers = layers
        self.tracks = {}
        self.blocked = {}
        for name in ROUTING_LAYERS:
            axis = "Y" if layers[name]["direction"] == "HORIZONTAL" else "X"
            tracks = sorted(design.tracks.get((name, axis), ()))
            if not tracks:
                raise DemandError(f"the DEF has no {'horizontal' if axis == 'Y' else 'vertical'} tracks on {name}")
            self.tracks[name] = tracks
            self.blocked[name] = [[] for _ in tracks]
        for sram in design.srams:
            macro = macros[sram["master"]]
            for name, rects in macro["obstructions"].items():
                for rect in rects:
                    self.add(name, placed(rect, macro["size"], sram["orientation"], sram["location"]), SRAM)
        for name, rects in design.blockages.items():
            for rect in rects:
                self.add(name, rect, BLOCKAGE)
        for name, rects in design.straps.items():
            for rect in rects:
                self.add(name, rect, STRAP)

    def add(self, name, rect, cause):
        if name not in self.tracks:
            return
        layer = self.layers[name]
        x0, y0, x1, y1 = rect
        halo = spacing_for(layer, min(x1 - x0, y1 - y0)) + layer["width"] / 2
        if layer["direction"] == "HORIZONTAL":
            across0, across1, along0, along1 = y0, y1, x0, x1
        else:
            across0, across1, along0, along1 = x0, x1, y0, y1
        tracks = self.tracks[name]
        first = bisect.bisect_right(tracks, across0 - halo)
        last = bisect.bisect_left(tracks, across1 + halo)
        for index in range(first, last):
            self.blocked[name][index].append((along0 - halo, along1 + halo, cause))

    def supply(self, name, box):
        horizontal = self.layers[name]["direction"] == "HORIZONTAL"
        x0, y0, x1, y1 = box
        across0, across1, along0, along1 = (y0, y1, x0, x1) if horizontal else (x0, x1, y0, y1)
        tracks = self.tracks[name]
        first = bisect.bisect_left(tracks, across0)
        last = bisect.bisect_left(tracks, across1)
        booked = [0.0, 0.0, 0.0]
        for index in range(first, last):
            stretches = self.blocked[name][index]
            if not stretches:
                continue
            covered = 0.0
            for cause in (SRAM, BLOCKAGE, STRAP):
                union = covered_length(stretches, cause, along0, along1)
                booked[cause] += union - covered
                covered = union
        return last - first, (last - first) * (along1 - along0), booked


def covered_length(stretches, cause, low, high):
    pieces = sorted((max(start, low), min(end, high)) for start, end, kind in stretches
                    if kind <= cause and end > low and start < high)
    total = 0.0
    reach = low
    for start, end in pieces:
        if end <= reach:
            continue
        total += end - max(start, reach)
        reach = end
    return total


# GLOBAL ROUTE
def read_gcells(path):
    try:
        handle = open(path)
    except OSError as error:
        raise DemandError(f"cannot read {path}: {error.strerror}") from None
    grid = {"layers": {}}
    layer = None
    with handle:
        for line_number, line in enumerate(handle, 1):
            words = line.split()
            where = f"{path} line {line_number}"
            if not words:
                continue
            try:
                if words[0] in ("dbu",):
                    grid["dbu"] = int(words[1])
                elif words[0] == "die":
                    grid["die"] = tuple(int(word) for word in words[1:5])
                elif words[0] == "adjustment":
                    grid["adjustment"] = float(words[1])
                elif words[0] in ("x", "y"):
                    grid[words[0]] = [int(word) for word in words[1:]]
                elif words[0] == "layer":
                    layer = words[1]
                    grid["layers"][layer] = {"direction": words[2], "rows": {}}
                elif words[0] == "row" and layer is not None:
                    values = [int(word) for word in words[2:]]
                    if len(values) != 2 * len(grid["x"]):
                        raise DemandError(f"{where}: {len(values) // 2} gcells, not {len(grid['x'])}")
                    grid["layers"][layer]["rows"][int(words[1])] = values
                else:
                    raise DemandError(f"{where}: unreadable line")
            except (ValueError, IndexError, KeyError):
                raise DemandError(f"{where}: unreadable line") from None
    for key in ("dbu", "die", "adjustment", "x", "y"):
        if key not in grid:
            raise DemandError(f"{path}: no '{key}' line")
    for name in ROUTING_LAYERS:
        rows = grid["layers"].get(name, {}).get("rows", {})
        if len(rows) != len(grid["y"]):
            raise DemandError(f"{path}: layer {name} has {len(rows)} rows of gcells, not {len(grid['y'])}")
    return grid


def center_range(centers, low, high):
    return range(bisect.bisect_left(centers, low), bisect.bisect_left(centers, high))


def gcell_figures(grid, design, macros, core, regions):
    """Usage over capacity per region, by gcell centres. The router counts a
    track that an SRAM or the keep-out closes as used, so gcells whose centre
    lies under one are left out on the layers it closes, and so are those
    outside the core."""
    xs = grid["x"] + [grid["die"][2]]
    ys = grid["y"] + [grid["die"][3]]
    centers_x = [(xs[i] + xs[i + 1]) / 2 for i in range(len(grid["x"]))]
    centers_y = [(ys[j] + ys[j + 1]) / 2 for j in range(len(grid["y"]))]
    closed_boxes = defaultdict(list)
    for sram in design.srams:
        for name in macros[sram["master"]]["obstructions"]:
            closed_boxes[name].append(sram["box"])
    for name, rects in design.blockages.items():
        closed_boxes[name].extend(rects)
    closed = {}
    for name in ROUTING_LAYERS:
        cells = set()
        for box in closed_boxes[name]:
            cells.update((i, j) for i in center_range(centers_x, box[0], box[2])
                         for j in center_range(centers_y, box[1], box[3]))
        closed[name] = cells
    grid["closed"] = closed
    grid["centers"] = (centers_x, centers_y)

    figures = {}
    for index, item in enumerate(regions):
        x0, y0, x1, y1 = item["box"]
        x0, y0, x1, y1 = max(x0, core[0]), max(y0, core[1]), min(x1, core[2]), min(y1, core[3])
        columns = center_range(centers_x, x0, x1)
        lines = center_range(centers_y, y0, y1)
        sums = {}
        per_gcell = {"horizontal": defaultdict(lambda: [0, 0]), "vertical": defaultdict(lambda: [0, 0])}
        for name in ROUTING_LAYERS:
            layer = grid["layers"][name]
            counts = [0] * 5
            for j in lines:
                row = layer["rows"][j]
                for i in columns:
                    if (i, j) in closed[name]:
                        continue
                    capacity, used = row[2 * i], row[2 * i + 1]
                    if capacity == 0 and used == 0:
                        continue
                    counts[0] += 1
                    counts[1] += used
                    counts[2] += capacity
                    counts[3] += used > 0.9 * capacity
                    counts[4] += used > capacity
                    pair = per_gcell[layer["direction"]][(i, j)]
                    pair[0] += used
                    pair[1] += capacity
            sums[name] = tuple(counts)
        for direction, cells in per_gcell.items():
            used = sum(pair[0] for pair in cells.values())
            capacity = sum(pair[1] for pair in cells.values())
            over = [sum(pair[0] > share * pair[1] for pair in cells.values()) for share in (0.9, 1.0)]
            sums[direction] = (len(cells), used, capacity, *over)
        figures[index] = sums
    return figures


def hot_windows(grid, core, size, count):
    """Square windows of the core with the most gcells over 90% of the
    capacity, per direction, with the layers of a direction summed."""
    centers_x, centers_y = grid["centers"]
    windows = {"horizontal": defaultdict(lambda: [0, 0, 0]), "vertical": defaultdict(lambda: [0, 0, 0])}
    for i in center_range(centers_x, core[0], core[2]):
        for j in center_range(centers_y, core[1], core[3]):
            key = (int((centers_x[i] - core[0]) // size), int((centers_y[j] - core[1]) // size))
            for direction in windows:
                used = capacity = 0
                for name, layer in grid["layers"].items():
                    if layer["direction"] == direction and (i, j) not in grid["closed"][name]:
                        used += layer["rows"][j][2 * i + 1]
                        capacity += layer["rows"][j][2 * i]
                if capacity:
                    window = windows[direction][key]
                    window[0] += 1
                    window[1] += used > 0.9 * capacity
                    window[2] += used > capacity
    result = {}
    for direction, found in windows.items():
        ranked = sorted(found.items(), key=lambda item: (-item[1][1], item[0]))[:count]
        result[direction] = [(core[0] + key[0] * size, core[1] + key[1] * size, *values) for key, values in ranked]
    return result


# REPORT
def percent(part, whole):
    return 100.0 * part / whole if whole else float("nan")


def report(design, layers, core, regions, tally, blocks, figures, grid, windows, size):
    def um(value):
        return value / design.dbu

    print(f"core {um(core[0]):.3f} {um(core[1]):.3f} {um(core[2]):.3f} {um(core[3]):.3f} um, "
          f"{len(design.srams)} SRAMs")
    for sram in sorted(design.srams, key=lambda item: item["label"]):
        box = sram["box"]
        print(f"  {sram['label']:4s} x {um(box[0]):8.3f} to {um(box[2]):8.3f}  y {um(box[1]):8.3f} to "
              f"{um(box[3]):8.3f}  {sram['orientation']:2s} pins {sram['pin_side']}  {sram['name']}")
    print()
    print("layer  dir  pitch_um  spacing_um  rule_tracks")
    for name in ROUTING_LAYERS:
        layer = layers[name]
        rule_tracks = ", ".join(f"{rule} {weights.get(name, 1)}" for rule, weights in design.rules.items())
        print(f"{name:5s}  {layer['direction'][0]}    {um(layer['pitch']):8.4f}  {um(layer['spacing']):10.4f}  "
              f"{rule_tracks}")

    summary = []
    for index, item in enumerate(regions):
        box = item["box"]
        print()
        print(f"REGION {item['name']}: x {um(box[0]):.3f} to {um(box[2]):.3f}, y {um(box[1]):.3f} to "
              f"{um(box[3]):.3f} um ({um(box[2] - box[0]):.3f} x {um(box[3] - box[1]):.3f})")
        print(f"{'layer':5s} {'dir':3s} {'tracks':>6s} {'gross_um':>10s} {'sram_um':>9s} {'blockage_um':>11s} "
              f"{'straps_um':>9s} {'supply_um':>10s} {'wire_um':>10s} {'rule_um':>8s} {'demand':>7s}")
        totals = {"H": [0.0, 0.0], "V": [0.0, 0.0]}
        worst = (None, -1.0)
        for name in ROUTING_LAYERS:
            count, gross, booked = blocks.supply(name, box)
            supply = gross - sum(booked)
            wire = tally.wire[(index, name)]
            direction = layers[name]["direction"][0]
            totals[direction][0] += wire
            totals[direction][1] += supply
            if percent(wire, supply) > worst[1]:
                worst = (name, percent(wire, supply))
            print(f"{name:5s} {direction:3s} {count:6d} {um(gross):10.1f} {um(booked[SRAM]):9.1f} "
                  f"{um(booked[BLOCKAGE]):11.1f} {um(booked[STRAP]):9.1f} {um(supply):10.1f} {um(wire):10.1f} "
                  f"{um(tally.rule_extra[(index, name)]):8.1f} {percent(wire, supply):6.1f}%")
        for direction in ("H", "V"):
            wire, supply = totals[direction]
            print(f"{direction} layers {'':56s}{um(supply):10.1f} {um(wire):10.1f} {'':8s} "
                  f"{percent(wire, supply):6.1f}%")
        wrong_way = sum(tally.wrong_way[(index, name)] for name in ROUTING_LAYERS)
        if wrong_way:
            print(f"wire across the preferred direction, left out of the demand: {um(wrong_way):.1f} um")
        row = [item["name"], percent(*totals["H"]), percent(*totals["V"]), *worst]
        if figures is not None:
            sums = figures[index]
            print(f"{'router':10s} {'gcells':>6s} {'used':>8s} {'capacity':>8s} {'use':>6s} {'>90%':>6s} {'>100%':>6s}")
            for name in ROUTING_LAYERS + ("horizontal", "vertical"):
                count, used, capacity, over90, over100 = sums[name]
                print(f"{name:10s} {count:6d} {used:8d} {capacity:8d} {percent(used, capacity):5.1f}% "
                      f"{over90:6d} {over100:6d}")
            for direction in ("horizontal", "vertical"):
                count, used, capacity, over90, over100 = sums[direction]
                row.extend([percent(used, capacity), over90, over100])
        summary.append(row)

    print()
    print("SUMMARY")
    heading = f"{'region':20s} {'H_wire':>7s} {'V_wire':>7s} {'worst':>11s}"
    if figures is not None:
        heading += f" {'H_grt':>7s} {'H>90':>5s} {'H>100':>5s} {'V_grt':>7s} {'V>90':>5s} {'V>100':>5s}"
    print(heading)
    for row in summary:
        line = f"{row[0]:20s} {row[1]:6.1f}% {row[2]:6.1f}% {row[3]:>4s} {row[4]:5.1f}%"
        if figures is not None:
            line += f" {row[5]:6.1f}% {row[6]:5d} {row[7]:5d} {row[8]:6.1f}% {row[9]:5d} {row[10]:5d}"
        print(line)
    print("wire demand is the routed wire over the free track length")
    if grid is not None:
        print(f"the router keeps {100.0 * grid['adjustment']:.0f}% of every layer in hand and books it as used, "
              f"with blockages and straps, so its use reaches the limit at 100%")
    if windows is not None:
        for direction, ranked in windows.items():
            print()
            print(f"HOT WINDOWS {direction}, {um(size):g} um squares by gcells over 90%")
            print(f"{'x_um':>7s} {'y_um':>7s} {'gcells':>6s} {'>90%':>5s} {'>100%':>5s}")
            for x, y, cells, over90, over100 in ranked:
                print(f"{um(x):7.1f} {um(y):7.1f} {cells:6d} {over90:5d} {over100:5d}")


def read_lef(reader, path, dbu):
    try:
        return reader(path, dbu)
    except (IndexError, ValueError):
        raise DemandError(f"{path}: unreadable LEF") from None


def main():
    platform = os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "asap7", "lef")
    parser = argparse.ArgumentParser(description="Routing demand per region of a routed DEF.")
    parser.add_argument("def_file", help="routed DEF")
    parser.add_argument("--tech-lef", default=os.path.join(platform, "asap7_tech_1x_201209.lef"))
    parser.add_argument("--macro-lef", default=os.path.join(platform, "fakeram_256x64.lef"))
    parser.add_argument("--gcells", help="gcell dump of scripts/route_demand_grt.tcl")
    parser.add_argument("--window", type=float, default=20.0, help="side of the hot windows, um")
    args = parser.parse_args()
    try:
        dbu = 1000
        layers, vias = read_lef(read_tech_lef, args.tech_lef, dbu)
        macros = read_lef(read_macro_lef, args.macro_lef, dbu)
        design, core, regions, tally = read_design(args.def_file, layers, vias, macros)
        if design.dbu != dbu:
            raise DemandError(f"{args.def_file}: {design.dbu} units a micron, the LEFs were read at {dbu}")
        blocks = TrackBlocks(design, layers, macros)
        grid = figures = windows = None
        if args.gcells:
            grid = read_gcells(args.gcells)
            if grid["dbu"] != dbu or grid["die"] != design.die:
                raise DemandError(f"{args.gcells}: another die or unit than {args.def_file}")
            figures = gcell_figures(grid, design, macros, core, regions)
            windows = hot_windows(grid, core, round(args.window * dbu), 6)
        report(design, layers, core, regions, tally, blocks, figures, grid, windows, round(args.window * dbu))
    except DemandError as error:
        print(f"ROUTE DEMAND FAIL: {error}")
        return 1
    print("ROUTE DEMAND DONE")
    return 0


if __name__ == "__main__":
    sys.exit(main())
