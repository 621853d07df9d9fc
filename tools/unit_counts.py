#!/usr/bin/env python3
"""Cells, registers and cell area by unit from the synthesis report of synth_units.tcl."""

import argparse
import fnmatch
import re
import sys


def read_modules(path):
    modules = {}
    design_cells = None
    text = open(path).read()
    for block in re.split(r"^=== ", text, flags=re.M)[1:]:
        if " ===" not in block:
            sys.exit(f"{path}: unreadable section {block.splitlines()[0]!r}")
        name, body = block.split(" ===", 1)
        if name.startswith("design hierarchy"):
            design_cells = sum(int(count) for count, cell in re.findall(r"^\s+(\d+)\s+[\d.]+\s+(\S+_ASAP7_\S+)$", body, flags=re.M))
            continue
        cells = registers = 0
        area = 0.0
        children = {}
        in_children = False
        for line in body.splitlines():
            if "submodules" in line:
                in_children = True
                continue
            child = re.match(r"\s+(\d+)\s+-\s+(\S+)$", line)
            if in_children and child:
                children[child.group(2)] = int(child.group(1))
                continue
            cell = re.match(r"\s+(\d+)\s+([\d.]+)\s+(\S+)$", line)
            if cell and "_ASAP7_" in cell.group(3):
                count = int(cell.group(1))
                cells += count
                area += float(cell.group(2))
                if cell.group(3).startswith("DFF"):
                    registers += count
        modules[name] = {"cells": cells, "registers": registers, "area": area, "children": children}
    if not modules or design_cells is None:
        sys.exit(f"{path}: no module or design hierarchy sections found")
    return modules, design_cells


def base_name(module):
    return re.sub(r"\$\d+$", "", module)


def folded(module, patterns):
    return any(fnmatch.fnmatch(base_name(module), pattern) for pattern in patterns)


# Standard cells only: memories and partitions are left out, as in the flow's count.
def unit_rows(modules, module, patterns, depth, rows):
    entry = modules[module]
    own = [entry["cells"], entry["registers"], entry["area"]]
    units = []
    stack = list(entry["children"].items())
    while stack:
        child, count = stack.pop()
        if folded(child, patterns):
            for index, value in enumerate(("cells", "registers", "area")):
                own[index] += count * modules[child][value]
            stack.extend((grandchild, count * inner) for grandchild, inner in modules[child]["children"].items())
        else:
            units.extend([child] * count)
    rows.append((depth, base_name(module), *own))
    for child in sorted(units):
        unit_rows(modules, child, patterns, depth + 1, rows)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("report", help="synth_cells.txt written by synth_units.tcl")
    parser.add_argument("--top", default="re_encoder")
    parser.add_argument("--fold", nargs="*", default=["re_clock_gate", "re_sync", "re_reset_sync", "re_sram_*"],
                        help="modules counted in their parent")
    args = parser.parse_args()

    modules, design_cells = read_modules(args.report)
    if args.top not in modules:
        sys.exit(f"{args.report}: no module {args.top}")
    rows = []
    unit_rows(modules, args.top, args.fold, 0, rows)

    print(f"{'unit':32s} {'cells':>7s} {'registers':>9s} {'area um2':>10s}")
    for depth, name, cells, registers, area in rows:
        print(f"{'  ' * depth + name:32s} {cells:7d} {registers:9d} {area:10.3f}")
    total = sum(row[2] for row in rows)
    print(f"{'total':32s} {total:7d} {sum(r[3] for r in rows):9d} {sum(r[4] for r in rows):10.3f}")
    if total != design_cells:
        sys.exit(f"units add up to {total} cells, the whole design has {design_cells}")


if __name__ == "__main__":
    main()
