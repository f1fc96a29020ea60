#!/usr/bin/env python3

import argparse
import re
import sys
from pathlib import Path

OUTPUTS = ["map_valid", "map_frame", "map_row", "cfg_req_ready", "cfg_rsp_valid", "cfg_rsp_last", "map_spe", "map_j1",
           "map_data", "cfg_rsp_data", "scan_out"]
INPUTS = ["cfg_req_valid", "cfg_req_last", "cfg_req_data", "cfg_rsp_ready"]
FIELDS = ["sys_rst_n", "line_rst_n"] + OUTPUTS + INPUTS
SAMPLE = re.compile(r"RESET (\d+) " + " ".join(r"([0-9a-fxz]+)" for _ in FIELDS), re.I)
PHASE = re.compile(r"PHASE (\w+) (\d+)")
END = re.compile(r"RESET (DONE|TIMEOUT) (\d+)")

# Name and reset pins (sys_rst_n, line_rst_n) of each phase, in the order of the testbench
PHASES = [("power", "00"), ("sys", "01"), ("line", "10"), ("both", "00")]

# Both synchronizers release on their second edge after the pin, the line one within 3.6 sys_clk cycles, and
# every output is driven from a register, so all outputs must be known 8 samples after the first released one.
BOUND = 8
READY_LIMIT = 100
ANSWER_LIMIT = 200
RESPONSE_WORDS = {1: 1, 3: 2, 4: 2, 5: 2}
DROP = 1 << 1


def finish(passed, reason=""):
    print("CHECK reset_x PASS" if passed else f"CHECK reset_x FAIL: {reason}")
    sys.exit(0 if passed else 1)


def unknown(value):
    return re.search("[xz]", value) is not None


def read_log(path):
    samples = []
    phases = []
    end = None
    for line in Path(path).read_text(errors="replace").splitlines():
        text = line.strip()
        if text.startswith("RESET"):
            match = END.fullmatch(text)
            if match:
                end = (match.group(1), int(match.group(2)))
                continue
            match = SAMPLE.fullmatch(text)
            if not match:
                finish(False, f"cannot read the simulation line '{text}'")
            values = [value.lower() for value in match.groups()[1:]]
            samples.append((int(match.group(1)), dict(zip(FIELDS, values))))
        elif text.startswith("PHASE"):
            match = PHASE.fullmatch(text)
            if not match:
                finish(False, f"cannot read the simulation line '{text}'")
            phases.append((match.group(1), int(match.group(2))))
    if end is None:
        finish(False, f"the simulation did not finish ({len(samples)} samples, no end line)")
    if end[0] != "DONE":
        finish(False, f"the simulation ran out of cycles after {end[1]} samples")
    if end[1] != len(samples) or [index for index, _ in samples] != list(range(len(samples))):
        finish(False, f"the simulation printed {len(samples)} samples in place of {end[1]}")
    return [values for _, values in samples], phases


# Each interval with a reset pin low is matched to the testbench's phases in order.
def find_phases(samples, marks):
    intervals = []
    for index, values in enumerate(samples):
        pins = values["sys_rst_n"] + values["line_rst_n"]
        if pins == "11":
            if intervals and intervals[-1][2] is None:
                intervals[-1][2] = index
        elif intervals and intervals[-1][2] is None:
            if pins != intervals[-1][1]:
                finish(False, f"the reset pins change from {intervals[-1][1]} to {pins} at sample {index}")
        else:
            intervals.append([index, pins, None])
    names = [name for name, _ in marks]
    expected = [name for name, _ in PHASES]
    seen = [pins for _, pins, _ in intervals]
    if names != expected or seen != [pins for _, pins in PHASES]:
        finish(False, f"phases {', '.join(names) or 'none'} with reset pins {', '.join(seen) or 'none'}, "
                      f"expected {', '.join(expected)} with {', '.join(pins for _, pins in PHASES)}")
    phases = []
    for number, ((name, mark), (start, _, release)) in enumerate(zip(marks, intervals)):
        if release is None:
            finish(False, f"the {name} reset is never released")
        if not 0 <= start - mark <= 2:
            finish(False, f"the {name} reset is asserted at sample {start}, not after its mark at {mark}")
        end = intervals[number + 1][0] if number + 1 < len(intervals) else len(samples)
        phases.append({"name": name, "start": start, "release": release, "end": end})
    return phases


# Request and response words are taken at the rising edge after a sample that shows valid and ready, unless a
# system reset comes first. A system reset drops every packet not yet answered.
def transfers(samples):
    answered = []
    problems = []
    pending = []
    request = []
    response = []
    for index, values in enumerate(samples):
        following = samples[index + 1] if index + 1 < len(samples) else values
        if values["sys_rst_n"] != "1" or following["sys_rst_n"] != "1":
            pending, request, response = [], [], []
            continue
        if values["cfg_req_valid"] == "1" and values["cfg_req_ready"] == "1":
            request.append(int(values["cfg_req_data"], 16))
            if values["cfg_req_last"] == "1":
                pending.append((index, request))
                request = []
        if values["cfg_rsp_valid"] == "1" and values["cfg_rsp_ready"] == "1":
            word = values["cfg_rsp_data"]
            response.append(None if unknown(word) else int(word, 16))
            if values["cfg_rsp_last"] == "1":
                if not pending:
                    problems.append(f"a response at sample {index} with no request")
                else:
                    taken, packet = pending.pop(0)
                    fault = judge_response(packet, response)
                    if fault:
                        problems.append(f"request {packet[0]:08x} taken at sample {taken}: {fault}")
                    answered.append((taken, index, packet, response))
                response = []
    for taken, packet in pending:
        if taken < len(samples) - ANSWER_LIMIT:
            problems.append(f"request {packet[0]:08x} taken at sample {taken} has no response")
    return answered, problems


