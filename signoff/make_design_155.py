#!/usr/bin/env python3
"""Writes design_155.json, the design file of the 155.52 MHz level, from design.json.

The level has the same RTL, bench and cases as marietta_hpp. Only the system
clock differs: 6.430 ns, twice the line rate. The bench toggles each clock
every half period at 1 ps resolution, so a system period of exactly twice the
line period's half would run the word FIFO at one phase. Every bench run here
therefore sets the system period to 6.428 ns, 2 ps short, which the rounding
keeps (half periods 3.214 ns against the line clock's 6.430 ns). Sign-off adds
+period_ns with the clock's 6.430 ns after these arguments, and the bench reads
the first one that it finds.

Usage: make_design_155.py [--check]   (--check compares instead of writing)
       make_design_155.py --in DESIGN --out DESIGN_155   (the ECO's patched copy)
"""
import json
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
SYS_PERIOD_NS = 6.430
BENCH_PERIOD_NS = "6.428"


def build(source=ROOT / "design.json"):
    design = json.loads(Path(source).read_text())
    clocks = [c for c in design["clocks"] if c["port"] == "sys_clk"]
    if len(clocks) != 1:
        raise SystemExit("make_design_155: design.json has no single sys_clk entry")
    clocks[0]["period_ns"] = SYS_PERIOD_NS
    clocks[0]["target_ns"] = SYS_PERIOD_NS
    runs = design["bench"]["plusargs"]
    if any("period_ns" in run for run in runs):
        raise SystemExit("make_design_155: design.json's bench runs already set a period")
    design["bench"]["plusargs"] = [f"{run} +period_ns={BENCH_PERIOD_NS}" for run in runs]
    return json.dumps(design, indent=2) + "\n"


def main():
    if len(sys.argv) == 5 and sys.argv[1] == "--in" and sys.argv[3] == "--out":
        Path(sys.argv[4]).write_text(build(sys.argv[2]))
        return 0
    text = build()
    target = ROOT / "design_155.json"
    if sys.argv[1:] == ["--check"]:
        if not target.exists() or target.read_text() != text:
            print("design_155.json differs from what make_design_155.py writes from design.json")
            return 1
        print("design_155.json is what make_design_155.py writes from design.json")
        return 0
    if sys.argv[1:]:
        raise SystemExit(__doc__)
    target.write_text(text)
    return 0


if __name__ == "__main__":
    sys.exit(main())
