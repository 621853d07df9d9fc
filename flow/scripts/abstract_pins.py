# Edge pins of a partition abstract cleared of their own wire stubs, run by KLayout (klayout -zz -r)
#
# Settings come as -rd values: tech_file, in_def, in_lef, out_lef.
#
# The abstract writes every routed shape as an obstruction, also the pin shape
# itself and the wire by which the partition's own net leaves an edge pin. To the
# top's checker that metal is a foreign shape right at the pin, and each top wire
# ending on the pin breaks the end-of-line keepout of M4 and M5 against it (138
# markers in run r6). We take the pin and the pin net's own metal within a short
# gap of it out of the obstructions. The pin keeps its own shape: grown by the
# stub, it drew the top's wires 0.6 um into the partition, where their ends met
# the partition's other shapes (753 markers in run r13). The gap is shorter than
# any wire or via of the top, so nothing of the top fits into it.
#
# The abstract also leaves out the via cuts, so the top's router dropped vias
# onto the pins beside the partition's own (57 V4 spacing markers in run r13).
# The cuts of V3 to V5 within the band along the edge become obstructions.
#
# The partition's current enters its M6 supply straps where its own M5 straps
# of the net cross them. The IR-drop analysis at the top draws a block's current
# from the middle of each of its pin shapes, which put the four partitions' load
# on their centre lines (runs r22 and r23). Each M6 supply pin therefore also
# lists its strap in pieces, one around each such crossing, so that the load
# lies along the straps as the cells draw it. The whole strap stays listed:
# pdngen puts a via stack only where a crossing lies inside one pin shape, and
# the pieces alone lost it half of the stacks onto the partitions (trial r24).

import re
import sys

import pya

REACH_UM = 0.5
# More than the keepout's reach ahead of a wire end on M4 and M5 (0.048 um)
GAP_UM = 0.06
# The band along the edge in which the top may route: its blockages over the
# partition stop 1 um inside the edge, and the LEF is exact for 1.5 um.
BAND_UM = 1.5
# Cut layers beside the pin layers M4 and M5
CUT_LAYERS = ("V3", "V4", "V5")
SUPPLY_PIN_LAYER = "M6"
SUPPLY_FEED_LAYER = "M5"


def def_options(tech_file):
    tech = pya.Technology()
    tech.load(tech_file)
    options = tech.load_layout_options
    options.lefdef_config.net_property_name = "net"
    options.lefdef_config.produce_pins = True
    return options


def rects_text(region, dbu, indent):
    lines = []
    for polygon in region.merged().each():
        for piece in polygon.decompose_trapezoids():
            b = piece.bbox()
            lines.append(f"{indent}RECT {b.left * dbu:.4f} {b.bottom * dbu:.4f} {b.right * dbu:.4f} {b.top * dbu:.4f} ;")
    return lines


def strap_centres(def_text, net, layer, dbu_per_um):
    """x of each upright strap of a supply net on a layer, from SPECIALNETS"""
    section = re.search(r"^SPECIALNETS \d+ ;\n(.*?)^END SPECIALNETS", def_text, re.S | re.M)
    if section is None:
        raise SystemExit("abstract_pins: no SPECIALNETS section in the DEF")
    entry = re.search(rf"^    - {net} (.*?)(?=^    - |\Z)", section.group(1), re.S | re.M)
    if entry is None:
        raise SystemExit(f"abstract_pins: supply net {net} not in the DEF")
    stripe = re.compile(rf"\b{layer} \d+ \+ SHAPE STRIPE \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")
    centres = sorted({int(x0) / dbu_per_um for x0, _, x1, _ in stripe.findall(entry.group(1)) if x0 == x1})
    if not centres:
        raise SystemExit(f"abstract_pins: no {layer} straps of {net} in the DEF")
    return centres


def split_supply_pins(lef, def_text, dbu_per_um):
    """M6 supply pin rectangles, each followed by its pieces between the net's M5 straps"""
    pieces = 0
    for net in re.findall(r"^  PIN (\S+)\n(?:(?!  END).*\n)*?    USE (?:POWER|GROUND) ;", lef, re.M):
        centres = strap_centres(def_text, net, SUPPLY_FEED_LAYER, dbu_per_um)
        cuts = [(a + b) / 2 for a, b in zip(centres, centres[1:])]
        block = re.search(rf"(^  PIN {re.escape(net)}\n.*?^  END {re.escape(net)}\n)", lef, re.S | re.M)
        lines, layer = [], None
        for line in block.group(1).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            if words[:1] == ["RECT"] and layer == SUPPLY_PIN_LAYER:
                x0, y0, x1, y1 = (float(v) for v in words[1:5])
                if x1 - x0 < y1 - y0:
                    raise SystemExit(f"abstract_pins: upright {layer} supply pin of {net}")
                edges = [x0] + [c for c in cuts if x0 < c < x1] + [x1]
                lines.append(line)
                for a, b in zip(edges, edges[1:]):
                    lines.append(f"        RECT {a:.4f} {y0:.4f} {b:.4f} {y1:.4f} ;")
                    pieces += 1
                continue
            lines.append(line)
        lef = lef[:block.start(1)] + "\n".join(lines) + "\n" + lef[block.end(1):]
    if pieces == 0:
        raise SystemExit("abstract_pins: no supply pins on " + SUPPLY_PIN_LAYER)
    return lef, pieces


