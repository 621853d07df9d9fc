#!/usr/bin/env python3
"""Static drop at every partition cell of the top, from both levels' grids, bumps and sign-off power."""

import argparse
import bisect
import glob
import hashlib
import json
import os
import re
import sys
import time
import tomllib
from collections import defaultdict

# one thread, whatever numpy was built with
for variable in ("OMP_NUM_THREADS", "OPENBLAS_NUM_THREADS", "MKL_NUM_THREADS"):
    os.environ.setdefault(variable, "1")

import numpy as np  # noqa: E402

LONG_VIA_UM = 2.0
NET_KEYS = {"ROUTED", "FIXED", "COVER", "SHIELD", "RECT", "POLYGON", "VIA", "USE", "SOURCE", "WEIGHT", "ORIGINAL",
            "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"}


class InputError(Exception):
    pass


def fail(message):
    raise InputError(message)


def read_lines(path, what):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")


# Technology: layer order and widths from the LEF, resistance from the LEF or the kit's RC script

def read_tech_lef(path):
    layers = []
    vias = {}
    current = None
    via = None
    in_string = False
    cut_class = re.compile(r"CUTCLASS\s+(\S+)\s+WIDTH\s+([0-9.]+)\s+LENGTH\s+([0-9.]+)(?:\s+CUTS\s+(\d+))?")
    for line in read_lines(path, "technology LEF"):
        match = cut_class.search(line.split("#")[0])
        if match and current is not None:
            width, length = float(match.group(2)), float(match.group(3))
            current["classes"].append((min(width, length), max(width, length), int(match.group(4) or 1)))
        text = line.split("#")[0] if not in_string else line
        if in_string or text.count('"') % 2:
            in_string = (text.count('"') % 2 == 1) != in_string
            continue
        words = text.split()
        if not words:
            continue
        if via is not None:
            if words[0] == "END" and len(words) == 2 and words[1] == via["name"]:
                vias[via["name"]] = via
                via = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                via["rects"].append((via_layer, [float(word) for word in words[1:5]]))
            continue
        if current is None:
            if words[0] == "VIA" and len(words) >= 2:
                via = {"name": words[1], "rects": []}
                via_layer = None
            elif words[0] == "LAYER" and len(words) == 2:
                current = {"name": words[1], "type": None, "width": None, "rpersq": None, "cut_ohms": None,
                           "classes": []}
            continue
        if words[0] == "END" and len(words) == 2 and words[1] == current["name"]:
            layers.append(current)
            current = None
        elif words[0] == "TYPE" and current["type"] is None:
            current["type"] = words[1]
        elif words[0] == "WIDTH" and len(words) == 3 and words[2] == ";" and current["width"] is None:
            current["width"] = float(words[1])
        elif words[:2] == ["RESISTANCE", "RPERSQ"]:
            current["rpersq"] = float(words[2])
        elif words[0] == "RESISTANCE" and len(words) == 3:
            current["cut_ohms"] = float(words[1])
    if current is not None:
        fail(f"technology LEF {path}: layer {current['name']} has no END")
    if via is not None:
        fail(f"technology LEF {path}: via {via['name']} has no END")
    stack = [layer for layer in layers if layer["type"] in ("ROUTING", "CUT")]
    if not any(layer["type"] == "ROUTING" for layer in stack):
        fail(f"technology LEF {path}: no routing layers")
    return stack, vias


def read_rc_script(path):
    per_um = {}
    per_cut = {}
    pattern = re.compile(r"^\s*set_layer_rc\s+-(layer|via)\s+(\S+)\s+-resistance\s+(\S+)")
    for line in read_lines(path, "RC script"):
        match = pattern.match(line)
        if match:
            kind, name, value = match.groups()
            # set_layer_rc figures are kilohms per micron and kilohms per cut, the Liberty units of the kit
            (per_um if kind == "layer" else per_cut)[name] = float(value) * 1000.0
    if not per_um:
        fail(f"RC script {path}: no set_layer_rc -layer lines")
    return per_um, per_cut


def layer_table(stack, per_um, per_cut):
    """Sheet ohms of each routing layer and ohms per cut of each cut layer with the layers around it."""
    sheet = {}
    notes = []
    last = None
    for layer in stack:
        if layer["type"] != "ROUTING":
            continue
        name = layer["name"]
        if layer["rpersq"] is not None:
            sheet[name] = layer["rpersq"]
        elif name in per_um and layer["width"]:
            sheet[name] = per_um[name] * layer["width"]
        elif last is not None:
            # The kit gives no figure for the upper metals, so they take the one below, as the sign-off's check does.
            sheet[name] = sheet[last]
            notes.append(f"{name} has no resistance in the kit; it takes {last}'s {sheet[last]:.4g} ohm/sq")
        else:
            fail(f"routing layer {name} has no resistance in the technology LEF or the RC script")
        last = name
    cuts = {}
    for index, layer in enumerate(stack):
        if layer["type"] != "CUT":
            continue
        below = [entry["name"] for entry in stack[:index] if entry["type"] == "ROUTING"]
        above = [entry["name"] for entry in stack[index + 1:] if entry["type"] == "ROUTING"]
        if not below or not above:
            continue
        ohms = layer["cut_ohms"] if layer["cut_ohms"] is not None else per_cut.get(layer["name"])
        cuts[layer["name"]] = (below[-1], above[0], ohms, layer["classes"])
    return sheet, cuts, notes


# Macro LEFs: sizes, class and supply pin shapes

def read_macro_lefs(paths):
    macros = {}
    for path in paths:
        macro = None
        pin = None
        layer = None
        definitions = False
        for line in read_lines(path, "LEF"):
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            if words[0] == "PROPERTYDEFINITIONS" or definitions:
                definitions = words[:2] != ["END", "PROPERTYDEFINITIONS"]
                continue
            if macro is None:
                if words[0] == "MACRO" and len(words) >= 2:
                    macro = {"name": words[1], "class": None, "size": None, "pins": {}}
                continue
            if pin is not None:
                if words[0] == "END" and len(words) == 2 and words[1] == pin["name"]:
                    macro["pins"][pin["name"]] = pin
                    pin = None
                elif words[0] == "USE":
                    pin["use"] = words[1]
                elif words[0] == "LAYER":
                    layer = words[1]
                elif words[0] == "RECT":
                    values = [float(word) for word in words[1:5]]
                    pin["rects"].append((layer, min(values[0], values[2]), min(values[1], values[3]),
                                         max(values[0], values[2]), max(values[1], values[3])))
                continue
            if words[0] == "END" and len(words) == 2 and words[1] == macro["name"]:
                macros[macro["name"]] = macro
                macro = None
            elif words[0] == "CLASS":
                macro["class"] = words[1]
            elif words[0] == "SIZE" and len(words) >= 4 and words[2] == "BY":
                macro["size"] = (float(words[1]), float(words[3]))
            elif words[0] == "PIN" and len(words) == 2:
                pin = {"name": words[1], "use": None, "rects": []}
                layer = None
        if macro is not None:
            fail(f"LEF {path}: macro {macro['name']} has no END")
    return macros


def pin_pieces(rects):
    """Supply pin rectangles, less any that shorter ones cover (a whole strap that is drawn again in pieces)."""
    unique = sorted(set(rects))
    kept = []
    for rect in unique:
        layer, x1, y1, x2, y2 = rect
        horizontal = (x2 - x1) >= (y2 - y1)
        spans = []
        for other in unique:
            if other is rect or other[0] != layer:
                continue
            if horizontal and other[2] <= y1 and other[4] >= y2 and other[3] - other[1] < x2 - x1:
                spans.append((other[1], other[3]))
            elif not horizontal and other[1] <= x1 and other[3] >= x2 and other[4] - other[2] < y2 - y1:
                spans.append((other[2], other[4]))
        low, high = (x1, x2) if horizontal else (y1, y2)
        reach = low
        for start, end in sorted(spans):
            if start > reach + 1e-9:
                break
            reach = max(reach, end)
        if reach < high - 1e-9 or not spans:
            kept.append(rect)
    return kept


