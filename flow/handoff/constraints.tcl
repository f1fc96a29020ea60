set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set mode $::env(MODE)
source [file join [file dirname [info script]] views.tcl]
lassign [handoff_view $mode] sdc_mode sys_period

foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $handoff/${design}_slow.spef

# BLOCK CONSTRAINTS
# The project's SDC as sign-off reads it for this mode and grade, after the
# tree and with the wires in place, so that the port budgets count from this
# layout's mean clock arrival. The written file holds the result in plain SDC,
# with the budgets' reference registers named.
set ::env(SIGNOFF_MODE) $sdc_mode
set ::env(SYS_PERIOD_NS) $sys_period
set ::clock_tree_built 1
source $::env(SDC_FILE)
# The constraint file sets its own 'mode', the set's base mode
set mode $::env(MODE)
set_propagated_clock [all_clocks]
write_sdc $handoff/${design}_$mode.sdc

# VIEW CONSTRAINTS
# The timing writer takes clocks, case analysis, derates and the exceptions
# inside the block. It sets its own port delays and loads, and it counts the
# clock port's driving cell into every arc, so those lines are left out. A
# bound from input ports to cells inside, as on the resets, cannot be
# written as an arc: those ports are made false paths for the writer, and the
# bound goes to the top's constraints with the block's share taken off.
set source [open $handoff/${design}_$mode.sdc]
set views [open $work/views_$mode.sdc w]
set bounds [open $work/bounds_$mode.sdc w]
set command ""
set kept 0
set dropped 0
set bounded {}
foreach line [split [read $source] \n] {
  append command $line \n
  if {[string index $line end] eq "\\"} continue
  regexp {^\s*(\S*)} $command -> name
  if {$name in {set_driving_cell set_input_delay set_output_delay set_load}} {
    incr dropped
  } elseif {[string match "set_*_path" $name] || [string match "set_*_delay" $name]} {
    if {![string match "*get_ports*" $command]} {
      puts -nonewline $views $command
      incr kept
    } else {
      incr dropped
      if {$name eq "set_max_delay" && [regexp -- {-from [^-]*get_ports.*-to [^-]*get_(cells|pins)} $command]} {
        puts -nonewline $bounds $command
        foreach {match port} [regexp -all -inline {get_ports \{([^\}]+)\}} $command] {
          lappend bounded $port
        }
      }
    }
  } elseif {$name ne ""} {
    puts -nonewline $views $command
    incr kept
  }
  set command ""
}
close $source
close $bounds
close $views

set ports [lsort -unique $bounded]
set false_paths [open $work/view_false_paths_$mode.sdc w]
if {[llength $ports]} {
  puts $false_paths "set_false_path -from \[get_ports {$ports}\]"
}
close $false_paths
puts "views_$mode.sdc: $kept commands kept, $dropped left out, bounded inputs made false paths: $ports"
