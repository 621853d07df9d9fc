#!/usr/bin/env python3
"""How far each stage's view of hold slack and slew lies from the sign-off's, on one
routed build of both levels: the figures that the flow's margins are derived from
(specification, section Sizes and margins).

For each level it reads the endpoint and slew files of flow/scripts/endpoint_slack.tcl
(make -f flow/flow.mk margin-gaps-LEVEL): the clock tree stage on placement estimates,
global route on its estimate, the routed layout extracted by the router, and the routed
layout on the sign-off's own parasitics. The sign-off's hold slack of each endpoint is
the smaller of its func and shift figures at FF (timing/MODE/FF/sta.tsv of the level's
sign-off run); its slew is the last file's. The flat timing's endpoint file
(scripts/flat_timing.tcl with FLAT_ENDPOINTS) gives the hold slack of each endpoint
with both levels together.

Gaps are stage minus sign-off, on the endpoints whose sign-off hold slack is under
NEAR ps, so a positive gap is a stage that reads more slack than the sign-off. Slew is
compared as the sign-off's over the stage's, on pins whose sign-off slew is over
SLEW_FLOOR ps, and so is the capacitance of nets over CAP_FLOOR fF. Exits 2 when an input is missing or holds no matching endpoint.
"""

import argparse
import collections
import csv
import os
import sys

NEAR = 40.0
SLEW_FLOOR = 120.0
CAP_FLOOR = 10.0
STAGES = (("4_cts_placement", "clock tree, placement estimate"),
          ("5_1_grt_global_route", "global route, its estimate"),
          ("6_final_extracted", "routed, the router's extraction"),
          ("6_final_signoff", "routed, the sign-off's parasitics"))


def fail(message):
    print(f"margin_gaps: {message}", file=sys.stderr)
    sys.exit(2)


def rows(path):
    if not os.path.isfile(path):
        fail(f"missing {path}")
    with open(path) as handle:
        return list(csv.DictReader(handle, delimiter="\t"))


def signoff_hold(signoff_dir):
    slack = {}
    for mode in ("func", "shift"):
        path = os.path.join(signoff_dir, "timing", mode, "FF", "sta.tsv")
        if not os.path.isfile(path):
            fail(f"missing {path}")
        with open(path) as handle:
            for line in handle:
                field = line.rstrip("\n").split("\t")
                if len(field) > 5 and field[0] == "slack" and field[1] == "min":
                    end = field[5].replace("\\", "")
                    slack[end] = min(slack.get(end, 1e9), float(field[4]) * 1000.0)
    if not slack:
        fail(f"no hold slack in {signoff_dir}")
    return slack


def quantiles(values):
    values = sorted(values)
    pick = lambda share: values[min(len(values) - 1, int(share * len(values)))]
    return values[len(values) // 2], pick(0.01), pick(0.99), values[-1]


def level(name, gaps_dir, signoff_dir, flat, prefix):
    reference = signoff_hold(signoff_dir)
    print(f"{name}: hold at FF, stage minus sign-off (ps), endpoints under {NEAR:.0f} ps at sign-off")
    print(f"  {'stage':<36}{'ends':>7}{'median':>9}{'1%':>8}{'99%':>8}{'largest':>9}")
    largest = {}
    for stage, label in STAGES:
        gaps = []
        for row in rows(os.path.join(gaps_dir, stage + ".tsv")):
            end = row["endpoint"].replace("\\", "")
            if row["delay"] == "min" and end in reference and reference[end] < NEAR:
                gaps.append(float(row["slack_ps"]) - reference[end])
        if not gaps:
            fail(f"no endpoint of {stage} matches the sign-off's")
        median, low, high, top = quantiles(gaps)
        largest[stage] = top
        print(f"  {label:<36}{len(gaps):>7}{median:>9.1f}{low:>8.1f}{high:>8.1f}{top:>9.1f}")
    if flat is not None:
        gaps = []
        for row in flat:
            end = row["endpoint"].replace("\\", "")
            local = end.split("/", 1)[1] if prefix and end.startswith(prefix) else (None if prefix else end)
            if local is None or (not prefix and end.startswith("u_match")):
                continue
            if local in reference and reference[local] < NEAR:
                gaps.append(reference[local] - float(row["slack_ps"]))
        if not gaps:
            fail(f"no flat endpoint matches {name}'s")
        median, low, high, top = quantiles(gaps)
        largest["flat"] = top
        print(f"  {'alone minus flat (both levels)':<36}{len(gaps):>7}{median:>9.1f}{low:>8.1f}{high:>8.1f}{top:>9.1f}")
    routed = largest["6_final_extracted"] + largest.get("flat", 0.0)
    print(f"  last repair's margin to cover both: {routed:.1f} ps")
    slews = {row["pin"].replace("\\", ""): float(row["slew_ps"])
             for row in rows(os.path.join(gaps_dir, "6_final_signoff.slew.tsv"))}
    print(f"{name}: slew, sign-off over stage, pins over {SLEW_FLOOR:.0f} ps at sign-off")
    for stage, label in STAGES[:3]:
        ratios = []
        for row in rows(os.path.join(gaps_dir, stage + ".slew.tsv")):
            pin = row["pin"].replace("\\", "")
            if pin in slews and slews[pin] > SLEW_FLOOR and float(row["slew_ps"]) > 0:
                ratios.append(slews[pin] / float(row["slew_ps"]))
        if not ratios:
            print(f"  {label:<36} no pin")
            continue
        median, low, high, top = quantiles(ratios)
        print(f"  {label:<36}{len(ratios):>7}{median:>9.3f}{low:>8.3f}{high:>8.3f}{top:>9.3f}"
              f"   margin for the 99%: {100 * (1 - 1 / high):.0f}%")


def capacitance(name, gaps_dir):
    reference = {row["net"].replace("\\", ""): float(row["cap_ff"])
                 for row in rows(os.path.join(gaps_dir, "6_final_signoff.cap.tsv"))}
    print(f"{name}: net capacitance, sign-off over stage, nets over {CAP_FLOOR:.0f} fF at sign-off")
    for stage, label in STAGES[:3]:
        ratios = []
        for row in rows(os.path.join(gaps_dir, stage + ".cap.tsv")):
            net = row["net"].replace("\\", "")
            if net in reference and reference[net] > CAP_FLOOR and float(row["cap_ff"]) > 0:
                ratios.append(reference[net] / float(row["cap_ff"]))
        if not ratios:
            print(f"  {label:<36} no net")
            continue
        median, low, high, top = quantiles(ratios)
        print(f"  {label:<36}{len(ratios):>7}{median:>9.3f}{low:>8.3f}{high:>8.3f}{top:>9.3f}"
              f"   margin for the 99%: {100 * (1 - 1 / high):.0f}%")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--build", required=True, help="build folder of one run (flow/ and signoff/ under it)")
    parser.add_argument("--flat", help="flat timing's endpoint file")
    args = parser.parse_args()
    flat = rows(args.flat) if args.flat else None
    for name, prefix in (("re_match", "u_match"), ("re_encoder", "")):
        gaps_dir = os.path.join(args.build, "flow", name, "gaps")
        level(name, gaps_dir, os.path.join(args.build, "signoff", name), flat, prefix)
        capacitance(name, gaps_dir)


if __name__ == "__main__":
    main()