def place_point(x, y, width, height, orient):
    """A point in a macro's own frame moved into its placed frame (origin at the placed box's lower left)."""
    table = {
        "N": (x, y), "S": (width - x, height - y), "FN": (width - x, y), "FS": (x, height - y),
        "W": (height - y, x), "E": (y, width - x), "FW": (height - y, width - x), "FE": (y, x),
    }
    if orient not in table:
        fail(f"unknown orientation {orient}")
    return table[orient]


def place_rect(rect, size, location, orient):
    layer, x1, y1, x2, y2 = rect
    ax, ay = place_point(x1, y1, size[0], size[1], orient)
    bx, by = place_point(x2, y2, size[0], size[1], orient)
    return (layer, location[0] + min(ax, bx), location[1] + min(ay, by),
            location[0] + max(ax, bx), location[1] + max(ay, by))


def unplace_point(x, y, width, height, orient):
    """A point in a placed frame moved back into the macro's own frame."""
    inverse = {"W": "E", "E": "W"}.get(orient, orient)
    if orient in ("E", "W", "FE", "FW"):
        return place_point(x, y, height, width, inverse)
    return place_point(x, y, width, height, inverse)


# DEF: units, vias, components and the supply nets' special wiring

def def_statements(lines, start, end_word):
    statement = []
    first = None
    for number in range(start, len(lines)):
        line = lines[number]
        stripped = line.strip()
        if stripped.startswith(end_word):
            if statement:
                fail(f"DEF line {first + 1}: statement not closed by ';' before {end_word}")
            return number
        if not stripped or stripped.startswith("#"):
            continue
        if not statement:
            first = number
        statement.append(stripped)
        if stripped.endswith(";"):
            yield first + 1, " ".join(statement)
            statement = []
    fail(f"DEF: no {end_word}")


def parse_via(line_number, text):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    name = words[1]
    via = {"name": name, "cut": None, "bottom": None, "top": None}
    index = 2
    rule = {}
    rects = []
    while index < len(words):
        word = words[index]
        if word == ";":
            break
        if word != "+":
            fail(f"DEF line {line_number}: unparsed word {word!r} in via {name}")
        key = words[index + 1]
        if key == "VIARULE":
            rule["rule"] = words[index + 2]
            index += 3
        elif key in ("CUTSIZE", "CUTSPACING", "ROWCOL", "ORIGIN"):
            rule[key] = (int(words[index + 2]), int(words[index + 3]))
            index += 4
        elif key == "ENCLOSURE":
            index += 6
        elif key == "OFFSET":
            index += 6
        elif key == "LAYERS":
            rule["layers"] = words[index + 2:index + 5]
            index += 5
        elif key == "RECT":
            if words[index + 3] != "(" or words[index + 6] != ")" or words[index + 7] != "(":
                fail(f"DEF line {line_number}: unparsed RECT in via {name}")
            values = [int(words[index + k]) for k in (4, 5, 8, 9)]
            rects.append((words[index + 2], values))
            index += 11
        elif key == "PATTERN":
            index += 3
        else:
            fail(f"DEF line {line_number}: unparsed key {key!r} in via {name}")
    if "layers" in rule:
        if "CUTSIZE" not in rule:
            fail(f"DEF line {line_number}: via {name} has LAYERS but no CUTSIZE")
        bottom, cut, top = rule["layers"]
        rows, columns = rule.get("ROWCOL", (1, 1))
        size_x, size_y = rule["CUTSIZE"]
        space_x, space_y = rule.get("CUTSPACING", (0, 0))
        origin_x, origin_y = rule.get("ORIGIN", (0, 0))
        span_x = columns * size_x + (columns - 1) * space_x
        span_y = rows * size_y + (rows - 1) * space_y
        via.update(bottom=bottom, cut=cut, top=top, sizes=[(size_x, size_y)] * (rows * columns),
                   box=(origin_x - span_x / 2, origin_y - span_y / 2, origin_x + span_x / 2, origin_y + span_y / 2))
    elif rects:
        via["rects"] = rects
    else:
        fail(f"DEF line {line_number}: via {name} has neither LAYERS nor RECT")
    return via


def count_cuts(via, cuts, units):
    """Cuts of a via, a bar cut counting as many as its LEF cut class says."""
    if via["cut"] not in cuts:
        fail(f"via {via['name']}: {via['cut']} is no cut layer of the technology")
    classes = cuts[via["cut"]][3]
    count = 0
    unmatched = set()
    for size in via["sizes"]:
        short, long = min(size), max(size)
        found = [number for width, length, number in classes
                 if abs(width * units - short) < 1 and abs(length * units - long) < 1]
        if found:
            count += found[0]
        else:
            count += 1
            if classes:
                unmatched.add((short, long))
    via["count"] = count
    return unmatched


def resolve_rect_via(via, cuts):
    """Layers and cut count of a via given as rectangles, once the cut layers are known."""
    cut_rects = [values for layer, values in via["rects"] if layer in cuts]
    if not cut_rects:
        fail(f"via {via['name']} has no rectangle on a cut layer")
    cut_layers = {layer for layer, values in via["rects"] if layer in cuts}
    if len(cut_layers) != 1:
        fail(f"via {via['name']} spans more than one cut layer")
    cut = cut_layers.pop()
    boxes = np.array(cut_rects, dtype=float)
    via.update(cut=cut, bottom=cuts[cut][0], top=cuts[cut][1],
               sizes=[(box[2] - box[0], box[3] - box[1]) for box in cut_rects],
               box=(boxes[:, 0].min(), boxes[:, 1].min(), boxes[:, 2].max(), boxes[:, 3].max()))


def parse_route(line_number, words, net, wires, vias):
    """One path of a special wire: layer, width, options, then points and via names."""
    if len(words) < 2:
        fail(f"DEF line {line_number}: net {net}: path without layer and width")
    layer = words[0]
    try:
        width = int(words[1])
    except ValueError:
        fail(f"DEF line {line_number}: net {net}: width {words[1]!r} is not a number")
    index = 2
    while index < len(words) and words[index] == "+":
        option = words[index + 1]
        if option in ("SHAPE", "STYLE", "MASK"):
            index += 3
        else:
            fail(f"DEF line {line_number}: net {net}: unparsed path option {option!r}")
    previous = None
    while index < len(words):
        word = words[index]
        if word == "(":
            close = words.index(")", index)
            values = words[index + 1:close]
            if len(values) not in (2, 3):
                fail(f"DEF line {line_number}: net {net}: unparsed point {' '.join(values)}")
            x = previous[0] if values[0] == "*" else int(values[0])
            y = previous[1] if values[1] == "*" else int(values[1])
            if previous is not None and width > 0:
                wires.append((net, layer, width, previous[0], previous[1], x, y, line_number))
            previous = (x, y)
            index = close + 1
        elif word == "MASK":
            index += 2
        elif re.match(r"^[A-Za-z_]", word):
            if previous is None:
                fail(f"DEF line {line_number}: net {net}: via {word} before any point")
            index += 1
            repeat = (1, 1, 0, 0)
            if index < len(words) and words[index] in ("N", "S", "E", "W", "FN", "FS", "FE", "FW"):
                if words[index] != "N":
                    fail(f"DEF line {line_number}: net {net}: rotated via {word} is not handled")
                index += 1
            if index < len(words) and words[index] == "DO":
                repeat = (int(words[index + 1]), int(words[index + 3]), int(words[index + 5]), int(words[index + 6]))
                index += 7
            for column in range(repeat[0]):
                for row in range(repeat[1]):
                    vias.append((net, word, previous[0] + column * repeat[2], previous[1] + row * repeat[3],
                                 line_number))
        else:
            fail(f"DEF line {line_number}: net {net}: unparsed word {word!r}")


