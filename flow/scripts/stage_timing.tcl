set stage $::env(STAGE)
set corner $::env(CORNER)
set mode [expr {[info exists ::env(SIGNOFF_MODE)] ? $::env(SIGNOFF_MODE) : "flow"}]
set results $::env(RESULTS_DIR)

# LIBRARIES AND LAYOUT
# One corner a session, as sign-off times them
foreach lib $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $lib
}
set database [dict get {cts 4_cts.odb grt 5_1_grt.odb final 6_final.odb} $stage]
read_db $results/$database
source $::env(PLATFORM_DIR)/setRC_$corner.tcl

proc parasitics {} {
    switch $::stage {
        cts { estimate_parasitics -placement }
        grt { estimate_parasitics -global_routing }
        final { read_spef $::results/6_final.spef }
    }
}

# CONSTRAINTS
# The project's SDC, read after the tree as sign-off reads it. Wires come
# first so that the mean arrival for the port budgets sees them, and again
# after it, because loads set later are timed wrongly until then.
parasitics
set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
parasitics

set wires [dict get {cts "placement estimate" grt "global routes" final "extracted wires"} $stage]
set report [open $::env(REPORT) a]
puts $report "== $stage, $mode mode, $corner corner, propagated clocks, $wires"
puts $report ""

# PATHS
# For each path: its levels of logic, the arrival at its start (launch clock
# latency and clock-to-output, or the input delay), the delay in cells and in
# wires after that, and the capture clock's latency less the launch clock's
# (skew, positive when it helps setup; none at a port). Latency is taken
# midway between the early and the late arrival, as the port budgets take it.
proc latency {pin} {
    expr {([get_property $pin arrival_min_rise] + [get_property $pin arrival_max_rise]) / 2}
}

proc clock_pin_latency {pin} {
    foreach other [get_pins -of_objects [get_property $pin instance] -filter "direction == input"] {
        if {[get_property $other is_register_clock]} { return [latency $other] }
    }
    return 0.0
}

proc describe {end} {
    set cells 0.0
    set wires 0.0
    set levels {}
    set last ""
    foreach point [get_property $end points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$last eq ""} {
            set start $arrival
        } elseif {[get_property $pin direction] eq "output" && ![get_property $pin is_port]} {
            set cells [expr {$cells + $arrival - $last}]
            lappend levels [get_full_name [get_property $pin instance]]
        } else {
            set wires [expr {$wires + $arrival - $last}]
        }
        set last $arrival
    }
    set launch [get_property $end startpoint]
    set capture [get_property $end endpoint]
    if {[get_property $launch is_port] || [get_property $capture is_port]} {
        set skew "-"
    } else {
        set skew [format %.3f [expr {[clock_pin_latency $capture] - [clock_pin_latency $launch]}]]
    }
    format "%8.3f %6d %7.3f %7.3f %7.3f %7s  %s -> %s" [get_property $end slack] [llength [lsort -unique $levels]] \
        $start $cells $wires $skew [get_full_name $launch] [get_full_name $capture]
}

# SLACK BY CLOCK
# One path to each endpoint, grouped by the clock that captures it. Paths from
# unclocked inputs count under their endpoint's clock. The five worst of each
# clock are described at once, because a later search retires the paths.
proc slack_by_clock {delay} {
    set by_clock [dict create]
    foreach end [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        set clock [get_property $end endpoint_clock]
        set name [expr {$clock in {"" NULL} ? "none" : [get_name $clock]}]
        dict lappend by_clock $name [list [get_property $end slack] $end]
    }
    dict map {name items} $by_clock {
        set worst [lmap item [lrange [lsort -real -index 0 $items] 0 4] { describe [lindex $item 1] }]
        list [lmap item $items { lindex $item 0 }] $worst
    }
}

set setup [slack_by_clock max]
set hold [slack_by_clock min]
puts $report [format "%-10s %10s %10s %8s %10s %10s %8s %9s" clock "setup WNS" "setup TNS" failing "hold WNS" "hold TNS" failing endpoints]
foreach name [lsort -unique [concat [dict keys $setup] [dict keys $hold]]] {
    set row [list $name]
    foreach table [list $setup $hold] {
        set slacks [expr {[dict exists $table $name] ? [lindex [dict get $table $name] 0] : {}}]
        set negative [lmap slack $slacks { expr {$slack < 0 ? $slack : [continue]} }]
        lappend row [expr {[llength $slacks] ? [tcl::mathfunc::min {*}$slacks] : 0.0}] \
            [expr {[llength $negative] ? [tcl::mathop::+ {*}$negative] : 0.0}] [llength $negative]
        set count [llength $slacks]
    }
    puts $report [format "%-10s %10.3f %10.3f %8d %10.3f %10.3f %8d %9d" {*}$row $count]
}

