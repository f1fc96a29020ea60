#!/usr/bin/env python3

import argparse
import json
import os
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

HERE = Path(__file__).resolve().parent
SCAN_COMMON = HERE / "scan" / "scan_common.tcl"

TOP_SIGNAL_LAYER = "Metal5"
SUPPLY_PIN_LAYER = "TopMetal1"
UTILIZATION_TOLERANCE = 0.05
CHAIN_BALANCE = 0.10
SHOWN_PER_RULE = 20

FLAT_MACRO = "RM_IHPSG13_1P_64x64_c2_bm_bist"
UPRIGHT_MACRO = "RM_IHPSG13_2P_256x32_c2_bm_bist"

# Reach of a delay-line read register and its buffers, pin centre to cell centre (Manhattan, um).
# The flow leaves them 49 to 70 um out, so 100 um keeps 30 um over that and still
# catches a register that stayed in the core.
READ_REGISTER_REACH = 100.0
READ_CHAIN_CELLS = 4            # buffers or inverters before the register

# Each lane's port registers, cell boxes, within its quarter's south band. One
# row of slack covers a legalizer's nudge at the band's edge.
OUTPUT_STAGE_TOLERANCE = 3.78
# Reach of a lane's select register from the mean place of the logic that it
# drives through buffers and inverters, cell centres (Manhattan, um). In the
# lane's fence they stood up to 1,900 um from that logic (release 2.0, run s11).
SELECT_REACH = 150.0
# Reach of a port buffer, pin to cell centre (Manhattan, um). Placement leaves them
# up to 61 um from their pins, and one left beside a register far off is caught.
PORT_BUFFER_REACH = 100.0
PORT_CHAIN_CELLS = 8            # buffers, inverters or delay cells between a port register and its pin
# Reach of the cell that drives an output port, its output pin to the port pin (Manhattan, um).
# The flow fixes each port's buffer on the free site nearest to its pin, up to 48 um away where
# the pin faces a macro's halo.
OUTPUT_DRIVER_REACH = 100.0
SELECT_BITS = 4                 # select registers of a lane at least, one for each bit
SCAN_PINS = {"SCD", "SCE"}
# Spare islands: every point of the core outside the macros within SPARE_REACH of
# an island's centre, and every mapper port register within SPARE_PORT_REACH
# (Manhattan, um), sampled on a raster of SPARE_RASTER. A tie holds at most the
# library's fanout limit of inputs.
SPARE_PREFIX = "spare_"
SPARE_ISLAND = re.compile(r"^spare_(\d+)_")
SPARE_MIX = HERE / "spares" / "island.tsv"
SPARE_REACH = 150.0
SPARE_PORT_REACH = 100.0
SPARE_RASTER = 10.0
TIE = re.compile(r"^sg13g2_tie(hi|lo)$")
TIE_FANOUT = 8
# A spare flop takes its clock from a leaf of SPARE_CLOCK_PORT that no clock gate is
# above and that drives only flops, below the fanout limit, with a pin of that leaf
# within SPARE_CLOCK_REACH of the island's centre (Manhattan, um).
SPARE_CLOCK_PORT = "sys_clk"
SPARE_CLOCK_REACH = 150.0
CLOCK_FANOUT = 8
SEQUENTIAL = ("flop", "scan_flop", "latch", "clock_gate")

# Expected edge of each port, by name
PORT_EDGES = [
    (r"line_(data|frame|row)\b", "top"),
    (r"map_", "bottom"),
    (r"cfg_|sys_clk$|line_clk$|sys_rst_n$|line_rst_n$|scan_en$|test_mode$|scan_in\b|scan_out\b", "left"),
]


class Report:
    def __init__(self):
        self.failures = defaultdict(list)
        self.notes = []

    def fail(self, rule, text):
        self.failures[rule].append(text)

    def note(self, text):
        self.notes.append(text)

    def finish(self):
        for text in self.notes:
            print(f"floorplan check: {text}")
        for rule, lines in self.failures.items():
            for text in lines[:SHOWN_PER_RULE]:
                print(f"FAIL {rule}: {text}")
            if len(lines) > SHOWN_PER_RULE:
                print(f"FAIL {rule}: {len(lines) - SHOWN_PER_RULE} more like these")
        count = sum(len(lines) for lines in self.failures.values())
        if count:
            print(f"floorplan check: {count} violations in {len(self.failures)} rules")
            return 1
        print("floorplan check: passed")
        return 0


def die(text):
    print(f"FAIL check: {text}")
    sys.exit(2)


# SETTINGS
class Settings:
    """The flow's variables, as its vars.sh writes them (export NAME="value")."""

    def __init__(self, paths, overrides):
        self.raw = {}
        for path in paths:
            if not Path(path).is_file():
                die(f"no settings file {path}")
            for number, line in enumerate(Path(path).read_text().splitlines(), 1):
                line = line.strip()
                if not line or line.startswith("#") or re.match(r"export\s+\W", line):
                    continue
                match = re.match(r"(?:export\s+)?(\w+)\s*[:?]?=\s*(.*)$", line)
                if not match:
                    die(f"{path}:{number}: cannot read '{line}'")
                name, value = match.groups()
                value = value.strip()
                if len(value) >= 2 and value[0] == value[-1] and value[0] in "\"'":
                    value = value[1:-1]
                self.raw[name] = value
        for item in overrides:
            name, _, value = item.partition("=")
            self.raw[name] = value

    def get(self, name, default=None):
        if name not in self.raw:
            return default
        return self.expand(self.raw[name], {name})

    def expand(self, text, seen):
        def lookup(match):
            name = match.group(1) or match.group(2)
            if name in os.environ:
                return os.environ[name]
            if name in self.raw and name not in seen:
                return self.expand(self.raw[name], seen | {name})
            die(f"a setting refers to ${name}, which is not set")
        return re.sub(r"\$\{(\w+)[^}]*\}|\$\((\w+)\)", lookup, text)


# LEF
def read_lef(paths):
    layers = []
    masters = {}
    for path in paths:
        if not Path(path).is_file():
            die(f"no LEF {path}")
        text = Path(path).read_text(errors="replace")
        for match in re.finditer(r"^\s*LAYER\s+(\S+)\s*\n(.*?)^\s*END\s+\1", text, re.S | re.M):
            kind = re.search(r"TYPE\s+(\w+)", match.group(2))
            if kind and match.group(1) not in [name for name, _ in layers]:
                layers.append((match.group(1), kind.group(1)))
        for match in re.finditer(r"^MACRO\s+(\S+)\s*\n(.*?)^END\s+\1", text, re.S | re.M):
            name, body = match.groups()
            size = re.search(r"SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", body)
            kind = re.search(r"CLASS\s+([^;]+?)\s*;", body)
            pins = {}
            for pin in re.finditer(r"^\s*PIN\s+(\S+)\s*\n(.*?)^\s*END\s+\1", body, re.S | re.M):
                pin_body = pin.group(2)
                direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
                use = re.search(r"USE\s+(\w+)", pin_body)
                rects = []
                layer = None
                for item in re.finditer(r"LAYER\s+(\S+)\s*;|RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)", pin_body):
                    if item.group(1):
                        layer = item.group(1)
                    else:
                        rects.append((layer,) + tuple(float(v) for v in item.groups()[1:]))
                pins[pin.group(1)] = {"direction": direction.group(1) if direction else "INPUT",
                                      "use": use.group(1) if use else "SIGNAL", "rects": rects}
            masters[name] = {"class": kind.group(1).split()[0] if kind else "CORE",
                             "physical": bool(kind and re.search(r"SPACER|WELLTAP|ENDCAP|ANTENNA", kind.group(1))),
                             "size": (float(size.group(1)), float(size.group(2))) if size else (0.0, 0.0),
                             "pins": pins}
    return layers, masters


