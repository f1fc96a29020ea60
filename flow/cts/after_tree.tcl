# SPARE CLOCK LEAVES
source [file join [file dirname [info script]] .. spares spares.tcl]
source [file join [file dirname [info script]] spare_clock.tcl]

# TAPS
set_propagated_clock [all_clocks]
estimate_parasitics -placement
source [file join [file dirname [info script]] balance.tcl]
source [file join [file dirname [info script]] memory_read_skew.tcl]
source [file join [file dirname [info script]] clock_fanout.tcl]

# CONSTRAINTS AFTER THE TREE
# The SDC measures the mean register arrival for the port budgets once the
# tree is built.
set ::clock_tree_built 1
uplevel #0 [list source $::env(CONSTRAINTS_SDC)]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# TREE CELLS ALLOWED AGAIN
unset_dont_use $::tree_barred_cells

# TREE KEPT FROM REPAIR
# Repair sizes cells for slack and area, the tree's buffers too, and buf_1 is
# allowed again. Every buffer and inverter that drives a clock net is kept as
# the tree builder sized it, so that clock nets keep to the clock cells.
set kept 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isOutputSignal] && [regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
            $inst setDoNotTouch 1
            incr kept
        }
    }
}
puts "after_tree: $kept clock buffers and inverters kept from repair"

# SPARE FLOPS KEPT FROM REPAIR
# The tree builder stops at a flop that may not be touched, so the spare
# flops are kept only now.
source [file join [file dirname [info script]] .. spares spares.tcl]
set kept 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match "${::spare_prefix}*" [$inst getName]] && [[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
        incr kept
    }
}
puts "after_tree: $kept spare flops kept from repair"

# REPAIR
# Setup is repaired to the stage margin of the tree's estimate.
set ::env(SETUP_SLACK_MARGIN) $::env(CTS_STAGE_MARGIN)
repair_timing_helper

# POWER RECOVERY
# Downsizing to the tree's stage margin, before the stage report. Hold is
# repaired again, since smaller cells can change the early paths.
repair_timing -recover_power $::env(POWER_RECOVERY_PERCENT) -setup_margin $::env(CTS_STAGE_MARGIN)
repair_timing_helper -hold
detailed_placement
check_placement -verbose
