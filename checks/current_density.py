#!/usr/bin/env python3

import argparse
import csv
import math
import re
import sys
import tomllib
from collections import defaultdict
from pathlib import Path

import supply_sources

BUCKET_UM = 10.0
TOLERANCE_UM = 0.002
VIA_REACH_UM = 1.0
# A wire or via carries current from 1 uA on, about one cell's mean draw. A stripe that is fed
# along its whole length shows only the solver's rounding.
CARRIES_MA = 1e-3
COLUMNS = ["Node0 Layer", "Node0 X location", "Node0 Y location", "Node1 Layer", "Node1 X location",
           "Node1 Y location", "Current"]


def finish(passed, reason=""):
    print("CHECK current_density PASS" if passed else f"CHECK current_density FAIL: {reason}")
    sys.exit(0 if passed else 1)


def read_limits(path):
    """Layer order, {layer: TYPE} and {layer: limit in mA per um or per cut}."""
    text = Path(path).read_text(errors="replace")
    order, kinds, limits = [], {}, {}
    for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.S | re.M):
        name, body = match.groups()
        kind = re.search(r"^\s*TYPE\s+(\w+)\s*;", body, re.M)
        if not kind or kind.group(1) not in ("ROUTING", "CUT"):
            continue
        order.append(name)
        kinds[name] = kind.group(1)
        density = re.findall(r"^\s*DCCURRENTDENSITY\s+([^;]*);", body, re.M)
        if len(density) > 1:
            finish(False, f"{name} has {len(density)} DCCURRENTDENSITY statements in {path}")
        if density:
            words = density[0].split()
            if len(words) != 2 or words[0] != "AVERAGE":
                finish(False, f"cannot read the DCCURRENTDENSITY of {name}: '{density[0].strip()}'")
            limits[name] = float(words[1])
    if not limits:
        finish(False, f"no DCCURRENTDENSITY in {path}")
    return order, kinds, limits


class Shapes:
    """Supply wires and vias of one net, indexed by position."""

    def __init__(self):
        self.wires = defaultdict(lambda: defaultdict(list))
        self.vias = defaultdict(lambda: defaultdict(list))
        self.via_count = 0

    @staticmethod
    def buckets(box):
        for x in range(math.floor(box[0] / BUCKET_UM), math.floor(box[2] / BUCKET_UM) + 1):
            for y in range(math.floor(box[1] / BUCKET_UM), math.floor(box[3] / BUCKET_UM) + 1):
                yield x, y

    def add_wire(self, layer, box):
        for bucket in self.buckets(box):
            self.wires[layer][bucket].append(box)

    def add_via(self, cut, cuts, box):
        self.via_count += 1
        entry = (box, cuts, self.via_count)
        reach = (box[0] - VIA_REACH_UM, box[1] - VIA_REACH_UM, box[2] + VIA_REACH_UM, box[3] + VIA_REACH_UM)
        for bucket in self.buckets(reach):
            self.vias[cut][bucket].append(entry)

    def near(self, table, x, y):
        return table.get((math.floor(x / BUCKET_UM), math.floor(y / BUCKET_UM)), [])


def inside(box, x, y, margin=TOLERANCE_UM):
    return box[0] - margin <= x <= box[2] + margin and box[1] - margin <= y <= box[3] + margin


def read_shapes(path):
    nets = {}
    with open(path) as stream:
        for row in csv.reader(stream, delimiter="\t"):
            if row[0] == "net":
                nets[row[1]] = Shapes()
            elif row[0] in ("wire", "pin"):
                nets[row[1]].add_wire(row[2], tuple(map(float, row[3:7])))
            elif row[0] == "via":
                nets[row[1]].add_via(row[2], int(row[3]), tuple(map(float, row[4:8])))
            else:
                finish(False, f"cannot read the shape table line {row}")
    return nets


def wire_width(shapes, layer, x0, y0, x1, y1):
    """Width across a segment: of the widest shape that holds both ends. A segment that leaves its
    shape, such as the one from a rail to a cell's pin, takes the narrower of the shapes at its ends."""
    table = shapes.wires[layer]
    if y0 == y1 or x0 == x1:
        across = (lambda box: box[3] - box[1]) if y0 == y1 else (lambda box: box[2] - box[0])
        widths = [across(box) for box in shapes.near(table, x0, y0) if inside(box, x0, y0) and inside(box, x1, y1)]
        if widths:
            return max(widths)
    ends = []
    for x, y in ((x0, y0), (x1, y1)):
        widths = [min(box[2] - box[0], box[3] - box[1]) for box in shapes.near(table, x, y) if inside(box, x, y)]
        if not widths:
            return None
        ends.append(max(widths))
    return min(ends)


