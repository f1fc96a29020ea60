import re

SPOILS = "the late clock of the slow func view at 155.52 MHz to map_data[5] made 50 ps longer"
CHECK = "check_timing_views.tcl"
MODE = "func_155"
VIEW = "marietta_hpp_func_155_slow_1p08V_125C.lib"
EXPECT = "slow: late of map_data[5]"


def spoil(text, handoff):
    start = text.index('pin("map_data[5]")')
    end = text.index('\n    pin(', start)
    pin = text[start:end]

    def longer(match):
        values = match.group(0)
        return re.sub(r"-?\d+\.\d+", lambda number: f"{float(number.group(0)) + 0.05:.5f}", values)

    # The late arcs are the timing groups without an sdf_cond
    groups = re.split(r"(?=\n      timing\(\) \{)", pin)
    groups = [group if "sdf_cond" in group else
              re.sub(r"cell_(rise|fall)\([^)]*\) \{[^}]*\}", longer, group) for group in groups]
    return text[:start] + "".join(groups) + text[end:]
