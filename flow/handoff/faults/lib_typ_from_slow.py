import os

SPOILS = "the typical func view at 155.52 MHz replaced by the slow one"
CHECK = "check_timing_views.tcl"
MODE = "func_155"
VIEW = "marietta_hpp_func_155_typ_1p20V_25C.lib"
EXPECT = "typ: "


def spoil(text, handoff):
    with open(os.path.join(handoff, "marietta_hpp_func_155_slow_1p08V_125C.lib")) as file:
        slow = file.read()
    return slow.replace("marietta_hpp_func_155_slow_1p08V_125C", "marietta_hpp_func_155_typ_1p20V_25C")
