# Placements of a partition in a merged top GDS against the top's DEF, run by KLayout (klayout -zz -r)
#
# Settings come as -rd values: gds, top_def, partition_def, partition, instances, mirrored.

import re
import sys

import pya

# DEF orientation to KLayout's rotation and mirror code
ORIENTATIONS = {
    "N": pya.Trans.R0, "W": pya.Trans.R90, "S": pya.Trans.R180, "E": pya.Trans.R270,
    "FS": pya.Trans.M0, "FW": pya.Trans.M45, "FN": pya.Trans.M90, "FE": pya.Trans.M135,
}


def def_header(path):
    """Design name, units per micron and die box of a DEF, from its header"""
    design, units, die = None, None, None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if words[:1] == ["DESIGN"]:
                design = words[1]
            elif words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[:1] == ["DIEAREA"]:
                points = [int(value) for value in re.findall(r"-?\d+", line)]
                xs, ys = points[0::2], points[1::2]
                die = (min(xs), min(ys), max(xs), max(ys))
            elif words[:1] == ["COMPONENTS"]:
                break
    if design is None or units is None or die is None:
        raise SystemExit(f"check_partition_references: no DESIGN, UNITS or DIEAREA in {path}")
    return design, units, die


def def_placements(path, names):
    """{instance: (master, x, y, orientation)} for the named components"""
    found = {}
    text = []
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS "):
                inside = True
                continue
            if line.startswith("END COMPONENTS"):
                break
            if inside:
                text.append(line)
    if not inside:
        raise SystemExit(f"check_partition_references: no COMPONENTS section in {path}")
    placed = re.compile(
        r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:FIXED|PLACED|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)\s*$", re.S)
    for statement in "".join(text).split(";"):
        words = statement.split()
        if len(words) < 2 or words[1] not in names:
            continue
        match = placed.match(statement)
        if match is None:
            raise SystemExit(f"check_partition_references: unplaced or unread component {words[1]}")
        name, master, x, y, orientation = match.groups()
        found[name] = (master, int(x), int(y), orientation)
    return found


def to_dbu(value, def_units, dbu):
    scaled = value / def_units / dbu
    if abs(scaled - round(scaled)) > 1e-6:
        raise SystemExit(f"check_partition_references: {value} off the GDS grid of {dbu} um")
    return int(round(scaled))


def expected_trans(orientation, x, y, outline):
    """Placement whose transformed outline has its lower left corner at (x, y)"""
    rotation = ORIENTATIONS[orientation]
    moved = rotation * outline
    return pya.Trans(pya.Vector(x - moved.left, y - moved.bottom)) * rotation


def references(layout, cell):
    """(parent name, trans) for each placement of the cell, arrays expanded"""
    found = []
    for parent in layout.each_cell():
        for inst in parent.each_inst():
            if inst.cell_index != cell.cell_index():
                continue
            if inst.is_complex():
                found.append((parent.name, None))
                continue
            if inst.is_regular_array():
                for i in range(inst.na):
                    for j in range(inst.nb):
                        shift = pya.Trans(inst.a * i + inst.b * j)
                        found.append((parent.name, shift * inst.trans))
            else:
                found.append((parent.name, inst.trans))
    return found


def setting(name):
    value = globals().get(name)
    if value is None:
        raise SystemExit(f"check_partition_references: no -rd {name}")
    return value


def main():
    gds = setting("gds")
    top_def = setting("top_def")
    partition = setting("partition")
    names = setting("instances").split()
    flipped = set(setting("mirrored").split())

    design, top_units, _ = def_header(top_def)
    _, partition_units, partition_die = def_header(setting("partition_def"))

    layout = pya.Layout()
    layout.read(gds)
    dbu = layout.dbu
    outline = pya.Box(*(to_dbu(value, partition_units, dbu) for value in partition_die))

    tops = [cell.name for cell in layout.top_cells()]
    print(f"check_partition_references: {gds}, top cells {' '.join(tops)}, dbu {dbu} um")
    errors = []
    if tops != [design]:
        errors.append(f"top cells are {tops}, not [{design}]")
    cell = layout.cell(partition)
    if cell is None:
        raise SystemExit(f"check_partition_references: FAIL, no cell {partition}")
    if cell.bbox().empty():
        errors.append(f"cell {partition} is empty")

    placements = def_placements(top_def, set(names))
    for name in names:
        if name not in placements:
            errors.append(f"{name} is not a component of the DEF")
    found = references(layout, cell)
    print(f"references to {partition}: {len(found)}, DEF components: {len(placements)}")
    if len(found) != len(names):
        errors.append(f"{len(found)} references to {partition}, expected {len(names)}")
    for parent, trans in found:
        if parent != design:
            errors.append(f"a reference to {partition} stands in {parent}, not in {design}")
        if trans is None:
            errors.append(f"a reference to {partition} in {parent} is scaled or turned off the grid")

    unmatched = [trans for parent, trans in found if trans is not None and parent == design]
    print(f"{'instance':<22}{'DEF':<6}{'DEF x, y (um)':<22}{'GDS reference':<28}result")
    for name in names:
        if name not in placements:
            continue
        master, x, y, orientation = placements[name]
        if master != partition:
            errors.append(f"{name} is a {master}, not a {partition}")
        if orientation not in ORIENTATIONS:
            errors.append(f"{name} has an unknown orientation {orientation}")
            continue
        planned = name in flipped
        if orientation.startswith("F") != planned:
            errors.append(f"{name} is placed {orientation} in the DEF, the plan has it "
                          + ("mirrored" if planned else "unmirrored"))
        want = expected_trans(orientation, to_dbu(x, top_units, dbu), to_dbu(y, top_units, dbu), outline)
        if want in unmatched:
            unmatched.remove(want)
            result = "ok"
        else:
            result = "MISSING"
            errors.append(f"{name}: no reference {want.to_dtype(dbu)} in the GDS")
        location = f"{x / top_units:.3f}, {y / top_units:.3f}"
        print(f"{name:<22}{orientation:<6}{location:<22}{str(want.to_dtype(dbu)):<28}{result}")
    for trans in unmatched:
        errors.append(f"reference {trans.to_dtype(dbu)} matches no DEF component")

    for error in errors:
        print(f"error: {error}")
    print("check_partition_references: " + ("FAIL" if errors else "PASS"))
    return 1 if errors else 0


sys.exit(main())
