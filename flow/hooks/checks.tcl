source [file join [file dirname [info script]] .. spares spares.tcl]

# The flow sources its hooks inside a procedure, so the checks keep their
# faults in a namespace and raise one error at the end of the stage.
namespace eval checks {
    variable faults {}
}

proc checks::fault {text} {
    variable faults
    lappend faults $text
    puts "CHECK FAIL: $text"
}

proc checks::finish {stage} {
    variable faults
    if {[llength $faults]} {
        set count [llength $faults]
        set faults {}
        error "$stage checks failed: $count faults, listed above as CHECK FAIL"
    }
    puts "CHECK PASS: $stage"
}

# SUPPLIES
proc checks::supplies {} {
    set block [ord::get_db_block]
    set open 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            set mterm [$iterm getMTerm]
            if {[$mterm getSigType] ni {POWER GROUND}} continue
            if {[$iterm getNet] eq "NULL"} {
                if {$open < 20} { fault "supply pin [$inst getName]/[$mterm getName] is not connected" }
                incr open
            }
        }
    }
    if {$open > 20} { fault "[expr {$open - 20}] more supply pins are not connected" }

    foreach net [$block getNets] {
        if {[$net getSigType] ni {POWER GROUND}} continue
        if {[catch { check_power_grid -net [$net getName] } message]} {
            fault "power grid of [$net getName]: $message"
        }
    }
}

# MACROS
proc checks::macros {} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[ord::get_db_tech] getManufacturingGrid]
    set placed {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED PLACED COVER}} {
            fault "macro $name is not placed ([$inst getPlacementStatus])"
            continue
        }
        if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
            fault "macro $name is not fixed ([$inst getPlacementStatus])"
        }
        set box [$inst getBBox]
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            fault "macro $name lies outside the core"
        }
        lassign [$inst getLocation] x y
        if {$x % $grid || $y % $grid} {
            fault "macro $name is off the manufacturing grid at $x $y"
        }
        foreach other $placed {
            set other_box [$other getBBox]
            if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
                [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
                fault "macros $name and [$other getName] overlap"
            }
        }
        lappend placed $inst
    }
    if {![llength $placed]} { fault "the design has no macros" }
}

# PLACEMENT
proc checks::placement {} {
    if {[catch { check_placement -verbose } message]} {
        fault "illegal placement: $message"
    }
}

# CONSTRAINTS
# The SDC is read again with every query required to match, and with each
# exception recorded, so that one that matches no path is found.
proc checks::constraints {sdc} {
    variable exceptions {}
    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
        rename ::$command ::checks::real_$command
        proc ::$command {args} [format {
            set found [::checks::real_%1$s {*}$args]
            if {![llength $found] && "-quiet" ni $args} {
                ::checks::fault "%1$s [lindex $args end] matches nothing"
            }
            return $found
        } $command]
    }
    foreach command {set_max_delay set_false_path set_multicycle_path} {
        rename ::$command ::checks::real_$command
        proc ::$command {args} [format {
            lappend ::checks::exceptions [list %1$s $args]
            ::checks::real_%1$s {*}$args
        } $command]
    }

    set failed [catch { uplevel #0 [list source $sdc] } message]

    foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells set_max_delay set_false_path set_multicycle_path} {
        rename ::$command {}
        rename ::checks::real_$command ::$command
    }
    if {$failed} {
        fault "$sdc: $message"
        return
    }

    foreach exception $exceptions {
        lassign $exception command words
        set query {}
        set unstitched 0
        for {set index 0} {$index < [llength $words]} {incr index} {
            set word [lindex $words $index]
            if {$word in {-from -to -through -rise_from -fall_from -rise_to -fall_to -rise_through -fall_through}} {
                set objects [lindex $words [incr index]]
                lappend query $word $objects
                if {[unstitched_ports $objects]} { set unstitched 1 }
            }
        }
        if {$unstitched} {
            puts "CHECK NOTE: $command [describe $query] names scan ports that are not stitched yet"
            continue
        }
        if {[catch { find_timing_paths {*}$query -path_delay max -unconstrained -group_path_count 1 } paths]} {
            fault "$command [describe $query]: $paths"
        } elseif {![llength $paths]} {
            fault "$command [describe $query] matches no path"
        }
    }
}

