import re

SPOILS = "line_data[0] of the abstract moved 0.1 um east"
CHECK = "check_abstract.tcl"
VIEW = "marietta_hpp.lef"
EXPECT = "line_data[0] (0.100 um off)"


def spoil(text, handoff):
    start = text.index("PIN line_data[0]\n")
    match = re.compile(r"RECT\s+(\S+) (\S+) (\S+) (\S+) ;").search(text, start)
    left, bottom, right, top = (float(value) for value in match.groups())
    moved = f"RECT  {left + 0.1:.3f} {bottom:.3f} {right + 0.1:.3f} {top:.3f} ;"
    return text[:match.start()] + moved + text[match.end():]
