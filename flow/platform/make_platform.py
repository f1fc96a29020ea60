#!/usr/bin/env python3

import os
import re
import shutil
import sys
from pathlib import Path

from make_fitted_rc import write_rc

HERE = Path(__file__).resolve().parent
STOCK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
KIT = Path(os.environ.get("PDK_ROOT", "/opt/pdk")) / "ihp-sg13g2"
SRAM = KIT / "libs.ref" / "sg13g2_sram"
MACROS = ["RM_IHPSG13_1P_64x64_c2_bm_bist", "RM_IHPSG13_2P_256x32_c2_bm_bist"]
CORNERS = ["slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m55C"]
SIGNAL_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5"]
FILL_CELLS = ["sg13g2_fill_8", "sg13g2_fill_4", "sg13g2_fill_2", "sg13g2_fill_1"]

# Share of each layer's tracks that global routing leaves to the detailed router.
# Metal2 carries the cells' pin access, so it is held back most.
LAYER_ADJUSTMENT = {"Metal2": 0.65, "Metal3": 0.5, "Metal4": 0.15, "Metal5": 0.15}


def fail(message):
    sys.exit(f"make_platform: {message}")


def read_list(path):
    names = []
    for line in path.read_text().splitlines():
        line = line.split("#", 1)[0].strip()
        if line:
            names.append(line)
    if len(names) != len(set(names)):
        fail(f"{path.name} names a cell twice")
    return names


def liberty_cells(path):
    return re.findall(r"^\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", path.read_text(), re.M)


def copy_stock(output):
    if output.exists():
        shutil.rmtree(output)
    skip = shutil.ignore_patterns("RM_IHPSG13_*", "*.pyc", "__pycache__")
    shutil.copytree(STOCK, output, ignore=skip)


def copy_macros(output):
    views = [("lef", ".lef"), ("gds", ".gds"), ("verilog", ".v"), ("cdl", ".cdl")]
    for macro in MACROS:
        for folder, suffix in views:
            source = SRAM / folder / (macro + suffix)
            if not source.is_file():
                fail(f"the kit has no {source}")
            shutil.copy2(source, output / folder / source.name)
        for corner in CORNERS:
            source = SRAM / "lib" / f"{macro}_{corner}.lib"
            if not source.is_file():
                fail(f"the kit has no {source}")
            shutil.copy2(source, output / "lib" / source.name)


def write_tracks(output):
    lines = [f"make_tracks {layer} -x_offset 0.0 -x_pitch 0.48 -y_offset 0.0 -y_pitch 0.42"
             for layer in SIGNAL_LAYERS]
    stock = (STOCK / "make_tracks.tcl").read_text().splitlines()
    upper = [line for line in stock if re.match(r"make_tracks (TopMetal1|TopMetal2) ", line)]
    if len(upper) != 2:
        fail("the stock make_tracks.tcl has no TopMetal1 and TopMetal2 lines")
    (output / "make_tracks.tcl").write_text("\n".join(lines + upper) + "\n")


def write_fastroute(output):
    lines = [f"set_global_routing_layer_adjustment {layer} {share}"
             for layer, share in LAYER_ADJUSTMENT.items()]
    lines.append("set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) "
                 "-clock $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)")
    (output / "fastroute.tcl").write_text("\n".join(lines) + "\n")


def write_config(output, dont_use):
    text = (STOCK / "config.mk").read_text()

    block = re.compile(r"^export DONT_USE_CELLS \+= \\\n(?:\S+ \\\n)*\S+\n", re.M)
    stock_dont_use = block.search(text)
    if not stock_dont_use:
        fail("the stock config.mk has no DONT_USE_CELLS block")
    names = sorted(set(dont_use) | set(stock_dont_use.group(0).split()[3:]) - {"\\"})
    replacement = "export DONT_USE_CELLS += \\\n" + " \\\n".join(names) + "\n"
    text = text[:stock_dont_use.start()] + replacement + text[stock_dont_use.end():]

    # Decap cells beside some cells break rule M1.b, so only plain fill goes in the gaps.
    fill = re.compile(r"^export FILL_CELLS \?= .*$", re.M)
    if not fill.search(text):
        fail("the stock config.mk has no FILL_CELLS line")
    text = fill.sub("export FILL_CELLS ?= " + " ".join(FILL_CELLS), text)

    (output / "config.mk").write_text(text)
    return names


def main():
    output = Path(sys.argv[1] if len(sys.argv) > 1 else "build/platform").resolve()
    for path in (STOCK, SRAM):
        if not path.is_dir():
            fail(f"{path} is missing")

    approved = read_list(HERE / "cells_approved.txt")
    clock = read_list(HERE / "cells_clock.txt")
    cells = set()
    for corner in ("slow_1p08V_125C", "typ_1p20V_25C", "fast_1p32V_m40C"):
        cells |= set(liberty_cells(STOCK / "lib" / f"sg13g2_stdcell_{corner}.lib"))
    unknown = sorted(set(approved + clock) - cells)
    if unknown:
        fail("the cell lists name cells that the library lacks: " + " ".join(unknown))
    stray = sorted(set(clock) - set(approved))
    if stray:
        fail("clock cells that are not approved: " + " ".join(stray))
    if not set(FILL_CELLS) <= set(approved):
        fail("a fill cell is not approved")

    copy_stock(output)
    copy_macros(output)
    write_tracks(output)
    write_fastroute(output)
    write_rc(HERE / "fitted_rc.tsv", output)
    dont_use = write_config(output, sorted(cells - set(approved)))
    (output / "dont_use.txt").write_text("\n".join(dont_use) + "\n")
    (output / "clock_cells.txt").write_text("\n".join(clock) + "\n")
    print(f"make_platform: {output}, {len(approved)} approved cells, {len(dont_use)} barred")


if __name__ == "__main__":
    main()
