SPOILS = "the top's func constraints at 155.52 MHz bounding a pin that the block lacks"
CHECK = "check_timing_views.tcl"
MODE = "func_155"
VIEW = "marietta_hpp_top_func_155.sdc"
EXPECT = "marietta_hpp_top_func_155.sdc does not read"


def spoil(text, handoff):
    return text.replace("_instance/sys_rst_n]", "_instance/sys_reset_n]", 1)
