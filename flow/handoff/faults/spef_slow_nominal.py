SPOILS = "the slow SPEF with the nominal capacitance"
CHECK = "check_parasitics.py"
VIEW = "marietta_hpp_slow.spef"
EXPECT = "slow: capacitance"


def spoil(text, handoff):
    return text.replace("*C_UNIT 1.12 PF", "*C_UNIT 1 PF", 1)
