#!/usr/bin/env python3

import argparse
import json
import math
import os
import re
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
KIT_LEF = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2" / "libs.ref" / "sg13g2_sram" / "lef"

FLAT_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
UPRIGHT_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# PLANNING TARGETS
UTILIZATION = 0.50
ASPECT = 4.0
WEST_MIN_WIDTH = 870.0
QUARTERS = 4
HALO = 40.0
PAIR_GAP = 10.0
SOUTH_BAND = 140.0
BAND_CLEARANCE = 10.0      # between the band and the upright macros' south edges
CHANNEL_MIN = 30.0         # placeable height left in a pair's channel
COLUMN_MIN = 300.0         # placeable width left in a quarter's logic column

# POWER GRID
# TopMetal1 pairs repeat eight times across a quarter, so every upright macro
# sees the same stripes: a pair over its VDD! straps at the pin edge and a
# pair over its VDDARRAY! straps. Power and ground of a pair stand close, so
# that rows ending at a macro, fed from one side only, reach both within 55 um.
STRIPES_PER_QUARTER = 8
STRIPE_SPACING = 10.0      # ground stripe east of its power stripe
UPRIGHT_FIRST_POWER = 5.0  # from the upright macro's west edge

# SITE GRID
SITE_WIDTH = 0.48
ROW_HEIGHT = 3.78
GRID = 0.005
MARGIN_X = 21 * SITE_WIDTH
MARGIN_Y = 3 * ROW_HEIGHT

# Until the first synthesis gives the figure
DEFAULT_CELL_AREA = 750000.0

# HELD OUTLINE
# The chip takes the block in release 1.0's slot, so the outline stays the
# one that release 1.0's planned cell area gave (die 3,762.72 x 963.90 um).
# The synthesized area sets only the starting utilization. Sized from it,
# release 2.0's extra flags would add a site to each quarter and move the
# stripes off the chip's supply points.
OUTLINE_CELL_AREA = 1073573.0
SCAN_FLOP_DELTA = 14.52    # sg13g2_sdfrbpq_1 over sg13g2_dfrbpq_1, the flop synthesis uses, um2


def fail(message):
    sys.exit(f"floorplan: {message}")


def snap(value, step, mode="nearest"):
    units = value / step
    units = {"nearest": round(units), "up": math.ceil(units - 1e-9), "down": math.floor(units + 1e-9)}[mode]
    return round(units * step, 3)


def read_macro_size(lef_dir, name):
    path = lef_dir / f"{name}.lef"
    if not path.is_file():
        fail(f"no LEF for {name} in {lef_dir}")
    match = re.search(r"MACRO\s+%s\b.*?SIZE\s+([\d.]+)\s+BY\s+([\d.]+)" % re.escape(name), path.read_text(), re.S)
    if not match:
        fail(f"{path} has no SIZE for {name}")
    return float(match.group(1)), float(match.group(2))


