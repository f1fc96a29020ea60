"""Finds the registers whose inputs a new netlist changes and writes the cells
that carry their cones into the released layout.

Both netlists come from the same synthesis, so registers, memories and ports
have the same names in both, while gates and their nets are numbered anew and
are often built another way. Every net is therefore simulated: registers,
memories, ports and undriven nets get the same random values in both
netlists, drawn from their names, and each gate computes its output from its
Liberty function over 8,192 patterns, a quarter of them biased towards 0 and
a quarter towards 1 so that wide decodes are exercised. A register input
whose signature differs, or which depends on a new register, is changed. The
new netlist's gates are copied from each changed input back to the first nets
that match an old net in signature and in the registers and ports they depend
on, and those are taken from the layout by their old driver. A false match
would show as a failed equivalence proof of the final netlist against the new
one, which the ECO stage and sign-off both run.
"""
import argparse
import hashlib
import pathlib
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "checks"))
import netlist  # noqa: E402

STATE_PREFIXES = ("sg13g2_dfrbp", "sg13g2_sdfrbp", "sg13g2_dlh", "sg13g2_dll", "sg13g2_sdl",
                  "sg13g2_slgcp", "sg13g2_lgcp", "RM_")
BUFFER_PREFIXES = ("sg13g2_buf_",)
CONSTANTS = {"sg13g2_tiehi": "1", "sg13g2_tielo": "0"}

# PATTERNS
PATTERN_BITS = 8192
MASK = (1 << PATTERN_BITS) - 1
QUARTER = PATTERN_BITS // 4


