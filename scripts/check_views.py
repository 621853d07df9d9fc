"""Checks of the hand-off views against the routed layout, each ending in PASS or FAIL"""

import argparse
import re
import sys
from collections import Counter


class Unreadable(Exception):
    pass


def finish(name, errors):
    for error in errors:
        print(f"error: {error}")
    print(f"check_views {name}: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


# ---------------------------------------------------------------------------
# LEF abstract against the DEF

def read_lef(path):
    macro = None
    size = None
    pins = {}
    obstructions = Counter()
    pin = None
    layer = None
    section = None
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            words = line.replace(";", " ").split()
            if not words or words[0].startswith("#"):
                continue
            if words[0] == "MACRO":
                if macro is not None:
                    raise Unreadable(f"{path}:{number}: a second MACRO")
                macro = words[1]
            elif words[0] == "SIZE":
                size = (float(words[1]), float(words[3]))
            elif words[0] == "PIN":
                pin = {"direction": None, "use": None, "shapes": []}
                pins[words[1]] = pin
                section = "pin"
            elif words[0] == "OBS":
                section = "obs"
            elif words[0] == "DIRECTION" and section == "pin":
                pin["direction"] = words[1]
            elif words[0] == "USE" and section == "pin":
                pin["use"] = words[1]
            elif words[0] == "LAYER":
                layer = words[1]
            elif words[0] == "RECT":
                rect = tuple(float(value) for value in words[1:5])
                if section == "pin":
                    pin["shapes"].append((layer, rect))
                elif section == "obs":
                    obstructions[layer] += 1
                else:
                    raise Unreadable(f"{path}:{number}: RECT outside a pin or OBS")
            elif words[0] == "POLYGON":
                raise Unreadable(f"{path}:{number}: POLYGON is not read")
            elif words[0] == "END" and len(words) == 2 and words[1] in pins:
                section = None
    if macro is None or size is None:
        raise Unreadable(f"{path}: no MACRO or SIZE")
    return macro, size, pins, obstructions


def def_section(text, name):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.S | re.M)
    if match is None:
        raise Unreadable(f"no {name} section in the DEF")
    return match.group(1)


SPECIAL_WIRE = re.compile(
    r"(?:ROUTED|NEW) (\S+) (\d+)(?: \+ SHAPE \S+)? \( (-?\d+) (-?\d+) \) \( (\*|-?\d+) (\*|-?\d+) \)")


