set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set faults {}

# Every output is driven by a cell within this Manhattan distance of its pin, in um
set bound 100.0

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

proc plain {name} {
  string map {\\ {}} $name
}

# DRIVERS IN THE LAYOUT
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RESULTS_DIR)/6_final.def
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set outputs [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set port [$bterm getName]
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$bterm getBPins]] == 0} {
    lappend faults "$port has no net or no pin in the layout"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] in {OUTPUT INOUT}} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    lappend faults "$port has [llength $drivers] driving cells on net [$net getName]"
    continue
  }
  set iterm [lindex $drivers 0]
  lassign [center [$bterm getBBox]] port_x port_y
  lassign [center [$iterm getBBox]] pin_x pin_y
  set distance [expr {(abs($port_x - $pin_x) + abs($port_y - $pin_y)) / $units}]
  set instance [$iterm getInst]
  dict set outputs $port [dict create net [plain [$net getName]] distance $distance \
    instance [$instance getName] master [[$instance getMaster] getName] pin [[$iterm getMTerm] getName]]
}
if {![dict size $outputs]} {
  lappend faults "no output port with a driver in 6_final.def"
}

# WIRE LOAD IN EACH SPEF
# The whole capacitance of the port's net, in the corner's own unit
set nets [dict create]
dict for {port output} $outputs {
  dict set nets [dict get $output net] $port
}
set spef_corners {}
foreach item $::env(HANDOFF_RC_CORNERS) {
  set corner [lindex [split $item :] 0]
  lappend spef_corners $corner
  set path $handoff/${design}_$corner.spef
  if {[catch {open $path} file]} {
    lappend faults "$corner: cannot open [file tail $path]"
    continue
  }
  set scale ""
  set mapped [dict create]
  set found 0
  while {[gets $file line] >= 0} {
    if {[string index $line 0] ne "*"} continue
    if {[regexp {^\*D_NET\s+(\S+)\s+(\S+)} $line -> name value]} {
      set name [plain $name]
      if {[dict exists $mapped $name]} {
        set name [dict get $mapped $name]
      }
      if {[dict exists $nets $name] && $scale ne "" && [string is double -strict $value]} {
        dict set outputs [dict get $nets $name] spef_$corner [expr {$value * $scale}]
        if {[incr found] == [dict size $nets]} break
      }
    } elseif {[regexp {^(\*\d+)\s+(\S+)\s*$} $line -> index name]} {
      if {[dict exists $nets [plain $name]]} {
        dict set mapped $index [plain $name]
      }
    } elseif {[regexp {^\*C_UNIT\s+(\S+)\s+(PF|FF)\s*$} $line -> value unit]} {
      set scale [expr {$value * ($unit eq "FF" ? 1e-3 : 1.0)}]
    }
  }
  close $file
  if {$scale eq ""} {
    lappend faults "$corner: [file tail $path] has no capacitance unit"
  }
}

# PIN LOAD IN EACH TIMING VIEW
set views {}
foreach mode $::env(HANDOFF_MODES) {
  foreach corner $spef_corners {
    set paths [glob -nocomplain $handoff/${design}_${mode}_${corner}_*.lib]
    if {[llength $paths] != 1} {
      lappend faults "$mode $corner: [llength $paths] timing views in the hand-off"
      continue
    }
    lappend views ${mode}_$corner
    set file [open [lindex $paths 0]]
    set scale ""
    set pin ""
    while {[gets $file line] >= 0} {
      if {[regexp {^\s*capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(pf|ff)\s*\)} [string tolower $line] -> value unit]} {
        set scale [expr {$value * ($unit eq "ff" ? 1e-3 : 1.0)}]
      } elseif {[regexp {^\s*(pin|bus|bundle)\s*\(\s*"?([^")]+)"?\s*\)} $line -> group name]} {
        set pin [expr {$group eq "pin" ? $name : ""}]
      } elseif {$scale ne "" && [dict exists $outputs $pin] && [regexp {^\s*capacitance\s*:\s*(\S+)\s*;} $line -> value]
                && [string is double -strict $value]} {
        dict set outputs $pin lib_${mode}_$corner [expr {$value * $scale}]
      }
    }
    close $file
  }
}

# REPORT
set report [open $::env(HANDOFF_REPORT) a]
puts $report "== output drivers in 6_final.def and their load in the views (each within $bound um of its pin)"
set columns [concat [lmap corner $spef_corners { format "spef_%s" $corner }] [lmap view $views { format "lib_%s" $view }]]
puts $report "load in pF: the port net's capacitance in each SPEF, and the pin's capacitance in each timing view"
puts $report [format "%-18s %9s %-14s %s  %s" port "dist (um)" master \
  [join [lmap column $columns { format "%12s" [string map {spef_ "spef " lib_ "" _ :} $column] }] ""] driver]
set order {}
dict for {port output} $outputs {
  lappend order [list $port [dict get $output distance]]
}
set over 0
foreach item [lsort -real -decreasing -index 1 $order] {
  lassign $item port distance
  set output [dict get $outputs $port]
  set figures {}
  foreach column $columns {
    if {[dict exists $output $column]} {
      lappend figures [format "%12.4f" [dict get $output $column]]
    } else {
      lappend figures [format "%12s" "n/a"]
      lappend faults "$port: no [string map {_ { }} $column] load in the views"
    }
  }
  puts $report [format "%-18s %9.1f %-14s %s  %s/%s" $port $distance [dict get $output master] [join $figures ""] \
    [dict get $output instance] [dict get $output pin]]
  if {$distance > $bound} {
    incr over
    set load [expr {[dict exists $output spef_[lindex $spef_corners 0]] ? [format ", %.3f pF at %s" \
      [dict get $output spef_[lindex $spef_corners 0]] [lindex $spef_corners 0]] : ""}]
    lappend faults [format "%s is driven from %.1f um by %s (%s)%s" $port $distance \
      [dict get $output instance] [dict get $output master] $load]
  }
}
puts $report "outputs: [dict size $outputs], [expr {[dict size $outputs] - $over}] within $bound um, $over beyond"
foreach fault $faults {
  puts $report "FAULT: $fault"
}
puts $report [expr {[llength $faults] ? "output drivers: FAIL" : "output drivers: PASS"}]
puts $report ""
close $report
if {[llength $faults]} {
  error "check_output_drivers: [llength $faults] faults"
}
