set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set mode $::env(MODE)
source [file join [file dirname [info script]] views.tcl]
lassign [handoff_view $mode] sdc_mode sys_period periods
set faults {}

# NETLIST
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $::env(PLATFORM_DIR)/lef/$macro.lef
}
foreach lib $::env(TYP_LIB_FILES) {
  read_liberty $lib
}
read_verilog $handoff/$design.v
link_design $design

set report [open $::env(HANDOFF_REPORT) a]
puts $report "== $mode constraints against $design.v"

# READING
# The SDC must read without a message, so every name in it is found in the
# netlist. Clocks, port delays and the test controls are listed.
set test_value [dict get {func 0 shift 1} $sdc_mode]
set sdc $handoff/${design}_$mode.sdc
sta::redirect_string_begin
set failed [catch {read_sdc $sdc} message]
set messages [string trim [sta::redirect_string_end]]
if {$failed || $messages ne ""} {
  set lines [split [string trim "$message\n$messages"] \n]
  lappend faults "${design}_$mode.sdc does not read cleanly ([llength $lines] messages): [join [lrange $lines 0 2] { }]"
}

set clocks [lmap clock [all_clocks] { format "%s %.3f ns" [get_name $clock] [get_property $clock period] }]
set file [open $sdc]
set text [read $file]
close $file
set cases [regexp -all -inline -line {^set_case_analysis .*$} $text]
set inputs [regexp -all -line {^set_input_delay} $text]
set outputs [regexp -all -line {^set_output_delay} $text]
puts $report "clocks [join $clocks {, }]; $inputs input and $outputs output delays; [join $cases {, }]"
if {[llength $clocks] != 2} {
  lappend faults "${design}_$mode.sdc has [llength $clocks] clocks"
}
# PERIODS
# Each set carries its grade's system period, and shift its 40 ns clocks.
dict for {name period} $periods {
  set clock [get_clocks -quiet $name]
  if {![llength $clock]} {
    lappend faults "${design}_$mode.sdc has no clock $name"
  } elseif {[format %.3f [get_property $clock period]] ne $period} {
    lappend faults "${design}_$mode.sdc gives $name a period of [format %.3f [get_property $clock period]] ns, the set's is $period ns"
  }
}
foreach port {scan_en test_mode} {
  if {"set_case_analysis $test_value \[get_ports {$port}\]" ni $cases} {
    lappend faults "${design}_$mode.sdc does not hold $port at $test_value"
  }
}

foreach fault $faults {
  puts $report "FAULT: $fault"
}
puts $report [expr {[llength $faults] ? "$mode constraints: FAIL" : "$mode constraints: PASS"}]
puts $report ""
close $report
if {[llength $faults]} {
  error "check_constraints: [llength $faults] faults"
}