def judge_response(packet, response):
    operation = packet[0] >> 28
    if None in response:
        return "a response word is unknown"
    header = response[0]
    if header >> 28 != operation or (header >> 24) & 15 != 0 or header & 255 != packet[0] & 255:
        return f"response header {header:08x}"
    if len(response) != RESPONSE_WORDS.get(operation, 1):
        return f"{len(response)} response words"
    return ""


def judge_phase(samples, phase, answered):
    name, start, release, end = phase["name"], phase["start"], phase["release"], phase["end"]
    problems = []
    window = samples[release:end]

    ready = next((index for index, values in enumerate(window) if values["cfg_req_ready"] == "1"), None)
    phase["ready"] = ready
    if ready is None:
        problems.append(f"{name}: cfg_req_ready never rose after the release")
    elif name != "line" and ready > READY_LIMIT:
        problems.append(f"{name}: cfg_req_ready rose {ready} cycles after the release")

    first = next((index for index, values in enumerate(window) if values["map_valid"] == "1"), None)
    phase["output"] = first
    if first is None:
        problems.append(f"{name}: map_valid never returned after the release")
    elif window[first]["map_frame"] != "1":
        problems.append(f"{name}: the first output word after the release has no map_frame")

    after = [entry for entry in answered if release <= entry[0] < end]
    flags = [entry[3][1] for entry in after if entry[2][0] >> 28 == 5]
    phase["answered"] = len(after)
    if not flags:
        problems.append(f"{name}: no flags read answered after the release")
    if name == "line":
        during = [entry for entry in answered if start <= entry[0] < release]
        phase["during"] = len(during)
        if not during:
            problems.append("line: no request taken during the line reset and answered")
        if flags and not flags[0] & DROP:
            problems.append(f"line: the first flags read after the release gives {flags[0]:08x}, without DROP")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    args = parser.parse_args()

    samples, marks = read_log(args.log)
    phases = find_phases(samples, marks)

    # In functional mode scan_out shows the last flop of each chain, which may be a data register without
    # reset (memory read data, a FIFO entry). Such a flop is known once traffic has written it, so scan_out is
    # held to the bound from the first mid-traffic reset on.
    allowed = {name: [(0, phases[0]["release"] + BOUND)] for name in OUTPUTS}
    allowed["scan_out"] = [(0, phases[1]["start"])]
    for phase in phases[1:]:
        for name in OUTPUTS:
            allowed[name].append((phase["release"], phase["release"] + BOUND))

    late = {name: [] for name in OUTPUTS}
    for index, values in enumerate(samples):
        for name in OUTPUTS:
            if unknown(values[name]) and not any(low <= index < high for low, high in allowed[name]):
                late[name].append(index)
    for phase in phases:
        settled = phase["release"]
        for index in range(phase["release"], phase["end"]):
            held = [name for name in OUTPUTS if not (name == "scan_out" and index < allowed[name][0][1])]
            if any(unknown(samples[index][name]) for name in held):
                settled = index + 1
        phase["settled"] = settled - phase["release"]

    answered, problems = transfers(samples)
    for phase in phases:
        problems += judge_phase(samples, phase, answered)

    print(f"{len(samples)} sys_clk samples, {len(answered)} configuration requests answered")
    print(f"{'phase':<7}{'asserted':>9}{'released':>9}{'known':>7}{'ready':>7}{'output':>8}{'answered':>10}")
    for phase in phases:
        cells = [phase["start"], phase["release"], phase["settled"], phase.get("ready"), phase.get("output"),
                 phase.get("answered")]
        print(f"{phase['name']:<7}" + "".join(f"{'-' if cell is None else cell:>{width}}"
                                               for cell, width in zip(cells, [9, 9, 7, 7, 8, 10])))
    print(f"Known, ready and output are sys_clk cycles after the release, and the bound for known is {BOUND}.")
    if "during" in phases[2]:
        print(f"Requests taken during the line reset and answered: {phases[2]['during']}.")
    power_scan = [index for index in range(phases[1]["start"]) if unknown(samples[index]["scan_out"])]
    if power_scan:
        print(f"scan_out was last unknown at sample {power_scan[-1]} after the power-on reset.")
    print(f"{'output':<15}X or Z after the bound")
    for name in OUTPUTS:
        seen = late[name]
        phase = [phase["name"] for phase in phases if phase["start"] <= seen[0]][-1] if seen else ""
        print(f"{name:<15}" + (f"{len(seen)} samples from sample {seen[0]} ({phase})" if seen else "none"))
    for problem in problems:
        print(problem)

    bad = [name for name in OUTPUTS if late[name]]
    if bad:
        finish(False, "X or Z after reset on " + ", ".join(bad))
    if problems:
        finish(False, problems[0] + (f" and {len(problems) - 1} more" if len(problems) > 1 else ""))
    finish(True)


if __name__ == "__main__":
    main()