def parse_special_net(line_number, text, nets, wires, vias):
    words = text.replace("(", " ( ").replace(")", " ) ").replace(";", " ").split()
    net = words[1]
    if net not in nets:
        return
    index = 2
    while index < len(words) and words[index] != "+":
        index += 1
    paths = []
    while index < len(words):
        if words[index] != "+" or index + 1 >= len(words):
            fail(f"DEF line {line_number}: net {net}: unparsed word {words[index]!r}")
        key = words[index + 1]
        end = index + 2
        while end < len(words) and not (words[end] == "+" and end + 1 < len(words) and words[end + 1] in NET_KEYS):
            end += 1
        body = words[index + 2:end]
        if key in ("ROUTED", "FIXED", "COVER"):
            path = []
            for word in body:
                if word == "NEW":
                    paths.append(path)
                    path = []
                else:
                    path.append(word)
            paths.append(path)
        elif key in ("USE", "SOURCE", "WEIGHT", "ORIGINAL", "PATTERN", "ESTCAP", "VOLTAGE", "FIXEDBUMP", "PROPERTY"):
            pass
        else:
            fail(f"DEF line {line_number}: net {net}: unparsed or unsupported key {key!r}")
        index = end
    for path in paths:
        parse_route(line_number, path, net, wires, vias)


def read_def(path, nets):
    lines = read_lines(path, "DEF")
    units = None
    sections = {}
    for number, line in enumerate(lines):
        words = line.split()
        if not words:
            continue
        if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
            units = int(words[3])
        elif words[0] in ("VIAS", "COMPONENTS", "SPECIALNETS") and len(words) >= 2 and words[0] not in sections:
            sections[words[0]] = number + 1
    if units is None:
        fail(f"DEF {path}: no UNITS DISTANCE MICRONS")
    for section in ("VIAS", "COMPONENTS", "SPECIALNETS"):
        if section not in sections:
            fail(f"DEF {path}: no {section} section")

    via_defs = {}
    for line_number, text in def_statements(lines, sections["VIAS"], "END VIAS"):
        if not text.startswith("- "):
            fail(f"DEF line {line_number}: unparsed line in VIAS")
        via = parse_via(line_number, text)
        via_defs[via["name"]] = via

    components = {}
    pattern = re.compile(r"^-\s+(\S+)\s+(\S+)\s.*\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    for line_number, text in def_statements(lines, sections["COMPONENTS"], "END COMPONENTS"):
        match = pattern.match(text)
        if not match:
            if "UNPLACED" in text or "COVER" in text:
                continue
            fail(f"DEF line {line_number}: unparsed component")
        name, master, x, y, orient = match.groups()
        components[name.replace("\\", "")] = (master, int(x), int(y), orient)

    wires = []
    vias = []
    for line_number, text in def_statements(lines, sections["SPECIALNETS"], "END SPECIALNETS"):
        if not text.startswith("- "):
            fail(f"DEF line {line_number}: unparsed line in SPECIALNETS")
        parse_special_net(line_number, text, nets, wires, vias)
    for net in nets:
        if not any(wire[0] == net for wire in wires):
            fail(f"DEF {path}: no special wires of net {net}")
        if not any(via[0] == net for via in vias):
            fail(f"DEF {path}: no vias of net {net}")
    return units, via_defs, components, wires, vias


# Sign-off inputs: power, supply, partition drop and the partition's own pin currents

def read_json(path, what):
    try:
        with open(path) as handle:
            return json.load(handle)
    except OSError as error:
        fail(f"cannot read {what} {path}: {error.strerror}")
    except json.JSONDecodeError as error:
        fail(f"{what} {path} is not JSON: {error}")


def check_judged(report, report_path, path):
    """The sign-off run must have judged exactly this file, or its power and drop belong to another layout."""
    try:
        inputs = report["inputs"]
    except (KeyError, TypeError):
        fail(f"sign-off report {report_path} lists no inputs")
    name = os.path.basename(path)
    judged = [digest for key, digest in inputs.items() if os.path.basename(key) == name]
    if not judged:
        fail(f"sign-off report {report_path} lists no input named {name}")
    with open(path, "rb") as handle:
        digest = hashlib.sha256(handle.read()).hexdigest()
    if digest not in judged:
        fail(f"{path} is not the {name} that the sign-off run in {report_path} judged")


def signoff_figure(report, name, path):
    try:
        return float(report["figures"][name])
    except (KeyError, TypeError, ValueError):
        fail(f"sign-off report {path} has no figure {name}")


def rail_drop_pct(report, net, path):
    try:
        items = report["checks"]["ir"]["items"]
    except (KeyError, TypeError):
        fail(f"sign-off report {path} has no ir check")
    for item in items:
        if item.get("name") == f"drop/{net}":
            match = re.match(r"\s*([0-9.]+)\s*%", item.get("text", ""))
            if not match:
                fail(f"sign-off report {path}: unparsed ir item {item.get('text')!r}")
            return float(match.group(1))
    fail(f"sign-off report {path} has no ir item drop/{net}")


def supply_volts(log_path):
    for line in read_lines(log_path, "IR log"):
        match = re.match(r"^Supply voltage\s*:\s*(\S+)\s*V", line)
        if match:
            return float(match.group(1))
    fail(f"IR log {log_path} gives no supply voltage")


def read_instance_power(path):
    power = {}
    lines = read_lines(path, "instance power table")
    if not lines or lines[0].split("\t")[:2] != ["instance", "cell"] or "total_w" not in lines[0].split("\t"):
        fail(f"instance power table {path}: unexpected header")
    column = lines[0].split("\t").index("total_w")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) <= column:
            fail(f"instance power table {path} line {number}: unparsed")
        power[fields[0].replace("\\", "")] = float(fields[column])
    return power


# Grid

class WireIndex:
    """Wires of one layer, found by a point on them."""

    def __init__(self, wires):
        self.groups = {}
        for orientation in ("H", "V"):
            chosen = [wire for wire in wires if wire["orientation"] == orientation]
            by_centre = defaultdict(list)
            for wire in chosen:
                by_centre[wire["centre"]].append(wire)
            centres = sorted(by_centre)
            rows = []
            for centre in centres:
                row = sorted(by_centre[centre], key=lambda wire: wire["low"])
                starts = [wire["low"] - wire["width"] / 2 for wire in row]
                reach = list(np.maximum.accumulate([wire["high"] + wire["width"] / 2 for wire in row]))
                rows.append((row, starts, reach))
            widest = max((wire["width"] for wire in chosen), default=0)
            self.groups[orientation] = (centres, rows, widest)

    def find(self, x, y):
        found = []
        for orientation in ("H", "V"):
            centres, rows, widest = self.groups[orientation]
            across, along = (y, x) if orientation == "H" else (x, y)
            first = bisect.bisect_left(centres, across - widest / 2)
            last = bisect.bisect_right(centres, across + widest / 2)
            for index in range(first, last):
                row, starts, reach = rows[index]
                position = bisect.bisect_right(starts, along) - 1
                while position >= 0 and reach[position] >= along:
                    wire = row[position]
                    if (abs(across - wire["centre"]) <= wire["width"] / 2
                            and wire["low"] - wire["width"] / 2 <= along <= wire["high"] + wire["width"] / 2):
                        found.append(wire)
                    position -= 1
        return found


