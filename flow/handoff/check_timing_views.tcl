set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set mode $::env(MODE)
set corners {slow typ fast}
set tolerance 0.020
set faults {}

# VIEWS
read_lef $::env(PLATFORM_DIR)/lef/sg13g2_tech.lef
read_lef $handoff/$design.lef
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check_timing_views: $design.lef has no macro $design"
}
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set lef_area [expr {double([$master getWidth]) * [$master getHeight] / $units / $units}]

define_corners {*}$corners
foreach corner $corners {
  set files [glob -nocomplain $handoff/${design}_${mode}_${corner}_*.lib]
  if {[llength $files] != 1} {
    error "check_timing_views: [llength $files] $mode views of the $corner corner in $handoff"
  }
  dict set libraries $corner [file rootname [file tail [lindex $files 0]]]
  read_liberty -corner $corner [lindex $files 0]
}

# PINS AND AREA
# Every signal pin of the abstract, bit by bit, and the footprint.
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lef_pins [lsort $lef_pins]

set report [open $::env(HANDOFF_REPORT) a]
puts $report "== $mode timing views against $design.lef ([llength $lef_pins] signal pins, [format %.3f $lef_area] um2)"
foreach corner $corners {
  set library [dict get $libraries $corner]
  set cell [get_lib_cells $library/$design]
  set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
    expr {[$pin is_bus] ? [continue] : [get_name $pin]}
  }]]
  set area [get_property $cell area]
  puts $report [format "%-38s %4d pins, area %.3f um2" $library.lib [llength $pins] $area]
  if {$pins ne $lef_pins} {
    lappend faults "$library.lib pins differ from the abstract's"
  }
  # The reader holds the area in single precision
  if {abs($area - $lef_area) > 1e-6 * $lef_area} {
    lappend faults "$library.lib area $area against the abstract's $lef_area"
  }
}

# WRAPPER
# One instance of the block with every pin on a port of its own, so that the
# views are timed as the top will time them.
set directions [dict create]
set indices [dict create]
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} continue
  set name [$mterm getName]
  set index ""
  regexp {^(.+)\[(\d+)\]$} $name -> name index
  dict set directions $name [string tolower [$mterm getIoType]]
  if {$index ne ""} {
    dict lappend indices $name $index
  }
}
set ports [dict keys $directions]
set file [open $work/handoff_top.v w]
puts $file "module handoff_top ([join $ports {, }]);"
foreach name $ports {
  set range ""
  if {[dict exists $indices $name]} {
    set bits [dict get $indices $name]
    set range "\[[tcl::mathfunc::max {*}$bits]:[tcl::mathfunc::min {*}$bits]\] "
  }
  puts $file "  [dict get $directions $name] $range$name;"
}
puts $file "  $design u_block ([join [lmap name $ports { format ".%s(%s)" $name $name }] {, }]);"
puts $file "endmodule"
close $file
read_verilog $work/handoff_top.v
link_design handoff_top

proc read_ports {work corner} {
  set file [open $work/ports_${::mode}_$corner.txt]
  set ports [read $file]
  close $file
  return $ports
}

# CLOCKS AND DERATES
# Clocks at the wrapper's ports with the periods of the hand-off SDC. They are
# propagated, as at a routed top: with ideal clocks the reader takes the
# block's insertion delay off every arc, and with several corners loaded it
# takes off the first corner's. The top's derates are the block's, and the
# top's constraints for the block are read as the top will read them.
set sdc [open $handoff/${design}_$mode.sdc]
foreach line [split [read $sdc] \n] {
  if {[regexp {^create_clock -name (\S+) -period (\S+) \[get_ports \{(\S+)\}\]} $line -> name period port]} {
    create_clock -name $name -period $period [get_ports $port]
  } elseif {[regexp {^set_timing_derate -(early|late) (\S+)$} $line -> side factor]} {
    set_timing_derate -$side $factor
  }
}
close $sdc
if {![llength [all_clocks]]} {
  error "check_timing_views: no clocks in ${design}_$mode.sdc"
}
set_propagated_clock [all_clocks]

# The timer warns that a bounded input's pin is no endpoint (STA-1551), and
# then times the bound to it, which the last part of this check shows. That
# warning is the only message allowed.
set ::${design}_instance u_block
sta::redirect_string_begin
set failed [catch {read_sdc $handoff/${design}_top_$mode.sdc} message]
set messages [split [string trim [sta::redirect_string_end]] \n]
if {$failed} {
  lappend faults "${design}_top_$mode.sdc does not read: $message"
}
set bounded [dict keys [dict get [read_ports $work slow] budgets]]
foreach line $messages {
  if {![regexp {STA-1551\].*'u_block/(\S+)' is not a valid endpoint} $line -> pin] || $pin ni $bounded} {
    lappend faults "${design}_top_$mode.sdc does not read cleanly: $line"
  }
}

