#!/usr/bin/env python3

import argparse
import csv
import os
import sys
from pathlib import Path

STOCK = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2" / "setRC.tcl"
KILO = 1e3    # the figures are in ohm and fF per um, the flow takes kohm and pF
CORNERS = ["typical", "slow", "fast"]
FLOW_CORNERS = ["slow", "fast"]    # the corners that the flow times, as CORNERS names them


def fail(message):
    sys.exit(f"make_fitted_rc: {message}")


def read_figures(path):
    figures = {corner: {} for corner in CORNERS}
    with open(path) as stream:
        for entry in csv.DictReader(stream, delimiter="\t"):
            if entry.get("corner") not in figures:
                fail(f"{path} has a row for an unknown corner: {entry}")
            try:
                resistance = float(entry["resistance_ohm"]) / KILO
                capacitance = float(entry["capacitance_ff"]) / KILO if entry["capacitance_ff"] else None
            except (KeyError, ValueError):
                fail(f"{path} has a row that is not a number: {entry}")
            if resistance <= 0 or (capacitance is not None and capacitance <= 0):
                fail(f"{path} has a value of 0 or less for {entry['name']}")
            figures[entry["corner"]][(entry["kind"], entry["name"])] = (resistance, capacitance)
    empty = [corner for corner in CORNERS if not figures[corner]]
    if empty:
        fail(f"{path} has no figures for {', '.join(empty)}")
    if len({frozenset(values) for values in figures.values()}) != 1:
        fail(f"{path} does not fit the same layers and vias at every corner")
    return figures


def key_of(line):
    words = line.split()
    if words[0] == "set_layer_rc" and "-layer" in words:
        return ("layer", words[words.index("-layer") + 1])
    if words[0] == "set_layer_rc" and "-via" in words:
        return ("via", words[words.index("-via") + 1])
    if words[0] == "set_wire_rc":
        return ("wire", "clock" if "-clock" in words else "signal")
    fail(f"unexpected line in the stock setRC.tcl: {line}")


def command(key, values, corner=None):
    resistance, capacitance = values
    option = f" -corner {corner}" if corner else ""
    if key[0] == "via":
        return f"set_layer_rc{option} -via {key[1]} -resistance {resistance:.5E}"
    if key[0] == "layer":
        return f"set_layer_rc{option} -layer {key[1]} -resistance {resistance:.5E} -capacitance {capacitance:.5E}"
    return f"set_wire_rc{option} -{key[1]} -resistance {resistance:.5E} -capacitance {capacitance:.5E}"


# The stock file gives the order and the values of what the fit leaves out: Metal1, which
# carries no routed wire here, and the top vias. setRC.tcl serves the flow's sessions,
# which load both corners; setRC_CORNER.tcl serves a session of one corner.
def write_rc(figures_path, output, stock=STOCK):
    if not stock.is_file():
        fail(f"{stock} is missing")
    figures = read_figures(figures_path)
    stock_lines = [line for line in stock.read_text().splitlines() if line.split() and not line.startswith("#")]
    keys = [key_of(line) for line in stock_lines]
    fitted = set(figures["slow"])
    missing = sorted(f"{kind} {name}" for kind, name in fitted - set(keys))
    if missing:
        fail(f"{stock} has no line for {', '.join(missing)}")

    title = f"# Written by make_fitted_rc.py from {figures_path.name}, fitted to extraction; do not edit."
    flow = [title]
    flow += [line for line, key in zip(stock_lines, keys) if key not in fitted]
    for corner in FLOW_CORNERS:
        flow += [command(key, figures[corner][key], corner) for key in keys if key in fitted]
    (output / "setRC.tcl").write_text("\n".join(flow) + "\n")
    for corner in CORNERS:
        lines = [title]
        lines += [command(key, figures[corner][key]) if key in fitted else line for line, key in zip(stock_lines, keys)]
        (output / f"setRC_{corner}.tcl").write_text("\n".join(lines) + "\n")
    return len(fitted), len(keys) - len(fitted)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("figures", type=Path)
    parser.add_argument("output", type=Path, help="folder for setRC.tcl and setRC_CORNER.tcl")
    parser.add_argument("--stock", type=Path, default=STOCK)
    args = parser.parse_args()
    args.output.mkdir(parents=True, exist_ok=True)
    fitted, kept = write_rc(args.figures, args.output, args.stock)
    print(f"make_fitted_rc: {args.output}, {fitted} values fitted at each corner, {kept} kept from the stock file")


if __name__ == "__main__":
    main()
