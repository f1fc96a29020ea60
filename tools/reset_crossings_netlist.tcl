set work $::env(CROSSING_WORK)
set wrapper $::env(CROSSING_WRAPPER)

# BLACK BOXES
set_thread_count $::env(CROSSING_THREADS)
read_liberty {*}$::env(CROSSING_LIBERTY)

# REGISTERS AS WRITTEN
# Constant and equal registers stay, so that every register of the RTL is
# judged under its own name.
set_design_rules -same_polarity -keep_macros -keep_cells
set_register_policy keep
set_keep_registers

# DESIGN IN FUNCTIONAL MODE
read_rtl -top $wrapper {*}$::env(CROSSING_RTL) $work/$wrapper.sv

# GENERIC NETLIST
# The optimised one-bit gates are written before mapping, and the run ends there.
synthesize -dump opt=$work/generic.gates.v -stop_after opt
write_json -netlist $work/generic.gates.v -top $wrapper -generic $work/generic.json
