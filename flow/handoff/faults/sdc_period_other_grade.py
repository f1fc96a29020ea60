SPOILS = "the 140 MHz func SDC with the 155.52 MHz system period"
CHECK = "check_constraints.tcl"
MODE = "func_140"
VIEW = "marietta_hpp_func_140.sdc"
EXPECT = "gives sys_clk a period of 6.430 ns"


def spoil(text, handoff):
    import re
    return re.sub(r"(create_clock -name sys_clk -period )7\.142\d*", r"\g<1>6.4300", text, count=1)
