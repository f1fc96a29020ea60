#!/usr/bin/env python3
import argparse
import json
import re
import sys
from collections import defaultdict, deque

CHECK = "reset_crossings"

GATES = {"$_BUF_", "$_NOT_", "$_AND_", "$_NAND_", "$_OR_", "$_NOR_", "$_XOR_", "$_XNOR_", "$_ANDNOT_",
         "$_ORNOT_", "$_MUX_", "$_NMUX_", "$_AOI3_", "$_OAI3_", "$_AOI4_", "$_OAI4_", "$_MUX4_", "$_MUX8_",
         "$_MUX16_"}
STORAGE = re.compile(r"^\$_(DFF|DFFE|SDFF|SDFFE|SDFFCE|DFFSR|DFFSRE|ALDFF|ALDFFE|DLATCH|DLATCHSR)_[PN01]+_$")
CLOCK_GATE = {"sg13g2_slgcp_1": ("CLK", "GCLK")}
MADE_UP = re.compile(r"^_\d+_$")


def arguments():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--allow", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--clock", default="sys_clk")
    parser.add_argument("--reset", default="line_rst_n")
    parser.add_argument("--macros", nargs="*", default=[])
    return parser.parse_args()


def natural(text):
    return [int(part) if part.isdigit() else part for part in re.split(r"(\d+)", text)]


def finish(errors, violations=0):
    for error in errors:
        print(f"ERROR {error}")
    reasons = [f"{violations} reset-domain crossings"] if violations else []
    reasons += errors[:1] + ([f"and {len(errors) - 1} more"] if len(errors) > 1 else [])
    print(f"CHECK {CHECK} FAIL: {', '.join(reasons)}" if reasons else f"CHECK {CHECK} PASS")
    sys.exit(1 if reasons else 0)


# NETLIST
def load(args):
    try:
        with open(args.netlist) as handle:
            return json.load(handle)["modules"][args.top]
    except (OSError, ValueError, KeyError) as problem:
        finish([f"cannot read the netlist of {args.top}: {problem}"])


# Synthesis names the output net of each register after it, and made-up names
# (_123_) count as none.
def bit_names(module):
    candidates = defaultdict(list)
    for wire, net in module["netnames"].items():
        if MADE_UP.match(wire):
            continue
        width = len(net["bits"])
        for position, bit in enumerate(net["bits"]):
            index = net.get("offset", 0) + (width - 1 - position if net.get("upto") else position)
            label = f"{wire}[{index}]" if width > 1 else wire
            candidates[bit].append((wire.count("."), label))
    return {bit: min(labels)[1] for bit, labels in candidates.items()}


# CELL ROLES
# Each cell becomes a record of its clock pin, its asynchronous pins, the pins
# sampled at the clock, and the arcs from input to output that need no edge.
def role(cell, macros):
    kind = cell["type"]
    pins = cell["connections"]
    directions = cell.get("port_directions", {})
    if not directions and not kind.startswith("$"):
        return None
    inputs = [pin for pin in pins if directions.get(pin) == "input"]
    outputs = [pin for pin in pins if directions.get(pin) == "output"]
    if kind in GATES:
        return {"kind": "gate", "inputs": inputs, "outputs": outputs}
    match = STORAGE.match(kind)
    if match:
        family = match.group(1)
        latch = family.startswith("DLATCH")
        clock = "E" if latch else "C"
        if family.startswith("SDFF"):
            asynchronous = []
        elif family.startswith("ALDFF"):
            asynchronous = ["L", "AD"]
        else:
            asynchronous = [pin for pin in ("R", "S") if pin in pins]
        sampled = [pin for pin in inputs if pin != clock and pin not in asynchronous]
        # An open latch passes its data straight through
        through = asynchronous + (["D"] if latch else [])
        return {"kind": "latch" if latch else "flop", "clocks": {clock: sampled}, "asynchronous": asynchronous,
                "through": through, "outputs": ["Q"]}
    if kind in CLOCK_GATE:
        clock, _ = CLOCK_GATE[kind]
        return {"kind": "clock gate", "clocks": {clock: [pin for pin in inputs if pin != clock]},
                "asynchronous": [], "through": [], "outputs": outputs}
    if kind in macros:
        clocks = {}
        for pin in inputs:
            if pin.endswith("_CLK") and "BIST" not in pin:
                side = pin[:-len("CLK")]
                clocks[pin] = [other for other in inputs if other.startswith(side) and other != pin]
        if sorted(sum(clocks.values(), []) + list(clocks)) == sorted(inputs):
            return {"kind": "memory", "clocks": clocks, "asynchronous": [], "through": [], "outputs": outputs}
    return None


