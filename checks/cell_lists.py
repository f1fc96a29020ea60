#!/usr/bin/env python3

import argparse
import re
import sys
from collections import Counter
from pathlib import Path

import netlist

CLOCKS = ["sys_clk", "line_clk"]
STORAGE = {"ff": "register", "ff_bank": "register", "latch": "latch", "latch_bank": "latch",
           "memory": "memory", "statetable": "state"}

LIBERTY = re.compile(r"""
    (?P<space>\s+|\\\n|/\*.*?\*/)
  | (?P<group>(?P<kind>\w+)\s*\((?P<arguments>[^(){}]*)\)\s*\{)
  | (?P<simple>(?P<attribute>\w+)\s*:\s*(?P<value>"(?:[^"\\]|\\.)*"|[^;"{}\n]*?)(?:\s*;|[ \t]*(?=\n|\}|$)))
  | (?P<complex>\w+\s*\((?:[^()"]|"(?:[^"\\]|\\.)*")*\)\s*;?)
  | (?P<close>\})
""", re.X | re.S)


def finish(passed, reason=""):
    reason = " ".join(reason.split())
    print("CHECK cell_lists PASS" if passed else f"CHECK cell_lists FAIL: {reason}")
    sys.exit(0 if passed else 1)


class LibertyError(Exception):
    pass


class Cell:
    def __init__(self, name):
        self.name = name
        self.directions = {}  # pin or bus name: input, output or internal
        self.functions = {}
        self.clock_pins = set()
        self.clock_gate = False
        self.storage = None  # register, latch, memory or state


def read_liberty(path, cells):
    """Cells, pins and their roles from one Liberty file, added to cells."""
    text = Path(path).read_text(errors="replace")
    stack = []
    cell = None
    position = 0
    while position < len(text):
        match = LIBERTY.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            start = text[position:position + 30].split("\n")[0]
            raise LibertyError(f"{path} line {line}: cannot read '{start}'")
        position = match.end()
        if match.group("group"):
            group = match.group("kind")
            argument = match.group("arguments").strip().strip('"')
            stack.append((group, argument))
            if group == "cell":
                cell = cells[argument] = Cell(argument)
            elif group in STORAGE and cell and not (group == "statetable" and cell.storage):
                cell.storage = STORAGE[group]
        elif match.group("close"):
            if not stack:
                line = text.count("\n", 0, position) + 1
                raise LibertyError(f"{path} line {line}: unbalanced braces")
            if stack.pop()[0] == "cell":
                cell = None
        elif match.group("simple") and cell:
            attribute = match.group("attribute")
            value = match.group("value").strip().strip('"').strip()
            pin = pin_of(stack)
            if attribute == "clock_gating_integrated_cell":
                cell.clock_gate = True
            elif pin is None:
                continue
            elif attribute == "direction":
                cell.directions[pin] = value
            elif attribute == "clock" and value == "true":
                cell.clock_pins.add(pin)
            elif attribute == "function":
                cell.functions[pin] = value
    if stack:
        raise LibertyError(f"{path} ends inside the group {stack[-1][0]} ({stack[-1][1]})")


def pin_of(stack):
    """The pin being read, by its name in the netlist, so that a bus member counts as its bus."""
    for group, argument in stack:
        if group in ("pin", "bus", "bundle"):
            return argument.split("[")[0]
    return None


def read_list(path):
    names = set()
    for line in Path(path).read_text().splitlines():
        name = line.split("#", 1)[0].strip()
        if name:
            names.add(name)
    if not names:
        raise ValueError(f"{path} names no cells")
    return names


def cell_class(cell, macros):
    if cell.name in macros:
        return "memory"
    if cell.clock_gate:
        return "clock gate"
    if cell.storage:
        return cell.storage
    inputs = [pin for pin, direction in cell.directions.items() if direction == "input"]
    outputs = [pin for pin, direction in cell.directions.items() if direction == "output"]
    if not outputs:
        return "physical"
    if not inputs:
        return "tie"
    if len(inputs) == 1 and len(outputs) == 1:
        function = cell.functions.get(outputs[0], "").replace(" ", "")
        if function == inputs[0]:
            return "buffer"
        if function in (f"!{inputs[0]}", f"{inputs[0]}'", f"!({inputs[0]})"):
            return "inverter"
    return "logic"


def source(design, net):
    seen = set()
    while net in design.aliases:
        if net in seen:
            raise netlist.NetlistError(f"assign loop at {net}")
        seen.add(net)
        net = design.aliases[net]
    return net


def connections(design, library):
    """{net: driving instances} and {net: (instance, pin) loads}, with assigned nets merged."""
    drivers = {}
    loads = {}
    for instance in design.instances.values():
        cell = library[instance.cell]
        for pin, nets in instance.pins.items():
            direction = cell.directions.get(pin)
            if direction is None:
                raise netlist.NetlistError(f"{instance.name} ({instance.cell}) has no pin {pin} in the Liberty")
            for net in nets:
                if net.startswith("1'b"):
                    continue
                net = source(design, net)
                if direction == "output":
                    drivers.setdefault(net, []).append(instance)
                else:
                    loads.setdefault(net, []).append((instance, pin))
    return drivers, loads


