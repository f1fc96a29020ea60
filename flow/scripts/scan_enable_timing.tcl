set stage [expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}]
set results $::env(RESULTS_DIR)

# LIBRARIES AND LAYOUT
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $results/[dict get {place 3_place.odb cts 4_cts.odb grt 5_1_grt.odb final 6_final.odb} $stage]
source $::env(PLATFORM_DIR)/setRC_slow.tcl

proc parasitics {} {
    switch $::stage {
        place - cts { estimate_parasitics -placement }
        grt { estimate_parasitics -global_routing }
        final { read_spef $::results/6_final.spef }
    }
}

# CONSTRAINTS
# Shift mode holds scan_en by case analysis, which leaves its tree untimed.
# The case is lifted and scan_en given the tester's budget of every other
# shift input, so that a change of scan_en is timed against the next edge.
set ::env(SIGNOFF_MODE) shift
parasitics
if {$stage ne "place"} {
    set ::clock_tree_built 1
}
source $::env(SDC_FILE)
if {$stage ne "place"} {
    set_propagated_clock [all_clocks]
}
unset_case_analysis [get_ports scan_en]
set_input_delay {*}$sys_outside -max 10.0 [get_ports scan_en]
set_input_delay {*}$sys_outside -min 0.0 [get_ports scan_en]
parasitics

# TREE
set block [ord::get_db_block]
set pending [list [[$block findBTerm scan_en] getNet]]
set buffers 0
set fanout 0
set sinks {}
while {[llength $pending]} {
    set net [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    set loads 0
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        incr loads
        set inst [$iterm getInst]
        if {[regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]} {
            incr buffers
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        } else {
            lappend sinks [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
        }
    }
    set fanout [expr {max($fanout, $loads)}]
}

# Buffers between the port and a sink
proc buffer_depth {pin} {
    set depth 0
    set net [[sta::sta_to_db_pin $pin] getNet]
    while {1} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} { return $depth }
        incr depth
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
}

# REPORT
set arrivals_max [lmap pin $sinks { get_property $pin arrival_max }]
set arrivals_min [lmap pin $sinks { get_property $pin arrival_min }]
set setup [lmap pin $sinks { get_property $pin slack_max }]
set hold [lmap pin $sinks { get_property $pin slack_min }]
set slews [lmap pin $sinks { get_property $pin slew_max }]
set depths [lmap pin $sinks { buffer_depth $pin }]
puts "scan_en, $stage, shift mode with scan_en released, slow corner, [expr {$stage eq "place" ? "ideal" : "propagated"}] clocks"
puts [format "sinks %d, buffers %d, buffer levels %d to %d, fanout at most %d" [llength $sinks] $buffers \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths] $fanout]
set port [get_ports scan_en]
puts [format "port to sink: %.3f ns earliest, %.3f ns latest; slew at most %.3f ns" \
    [expr {[tcl::mathfunc::min {*}$arrivals_min] - [get_property $port arrival_min]}] \
    [expr {[tcl::mathfunc::max {*}$arrivals_max] - [get_property $port arrival_max]}] [tcl::mathfunc::max {*}$slews]]
puts [format "setup slack %.3f ns, hold slack %.3f ns, with scan_en 10 ns after the edge" \
    [tcl::mathfunc::min {*}$setup] [tcl::mathfunc::min {*}$hold]]
report_checks -from [get_ports scan_en] -path_delay max -format full_clock_expanded -digits 3
