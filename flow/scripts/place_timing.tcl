# SLOW CORNER, IDEAL CLOCKS
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC_slow.tcl
estimate_parasitics -placement

set report [open $::env(REPORTS_DIR)/place_timing.txt w]
puts $report "Placement, slow corner 1.08 V 125 C, ideal clocks, derates and uncertainty from the flow SDC"
puts $report ""

# SLACK BY CLOCK
# One path to each endpoint, grouped by the clock that captures it, bounds by
# set_max_delay included. Paths from unclocked inputs count under their endpoint's clock.
set ends [find_timing_paths -path_delay max -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
set by_clock [dict create]
foreach end $ends {
    set clock [get_property $end endpoint_clock]
    set name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
    dict lappend by_clock $name [list [get_property $end slack] $end]
}

puts $report [format "%-10s %10s %10s %10s %10s" clock "WNS ns" "TNS ns" failing endpoints]
foreach name [lsort [dict keys $by_clock]] {
    set slacks [lmap item [dict get $by_clock $name] { lindex $item 0 }]
    set negative [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
    puts $report [format "%-10s %10.3f %10.3f %10d %10d" $name [tcl::mathfunc::min {*}$slacks] \
        [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}] [llength $negative] [llength $slacks]]
}
puts $report ""

# WORST PATHS
# Levels count the cells between the launching and the capturing register.
proc levels {end} {
    set cells {}
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} continue
        lappend cells [get_full_name [get_property $pin instance]]
    }
    return [expr {max([llength [lsort -unique $cells]] - 1, 0)}]
}

proc worst_paths {report by_clock title keep} {
    puts $report $title
    puts $report [format "%-8s %8s %6s  %s" clock slack levels "startpoint -> endpoint"]
    foreach name [lsort [dict keys $by_clock]] {
        set items [lsort -real -index 0 [dict get $by_clock $name]]
        set items [lmap item $items { expr {[{*}$keep [lindex $item 1]] ? $item : [continue]} }]
        foreach item [lrange $items 0 4] {
            lassign $item slack end
            puts $report [format "%-8s %8.3f %6d  %s -> %s" $name $slack [levels $end] \
                [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]
        }
    }
    puts $report ""
}

proc any_path {end} { return 1 }
proc between_registers {end} {
    expr {![get_property [get_property $end startpoint] is_port] && ![get_property [get_property $end endpoint] is_port]}
}

worst_paths $report $by_clock "Worst paths" any_path
worst_paths $report $by_clock "Worst paths between registers" between_registers

# HOLD
puts $report [format "hold WNS at the slow corner: %.3f ns" [worst_slack -min]]
puts $report [format "setup WNS %.3f ns, TNS %.3f ns" [worst_slack -max] [total_negative_slack -max]]
puts $report [format "setup WNS less the placement stage margin of %.2f ns: %.3f ns" \
    $::env(PLACE_STAGE_MARGIN) [expr {[worst_slack -max] - $::env(PLACE_STAGE_MARGIN)}]]

# UTILIZATION
set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $units / $units}]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
puts $report [format "core %.0f um2, macros %.0f um2, standard cells %.0f um2, utilization %.1f%%" \
    $core_area $macro_area $cell_area [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $report
