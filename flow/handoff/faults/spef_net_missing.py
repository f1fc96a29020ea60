SPOILS = "the typical SPEF without its first net"
CHECK = "check_parasitics.py"
VIEW = "marietta_hpp_typ.spef"
EXPECT = "typ: 1 nets missing"


def spoil(text, handoff):
    start = text.index("\n*D_NET ")
    end = text.index("\n*END\n", start) + len("\n*END")
    return text[:start] + text[end:]