def plan(cell_area, outline_area, lef_dir):
    flat_w, flat_h = read_macro_size(lef_dir, FLAT_MACRO)
    upright_h, upright_w = read_macro_size(lef_dir, UPRIGHT_MACRO)
    macro_area = 6 * flat_w * flat_h + QUARTERS * upright_w * upright_h

    # CORE OUTLINE
    target = (outline_area + macro_area) / UTILIZATION
    stack_min = 6 * flat_h + 2 * PAIR_GAP + 3 * (2 * HALO + CHANNEL_MIN)
    column_min = upright_h + BAND_CLEARANCE + SOUTH_BAND
    height = snap(max(math.sqrt(target / ASPECT), stack_min, column_min), ROW_HEIGHT, "up")
    west = snap(max(WEST_MIN_WIDTH, flat_w + 2 * SITE_WIDTH), SITE_WIDTH, "up")
    quarter = snap((target / height - west) / QUARTERS, SITE_WIDTH, "nearest")
    if quarter < upright_w + HALO + COLUMN_MIN:
        fail(f"a lane quarter of {quarter} um leaves too little logic column")
    width = round(west + QUARTERS * quarter, 3)

    core = [MARGIN_X, MARGIN_Y, round(MARGIN_X + width, 3), round(MARGIN_Y + height, 3)]
    die = [0.0, 0.0, round(core[2] + MARGIN_X, 3), round(core[3] + MARGIN_Y, 3)]
    left, bottom, right, top = core
    west_box = [left, bottom, round(left + west, 3), top]

    macros = []
    blockages = []

    # WEST REGION: THREE PAIRS, PINS FACING EACH PAIR'S CHANNEL
    pair_height = (height - 2 * PAIR_GAP) / 3
    channels = []
    pair_roles = [("context", 0, "context", 1), ("capture", 0, "capture", 1), ("counters", 0, "map", 0)]
    for k, (north_role, north_index, south_role, south_index) in enumerate(pair_roles):
        pair_top = top - k * (pair_height + PAIR_GAP)
        north_y = snap(pair_top - flat_h, GRID, "down")
        south_y = snap(pair_top - pair_height, GRID, "up") if k < 2 else bottom
        if k == 0:
            north_y = round(top - flat_h, 3)
        macros.append({"role": north_role, "index": north_index, "master": FLAT_MACRO, "orient": "R0",
                       "box": [left, north_y, round(left + flat_w, 3), round(north_y + flat_h, 3)], "pins": "south"})
        macros.append({"role": south_role, "index": south_index, "master": FLAT_MACRO, "orient": "MX",
                       "box": [left, south_y, round(left + flat_w, 3), round(south_y + flat_h, 3)], "pins": "north"})
        channel = [left, round(south_y + flat_h, 3), west_box[2], north_y]
        channels.append({"pair": north_role + "/" + south_role, "box": channel,
                         "placeable": [left, round(channel[1] + HALO, 3), west_box[2], round(channel[3] - HALO, 3)]})
        if k < 2:
            blockages.append({"kind": "gap", "box": [left, round(south_y - PAIR_GAP, 3), round(left + flat_w, 3), south_y]})

    # DATAPATH: FOUR LANE QUARTERS, EACH WITH ITS UPRIGHT DELAY-LINE MACRO
    quarters = []
    for q in range(QUARTERS):
        x0 = round(west_box[2] + q * quarter, 3)
        x1 = round(x0 + quarter, 3)
        macro_x = round(left + snap(x1 - upright_w - left, SITE_WIDTH, "down"), 3)
        macro_y = round(top - upright_h, 3)
        macros.append({"role": "delay", "index": q, "master": UPRIGHT_MACRO, "orient": "R270",
                       "box": [macro_x, macro_y, round(macro_x + upright_w, 3), top], "pins": "west"})
        quarters.append({"quarter": q, "lanes": [4 * q + i for i in range(4)], "box": [x0, bottom, x1, top],
                         "column": [x0, bottom, round(macro_x - HALO, 3), top],
                         "band": [x0, bottom, x1, round(bottom + SOUTH_BAND, 3)]})
    band = [west_box[2], bottom, right, round(bottom + SOUTH_BAND, 3)]

    # TOPMETAL1 PATTERN, OFFSET FROM THE CORE'S WEST EDGE
    pitch = round(quarter / STRIPES_PER_QUARTER, 3)
    upright_west = min(m["box"][0] for m in macros if m["role"] == "delay")
    first = upright_west + UPRIGHT_FIRST_POWER - left
    offset = round(first - pitch * math.floor(first / pitch), 3)

    # HALOS ON PIN EDGES ONLY
    for macro in macros:
        x0, y0, x1, y1 = macro["box"]
        side = macro["pins"]
        box = {"south": [x0, y0 - HALO, x1, y0], "north": [x0, y1, x1, y1 + HALO],
               "west": [x0 - HALO, y0, x0, y1], "east": [x1, y0, x1 + HALO, y1]}[side]
        blockages.append({"kind": "halo", "macro": f"{macro['role']}{macro['index']}",
                          "box": [round(v, 3) for v in box]})

    return {
        "die": die, "core": core, "west": west_box, "channels": channels, "quarters": quarters,
        "south_band": band, "macros": macros, "blockages": blockages, "halo": HALO,
        "grid": {"pitch": pitch, "offset": offset, "spacing": STRIPE_SPACING},
        "utilization_target": UTILIZATION, "cell_area_um2": round(cell_area, 1),
        "outline_cell_area_um2": round(outline_area, 1),
        "macro_area_um2": round(macro_area, 1),
        "planned_utilization": round((cell_area + macro_area) / (width * height), 4),
    }


def lane_bits(lane):
    """Bits of byte lane L, lane 0 in bits 127:120."""
    return range(127 - 8 * lane, 119 - 8 * lane, -1)


def pin_regions(floorplan):
    """Ports of each stretch of edge, in order from west to east or south to north."""
    regions = []
    inset = 5.0
    for quarter in floorplan["quarters"]:
        x0, _, x1, _ = quarter["column"]
        span = [round(x0 + inset, 3), round(x1 - inset, 3)]
        north = ["line_frame", "line_row"] if quarter["quarter"] == 0 else []
        south = ["map_valid", "map_frame", "map_row"] if quarter["quarter"] == 0 else []
        for lane in quarter["lanes"]:
            north += [f"line_data[{b}]" for b in lane_bits(lane)]
            south += [f"map_data[{b}]" for b in lane_bits(lane)] + [f"map_spe[{15 - lane}]", f"map_j1[{15 - lane}]"]
        regions.append({"edge": "top", "span": span, "ports": north})
        regions.append({"edge": "bottom", "span": span, "ports": south})

    # West pins face the channels between the macro pairs, south to north
    south, middle, north = sorted((c["box"] for c in floorplan["channels"]), key=lambda box: box[1])
    cfg = ["cfg_req_valid", "cfg_req_last"] + [f"cfg_req_data[{b}]" for b in range(32)] + ["cfg_req_ready"]
    cfg += ["cfg_rsp_valid", "cfg_rsp_last"] + [f"cfg_rsp_data[{b}]" for b in range(32)] + ["cfg_rsp_ready"]
    scan = ["scan_en", "test_mode"] + [f"scan_in[{b}]" for b in range(8)] + [f"scan_out[{b}]" for b in range(8)]
    clocks = ["sys_rst_n", "sys_clk", "line_clk", "line_rst_n"]
    for box, ports in ((south, cfg), (middle, clocks), (north, scan)):
        regions.append({"edge": "left", "span": [round(box[1] + inset, 3), round(box[3] - inset, 3)], "ports": ports})
    return regions


