#!/usr/bin/env python3
"""Fills every flop-only clock leaf of a finished DEF, so that no spare island has a leaf with a free load."""

import argparse
import re
from pathlib import Path

FANOUT = 8
FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d$")


def section(text, name):
    match = re.search(rf"^{name}\s+(\d+)\s*;(.*?)^END {name}", text, re.S | re.M)
    if not match:
        raise SystemExit(f"make_bad_leaves: no {name} section")
    return match


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="good", required=True, type=Path, help="finished DEF that passes the check")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    text = args.good.read_text()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    components = section(text, "COMPONENTS")
    places = {}
    masters = {}
    for found in re.finditer(r"^\s*- (\S+) (\S+)\s*(?:\+ SOURCE \S+ )?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)",
                             components.group(2), re.M):
        masters[found.group(1)] = found.group(2)
        places[found.group(1)] = (int(found.group(3)) / units, int(found.group(4)) / units)
    nets = section(text, "NETS")
    body = nets.group(2)
    added = []
    pieces = []
    last = 0
    for found in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.S | re.M):
        connections = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", found.group(2).split(" + ")[0])
        loads = [(inst, pin) for inst, pin in connections if inst in masters and pin != "X" and pin != "Y"]
        drivers = [inst for inst, pin in connections if pin in ("X", "Y", "GCLK")]
        if not drivers or not loads or len(loads) >= FANOUT:
            continue
        if not all(pin == "CLK" and FLOP.match(masters[inst]) for inst, pin in loads):
            continue
        extra = []
        for _ in range(FANOUT - len(loads)):
            name = f"planted_load_{len(added)}"
            added.append((name, places[loads[0][0]]))
            extra.append(f"( {name} CLK )")
        pieces.append(body[last:found.end(1)])
        pieces.append(" " + " ".join(extra))
        last = found.end(1)
    if not added:
        raise SystemExit("make_bad_leaves: the good layout has no flop-only leaf with a free load")
    pieces.append(body[last:])
    new_nets = "".join(pieces)

    new_components = components.group(2).rstrip("\n") + "\n" + "".join(
        f"    - {name} sg13g2_dfrbpq_1 + PLACED ( {round(x * units)} {round(y * units)} ) N ;\n"
        for name, (x, y) in added)
    count = int(components.group(1)) + len(added)
    result = (text[:components.start()] + f"COMPONENTS {count} ;" + new_components + text[components.end(2):nets.start(2)]
              + new_nets + text[nets.end(2):])
    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "bad.def").write_text(result)
    print(f"make_bad_leaves: {len(added)} planted loads fill every flop-only clock leaf")


if __name__ == "__main__":
    main()
