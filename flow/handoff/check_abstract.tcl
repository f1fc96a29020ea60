set design $::env(DESIGN_NAME)
set platform $::env(PLATFORM_DIR)
set faults {}

# LAYOUT AND ABSTRACT
read_lef $platform/lef/sg13g2_tech.lef
read_lef $platform/lef/sg13g2_stdcell.lef
foreach macro $::env(MACROS) {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(RESULTS_DIR)/6_final.def
read_lef $::env(HANDOFF_DIR)/$design.lef

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set master [[ord::get_db] findMaster $design]
if {$master eq "NULL"} {
  error "check_abstract: $design.lef has no macro $design"
}

# Shapes must agree to the kit's manufacturing grid of 5 nm
set tolerance [expr {round(0.005 * $units)}]

proc shape {box} {
  list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

# The largest distance between the edges of two lists of shapes, paired in
# order, or "" where the counts or layers differ.
proc distance {shapes references} {
  if {[llength $shapes] != [llength $references]} {
    return ""
  }
  set worst 0
  foreach shape $shapes reference $references {
    if {[lindex $shape 0] ne [lindex $reference 0]} {
      return ""
    }
    foreach edge [lrange $shape 1 end] other [lrange $reference 1 end] {
      set worst [expr {max($worst, abs($edge - $other))}]
    }
  }
  return $worst
}

proc sorted {shapes} {
  lsort -index 0 [lsort -integer -index 1 [lsort -integer -index 2 $shapes]]
}

set report [open $::env(HANDOFF_REPORT) a]
puts $report "== abstract $design.lef against 6_final.def (shapes within [expr {double($tolerance) / $units}] um)"

# OUTLINE
set die [$block getDieArea]
set size [format "%.3f x %.3f um" [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
set die_size [format "%.3f x %.3f um" [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]
puts $report "size: LEF $size, DEF die $die_size"
if {$size ne $die_size || [$die xMin] != 0 || [$die yMin] != 0} {
  lappend faults "size $size against the die's $die_size"
}

# SIGNAL PINS
# Use, direction, layer, position and size of every shape of every pin
set def_pins [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend shapes [shape $box]
    }
  }
  dict set def_pins [$bterm getName] [list [$bterm getSigType] [$bterm getIoType] [sorted $shapes]]
}
set lef_pins [dict create]
set lef_supplies [dict create]
foreach mterm [$master getMTerms] {
  set shapes {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      lappend shapes [shape $box]
    }
  }
  set pin [list [$mterm getSigType] [$mterm getIoType] [sorted $shapes]]
  if {[$mterm getSigType] in {POWER GROUND}} {
    dict set lef_supplies [$mterm getName] $pin
  } else {
    dict set lef_pins [$mterm getName] $pin
  }
}

set worst 0
set differing {}
foreach name [lsort -unique [concat [dict keys $def_pins] [dict keys $lef_pins]]] {
  if {![dict exists $lef_pins $name] || ![dict exists $def_pins $name]} {
    lappend differing "$name (missing)"
    continue
  }
  lassign [dict get $lef_pins $name] lef_use lef_direction lef_shapes
  lassign [dict get $def_pins $name] def_use def_direction def_shapes
  set distance [distance $lef_shapes $def_shapes]
  if {$lef_use ne $def_use || $lef_direction ne $def_direction || $distance eq ""} {
    lappend differing "$name (use, direction, count or layer)"
  } elseif {$distance > $tolerance} {
    lappend differing [format "%s (%.3f um off)" $name [expr {double($distance) / $units}]]
  } else {
    set worst [expr {max($worst, $distance)}]
  }
}
set layers [dict create]
dict for {name pin} $lef_pins {
  foreach item [lindex $pin 2] {
    dict incr layers [lindex $item 0]
  }
}
puts $report [format "signal pins: LEF %d, DEF %d, shapes on %s, largest difference %.3f um" \
  [dict size $lef_pins] [dict size $def_pins] [join [lmap {layer count} $layers { format "%s %d" $layer $count }] {, }] [expr {double($worst) / $units}]]
if {[llength $differing]} {
  lappend faults "[llength $differing] pins differ from the DEF: [lrange $differing 0 9]"
}

# SUPPLY PINS
# Each supply pin against its net's stripes on TopMetal1 in the DEF
foreach {name use} {VDD POWER VSS GROUND} {
  if {![dict exists $lef_supplies $name]} {
    lappend faults "no supply pin $name"
    continue
  }
  lassign [dict get $lef_supplies $name] sig_type direction shapes
  set net [$block findNet $name]
  set stripes {}
  if {$net ne "NULL"} {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "TopMetal1"} {
          lappend stripes [shape $box]
        }
      }
    }
  }
  set distance [distance $shapes [sorted $stripes]]
  set layers [lsort -unique [lmap item $shapes { lindex $item 0 }]]
  puts $report [format "supply pin %s: %s, %d shapes on %s, DEF %d stripes on TopMetal1, largest difference %s" \
    $name [string tolower $sig_type] [llength $shapes] $layers [llength $stripes] \
    [expr {$distance eq "" ? "n/a" : [format "%.3f um" [expr {double($distance) / $units}]]}]]
  if {$sig_type ne $use || $layers ne "TopMetal1" || ![llength $stripes]} {
    lappend faults "supply pin $name is $sig_type on $layers, over [llength $stripes] stripes"
  } elseif {$distance eq "" || $distance > $tolerance} {
    lappend faults "supply pin $name does not match its [llength $stripes] TopMetal1 stripes"
  }
}

# OBSTRUCTIONS
# Metal1 to Metal5 blocked over the whole die and nothing above, so that the
# top's grid can land on the supply pins.
set blocked [dict create]
foreach box [$master getObstructions] {
  set layer [[$box getTechLayer] getName]
  set whole [expr {[$box xMin] <= [$die xMin] && [$box yMin] <= [$die yMin] && [$box xMax] >= [$die xMax] && [$box yMax] >= [$die yMax]}]
  dict set blocked $layer [expr {[dict exists $blocked $layer] && [dict get $blocked $layer] || $whole}]
}
puts $report "obstructions: [join [lmap {layer whole} $blocked { format "%s (%s)" $layer [expr {$whole ? "whole die" : "part"}] }] {, }]"
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  if {![dict exists $blocked $layer] || ![dict get $blocked $layer]} {
    lappend faults "no obstruction over the whole die on $layer"
  }
}
foreach layer [dict keys $blocked] {
  if {$layer ni {Metal1 Metal2 Metal3 Metal4 Metal5}} {
    lappend faults "obstruction on $layer"
  }
}

foreach fault $faults {
  puts $report "FAULT: $fault"
}
puts $report [expr {[llength $faults] ? "abstract: FAIL" : "abstract: PASS"}]
puts $report ""
close $report
if {[llength $faults]} {
  error "check_abstract: [llength $faults] faults"
}
