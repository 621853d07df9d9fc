#!/usr/bin/env python3
"""Cells that the layout steps add to one level, traced to the step that made them
and to what they fix.

Inputs are the instance lists of the level's saved stages (flow/scripts/stage_cells.tcl),
its synthesized netlist, its routed netlist and the stages' logs. A cell that the
synthesized netlist names is logic or a register and is not counted. An added cell
is put in the first stage whose list holds it, and in a class by the name that the
step gave it:

  port buffering         input*, output*, port_buffer*
  slew and capacitance   load_slew*, max_cap*
  wire length, fanout    wire*, fanout*
  setup                  rebuffer*, split*, clone*, gate_clone*, remap* (rebuilt logic)
  hold                   hold*, by the pin at the end of its chain of hold cells:
                         shift (a scan input), memory input, across the level's
                         boundary (from an input port or a partition's output, to an
                         output port or a partition's input) or functional inside the level
  scan, clock tree       scan_*, clkbuf*, clkload*, cts_* (reported, not traced)

Prints one table for the level and the repair counts that each stage's log gives.
Exits 1 when an added cell fits no class, and 2 when an input is missing or unreadable.
"""

import argparse
import collections
import os
import re
import sys

STAGES = ("2_floorplan", "3_3_place_gp", "3_4_place_resized", "3_5_place_dp",
          "4_1_cts", "5_1_grt", "5_2_route", "6_final")
STAGE_NAMES = {"2_floorplan": "floorplan", "3_3_place_gp": "global place",
               "3_4_place_resized": "placement repair", "3_5_place_dp": "placement setup",
               "4_1_cts": "clock tree", "5_1_grt": "global route", "5_2_route": "detailed route",
               "6_final": "final"}
CLASSES = (
    ("port buffering", ("input", "output", "port_buffer")),
    ("slew and capacitance", ("load_slew", "max_cap")),
    ("wire length", ("wire",)),
    ("fanout", ("fanout",)),
    ("setup", ("rebuffer", "split", "gate_clone", "clone", "remap")),
    ("hold", ("hold",)),
    ("scan", ("scan_en_buffer", "scan_out_buffer")),
    ("clock tree", ("clkbuf", "clkload", "clone_clk", "cts_")),
)
NOT_COUNTED = ("TAPCELL", "FILLER", "DECAP", "TIE", "fakeram", "re_match")
HOLD_KINDS = ("shift", "memory input", "boundary", "functional")


def fail(message):
    print(f"added_cells: {message}", file=sys.stderr)
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def stage_cells(path):
    cells = {}
    for number, line in enumerate(read(path).splitlines(), 1):
        words = line.split()
        if len(words) != 2:
            fail(f"{path}:{number}: not 'name master'")
        if not words[1].startswith(NOT_COUNTED):
            cells[words[0].replace("\\", "")] = words[1]
    if not cells:
        fail(f"no cells in {path}")
    return cells


INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^()]*?)\s*\)", re.S)
OUTPUT_PINS = ("Y", "QN", "Q", "CON", "SN", "GCLK")


def netlist(path):
    """Instances (master, pins) and ports of a structural Verilog netlist"""
    text = read(path)
    ports = {"input": set(), "output": set()}
    for match in re.finditer(r"^\s*(input|output)\s+(\[[^\]]*\]\s*)?([^;]+);", text, re.M):
        for name in match.group(3).split(","):
            ports[match.group(1)].add(name.strip())
    instances = {}
    for master, name, body in INSTANCE.findall(text):
        if master in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {}
        for pin, value in PIN.findall(body):
            value = value.strip()
            if value.startswith("{"):
                for index, bit in enumerate(value.strip("{}").split(",")):
                    if bit.strip():
                        pins[f"{pin}#{index}"] = bit.strip()
            elif value:
                pins[pin] = value
        instances[name.lstrip("\\")] = (master, pins)
    if not instances:
        fail(f"no instances in {path}")
    return instances, ports


def is_output(master, pin, blocks):
    if master.startswith("fakeram"):
        return pin.startswith("rd_out")
    if master in blocks:
        return None
    return pin in OUTPUT_PINS


