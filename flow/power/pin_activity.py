#!/usr/bin/env python3
import argparse
import os
import re
import sys


def fail(message):
    print(f"pin activity: {message}")
    sys.exit(1)


def plain(name):
    return re.sub(r"\\(.)", r"\1", name)


# SAIF
# Net records of the design's own scope only. The cell models are library
# cells, so the simulator keeps no records inside them.
HEADER = re.compile(r"\((SAIFILE|SAIFVERSION|DIRECTION|DESIGN|DATE|VENDOR|PROGRAM_NAME|VERSION|DIVIDER)\b.*")
INSTANCE = re.compile(r"\(INSTANCE\s+(?:\S+\s+)?((?:\\.|[^\s()\\])+)$")
NET_RECORD = re.compile(r"\(((?:\\.|[^\s()\\])+)((?:\s*\((?:T0|T1|TX|TZ|TB|TC|IG) \d+\))+)\)$")
STATE = re.compile(r"\((T0|T1|TX|TZ|TB|TC|IG) (\d+)\)")
UNITS = {"s": 1.0, "ms": 1e-3, "us": 1e-6, "ns": 1e-9, "ps": 1e-12, "fs": 1e-15}


def read_saif(path, scope):
    timescale = None
    duration = None
    groups = []
    nets = {}
    with open(path) as saif:
        for number, line in enumerate(saif, 1):
            line = line.strip()
            if not line:
                continue
            if line == ")":
                if not groups:
                    fail(f"{path}:{number}: a group is closed that was never opened")
                groups.pop()
                continue
            match = re.fullmatch(r"\(TIMESCALE\s+(\d+)\s*(\w+)\)", line)
            if match:
                if match.group(2) not in UNITS:
                    fail(f"{path}:{number}: unknown time unit {match.group(2)}")
                timescale = int(match.group(1)) * UNITS[match.group(2)]
                continue
            match = re.fullmatch(r"\(DURATION\s+(\d+)\)", line)
            if match:
                duration = int(match.group(1))
                continue
            if HEADER.match(line):
                if not line.endswith(")"):
                    groups.append(None)
                continue
            match = INSTANCE.match(line)
            if match:
                groups.append(plain(match.group(1)))
                continue
            if line == "(NET":
                groups.append("NET")
                continue
            match = NET_RECORD.match(line)
            if match and groups and groups[-1] == "NET":
                if "/".join(name for name in groups[:-1] if name) == scope:
                    nets[plain(match.group(1))] = dict((key, int(value)) for key, value in STATE.findall(match.group(2)))
                continue
            fail(f"{path}:{number}: line not understood: {line[:80]}")
    if groups:
        fail(f"{path} ends inside an open group, so it is cut short")
    if timescale is None or not duration:
        fail(f"{path} gives no time scale or no duration")
    if not nets:
        fail(f"{path} has no nets under the scope {scope}")
    seconds = duration * timescale
    activity = {}
    for name, states in nets.items():
        activity[name] = (states.get("TC", 0) / seconds, states.get("T1", 0) / duration, states.get("TX", 0) / duration)
    return activity, seconds


# NETLIST
# A flat netlist as the router writes it: one module, scalar wires, vector
# ports, and pins tied to nets, bits of nets, constants or concatenations.
TOKEN = re.compile(r"\s*(//[^\n]*|/\*.*?\*/|\\\S+|[A-Za-z_][\w$]*|\d+'[bBhHdDoO][0-9a-fA-FxXzZ_]+|\d+|[()\[\]{}.,;:=])", re.S)


def tokens(text):
    position = 0
    line = 1
    while True:
        match = TOKEN.match(text, position)
        if not match:
            if text[position:].strip():
                start = len(text) - len(text[position:].lstrip())
                line += text.count("\n", position, start)
                fail(f"netlist line {line}: text not understood: {text[start:start + 40].splitlines()[0]}")
            return
        line += text.count("\n", position, match.start(1))
        position = match.end()
        word = match.group(1)
        start_line = line
        line += word.count("\n")
        if word.startswith("//") or word.startswith("/*"):
            continue
        yield (plain(word[1:]) if word.startswith("\\") else word), start_line


def expand(name, width):
    msb, lsb = width
    step = -1 if msb >= lsb else 1
    return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


