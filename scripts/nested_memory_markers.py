#!/usr/bin/env python3
"""Check that the top's markers of the given DRC rules all lie over SRAMs nested in a partition.

Usage: nested_memory_markers.py TOP_DEF PARTITION_DEF PARTITION VIOLATIONS RULE [RULE ...]
       [--lef FILE ...]

The sign-off command draws the LEF pins of each kit memory that stands in the
DEF it reads, and judges the memory's metal as a black box. At the top the
partition's memories stand in the partition's own DEF, not in the top's, so
they are left empty, and the via pads by which the partition's grid lands on
each memory's M4 supply pins stand alone there. This script is the project's
stand-in for that gap: it reads the sign-off's marker list (one marker a line:
RULE x1 y1 x2 y2, in um) and fails unless every marker of the named rules lies
inside the outline of a memory in one of the partition's placements. It fails
too when a file can't be read, a placement or a memory size is missing, or no
marker of the rules is found at all, since then it has judged nothing.
"""

import re
import sys

TOLERANCE_UM = 0.001


def fail(message):
    print(f"nested_memory_markers: FAIL: {message}")
    sys.exit(1)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def def_units(text, path):
    match = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if match is None:
        fail(f"{path} has no UNITS line")
    return float(match.group(1))


def components(text, path):
    """Instance name -> (master, x, y, orientation), in um"""
    units = def_units(text, path)
    section = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.S | re.M)
    if section is None:
        fail(f"{path} has no COMPONENTS section")
    placed = {}
    pattern = re.compile(r"^\s*- (\S+) (\S+)(?: \+ \w+)*? \+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
    for name, master, x, y, orientation in pattern.findall(section.group(1)):
        placed[name.replace("\\", "")] = (master, int(x) / units, int(y) / units, orientation)
    return placed


def macro_sizes(paths):
    sizes = {}
    for path in paths:
        text = read(path)
        for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.S | re.M):
            sizes[name] = (float(width), float(height))
    return sizes


def place_box(box, width, height, x, y, orientation):
    """A box in a master's frame, placed at (x, y) with a DEF orientation"""
    x0, y0, x1, y1 = box
    if orientation == "N":
        corners = [(x0, y0), (x1, y1)]
    elif orientation == "FN":
        corners = [(width - x0, y0), (width - x1, y1)]
    elif orientation == "FS":
        corners = [(x0, height - y0), (x1, height - y1)]
    elif orientation == "S":
        corners = [(width - x0, height - y0), (width - x1, height - y1)]
    else:
        fail(f"orientation {orientation} is not handled")
    xs = [x + cx for cx, _ in corners]
    ys = [y + cy for _, cy in corners]
    return (min(xs), min(ys), max(xs), max(ys))


def main(argv):
    if "--lef" not in argv or len(argv[:argv.index("--lef")]) < 5:
        print(__doc__)
        return 2
    split = argv.index("--lef")
    top_def, partition_def, partition, violations, *rules = argv[:split]
    sizes = macro_sizes(argv[split + 1:])
    if partition not in sizes:
        fail(f"no LEF gives the size of {partition}")
    partition_width, partition_height = sizes[partition]

    # Memories in the partition's frame
    memories = []
    for name, (master, x, y, orientation) in components(read(partition_def), partition_def).items():
        if master.startswith("fakeram"):
            if master not in sizes:
                fail(f"no LEF gives the size of {master}")
            width, height = sizes[master]
            memories.append(place_box((0, 0, width, height), width, height, x, y, orientation))
    if not memories:
        fail(f"{partition_def} places no memory")

    # Memories in the top's frame, through each placement of the partition
    boxes = []
    copies = 0
    for name, (master, x, y, orientation) in components(read(top_def), top_def).items():
        if master != partition:
            continue
        copies += 1
        for box in memories:
            boxes.append(place_box(box, partition_width, partition_height, x, y, orientation))
    if copies == 0:
        fail(f"{top_def} places no {partition}")

    counts = {rule: 0 for rule in rules}
    outside = []
    for number, line in enumerate(read(violations).splitlines(), 1):
        words = line.split()
        if not words or words[0] not in counts:
            continue
        if len(words) != 5:
            fail(f"{violations}:{number}: cannot read '{line}'")
        x0, y0, x1, y1 = map(float, words[1:])
        counts[words[0]] += 1
        inside = any(bx0 - TOLERANCE_UM <= min(x0, x1) and max(x0, x1) <= bx1 + TOLERANCE_UM
                     and by0 - TOLERANCE_UM <= min(y0, y1) and max(y0, y1) <= by1 + TOLERANCE_UM
                     for bx0, by0, bx1, by1 in boxes)
        if not inside:
            outside.append(line)

    for rule, count in counts.items():
        print(f"nested_memory_markers: {rule}: {count} markers")
    if sum(counts.values()) == 0:
        fail(f"no marker of {', '.join(rules)} in {violations}")
    if outside:
        for line in outside[:10]:
            print(f"nested_memory_markers: outside every nested memory: {line}")
        fail(f"{len(outside)} markers lie outside the {len(boxes)} memories of the {copies} placements")
    print(f"nested_memory_markers: PASS: every marker lies over one of the {len(boxes)} memories "
          f"of the {copies} placements of {partition}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
