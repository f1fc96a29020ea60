SPOILS = "the top's func constraints bounding a pin that the block lacks"
CHECK = "check_timing_views.tcl"
MODE = "func"
VIEW = "marietta_hpp_top_func.sdc"
EXPECT = "marietta_hpp_top_func.sdc does not read"


def spoil(text, handoff):
    return text.replace("_instance/sys_rst_n]", "_instance/sys_reset_n]", 1)