class Netlist:
    def __init__(self, path):
        with open(path) as source:
            self.words = list(tokens(source.read()))
        self.path = path
        self.at = 0
        self.vectors = {}
        self.ports = []
        self.pins = []
        self.parse()

    def peek(self):
        return self.words[self.at][0] if self.at < len(self.words) else None

    def take(self, expected=None):
        word = self.peek()
        if word is None or (expected is not None and word != expected):
            line = self.words[min(self.at, len(self.words) - 1)][1] if self.words else 0
            fail(f"{self.path}:{line}: expected {expected or 'more text'}, found {word}")
        self.at += 1
        return word

    def number(self):
        word = self.take()
        if not word.isdigit():
            fail(f"{self.path}:{self.words[self.at - 1][1]}: expected a number, found {word}")
        return int(word)

    def declared(self):
        width = None
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            self.take(":")
            lsb = self.number()
            self.take("]")
            width = (msb, lsb)
        names = [self.take()]
        while self.peek() == ",":
            self.take(",")
            names.append(self.take())
        self.take(";")
        return width, names

    def bits(self):
        word = self.peek()
        if word == ")":
            return []
        if word == "{":
            self.take("{")
            parts = self.bits()
            while self.peek() == ",":
                self.take(",")
                parts += self.bits()
            self.take("}")
            return parts
        name = self.take()
        constant = re.fullmatch(r"(\d+)'[bB]([01xXzZ_]+)", name)
        if constant:
            return ["'" + bit for bit in constant.group(2).replace("_", "").lower()]
        if self.peek() == "[":
            self.take("[")
            msb = self.number()
            lsb = msb
            if self.peek() == ":":
                self.take(":")
                lsb = self.number()
            self.take("]")
        elif name in self.vectors:
            msb, lsb = self.vectors[name]
        else:
            return [name]
        return expand(name, (msb, lsb))

    def parse(self):
        self.take("module")
        self.top = self.take()
        while self.take() != ";":
            pass
        while True:
            word = self.take()
            if word == "endmodule":
                break
            if word in ("input", "output", "inout", "wire"):
                width, names = self.declared()
                for name in names:
                    if width:
                        self.vectors[name] = width
                    if word != "wire":
                        self.ports += expand(name, width) if width else [name]
                continue
            if word == "assign":
                self.bits()
                self.take("=")
                self.bits()
                self.take(";")
                continue
            instance = self.take()
            self.take("(")
            while self.peek() == ".":
                self.take(".")
                pin = self.take()
                self.take("(")
                connected = self.bits()
                self.take(")")
                if len(connected) == 1:
                    self.pins.append((f"{instance}/{pin}", connected[0]))
                else:
                    for index, net in enumerate(reversed(connected)):
                        self.pins.append((f"{instance}/{pin}[{index}]", net))
                if self.peek() == ",":
                    self.take(",")
            self.take(")")
            self.take(";")
        if self.peek() is not None:
            fail(f"netlist: text after the first module ({self.peek()}); a flat netlist is expected")


def main():
    parser = argparse.ArgumentParser(description="Per-pin activity of a gate-level run from its net records")
    parser.add_argument("--saif", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--scope", required=True, help="instance path of the design in the run, such as tb/dut")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for path in (args.saif, args.netlist):
        if not os.path.isfile(path):
            fail(f"missing file {path}")

    activity, seconds = read_saif(args.saif, args.scope)
    netlist = Netlist(args.netlist)

    missing = []
    unknown = 0
    with open(args.out, "w") as table:
        table.write("pin\ttoggles_per_second\tduty\n")
        for port in netlist.ports:
            if port not in activity:
                missing.append(port)
                continue
            toggles, duty, _ = activity[port]
            table.write(f"{port}\t{toggles:.6g}\t{duty:.6g}\n")
        for pin, net in netlist.pins:
            if net.startswith("'"):
                toggles, duty = 0.0, 1.0 if net == "'1" else 0.0
            elif net in activity:
                toggles, duty, unknown_share = activity[net]
                unknown += unknown_share > 0.5
            else:
                missing.append(pin)
                continue
            table.write(f"{pin}\t{toggles:.6g}\t{duty:.6g}\n")

    print(f"pin activity: {seconds * 1e6:.3f} us simulated, {len(activity)} nets recorded")
    print(f"pin activity: {len(netlist.pins)} instance pins and {len(netlist.ports)} ports of {netlist.top}")
    print(f"pin activity: {unknown} pins on nets unknown (X) for more than half the run")
    if missing:
        fail(f"{len(missing)} pins or ports have no record in the run, such as {' '.join(missing[:5])}")


if __name__ == "__main__":
    main()