def hold_kinds(instances, ports, block_outputs):
    """Kind of each hold cell, by the pins at the end of its chain and where it starts"""
    blocks = {"re_match"}
    driver, loads = {}, collections.defaultdict(list)
    for name, (master, pins) in instances.items():
        for pin, net in pins.items():
            out = is_output(master, pin, blocks)
            if out is None:
                out = pin.split("#")[0] in block_outputs
            if out:
                driver[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    base = lambda net: re.sub(r"\[\d+\]$", "", net.strip("\\ "))
    hold = lambda name: name.startswith("hold")
    kinds = {}
    for name, (master, pins) in instances.items():
        if not hold(name):
            continue
        ends, stack, seen = set(), [pins.get("Y")], set()
        while stack:
            net = stack.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            if net in ports["output"] or base(net) in ports["output"]:
                ends.add("output port")
            for load, pin in loads[net]:
                load_master, load_pins = instances[load]
                if hold(load):
                    stack.append(load_pins.get("Y"))
                elif load_master.startswith(("INV", "BUF")) and not load_master.startswith("BUFx1"):
                    ends.add("through")
                    stack.append(load_pins.get("Y"))
                elif pin == "SI":
                    ends.add("SI")
                elif load_master.startswith("fakeram"):
                    ends.add("memory")
                elif load_master in blocks:
                    ends.add("partition")
                else:
                    ends.add("logic")
        net, hops = pins.get("A"), 0
        while net in driver and hold(driver[net][0]) and hops < 64:
            net, hops = instances[driver[net][0]][1].get("A"), hops + 1
        start = "input port" if (net in ports["input"] or base(net) in ports["input"]) else \
            ("partition" if net in driver and instances[driver[net][0]][0] in blocks else "inside")
        if "SI" in ends:
            kinds[name] = "shift"
        elif "memory" in ends:
            kinds[name] = "memory input"
        elif start != "inside" or ends & {"output port", "partition"}:
            kinds[name] = "boundary"
        else:
            kinds[name] = "functional"
    return kinds


LOG_FACTS = (
    ("slew violations", re.compile(r"RSZ-0034\] Found (\d+) slew violations")),
    ("capacitance violations", re.compile(r"RSZ-0036\] Found (\d+) capacitance violations")),
    ("setup endpoints failing", re.compile(r"RSZ-0094\] Found (\d+) endpoints with setup violations")),
    ("no setup violation", re.compile(r"RSZ-0098\] (No setup violations found)")),
    ("hold endpoints failing", re.compile(r"RSZ-0046\] Found (\d+) endpoints with hold violations")),
)
LOGS = {"3_3_place_gp": "3_3_place_gp.log", "3_4_place_resized": "3_4_place_resized.log",
        "3_5_place_dp": "3_5_place_dp.log", "4_1_cts": "4_1_cts.log", "5_1_grt": "5_1_grt.log",
        "5_2_route": "5_2_route.log"}


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--label", required=True)
    parser.add_argument("--stage-dir", required=True, help="folder of STAGE.txt instance lists")
    parser.add_argument("--synth", required=True, help="synthesized netlist")
    parser.add_argument("--routed", required=True, help="routed netlist (6_final.v)")
    parser.add_argument("--logs", required=True, help="folder of the stages' logs")
    parser.add_argument("--block-lib", action="append", default=[], help="Liberty of a hardened block, for its outputs")
    args = parser.parse_args()

    synthesized = set(netlist(args.synth)[0])
    lists = {stage: stage_cells(os.path.join(args.stage_dir, stage + ".txt")) for stage in STAGES}
    final = lists["6_final"]
    block_outputs = set()
    for lib in args.block_lib:
        block_outputs |= set(re.findall(r"pin\s*\(\s*\"?([\w\[\]]+?)(?:\[\d+\])?\"?\s*\)\s*\{[^{}]*?direction\s*:\s*output", read(lib)))
    instances, ports = netlist(args.routed)
    kinds = hold_kinds(instances, ports, block_outputs)

    table = collections.Counter()
    unknown = collections.Counter()
    for name in final:
        if name in synthesized:
            continue
        stage = next(s for s in STAGES if name in lists[s])
        for label, prefixes in CLASSES:
            if name.startswith(prefixes):
                if label == "hold":
                    label = "hold, " + kinds.get(name, "not in the routed netlist")
                table[(label, stage)] += 1
                break
        else:
            unknown[re.sub(r"[\d_\[\].]+.*$", "", name) or name] += 1

    rows = [label for label, _ in CLASSES if label != "hold"]
    rows[5:5] = ["hold, " + kind for kind in HOLD_KINDS]
    shown = STAGES[:-1]
    print(f"{args.label}: cells added by the layout steps, by class and by the stage that made them")
    print(f"  {'class':<24}" + "".join(f"{STAGE_NAMES[s]:>17}" for s in shown) + f"{'total':>9}")
    for label in rows:
        counts = [table[(label, s)] for s in shown]
        print(f"  {label:<24}" + "".join(f"{c:>17}" for c in counts) + f"{sum(counts):>9}")
    repair = sum(c for (label, _), c in table.items() if label not in ("scan", "clock tree") and not label.startswith("hold"))
    hold = sum(c for (label, _), c in table.items() if label.startswith("hold"))
    print(f"  timing repair {repair}, hold {hold}, together {repair + hold}")
    print(f"{args.label}: what each stage's log reports before its repairs")
    for stage, log in LOGS.items():
        text = read(os.path.join(args.logs, log))
        facts = []
        for label, pattern in LOG_FACTS:
            found = pattern.findall(text)
            if found:
                facts.append(f"{label} " + (", ".join(found) if label != "no setup violation" else "(yes)"))
        print(f"  {STAGE_NAMES[stage]:<17} " + ("; ".join(facts) if facts else "none"))
    if unknown:
        print("added_cells: cells of no class: " + ", ".join(f"{n} {c}" for n, c in unknown.most_common()), file=sys.stderr)
        sys.exit(1)


if __name__ == "__main__":
    main()