class Grid:
    def __init__(self, sheet):
        self.sheet = sheet
        self.keys = {}
        self.node_layer = []
        self.node_xy = []
        self.edges = []
        self.ties = []
        self.wires = []
        self.index = {}

    def node(self, layer, x, y):
        key = (layer, x, y)
        found = self.keys.get(key)
        if found is None:
            found = len(self.node_layer)
            self.keys[key] = found
            self.node_layer.append(layer)
            self.node_xy.append((x, y))
        return found

    def add_wire(self, layer, width, x1, y1, x2, y2, owner=None):
        if x1 != x2 and y1 != y2:
            fail(f"wire on {layer} from ({x1}, {y1}) to ({x2}, {y2}) is not orthogonal")
        if layer not in self.sheet:
            fail(f"wire on {layer}, which is no routing layer of the technology")
        if x1 == x2 and y1 != y2:
            wire = {"orientation": "V", "centre": x1, "low": min(y1, y2), "high": max(y1, y2)}
        else:
            wire = {"orientation": "H", "centre": y1, "low": min(x1, x2), "high": max(x1, x2)}
        wire.update(layer=layer, width=width, owner=owner, stops={}, id=len(self.wires))
        self.wires.append(wire)
        return wire

    def add_rect(self, rect, owner):
        layer, x1, y1, x2, y2 = rect
        if (x2 - x1) >= (y2 - y1):
            return self.add_wire(layer, y2 - y1, x1, (y1 + y2) / 2, x2, (y1 + y2) / 2, owner)
        return self.add_wire(layer, x2 - x1, (x1 + x2) / 2, y1, (x1 + x2) / 2, y2, owner)

    def build_index(self):
        by_layer = defaultdict(list)
        for wire in self.wires:
            by_layer[wire["layer"]].append(wire)
        self.index = {layer: WireIndex(wires) for layer, wires in by_layer.items()}

    def find(self, layer, x, y, owner=False):
        index = self.index.get(layer)
        found = index.find(x, y) if index else []
        return found if owner is False else [wire for wire in found if wire["owner"] == owner]

    def point(self, wire, along):
        return (along, wire["centre"]) if wire["orientation"] == "H" else (wire["centre"], along)

    def stop(self, wire, x, y):
        """The node where a point meets a wire, on the wire's centre line, clamped to its ends."""
        along = x if wire["orientation"] == "H" else y
        along = min(max(along, wire["low"]), wire["high"])
        node = wire["stops"].get(along)
        if node is None:
            node = self.node(wire["layer"], *self.point(wire, along))
            wire["stops"][along] = node
        return node

    def attach(self, layer, x, y):
        """Every node that a point on a layer reaches: one on each wire under it, or a lone node."""
        wires = self.find(layer, x, y)
        if not wires:
            return [self.node(layer, x, y)], False
        return [self.stop(wire, x, y) for wire in wires], True

    def join_same_layer(self):
        """Wires of one layer that touch are joined at their ends, and where a horizontal one crosses a vertical one."""
        for wire in list(self.wires):
            for along in (wire["low"], wire["high"]):
                x, y = self.point(wire, along)
                own = self.stop(wire, x, y)
                for other in self.find(wire["layer"], x, y):
                    if other is not wire:
                        self.ties.append((own, self.stop(other, x, y)))
        for layer, index in self.index.items():
            centres, rows, _ = index.groups["H"]
            if not centres or not index.groups["V"][0]:
                continue
            for vertical in (wire for wire in self.wires if wire["layer"] == layer and wire["orientation"] == "V"):
                first = bisect.bisect_left(centres, vertical["low"] - vertical["width"] / 2)
                last = bisect.bisect_right(centres, vertical["high"] + vertical["width"] / 2)
                for position in range(first, last):
                    for horizontal in rows[position][0]:
                        if horizontal["low"] - horizontal["width"] / 2 <= vertical["centre"] <= \
                                horizontal["high"] + horizontal["width"] / 2:
                            x, y = vertical["centre"], horizontal["centre"]
                            self.ties.append((self.stop(vertical, x, y), self.stop(horizontal, x, y)))

    def segment_wires(self):
        for wire in self.wires:
            self.stop(wire, *self.point(wire, wire["low"]))
            self.stop(wire, *self.point(wire, wire["high"]))
            positions = sorted(wire["stops"])
            sheet = self.sheet[wire["layer"]]
            for start, end in zip(positions, positions[1:]):
                a, b = wire["stops"][start], wire["stops"][end]
                if end == start:
                    self.ties.append((a, b))
                else:
                    self.edges.append((a, b, wire["width"] / (sheet * (end - start))))

    def spread_along(self, wire, amps, loads):
        """A current drawn evenly along a wire, given to its nodes by the length each one stands for."""
        positions = sorted(wire["stops"])
        length = wire["high"] - wire["low"]
        if length == 0:
            loads[wire["stops"][positions[0]]] += amps
            return
        for index, position in enumerate(positions):
            left = (position + positions[index - 1]) / 2 if index else wire["low"]
            right = (position + positions[index + 1]) / 2 if index + 1 < len(positions) else wire["high"]
            loads[wire["stops"][position]] += amps * (right - left) / length


def build_grid(net, design, sheet, cut_table, blocks=(), cells=(), point_loads=(), sources=()):
    """Nodes and conductances of one net of a DEF, with its loads and fixed nodes.

    blocks: macros whose supply pins become wires, each {name, pieces, amps}, the current drawn evenly along the
    pins; cells: (name, x, low_y, high_y, amps) tapped on the M1 rail at low_y or high_y; point_loads:
    (layer, x, y, amps); sources: (tag, layer, x1, y1, x2, y2), every node of a wire inside the box held fixed.
    """
    units, via_defs, wires, vias = design["units"], design["vias"], design["wires"], design["via_places"]
    grid = Grid(sheet)
    grid.units = units
    for wire_net, layer, width, x1, y1, x2, y2, line_number in wires:
        if wire_net == net:
            grid.add_wire(layer, width, x1, y1, x2, y2)
    pins = []
    for block in blocks:
        for rect in block["pieces"]:
            pins.append((block, grid.add_rect(rect, block["name"])))
    grid.build_index()

    # vias
    long_vias = []
    stray = 0
    for via_net, name, x, y, line_number in vias:
        if via_net != net:
            continue
        via = via_defs.get(name)
        if via is None:
            fail(f"DEF line {line_number}: via {name} is neither in the DEF's VIAS nor in the technology LEF")
        if via["cut"] not in cut_table or cut_table[via["cut"]][2] is None:
            fail(f"via {name}: cut layer {via['cut']} has no resistance in the technology LEF or the RC script")
        ohms = cut_table[via["cut"]][2] / via["count"]
        box = via["box"]
        if max(box[2] - box[0], box[3] - box[1]) > LONG_VIA_UM * units:
            long_vias.append((via, x, y, ohms))
            continue
        bottom, bottom_on_wire = grid.attach(via["bottom"], x, y)
        top, top_on_wire = grid.attach(via["top"], x, y)
        stray += (not bottom_on_wire) + (not top_on_wire)
        for a in bottom:
            for b in top:
                grid.edges.append((a, b, 1.0 / ohms))

    # loads and sources come before the long vias, so that those join their wires at every stop
    loads = defaultdict(float)
    for layer, x, y, amps in point_loads:
        nodes, _ = grid.attach(layer, x, y)
        for node in nodes:
            loads[node] += amps / len(nodes)
    missing = []
    for name, x, low_y, high_y, amps in cells:
        rail = grid.find("M1", x, low_y, None) + grid.find("M1", x, high_y, None)
        if not rail:
            missing.append(name)
            continue
        loads[grid.stop(rail[0], x, rail[0]["centre"])] += amps
    if missing:
        fail(f"{len(missing)} powered cells have no {net} rail on M1 under them, first {missing[0]}")
    boxes = []
    for tag, layer, x1, y1, x2, y2 in sources:
        centre = ((x1 + x2) / 2, (y1 + y2) / 2)
        found = grid.find(layer, *centre, None)
        if not found:
            fail(f"source {tag} at ({centre[0] / units:.3f}, {centre[1] / units:.3f}) on {layer} "
                 f"lies on no {net} wire")
        for wire in found:
            low, high = (x1, x2) if wire["orientation"] == "H" else (y1, y2)
            low, high = max(low, wire["low"]), min(high, wire["high"])
            for along in (low, (low + high) / 2, high):
                grid.stop(wire, *grid.point(wire, along))
            boxes.append((tag, wire, low, high))

    grid.join_same_layer()

    for via, x, y, ohms in long_vias:
        box = via["box"]
        along_x = (box[2] - box[0]) >= (box[3] - box[1])
        low, high = (x + box[0], x + box[2]) if along_x else (y + box[1], y + box[3])
        orientation = "H" if along_x else "V"
        bottom = [wire for wire in grid.find(via["bottom"], x, y) if wire["orientation"] == orientation]
        top = [wire for wire in grid.find(via["top"], x, y) if wire["orientation"] == orientation]
        if not bottom or not top:
            fail(f"via {via['name']} at ({x / units:.3f}, {y / units:.3f}) is long but lies along no wire "
                 f"of {via['bottom']} and {via['top']}")
        bottom, top = bottom[0], top[0]
        positions = {p for p in list(bottom["stops"]) + list(top["stops"]) if low <= p <= high}
        positions.update((max(low, bottom["low"], top["low"]), min(high, bottom["high"], top["high"])))
        positions = sorted(positions)
        per_length = 1.0 / (ohms * (high - low))
        for index, position in enumerate(positions):
            left = (position + positions[index - 1]) / 2 if index else low
            right = (position + positions[index + 1]) / 2 if index + 1 < len(positions) else high
            if right > left:
                point = (position, y) if along_x else (x, position)
                grid.edges.append((grid.stop(bottom, *point), grid.stop(top, *point), per_length * (right - left)))

    grid.segment_wires()
    fixed = {}
    for tag, wire, low, high in boxes:
        for along, node in wire["stops"].items():
            if low <= along <= high:
                fixed[node] = tag
    grid.loads = loads
    grid.fixed = fixed
    grid.pins = pins
    grid.stray = stray
    return grid


