#!/usr/bin/env python3

import argparse
import json
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

WIDTH_PX = 1000
TILE_UM = 12.0
TRUNK = re.compile(r"^(sys|line)_clk_trunk")
PHYSICAL = re.compile(r"^sg13g2_(fill|decap|antenna)")


def fail(message):
    sys.exit(f"overview_picture: {message}")


def read_sizes(paths):
    sizes = {}
    for path in paths:
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^MACRO\s+(\S+)(.*?)^END\s+\1", text, re.M | re.S):
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", match.group(2))
            kind = re.search(r"CLASS\s+(\w+)", match.group(2))
            if size:
                sizes[match.group(1)] = (float(size.group(1)), float(size.group(2)),
                                         kind.group(1) if kind else "CORE")
    if not sizes:
        fail("no cell sizes in the LEF files")
    return sizes


# Components with their place, the routed segments of the trunk nets, and the fences
def read_def(path):
    text = Path(path).read_text(errors="replace")
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / units for value in re.search(r"DIEAREA\s*\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)",
                                                        text).groups()]
    components = []
    section = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        fail(f"no COMPONENTS in {path}")
    for match in re.finditer(r"-\s+(\S+)\s+(\S+)[^;]*?\+\s+(?:PLACED|FIXED)\s+\(\s*(\S+)\s+(\S+)\s*\)\s+(\S+)",
                             section.group(1)):
        name, master, x, y, orient = match.groups()
        components.append((name, master, float(x) / units, float(y) / units, orient))
    trunks = []
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.M | re.S)
    if not nets:
        fail(f"no NETS in {path}")
    for statement in nets.group(1).split(";"):
        words = statement.split()
        if len(words) < 2 or not TRUNK.match(words[1].lstrip("\\")):
            continue
        last = None
        routing = False
        skip = 0
        for index, word in enumerate(words):
            if skip:
                skip -= word == ")"
            elif word == "RECT":
                skip = 1
            elif word in ("ROUTED", "FIXED", "COVER"):
                routing = True
                last = None
            elif word == "+":
                routing = False
            elif word == "NEW":
                last = None
            elif word == "(" and routing:
                x, y = words[index + 1], words[index + 2]
                x = last[0] if x == "*" else float(x) / units
                y = last[1] if y == "*" else float(y) / units
                if last and (x, y) != last:
                    trunks.append((last, (x, y)))
                last = (x, y)
    fences = []
    regions = re.search(r"^REGIONS \d+ ;(.*?)^END REGIONS", text, re.M | re.S)
    if regions:
        for match in re.finditer(r"\(\s*(\S+)\s+(\S+)\s*\)\s*\(\s*(\S+)\s+(\S+)\s*\)", regions.group(1)):
            fences.append([float(value) / units for value in match.groups()])
    return die, components, trunks, fences


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--floorplan", required=True, help="floorplan.json of the floorplan generator")
    parser.add_argument("--title", default="")
    parser.add_argument("--mark", help="components whose names match this pattern are drawn as hollow squares")
    parser.add_argument("png")
    args = parser.parse_args()

    sizes = read_sizes(args.lef)
    die, components, trunks, fences = read_def(args.def_file)
    floorplan = json.loads(Path(args.floorplan).read_text())
    if not trunks:
        fail("no routed clock trunk net in the DEF")
    scale = WIDTH_PX / (die[2] - die[0])
    height_px = round((die[3] - die[1]) * scale)

    def px(x, y):
        return (x - die[0]) * scale, height_px - (y - die[1]) * scale

    def rect(box, style):
        x0, y1 = px(box[0], box[1])
        x1, y0 = px(box[2], box[3])
        return f'<rect x="{x0:.1f}" y="{y0:.1f}" width="{x1 - x0:.1f}" height="{y1 - y0:.1f}" {style}/>'

    # STANDARD-CELL DENSITY
    area = defaultdict(float)
    macros = []
    for name, master, x, y, orient in components:
        if master not in sizes:
            fail(f"no size for {master}")
        width, height, kind = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        if kind == "BLOCK":
            macros.append((x, y, x + width, y + height))
        elif not PHYSICAL.match(master):
            area[(int(x // TILE_UM), int(y // TILE_UM))] += width * height
    shapes = [rect(die, 'fill="#101418"'), rect(floorplan["core"], 'fill="#1c2228"')]
    for (column, row), used in area.items():
        share = min(1.0, used / (TILE_UM * TILE_UM))
        level = round(40 + 160 * share)
        box = (column * TILE_UM, row * TILE_UM, (column + 1) * TILE_UM, (row + 1) * TILE_UM)
        shapes.append(rect(box, f'fill="rgb({level // 3},{level},{level // 2})"'))

    # FLOORPLAN
    shapes.append(rect(floorplan["south_band"], 'fill="#e0c040" fill-opacity="0.25"'))
    for box in macros:
        shapes.append(rect(box, 'fill="#3a6ea5" stroke="#9cc3ee" stroke-width="1"'))
    for box in fences:
        shapes.append(rect(box, 'fill="#ff8c1a"'))
    for quarter in floorplan["quarters"]:
        x0, y0, x1, y1 = quarter["box"]
        left, top = px(x0, y1)
        _, bottom = px(x0, y0)
        for start in range(0, round(bottom - top), 10):
            shapes.append(f'<rect x="{left - 1:.1f}" y="{top + start:.1f}" width="2" height="6" fill="#ffffff"/>')
        shapes.append(f'<text x="{left + 6:.1f}" y="{top + 16:.1f}" fill="white" font-size="14" '
                      f'font-family="DejaVu Sans">lanes {quarter["lanes"][0]}-{quarter["lanes"][-1]}</text>')
    west = floorplan["west"]
    left, top = px(west[0], west[3])
    shapes.append(f'<text x="{left + 6:.1f}" y="{top + 16:.1f}" fill="white" font-size="14" '
                  'font-family="DejaVu Sans">control</text>')

    # CLOCK TRUNKS
    # Segments are drawn as bars, which every SVG renderer fills alike.
    half = 1.5 / scale
    for (x0, y0), (x1, y1) in trunks:
        box = (min(x0, x1) - half, min(y0, y1) - half, max(x0, x1) + half, max(y0, y1) + half)
        shapes.append(rect(box, 'fill="#ff3030"'))
    for name, master, x, y, orient in components:
        if TRUNK.match(name):
            a, b = px(x, y)
            shapes.append(f'<circle cx="{a:.1f}" cy="{b:.1f}" r="3.5" fill="#ff3030"/>')

    # MARKED CELLS
    marked = 0
    if args.mark:
        pattern = re.compile(args.mark)
        for name, master, x, y, orient in components:
            if pattern.search(name.replace("\\", "")):
                a, b = px(x, y)
                shapes.append(f'<rect x="{a - 5:.1f}" y="{b - 5:.1f}" width="10" height="10" fill="#ff40ff"/>')
                shapes.append(f'<rect x="{a - 2:.1f}" y="{b - 2:.1f}" width="4" height="4" fill="#101418"/>')
                marked += 1
        if not marked:
            fail(f"no component matches {args.mark}")

    svg = Path(args.png).with_suffix(".svg")
    svg.write_text(f'<svg xmlns="http://www.w3.org/2000/svg" width="{WIDTH_PX}" height="{height_px}">\n'
                   + "\n".join(shapes) + "\n</svg>\n")
    result = subprocess.run(["magick", str(svg), "-colors", "64", f"PNG8:{args.png}"], capture_output=True, text=True)
    if result.returncode != 0 or not Path(args.png).is_file():
        fail(f"magick could not write {args.png}: {result.stderr.strip()}")
    print(f"overview_picture: {args.png}, {len(macros)} macros, {len(trunks)} trunk segments, {len(fences)} fences, {marked} marked")


if __name__ == "__main__":
    main()