# LIBERTY
def read_liberty(paths):
    kinds = {}
    for path in paths:
        if not Path(path).is_file():
            die(f"no Liberty file {path}")
        text = Path(path).read_text(errors="replace")
        for chunk in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = chunk.split(")", 1)[0].strip().strip('"')
            if "clock_gating_integrated_cell" in chunk:
                kinds[name] = "clock_gate"
            elif re.search(r"\bff\s*\(", chunk):
                kinds[name] = "scan_flop" if "test_cell" in chunk else "flop"
            elif re.search(r"\blatch\s*\(", chunk):
                kinds[name] = "latch"
            else:
                kinds.setdefault(name, "logic")
    return kinds


# DEF
def unescape(name):
    return name.replace("\\", "")


def read_def(path):
    if not Path(path).is_file():
        die(f"no DEF {path}")
    text = Path(path).read_text(errors="replace")
    design = {"components": {}, "pins": {}, "nets": {}, "blockages": [], "special_layers": set(),
              "signal_layers": set(), "vias": {}}
    units = re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text)
    scale = float(units.group(1)) if units else 1000.0
    design["scale"] = scale
    die_area = re.search(r"DIEAREA\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", text)
    if not die_area:
        die(f"{path} has no DIEAREA")
    design["die"] = [int(v) / scale for v in die_area.groups()]

    def section(name):
        match = re.search(r"^%s\s+\d+\s*;(.*?)^END\s+%s" % (name, name), text, re.S | re.M)
        return match.group(1) if match else ""

    def entries(body):
        return [entry.strip() for entry in re.split(r";\s*\n\s*-\s", "\n" + body) if entry.strip()]

    for entry in entries(section("VIAS")):
        entry = entry.lstrip("- ")
        name = entry.split()[0]
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        layers = list(found.groups()) if found else re.findall(r"\+?\s*RECT\s+(\S+)", entry)
        design["vias"][name] = set(layers)

    for entry in entries(section("COMPONENTS")):
        entry = entry.lstrip("- ")
        fields = entry.split()
        place = re.search(r"\+\s*(PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\w+)", entry)
        source = re.search(r"\+\s*SOURCE\s+(\w+)", entry)
        design["components"][unescape(fields[0])] = {
            "master": fields[1],
            "source": source.group(1) if source else "NETLIST",
            "status": place.group(1) if place else "UNPLACED",
            "x": int(place.group(2)) / scale if place else None,
            "y": int(place.group(3)) / scale if place else None,
            "orient": place.group(4) if place else "N"}

    for entry in entries(section("PINS")):
        entry = entry.lstrip("- ")
        name = unescape(entry.split()[0])
        net = re.search(r"\+\s*NET\s+(\S+)", entry)
        use = re.search(r"\+\s*USE\s+(\w+)", entry)
        direction = re.search(r"\+\s*DIRECTION\s+(\w+)", entry)
        layers = re.findall(r"\+\s*LAYER\s+(\S+)", entry)
        places = re.findall(r"\+\s*(?:PLACED|FIXED|COVER)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        shape = re.search(r"\+\s*LAYER\s+\S+\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry)
        offset = ((int(shape.group(1)) + int(shape.group(3))) / 2 / scale,
                  (int(shape.group(2)) + int(shape.group(4))) / 2 / scale) if shape else (0.0, 0.0)
        design["pins"][name] = {
            "net": unescape(net.group(1)) if net else name,
            "use": use.group(1) if use else "SIGNAL",
            "direction": direction.group(1) if direction else "INPUT",
            "layers": set(layers),
            "places": [(int(x) / scale, int(y) / scale) for x, y in places],
            "centres": [(int(x) / scale + offset[0], int(y) / scale + offset[1]) for x, y in places]}

    for entry in entries(section("NETS")):
        entry = entry.lstrip("- ")
        name = unescape(entry.split()[0])
        head = entry.split("+", 1)[0]
        design["nets"][name] = [(unescape(inst), pin) for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)]
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["signal_layers"].add(layer)

    for entry in entries(section("SPECIALNETS")):
        for layer in re.findall(r"(?:ROUTED|NEW)\s+(\S+)", entry):
            design["special_layers"].add(layer)
        for via in re.findall(r"\)\s+(\S+)\s*(?=\n|NEW|$)", entry):
            design["special_layers"] |= design["vias"].get(via, set())

    for entry in entries(section("BLOCKAGES")):
        if "PLACEMENT" not in entry:
            continue
        for rect in re.findall(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", entry):
            design["blockages"].append([int(v) / scale for v in rect])
    return design


# GEOMETRY
ORIENT = {  # DEF orientation: the map of a master point (x, y)
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def placed_box(component, master):
    width, height = master["size"]
    turn = ORIENT[component["orient"]]
    corners = [turn(x, y) for x, y in ((0, 0), (width, 0), (0, height), (width, height))]
    min_x = min(x for x, _ in corners)
    min_y = min(y for _, y in corners)
    box = [component["x"], component["y"], component["x"] + max(x for x, _ in corners) - min_x,
           component["y"] + max(y for _, y in corners) - min_y]
    return box, lambda x, y: (turn(x, y)[0] - min_x + component["x"], turn(x, y)[1] - min_y + component["y"])


def signal_pin_side(component, master):
    """The edge of a placed macro that holds its signal pins, or None if they are spread."""
    box, place = placed_box(component, master)
    sides = set()
    for pin in master["pins"].values():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        for _, x1, y1, x2, y2 in pin["rects"]:
            x, y = place((x1 + x2) / 2, (y1 + y2) / 2)
            gaps = {"west": x - box[0], "east": box[2] - x, "south": y - box[1], "north": box[3] - y}
            sides.add(min(gaps, key=gaps.get))
    return sides.pop() if len(sides) == 1 else None


def overlap(a, b):
    return min(a[2], b[2]) - max(a[0], b[0]) > 1e-3 and min(a[3], b[3]) - max(a[1], b[1]) > 1e-3


def contains(outer, inner, slack=1e-3):
    return (outer[0] - slack <= inner[0] and outer[1] - slack <= inner[1]
            and inner[2] <= outer[2] + slack and inner[3] <= outer[3] + slack)


def area(box):
    return max(0.0, box[2] - box[0]) * max(0.0, box[3] - box[1])


def halo_box(box, side, halo):
    x0, y0, x1, y1 = box
    return {"south": [x0, y0 - halo, x1, y0], "north": [x0, y1, x1, y1 + halo],
            "west": [x0 - halo, y0, x0, y1], "east": [x1, y0, x1 + halo, y1]}[side]


def wrapper_index(name):
    numbers = re.findall(r"\d+", re.sub(r"[./][^./]*$", "", name))
    return int(numbers[-1]) if numbers else None


# SCAN STRUCTURE
def read_scan_plan():
    if not SCAN_COMMON.is_file():
        die(f"no {SCAN_COMMON}")
    text = SCAN_COMMON.read_text()
    pattern = re.search(r"set ::synchronizer_first_stage \{(.*)\}\s*$", text, re.M)
    pairs = re.search(r"set ::scan_equivalents \{(.*?)\}", text, re.S)
    chains = re.search(r"set ::scan_chains \{(.*?)\}", text)
    if not (pattern and pairs and chains):
        die(f"cannot read the scan plan from {SCAN_COMMON}")
    words = pairs.group(1).split()
    plan = chains.group(1).split()
    return {"first_stage": re.compile(pattern.group(1)), "equivalents": dict(zip(words[0::2], words[1::2])),
            "chains": dict(zip(plan[0::2], (int(v) for v in plan[1::2])))}


class Netlist:
    def __init__(self, design, masters):
        self.design = design
        self.masters = masters
        self.pin_net = {}
        self.net_driver = {}
        self.net_loads = defaultdict(list)
        for net, connections in design["nets"].items():
            for inst, pin in connections:
                if inst == "PIN":
                    port = design["pins"].get(pin)
                    if port and port["direction"] == "INPUT":
                        self.net_driver[net] = ("port", pin)
                    continue
                component = design["components"].get(inst)
                if component is None:
                    continue
                self.pin_net[(inst, pin)] = net
                lef_pin = masters.get(component["master"], {}).get("pins", {}).get(pin)
                if lef_pin and lef_pin["direction"] == "OUTPUT":
                    self.net_driver[net] = ("inst", inst)
                else:
                    self.net_loads[net].append((inst, pin))

    def signal_inputs(self, inst):
        master = self.masters[self.design["components"][inst]["master"]]
        return [pin for pin, info in master["pins"].items()
                if info["direction"] == "INPUT" and info["use"] not in ("POWER", "GROUND")]

    def clock_root(self, inst, pin="CLK"):
        net = self.pin_net.get((inst, pin))
        for _ in range(64):
            if net is None or net not in self.net_driver:
                return None
            kind, name = self.net_driver[net]
            if kind == "port":
                return name
            inputs = self.signal_inputs(name)
            if "GCLK" in self.masters[self.design["components"][name]["master"]]["pins"] and "CLK" in inputs:
                net = self.pin_net.get((name, "CLK"))
            elif len(inputs) == 1:
                net = self.pin_net.get((name, inputs[0]))
            else:
                return None
        return None

    def idle_spare(self, inst):
        """A spare whose every input but a flop's clock a tie cell holds."""
        if not inst.startswith(SPARE_PREFIX):
            return False
        if TIE.match(self.design["components"][inst]["master"]):
            return True
        for pin in self.signal_inputs(inst):
            if pin == "CLK":
                continue
            driver = self.net_driver.get(self.pin_net.get((inst, pin)))
            if driver is None or driver[0] != "inst" or not TIE.match(self.design["components"][driver[1]]["master"]):
                return False
        return True

    def source(self, net):
        for _ in range(64):
            if net is None or net not in self.net_driver:
                return None
            kind, name = self.net_driver[net]
            if kind == "port":
                return ("port", name)
            inputs = self.signal_inputs(name)
            master = self.masters[self.design["components"][name]["master"]]
            if len(inputs) != 1 or "GCLK" in master["pins"]:
                return ("inst", name)
            net = self.pin_net.get((name, inputs[0]))
        return None


# CHECKS
def check_settings(settings, report):
    top = settings.get("MAX_ROUTING_LAYER")
    if top is None:
        report.fail("routing layers", "MAX_ROUTING_LAYER is not set")
    elif top != TOP_SIGNAL_LAYER:
        report.fail("routing layers", f"MAX_ROUTING_LAYER is {top}, the signal layers end at {TOP_SIGNAL_LAYER}")
    for name in ("DIE_AREA", "CORE_AREA", "FLOORPLAN_JSON", "MACRO_PLACEMENT_TCL", "IO_CONSTRAINTS", "PDN_TCL"):
        if not settings.get(name):
            report.fail("settings", f"{name} is not set")
    if settings.get("CORE_UTILIZATION"):
        report.fail("settings", "CORE_UTILIZATION is set, so the flow would size the core itself")
    if settings.get("PDN_TCL") and not settings.get("PDN_TCL").endswith("flow/pdn.tcl"):
        report.fail("settings", f"PDN_TCL is {settings.get('PDN_TCL')}, not the project's grid")
    if "scan_swap.tcl" not in settings.get("POST_FLOORPLAN_TCL", ""):
        report.fail("settings", "POST_FLOORPLAN_TCL does not run the scan swap")


def check_layers(design, layers, report):
    order = [name for name, kind in layers if kind == "ROUTING"]
    if TOP_SIGNAL_LAYER not in order:
        die(f"the technology LEF has no {TOP_SIGNAL_LAYER}")
    top = order.index(TOP_SIGNAL_LAYER)
    above = set(order[top + 1:])
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            if pin["layers"] - {SUPPLY_PIN_LAYER}:
                report.fail("routing layers", f"supply pin {name} on {', '.join(sorted(pin['layers']))}")
        elif pin["layers"] & above:
            report.fail("routing layers", f"signal pin {name} on {', '.join(sorted(pin['layers'] & above))}")
    for layer in sorted(design["signal_layers"] & above):
        report.fail("routing layers", f"signal wires on {layer}")
    beyond_supply = set(order[order.index(SUPPLY_PIN_LAYER) + 1:]) if SUPPLY_PIN_LAYER in order else set()
    for layer in sorted(design["special_layers"] & beyond_supply):
        report.fail("routing layers", f"supply wires on {layer}, which belongs to the chip")


# Verilog gives cells and nets one name space, so a netlist written from a
# layout where a cell and a net share a name cannot be read back.
def check_names(design, report):
    shared = sorted(set(design["components"]) & set(design["nets"]))
    if shared:
        report.fail("names", f"{len(shared)} cells share their name with a net, such as {shared[0]}")


# A netlist written from the layout gives a port and a net of the same name one
# wire, so a net that bears a port's name must be that port's own net. Release
# 2.1's first layout (run s12) left 89 such nets before the output buffers, and
# sign-off's netlist then drove those ports twice.
def check_port_net_names(design, report):
    clashes = sorted(port for port, pin in design["pins"].items() if port in design["nets"] and pin["net"] != port)
    if clashes:
        report.fail("port net names", f"{len(clashes)} nets bear a port's name but are not on that port, "
                                      f"such as {clashes[0]} (the port is on {design['pins'][clashes[0]]['net']})")


def check_macros(design, masters, plan, report):
    core = plan["core"]
    placed = {}
    for name, component in design["components"].items():
        master = masters.get(component["master"])
        if master is None:
            die(f"no LEF for {component['master']} ({name})")
        if master["class"] != "BLOCK":
            continue
        if component["x"] is None:
            report.fail("macro placement", f"{name} is not placed")
            continue
        box, _ = placed_box(component, master)
        placed[name] = {"box": box, "master": component["master"], "side": signal_pin_side(component, master),
                        "orient": component["orient"]}
        if not contains(core, box):
            report.fail("macro placement", f"{name} lies outside the core")

    planned = plan["macros"]
    if len(placed) != len(planned):
        report.fail("macro placement", f"{len(placed)} macros in the layout, {len(planned)} planned")
    for slot in planned:
        match = [n for n, m in placed.items() if m["master"] == slot["master"]
                 and all(abs(a - b) < 0.01 for a, b in zip(m["box"], slot["box"]))]
        if not match:
            report.fail("macro placement", f"no {slot['role']} macro at {slot['box']}")

    halo = plan["halo"]
    for name, macro in placed.items():
        x0, y0, x1, y1 = macro["box"]
        side = macro["side"]
        if macro["master"] == FLAT_MACRO:
            if x1 - x0 < y1 - y0:
                report.fail("macro orientation", f"{name} stands upright ({macro['orient']}), it must lie flat")
            if side not in ("north", "south"):
                report.fail("macro orientation", f"{name} has its pins {side}, not toward a channel")
        elif macro["master"] == UPRIGHT_MACRO:
            if x1 - x0 > y1 - y0:
                report.fail("macro orientation", f"{name} lies flat ({macro['orient']}), it must stand upright")
            if side != "west":
                report.fail("macro orientation", f"{name} has its pins {side}, not west into its column")
        if side is None:
            report.fail("macro orientation", f"{name} has signal pins on more than one edge")
            continue
        keep_out = halo_box(macro["box"], side, halo)
        if not contains(core, keep_out):
            report.fail("macro orientation", f"{name} faces its pins to the core edge")
        for other, other_macro in placed.items():
            if other != name and overlap(keep_out, other_macro["box"]):
                report.fail("macro orientation", f"{name} faces its pins to {other}")
        macro["halo"] = keep_out

    # Pairs face each other across their channel
    for channel in plan["channels"]:
        box = channel["box"]
        facing = [n for n, m in placed.items() if m.get("halo") and overlap(m["halo"], box)]
        if len(facing) != 2:
            report.fail("macro orientation", f"channel {channel['pair']} is faced by {len(facing)} macros, not 2")

    # Delay-line macro q in quarter q
    for quarter in plan["quarters"]:
        inside = [n for n, m in placed.items() if m["master"] == UPRIGHT_MACRO and contains(quarter["box"], m["box"])]
        if len(inside) != 1:
            report.fail("macro placement", f"quarter {quarter['quarter']} holds {len(inside)} delay-line macros")
            continue
        if wrapper_index(inside[0]) != quarter["quarter"]:
            report.fail("macro placement", f"{inside[0]} sits in quarter {quarter['quarter']}")
        if abs(placed[inside[0]]["box"][3] - core[3]) > 0.01:
            report.fail("macro placement", f"{inside[0]} is not against the north core edge")

    band = plan["south_band"]
    for name, macro in placed.items():
        if overlap(macro["box"], band):
            report.fail("keep-outs", f"macro {name} reaches into the south band")
    return placed


def check_keepouts(design, masters, placed, plan, report):
    blockages = design["blockages"]
    for name, macro in placed.items():
        if "halo" in macro and not any(contains(b, macro["halo"]) for b in blockages):
            report.fail("keep-outs", f"the pin-edge halo of {name} has no placement blockage")
    for blockage in plan["blockages"]:
        if blockage["kind"] == "gap" and not any(contains(b, blockage["box"]) for b in blockages):
            report.fail("keep-outs", f"the gap at {blockage['box']} has no placement blockage")

    keep_outs = [(f"halo of {n}", m["halo"]) for n, m in placed.items() if "halo" in m]
    keep_outs += [(f"gap at {b['box'][1]:.1f}", b["box"]) for b in plan["blockages"] if b["kind"] == "gap"]
    keep_outs += [(f"macro {n}", m["box"]) for n, m in placed.items()]
    unplaced = 0
    for name, component in design["components"].items():
        master = masters[component["master"]]
        if master["class"] == "BLOCK" or master["physical"]:
            continue
        if component["x"] is None:
            unplaced += 1
            continue
        box, _ = placed_box(component, master)
        for label, keep_out in keep_outs:
            if overlap(box, keep_out):
                report.fail("keep-outs", f"cell {name} inside the {label}")
                break
    if unplaced:
        report.fail("keep-outs", f"{unplaced} cells are not placed, so the keep-outs cannot be checked")


def check_utilization(design, masters, plan, report, tolerance):
    core = plan["core"]
    regions = {"west region": plan["west"], "south band": plan["south_band"]}
    for quarter in plan["quarters"]:
        regions[f"quarter {quarter['quarter']}"] = quarter["box"]
    cells = 0.0
    repair = 0.0
    macros = 0.0
    per_region = defaultdict(float)
    for name, component in design["components"].items():
        master = masters[component["master"]]
        width, height = master["size"]
        if master["class"] == "BLOCK":
            macros += width * height
            continue
        if master["physical"]:
            continue
        if component["source"] == "TIMING":
            repair += width * height
        else:
            cells += width * height
        if component["x"] is None:
            continue
        x = component["x"] + width / 2
        y = component["y"] + height / 2
        for region, box in regions.items():
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                per_region[region] += width * height

    # Cells that timing repair added are left out, so the figure is the floorplan's
    utilization = (cells + macros) / area(core)
    target = plan["utilization_target"]
    report.note(f"utilization at the floorplan {100 * utilization:.1f}% ({cells:.0f} um2 of cells, "
                f"{macros:.0f} um2 of macros, core {area(core):.0f} um2)")
    report.note(f"utilization with repair cells {100 * (cells + repair + macros) / area(core):.1f}% "
                f"({repair:.0f} um2 added by repair)")
    if abs(utilization - target) > tolerance:
        report.fail("utilization", f"{100 * utilization:.1f}% over the core at the floorplan, the target is "
                                   f"{100 * target:.0f}% within {100 * tolerance:.0f} points")

    # Free area of each region: less macros and placement blockages, which do not overlap
    macros_placed = [placed_box(c, masters[c["master"]])[0] for c in design["components"].values()
                     if masters[c["master"]]["class"] == "BLOCK" and c["x"] is not None]
    for region, box in regions.items():
        taken = sum(area(clip(b, box)) for b in macros_placed + design["blockages"] if overlap(b, box))
        free = area(box) - taken
        share = per_region[region] / free if free > 0 else 0.0
        report.note(f"utilization of the {region}: {100 * share:.1f}% of {free:.0f} um2 free")


def clip(a, b):
    return [max(a[0], b[0]), max(a[1], b[1]), min(a[2], b[2]), min(a[3], b[3])]


def check_pins(design, plan, report):
    die_box = design["die"]
    region_of = {}
    for region in plan["pin_regions"]:
        for port in region["ports"]:
            region_of[port] = region
    for name, pin in design["pins"].items():
        if pin["use"] in ("POWER", "GROUND"):
            continue
        if not pin["places"]:
            report.fail("pin sides", f"{name} is not placed")
            continue
        x, y = pin["places"][0]
        gaps = {"left": x - die_box[0], "right": die_box[2] - x, "bottom": y - die_box[1], "top": die_box[3] - y}
        edge = min(gaps, key=gaps.get)
        expected = next((side for pattern, side in PORT_EDGES if re.match(pattern, name)), None)
        if expected is None:
            report.fail("pin sides", f"{name} belongs to no port group")
            continue
        if edge != expected:
            report.fail("pin sides", f"{name} on the {edge} edge, expected {expected}")
            continue
        region = region_of.get(name)
        if region is None:
            report.fail("pin sides", f"{name} has no planned stretch of edge")
            continue
        position = x if edge in ("top", "bottom") else y
        start, end = region["span"]
        if not start - 0.5 <= position <= end + 0.5:
            report.fail("pin sides", f"{name} at {position:.1f} on the {edge} edge, planned {start:.1f} to {end:.1f}")
    for port in region_of:
        if port not in design["pins"]:
            report.fail("pin sides", f"port {port} is missing from the layout")


def check_read_registers(design, masters, kinds, netlist, report):
    distances = []
    for name, component in design["components"].items():
        if component["master"] != UPRIGHT_MACRO or component["x"] is None:
            continue
        master = masters[UPRIGHT_MACRO]
        _, place = placed_box(component, master)
        outputs = sorted((p for p in master["pins"] if p.startswith("B_DOUT")),
                         key=lambda p: int(re.sub(r"\D", "", p)))
        if not outputs:
            die(f"the LEF of {UPRIGHT_MACRO} has no B_DOUT pins")
        for pin in outputs:
            rects = master["pins"][pin]["rects"]
            pin_x, pin_y = place(sum(r[1] + r[3] for r in rects) / (2 * len(rects)),
                                 sum(r[2] + r[4] for r in rects) / (2 * len(rects)))
            label = f"{name}/{pin}"
            net = netlist.pin_net.get((name, pin))
            if net is None:
                report.fail("read registers", f"{label} is not connected")
                continue

            # Follow the single load through buffers and inverters to a D pin
            chain = []
            register = None
            while register is None:
                loads = [(inst, term) for inst, term in netlist.net_loads[net]
                         if not masters[design["components"][inst]["master"]]["physical"]]
                loads += [("PIN", port) for inst, port in design["nets"][net] if inst == "PIN"]
                if len(loads) != 1:
                    report.fail("read registers", f"{label} reaches {len(loads)} loads on {net}, expected one")
                    break
                inst, term = loads[0]
                cell = design["components"].get(inst, {}).get("master", "a port")
                if term == "D" and kinds.get(cell) in ("flop", "scan_flop"):
                    register = inst
                elif re.match(r"sg13g2_(buf|inv)_", cell) and len(chain) < READ_CHAIN_CELLS:
                    chain.append(inst)
                    net = next((netlist.pin_net.get((inst, p)) for p, info in masters[cell]["pins"].items()
                                if info["direction"] == "OUTPUT"), None)
                    if net is None:
                        report.fail("read registers", f"{label} ends at {inst}, whose output is not connected")
                        break
                else:
                    report.fail("read registers", f"{label} reaches {inst} {term} ({cell}) where a register "
                                                  f"was expected")
                    break
            if register is None:
                continue

            for inst in chain + [register]:
                cell = design["components"][inst]
                if cell["x"] is None:
                    report.fail("read registers", f"{inst} on {label} is not placed")
                    continue
                box, _ = placed_box(cell, masters[cell["master"]])
                distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
                if inst == register:
                    distances.append(distance)
                if distance > READ_REGISTER_REACH:
                    role = "read register" if inst == register else cell["master"]
                    report.fail("read registers", f"{role} {inst} lies {distance:.1f} um from {label}, "
                                                  f"the limit is {READ_REGISTER_REACH:.0f} um")
    if distances:
        report.note(f"{len(distances)} delay-line read registers {min(distances):.1f} to {max(distances):.1f} um "
                    f"from their pins, median {sorted(distances)[len(distances) // 2]:.1f} um")


def output_lane(port):
    """Lane of a map_ port, lane 0 in map_data[127:120], map_spe[15] and map_j1[15]."""
    data = re.match(r"map_data\[(\d+)\]$", port)
    if data:
        return 15 - int(data.group(1)) // 8
    flag = re.match(r"map_(spe|j1)\[(\d+)\]$", port)
    if flag:
        return 15 - int(flag.group(2))
    return "control"


def check_output_stages(design, masters, kinds, netlist, plan, report):
    def kind(inst):
        master = masters[design["components"][inst]["master"]]
        return "block" if master["class"] == "BLOCK" else kinds.get(design["components"][inst]["master"])

    def outputs(inst):
        master = masters[design["components"][inst]["master"]]
        return [netlist.pin_net[(inst, pin)] for pin, info in master["pins"].items()
                if info["direction"] == "OUTPUT" and (inst, pin) in netlist.pin_net]

    def cone(register):
        """Registers that reach a register's data input through logic."""
        found, seen = set(), set()
        nets = [netlist.pin_net.get((register, "D"))]
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            source = netlist.net_driver.get(net)
            if source is None or source[0] != "inst":
                continue
            driver = source[1]
            if kind(driver) in SEQUENTIAL:
                found.add(driver)
            elif kind(driver) != "block":
                nets += [netlist.pin_net.get((driver, pin)) for pin in netlist.signal_inputs(driver)]
        return found

    def reaches_only(register, allowed):
        """Whether the register's data reach no register, port or macro but the allowed ones."""
        seen = set()
        nets = outputs(register)
        while nets:
            net = nets.pop()
            if net in seen:
                continue
            seen.add(net)
            if any(inst == "PIN" for inst, _ in design["nets"].get(net, [])):
                return False
            for inst, pin in netlist.net_loads[net]:
                if inst == register or pin in SCAN_PINS or masters[design["components"][inst]["master"]]["physical"]:
                    continue
                if kind(inst) in SEQUENTIAL or kind(inst) == "block":
                    if inst not in allowed:
                        return False
                    continue
                nets += outputs(inst)
        return True

    def centre(inst):
        component = design["components"][inst]
        if component["x"] is None:
            return None
        box, _ = placed_box(component, masters[component["master"]])
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def driven_logic(register):
        """Cells that the register drives, looking through buffers and inverters."""
        found, nets = set(), outputs(register)
        for _ in range(4):
            following = []
            for net in nets:
                for inst, pin in netlist.net_loads[net]:
                    if inst == register or pin in SCAN_PINS:
                        continue
                    if re.match(r"sg13g2_(buf|inv)_", design["components"][inst]["master"]):
                        following += outputs(inst)
                    else:
                        found.add(inst)
            nets = following
        return found

    def check_select_place(select):
        nonlocal checked
        checked += 1
        logic = [centre(inst) for inst in driven_logic(select)]
        place = centre(select)
        if place is None or not logic or None in logic:
            report.fail("select registers", f"select register {select} or the logic it drives is not placed")
            return
        mean_x = sum(x for x, _ in logic) / len(logic)
        mean_y = sum(y for _, y in logic) / len(logic)
        distance = abs(place[0] - mean_x) + abs(place[1] - mean_y)
        select_distances.append(distance)
        if distance > SELECT_REACH:
            report.fail("select registers", f"select register {select} lies {distance:.1f} um from the mean place "
                                            f"of the {len(logic)} cells it drives, the limit is {SELECT_REACH:.0f} um")

    select_distances = []

    # Quarter of each port, from the floorplan's stretches of the south edge
    quarter_of = {}
    for quarter in plan["quarters"]:
        for region in plan["pin_regions"]:
            start, end = region["span"]
            if region["edge"] == "bottom" and quarter["box"][0] <= start and end <= quarter["box"][2]:
                quarter_of.update((port, quarter) for port in region["ports"] if port.startswith("map_"))
    if not quarter_of:
        die("the floorplan places no map_ ports under a quarter")

    lanes = defaultdict(list)
    for port in quarter_of:
        lanes[output_lane(port)].append(port)

    checked = 0
    for lane, ports in sorted(lanes.items(), key=lambda item: str(item[0])):
        quarters = {quarter_of[port]["quarter"] for port in ports}
        if len(quarters) != 1:
            report.fail("output stages", f"the pins of lane {lane} are planned under quarters {sorted(quarters)}")
            continue
        quarter = quarter_of[ports[0]]
        if "band" not in quarter:
            die(f"the floorplan gives quarter {quarter['quarter']} no south band")
        band = quarter["band"]

        # Port registers, with the buffers between them and their pins
        stage = {}
        buffers = {}
        registers = set()
        for port in sorted(ports):
            if port not in design["pins"]:
                report.fail("output stages", f"port {port} of lane {lane} is missing from the layout")
                continue
            net = design["pins"][port]["net"]
            register = None
            for _ in range(PORT_CHAIN_CELLS + 1):
                source = netlist.net_driver.get(net)
                if source is None or source[0] != "inst":
                    break
                inst = source[1]
                cell = design["components"][inst]["master"]
                if kind(inst) in ("flop", "scan_flop"):
                    register = inst
                    break
                if not re.match(r"sg13g2_(buf|inv|dlygate)", cell):
                    break
                # Delay cells of hold repair come after the tree and may stand off
                if not cell.startswith("sg13g2_dlygate"):
                    buffers[inst] = port
                inputs = netlist.signal_inputs(inst)
                net = netlist.pin_net.get((inst, inputs[0])) if len(inputs) == 1 else None
            if register is None:
                report.fail("output stages", f"{port} of lane {lane} is not driven by a register")
                continue
            registers.add(register)
            stage[register] = f"port register of {port}"

        # Select registers: those in the port registers' cones whose data reach nothing else
        if lane != "control" and registers:
            candidates = set().union(*(cone(register) for register in registers)) - registers
            selects = sorted(c for c in candidates if reaches_only(c, registers))
            if len(selects) < SELECT_BITS:
                report.fail("output stages", f"lane {lane} has {len(selects)} select registers, "
                                             f"expected {SELECT_BITS} or more")
            for select in selects:
                check_select_place(select)

        allowed = [band[0] - OUTPUT_STAGE_TOLERANCE, band[1] - OUTPUT_STAGE_TOLERANCE,
                   band[2] + OUTPUT_STAGE_TOLERANCE, band[3] + OUTPUT_STAGE_TOLERANCE]
        for inst, role in sorted(stage.items()):
            component = design["components"][inst]
            checked += 1
            if component["x"] is None:
                report.fail("output stages", f"{role} {inst} of lane {lane} is not placed")
                continue
            box, _ = placed_box(component, masters[component["master"]])
            if not contains(allowed, box, 0.0):
                report.fail("output stages", f"{role} {inst} of lane {lane} at ({box[0]:.1f}, {box[1]:.1f}) lies "
                                             f"outside the south band of quarter {quarter['quarter']}, "
                                             f"{band[0]:.1f} to {band[2]:.1f} by {band[1]:.1f} to {band[3]:.1f} um")
        for inst, port in sorted(buffers.items()):
            component = design["components"][inst]
            checked += 1
            if component["x"] is None or not design["pins"][port]["places"]:
                report.fail("output stages", f"buffer {inst} of {port} or its pin is not placed")
                continue
            box, _ = placed_box(component, masters[component["master"]])
            pin_x, pin_y = design["pins"][port]["places"][0]
            distance = abs((box[0] + box[2]) / 2 - pin_x) + abs((box[1] + box[3]) / 2 - pin_y)
            if distance > PORT_BUFFER_REACH:
                report.fail("output stages", f"buffer {inst} lies {distance:.1f} um from the pin of {port}, "
                                             f"the limit is {PORT_BUFFER_REACH:.0f} um")
    report.note(f"{checked} cells of {len(lanes)} mapper output stages: port registers within "
                f"{OUTPUT_STAGE_TOLERANCE} um of their quarters' south bands, port buffers within "
                f"{PORT_BUFFER_REACH:.0f} um of their pins")
    if select_distances:
        report.note(f"{len(select_distances)} select registers {min(select_distances):.1f} to "
                    f"{max(select_distances):.1f} um from the logic they drive")


def check_output_drivers(design, masters, netlist, report):
    distances = []
    for port, pin in sorted(design["pins"].items()):
        if pin["direction"] != "OUTPUT" or pin["use"] in ("POWER", "GROUND"):
            continue
        source = netlist.net_driver.get(pin["net"])
        if source is None or source[0] != "inst":
            report.fail("output drivers", f"{port} has no driving cell")
            continue
        inst = source[1]
        component = design["components"][inst]
        master = masters[component["master"]]
        outputs = [name for i, name in design["nets"][pin["net"]]
                   if i == inst and master["pins"].get(name, {}).get("direction") == "OUTPUT"]
        rects = master["pins"][outputs[0]]["rects"] if outputs else []
        if component["x"] is None or not pin["centres"] or not rects:
            report.fail("output drivers", f"{port} or its driver {inst} is not placed")
            continue
        _, place = placed_box(component, master)
        driver_x, driver_y = place((min(r[1] for r in rects) + max(r[3] for r in rects)) / 2,
                                   (min(r[2] for r in rects) + max(r[4] for r in rects)) / 2)
        pin_x, pin_y = pin["centres"][0]
        distance = abs(driver_x - pin_x) + abs(driver_y - pin_y)
        distances.append(distance)
        if distance > OUTPUT_DRIVER_REACH:
            report.fail("output drivers", f"{port} is driven by {inst} ({component['master']}) {distance:.1f} um "
                                          f"from its pin, the limit is {OUTPUT_DRIVER_REACH:.0f} um")
    if distances:
        report.note(f"{len(distances)} output ports driven from {min(distances):.1f} to {max(distances):.1f} um "
                    f"from their pins")


def check_scan(design, masters, kinds, netlist, scan_plan, report):
    scan_masters = set(scan_plan["equivalents"].values())
    flops = {}
    idle = 0
    for name, component in design["components"].items():
        kind = kinds.get(component["master"])
        master = masters[component["master"]]
        if kind is None and master["class"] != "BLOCK" and not master["physical"]:
            die(f"no Liberty cell {component['master']} ({name})")
        if kind in ("flop", "scan_flop"):
            if netlist.idle_spare(name):
                idle += 1
                continue
            root = netlist.clock_root(name)
            if root is None:
                report.fail("scan", f"cannot trace the clock of {name} to a port")
            flops[name] = {"master": component["master"], "clock": root, "scan": kind == "scan_flop"}

    def first_stage(name):
        if scan_plan["first_stage"].search(name):
            return True
        source = netlist.source(netlist.pin_net.get((name, "D")))
        if source and source[0] == "inst" and source[1] in flops:
            return flops[source[1]]["clock"] != flops[name]["clock"]
        return False

    first_stages = {name for name in flops if first_stage(name)}
    if not first_stages:
        report.fail("scan", "no synchronizer first stage found, so the pattern or the trace has gone wrong")
    for name, flop in flops.items():
        if name in first_stages:
            if flop["scan"]:
                report.fail("scan", f"synchronizer first stage {name} is a scan flop")
        elif not flop["scan"]:
            report.fail("scan", f"{name} ({flop['master']}) is not a scan flop")
        elif flop["master"] not in scan_masters:
            report.fail("scan", f"{name} is a scan flop of an unplanned kind ({flop['master']})")

    enable = [n for n, f in flops.items() if f["scan"]
              and netlist.source(netlist.pin_net.get((n, "SCE"))) != ("port", "scan_en")]
    for name in enable:
        report.fail("scan", f"SCE of {name} does not come from scan_en")

    # Chains, once stitched: each SCD takes the previous flop's Q, or a scan_in port
    scan_flops = [n for n, f in flops.items() if f["scan"]]
    previous = {n: netlist.source(netlist.pin_net.get((n, "SCD"))) for n in scan_flops}
    self_tied = [n for n in scan_flops if previous[n] == ("inst", n)]
    report.note(f"{len(scan_flops)} scan flops, {len(first_stages)} synchronizer first stages kept plain, "
                f"{idle} idle spare flops left out")
    if len(self_tied) == len(scan_flops):
        report.note("chains not stitched yet, every SCD is tied to its own Q")
        return
    for name in self_tied:
        report.fail("scan chains", f"{name} is left out of the stitched chains")
    chains = trace_chains(design, netlist, flops, previous, report)
    in_chain = set()
    lengths = []
    for port, chain in sorted(chains.items()):
        clocks = {flops[n]["clock"] for n in chain}
        if len(clocks) > 1:
            report.fail("scan chains", f"chain from {port} mixes {', '.join(sorted(clocks))}")
        if chain and chain[-1] in first_stages:
            report.fail("scan chains", f"chain from {port} ends on synchronizer first stage {chain[-1]}")
        in_chain.update(chain)
        clock = clocks.pop() if len(clocks) == 1 else "mixed"
        lengths.append((len(chain), port, clock))
        report.note(f"chain from {port}: {len(chain)} flops on {clock}")
    expected = sum(scan_plan["chains"].values())
    if len(chains) != expected:
        report.fail("scan chains", f"{len(chains)} chains, {expected} planned")
    per_clock = defaultdict(int)
    for _, _, clock in lengths:
        per_clock[clock] += 1
    for clock, count in scan_plan["chains"].items():
        if per_clock.get(clock, 0) != count:
            report.fail("scan chains", f"{per_clock.get(clock, 0)} chains on {clock}, {count} planned")
    # Chains of one clock are held to the balance, and the longest chain to the
    # mean of all. The line domain's one chain is shorter, since no chain mixes domains.
    by_clock = defaultdict(list)
    for length, _, clock in lengths:
        by_clock[clock].append(length)
    for clock, counts in sorted(by_clock.items()):
        if max(counts) > (1 + CHAIN_BALANCE) * min(counts):
            report.fail("scan chains", f"{clock} chains of {min(counts)} to {max(counts)} flops are not balanced "
                                       f"within {100 * CHAIN_BALANCE:.0f}%")
    if lengths:
        longest = max(lengths)[0]
        mean = sum(length for length, _, _ in lengths) / len(lengths)
        if longest > (1 + CHAIN_BALANCE) * mean:
            report.fail("scan chains", f"the longest chain of {longest} flops is more than "
                                       f"{100 * CHAIN_BALANCE:.0f}% over the mean of {mean:.1f}")
    for name in scan_flops:
        if name not in in_chain and name not in self_tied:
            report.fail("scan chains", f"scan flop {name} is on no chain")


# SPARES
def read_spare_mix():
    if not SPARE_MIX.is_file():
        die(f"no {SPARE_MIX}")
    mix = Counter()
    for line in SPARE_MIX.read_text().splitlines():
        if not line.strip() or line.lstrip().startswith("#"):
            continue
        fields = line.split("\t")
        mix[fields[0]] = int(fields[1])
    return mix


def spare_islands(design, report):
    islands = defaultdict(list)
    for name in design["components"]:
        if not name.startswith(SPARE_PREFIX):
            continue
        match = SPARE_ISLAND.match(name)
        if not match:
            report.fail("spare names", f"{name} carries no island number")
            continue
        islands[int(match.group(1))].append(name)
    return islands


def island_centres(design, masters, islands):
    components = design["components"]
    centres = {}
    for island, names in sorted(islands.items()):
        boxes = [placed_box(components[n], masters[components[n]["master"]])[0] for n in names
                 if components[n]["x"] is not None]
        if boxes:
            centres[island] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                               (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
    return centres


def check_spare_clock(design, masters, kinds, netlist, report):
    components = design["components"]

    def centre(inst):
        box = placed_box(components[inst], masters[components[inst]["master"]])[0]
        return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2

    def ungated_root(net):
        for _ in range(64):
            driver = netlist.net_driver.get(net)
            if driver is None:
                return None
            kind, name = driver
            if kind == "port":
                return name
            inputs = netlist.signal_inputs(name)
            if len(inputs) != 1 or "GCLK" in masters[components[name]["master"]]["pins"]:
                return None
            net = netlist.pin_net.get((name, inputs[0]))
        return None

    # LEAVES WITH ROOM
    leaves = []
    for net, (kind, driver) in netlist.net_driver.items():
        loads = netlist.net_loads[net]
        if kind != "inst" or not loads or len(loads) >= CLOCK_FANOUT:
            continue
        if not all(kinds.get(components[inst]["master"]) in ("flop", "scan_flop") and pin == "CLK"
                   for inst, pin in loads):
            continue
        if ungated_root(net) != SPARE_CLOCK_PORT:
            continue
        leaves.append((net, [centre(driver)] + [centre(inst) for inst, _ in loads]))

    islands = spare_islands(design, report)
    centres = island_centres(design, masters, islands)
    farthest = 0.0
    for island, (x, y) in sorted(centres.items()):
        distance = min((abs(px - x) + abs(py - y) for _, points in leaves for px, py in points), default=None)
        if distance is None or distance > SPARE_CLOCK_REACH + 1e-3:
            shown = "none" if distance is None else f"the nearest at {distance:.0f} um"
            report.fail("spare clock", f"island {island} has no ungated flop-only {SPARE_CLOCK_PORT} leaf with a "
                                       f"free load within {SPARE_CLOCK_REACH:.0f} um ({shown})")
        else:
            farthest = max(farthest, distance)
    report.note(f"{len(leaves)} ungated flop-only {SPARE_CLOCK_PORT} leaves with a free load; every island within "
                f"{farthest:.0f} um of one where it has one")


def check_spares(design, masters, netlist, plan, report, placed_design=None):
    mix = read_spare_mix()
    components = design["components"]
    islands = spare_islands(design, report)
    spares = [name for names in islands.values() for name in names]
    if not spares:
        report.fail("spare count", "the layout has no spare cells")
        return

    for name in spares:
        if components[name]["status"] != "FIXED":
            report.fail("spares fixed", f"{name} is {components[name]['status']}")

    for island, names in sorted(islands.items()):
        logic = Counter(components[name]["master"] for name in names if not TIE.match(components[name]["master"]))
        if logic != mix:
            missing = ", ".join(f"{count} {cell}" for cell, count in (mix - logic).items())
            extra = ", ".join(f"{count} {cell}" for cell, count in (logic - mix).items())
            report.fail("spare mix", f"island {island} lacks [{missing}] and has more [{extra}]")
        if not any(TIE.match(components[name]["master"]) for name in names):
            report.fail("spare mix", f"island {island} has no tie cell")

    for net, (kind, driver) in netlist.net_driver.items():
        if kind == "inst" and TIE.match(components[driver]["master"]) and len(netlist.net_loads[net]) > TIE_FANOUT:
            report.fail("tie fanout", f"{driver} drives {len(netlist.net_loads[net])} inputs on {net}, "
                                      f"more than {TIE_FANOUT}")

    idle = [name for name in spares if netlist.idle_spare(name)]
    for name in idle:
        master = masters[components[name]["master"]]
        if TIE.match(components[name]["master"]):
            continue
        for pin, info in master["pins"].items():
            net = netlist.pin_net.get((name, pin))
            if info["direction"] == "OUTPUT" and net and netlist.net_loads[net]:
                report.fail("spare outputs", f"idle spare {name} drives {net}")

    # REACH
    centres = list(island_centres(design, masters, islands).values())

    def nearest(x, y):
        return min(abs(x - cx) + abs(y - cy) for cx, cy in centres)

    core = plan["core"]
    macros = [macro["box"] for macro in plan["macros"]]
    farthest = 0.0
    open_points = []
    y = core[1] + SPARE_RASTER / 2
    while y < core[3]:
        x = core[0] + SPARE_RASTER / 2
        while x < core[2]:
            if not any(box[0] <= x <= box[2] and box[1] <= y <= box[3] for box in macros):
                distance = nearest(x, y)
                farthest = max(farthest, distance)
                if distance > SPARE_REACH + 1e-3:
                    open_points.append((x, y, distance))
            x += SPARE_RASTER
        y += SPARE_RASTER
    for x, y, distance in open_points:
        report.fail("spare reach", f"({x:.0f}, {y:.0f}) is {distance:.0f} um from the nearest island")

    port_farthest = 0.0
    registers = set()
    for port, info in design["pins"].items():
        if not port.startswith("map_"):
            continue
        source = netlist.source(info["net"])
        if source is None or source[0] != "inst":
            report.fail("spare reach", f"no register found behind {port}")
            continue
        registers.add(source[1])
    for register in sorted(registers):
        box = placed_box(components[register], masters[components[register]["master"]])[0]
        distance = nearest((box[0] + box[2]) / 2, (box[1] + box[3]) / 2)
        port_farthest = max(port_farthest, distance)
        if distance > SPARE_PORT_REACH + 1e-3:
            report.fail("spare reach", f"mapper port register {register} is {distance:.0f} um from the nearest "
                                       f"island, more than {SPARE_PORT_REACH:.0f}")

    if placed_design is not None:
        placed = {name for name in placed_design["components"] if name.startswith(SPARE_PREFIX)}
        for name in sorted(placed - set(spares)):
            report.fail("spare count", f"{name} of the placed layout is missing")
        for name in sorted(set(spares) - placed):
            report.fail("spare count", f"{name} was not in the placed layout")
        for name in sorted(placed & set(spares)):
            before = placed_design["components"][name]
            after = components[name]
            if (before["x"], before["y"], before["master"]) != (after["x"], after["y"], after["master"]):
                report.fail("spare count", f"{name} moved or changed after placement")

    report.note(f"{len(islands)} spare islands, {len(spares)} spare cells of which {len(idle)} idle; "
                f"farthest point {farthest:.0f} um, farthest mapper port register ({len(registers)}) "
                f"{port_farthest:.0f} um from an island")


def trace_chains(design, netlist, flops, previous, report):
    following = defaultdict(list)
    for name, source in previous.items():
        if source and source[1] != name:
            following[source].append(name)
    chains = {}
    for port in sorted(p for p in design["pins"] if re.match(r"scan_in\[\d+\]$", p)):
        chain = []
        seen = set()
        step = ("port", port)
        while following.get(step):
            if len(following[step]) > 1:
                report.fail("scan chains", f"chain from {port} forks after {len(chain)} flops")
            flop = following[step][0]
            if flop in seen:
                report.fail("scan chains", f"chain from {port} loops at {flop}")
                break
            seen.add(flop)
            chain.append(flop)
            step = ("inst", flop)
        end = port.replace("scan_in", "scan_out")
        if end not in design["pins"]:
            report.fail("scan chains", f"no port {end} for the chain from {port}")
        elif chain and netlist.source(design["pins"][end]["net"]) != ("inst", chain[-1]):
            report.fail("scan chains", f"chain from {port} does not end at {end}")
        chains[port] = chain
    return chains


def main():
    parser = argparse.ArgumentParser(description="Holds a placed layout and the flow settings to the floorplan.")
    parser.add_argument("--def", dest="def_file", required=True, help="DEF of the placed design")
    parser.add_argument("--settings", action="append", default=[],
                        help="the flow's variables as export NAME=\"value\" lines (vars.sh of the flow)")
    parser.add_argument("--set", action="append", default=[], metavar="NAME=VALUE")
    parser.add_argument("--tolerance", type=float, default=UTILIZATION_TOLERANCE,
                        help="allowed distance of the utilization from its target")
    parser.add_argument("--final", metavar="PLACED_DEF",
                        help="check only the spares of a finished layout, against those of the placed DEF")
    parser.add_argument("--spare-clock", action="store_true",
                        help="with --final, also the clock leaves that the spare flops can take")
    args = parser.parse_args()

    report = Report()
    settings = Settings(args.settings, args.set)
    check_settings(settings, report)
    plan_path = settings.get("FLOORPLAN_JSON")
    if not plan_path or not Path(plan_path).is_file():
        die(f"no floorplan targets (FLOORPLAN_JSON is {plan_path!r})")
    plan = json.loads(Path(plan_path).read_text())

    lefs = [settings.get("TECH_LEF"), settings.get("SC_LEF")] + settings.get("ADDITIONAL_LEFS", "").split()
    if not all(lefs[:2]):
        die("TECH_LEF and SC_LEF must be set")
    layers, masters = read_lef(lefs)
    libs = settings.get("LIB_FILES", "").split()
    if not libs:
        die("LIB_FILES must be set")
    kinds = read_liberty(libs)
    design = read_def(args.def_file)
    for name, component in design["components"].items():
        if component["master"] not in masters:
            die(f"no LEF for {component['master']} ({name})")

    if args.final:
        netlist = Netlist(design, masters)
        check_spares(design, masters, netlist, plan, report, read_def(args.final))
        if args.spare_clock:
            check_spare_clock(design, masters, kinds, netlist, report)
        sys.exit(report.finish())

    check_layers(design, layers, report)
    check_names(design, report)
    check_port_net_names(design, report)
    placed = check_macros(design, masters, plan, report)
    check_keepouts(design, masters, placed, plan, report)
    check_utilization(design, masters, plan, report, args.tolerance)
    check_pins(design, plan, report)
    netlist = Netlist(design, masters)
    check_read_registers(design, masters, kinds, netlist, report)
    check_output_stages(design, masters, kinds, netlist, plan, report)
    check_output_drivers(design, masters, netlist, report)
    check_scan(design, masters, kinds, netlist, read_scan_plan(), report)
    check_spares(design, masters, netlist, plan, report)
    sys.exit(report.finish())


if __name__ == "__main__":
    main()