def main(tech_file, in_def, in_lef, out_lef):
    layout = pya.Layout()
    layout.read(in_def, def_options(tech_file))
    top = layout.top_cell()
    dbu = layout.dbu
    reach = int(round(REACH_UM / dbu))
    gap = int(round(GAP_UM / dbu))

    lef = open(in_lef).read()

    # The net on each pin, from the DEF's PINS section
    def_text = open(in_def).read()
    pins_section = re.search(r"^PINS \d+ ;\n(.*?)^END PINS", def_text, re.S | re.M)
    if pins_section is None:
        raise SystemExit(f"abstract_pins: no PINS section in {in_def}")
    pin_nets = dict(re.findall(r"^\s*- (\S+) \+ NET (\S+)", pins_section.group(1), re.M))
    pin_nets = {pin.replace("\\", ""): net.replace("\\", "") for pin, net in pin_nets.items()}
    to_dbu = lambda value: int(round(float(value) / dbu))

    # Metal of each net by layer name, from the routed DEF
    layer_names = {"M4": None, "M5": None}
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.name in layer_names:
            layer_names[info.name] = index
    net_metal = {}
    for name, index in layer_names.items():
        if index is None:
            raise SystemExit(f"abstract_pins: layer {name} not found in the DEF")
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            shape = shapes.shape()
            net = shape.property("net")
            if net is not None:
                region = net_metal.setdefault((str(net).replace("\\", ""), name), pya.Region())
                region.insert(shape.polygon.transformed(shapes.trans()))
            shapes.next()

    # Via pads carry no net, so a pad joins the net whose wire it overlaps. Only
    # pads near the edge can reach a pin.
    die = top.bbox()
    band = pya.Region(die) - pya.Region(die).sized(-2 * reach)
    pads = {}
    for name, index in layer_names.items():
        region = pya.Region()
        shapes = top.begin_shapes_rec(index)
        while not shapes.at_end():
            if shapes.shape().property("net") is None:
                region.insert(shapes.shape().polygon.transformed(shapes.trans()))
            shapes.next()
        pads[name] = region & band

    # Pins of the abstract
    pin_pattern = re.compile(r"(  PIN (\S+)\n.*?    PORT\n)(.*?)(    END\n)", re.S)
    obstruction = {name: pya.Region() for name in layer_names}
    moved = {name: pya.Region() for name in layer_names}
    cleared = 0
    for match in pin_pattern.finditer(lef):
        pin = match.group(2)
        layer = None
        port = pya.Region()
        for line in match.group(3).splitlines():
            words = line.split()
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"] and layer in layer_names:
                port.insert(pya.Box(*[to_dbu(v) for v in words[1:5]]))
        if port.is_empty():
            continue
        moved[layer] += port
        cleared += 1
        metal = net_metal.get((pin_nets.get(pin, pin), layer))
        if metal is None:
            continue
        window = port.sized(reach)
        wires = metal & window
        stub = (wires + pads[layer].interacting(wires)).merged().interacting(port) & window
        moved[layer] += stub & port.sized(gap)

    # Obstructions less the moved metal
    obs_match = re.search(r"  OBS\n(.*?)  END\n", lef, re.S)
    kept_lines = []
    layer = None
    for line in obs_match.group(1).splitlines():
        words = line.split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in layer_names:
                continue
        if words[:1] == ["RECT"] and layer in layer_names:
            obstruction[layer].insert(pya.Box(*[to_dbu(v) for v in words[1:5]]))
            continue
        kept_lines.append(line)
    for name in layer_names:
        kept_lines.append(f"    LAYER {name} ;")
        kept_lines += rects_text(obstruction[name] - moved[name], dbu, "      ")

    # Via cuts along the edge
    edge_band = pya.Region(die) - pya.Region(die).sized(-int(round(BAND_UM / dbu)))
    cut_count = 0
    for name in CUT_LAYERS:
        index = next((i for i in layout.layer_indexes() if layout.get_info(i).name == name), None)
        if index is None:
            raise SystemExit(f"abstract_pins: layer {name} not found in the DEF")
        cuts = pya.Region(top.begin_shapes_rec(index)) & edge_band
        if cuts.is_empty():
            continue
        kept_lines.append(f"    LAYER {name} ;")
        kept_lines += rects_text(cuts, dbu, "      ")
        cut_count += cuts.count()

    lef = lef[:obs_match.start(1)] + "\n".join(kept_lines) + "\n" + lef[obs_match.end(1):]
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", def_text, re.M)
    if units is None:
        raise SystemExit(f"abstract_pins: no UNITS in {in_def}")
    lef, pieces = split_supply_pins(lef, def_text, int(units.group(1)))
    open(out_lef, "w").write(lef)
    print(f"abstract_pins: {cleared} pins cleared of obstructions, {cut_count} via cuts along the edge, "
          f"{pieces} supply pin pieces")
    return 0


sys.exit(main(tech_file, in_def, in_lef, out_lef))  # noqa: F821
