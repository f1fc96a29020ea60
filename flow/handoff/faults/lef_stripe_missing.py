import re

SPOILS = "the abstract's VDD pin without its first TopMetal1 stripe"
CHECK = "check_abstract.tcl"
VIEW = "marietta_hpp.lef"
EXPECT = "supply pin VDD does not match"


def spoil(text, handoff):
    start = text.index("PIN VDD\n")
    match = re.compile(r"\n\s*RECT [^;]*;").search(text, start)
    return text[:match.start()] + text[match.end():]