def read_def(path):
    with open(path) as handle:
        text = handle.read()
    design = re.search(r"^DESIGN (\S+) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
    if design is None or units is None or die is None:
        raise Unreadable(f"{path}: no DESIGN, UNITS or rectangular DIEAREA")
    scale = float(units.group(1))
    die = tuple(int(value) / scale for value in die.groups())

    # Signal pins: one shape each, placed N
    pins = {}
    for statement in def_section(text, "PINS").split(";"):
        if not statement.strip():
            continue
        name = re.match(r"\s*-\s+(\S+)", statement)
        if name is None:
            raise Unreadable(f"unread pin statement: {statement.strip()[:80]}")
        if "+ SPECIAL" in statement:
            continue
        direction = re.search(r"\+ DIRECTION (\S+)", statement)
        shapes = re.findall(r"\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement)
        places = re.findall(r"\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", statement)
        if direction is None or len(shapes) != 1 or len(places) != 1 or places[0][2] != "N":
            raise Unreadable(f"pin {name.group(1)}: not one shape placed N")
        layer, *box = shapes[0]
        x, y, _ = places[0]
        x0, y0, x1, y1 = (int(value) for value in box)
        rect = ((int(x) + x0) / scale, (int(y) + y0) / scale, (int(x) + x1) / scale, (int(y) + y1) / scale)
        pins[name.group(1)] = {"direction": direction.group(1), "layer": layer, "rect": rect}

    # Supply stripes by net and layer, as rectangles
    supplies = {}
    for statement in def_section(text, "SPECIALNETS").split(";"):
        if not statement.strip():
            continue
        head = re.match(r"\s*-\s+(\S+).*?\+ USE (POWER|GROUND)", statement, re.S)
        if head is None:
            raise Unreadable(f"special net without USE POWER or GROUND: {statement.strip()[:80]}")
        shapes = []
        for layer, width, x0, y0, x1, y1 in SPECIAL_WIRE.findall(statement):
            x1 = x0 if x1 == "*" else x1
            y1 = y0 if y1 == "*" else y1
            x0, y0, x1, y1, half = int(x0), int(y0), int(x1), int(y1), int(width) / 2
            if x0 == x1:
                rect = (x0 - half, min(y0, y1), x0 + half, max(y0, y1))
            elif y0 == y1:
                rect = (min(x0, x1), y0 - half, max(x0, x1), y0 + half)
            else:
                raise Unreadable(f"net {head.group(1)}: slanted wire on {layer}")
            shapes.append((layer, tuple(value / scale for value in rect)))
        supplies[head.group(1)] = {"use": head.group(2), "shapes": shapes}
    return design.group(1), die, pins, supplies


def rounded(rect):
    return tuple(round(value, 3) for value in rect)


def pin_edge(rect, die):
    x0, y0, x1, y1 = rect
    edges = []
    if x0 <= die[0]:
        edges.append("west")
    if x1 >= die[2]:
        edges.append("east")
    if y0 <= die[1]:
        edges.append("south")
    if y1 >= die[3]:
        edges.append("north")
    return edges


def check_lef(args):
    errors = []
    macro, size, lef_pins, obstructions = read_lef(args.lef)
    design, die, def_pins, supplies = read_def(args.def_file)
    print(f"abstract {args.lef}: macro {macro}, {size[0]} x {size[1]} um, {len(lef_pins)} pins")

    # Outline
    if macro != design:
        errors.append(f"macro {macro} is not the DEF's design {design}")
    if die[:2] != (0, 0) or abs(size[0] - die[2]) > 1e-3 or abs(size[1] - die[3]) > 1e-3:
        errors.append(f"size {size} does not match the DIEAREA {die}")

    # Signal pins, by edge and layer
    signal_pins = {name: pin for name, pin in lef_pins.items() if pin["use"] not in ("POWER", "GROUND")}
    for name in sorted(set(def_pins) - set(signal_pins)):
        errors.append(f"pin {name} of the DEF is not in the abstract")
    for name in sorted(set(signal_pins) - set(def_pins)):
        errors.append(f"pin {name} of the abstract is not in the DEF")
    by_edge = Counter()
    for name in sorted(set(def_pins) & set(signal_pins)):
        want = def_pins[name]
        have = signal_pins[name]
        if have["direction"] != want["direction"]:
            errors.append(f"pin {name} is {have['direction']}, the DEF has {want['direction']}")
        if [(layer, rounded(rect)) for layer, rect in have["shapes"]] != [(want["layer"], rounded(want["rect"]))]:
            errors.append(f"pin {name}: shapes {have['shapes']}, the DEF has {want['layer']} {want['rect']}")
        edges = pin_edge(want["rect"], die)
        if len(edges) != 1:
            errors.append(f"pin {name} is not on exactly one edge of the die")
            continue
        by_edge[(edges[0], want["layer"], want["direction"])] += 1
    print(f"{'edge':<8}{'layer':<7}{'direction':<11}pins")
    for (edge, layer, direction), count in sorted(by_edge.items()):
        print(f"{edge:<8}{layer:<7}{direction:<11}{count}")
    print(f"signal pins: {sum(by_edge.values())} in the abstract, {len(def_pins)} in the DEF")

    # Supply pins on the top layer, against the DEF's stripes there
    for net, supply in sorted(supplies.items()):
        pin = lef_pins.get(net)
        if pin is None:
            errors.append(f"supply net {net} has no pin in the abstract")
            continue
        if pin["use"] != supply["use"]:
            errors.append(f"supply pin {net} is USE {pin['use']}, the DEF has {supply['use']}")
        layers = Counter(layer for layer, _ in pin["shapes"])
        want = Counter(rounded(rect) for layer, rect in supply["shapes"] if layer == args.supply_layer)
        have = Counter(rounded(rect) for layer, rect in pin["shapes"] if layer == args.supply_layer)
        print(f"supply pin {net}: {dict(layers)} shapes, {sum(want.values())} {args.supply_layer} stripes in the DEF")
        if set(layers) != {args.supply_layer}:
            errors.append(f"supply pin {net} has shapes on {sorted(layers)}, not only on {args.supply_layer}")
        if not want:
            errors.append(f"supply net {net} has no {args.supply_layer} stripes in the DEF")
        missing = want - have
        extra = have - want
        if missing:
            errors.append(f"supply pin {net} lacks {sum(missing.values())} {args.supply_layer} stripes of the DEF")
        if extra:
            errors.append(f"supply pin {net} has {sum(extra.values())} {args.supply_layer} shapes that the DEF lacks")

    # Obstructions
    print("obstructions: " + ", ".join(f"{layer} {count}" for layer, count in obstructions.items()))
    if list(obstructions) != list(args.obstructions):
        errors.append(f"obstruction layers {list(obstructions)}, expected {args.obstructions}")
    return finish("lef", errors)


# ---------------------------------------------------------------------------
# Timing models over the corners

LIBERTY_TOKEN = re.compile(
    r"\s*(?:(?P<close>\})"
    r"|(?P<group>[\w.]+)\s*\((?P<group_args>[^)]*)\)\s*\{"
    r"|(?P<complex>[\w.]+)\s*\((?P<complex_args>[^)]*)\)\s*;"
    r"|(?P<simple>[\w.]+)\s*:\s*(?P<value>[^;]*?)\s*;)",
)


def read_liberty(path):
    """The library as nested [kind, args, attributes, children] lists"""
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = text.replace("\\\n", " ")
    root = ["file", "", {}, []]
    stack = [root]
    position = 0
    end = len(text.rstrip())
    while position < end:
        match = LIBERTY_TOKEN.match(text, position)
        if match is None:
            line = text.count("\n", 0, position) + 1
            raise Unreadable(f"{path}: unread text near line {line}: {text[position:position + 60].strip()!r}")
        position = match.end()
        if match.group("close"):
            if len(stack) == 1:
                raise Unreadable(f"{path}: unbalanced braces")
            stack.pop()
        elif match.group("group"):
            group = [match.group("group"), match.group("group_args").strip().strip('"'), {}, []]
            stack[-1][3].append(group)
            stack.append(group)
        elif match.group("complex"):
            stack[-1][2].setdefault(match.group("complex"), match.group("complex_args"))
        else:
            stack[-1][2][match.group("simple")] = match.group("value").strip('"')
    if len(stack) != 1 or len(root[3]) != 1 or root[3][0][0] != "library":
        raise Unreadable(f"{path}: not one library group")
    return root[3][0]


def first_value(table):
    values = table[2].get("values")
    if values is None:
        raise Unreadable(f"table {table[0]} has no values")
    return float(values.replace('"', "").split(",")[0])


def clock_to_output(path, clock):
    library = read_liberty(path)
    cells = [group for group in library[3] if group[0] == "cell"]
    if len(cells) != 1:
        raise Unreadable(f"{path}: {len(cells)} cells")
    cell = cells[0]
    pins = [group for group in cell[3] if group[0] == "pin"]
    buses = [group for group in cell[3] if group[0] == "bus"]
    for bus in buses:
        pins += [group for group in bus[3] if group[0] == "pin"]
    late, early = {}, {}
    directions = Counter()
    for pin in pins:
        directions[pin[2].get("direction")] += 1
        for timing in (group for group in pin[3] if group[0] == "timing"):
            attributes = timing[2]
            if attributes.get("related_pin") != clock or attributes.get("timing_type") not in ("rising_edge",
                                                                                              "falling_edge"):
                continue
            tables = [group for group in timing[3] if group[0] in ("cell_rise", "cell_fall")]
            if not tables:
                raise Unreadable(f"{path}: pin {pin[1]} has a clock arc without delays")
            delays = [first_value(table) for table in tables]
            # The writer puts the early delays in the groups with an sdf_cond.
            if "sdf_cond" in attributes:
                early[pin[1]] = min(delays + [early.get(pin[1], float("inf"))])
            else:
                late[pin[1]] = max(delays + [late.get(pin[1], float("-inf"))])
    return {
        "library": library[1],
        "cell": cell[1],
        "voltage": library[2].get("nom_voltage"),
        "temperature": library[2].get("nom_temperature"),
        "time_unit": library[2].get("time_unit"),
        "directions": directions,
        "late": late,
        "early": early,
    }


def check_liberty(args):
    errors = []
    corners = []
    for item in args.models:
        corner, _, path = item.partition("=")
        if not path:
            raise Unreadable(f"model {item} is not CORNER=FILE")
        corners.append((corner, path, clock_to_output(path, args.clock)))
    print(f"{'corner':<7}{'library':<18}{'cell':<12}{'V':<6}{'C':<7}{'in':<5}{'out':<5}{'timed':<7}"
          f"{'late max':<10}{'late min':<10}{'early min':<10}worst output")
    for corner, path, model in corners:
        late, early = model["late"], model["early"]
        if not late or not early:
            errors.append(f"{corner}: no {args.clock} to output arcs in {path}")
            continue
        worst = max(late, key=late.get)
        model["worst"] = late[worst]
        model["least"] = min(early.values())
        print(f"{corner:<7}{model['library']:<18}{model['cell']:<12}{model['voltage']:<6}{model['temperature']:<7}"
              f"{model['directions']['input']:<5}{model['directions']['output']:<5}{len(late):<7}"
              f"{late[worst]:<10.1f}{min(late.values()):<10.1f}{model['least']:<10.1f}{worst}")
    print(f"clock-to-output from {args.clock} in {corners[0][2]['time_unit']}, at the least clock slew and load")
    cells = {model["cell"] for _, _, model in corners}
    if len(cells) != 1:
        errors.append(f"the models hold different cells {sorted(cells)}")
    if not errors:
        for (slow, _, slower), (fast, _, faster) in zip(corners, corners[1:]):
            if not faster["worst"] < slower["worst"]:
                errors.append(f"late clock-to-output of {fast} ({faster['worst']}) is not below {slow}'s "
                              f"({slower['worst']})")
            if not faster["least"] < slower["least"]:
                errors.append(f"early clock-to-output of {fast} ({faster['least']}) is not below {slow}'s "
                              f"({slower['least']})")
    return finish("liberty", errors)


# ---------------------------------------------------------------------------
# Constraints of one mode

SDC_COMMANDS = {
    "current_design", "create_clock", "create_generated_clock", "set_clock_uncertainty", "set_clock_latency",
    "set_clock_transition", "set_propagated_clock", "set_clock_groups", "set_input_delay", "set_output_delay",
    "set_load", "set_driving_cell", "set_input_transition", "set_case_analysis", "set_false_path",
    "set_max_delay", "set_min_delay", "set_multicycle_path", "set_timing_derate", "set_max_transition",
    "set_max_capacitance", "set_max_fanout", "set_disable_timing", "set_units", "set_ideal_network",
    "group_path", "set_sense", "set_data_check", "set_min_pulse_width", "set_max_area",
}

# Anything that names a file or reaches outside the constraints
SDC_FORBIDDEN = [
    (re.compile(r"(^|[\s{\"'\[])/\w"), "an absolute path"),
    (re.compile(r"\bbuild/|\.\./"), "a relative path"),
    (re.compile(r"[\w./-]+\.(?:sdc|tcl|lib|lef|def|spef|gds|odb|gz|db|py)\b(?![\w\[])"), "a file name"),
    (re.compile(r"\$::env|\$env\(|\[\s*(?:exec|open|file|source|glob)\b|info\s+script"), "a Tcl file or environment"),
]


def sdc_statements(path):
    """(line number, text) of each statement, continuations joined"""
    statements = []
    pending, start = "", 0
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            line = line.rstrip("\n")
            if not pending:
                start = number
            if line.endswith("\\"):
                pending += line[:-1] + " "
                continue
            statements.append((start, pending + line))
            pending = ""
    if pending:
        raise Unreadable(f"{path}: ends inside a continued line")
    return statements


def check_sdc(args):
    errors = []
    commands = Counter()
    periods = {}
    propagated = set()
    cases = {}
    reference_pins = 0
    for number, statement in sdc_statements(args.sdc):
        text = statement.strip()
        for pattern, what in SDC_FORBIDDEN:
            if pattern.search(text):
                errors.append(f"line {number} names {what}: {text[:100]}")
        if not text or text.startswith("#"):
            continue
        command = text.split()[0]
        if command not in SDC_COMMANDS:
            errors.append(f"line {number}: unread command {command}")
            continue
        commands[command] += 1
        if command == "create_clock":
            name = re.search(r"-name\s+\{?([\w\[\]]+)\}?", text)
            period = re.search(r"-period\s+([\d.]+)", text)
            if name is None or period is None:
                errors.append(f"line {number}: clock without -name or -period")
                continue
            periods[name.group(1)] = float(period.group(1))
        elif command == "set_propagated_clock":
            for names in re.findall(r"get_clocks\s+\{?([^}\]]+)\}?\]", text):
                propagated.update(names.split())
        elif command == "set_case_analysis":
            match = re.match(r"set_case_analysis\s+(\S+)\s+\[get_ports\s+\{?([^}\]]+)\}?\]", text)
            if match is None:
                errors.append(f"line {number}: unread case analysis")
                continue
            for port in match.group(2).split():
                cases[port] = match.group(1)
        elif command == "set_driving_cell" and "-library" in text:
            errors.append(f"line {number}: the driver names a library, which holds at one corner only")
        elif command in ("set_input_delay", "set_output_delay") and "-reference_pin" in text:
            reference_pins += 1

    print(f"constraints {args.sdc}, mode {args.mode}")
    print("commands: " + ", ".join(f"{command} {count}" for command, count in sorted(commands.items())))
    print("clocks: " + ", ".join(f"{name} {period:g}" for name, period in sorted(periods.items())))
    print("case analysis: " + ", ".join(f"{port} {value}" for port, value in sorted(cases.items())))
    print(f"port delays from a reference pin: {reference_pins}")

    for item in args.periods:
        name, _, value = item.partition("=")
        if name not in periods:
            errors.append(f"no clock {name}")
        elif abs(periods[name] - float(value)) > 1e-6:
            errors.append(f"clock {name} has period {periods[name]:g}, the mode has {value}")
        if name not in propagated:
            errors.append(f"clock {name} is not propagated")
    if set(periods) != {item.partition("=")[0] for item in args.periods}:
        errors.append(f"clocks {sorted(periods)} are not those of the mode")
    want = {"func": "0", "shift": "1"}[args.mode]
    for port in ("scan_en", "scan_mode"):
        if cases.get(port) != want:
            errors.append(f"{port} is held at {cases.get(port)}, the mode holds it at {want}")
    if reference_pins == 0:
        errors.append("no port delay follows the clock tree (no -reference_pin)")
    return finish("sdc", errors)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    lef = commands.add_parser("lef", help="a top abstract against its DEF")
    lef.add_argument("lef")
    lef.add_argument("def_file")
    lef.add_argument("--supply-layer", required=True)
    lef.add_argument("--obstructions", nargs="+", required=True)
    liberty = commands.add_parser("liberty", help="clock-to-output of one level's models over the corners")
    liberty.add_argument("--clock", required=True)
    liberty.add_argument("models", nargs="+", help="CORNER=FILE, slowest first")
    sdc = commands.add_parser("sdc", help="the constraints of one mode")
    sdc.add_argument("sdc")
    sdc.add_argument("--mode", choices=("func", "shift"), required=True)
    sdc.add_argument("--periods", nargs="+", required=True)
    args = parser.parse_args()
    check = {"lef": check_lef, "liberty": check_liberty, "sdc": check_sdc}[args.command]
    try:
        return check(args)
    except (Unreadable, OSError, ValueError) as error:
        print(f"error: {error}")
        print(f"check_views {args.command}: FAIL")
        return 1


if __name__ == "__main__":
    sys.exit(main())