def main():
    args = arguments()
    module = load(args)
    names = bit_names(module)
    cells = module["cells"]
    errors = []

    # CONNECTIVITY
    ports = module["ports"]
    port_bits = {bit: name for name, port in ports.items() if port["direction"] == "input" for bit in port["bits"]}
    roles, driver, readers = {}, {}, defaultdict(list)
    for name, cell in cells.items():
        roles[name] = role(cell, set(args.macros))
        if roles[name] is None:
            errors.append(f"cell {name} of type {cell['type']} is unknown to the analysis")
            continue
        for pin, bits in cell["connections"].items():
            for bit in bits:
                if pin in roles[name]["outputs"]:
                    driver[bit] = (name, pin)
                else:
                    readers[bit].append((name, pin))
    for port in (args.clock, args.reset):
        if port not in ports or ports[port]["direction"] != "input":
            errors.append(f"no input port {port} on {args.top}")
    if errors:
        finish(errors)

    # LINE-ASYNCHRONOUS NETS
    # Each such net keeps the nearest register or port it comes from.
    source = {}
    queue = deque()
    for bit in ports[args.reset]["bits"]:
        source[bit] = args.reset
        queue.append(bit)
    while queue:
        bit = queue.popleft()
        for name, pin in readers[bit]:
            record = roles[name]
            if record["kind"] == "gate":
                origin = source[bit]
            elif pin in record.get("through", []):
                output = cells[name]["connections"]["Q"][0]
                origin = source[bit] if pin == "D" else names.get(output, name)
            else:
                continue
            for output in record["outputs"]:
                for out_bit in cells[name]["connections"][output]:
                    if out_bit not in source:
                        source[out_bit] = origin
                        queue.append(out_bit)

    # CLOCK DOMAINS
    # Clock pins are followed back through buffers, inverters and clock gates.
    def domain(bit):
        for _ in range(100):
            if bit in port_bits:
                return port_bits[bit]
            if isinstance(bit, str):
                return "constant"
            name, pin = driver.get(bit, (None, None))
            if name is None:
                return None
            kind = cells[name]["type"]
            if kind in ("$_BUF_", "$_NOT_"):
                bit = cells[name]["connections"]["A"][0]
            elif kind in CLOCK_GATE and pin == CLOCK_GATE[kind][1]:
                bit = cells[name]["connections"][CLOCK_GATE[kind][0]][0]
            else:
                return None
        return None

    # SYSTEM CLOCK ELEMENTS
    examined, cleared, findings = [], [], []
    kinds = defaultdict(int)
    for name, cell in cells.items():
        record = roles[name]
        if record["kind"] == "gate":
            continue
        connections = cell["connections"]
        for clock, sampled in record["clocks"].items():
            clock_domain = domain(connections[clock][0])
            if clock_domain is None:
                errors.append(f"clock pin {clock} of {name} ({cell['type']}) does not trace back to a port")
                continue
            if clock_domain != args.clock:
                continue
            if record["kind"] in ("flop", "latch"):
                element = names.get(connections["Q"][0], name)
            else:
                element = name
                if record["kind"] == "memory":
                    element += f" port {clock[:-len('_CLK')]}"
            examined.append(element)
            kinds[record["kind"]] += 1
            if any(bit in source for pin in record["asynchronous"] for bit in connections[pin]):
                cleared.append(element)
                continue
            for pin in sampled:
                hits = [bit for bit in connections[pin] if bit in source]
                if hits:
                    findings.append((element, pin, source[hits[0]], connections[pin][0], name))

    # OUTPUT PORTS
    # Logic outside the block takes the outputs on sys_clk and is not cleared by a line reset.
    def launched_by(bit):
        seen, stack, clocks = set(), [bit], set()
        while stack:
            bit = stack.pop()
            if bit in seen or isinstance(bit, str):
                continue
            seen.add(bit)
            name, pin = driver.get(bit, (None, None))
            if bit in port_bits or name is None:
                continue
            connections = cells[name]["connections"]
            if roles[name]["kind"] == "gate":
                stack += [bit for pin in roles[name]["inputs"] for bit in connections[pin]]
            else:
                clocks.update(domain(connections[clock][0]) for clock in roles[name]["clocks"])
        return clocks

    for port, record in ports.items():
        if record["direction"] != "output":
            continue
        for position, bit in enumerate(record["bits"]):
            if args.clock not in launched_by(bit):
                continue
            element = f"output {port}[{position}]" if len(record["bits"]) > 1 else f"output {port}"
            examined.append(element)
            kinds["output"] += 1
            if bit in source:
                findings.append((element, "", source[bit], bit, None))

    # ALLOW LIST
    # A listed first stage must take a register straight into its data pin and
    # feed nothing but the data pins of further flops.
    allowed_entries = []
    with open(args.allow) as handle:
        for line in handle:
            line = line.split("#", 1)[0].strip()
            if line:
                pattern, _, reason = line.partition(" ")
                if not reason.strip():
                    errors.append(f"allow-list entry {pattern} gives no reason")
                allowed_entries.append((pattern, re.compile(re.escape(pattern).replace(r"\*", ".*") + "$")))
    for pattern, expression in allowed_entries:
        if not any(expression.match(element) for element in examined):
            errors.append(f"allow-list entry {pattern} matches no {args.clock} element")
    violations, allowed = [], []
    for element, pin, origin, bit, name in findings:
        listed = any(expression.match(element) for _, expression in allowed_entries)
        feeder = driver.get(bit, (None, None))[0]
        direct = pin == "D" and feeder is not None and roles[feeder]["kind"] == "flop"
        if direct and roles[name]["kind"] == "flop":
            output = cells[name]["connections"]["Q"][0]
            direct = all(roles[other]["kind"] == "flop" and other_pin == "D" for other, other_pin in readers[output])
        if listed and direct:
            allowed.append((element, origin))
        else:
            violations.append((element, pin, origin, listed))

    # REPORT
    print(f"netlist: {len(cells)} cells, {len(source)} line-asynchronous nets")
    plural = {"flop": "flops", "latch": "latches", "clock gate": "clock gates", "memory": "memory ports",
              "output": "output bits"}
    print(f"{args.clock} elements examined: {len(examined)} ("
          + ", ".join(f"{count} {plural[kind]}" for kind, count in sorted(kinds.items())) + ")")
    print(f"cleared by {args.reset} together with their sources: {len(cleared)} "
          + (f"({', '.join(sorted(cleared))})" if len(cleared) <= 10 else "elements"))
    for element, origin in sorted(allowed, key=lambda item: natural(item[0])):
        print(f"allowed first stage {element} <- {origin}")
    for element, pin, origin, listed in sorted(violations, key=lambda item: natural(item[0] + " " + item[1])):
        note = " (listed, but not wired as a synchronizer stage)" if listed else ""
        print(f"VIOLATION {element}{' pin ' * bool(pin)}{pin} <- {origin}{note}")
    groups = defaultdict(lambda: [set(), set(), set()])
    for element, pin, origin, listed in violations:
        group = groups[re.sub(r"\[\d+\]", "[*]", element)]
        group[0].add(element)
        group[1].add(pin)
        group[2].add(re.sub(r"\[\d+\]$", "", origin))
    for name, (elements, pins, origins) in sorted(groups.items()):
        more = " and more" if len(origins) > 3 else ""
        pins = f", pins {' '.join(sorted(pins))}" if any(pins) else ""
        print(f"  {name}: {len(elements)} element(s){pins}, from {', '.join(sorted(origins)[:3])}{more}")
    print(f"summary: {len(violations)} violations on {len(set(v[0] for v in violations))} elements in {len(groups)} "
          f"groups, {len(allowed)} allowed first stages, {len(examined)} {args.clock} elements examined")
    if errors or violations:
        finish(errors, len(violations))
    stages = ", ".join(sorted((element for element, _ in allowed), key=natural)) or "none"
    print(f"PASS: {len(examined)} {args.clock} elements examined, no net that {args.reset} changes between edges "
          f"reaches them, allowed first stages: {stages}")
    finish([])


if __name__ == "__main__":
    main()