def via_for(shapes, cut, points):
    """The via of the cut layer that holds one of the points, else the nearest within reach."""
    best = None
    for x, y in points:
        for box, cuts, number in shapes.near(shapes.vias[cut], x, y):
            dx = max(box[0] - x, 0.0, x - box[2])
            dy = max(box[1] - y, 0.0, y - box[3])
            distance = math.hypot(dx, dy)
            if distance <= VIA_REACH_UM and (best is None or distance < best[0]):
                best = (distance, number, cuts, box)
    return best


def supply_model(def_path, config_path):
    """The stripes of each net, after the sources that sign-off was given are found to be the points
    where the chip's straps cross them."""
    try:
        expected, rows, stripes = supply_sources.sources(def_path)
    except (supply_sources.DefError, OSError) as error:
        finish(False, f"cannot find the stripes: {error}")
    try:
        with open(config_path, "rb") as stream:
            given = tomllib.load(stream).get("power", {}).get("sources", {})
    except (OSError, tomllib.TOMLDecodeError) as error:
        finish(False, f"cannot read {config_path}: {error}")
    for net in sorted(expected):
        if net not in given:
            finish(False, f"{config_path} gives no power.sources for {net}, so sign-off feeds its stripes "
                          f"along their length")
        points = {(layer, round(x, 3), round(y, 3)) for layer, x, y in given[net]}
        if points != {tuple(point) for point in expected[net]}:
            finish(False, f"the {net} sources in {config_path} are not where the straps cross the stripes "
                          f"of {def_path}; write them again with supply_sources.py")
        print(f"model: sign-off feeds {net} only at the {len(points)} points where {supply_sources.STRAP_LAYER} "
              f"straps at y = {', '.join(f'{y:g}' for y in rows[net])} um cross its {len(stripes[net])} "
              f"{supply_sources.STRIPE_LAYER} stripes, and each wire and via is held to the current that its IR "
              f"analysis gives it")
    return stripes


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--lef", required=True, help="technology LEF with the limits")
    parser.add_argument("--shapes", required=True, help="table that supply_shapes.tcl wrote")
    parser.add_argument("--def", dest="def_path", required=True, help="the DEF that the shapes come from")
    parser.add_argument("--config", required=True, help="sign-off configuration with power.sources")
    parser.add_argument("--currents", nargs="+", required=True, help="NET.current.csv files, in amperes")
    args = parser.parse_args()

    order, kinds, limits = read_limits(args.lef)
    nets = read_shapes(args.shapes)
    given = {Path(path).name.removesuffix(".current.csv"): Path(path) for path in args.currents}
    if sorted(given) != sorted(nets):
        finish(False, f"current files for {', '.join(sorted(given)) or 'no net'}, "
                      f"but the layout's supply nets are {', '.join(sorted(nets))}")
    stripes = supply_model(args.def_path, args.config)
    if sorted(stripes) != sorted(nets):
        finish(False, f"{supply_sources.STRIPE_LAYER} stripes on {', '.join(sorted(stripes))}, "
                      f"but the layout's supply nets are {', '.join(sorted(nets))}")

    # The stripes, every cut of the stacks under them and the rails must carry current.
    stripe_layer = supply_sources.STRIPE_LAYER
    if "Metal1" not in order or stripe_layer not in order:
        finish(False, f"the technology LEF has no Metal1 or {stripe_layer}")
    needed = ["Metal1"] + [layer for layer in order[order.index("Metal1"):order.index(stripe_layer)]
                           if kinds[layer] == "CUT"] + [stripe_layer]

    worst = {}
    counts = defaultdict(int)
    for net, path in sorted(given.items()):
        shapes = nets[net]
        via_current = defaultdict(float)
        via_info = {}
        seen = set()
        fed_stripes = set()
        with open(path) as stream:
            reader = csv.reader(stream)
            header = [name.strip() for name in next(reader, [])]
            if header != COLUMNS:
                finish(False, f"{path} has the columns {header}, expected {COLUMNS}")
            for number, row in enumerate(reader, 2):
                try:
                    if len(row) != len(COLUMNS):
                        raise ValueError
                    layer0, layer1 = row[0], row[3]
                    x0, y0, x1, y1, amperes = map(float, row[1:3] + row[4:7])
                except ValueError:
                    finish(False, f"{path}:{number}: cannot read '{','.join(row)}'")
                milliamperes = abs(amperes) * 1e3
                carries = milliamperes >= CARRIES_MA
                if layer0 == layer1:
                    if carries:
                        seen.add(layer0)
                    if carries and layer0 == stripe_layer and x0 == x1:
                        fed_stripes.update(x for x, *_ in stripes[net] if abs(x - x0) <= TOLERANCE_UM)
                    if layer0 not in limits:
                        finish(False, f"{path}:{number}: {layer0} has no current limit")
                    width = wire_width(shapes, layer0, x0, y0, x1, y1)
                    if not width:
                        finish(False, f"{path}:{number}: no {net} wire on {layer0} holds the segment "
                                      f"({x0:g}, {y0:g}) to ({x1:g}, {y1:g})")
                    density = milliamperes / width
                    counts[layer0] += 1
                    if density / limits[layer0] > worst.get(layer0, (0,))[0]:
                        middle = ((x0 + x1) / 2, (y0 + y1) / 2)
                        worst[layer0] = (density / limits[layer0], density, net, *middle, "um")
                else:
                    known = layer0 in order and layer1 in order
                    if not known or abs(order.index(layer0) - order.index(layer1)) != 2:
                        finish(False, f"{path}:{number}: no single cut layer between {layer0} and {layer1}")
                    cut = order[(order.index(layer0) + order.index(layer1)) // 2]
                    if carries:
                        seen.add(cut)
                    if cut not in limits:
                        finish(False, f"{path}:{number}: {cut} has no current limit")
                    via = via_for(shapes, cut, [(x0, y0), (x1, y1)])
                    if via is None:
                        finish(False, f"{path}:{number}: no {net} via on {cut} near ({x0:g}, {y0:g}) "
                                      f"or ({x1:g}, {y1:g})")
                    _, key, cuts, box = via
                    # The solver may split one via array into several resistors, which all run in parallel.
                    via_current[(cut, key)] += milliamperes
                    via_info[(cut, key)] = (cuts, box)
        missing = [layer for layer in needed if layer not in seen]
        if missing:
            finish(False, f"{path} has no current on {', '.join(missing)}, so the IR analysis did not feed "
                          f"{net} through its stripes and via stacks")
        unfed = sorted(x for x, *_ in stripes[net] if x not in fed_stripes)
        if unfed:
            finish(False, f"{len(unfed)} {net} stripes carry no current in {path}, the first at x = {unfed[0]:g}")
        print(f"{net}: {len(fed_stripes)} of {len(stripes[net])} stripes carry current")

        for (cut, key), milliamperes in via_current.items():
            cuts, box = via_info[(cut, key)]
            if cuts < 1:
                finish(False, f"a {net} via on {cut} at ({box[0]:g}, {box[1]:g}) has no cuts")
            density = milliamperes / cuts
            counts[cut] += 1
            if density / limits[cut] > worst.get(cut, (0,))[0]:
                centre = ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
                worst[cut] = (density / limits[cut], density, net, *centre, "cut")

    print(f"{'layer':<10}{'items':>10}{'limit':>14}{'worst':>16}{'ratio':>8}  place")
    over = []
    for layer in order:
        if layer not in counts:
            continue
        unit = "um" if kinds[layer] == "ROUTING" else "cut"
        ratio, density, net, x, y, _ = worst.get(layer, (0.0, 0.0, "", 0.0, 0.0, unit))
        print(f"{layer:<10}{counts[layer]:>10}{limits[layer]:>8.2f} mA/{unit:<3}{density:>10.4f} mA/{unit:<3}"
              f"{ratio:>7.3f}  {net} ({x:.2f}, {y:.2f})")
        if ratio > 1.0:
            over.append(f"{layer} at {ratio:.2f} times its limit")
    if over:
        finish(False, "; ".join(over))
    finish(True)


if __name__ == "__main__":
    main()