# PORT TIMING
# Setup, hold, clock to output late and early for every port and clock, from
# the views at the top against the flat design's own times at each corner.
foreach corner $corners {
  dict set flat $corner [read_ports $work $corner]
}
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $bounded} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# The worst path over all path groups, as the flat design's times take it
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

set view [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs
  foreach corner $corners {
    foreach port $inputs {
      set path [worst_path -from $port -to $clock -path_delay max -scenes $corner]
      if {$path ne ""} {
        dict set view $corner [get_full_name $port] $name setup [expr {$period - [get_property $path slack]}]
      }
      set path [worst_path -from $port -to $clock -path_delay min -scenes $corner]
      if {$path ne ""} {
        dict set view $corner [get_full_name $port] $name hold [expr {-[get_property $path slack]}]
      }
    }
    foreach port $outputs {
      foreach {delay kind} {max late min early} {
        set path [lindex [find_timing_paths -from $clock -to $port -path_delay $delay -scenes $corner] 0]
        if {$path ne ""} {
          dict set view $corner [get_full_name $port] $name $kind [get_property [lindex [get_property $path points] end] arrival]
        }
      }
    }
  }
  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

proc entries {timing} {
  set result [dict create]
  dict for {port clocks} $timing {
    dict for {clock kinds} $clocks {
      dict for {kind time} $kinds {
        dict set result [list $port $clock $kind] $time
      }
    }
  }
  return $result
}

puts $report "port arcs against the flat design, each within [expr {round($tolerance * 1000)}] ps:"
puts $report [format "%-8s %-7s %6s %10s %10s  %s" corner kind arcs "worst (ns)" "flat (ns)" "at"]
foreach corner $corners {
  set view_entries [expr {[dict exists $view $corner] ? [entries [dict get $view $corner]] : {}}]
  set flat_entries [entries [dict get $flat $corner timing]]
  foreach key [dict keys $flat_entries] {
    if {![dict exists $view_entries $key]} {
      lappend faults "$corner: the view has no [lindex $key 2] arc for [lindex $key 0] on [lindex $key 1]"
    }
  }
  set worst [dict create]
  dict for {key time} $view_entries {
    lassign $key port clock kind
    if {![dict exists $flat_entries $key]} {
      lappend faults "$corner: the view has a $kind arc for $port on $clock that the flat design lacks"
      continue
    }
    set reference [dict get $flat_entries $key]
    set difference [expr {$time - $reference}]
    dict incr counts $corner,$kind
    if {![dict exists $worst $kind] || abs($difference) > abs([lindex [dict get $worst $kind] 0])} {
      dict set worst $kind [list $difference $reference "$port, $clock"]
    }
    if {abs($difference) > $tolerance} {
      lappend faults [format "%s: %s of %s on %s is %.3f ns in the view, %.3f flat" $corner $kind $port $clock $time $reference]
    }
  }
  foreach kind {setup hold late early} {
    if {[dict exists $worst $kind]} {
      lassign [dict get $worst $kind] difference reference where
      puts $report [format "%-8s %-7s %6d %+10.4f %10.3f  %s" $corner $kind [dict get $counts $corner,$kind] $difference $reference $where]
    }
  }
}

# BOUNDED INPUTS
# The top's bound reaches the block's pin and leaves what the flat design's
# worst corner leaves.
foreach name $bounded {
  set least [tcl::mathfunc::min {*}[lmap corner $corners { dict get $flat $corner budgets $name }]]
  set_input_delay 0 -clock [lindex [all_clocks] 0] [get_ports $name]
  set path [lindex [find_timing_paths -to [get_pins u_block/$name] -path_delay max] 0]
  if {$path eq ""} {
    lappend faults "the top's constraints set no bound on $name"
    continue
  }
  set slack [get_property $path slack]
  puts $report [format "bound on %s: %.3f ns at the top, %.3f ns left flat" $name $slack $least]
  if {$slack > $least || $least - $slack > 0.001} {
    lappend faults [format "the top's bound on %s is %.3f ns, the block leaves %.3f" $name $slack $least]
  }
}

foreach fault [lrange $faults 0 19] {
  puts $report "FAULT: $fault"
}
if {[llength $faults] > 20} {
  puts $report "FAULT: [expr {[llength $faults] - 20}] more"
}
puts $report [expr {[llength $faults] ? "$mode timing views: FAIL" : "$mode timing views: PASS"}]
puts $report ""
close $report
if {[llength $faults]} {
  error "check_timing_views: [llength $faults] faults"
}
