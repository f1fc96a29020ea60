SPOILS = "the func SDC at 155.52 MHz naming a register that the netlist lacks"
CHECK = "check_constraints.tcl"
MODE = "func_155"
VIEW = "marietta_hpp_func_155.sdc"
EXPECT = "does not read cleanly"


def spoil(text, handoff):
    return text.replace("[get_cells {u_fifo.", "[get_cells {u_fifo_gone.", 1)
