#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

# Each gate turns into one with the same pins and another function
SWAPS = {"and2": "or2", "or2": "and2", "nand2": "nor2", "nor2": "nand2", "and3": "or3", "or3": "and3",
         "nand3": "nor3", "nor3": "nand3"}
OUTPUT_PINS = ("X", "Y", "Q", "Q_N", "L_HI", "L_LO", "GCLK")

INSTANCE = re.compile(r"^\s*(sg13g2_\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
PIN = re.compile(r"\.(\w+)\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)


def plain(name):
    return name[1:] if name.startswith("\\") else name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--register", required=True, help="RTL name of the register whose data gate changes")
    parser.add_argument("--out", required=True, type=Path)
    parser.add_argument("--changed", required=True, type=Path, help="gets the name of the changed instance")
    parser.add_argument("netlist", type=Path)
    args = parser.parse_args()

    text = args.netlist.read_text()
    instances = {}
    driver = {}
    for match in INSTANCE.finditer(text):
        cell, name, body = match.groups()
        pins = dict(PIN.findall(body))
        instances[name] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                driver[net] = name
    if not instances:
        sys.exit(f"change_gate: no cells read from {args.netlist}")

    # REGISTER AND THE GATE AT ITS DATA PIN
    registers = [name for name, (cell, pins) in instances.items()
                 if "D" in pins and "Q" in pins and plain(name).split("$")[0] == args.register]
    if len(registers) != 1:
        sys.exit(f"change_gate: {len(registers)} registers named {args.register}, expected 1")
    register = registers[0]

    net = instances[register][1]["D"]
    gate = None
    for _ in range(16):
        if net not in driver:
            break
        name = driver[net]
        cell, pins = instances[name]
        if "_buf_" not in cell:
            gate = name
            break
        net = pins["A"]
    if gate is None:
        sys.exit(f"change_gate: no gate drives the data of {plain(register)}")

    # SWAP
    cell = instances[gate][0]
    match = re.fullmatch(r"sg13g2_(\w+?)_(\d+)", cell)
    if not match or match.group(1) not in SWAPS:
        sys.exit(f"change_gate: {plain(gate)} is a {cell}, which has no swap")
    changed_cell = f"sg13g2_{SWAPS[match.group(1)]}_{match.group(2)}"
    line = re.compile(rf"^(\s*){re.escape(cell)}(\s+{re.escape(gate)}\s*\()", re.M)
    text, count = line.subn(rf"\g<1>{changed_cell}\g<2>", text)
    if count != 1:
        sys.exit(f"change_gate: found {plain(gate)} {count} times")

    args.out.write_text(text)
    args.changed.write_text(plain(gate) + "\n")
    print(f"change_gate: {plain(gate)} changed from {cell} to {changed_cell}, at the data of {plain(register)}")


if __name__ == "__main__":
    main()
