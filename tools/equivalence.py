#!/usr/bin/env python3

import argparse
import json
import re
import shutil
import sys
from pathlib import Path

VERDICTS = {
    0: "equivalent",
    1: "not equivalent",
    2: "no answer",
    3: "the netlist was refused",
    4: "the job, a library or the reference was refused",
    5: "the checker could not run",
}


def quoted(items):
    return "[" + ", ".join(f"'{item}'" for item in items) + "]"


def without_ports(text, top, ports):
    header = re.search(rf"^module\s+{re.escape(top)}\s*\((.*?)\);", text, re.M | re.S)
    if not header:
        raise SystemExit(f"equivalence: no module {top} in the netlist")
    names = [name.strip() for name in header.group(1).split(",")]
    for port in ports:
        if port not in names:
            raise SystemExit(f"equivalence: the netlist has no port {port}")
    kept = [name for name in names if name not in ports]
    text = text[: header.start(1)] + ",\n    ".join(kept) + text[header.end(1) :]

    # The port stays as a wire, so that whatever drives it is still legal Verilog
    for port in ports:
        declaration = re.compile(rf"^(\s*)output(\s+\[[^\]]*\])?\s+{re.escape(port)}\s*;", re.M)
        text, count = declaration.subn(rf"\1wire\2 {port};", text)
        if count != 1:
            raise SystemExit(f"equivalence: found {count} output declarations of {port}, expected 1")
    return text


def write_job(options):
    # eqcheck refuses inputs in its own folder, so they lie one folder below the job
    job = Path(options.job)
    inputs = job.parent / "inputs"
    for name in ("reference.v", "reference.v.boxes", "reference.findings"):
        if not (inputs / name).is_file():
            raise SystemExit(f"equivalence: {inputs / name} is missing")
    netlist = Path(options.netlist)
    if not netlist.is_file():
        raise SystemExit(f"equivalence: no netlist at {netlist}")
    stages = Path(options.stages)
    if not stages.is_dir():
        raise SystemExit(f"equivalence: no stages folder at {stages}")
    shutil.copytree(stages, inputs / "stages", dirs_exist_ok=True)

    # Ports that the RTL ties off and the layout drives, such as the scan outputs
    # once the chains are stitched, are taken off both sides.
    text = netlist.read_text()
    ports = options.remove_ports.split()
    if ports:
        text = without_ports(text, options.top, ports)
    (inputs / "netlist.v").write_text(text)

    # An x, an undriven net or a case pragma in the RTL leaves synthesis a free
    # choice, which the check must then accept. Say so, because it weakens the claim.
    findings = (inputs / "reference.findings").read_text().splitlines()
    open_values = [line for line in findings if line.split(" ", 1)[0] in ("x", "undriven", "full_case", "parallel_case")]
    if open_values:
        print(f"equivalence: the RTL leaves {len(open_values)} values open, so the check takes them as don't care:")
        for line in open_values[:10]:
            print(f"  {line}")

    constants = {}
    for item in options.constants.split():
        name, _, value = item.partition("=")
        if value not in ("0", "1"):
            raise SystemExit(f"equivalence: constant {item} is not NAME=0 or NAME=1")
        constants[name] = value

    clocks = options.clocks.split()
    lines = [
        "input_paths:",
        "  - ['inputs/reference.v', 'inputs/reference.v.boxes']",
        "  - ['inputs/netlist.v', 'inputs/reference.v.boxes']",
        f"verilog_design1_top: '{options.top}'",
        f"verilog_design2_top: '{options.top}'",
        f"liberty_files: {quoted(options.libs.split())}",
        "mode: replace",
        f"golden_x: {'dont_care' if open_values else 'free'}",
        "coarse_cells: true",
        f"clock: {quoted(clocks)}",
        "hints: ['inputs/stages']",
        f"budget_wall_s: {options.budget}",
        f"threads: {options.threads}",
        "report_json: report.json",
    ]
    if constants:
        lines.append("constants: {" + ", ".join(f"{name}: {value}" for name, value in constants.items()) + "}")
    # The glitch and crossing guards need a single clock. Crossings are held by the constraints instead.
    if len(clocks) > 1:
        lines.append("control_rule: off")
    job.write_text("\n".join(lines) + "\n")


def read_result(options):
    folder = Path(options.folder)
    verdict = VERDICTS.get(options.status, "unknown exit")
    print(f"equivalence: the checker exited {options.status}, {verdict}, log {folder / 'check.log'}")
    try:
        report = json.loads((folder / "report.json").read_text())
    except (OSError, ValueError) as error:
        print(f"equivalence: FAIL, no readable report: {error}")
        return 1
    if report.get("exit_code") != options.status:
        print(f"equivalence: FAIL, the report gives exit {report.get('exit_code')}")
        return 1

    for condition in report.get("assumes", []):
        print(f"equivalence: assuming {condition}")
    if report.get("why"):
        print(f"equivalence: {report['why']}")
    for difference in report.get("comparison", {}).get("differences", []):
        print(f"equivalence: differs at {difference.get('candidate')}")
    for suspect in report.get("diagnosis", {}).get("suspects", []):
        print(f"equivalence: suspect cell {suspect.get('cell')} ({suspect.get('type')})")

    if options.status == 0 and report.get("verdict") == "EQUIVALENT":
        print("equivalence: PASS")
        return 0
    print("equivalence: FAIL")
    return 1


def main():
    parser = argparse.ArgumentParser()
    steps = parser.add_subparsers(dest="step", required=True)

    job = steps.add_parser("job")
    job.add_argument("--top", required=True)
    job.add_argument("--clocks", required=True)
    job.add_argument("--libs", required=True)
    job.add_argument("--stages", required=True)
    job.add_argument("--netlist", required=True)
    job.add_argument("--remove-ports", default="")
    job.add_argument("--constants", default="")
    job.add_argument("--budget", type=int, required=True)
    job.add_argument("--threads", type=int, required=True)
    job.add_argument("job")

    result = steps.add_parser("result")
    result.add_argument("--status", type=int, required=True)
    result.add_argument("folder")

    options = parser.parse_args()
    if options.step == "job":
        write_job(options)
        return 0
    return read_result(options)


if __name__ == "__main__":
    sys.exit(main())
