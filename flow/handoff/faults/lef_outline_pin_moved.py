import re

SPOILS = "scan_out[0] of the abstract moved 10.08 um north, past scan_out[1]"
CHECK = "check_abstract_outline.py"
VIEW = "marietta_hpp.lef"
EXPECT = "differ from release 1.1, on scan_out[0]"


def spoil(text, handoff):
    start = text.index("PIN scan_out[0]\n")
    match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
    left, bottom, right, top = (float(value) for value in match.groups())
    moved = f"RECT  {left:.3f} {bottom + 10.08:.3f} {right:.3f} {top + 10.08:.3f} ;"
    return text[:match.start()] + moved + text[match.end():]
