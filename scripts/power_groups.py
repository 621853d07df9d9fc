#!/usr/bin/env python3
"""Power of one level by group, from a sign-off run's per-instance power table.

Reads power/instances.tsv and report.json of a level's sign-off run (internal,
switching and leakage power of every leaf instance, in W) and prints mW by group:
memories (their Liberty figures), clock tree (clock buffers and clock gates),
registers, and combinational cells, of which those that the layout added
(timing repair, hold, scan) are also shown on their own. Hardened blocks count
at their own level and are left out. The standard cells' sum is compared with the
sign-off's power less its macros' power (memories with the figures that
power.macro_mw adds, and hardened blocks). Exits 2 when an input is missing or
unreadable.
"""

import argparse
import collections
import csv
import json
import os
import sys

CLOCK = ("clkbuf", "clkload", "clone_clk", "cts_")
REPAIR = ("rebuffer", "remap", "split", "clone", "gate_clone", "input", "output", "port_buffer",
          "load_slew", "max_cap", "wire", "fanout", "eco_")
GROUPS = ("memories", "clock tree", "registers", "combinational")
ADDED = ("timing repair", "hold", "scan")


def fail(message):
    print(f"power_groups: {message}", file=sys.stderr)
    sys.exit(2)


def group_of(name, cell, blocks):
    if cell.startswith("fakeram"):
        return "memories", None
    if cell in blocks:
        return None, None
    if name.startswith(CLOCK) or cell.startswith("ICG"):
        return "clock tree", None
    if cell.startswith(("DFF", "SDF", "DHL", "DLL")):
        return "registers", None
    added = None
    if name.startswith("hold"):
        added = "hold"
    elif name.startswith(("scan_en_buffer", "scan_out_buffer")):
        added = "scan"
    elif name.startswith(REPAIR):
        added = "timing repair"
    return "combinational", added


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--signoff", required=True, help="a level's sign-off folder")
    parser.add_argument("--label", required=True)
    parser.add_argument("--block", action="append", default=[], help="master of a hardened block")
    args = parser.parse_args()
    table_path = os.path.join(args.signoff, "power", "instances.tsv")
    report_path = os.path.join(args.signoff, "report.json")
    try:
        with open(table_path) as handle:
            rows = list(csv.DictReader(handle, delimiter="\t"))
        with open(report_path) as handle:
            figures = json.load(handle)["figures"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"cannot read {args.signoff}: {error}")
    if not rows or "internal_w" not in rows[0]:
        fail(f"no instances in {table_path}")
    sums = collections.defaultdict(lambda: [0.0, 0.0, 0.0])
    for row in rows:
        group, added = group_of(row["instance"], row["cell"], set(args.block))
        if group is None:
            continue
        values = [float(row[key]) * 1e3 for key in ("internal_w", "switching_w", "leakage_w")]
        for key in (group, added and "  of which " + added):
            if key:
                sums[key] = [a + b for a, b in zip(sums[key], values)]
    print(f"{args.label}: power by group at the sign-off's corner (mW)")
    print(f"  {'group':<28}{'internal':>10}{'switching':>11}{'leakage':>10}{'total':>10}")
    cells = [0.0, 0.0, 0.0]
    for group in GROUPS:
        values = sums[group]
        print(f"  {group:<28}{values[0]:>10.3f}{values[1]:>11.3f}{values[2]:>10.3f}{sum(values):>10.3f}")
        if group == "combinational":
            for added in ADDED:
                values = sums["  of which " + added]
                print(f"  {'  of which ' + added:<28}{values[0]:>10.3f}{values[1]:>11.3f}{values[2]:>10.3f}{sum(values):>10.3f}")
        if group != "memories":
            cells = [a + b for a, b in zip(cells, sums[group])]
    print(f"  {'standard cells':<28}{cells[0]:>10.3f}{cells[1]:>11.3f}{cells[2]:>10.3f}{sum(cells):>10.3f}")
    total, macros = figures.get("power_mw"), figures.get("macro_power_mw")
    if total is None or macros is None:
        fail(f"no power figures in {report_path}")
    print(f"  sign-off power {total:.3f}, of which macros {macros:.3f} (memories with their carried figures,"
          f" hardened blocks), standard cells {total - macros:.3f}")


if __name__ == "__main__":
    main()
