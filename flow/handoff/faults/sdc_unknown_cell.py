SPOILS = "the func SDC naming a register that the netlist lacks"
CHECK = "check_constraints.tcl"
MODE = "func"
VIEW = "marietta_hpp_func.sdc"
EXPECT = "does not read cleanly"


def spoil(text, handoff):
    return text.replace("[get_cells {u_fifo.", "[get_cells {u_fifo_gone.", 1)