def tcl_list(values):
    return "{" + " ".join(f"{v:g}" if isinstance(v, float) else str(v) for v in values) + "}"


def write_outputs(floorplan, regions, out):
    out.mkdir(parents=True, exist_ok=True)
    die = " ".join(f"{v:g}" for v in floorplan["die"])
    core = " ".join(f"{v:g}" for v in floorplan["core"])
    (out / "floorplan.mk").write_text(
        f"export DIE_AREA = {die}\n"
        f"export CORE_AREA = {core}\n"
        f"export MACRO_PLACEMENT_TCL = {out / 'macros.tcl'}\n"
        f"export IO_CONSTRAINTS = {out / 'pins.tcl'}\n"
        f"export OUTPUT_BANDS_TCL = {out / 'output_bands.tcl'}\n"
        "export MACRO_PLACE_HALO = 0 0\n"
        f"export FLOORPLAN_JSON = {out / 'floorplan.json'}\n"
        f"export PDN_STRIPE_PITCH = {floorplan['grid']['pitch']:g}\n"
        f"export PDN_STRIPE_OFFSET = {floorplan['grid']['offset']:g}\n"
        f"export PDN_STRIPE_SPACING = {floorplan['grid']['spacing']:g}\n")

    lines = ["set macro_slots {"]
    for m in floorplan["macros"]:
        lines.append(f"  {{{m['role']} {m['index']} {m['master']} {m['orient']} {m['pins']} {tcl_list(m['box'])}}}")
    lines.append("}")
    lines.append("set macro_blockages {")
    for b in floorplan["blockages"]:
        lines.append(f"  {{{b['kind']} {tcl_list(b['box'])}}}")
    lines.append("}")
    lines.append(f"source {HERE / 'place_macros.tcl'}")
    (out / "macros.tcl").write_text("\n".join(lines) + "\n")

    lines = ["set pin_regions {"]
    for r in regions:
        lines.append(f"  {{{r['edge']} {tcl_list(r['span'])} {{{' '.join(r['ports'])}}}}}")
    lines.append("}")
    lines.append(f"source {HERE / 'place_pins.tcl'}")
    (out / "pins.tcl").write_text("\n".join(lines) + "\n")

    lines = ["set output_bands {"]
    for quarter in floorplan["quarters"]:
        lines.append(f"  {{{quarter['quarter']} {tcl_list(quarter['band'])}}}")
    lines.append("}")
    lines.append(f"source {HERE / 'place_output_stages.tcl'}")
    (out / "output_bands.tcl").write_text("\n".join(lines) + "\n")

    floorplan = dict(floorplan, pin_regions=regions)
    (out / "floorplan.json").write_text(json.dumps(floorplan, indent=1) + "\n")


def main():
    parser = argparse.ArgumentParser(description="Floorplan of marietta_hpp for the flow.")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--cell-area", type=float, default=DEFAULT_CELL_AREA,
                        help="standard-cell area to plan for, um2 (default %(default)g)")
    parser.add_argument("--flops", type=int, default=0,
                        help="flops that the scan swap will replace, to add their growth to the cell area")
    parser.add_argument("--outline-area", type=float, default=OUTLINE_CELL_AREA,
                        help="cell area that sizes the outline, um2 (default %(default)g)")
    parser.add_argument("--lef-dir", type=Path, default=KIT_LEF)
    args = parser.parse_args()
    if args.cell_area <= 0:
        fail("the cell area must be positive")

    floorplan = plan(args.cell_area + args.flops * SCAN_FLOP_DELTA, args.outline_area, args.lef_dir)
    regions = pin_regions(floorplan)
    write_outputs(floorplan, regions, args.out.resolve())
    x0, y0, x1, y1 = floorplan["core"]
    print(f"floorplan: core {x1 - x0:.2f} x {y1 - y0:.2f} um, west region {floorplan['west'][2] - x0:.2f} um, "
          f"quarters {floorplan['quarters'][0]['box'][2] - floorplan['quarters'][0]['box'][0]:.2f} um, "
          f"starting utilization {100 * floorplan['planned_utilization']:.2f}% "
          f"(target {100 * UTILIZATION:.0f}%)")


if __name__ == "__main__":
    main()