def trace(clock, design, library, macros, loads):
    """The nets of a clock's network, the clock pins it reaches by class, and the other pins it reaches."""
    nets = {clock}
    queue = [clock]
    sinks = Counter()
    stops = []
    while queue:
        net = queue.pop()
        for instance, pin in loads.get(net, []):
            cell = library[instance.cell]
            if cell.clock_gate:
                if pin not in cell.clock_pins:
                    stops.append(f"{instance.name}/{pin}")
                    continue
            elif cell.storage:
                if pin in cell.clock_pins:
                    sinks[cell_class(cell, macros)] += 1
                else:
                    stops.append(f"{instance.name}/{pin}")
                continue
            for output, direction in cell.directions.items():
                if direction != "output":
                    continue
                for driven in instance.pins.get(output, []):
                    driven = source(design, driven)
                    if driven not in nets and not driven.startswith("1'b"):
                        nets.add(driven)
                        queue.append(driven)
    return nets, sinks, stops


def named(counts):
    return ", ".join(f"{name} ({count})" for name, count in sorted(counts.items()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--liberty", required=True, nargs="+", type=Path)
    parser.add_argument("--approved", required=True, type=Path)
    parser.add_argument("--clock-cells", required=True, type=Path)
    parser.add_argument("--macros", required=True, nargs="+")
    parser.add_argument("--top", default="marietta_hpp")
    args = parser.parse_args()

    # INPUTS
    try:
        approved = read_list(args.approved)
        clock_cells = read_list(args.clock_cells)
    except (OSError, ValueError) as error:
        finish(False, f"cannot read the cell lists: {error}")
    library = {}
    try:
        for path in args.liberty:
            read_liberty(path, library)
    except (OSError, LibertyError) as error:
        finish(False, f"cannot read the Liberty: {error}")
    macros = set(args.macros)
    missing = sorted(macros - set(library))
    if missing:
        finish(False, f"no Liberty view of the memories {' '.join(missing)}")
    if not all(library[name].clock_pins for name in macros):
        finish(False, "the Liberty gives a memory without a clock pin")
    if not any(cell.storage == "register" and cell.clock_pins for cell in library.values()):
        finish(False, "the Liberty has no register with a clock pin")

    try:
        design = netlist.read(args.netlist, args.top)
        if not design.instances:
            raise netlist.NetlistError("no instances")
        unknown = sorted({instance.cell for instance in design.instances.values()} - set(library))
        if unknown:
            raise netlist.NetlistError(f"cells without a Liberty view: {' '.join(unknown)}")
        drivers, loads = connections(design, library)
    except (OSError, netlist.NetlistError) as error:
        finish(False, f"cannot read the netlist: {error}")
    print(f"netlist {args.netlist}")
    failures = []

    # APPROVED CELLS
    classes = Counter()
    barred = Counter()
    for instance in design.instances.values():
        classes[cell_class(library[instance.cell], macros)] += 1
        if instance.cell not in approved and instance.cell not in macros:
            barred[instance.cell] += 1
    masters = len({instance.cell for instance in design.instances.values()})
    print(f"\n{'class':<16}{'instances':>10}")
    for name, count in sorted(classes.items(), key=lambda item: -item[1]):
        print(f"{name:<16}{count:>10,}")
    print(f"{'all':<16}{sum(classes.values()):>10,}")
    print(f"{masters} masters in use; {len(approved)} approved cells and {len(macros)} memory macros allowed")
    if barred:
        failures.append(f"cells outside the approved list: {named(barred)}")

    # CLOCK NETWORKS
    # Every cell without storage passes a clock on, so logic that gates or selects a clock is
    # reported as a driver of the clock network rather than taken for a sink.
    networks = {}
    for clock in CLOCKS:
        if design.ports.get(clock, ("",))[0] != "input":
            finish(False, f"the netlist has no input port {clock}")
        try:
            nets, sinks, stops = trace(clock, design, library, macros, loads)
        except netlist.NetlistError as error:
            finish(False, f"cannot read the netlist: {error}")
        networks[clock] = nets

        cells = Counter()
        strangers = Counter()
        for net in nets:
            for instance in drivers.get(net, []):
                cells[instance.cell] += 1
                if instance.cell not in clock_cells:
                    strangers[instance.cell] += 1
        print(f"\n{clock}: {len(nets):,} nets")
        print(f"  {'driving cell':<20}{'count':>8}")
        for name, count in sorted(cells.items()):
            print(f"  {name:<20}{count:>8,}{'' if name in clock_cells else '  not a clock cell'}")
        print(f"  {'clock pins':<20}{'count':>8}")
        for name in ("register", "latch", "memory"):
            print(f"  {name:<20}{sinks[name]:>8,}")
        print(f"  {len(stops)} other pins reached")
        for pin in stops[:10]:
            print(f"    {pin}")
        if strangers:
            failures.append(f"{clock} network driven by cells outside the clock list: {named(strangers)}")
        if not sum(sinks.values()):
            failures.append(f"{clock} reaches no register or memory clock pin")

    shared = networks[CLOCKS[0]] & networks[CLOCKS[1]]
    if shared:
        print(f"\n{len(shared)} nets are in both clock networks, such as {sorted(shared)[0]}")

    if failures:
        finish(False, "; ".join(failures))
    finish(True)


if __name__ == "__main__":
    main()
