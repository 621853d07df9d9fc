#!/usr/bin/env python3
"""Placed cells of one routed level by class, from its DEF and its synthesized netlist.

A placed cell is what the sign-off's placement figure counts: an instance in the rows
with signal pins, so taps and fill are left out and tie cells are counted. A cell
whose name the synthesized netlist holds is logic or a register, resized or not. The
others are named by the step that made them. Exits 1 when a cell fits no class, and 2
when an input is missing or unreadable.
"""

import argparse
import collections
import re
import sys

# Instance name prefixes of the cells that layout steps add, by class
ADDED = (
    ("hold buffers", ("hold",)),
    ("clock tree", ("clkbuf_", "clkload", "clone_clk", "cts_")),
    ("scan", ("scan_en_buffer", "scan_out_buffer")),
    ("timing repair", ("rebuffer", "remap", "split", "input", "output", "load_slew", "max_cap",
                       "max_length", "wire", "clone", "gate_clone", "fanout", "port_buffer", "eco_")),
)
CLASSES = ("logic and registers", "scan", "clock tree", "timing repair", "hold buffers", "ties")
NOT_PLACED = ("TAPCELL", "FILLER", "DECAP")


def fail(message):
    print(f"cell_classes: {message}", file=sys.stderr)
    sys.exit(2)


def synthesized_names(path):
    """Instance names of a structural Verilog netlist, without escapes"""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    names = set()
    for match in re.finditer(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\(", text, re.M):
        if match.group(1) not in ("module", "input", "output", "inout", "wire", "assign"):
            names.add(match.group(2).lstrip("\\"))
    if not names:
        fail(f"no instances in {path}")
    return names


def components(path, macros):
    """(name, master) of each placed component of a DEF that is neither a macro nor unplaced"""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    found, inside, ended = [], False, False
    for line in lines:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            ended = True
            break
        elif inside and line.lstrip().startswith("- "):
            words = line.split()
            name, master = words[1], words[2]
            if master in macros:
                continue
            found.append((name.replace("\\", ""), master))
    if not ended or not found:
        fail(f"no COMPONENTS section in {path}")
    return found


def classify(cells, synthesized):
    counts = collections.Counter()
    unknown = collections.Counter()
    for name, master in cells:
        if master.startswith(NOT_PLACED):
            counts["taps" if master.startswith("TAPCELL") else "fill"] += 1
            continue
        if master.startswith("TIE"):
            counts["ties"] += 1
        elif name in synthesized:
            counts["logic and registers"] += 1
        else:
            for label, prefixes in ADDED:
                if name.startswith(prefixes):
                    counts[label] += 1
                    break
            else:
                unknown[re.sub(r"[\d_\[\].]+.*$", "", name) or name] += 1
    return counts, unknown


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--def", dest="def_file", required=True, help="routed DEF")
    parser.add_argument("--netlist", required=True, help="synthesized netlist of the same level")
    parser.add_argument("--macros", nargs="*", default=[], help="masters that are not standard cells")
    parser.add_argument("--label", default="", help="name of the level in the table")
    arguments = parser.parse_args()

    counts, unknown = classify(components(arguments.def_file, set(arguments.macros)),
                               synthesized_names(arguments.netlist))
    placed = sum(counts[label] for label in CLASSES)
    print(f"{arguments.label or arguments.def_file}: {placed} placed cells")
    for label in CLASSES:
        print(f"  {label:<20} {counts[label]:>7}  {100.0 * counts[label] / max(placed, 1):5.1f}%")
    print(f"  {'taps (not placed cells)':<20} {counts['taps']:>7}")
    if unknown:
        print("cell_classes: cells of no class: " + ", ".join(f"{name} {count}" for name, count in unknown.most_common()),
              file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
