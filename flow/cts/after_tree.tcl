# TAPS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] balance.tcl]

# CONSTRAINTS AFTER THE TREE
# The SDC measures the mean register arrival for the port budgets once the
# tree is built.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup is repaired to the stage margin of the tree's estimate.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_STAGE_MARGIN)
repair_timing_helper
detailed_placement
check_placement -verbose
