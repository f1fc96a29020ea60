#!/usr/bin/env python3
"""Plants spare-cell faults in a good placed DEF, for the floorplan check to reject."""

import argparse
import json
import re
from pathlib import Path

REACH = 150.0


def components_section(text):
    match = re.search(r"^COMPONENTS\s+(\d+)\s*;(.*?)^END COMPONENTS", text, re.S | re.M)
    return match.start(2), match.end(2), match.group(2)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="good", required=True, type=Path, help="placed DEF that passes the check")
    parser.add_argument("--floorplan", required=True, type=Path)
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    text = args.good.read_text()
    plan = json.loads(args.floorplan.read_text())
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    start, end, body = components_section(text)
    lines = body.split("\n")
    places = {}
    for line in lines:
        found = re.match(r"\s*- (spare_(\d+)_\S+) \S+ \+ FIXED \( (-?\d+) (-?\d+) \)", line)
        if found:
            places.setdefault(int(found.group(2)), []).append((int(found.group(3)) / units, int(found.group(4)) / units))
    if len(places) < 10:
        raise SystemExit("make_bad_spares: the good layout has fewer than 10 spare islands")
    centres = {island: (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))
               for island, points in places.items()}

    # Fault: the islands nearest the core's centre are removed until that point is out of reach
    core = plan["core"]
    target = ((core[0] + core[2]) / 2, (core[1] + core[3]) / 2)
    removed = set()
    for island in sorted(centres, key=lambda i: abs(centres[i][0] - target[0]) + abs(centres[i][1] - target[1])):
        left = [c for i, c in centres.items() if i not in removed]
        if min(abs(x - target[0]) + abs(y - target[1]) for x, y in left) > REACH:
            break
        removed.add(island)
    kept = [line for line in lines if not any(re.match(rf"\s*- spare_{island:03d}_", line) for island in removed)]

    # Fault: one spare of another island is left movable
    islands = sorted(set(places) - removed)
    unfixed = f"spare_{islands[0]:03d}_nand2_1_0"
    kept = [re.sub(r"\+ FIXED", "+ PLACED", line) if re.match(rf"\s*- {unfixed} ", line) else line for line in kept]
    bad = text[:start] + "\n".join(kept) + text[end:]
    bad = re.sub(r"^COMPONENTS\s+\d+\s*;", f"COMPONENTS {sum(1 for line in kept if line.strip().startswith('- '))} ;",
                 bad, flags=re.M)

    # Fault: a tie takes a ninth load, an input of another island's spare
    def move_pin(design, pin, net):
        if pin not in design:
            raise SystemExit(f"make_bad_spares: no pin {pin}")
        design = design.replace(f"{pin} ", "", 1) if f"{pin} " in design else design.replace(pin, "", 1)
        design, count = re.subn(rf"^(\s*- {re.escape(net)} )", rf"\1{pin} ", design, count=1, flags=re.M)
        if not count:
            raise SystemExit(f"make_bad_spares: no net {net}")
        return design

    tie_net = f"spare_{islands[2]:03d}_low_0"
    bad = move_pin(bad, f"( spare_{islands[1]:03d}_xor2_1_0 A )", tie_net)

    # Fault: a spare flop's data input is taken from the design, so it is in
    # use and judged as a flop, whose clock is still tied low
    flop = f"spare_{islands[3]:03d}_sdfrbpq_1_0"
    nets = bad[bad.index("\nNETS "):]
    live = re.search(r"^\s*- (_\d+_) \( ", nets, re.M).group(1)
    bad = move_pin(bad, f"( {flop} D )", live)

    args.out.mkdir(parents=True, exist_ok=True)
    (args.out / "bad.def").write_text(bad)
    print(f"make_bad_spares: removed islands {sorted(removed)}, unfixed {unfixed}, tie {tie_net} over its limit, "
          f"{flop} data from {live}")


if __name__ == "__main__":
    main()
