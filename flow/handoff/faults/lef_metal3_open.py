import re

SPOILS = "the abstract's obstruction on Metal3 left out"
CHECK = "check_abstract.tcl"
VIEW = "marietta_hpp.lef"
EXPECT = "no obstruction over the whole die on Metal3"


def spoil(text, handoff):
    start = text.index("\n  OBS\n")
    match = re.compile(r"\n\s*LAYER Metal3 ;\n\s*RECT [^;]*;").search(text, start)
    return text[:match.start()] + text[match.end():]