# Whether all the objects are scan ports before stitching: outputs that tie
# cells drive, or inputs that drive nothing.
proc checks::unstitched_ports {objects} {
    set block [ord::get_db_block]
    set ports 0
    foreach object $objects {
        if {[catch { get_full_name $object } name] || [set term [$block findBTerm $name]] eq "NULL"} { return 0 }
        set net [$term getNet]
        if {$net eq "NULL"} { return 0 }
        set iterms [$net getITerms]
        if {[$term getIoType] eq "INPUT"} {
            if {[llength $iterms]} { return 0 }
        } else {
            set drivers [lmap iterm $iterms { expr {[$iterm isOutputSignal] ? [[[$iterm getInst] getMaster] getName] : [continue]} }]
            if {![llength $drivers] || [llength [lsearch -all -inline -not -glob $drivers sg13g2_tie*]]} { return 0 }
        }
        incr ports
    }
    return [expr {$ports > 0}]
}

proc checks::describe {query} {
    set words {}
    foreach {option objects} $query {
        set names [lmap object [lrange $objects 0 1] { get_full_name $object }]
        if {[llength $objects] > 2} { lappend names "and [expr {[llength $objects] - 2}] more" }
        lappend words $option [join $names " "]
    }
    return [join $words " "]
}

# TIMING COVERAGE
# check_setup counts an endpoint that only a set_max_delay from an unclocked
# input reaches as unconstrained, so such endpoints are passed when that bound holds a path.
proc checks::coverage {} {
    # Each warning is a line followed by its pins, indented
    sta::with_output_to_variable report { check_setup -verbose -no_clock -multiple_clock -loops -generated_clocks }
    set warnings {}
    set spare_pins 0
    foreach line [split [string trim $report] "\n"] {
        if {[regexp {^\s+(\S+)$} $line -> name] && [llength $warnings]} {
            set pin [get_pins -quiet $name]
            if {$pin ne "" && [spare_is_idle [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
                incr spare_pins
                continue
            }
            lset warnings end 1 [concat [lindex $warnings end 1] [list $name]]
        } elseif {$line ne ""} {
            lappend warnings [list $line {} [regexp {^\s+\S+$} $line]]
        }
    }
    set listed 0
    foreach warning $warnings {
        lassign $warning line names
        if {[regexp {^\s*Warning: There (are|is) \d+ } $line] && ![llength $names]} continue
        if {$listed > 20} break
        fault "check_setup: $line [lrange $names 0 9]"
        incr listed
    }
    puts "coverage: $spare_pins pins of idle spares left out of the clock checks"

    sta::with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set open {}
    set spares 0
    foreach line [split $report "\n"] {
        if {![regexp {^\s+(\S+)$} $line -> name]} continue
        set pin [get_pins -quiet $name]
        if {$pin ne "" && [spare_is_idle [sta::sta_to_db_inst [get_cells -of_objects $pin]]]} {
            incr spares
            continue
        }
        if {$pin eq ""} { set pin [get_ports -quiet $name] }
        if {$pin eq "" || ![llength [find_timing_paths -to $pin -path_delay max -group_path_count 1]]} {
            lappend open $name
        }
    }
    puts "coverage: $spares endpoints of idle spares left out"
    foreach name [lrange $open 0 19] { fault "unconstrained endpoint $name" }
    if {[llength $open] > 20} { fault "[expr {[llength $open] - 20}] more unconstrained endpoints" }
}

# CROSSINGS
# A path between the two asynchronous clocks that no set_max_delay bounds is
# timed as if the clocks were related, against an edge pair that never occurs.
proc checks::crossings {} {
    foreach launch [all_clocks] {
        foreach capture [all_clocks] {
            if {$launch eq $capture} continue
            set paths [find_timing_paths -from $launch -to $capture -path_group [get_name $capture] -path_delay max -group_path_count 5]
            foreach end $paths {
                fault "crossing [get_name $launch] to [get_name $capture] without a bound:\
                    [get_full_name [get_property $end startpoint]] -> [get_full_name [get_property $end endpoint]]"
            }
        }
    }
}
