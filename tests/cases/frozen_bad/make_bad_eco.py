#!/usr/bin/env python3
"""Writes a copy of the ECO's final DEF with one release cell moved and one TopMetal1 stripe shortened."""

import argparse
import re
from pathlib import Path


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="good", required=True, type=Path, help="the ECO's final DEF")
    parser.add_argument("--out", required=True, type=Path)
    args = parser.parse_args()
    text = args.good.read_text()

    # Fault: the first logic cell of the release moves one site east
    cell = re.search(r"^(\s*- (_\d+_) sg13g2_\w+ \+ (?:SOURCE \w+ \+ )?PLACED \( )(\d+)( \d+ \) \w+ ;)", text, re.M)
    if not cell:
        raise SystemExit("make_bad_eco: no placed logic cell found")
    text = text[:cell.start()] + f"{cell.group(1)}{int(cell.group(3)) + 480}{cell.group(4)}" + text[cell.end():]

    # Fault: the first TopMetal1 stripe of the supply grid ends 10 um short
    stripe = re.search(r"(NEW TopMetal1 \d+ \+ SHAPE STRIPE \( (\d+) (\d+) \) \( \2 )(\d+)( \))", text)
    if not stripe:
        raise SystemExit("make_bad_eco: no TopMetal1 stripe found")
    text = text[:stripe.start()] + f"{stripe.group(1)}{int(stripe.group(4)) - 10000}{stripe.group(5)}" + text[stripe.end():]

    args.out.write_text(text)
    print(f"make_bad_eco: {cell.group(2)} moved by one site, the TopMetal1 stripe at x = {int(stripe.group(2)) / 1000} um "
          f"shortened by 10 um")


if __name__ == "__main__":
    main()