# STAGE MARGIN
# Before extraction a stage's setup slack is read less its margin against sign-off
set margin_names {cts CTS_STAGE_MARGIN grt GRT_STAGE_MARGIN}
if {[dict exists $margin_names $stage] && [info exists ::env([dict get $margin_names $stage])]} {
    set margin $::env([dict get $margin_names $stage])
    set worst [tcl::mathfunc::min {*}[concat {*}[lmap {name entry} $setup { lindex $entry 0 }]]]
    puts $report [format "setup WNS less the stage margin of %.2f ns: %.3f ns" $margin [expr {$worst - $margin}]]
}
puts $report ""

# CLOCK TREES
# Memories count as sinks here. The port registers are
# the ends and starts of paths from inputs and to outputs, held against the
# mean of the other registers.
proc port_registers {} {
    set pins {}
    foreach end [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        lappend pins [get_property [get_property $end endpoint] instance]
    }
    foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $end startpoint]
        if {![get_property $start is_port]} { lappend pins [get_property $start instance] }
    }
    set names {}
    foreach inst $pins { dict set names [get_full_name $inst] 1 }
    return $names
}

set at_ports [port_registers]
puts $report [format "%-10s %6s %7s %8s %8s %8s %8s %8s %9s %10s" clock sinks memories "min ns" "mean ns" "max ns" "skew ns" "late ns" "slew ns" "ports ns"]
foreach clock [all_clocks] {
    set name [get_name $clock]
    set times {}
    set registers {}
    set memories 0
    set late 0.0
    set slew 0.0
    set ports {}
    foreach pin [all_registers -rise_clock $clock -clock_pins] {
        set instance [get_property $pin instance]
        set time [latency $pin]
        lappend times $time
        set late [expr {max($late, [get_property $pin arrival_max_rise])}]
        set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
        if {[get_property $instance is_memory]} {
            incr memories
            continue
        }
        lappend registers $time
        if {[dict exists $at_ports [get_full_name $instance]]} { lappend ports $time }
    }
    if {![llength $registers]} {
        puts $report "$name: no registers"
        continue
    }
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    set off [expr {[llength $ports] ? max(abs([tcl::mathfunc::min {*}$ports] - $mean), abs([tcl::mathfunc::max {*}$ports] - $mean)) : 0.0}]
    puts $report [format "%-10s %6d %7d %8.3f %8.3f %8.3f %8.3f %8.3f %9.3f %10.3f" $name [llength $times] $memories \
        [tcl::mathfunc::min {*}$times] $mean [tcl::mathfunc::max {*}$times] \
        [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}] $late $slew $off]
}
puts $report "(skew: spread of latency over all sinks; late: latest late arrival; ports: port registers' furthest offset from the register mean)"
puts $report ""

# NETS OVER THE FANOUT LIMIT
set block [ord::get_db_block]
set wide {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set loads [llength [lmap iterm [$net getITerms] { expr {[$iterm isOutputSignal] ? [continue] : 1} }]]
    if {$loads > 8} { lappend wide "[$net getName] ($loads)" }
}
puts $report "nets with more than 8 loads: [llength $wide] [lrange $wide 0 4]"

# SLEW
# The worst slew at any input pin, and the pins over 0.6 ns, the bound that
# the flow holds at the slow corner
set bound 0.6
set worst_slew 0.0
set worst_pin none
set over 0
foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin [get_full_name $pin]
    }
    if {$slew > $bound} { incr over }
}
puts $report [format "worst slew: %.3f ns at %s; input pins over %.1f ns: %d" $worst_slew $worst_pin $bound $over]
puts $report ""
close $report

set paths [open $::env(PATHS) a]
puts $paths "== $stage, $mode mode, $corner corner, $wires"
foreach {title table} [list setup $setup hold $hold] {
    puts $paths ""
    puts $paths [format "%-8s %-8s %8s %6s %7s %7s %7s %7s  %s" $title clock slack levels start cells wires skew "startpoint -> endpoint"]
    foreach name [lsort [dict keys $table]] {
        foreach line [lindex [dict get $table $name] 1] {
            puts $paths [format "%-8s %-8s %s" $title $name $line]
        }
    }
}
puts $paths ""
close $paths