# Solve

def find_root(parent, node):
    root = node
    while parent[root] != root:
        root = parent[root]
    while parent[node] != root:
        parent[node], node = root, parent[node]
    return root


class Network:
    """The grid's nodes joined by its ties, with each part labelled by whether it reaches a fixed node."""

    def __init__(self, grid, extra_ties=()):
        self.grid = grid
        count = len(grid.node_layer)
        parent = list(range(count))
        for a, b in list(grid.ties) + list(extra_ties):
            ra, rb = find_root(parent, a), find_root(parent, b)
            if ra != rb:
                parent[max(ra, rb)] = min(ra, rb)
        root = np.array([find_root(parent, node) for node in range(count)], dtype=np.int64)
        _, self.compact = np.unique(root, return_inverse=True)
        self.size = int(self.compact.max()) + 1
        edges = np.array(grid.edges, dtype=float).reshape(-1, 3)
        a = self.compact[edges[:, 0].astype(np.int64)]
        b = self.compact[edges[:, 1].astype(np.int64)]
        g = edges[:, 2]
        keep = a != b
        self.a, self.b, self.g = a[keep], b[keep], g[keep]
        if not np.all(np.isfinite(self.g)) or np.any(self.g <= 0):
            fail("a conductance is not positive and finite")
        self.is_fixed = np.zeros(self.size, dtype=bool)
        self.is_fixed[self.compact[list(grid.fixed)]] = True
        if not self.is_fixed.any():
            fail("no node is held by a source")
        label = np.arange(self.size)
        while True:
            low = np.minimum(label[self.a], label[self.b])
            updated = label.copy()
            np.minimum.at(updated, self.a, low)
            np.minimum.at(updated, self.b, low)
            updated = updated[updated]
            if np.array_equal(updated, label):
                break
            label = updated
        fed = np.zeros(self.size, dtype=bool)
        fed[np.unique(label[self.is_fixed])] = True
        self.fed = fed[label]

    def reaches_source(self, node):
        return bool(self.fed[self.compact[node]])

    def solve(self, loads, tolerance, max_iterations):
        """Drop at every grid node (volts) and the current that each fixed node delivers (amps)."""
        current = np.zeros(self.size)
        for node, amps in loads.items():
            current[self.compact[node]] += amps
        stranded = current[~self.fed].sum()
        if stranded > 0:
            node = max((node for node in loads if not self.reaches_source(node)), key=lambda node: loads[node])
            x, y = self.grid.node_xy[node]
            units = self.grid.units
            fail(f"singular system: {stranded * 1e3:.4g} mA is drawn from parts of the grid that reach no source, "
                 f"the most at ({x / units:.3f}, {y / units:.3f}) on {self.grid.node_layer[node]}")
        unknown = self.fed & ~self.is_fixed
        number = -np.ones(self.size, dtype=np.int64)
        n = int(unknown.sum())
        number[unknown] = np.arange(n)
        a, b, g = self.a, self.b, self.g
        diagonal = np.zeros(n)
        np.add.at(diagonal, number[a[unknown[a]]], g[unknown[a]])
        np.add.at(diagonal, number[b[unknown[b]]], g[unknown[b]])
        both = unknown[a] & unknown[b]
        rows = np.concatenate([number[a[both]], number[b[both]]])
        cols = np.concatenate([number[b[both]], number[a[both]]])
        values = np.concatenate([g[both], g[both]])
        rhs = current[unknown]

        def apply(vector):
            return diagonal * vector - np.bincount(rows, weights=values * vector[cols], minlength=n)

        # conjugate gradients with a Jacobi preconditioner
        inverse = 1.0 / diagonal
        x = np.zeros(n)
        residual = rhs.copy()
        z = inverse * residual
        direction = z.copy()
        rz = residual @ z
        target = tolerance * np.linalg.norm(rhs)
        iterations = 0
        while np.linalg.norm(residual) > target:
            if iterations >= max_iterations:
                fail(f"the solve did not converge in {max_iterations} iterations "
                     f"(relative residual {np.linalg.norm(residual) / np.linalg.norm(rhs):.2e})")
            product = apply(direction)
            curvature = direction @ product
            if not curvature > 0:
                fail("the conductance matrix is singular or not positive definite")
            step = rz / curvature
            x += step * direction
            residual -= step * product
            z = inverse * residual
            rz_next = residual @ z
            direction = z + (rz_next / rz) * direction
            rz = rz_next
            iterations += 1
        if np.linalg.norm(rhs - apply(x)) > 10 * max(target, 1e-300):
            fail("the solve's true residual is far above the iterated one")

        drop = np.full(self.size, np.nan)
        drop[self.fed] = 0.0
        drop[unknown] = x
        delivered = np.zeros(self.size)
        to_fixed = self.is_fixed[a] & unknown[b]
        np.add.at(delivered, a[to_fixed], g[to_fixed] * drop[b[to_fixed]])
        to_fixed = self.is_fixed[b] & unknown[a]
        np.add.at(delivered, b[to_fixed], g[to_fixed] * drop[a[to_fixed]])
        return drop[self.compact], delivered, iterations


# Loads of a level

