# SLOW CORNER, EXTRACTED WIRES
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]

# CLOCK TO OUTPUT BY LANE
# The latest arrival at each mapper port from the launching edge at the
# clock pin, so clock latency included, and the worst port of each lane.
# Lane 0 is in map_data[127:120], map_spe[15] and map_j1[15].
set lanes [dict create]
foreach port [get_ports map_*] {
    set name [get_full_name $port]
    set path [lindex [find_timing_paths -to $port -path_delay max -group_path_count 1] 0]
    if {$path eq ""} {
        error "map_outputs: no path to $name"
    }
    set delay [get_property $path arrival]
    set lane control
    if {[regexp {^map_(data|spe|j1)\[(\d+)\]} $name -> field bit]} {
        set width [dict get {data 8 spe 1 j1 1} $field]
        set lane [expr {15 - $bit / $width}]
    }
    if {![dict exists $lanes $lane] || $delay > [lindex [dict get $lanes $lane] 0]} {
        dict set lanes $lane [list $delay $name [get_property $path slack]]
    }
}

set report [open $::env(REPORT) w]
puts $report "Mapper ports, slow corner, extracted wires: clock to output of each lane's worst port (ns)"
puts $report [format "%-8s %8s %8s  %s" lane delay slack port]
set delays {}
foreach lane [lsort -dictionary [dict keys $lanes]] {
    lassign [dict get $lanes $lane] delay name slack
    puts $report [format "%-8s %8.3f %8.3f  %s" $lane $delay $slack $name]
    if {$lane ne "control"} {
        lappend delays $delay
    }
}
set low [tcl::mathfunc::min {*}$delays]
set high [tcl::mathfunc::max {*}$delays]
puts $report [format "lanes: %.3f to %.3f ns, spread %.3f ns" $low $high [expr {$high - $low}]]
close $report