def leaf_value(name):
    """Random patterns for a leaf, the same for a name in both netlists."""
    stream = b""
    counter = 0
    while len(stream) < 5 * QUARTER // 8:
        stream += hashlib.sha256(f"{name}/{counter}".encode()).digest()
        counter += 1
    words = [int.from_bytes(stream[index * QUARTER // 8:(index + 1) * QUARTER // 8], "little") for index in range(5)]
    plain = words[0] | (words[1] << QUARTER)
    low = words[2] & words[3] & words[4]
    high = words[2] | words[3] | words[4]
    return plain | (low << (2 * QUARTER)) | (high << (3 * QUARTER))


def liberty_functions(paths):
    """{cell: {output pin: Python expression over input pins}} from Liberty."""
    functions = {}
    for path in paths:
        cell = pin = None
        for line in pathlib.Path(path).read_text(errors="replace").splitlines():
            text = line.strip()
            if text.startswith("cell ("):
                cell = text.split("(")[1].split(")")[0].strip().strip('"')
                functions.setdefault(cell, {})
            elif text.startswith("pin ("):
                pin = text.split("(")[1].split(")")[0].strip().strip('"')
            elif text.startswith("function :") and cell:
                expression = text.split('"')[1]
                expression = expression.replace("!", "~").replace("*", "&").replace("+", "|")
                functions[cell][pin] = expression
    return functions


def family(cell):
    """A cell's name without its drive strength."""
    head, _, tail = cell.rpartition("_")
    return head if tail.isdigit() else cell


class Design:
    def __init__(self, path, top, outputs, functions):
        self.module = netlist.read(path, top)
        self.outputs = outputs
        self.functions = functions
        self.driver = {}         # net: (instance, pin) or ("port", name)
        for name, (direction, _, _) in self.module.ports.items():
            if direction == "input":
                for bit in self.module.bits(name):
                    self.driver[bit] = ("port", bit)
        for inst in self.module.instances.values():
            for pin, nets in inst.pins.items():
                for net in nets:
                    if pin in outputs.get(inst.cell, ()):
                        self.driver[net] = (inst.name, pin)
        self.values = {}
        self.leaves = {}
        self.registers = set()

    def instance(self, name):
        return self.module.instances[name]

    def is_state(self, inst):
        return inst.cell.startswith(STATE_PREFIXES)

    def inputs(self, inst):
        """{pin: net}, with a bus pin's bits as PIN[index], most significant first."""
        found = {}
        for pin, nets in inst.pins.items():
            if pin in self.outputs.get(inst.cell, ()):
                continue
            if len(nets) == 1:
                found[pin] = nets[0]
            else:
                for index, net in enumerate(nets):
                    found[f"{pin}[{len(nets) - 1 - index}]"] = net
        return found

    def leaf(self, net):
        """The leaf name of a net that no gate drives, or None."""
        source = self.driver.get(net)
        if net.startswith("1'b"):
            return "const:" + net[-1]
        if source is None:
            return "undriven:" + net
        if source[0] == "port":
            return "port:" + source[1]
        inst = self.instance(source[0])
        if inst.cell in CONSTANTS:
            return "const:" + CONSTANTS[inst.cell]
        if self.is_state(inst):
            return f"state:{inst.name}/{source[1]}"
        return None

    def value(self, net):
        """A net's signature, computed without recursion."""
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            leaf = self.leaf(current)
            if leaf is not None:
                self.leaves[current] = leaf
                if leaf == "const:0":
                    self.values[current] = 0
                elif leaf == "const:1":
                    self.values[current] = MASK
                else:
                    self.values[current] = leaf_value(leaf)
                stack.pop()
                continue
            inst_name, pin = self.driver[current]
            inst = self.instance(inst_name)
            inputs = self.inputs(inst)
            pending = [input_net for input_net in inputs.values() if input_net not in self.values]
            if pending:
                stack.extend(pending)
                continue
            function = self.functions[inst.cell][pin]
            variables = {name: self.values[input_net] for name, input_net in inputs.items()}
            self.values[current] = eval(function, {}, variables) & MASK
            stack.pop()
        return self.values[net]

    def support(self, net):
        """The leaves that a net depends on."""
        found = set()
        seen = set()
        stack = [net]
        while stack:
            current = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            leaf = self.leaf(current)
            if leaf is not None:
                found.add(leaf)
                continue
            stack.extend(self.inputs(self.instance(self.driver[current][0])).values())
        return frozenset(found)


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("--old", required=True, help="the released synthesized netlist")
    parser.add_argument("--new", required=True, help="the synthesized netlist of the patched sources")
    parser.add_argument("--models", nargs="+", required=True, help="Verilog models of the cells")
    parser.add_argument("--liberty", nargs="+", required=True, help="Liberty of the cells")
    parser.add_argument("--layout", required=True, help="the release layout's netlist, whose cells the edits name")
    parser.add_argument("--top", required=True)
    parser.add_argument("--tcl", required=True, type=pathlib.Path, help="the edit list for the layout")
    parser.add_argument("--report", required=True, type=pathlib.Path)
    args = parser.parse_args()

    outputs = netlist.cell_outputs(args.models)
    functions = liberty_functions(args.liberty)
    old = Design(args.old, args.top, outputs, functions)
    new = Design(args.new, args.top, outputs, functions)

    # Old nets by signature, driven by a port or by a cell that the layout
    # still has. Repair may have removed a buffer of the synthesized netlist,
    # so gates come before buffers.
    layout_cells = set()
    for line in pathlib.Path(args.layout).read_text(errors="replace").splitlines():
        words = line.split()
        if len(words) >= 2 and words[0].startswith(("sg13g2_", "RM_")):
            layout_cells.add(words[1].lstrip("\\"))
    old_by_value = {}
    for net, source in old.driver.items():
        if source[0] == "port" or source[0] in layout_cells:
            old_by_value.setdefault(old.value(net), []).append(net)
    for nets in old_by_value.values():
        nets.sort(key=lambda net: old.driver[net][0] != "port" and
                  old.instance(old.driver[net][0]).cell.startswith(BUFFER_PREFIXES))

    # NEW REGISTERS AND WHAT DEPENDS ON THEM
    new_registers = [inst.name for inst in new.module.instances.values()
                     if new.is_state(inst) and inst.name not in old.module.instances]
    removed_registers = sorted(name for name, inst in old.module.instances.items()
                               if old.is_state(inst) and name not in new.module.instances)
    if removed_registers:
        raise SystemExit(f"cone_patch: registers removed by the new netlist: {removed_registers}")
    loads = {}
    for inst in new.module.instances.values():
        if not new.is_state(inst):
            for net in new.inputs(inst).values():
                loads.setdefault(net, []).append(inst)
    dependent = set()
    stack = [net for name in new_registers for pin, nets in new.instance(name).pins.items()
             if pin in outputs.get(new.instance(name).cell, ()) for net in nets]
    while stack:
        net = stack.pop()
        if net in dependent:
            continue
        dependent.add(net)
        for inst in loads.get(net, ()):
            for pin, nets in inst.pins.items():
                if pin in outputs.get(inst.cell, ()):
                    stack.extend(nets)

    # CHANGED REGISTER INPUTS
    changed = []
    for inst in new.module.instances.values():
        if not new.is_state(inst) or inst.name in new_registers:
            continue
        before = old.instance(inst.name)
        if family(before.cell) != family(inst.cell):
            raise SystemExit(f"cone_patch: register {inst.name} is {before.cell} in the old netlist, {inst.cell} now")
        old_inputs = old.inputs(before)
        for pin, net in sorted(new.inputs(inst).items()):
            if pin not in old_inputs:
                raise SystemExit(f"cone_patch: {inst.name}/{pin} is not connected in the old netlist")
            if net in dependent or old.value(old_inputs[pin]) != new.value(net):
                changed.append((inst.name, pin))

    # CONES
    # Each new net becomes a source: an old driver, a port, a constant, a new
    # register's output or a copied gate's output.
    copied = {}          # new gate: copy name
    sources = {}         # new net: source words for the edit list
    order = []

    def matching_old_net(net):
        candidates = old_by_value.get(new.value(net), [])
        if not candidates:
            return None
        support = new.support(net)
        for candidate in candidates:
            if old.support(candidate) == support:
                return candidate
        return None

    def source_of(net):
        if net in sources:
            return sources[net]
        leaf = new.leaf(net)
        driver = new.driver.get(net)
        match = None if net in dependent else matching_old_net(net)
        if leaf is not None and leaf.startswith("const:"):
            sources[net] = ["const", leaf[-1]]
        elif driver and driver[0] in new_registers:
            sources[net] = ["new_register", driver[0], driver[1]]
        elif match is not None:
            found = old.driver[match]
            sources[net] = ["port", found[1]] if found[0] == "port" else ["layout", found[0], found[1]]
        elif driver is None or driver[0] == "port":
            raise SystemExit(f"cone_patch: net {net} has no driver that the layout has")
        else:
            inst = new.instance(driver[0])
            if new.is_state(inst):
                raise SystemExit(f"cone_patch: state cell {inst.name} is missing from the old netlist")
            if inst.name not in copied:
                copied[inst.name] = f"eco_{len(copied) + 1}"
                pins = {pin: source_of(input_net) for pin, input_net in new.inputs(inst).items()}
                order.append((copied[inst.name], inst.cell, pins, driver[1]))
            sources[net] = ["cell", copied[inst.name], driver[1]]
        return sources[net]

    rewired = []
    for name, pin in changed:
        rewired.append((name, pin, source_of(new.inputs(new.instance(name))[pin])))
    registers = []
    for name in new_registers:
        inst = new.instance(name)
        registers.append((name, inst.cell, {pin: source_of(net) for pin, net in new.inputs(inst).items()}))

    # EDIT LIST
    def words(items):
        return "{" + " ".join(words(item) if isinstance(item, (list, tuple)) else f"{{{item}}}" for item in items) + "}"

    with args.tcl.open("w") as out:
        out.write("# Written by flow/eco/cone_patch.py\n")
        out.write(f"# from {args.new} against {args.old}\n")
        out.write("set eco_registers [list \\\n")
        for name, cell, pins in registers:
            out.write(f"  [list {{{name}}} {cell} {words([[pin, *source] for pin, source in sorted(pins.items())])}] \\\n")
        out.write("]\n")
        out.write("set eco_cells [list \\\n")
        for name, cell, pins, _ in order:
            out.write(f"  [list {name} {cell} {words([[pin, *source] for pin, source in sorted(pins.items())])}] \\\n")
        out.write("]\n")
        out.write("set eco_rewired [list \\\n")
        for name, pin, source in rewired:
            out.write(f"  [list {{{name}}} {pin} {words(source)}] \\\n")
        out.write("]\n")

    with args.report.open("w") as out:
        out.write(f"new registers: {len(new_registers)}\n")
        for name in new_registers:
            out.write(f"  {name}\n")
        out.write(f"changed register inputs: {len(changed)}\n")
        for name, pin in changed:
            out.write(f"  {name}/{pin}\n")
        out.write(f"copied gates: {len(order)}\n")
        cells = {}
        for _, cell, _, _ in order:
            cells[cell] = cells.get(cell, 0) + 1
        for cell, count in sorted(cells.items()):
            out.write(f"  {cell} {count}\n")
    print(args.report.read_text(), end="")


if __name__ == "__main__":
    main()
