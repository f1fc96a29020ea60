set started [clock milliseconds]
set stage $::env(POWER_STAGE)
set out $::env(POWER_OUT)
if {$stage ni {place cts grt final}} {
  error "stage_power: unknown stage $stage"
}

# LIBRARIES AND LAYOUT
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
# OpenROAD cannot read the router's database, so it takes the stage's DEF.
if {[info exists ::env(POWER_DEF)]} {
  foreach lef $::env(POWER_LEFS) {
    read_lef $lef
  }
  read_def $::env(POWER_DEF)
} else {
  read_db $::env(POWER_DB)
}
source $::env(PLATFORM_DIR)/setRC_typical.tcl

proc parasitics {} {
  switch $::stage {
    place - cts { estimate_parasitics -placement }
    grt { estimate_parasitics -global_routing }
    final { read_spef $::env(POWER_SPEF) }
  }
}

# CONSTRAINTS
# The flow's SDC at the run's period. Before the tree the clocks stay ideal.
# Wires are estimated before the SDC for its port budgets and again after it,
# because loads set later are timed wrongly until then.
parasitics
if {$stage ne "place"} {
  set ::clock_tree_built 1
}
source $::env(SDC_FILE)
if {$stage ne "place"} {
  set_propagated_clock [all_clocks]
}
parasitics

# ACTIVITY TABLE
set_cmd_units -time ns
set table [open $::env(POWER_ACTIVITY)]
if {[gets $table] ne "pin\ttoggles_per_second\tduty"} {
  error "stage_power: $::env(POWER_ACTIVITY) has no pin table header"
}
set recorded [dict create]
while {[gets $table line] >= 0} {
  lassign [split $line \t] name toggles duty
  if {![string is double -strict $toggles] || ![string is double -strict $duty]} {
    error "stage_power: line not understood in $::env(POWER_ACTIVITY): $line"
  }
  dict set recorded $name [list [expr {$toggles * 1e-9}] $duty]
}
close $table

proc plain {object} {
  string map {\\ {}} [get_full_name $object]
}

# INPUTS
# A clock port takes its activity from its clock.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [$clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
foreach port [get_ports *] {
  set name [plain $port]
  if {[get_property $port direction] ne "input" || $name in $clock_ports} continue
  if {[dict exists $recorded $name]} {
    lassign [dict get $recorded $name] density duty
    set_power_activity -input_ports $port -density $density -duty $duty
  }
}

# INSTANCE PINS
set instances [sta::network_leaf_instances]
set counted {}
set unrecorded [dict create]
foreach inst $instances {
  if {[$inst liberty_cell] eq "NULL"} continue
  foreach pin [get_pins -quiet -of_objects $inst] {
    if {[$pin is_pwr_gnd] || [$pin net] eq "NULL"} continue
    lappend counted $pin
    set name [plain $pin]
    if {[dict exists $recorded $name]} {
      lassign [dict get $recorded $name] density duty
      set_power_activity -pins $pin -density $density -duty $duty
    } else {
      dict set unrecorded $name 1
    }
  }
}

# POWER BY INSTANCE
set scene [sta::cmd_scene]
set rows [open $out/instances.tsv w]
puts $rows "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
set sums {0.0 0.0 0.0 0.0}
foreach inst $instances {
  set power [sta::instance_power $inst $scene]
  set sums [lmap sum $sums part $power { expr {$sum + $part} }]
  puts $rows [join [list [plain $inst] [get_property $inst ref_name] {*}$power] \t]
}
close $rows

# PIN ACTIVITY
# Each pin with the activity that its power was computed with. A clock pin
# outside the gated branches takes its clock's, and a pin that the table
# missed, or whose value did not hold, counts as one without activity.
set pins [open $out/pins.tsv w]
set missing [open $out/pins_without_activity.txt w]
puts $pins "pin\ttoggles_per_second\tduty"
set without 0
foreach pin $counted {
  set name [plain $pin]
  lassign [get_property $pin activity] toggles duty origin
  puts $pins [join [list $name $toggles $duty] \t]
  if {[dict exists $unrecorded $name] || $origin ni {user clock}} {
    puts $missing "$name $origin"
    incr without
  }
}
close $pins
close $missing

# NETS FROM INPUT PORTS
# A net's switching power is booked to the cell that drives it, so nets
# driven from input ports are in no group. Before the tree they are the whole
# clock networks, so their power is given on a line of its own.
set volts [sta::OperatingConditions_voltage [[lindex [get_libs *] 0] default_operating_conditions]]
set port_power 0.0
set clock_port_power 0.0
foreach port [get_ports *] {
  set name [plain $port]
  if {[get_property $port direction] ne "input" || ![dict exists $recorded $name]} continue
  set net [[[sta::get_port_pin $port] term] net]
  if {$net eq "NULL"} continue
  set toggles [expr {[lindex [dict get $recorded $name] 0] * 1e9}]
  set power [expr {0.5 * [sta::Net_capacitance $net $scene max] * $volts * $volts * $toggles}]
  set port_power [expr {$port_power + $power}]
  if {$name in $clock_ports} {
    set clock_port_power [expr {$clock_port_power + $power}]
  }
}

# SUMMARY
report_power -digits 4 > $out/groups.txt
set share [expr {[llength $counted] ? 100.0 * $without / [llength $counted] : 100.0}]
lassign $sums internal switching leakage total
set summary [open $out/summary.txt w]
puts $summary [format "power of the %s stage at %s ns, typical corner" $stage $::env(SYS_PERIOD_NS)]
puts $summary [format "total %.3f mW: internal %.3f, switching %.3f, leakage %.4f" \
  [expr {$total * 1e3}] [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$leakage * 1e3}]]
puts $summary [format "pins %d, without activity %d (%.2f%%, at most 5%%)" [llength $counted] $without $share]
puts $summary [format "nets from input ports, in no group: %.3f mW switching, %.3f mW of it on clock ports" \
  [expr {$port_power * 1e3}] [expr {$clock_port_power * 1e3}]]
puts $summary [format "power step of %.0f s" [expr {([clock milliseconds] - $started) / 1000.0}]]
close $summary
if {$share > 5.0} {
  error "stage_power: $without of [llength $counted] pins have no activity, over 5%"
}
