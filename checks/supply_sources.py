#!/usr/bin/env python3

import argparse
import re
import sys
import tomllib
from pathlib import Path

# The chip's TopMetal2 straps run east-west, one VDD and one VSS in every pitch, placed symmetrically
# about the die's centre line. Integration notes, section Supplies, derive the pitch.
STRAP_PITCH_UM = 180.0
STRAP_LAYER = "TopMetal2"
STRIPE_LAYER = "TopMetal1"
STRAP_PHASE = {"POWER": -0.25, "GROUND": 0.25}
WIRE_OPTIONS = ("SHAPE", "STYLE", "MASK", "ROUTED", "FIXED", "COVER")


class DefError(Exception):
    pass


def special_nets(path):
    """{net: (use, [(layer, width, [(x, y), ...]), ...])} from the DEF's SPECIALNETS, in um."""
    text = Path(path).read_text(errors="replace")
    units = re.search(r"^\s*UNITS\s+DISTANCE\s+MICRONS\s+(\d+)\s*;", text, re.M)
    die = re.search(r"^\s*DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*;", text, re.M)
    section = re.search(r"^SPECIALNETS\s+\d+\s*;(.*?)^END SPECIALNETS", text, re.M | re.S)
    if not units or not die or not section:
        missing = [name for name, found in (("UNITS", units), ("DIEAREA", die), ("SPECIALNETS", section))
                   if not found]
        raise DefError(f"{path} has no {', '.join(missing)}")
    scale = float(units.group(1))
    die_box = tuple(int(value) / scale for value in die.groups())

    nets = {}
    for statement in section.group(1).split(";"):
        tokens = statement.replace("(", " ( ").replace(")", " ) ").split()
        if not tokens:
            continue
        if tokens[0] != "-" or len(tokens) < 2:
            raise DefError(f"cannot read the special net statement '{' '.join(tokens[:8])}'")
        name = tokens[1]
        use = tokens[tokens.index("USE") + 1] if "USE" in tokens else ""
        wires = []
        wire = None
        index = 2
        while index < len(tokens):
            token = tokens[index]
            if token in ("ROUTED", "FIXED", "COVER", "NEW"):
                wire = (tokens[index + 1], int(tokens[index + 2]) / scale, [])
                wires.append(wire)
                index += 3
                continue
            if token == "+" and index + 1 < len(tokens) and tokens[index + 1] not in WIRE_OPTIONS:
                wire = None
            if token == "(" and wire is not None:
                end = tokens.index(")", index)
                words = tokens[index + 1:end]
                last = wire[2][-1] if wire[2] else None
                x = last[0] if words[0] == "*" else int(words[0]) / scale
                y = last[1] if words[1] == "*" else int(words[1]) / scale
                wire[2].append((x, y))
                index = end + 1
                continue
            index += 1
        nets[name] = (use, wires)
    return die_box, nets


def stripes(nets):
    """{net: [(x, y_low, y_high, width), ...]} of the north-south stripes on the stripe layer."""
    found = {}
    for name, (use, wires) in nets.items():
        if use not in STRAP_PHASE:
            continue
        for layer, width, points in wires:
            if layer != STRIPE_LAYER or len(points) != 2:
                continue
            (x0, y0), (x1, y1) = points
            if x0 == x1 and y0 != y1:
                found.setdefault(name, []).append((x0, min(y0, y1), max(y0, y1), width))
    return found


def strap_rows(die_box, use, pitch=STRAP_PITCH_UM):
    """Centre lines of one net's straps over the die."""
    centre = (die_box[1] + die_box[3]) / 2 + STRAP_PHASE[use] * pitch
    first = centre - pitch * int((centre - die_box[1]) // pitch)
    rows = []
    y = first
    while y <= die_box[3]:
        rows.append(round(y, 3))
        y += pitch
    return rows


def sources(def_path, pitch=STRAP_PITCH_UM):
    """{net: [[layer, x, y], ...]} where each net's straps cross its stripes, and the strap rows."""
    die_box, nets = special_nets(def_path)
    found = stripes(nets)
    if not found:
        raise DefError(f"{def_path} has no {STRIPE_LAYER} stripe on a supply net")
    points, rows = {}, {}
    for name in sorted(found):
        use = nets[name][0]
        rows[name] = strap_rows(die_box, use, pitch)
        points[name] = [[STRIPE_LAYER, round(x, 3), y]
                        for x, low, high, _ in sorted(found[name])
                        for y in rows[name] if low <= y <= high]
        missed = [x for x, low, high, _ in found[name] if not any(low <= y <= high for y in rows[name])]
        if missed:
            raise DefError(f"no {name} strap crosses the stripe at x = {missed[0]:g}")
    return points, rows, found


def config_block(points):
    lines = []
    for name, entries in sorted(points.items()):
        lines.append(f"sources.{name} = [")
        by_stripe = {}
        for entry in entries:
            by_stripe.setdefault(entry[1], []).append(entry)
        for x in sorted(by_stripe):
            lines.append("    " + ", ".join(f'["{layer}", {x!r}, {y!r}]' for layer, x, y in by_stripe[x]) + ",")
        lines.append("]")
    return "\n".join(lines) + "\n"


def write_config(path, points):
    text = Path(path).read_text()
    text = re.sub(r"^sources\.\S+ = \[\n.*?^\]\n", "", text, flags=re.M | re.S)
    header = re.search(r"^\[power\]\n", text, re.M)
    if header is None:
        text = text.rstrip("\n") + "\n\n[power]\n" + config_block(points)
    else:
        text = text[:header.end()] + config_block(points) + text[header.end():]
    written = tomllib.loads(text).get("power", {}).get("sources")
    if written != points:
        raise DefError(f"the sources read back from {path} differ from those written")
    Path(path).write_text(text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--config", required=True, help="sign-off configuration that takes the sources")
    args = parser.parse_args()
    try:
        points, rows, found = sources(args.def_path)
        write_config(args.config, points)
    except (DefError, OSError, tomllib.TOMLDecodeError) as error:
        sys.exit(f"supply_sources: {error}")
    for name in sorted(points):
        print(f"{name}: {len(found[name])} stripes, {STRAP_LAYER} straps at y = "
              f"{', '.join(f'{y:g}' for y in rows[name])}, {len(points[name])} sources")


if __name__ == "__main__":
    main()
