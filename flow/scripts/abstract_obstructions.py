"""Obstructions of a LEF abstract cut down to the named layers"""

import sys


def filter_obstructions(lines, keep):
    out = []
    in_obs = False
    layer = None
    seen = set()
    for number, line in enumerate(lines, 1):
        words = line.split()
        if not in_obs:
            out.append(line)
            if words == ["OBS"]:
                in_obs = True
            continue
        if words == ["END"]:
            in_obs = False
            out.append(line)
            continue
        if words[:1] == ["LAYER"]:
            layer = words[1]
            if layer in keep:
                seen.add(layer)
                out.append(line)
            continue
        if words[:1] in (["RECT"], ["POLYGON"]):
            if layer is None:
                raise SystemExit(f"abstract_obstructions: line {number}: shape before any layer")
            if layer in keep:
                out.append(line)
            continue
        raise SystemExit(f"abstract_obstructions: line {number}: unexpected in OBS: {line.strip()}")
    return out, seen


def main(in_lef, out_lef, keep):
    with open(in_lef) as handle:
        lines = handle.readlines()
    if not any(line.split() == ["OBS"] for line in lines):
        raise SystemExit(f"abstract_obstructions: no OBS section in {in_lef}")
    out, seen = filter_obstructions(lines, set(keep))
    missing = [layer for layer in keep if layer not in seen]
    if missing:
        raise SystemExit("abstract_obstructions: no obstruction on " + " ".join(missing))
    with open(out_lef, "w") as handle:
        handle.writelines(out)
    print(f"abstract_obstructions: kept {' '.join(keep)}")


if __name__ == "__main__":
    if len(sys.argv) < 4:
        raise SystemExit("usage: abstract_obstructions.py IN_LEF OUT_LEF LAYER...")
    main(sys.argv[1], sys.argv[2], sys.argv[3:])
