#!/usr/bin/env python3

import argparse
import json
import re
import sys
from pathlib import Path

import netlist

CHAINS = 8
CHAIN_CLOCKS = {0: "line_clk"} | {index: "sys_clk" for index in range(1, CHAINS)}
SYSTEM_CHAINS = [index for index, clock in CHAIN_CLOCKS.items() if clock == "sys_clk"]
BALANCE_PERCENT = 10
MARGIN = 64
BUFFER = re.compile(r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")


def finish(passed, reason=""):
    print("CHECK scan_shift PASS" if passed else f"CHECK scan_shift FAIL: {reason}")
    sys.exit(0 if passed else 1)


class Tracer:
    def __init__(self, module, outputs):
        self.module = module
        self.drivers = {}
        for instance in module.instances.values():
            if instance.cell not in outputs:
                raise netlist.NetlistError(f"no model of {instance.cell} ({instance.name})")
            for pin in outputs[instance.cell]:
                for net in instance.pins.get(pin, []):
                    self.drivers[net] = (instance, pin)
        self.clock_roots = {}

    def source(self, net):
        seen = set()
        while net in self.module.aliases:
            if net in seen:
                raise netlist.NetlistError(f"assign loop at {net}")
            seen.add(net)
            net = self.module.aliases[net]
        return net

    def input_port(self, net):
        name = net.split("[")[0]
        return name in self.module.ports and self.module.ports[name][0] == "input" and net in self.module.bits(name)

    def single(self, instance, pin):
        nets = instance.pins.get(pin, [])
        if len(nets) != 1:
            raise netlist.NetlistError(f"{instance.name} has no single net on {pin}")
        return nets[0]

    def clock_root(self, net):
        start = net
        for _ in range(256):
            net = self.source(net)
            if net in self.clock_roots:
                break
            if self.input_port(net):
                self.clock_roots[start] = net
                return net
            driver = self.drivers.get(net)
            if driver is None:
                return "undriven"
            instance, _ = driver
            if BUFFER.match(instance.cell) or INVERTER.match(instance.cell):
                net = self.single(instance, "A")
            elif CLOCK_GATE.match(instance.cell):
                net = self.single(instance, "CLK")
            else:
                return f"{instance.cell} {instance.name}"
        root = self.clock_roots.get(net, "too deep")
        self.clock_roots[start] = root
        return root

    def chain(self, index):
        """The flops of chain index from scan_in to scan_out, and whether the chain inverts."""
        net = f"scan_out[{index}]"
        flops = []
        inverted = False
        seen = set()
        while True:
            net = self.source(net)
            if net == f"scan_in[{index}]":
                break
            if self.input_port(net):
                raise netlist.NetlistError(f"chain {index} starts at {net}, not at scan_in[{index}]")
            driver = self.drivers.get(net)
            if driver is None:
                raise netlist.NetlistError(f"chain {index}: net {net} has no driver")
            instance, pin = driver
            if instance.name in seen:
                raise netlist.NetlistError(f"chain {index} loops at {instance.name}")
            seen.add(instance.name)
            if "SCD" in instance.pins and pin in ("Q", "Q_N"):
                flops.append(instance)
                inverted ^= pin == "Q_N"
                net = self.single(instance, "SCD")
            elif BUFFER.match(instance.cell):
                net = self.single(instance, "A")
            elif INVERTER.match(instance.cell):
                inverted = not inverted
                net = self.single(instance, "A")
            else:
                raise netlist.NetlistError(f"chain {index} passes through {instance.cell} {instance.name} ({pin})")
        flops.reverse()
        return flops, inverted


# TESTBENCH
def port_declarations(module):
    lines = []
    for name, (direction, msb, lsb) in module.ports.items():
        width = f" [{msb}:{lsb}]" if msb is not None else ""
        lines.append(f"  logic{width} {name};")
    return "\n".join(lines)


def testbench(module, cycles):
    held = {"scan_en": "1'b1", "test_mode": "1'b1", "sys_rst_n": "1'b1", "line_rst_n": "1'b1"}
    driven = ["sys_clk", "line_clk", "scan_in"]
    missing = [name for name in list(held) + driven if name not in module.ports]
    if missing:
        raise netlist.NetlistError(f"the netlist has no port {', '.join(missing)}")
    quiet = []
    for name, (direction, _, _) in module.ports.items():
        if direction == "input" and name not in driven:
            value = held.get(name, "'0")
            quiet.append(f"    {name} = {value};")
    quiet = "\n".join(quiet)
    connections = ",\n".join(f"    .{name}({name})" for name in module.ports)
    return f"""`timescale 1ns/1ps

module scan_shift_tb;
  localparam int Cycles = {cycles};

{port_declarations(module)}

  logic [31:0] state [0:{CHAINS - 1}];

  marietta_hpp dut (
{connections}
  );

  // Both clocks rise at 40k + 20 ns. Ten ns before each edge scan_out is sampled and scan_in changes.
  initial begin
{quiet}
    sys_clk = 1'b0;
    line_clk = 1'b0;
    scan_in = '0;
    for (int chain = 0; chain < {CHAINS}; chain++) begin
      state[chain] = 32'h2545f491 + 32'h9e3779b9 * (chain + 1);
    end
    for (int cycle = 0; cycle < Cycles; cycle++) begin
      #10;
      for (int chain = 0; chain < {CHAINS}; chain++) begin
        state[chain] = state[chain] ^ (state[chain] << 13);
        state[chain] = state[chain] ^ (state[chain] >> 17);
        state[chain] = state[chain] ^ (state[chain] << 5);
        scan_in[chain] = state[chain][0];
      end
      $display("SHIFT %0d %b %b", cycle, scan_in, scan_out);
      #10;
      sys_clk = 1'b1;
      line_clk = 1'b1;
      #20;
      sys_clk = 1'b0;
      line_clk = 1'b0;
    end
    $display("SHIFT DONE");
    $finish;
  end
endmodule
"""


def prepare(args):
    models = [Path(path) for path in args.models]
    try:
        module = netlist.read(args.netlist, "marietta_hpp")
        tracer = Tracer(module, netlist.cell_outputs(models))
        chains = []
        for index in range(CHAINS):
            flops, inverted = tracer.chain(index)
            roots = {}
            for flop in flops:
                root = tracer.clock_root(tracer.single(flop, "CLK"))
                roots[root] = roots.get(root, 0) + 1
            chains.append({"index": index, "length": len(flops), "inverted": inverted, "clocks": roots})
    except (netlist.NetlistError, OSError) as error:
        finish(False, f"cannot trace the chains: {error}")

    problems = []
    for chain in chains:
        expected = CHAIN_CLOCKS[chain["index"]]
        others = {root: count for root, count in chain["clocks"].items() if root != expected}
        if chain["length"] == 0:
            problems.append(f"chain {chain['index']} holds no flop")
        if others:
            problems.append(f"chain {chain['index']} should be on {expected} but has flops on "
                            + ", ".join(f"{root} ({count})" for root, count in others.items()))

    longest = max(chain["length"] for chain in chains)
    cycles = 2 * longest + MARGIN
    work = Path(args.work)
    (work / "chains.json").write_text(json.dumps({"margin": MARGIN, "cycles": cycles, "chains": chains}, indent=1))
    (work / "scan_shift_tb.sv").write_text(testbench(module, cycles))
    for chain in chains:
        print(f"chain {chain['index']}: {chain['length']} flops traced, clocks "
              + ", ".join(f"{root} {count}" for root, count in chain["clocks"].items()))
    if problems:
        finish(False, "; ".join(problems))


def judge(args):
    work = Path(args.work)
    plan = json.loads((work / "chains.json").read_text())
    rows = {}
    done = False
    for line in Path(args.log).read_text(errors="replace").splitlines():
        if line.strip() == "SHIFT DONE":
            done = True
            continue
        match = re.fullmatch(r"\s*SHIFT (\d+) ([01xzXZ]{8}) ([01xzXZ]{8})\s*", line)
        if match:
            rows[int(match.group(1))] = (match.group(2).lower(), match.group(3).lower())
        elif line.startswith("SHIFT"):
            finish(False, f"cannot read the simulation line '{line.strip()}'")
    if not done or len(rows) != plan["cycles"] or sorted(rows) != list(range(plan["cycles"])):
        finish(False, f"the simulation printed {len(rows)} of {plan['cycles']} shift cycles")

    failures = []
    print(f"{'chain':>5} {'clock':>9} {'length':>7} {'pattern':>8} {'initial X':>10} {'mismatches':>11}  result")
    for chain in plan["chains"]:
        index, length = chain["index"], chain["length"]
        bit = CHAINS - 1 - index
        pattern = length + plan["margin"]
        sent = [rows[cycle][0][bit] for cycle in range(plan["cycles"])]
        seen = [rows[cycle][1][bit] for cycle in range(plan["cycles"])]
        flip = {"0": "1", "1": "0"}
        expected = [flip[value] if chain["inverted"] else value for value in sent[:pattern]]
        received = seen[length:length + pattern]
        initial_x = sum(value in "xz" for value in seen[:length])
        wrong = [position for position, (want, got) in enumerate(zip(expected, received)) if want != got]
        if len(received) < pattern:
            wrong.append(len(received))
        clock = CHAIN_CLOCKS[index]
        result = "pass"
        if wrong:
            delay = measured_delay(sent, seen, chain["inverted"], pattern)
            result = f"first mismatch at pattern bit {wrong[0]}"
            result += f", pattern seen after {delay} cycles" if delay is not None else ", pattern never seen"
            failures.append(f"chain {index} ({length} flops): {result}")
        print(f"{index:>5} {clock:>9} {length:>7} {pattern:>8} {initial_x:>10} {len(wrong):>11}  {result}")
    print(f"shift cycles: {plan['cycles']}")
    failures += balance([chain["length"] for chain in plan["chains"]])
    if failures:
        finish(False, "; ".join(failures))
    finish(True)


# The line domain has too few flops for its one chain to match the system
# chains, so only the system chains are held to each other. The longest chain
# sets the shift time, and it is held to the mean of all eight instead.
def balance(lengths):
    system = [lengths[index] for index in SYSTEM_CHAINS]
    longest = max(lengths)
    mean = sum(lengths) / len(lengths)
    print(f"system chains {min(system)} to {max(system)} flops "
          f"({100 * (max(system) / min(system) - 1):.1f}% apart, {BALANCE_PERCENT}% allowed)")
    print(f"longest chain {longest} flops, mean of all {len(lengths)} {mean:.1f} "
          f"({100 * (longest / mean - 1):.1f}% over, {BALANCE_PERCENT}% allowed)")
    failures = []
    if 100 * max(system) > (100 + BALANCE_PERCENT) * min(system):
        failures.append(f"system chains of {min(system)} to {max(system)} flops are not within "
                        f"{BALANCE_PERCENT}% of each other")
    if 100 * longest * len(lengths) > (100 + BALANCE_PERCENT) * sum(lengths):
        failures.append(f"the longest chain of {longest} flops is more than {BALANCE_PERCENT}% over "
                        f"the mean of {mean:.1f}")
    return failures


def measured_delay(sent, seen, inverted, pattern):
    """The shift count at which the pattern comes out whole, if it does at all."""
    flip = {"0": "1", "1": "0"}
    expected = [flip[value] if inverted else value for value in sent[:pattern]]
    for delay in range(len(seen) - pattern + 1):
        if seen[delay:delay + pattern] == expected:
            return delay
    return None


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest="command", required=True)
    first = commands.add_parser("prepare")
    first.add_argument("--netlist", required=True)
    first.add_argument("--work", required=True)
    first.add_argument("--models", nargs="+", required=True, help="cell and memory models, in compile order")
    second = commands.add_parser("judge")
    second.add_argument("--work", required=True)
    second.add_argument("--log", required=True)
    args = parser.parse_args()
    prepare(args) if args.command == "prepare" else judge(args)


if __name__ == "__main__":
    main()
