# VIEWS OF THE POWER RUN
# The views that sign-off's power run read: the typical corner, the memories'
# views from its own folder, the routed netlist, the typical extraction and
# every pin's activity from the workload.
set run $::env(POWER_RUN)
read_liberty $::env(POWER_LIBERTY)
set macro_libs [lsort [glob -nocomplain $run/power/macro*.lib]]
if {![llength $macro_libs]} {
  error "no memory views in $run/power"
}
foreach lib $macro_libs {
  read_liberty $lib
}
read_verilog $run/layout/final.v
link_design $::env(DESIGN_NAME)

set spef [glob -nocomplain $run/parasitics/typ_*.spef]
if {[llength $spef] != 1} {
  error "expected one typ_*.spef in $run/parasitics, found [llength $spef]"
}
set stream [open $spef]
set divider /
while {[gets $stream line] >= 0} {
  if {[regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line]} break
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

set_cmd_units -time ns -capacitance pF -resistance kOhm
source $run/power/ports.sdc
namespace eval ::so {}
source $run/activity/activity.tcl

# CLOCK SINKS
# Every cell with a clock pin: registers, memories and clock gates.
set sinks {}
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} continue
  set clocks {}
  set others {}
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    # The duty is taken from the table itself, because the pin's property
    # rounds it to three places.
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[lindex [get_property $pin activity] 2] ne "user" || ![info exists ::so::activity($name)]} {
      error "[get_full_name $pin] has no activity from the workload"
    }
    if {[get_property $pin is_clock]} {
      lappend clocks $pin
    } else {
      lappend others [list $pin [lindex $::so::activity($name) 1]]
    }
  }
  if {[llength $clocks]} {
    lappend sinks [list $inst $clocks $others]
  }
}
if {![llength $sinks]} {
  error "no instance with a clock pin"
}

# WORKLOAD ACTIVITY
set scene [sta::cmd_scene]
set workload {}
foreach sink $sinks {
  lappend workload [lrange [sta::instance_power [lindex $sink 0] $scene] 0 2]
}

# CLOCK PINS ALONE
# Every other pin of a sink keeps its duty, which weights the state-dependent
# power tables, and stops toggling. What the sink then draws is the power of
# its clock pins.
foreach sink $sinks {
  foreach other [lindex $sink 2] {
    lassign $other pin duty
    sta::set_power_pin_activity $pin 0 $duty
  }
}

set table [open $::env(CLOCK_PIN_POWER) w]
set columns {instance cell clock_pins clock_toggles internal_w switching_w leakage_w}
puts $table [join [concat $columns clock_internal_w clock_switching_w clock_leakage_w] \t]
foreach sink $sinks power $workload {
  lassign $sink inst clocks
  set names [lmap pin $clocks { get_property $pin lib_pin_name }]
  set toggles [lmap pin $clocks { lindex [get_property $pin activity] 0 }]
  puts $table [join [list [string map {\\ {}} [get_full_name $inst]] [get_property $inst ref_name] \
    [join $names ,] [join $toggles ,] {*}$power {*}[lrange [sta::instance_power $inst $scene] 0 2]] \t]
}
close $table
puts "clock pins: [llength $sinks] cells with a clock pin"
