import argparse
import re
import sys

TREES = ["sys_main", "sys_flush", "line_flush"]
RUNS = [("func", "slow"), ("func", "typ"), ("func", "fast"), ("shift", "slow"), ("shift", "fast")]

# BOUNDS
MAX_FANOUT = 8
MAX_SLEW_NS = 0.5

LINE = re.compile(
    r"^tree (?P<tree>\w+) mode (?P<mode>\w+) corner (?P<corner>\w+) stage (?P<stage>\w+)"
    r" levels (?P<levels_min>\d+) (?P<levels_max>\d+) sinks (?P<sinks>\d+) asynchronous (?P<asynchronous>\d+)"
    r" cells (?P<cells>\d+) fanout (?P<fanout>\d+) foreign (?P<foreign>\d+) inverted (?P<inverted>\d+)"
    r" slew (?P<slew>\S+) arrival (?P<early>\S+) (?P<late>\S+) recovery (?P<recovery>\S+) removal (?P<removal>\S+)$"
)
MISSING = re.compile(r"^tree (?P<tree>\w+) mode (?P<mode>\w+) corner (?P<corner>\w+) missing$")
STRAYS = re.compile(r"^strays mode (?P<mode>\w+) corner (?P<corner>\w+) count (?P<count>\d+)(?P<names>.*)$")


def number(text):
    try:
        return float(text)
    except ValueError:
        return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("data")
    parser.add_argument("--title", required=True)
    args = parser.parse_args()

    faults = []
    runs = {}
    try:
        lines = open(args.data).read().splitlines()
    except OSError as error:
        lines = []
        faults.append(f"no figures: {error}")
    strays = {}
    for line in lines:
        if match := STRAYS.match(line):
            strays[(match["mode"], match["corner"])] = (int(match["count"]), match["names"].strip())
            continue
        if match := MISSING.match(line):
            runs[(match["tree"], match["mode"], match["corner"])] = None
            continue
        match = LINE.match(line)
        if not match:
            faults.append(f"unparsed line: {line}")
            continue
        figures = match.groupdict()
        for key in ("slew", "early", "late", "recovery", "removal"):
            value = number(figures[key])
            if value is None:
                faults.append(f"{figures['tree']}, {figures['mode']} {figures['corner']}: no {key} figure ({figures[key]})")
            figures[key] = value
        for key in ("levels_min", "levels_max", "sinks", "asynchronous", "cells", "fanout", "foreign", "inverted"):
            figures[key] = int(figures[key])
        runs[(figures["tree"], figures["mode"], figures["corner"])] = figures

    # CHECKS
    for tree in TREES:
        for mode, corner in RUNS:
            if (tree, mode, corner) not in runs:
                faults.append(f"{tree}, {mode} {corner}: not timed")
                continue
            figures = runs[(tree, mode, corner)]
            where = f"{tree}, {mode} {corner}"
            if figures is None:
                faults.append(f"{where}: no tree below a bypass multiplexer")
                continue
            if figures["fanout"] > MAX_FANOUT:
                faults.append(f"{where}: a stage drives {figures['fanout']} pins, more than {MAX_FANOUT}")
            if figures["foreign"]:
                faults.append(f"{where}: {figures['foreign']} buffers or inverters that the tree builder did not keep")
            if figures["inverted"]:
                faults.append(f"{where}: {figures['inverted']} asynchronous pins take the reset inverted")
            if corner == "slow" and figures["slew"] is not None and figures["slew"] > MAX_SLEW_NS:
                faults.append(f"{where}: slew {figures['slew']:.3f} ns at a reset pin, more than {MAX_SLEW_NS} ns")
            for check in ("recovery", "removal"):
                if figures[check] is not None and figures[check] < 0:
                    faults.append(f"{where}: {check} slack {figures[check]:.3f} ns")

    for mode, corner in RUNS:
        if (mode, corner) not in strays:
            faults.append(f"{mode} {corner}: asynchronous pins outside the trees not counted")
        elif strays[(mode, corner)][0]:
            count, names = strays[(mode, corner)]
            faults.append(f"{mode} {corner}: {count} asynchronous pins on no tree, such as {names}")

    # TABLES
    def show(value, form="{:.3f}"):
        return "-" if value is None else form.format(value)

    print(args.title)
    print()
    print(f"{'tree':<11} {'levels':>7} {'sinks':>6} {'async':>6} {'cells':>6} {'fanout':>7} {'foreign':>8} {'slew ns':>8}")
    for tree in TREES:
        figures = runs.get((tree, "func", "slow"))
        if figures is None:
            print(f"{tree:<11} missing")
            continue
        levels = f"{figures['levels_min']}-{figures['levels_max']}"
        print(f"{tree:<11} {levels:>7} {figures['sinks']:>6} {figures['asynchronous']:>6} {figures['cells']:>6}"
              f" {figures['fanout']:>7} {figures['foreign']:>8} {show(figures['slew']):>8}")
    print("(levels: buffers and inverters between the multiplexer and a sink; async: asynchronous reset pins;")
    print(" foreign: buffers and inverters that the tree builder did not make; slew: worst at an asynchronous pin, func slow)")
    print()
    print(f"{'tree':<11} {'mode':<6} {'corner':<7} {'earliest':>9} {'latest':>8} {'recovery':>9} {'removal':>8} {'slew':>7}")
    for tree in TREES:
        for mode, corner in RUNS:
            figures = runs.get((tree, mode, corner))
            if figures is None:
                print(f"{tree:<11} {mode:<6} {corner:<7} missing")
                continue
            print(f"{tree:<11} {mode:<6} {corner:<7} {show(figures['early']):>9} {show(figures['late']):>8}"
                  f" {show(figures['recovery']):>9} {show(figures['removal']):>8} {show(figures['slew']):>7}")
    print("(ns at the asynchronous pins: earliest and latest arrival, worst recovery and removal slack, worst slew)")
    print()
    print(f"bounds: fanout {MAX_FANOUT}, slew {MAX_SLEW_NS} ns at the slow corner, recovery and removal slack 0 ns,"
          " no foreign cell, no asynchronous pin that takes the reset inverted or stands outside the trees but the"
          " synchronizers' and tied ones")
    for fault in faults:
        print(f"FAIL: {fault}")
    print(f"reset trees: {'FAIL' if faults else 'PASS'}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