def level_loads(design, instance_power, macros, net, volts, units, skip=()):
    """Powered instances of a DEF as blocks (macros with supply pins) and cells (on the rails)."""
    blocks, cells = [], []
    for name, watts in sorted(instance_power.items()):
        if watts <= 0 or name in skip:
            continue
        if name not in design["components"]:
            fail(f"instance {name} of the power table is not in the DEF")
        master, x, y, orient = design["components"][name]
        macro = macros.get(master)
        if macro is None or macro["size"] is None:
            fail(f"no LEF with the size of {master} ({name})")
        size = (round(macro["size"][0] * units), round(macro["size"][1] * units))
        if macro["class"] == "BLOCK":
            pin = macro["pins"].get(net)
            if pin is None or not pin["rects"]:
                fail(f"macro {master} ({name}) has no {net} pin shapes")
            rects = [scaled_rect(rect, units) for rect in pin_pieces(pin["rects"])]
            blocks.append({"name": name, "amps": watts / volts,
                           "pieces": [place_rect(rect, size, (x, y), orient) for rect in rects]})
        else:
            width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
            cells.append((name, x + width // 2, y, y + height, watts / volts))
    return blocks, cells


def scaled_rect(rect, units):
    return (rect[0],) + tuple(round(value * units) for value in rect[1:])


def spread_blocks(grid, network, loads, only_fed):
    """Each block's current along its pin pieces by length, over the pieces that reach a source if asked."""
    by_block = defaultdict(list)
    for block, wire in grid.pins:
        if not only_fed or network.reaches_source(next(iter(wire["stops"].values()))):
            by_block[block["name"]].append((block, wire))
    blocks = {block["name"]: block for block, _ in grid.pins}
    for name, block in blocks.items():
        chosen = by_block.get(name)
        if not chosen:
            fail(f"no supply pin of {name} reaches a source")
        length = sum(wire["high"] - wire["low"] for _, wire in chosen)
        for _, wire in chosen:
            grid.spread_along(wire, block["amps"] * (wire["high"] - wire["low"]) / length, loads)
    return {name: len(by_block.get(name, ())) for name in blocks}


def report_drop(drop, nodes):
    nodes = list(nodes)
    values = drop[nodes]
    worst = nodes[int(np.nanargmax(values))]
    return float(np.nanmax(values)), worst


# Sign-off configuration: power added to macros beyond their Liberty

def macro_extra_watts(config, seen=None):
    seen = seen or set()
    if config in seen:
        return {}
    seen.add(config)
    try:
        with open(config, "rb") as handle:
            data = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read sign-off configuration {config}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"sign-off configuration {config}: {error}")
    extra = {}
    includes = data.get("include", [])
    # included paths are relative to the project's root, the folder above the configuration's own
    root = os.path.dirname(os.path.dirname(os.path.abspath(config)))
    for include in [includes] if isinstance(includes, str) else includes:
        extra.update(macro_extra_watts(os.path.join(root, include), seen))
    for master, milliwatts in data.get("power", {}).get("macro_mw", {}).items():
        extra[master] = float(milliwatts) * 1e-3
    return extra


def instance_watts(table_path, config, design, skip=()):
    power = read_instance_power(table_path)
    for master, watts in macro_extra_watts(config).items():
        for name, (placed_master, *_rest) in design["components"].items():
            if placed_master == master and name not in skip:
                power[name] = power.get(name, 0.0) + watts
    return power


def prepare_vias(design, lef_vias, cut_table):
    """Vias of the technology LEF added where the DEF has none of that name, and every via's cuts counted."""
    units = design["units"]
    for name, via in lef_vias.items():
        if name not in design["vias"]:
            design["vias"][name] = {"name": name, "cut": None, "bottom": None, "top": None, "rects": [
                (layer, [round(value * units) for value in values]) for layer, values in via["rects"]]}
    unmatched = set()
    for via in design["vias"].values():
        if "rects" in via:
            resolve_rect_via(via, cut_table)
        unmatched |= {(via["cut"],) + size for size in count_cuts(via, cut_table, units)}
    return unmatched


def merge_levels(top, inner, placed, size):
    """The top's DEF with the partition's special wiring drawn into each placement, as one design."""
    merged = {"path": top["path"], "units": top["units"], "vias": dict(top["vias"]), "wires": list(top["wires"]),
              "via_places": list(top["via_places"]), "components": {}}
    for name, (_, px, py, orient) in placed.items():
        if orient not in ("N", "S", "FN", "FS"):
            fail(f"{name} is placed {orient}; only unrotated and mirrored placements are handled")
        for net, layer, width, x1, y1, x2, y2, line_number in inner["wires"]:
            a = place_point(x1, y1, size[0], size[1], orient)
            b = place_point(x2, y2, size[0], size[1], orient)
            merged["wires"].append((net, layer, width, a[0] + px, a[1] + py, b[0] + px, b[1] + py, line_number))
        for net, via_name, x, y, line_number in inner["via_places"]:
            key = f"{via_name}@{orient}"
            if key not in merged["vias"]:
                via = dict(inner["vias"][via_name])
                box = via["box"]
                first = place_point(box[0], box[1], 0, 0, orient)
                second = place_point(box[2], box[3], 0, 0, orient)
                via.update(name=key, box=(min(first[0], second[0]), min(first[1], second[1]),
                                          max(first[0], second[0]), max(first[1], second[1])))
                merged["vias"][key] = via
            point = place_point(x, y, size[0], size[1], orient)
            merged["via_places"].append((net, key, point[0] + px, point[1] + py, line_number))
    return merged


def read_design(path, nets):
    units, via_defs, components, wires, via_places = read_def(path, nets)
    return {"path": path, "units": units, "vias": via_defs, "components": components, "wires": wires,
            "via_places": via_places}


# Both levels

def analyse(args):
    started = time.time()
    stack, lef_vias = read_tech_lef(args.tech_lef)
    per_um, per_cut = read_rc_script(args.rc_script)
    sheet, cut_table, notes = layer_table(stack, per_um, per_cut)
    macros = read_macro_lefs(args.cell_lef + [args.partition_lef])
    if args.partition not in macros:
        fail(f"partition LEF {args.partition_lef} has no macro {args.partition}")
    top = read_design(args.def_file, args.nets)
    inner = read_design(args.partition_def, args.nets)
    units = top["units"]
    unmatched = set()
    for design in (top, inner):
        unmatched |= prepare_vias(design, lef_vias, cut_table)
    for cut, short, long in sorted(unmatched):
        notes.append(f"a {cut} cut of {short / units:g} x {long / units:g} um is in no cut class; it counts as one")
    if inner["units"] != units:
        fail("the two DEFs have different units")

    top_report = read_json(f"{args.top_signoff}/report.json", "top sign-off report")
    inner_report = read_json(f"{args.partition_signoff}/report.json", "partition sign-off report")
    check_judged(top_report, args.top_signoff, args.def_file)
    check_judged(top_report, args.top_signoff, args.partition_lef)
    check_judged(inner_report, args.partition_signoff, args.partition_def)
    # the ground net's log gives 0 V
    logs = sorted(glob.glob(f"{args.top_signoff}/ir/*.log"))
    if not logs:
        fail(f"no IR logs in {args.top_signoff}/ir")
    volts = max(supply_volts(log) for log in logs)
    if volts <= 0:
        fail("the top's IR logs give no positive supply voltage")
    top_mw = signoff_figure(top_report, "power_mw", args.top_signoff)
    inner_mw = signoff_figure(inner_report, "power_mw", args.partition_signoff)

    partitions = sorted(name for name, (master, *_rest) in top["components"].items() if master == args.partition)
    if not partitions:
        fail(f"DEF {args.def_file} places no {args.partition}")
    scales = parse_scales(args.scale_partition)
    for name in scales:
        if name not in partitions:
            fail(f"--scale-partition: no partition instance {name}; the DEF has {', '.join(partitions)}")
    top_power = instance_watts(f"{args.top_signoff}/power/instances.tsv", args.top_config, top, partitions)
    inner_power = instance_watts(f"{args.partition_signoff}/power/instances.tsv", args.partition_config, inner)
    spine_w = sum(watts for name, watts in top_power.items() if name not in partitions)
    total_mw = spine_w * 1e3 + inner_mw * len(partitions)
    if abs(total_mw - top_mw) > 1e-3 * top_mw:
        fail(f"the spine's instances ({spine_w * 1e3:.3f} mW) and {len(partitions)} partitions at "
             f"{inner_mw:.3f} mW give {total_mw:.3f} mW, not the top's {top_mw:.3f} mW")
    inner_total_mw = sum(inner_power.values()) * 1e3
    if abs(inner_total_mw - inner_mw) > 1e-3 * inner_mw:
        fail(f"the partition's instances give {inner_total_mw:.3f} mW, not its {inner_mw:.3f} mW")

    try:
        with open(args.bumps, "rb") as handle:
            bumps = tomllib.load(handle)
    except OSError as error:
        fail(f"cannot read bump sources {args.bumps}: {error.strerror}")
    except tomllib.TOMLDecodeError as error:
        fail(f"bump sources {args.bumps}: {error}")

    macro = macros[args.partition]
    size = (round(macro["size"][0] * units), round(macro["size"][1] * units))
    lines = []
    out = lines.append
    out(f"two_level_drop on {args.def_file} and {args.partition_def}")
    out(f"supply {volts:.3f} V, top {top_mw:.3f} mW: spine {spine_w * 1e3:.3f} mW and {len(partitions)} x "
        f"{args.partition} at {inner_mw:.3f} mW, the partition's own sign-off figure that the top's carries")
    out("sheet ohm/sq: " + ", ".join(f"{layer} {value:.4g}" for layer, value in sheet.items()))
    out("ohm per cut: " + ", ".join(f"{cut} {entry[2]:.4g}" for cut, entry in cut_table.items()
                                     if entry[2] is not None))
    for note in notes:
        out("note: " + note)
    if scales:
        out("scaled: " + ", ".join(f"{name} x{factor:g}" for name, factor in sorted(scales.items())))

    verdict = 0
    results = {}
    merged = None
    for net in args.nets:
        try:
            points = bumps["power"]["sources"][net]
        except (KeyError, TypeError):
            fail(f"bump sources {args.bumps} have no power.sources.{net}")
        bump_boxes = []
        for layer, x, y in points:
            widest = max((width for wire_net, wire_layer, width, *_rest in top["wires"]
                          if wire_net == net and wire_layer == layer), default=0)
            half = widest / 2
            bump_boxes.append((f"bump ({x}, {y})", layer, round(x * units) - half, round(y * units) - half,
                               round(x * units) + half, round(y * units) + half))
        own_pct = rail_drop_pct(inner_report, net, args.partition_signoff)
        spine_blocks, spine_cells = level_loads(top, top_power, macros, net, volts, units, partitions)
        pin = macro["pins"].get(net)
        if pin is None:
            fail(f"partition LEF has no {net} pin")
        pieces = [scaled_rect(rect, units) for rect in pin_pieces(pin["rects"])]
        pin_layers = {rect[0] for rect in pieces}
        if len(pin_layers) != 1:
            fail(f"the partition's {net} pins lie on {sorted(pin_layers)}, not on one layer")
        pin_layer = pin_layers.pop()
        amps = {name: inner_mw * 1e-3 / volts * scales.get(name, 1.0) for name in partitions}
        result = {"own_pct": own_pct}
        out("")
        out(f"{net}")

        # top grid with the current at the abstract's pin pieces
        placed = {name: top["components"][name] for name in partitions}
        abstract = [{"name": name, "amps": amps[name],
                     "pieces": [place_rect(rect, size, (x, y), orient) for rect in pieces]}
                    for name, (_, x, y, orient) in placed.items()]
        grid = build_grid(net, top, sheet, cut_table, spine_blocks + abstract, spine_cells, (), bump_boxes)
        tie_sets = [[node for block, wire in grid.pins if block["name"] == name for node in wire["stops"].values()]
                    for name in partitions]
        for variant in ("tied", "untied"):
            ties = [(nodes[0], node) for nodes in tie_sets for node in nodes[1:]] if variant == "tied" else ()
            network = Network(grid, ties)
            loads = defaultdict(float, grid.loads)
            used = spread_blocks(grid, network, loads, only_fed=(variant == "untied"))
            drop, _, iterations = network.solve(loads, args.tolerance, args.max_iterations)
            worst, worst_node = report_drop(drop, range(len(drop)))
            lines_here = [f"  top grid, partition pins {variant}: {network.size} nodes, {len(network.g)} resistors, "
                          f"{iterations} iterations",
                          f"    worst node      {1e3 * worst:7.3f} mV {100 * worst / volts:6.3f} %  "
                          f"{grid.node_layer[worst_node]} {xy_text(grid, worst_node, units)}"]
            cell_taps = [node for node in grid.loads if grid.node_layer[node] == "M1"]
            if cell_taps:
                cell, cell_node = report_drop(drop, cell_taps)
                lines_here.append(f"    worst spine tap {1e3 * cell:7.3f} mV {100 * cell / volts:6.3f} %  "
                                  f"{xy_text(grid, cell_node, units)}")
            pin_worst = {}
            for name, nodes in zip(partitions, tie_sets):
                fed_nodes = [node for node in nodes if network.reaches_source(node)]
                value, node = report_drop(drop, fed_nodes)
                pin_worst[name] = value
                lines_here.append(f"    {name:20s} pins {1e3 * value:7.3f} mV {100 * value / volts:6.3f} %  at "
                                  f"{xy_text(grid, node, units)}, current over {used[name]} of "
                                  f"{len(pieces)} pieces")
            lines.extend(lines_here)
            result[variant] = {"worst": worst, "pins": pin_worst}
        abstract_pct = 100 * max(result["untied"]["pins"].values()) / volts
        out(f"  abstract bound: {abstract_pct:.3f} % at the worst reached pin piece + {own_pct:.3f} % of the "
            f"partition's own sign-off (all pins ideal) = {abstract_pct + own_pct:.3f} %")

        # the partition's grid fed at the points where the top's vias land on its pins. A via of the top
        # inside the outline that stands on none of them (a channel strap that runs in over the edge) is
        # the top's own.
        landings = {name: [] for name in partitions}
        off_pin = defaultdict(int)
        for via_net, via_name, x, y, line_number in top["via_places"]:
            via = top["vias"][via_name]
            if via_net != net or via["bottom"] != pin_layer:
                continue
            for name, (_, px, py, orient) in placed.items():
                width, height = (size[1], size[0]) if orient in ("E", "W", "FE", "FW") else size
                if px <= x <= px + width and py <= y <= py + height:
                    lx, ly = unplace_point(x - px, y - py, size[0], size[1], orient)
                    if not any(x1 <= lx <= x2 and y1 <= ly <= y2 for _, x1, y1, x2, y2 in pieces):
                        off_pin[name] += 1
                        continue
                    box = via["box"]
                    landings[name].append((x, y, box))
        for name in partitions:
            if not landings[name]:
                fail(f"no via of the top lands on {name}'s {net} pins")
            if off_pin[name]:
                out(f"  {off_pin[name]} via(s) of the top inside {name}'s outline stand on no {net} pin of it "
                    f"and count as the top's own")
        ideal = []
        for index, (wire_net, layer, width, x1, y1, x2, y2, _) in enumerate(inner["wires"]):
            if wire_net == net and layer == pin_layer:
                half_x, half_y = (0, width / 2) if y1 == y2 else (width / 2, 0)
                ideal.append((f"pin {index}", layer, min(x1, x2) - half_x, min(y1, y2) - half_y,
                              max(x1, x2) + half_x, max(y1, y2) + half_y))
        inner_blocks, inner_cells = level_loads(inner, inner_power, macros, net, volts, units)

        def inner_solve(sources):
            grid = build_grid(net, inner, sheet, cut_table, inner_blocks, inner_cells, (), sources)
            network = Network(grid)
            loads = defaultdict(float, grid.loads)
            spread_blocks(grid, network, loads, only_fed=False)
            drop, delivered, iterations = network.solve(loads, args.tolerance, args.max_iterations)
            load_nodes = [node for node, value in loads.items() if value > 0]
            worst, node = report_drop(drop, load_nodes)
            by_tag = defaultdict(float)
            for compact in {network.compact[node]: tag for node, tag in grid.fixed.items()}.items():
                by_tag[compact[1]] += delivered[compact[0]]
            return worst, node, grid, by_tag, iterations, network.size

        worst, node, inner_grid, _, iterations, solved = inner_solve(ideal)
        out(f"  partition grid, all {len(ideal)} {pin_layer} pins ideal (the partition's own sign-off: "
            f"{own_pct:.3f} %): {1e3 * worst:.3f} mV {100 * worst / volts:.3f} % at "
            f"{xy_text(inner_grid, node, units)}, {solved} nodes, {iterations} iterations")
        result["inner_ideal_pct"] = 100 * worst / volts

        cache = {}
        inner_pct = {}
        point_loads = []
        for name, (_, px, py, orient) in placed.items():
            local = []
            for x, y, box in landings[name]:
                lx, ly = unplace_point(x - px, y - py, size[0], size[1], orient)
                local.append((lx, ly, box))
            key = tuple(sorted((lx, ly) for lx, ly, _ in local))
            if key not in cache:
                sources = []
                for index, (lx, ly, box) in enumerate(sorted(local, key=lambda item: item[:2])):
                    half_x, half_y = (box[2] - box[0]) / 2, (box[3] - box[1]) / 2
                    if orient in ("E", "W", "FE", "FW"):
                        half_x, half_y = half_y, half_x
                    sources.append((index, pin_layer, lx - half_x, ly - half_y, lx + half_x, ly + half_y))
                worst, node, inner_grid, by_tag, iterations, solved = inner_solve(sources)
                total = sum(by_tag.values())
                expected = inner_mw * 1e-3 / volts
                if abs(total - expected) > 1e-3 * expected:
                    fail(f"the partition's landings deliver {1e3 * total:.3f} mA, not {1e3 * expected:.3f} mA")
                shares = {sorted(local, key=lambda item: item[:2])[tag][:2]: current / total
                          for tag, current in by_tag.items()}
                cache[key] = (worst, node, inner_grid, shares, iterations, solved)
                out(f"  partition grid fed at the {len(local)} landings of {name} ({orient}): "
                    f"{1e3 * worst:.3f} mV {100 * worst / volts:.3f} % at {xy_text(inner_grid, node, units)} in its "
                    f"own frame, {solved} nodes, {iterations} iterations")
            else:
                out(f"  partition grid fed at the landings of {name}: as above, the same landings")
            worst, node, inner_grid, shares, _, _ = cache[key]
            inner_pct[name] = 100 * worst * scales.get(name, 1.0) / volts
            heaviest = (0.0, None)
            for x, y, box in landings[name]:
                local_point = unplace_point(x - px, y - py, size[0], size[1], orient)
                if local_point not in shares:
                    fail(f"{name}: the partition solve gave no current for the landing at "
                         f"({x / units:.3f}, {y / units:.3f})")
                point_loads.append((pin_layer, x, y, amps[name] * shares[local_point]))
                heaviest = max(heaviest, (amps[name] * shares[local_point], (x, y)))
            out(f"    {name}: {1e3 * amps[name]:.3f} mA over {len(landings[name])} landings, the most "
                f"{1e3 * heaviest[0]:.3f} mA at ({heaviest[1][0] / units:.3f}, {heaviest[1][1] / units:.3f})")

        placed_amps = sum(load[3] for load in point_loads)
        if abs(placed_amps - sum(amps.values())) > 1e-6 * sum(amps.values()):
            fail(f"{1e3 * placed_amps:.4f} mA placed at the landings, not {1e3 * sum(amps.values()):.4f} mA")
        grid = build_grid(net, top, sheet, cut_table, spine_blocks, spine_cells, point_loads, bump_boxes)
        network = Network(grid)
        loads = defaultdict(float, grid.loads)
        spread_blocks(grid, network, loads, only_fed=False)
        drop, _, iterations = network.solve(loads, args.tolerance, args.max_iterations)
        worst, worst_node = report_drop(drop, range(len(drop)))
        out(f"  top grid, partition current at its landings: {network.size} nodes, {iterations} iterations, "
            f"worst node {1e3 * worst:.3f} mV {100 * worst / volts:.3f} % {grid.node_layer[worst_node]} "
            f"{xy_text(grid, worst_node, units)}")
        bounds = {}
        for name, (_, px, py, orient) in placed.items():
            nodes = [grid.keys[(pin_layer, x, y)] for x, y, _ in landings[name]]
            value, node = report_drop(drop, nodes)
            top_pct = 100 * value / volts
            bounds[name] = top_pct + inner_pct[name]
            out(f"    {name:20s} landing {top_pct:6.3f} % at {xy_text(grid, node, units)} + partition "
                f"{inner_pct[name]:6.3f} % = {bounds[name]:6.3f} %")
        bound = max(bounds.values())
        out(f"  bound for any partition cell on {net}: {bound:.3f} %")
        result.update(bound=bound, abstract=abstract_pct + own_pct, bounds=bounds)
        judged = bound

        # both levels as one grid: the partition's own wiring drawn into each placement
        if args.flat:
            if merged is None:
                merged = merge_levels(top, inner, placed, size)
            flat_blocks, flat_cells = list(spine_blocks), list(spine_cells)
            for name, (_, px, py, orient) in placed.items():
                factor = scales.get(name, 1.0)
                for block in inner_blocks:
                    flat_blocks.append({"name": f"{name}/{block['name']}", "amps": block["amps"] * factor,
                                        "pieces": [place_rect(rect, size, (px, py), orient)
                                                   for rect in block["pieces"]]})
                for cell, x, low_y, high_y, cell_amps in inner_cells:
                    first = place_point(x, low_y, size[0], size[1], orient)
                    second = place_point(x, high_y, size[0], size[1], orient)
                    flat_cells.append((f"{name}/{cell}", first[0] + px, min(first[1], second[1]) + py,
                                       max(first[1], second[1]) + py, cell_amps * factor))
            grid = build_grid(net, merged, sheet, cut_table, flat_blocks, flat_cells, (), bump_boxes)
            network = Network(grid)
            loads = defaultdict(float, grid.loads)
            spread_blocks(grid, network, loads, only_fed=False)
            drop, _, iterations = network.solve(loads, args.tolerance, args.max_iterations)
            out(f"  both levels as one grid: {network.size} nodes, {len(network.g)} resistors, "
                f"{iterations} iterations")
            flat = {}
            for name, (_, px, py, orient) in placed.items():
                width, height = size
                nodes = [node for node, value in loads.items() if value > 0
                         and px <= grid.node_xy[node][0] <= px + width and py <= grid.node_xy[node][1] <= py + height]
                value, node = report_drop(drop, nodes)
                flat[name] = 100 * value / volts
                out(f"    {name:20s} worst cell {1e3 * value:7.3f} mV {flat[name]:6.3f} %  at "
                    f"{xy_text(grid, node, units)}")
            spine_nodes = [node for node, value in loads.items() if value > 0 and not any(
                px <= grid.node_xy[node][0] <= px + size[0] and py <= grid.node_xy[node][1] <= py + size[1]
                for _, px, py, _ in placed.values())]
            if spine_nodes:
                value, node = report_drop(drop, spine_nodes)
                out(f"    {'spine':20s} worst cell {1e3 * value:7.3f} mV {100 * value / volts:6.3f} %  at "
                    f"{xy_text(grid, node, units)}")
            result["flat"] = flat
            judged = max(flat.values())
        status = "PASS" if judged <= args.limit_pct else "FAIL"
        verdict |= status == "FAIL"
        out(f"  {net}: worst partition cell {judged:.3f} % of {args.limit_pct:g} %  {status}")
        results[net] = result

    out("")
    out(f"two_level_drop: {'PASS' if not verdict else 'FAIL'} in {time.time() - started:.0f} s")
    return int(verdict), lines, results


def xy_text(grid, node, units):
    x, y = grid.node_xy[node]
    return f"({x / units:.3f}, {y / units:.3f})"


def parse_scales(values):
    scales = {}
    for value in values or []:
        name, _, factor = value.partition("=")
        try:
            scales[name] = float(factor)
        except ValueError:
            fail(f"--scale-partition {value!r}: expected NAME=FACTOR")
        if scales[name] < 0:
            fail(f"--scale-partition {value!r}: a negative current")
    return scales


def main(argv=None):
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF of the top")
    parser.add_argument("--partition-def", required=True, help="routed DEF of the partition")
    parser.add_argument("--partition-lef", required=True, help="abstract LEF of the partition that the top uses")
    parser.add_argument("--partition", default="re_match", help="the partition's macro name")
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--rc-script", required=True, help="the kit's set_layer_rc script")
    parser.add_argument("--cell-lef", nargs="+", default=[], help="LEFs of the cells and memories of both levels")
    parser.add_argument("--top-signoff", required=True, help="the top's sign-off output folder")
    parser.add_argument("--partition-signoff", required=True, help="the partition's sign-off output folder")
    parser.add_argument("--top-config", required=True, help="the top's sign-off configuration")
    parser.add_argument("--partition-config", required=True, help="the partition's sign-off configuration")
    parser.add_argument("--bumps", required=True, help="TOML with power.sources.NET")
    parser.add_argument("--nets", nargs="+", default=["VDD", "VSS"])
    parser.add_argument("--scale-partition", action="append", metavar="NAME=FACTOR")
    parser.add_argument("--flat", action=argparse.BooleanOptionalAction, default=True,
                        help="also solve both levels as one grid (the slowest step)")
    parser.add_argument("--limit-pct", type=float, default=3.0)
    parser.add_argument("--tolerance", type=float, default=1e-9)
    parser.add_argument("--max-iterations", type=int, default=100000)
    parser.add_argument("--out", help="report file")
    args = parser.parse_args(argv)
    try:
        verdict, lines, _ = analyse(args)
    except InputError as error:
        print(f"two_level_drop: ERROR: {error}", file=sys.stderr)
        return 2
    except (ValueError, IndexError, KeyError) as error:
        # a number or field missing where the readers expect one, which is an unread line, never a pass
        print(f"two_level_drop: ERROR: unparsed input ({type(error).__name__}: {error})", file=sys.stderr)
        return 2
    text = "\n".join(lines) + "\n"
    print(text, end="")
    if args.out:
        with open(args.out, "w") as handle:
            handle.write(text)
    return verdict


if __name__ == "__main__":
    sys.exit(main())
