# SPARE ISLANDS
# A Manhattan reach of R covers a diamond of 2 R^2, and diamonds tile the
# plane when rows stand R apart and the islands of a row 2R apart, each row
# shifted by R against the last. A grid point in a macro is left out, one
# elsewhere moves to the nearest free place, islands are added where a point
# is still out of reach, and more along the south band until every mapper
# port register has one near. Islands are fixed at once, so that no later
# step moves them.
source [file join [file dirname [info script]] spares.tcl]
namespace eval ::spare {}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set reach [expr { round(150.0 * $dbu) }]
set port_reach [expr { round(100.0 * $dbu) }]
set grid_reach [expr { round(100.0 * $dbu) }]   ;# from a grid point to its island
set sample [expr { round(10.0 * $dbu) }]
set edge_rows 2

proc spare_error { text } {
  error "place_spares: $text"
}

# ROWS
set ::spare::core [$block getCoreArea]
set ::spare::row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend ::spare::row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
  set ::spare::row_height [expr { [$box yMax] - [$box yMin] }]
  set ::spare::site_width [[$row getSite] getWidth]
  set ::spare::row_x [$box xMin]
}
set ::spare::row_ys [lsort -integer [dict keys $::spare::row_segments]]
set ::spare::lowest [expr { [$::spare::core yMin] + $edge_rows * $::spare::row_height }]
set ::spare::highest [expr { [$::spare::core yMax] - ($edge_rows + 2) * $::spare::row_height }]

# KEEP-OUT
# Macros with their halos, placement blockages, the output stage fences and
# every fixed cell
set halo [expr { [info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : "0 0" }]
lassign [lmap value $halo { expr { round($value * $dbu) } }] halo_x halo_y
set ::spare::keepout {}
set macros {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if { [[$inst getMaster] isBlock] } {
    lappend macros [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lappend ::spare::keepout [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }]]
  } elseif { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    lappend ::spare::keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::spare::keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend ::spare::keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# ISLAND
# Two rows, the wider cells first into the shorter row. Each tie holds at most
# the library's fanout limit of inputs.
set island_cells {}
set tie_loads [dict create high 0 low 0]
foreach entry [spare_island_mix] {
  lassign $entry master_name count high_pins
  set master [[ord::get_db] findMaster $master_name]
  if { $master eq "NULL" } {
    spare_error "no cell $master_name"
  }
  for { set index 0 } { $index < $count } { incr index } {
    lappend island_cells [list $master "[string range $master_name 7 end]_$index" $high_pins]
  }
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT" } {
      set level [expr { [$mterm getName] in $high_pins ? "high" : "low" }]
      dict incr tie_loads $level $count
    }
  }
}
foreach {level cell} {high sg13g2_tiehi low sg13g2_tielo} {
  set ties [expr { ([dict get $tie_loads $level] + $::spare_tie_fanout - 1) / $::spare_tie_fanout }]
  for { set index 0 } { $index < $ties } { incr index } {
    lappend island_cells [list [[ord::get_db] findMaster $cell] "[string range $cell 7 end]_$index" {}]
  }
}
set island_rows [list {} {}]
set row_widths {0 0}
foreach entry [lsort -decreasing -integer -index 0 [lmap cell $island_cells { list [[lindex $cell 0] getWidth] [lindex $cell 1] }]] {
  lassign $entry width suffix
  set row [expr { [lindex $row_widths 0] <= [lindex $row_widths 1] ? 0 : 1 }]
  lset island_rows $row [concat [lindex $island_rows $row] [list $suffix]]
  lset row_widths $row [expr { [lindex $row_widths $row] + $width }]
}
set ::spare::island_width [expr { max([lindex $row_widths 0], [lindex $row_widths 1]) }]
set ::spare::island_height [expr { 2 * $::spare::row_height }]

# PLACES
proc spare_overlaps { box boxes } {
  lassign $box x0 y0 x1 y1
  foreach other $boxes {
    lassign $other ox0 oy0 ox1 oy1
    if { $x0 < $ox1 && $ox0 < $x1 && $y0 < $oy1 && $oy0 < $y1 } {
      return 1
    }
  }
  return 0
}

proc spare_in_rows { x0 x1 y } {
  if { ![dict exists $::spare::row_segments $y] } {
    return 0
  }
  foreach segment [dict get $::spare::row_segments $y] {
    if { [lindex $segment 0] <= $x0 && $x1 <= [lindex $segment 1] } {
      return 1
    }
  }
  return 0
}

# The free place nearest a target, as the island's lower left corner
proc spare_place { target_x target_y radius {anchor {}} } {
  set step [expr { 10 * $::spare::site_width }]
  set candidates {}
  foreach y $::spare::row_ys {
    if { $y < $::spare::lowest || $y > $::spare::highest } {
      continue
    }
    set dy [expr { abs($y + $::spare::row_height - $target_y) }]
    if { $dy > $radius } {
      continue
    }
    set left [expr { $target_x - $radius - $::spare::island_width / 2 }]
    set left [expr { $::spare::row_x + (($left - $::spare::row_x) / $step) * $step }]
    for { set x $left } { $x <= $target_x + $radius } { incr x $step } {
      set dx [expr { abs($x + $::spare::island_width / 2 - $target_x) }]
      if { $dx + $dy <= $radius } {
        lappend candidates [list [expr { $dx + $dy }] $x $y]
      }
    }
  }
  # islands keep a row and a few sites from each other
  set gap [expr { 10 * $::spare::site_width }]
  foreach candidate [lsort -integer -index 0 $candidates] {
    lassign $candidate distance x y
    set x1 [expr { $x + $::spare::island_width }]
    set y1 [expr { $y + $::spare::island_height }]
    if { [llength $anchor] } {
      lassign $anchor anchor_x anchor_y anchor_reach
      if { abs(($x + $x1) / 2 - $anchor_x) + abs(($y + $y1) / 2 - $anchor_y) > $anchor_reach } {
        continue
      }
    }
    if { $x < [$::spare::core xMin] || $x1 > [$::spare::core xMax] } {
      continue
    }
    if { ![spare_in_rows $x $x1 $y] || ![spare_in_rows $x $x1 [expr { $y + $::spare::row_height }]] } {
      continue
    }
    if { [spare_overlaps [list $x $y $x1 $y1] $::spare::keepout] } {
      continue
    }
    set spaced [list [expr { $x - $gap }] [expr { $y - $::spare::row_height }] [expr { $x1 + $gap }] [expr { $y1 + $::spare::row_height }]]
    if { [spare_overlaps $spaced $::spare::island_boxes] } {
      continue
    }
    return [list $x $y]
  }
  return {}
}

proc spare_nearest { x y } {
  set nearest -1
  foreach box $::spare::island_boxes {
    lassign $box x0 y0 x1 y1
    set distance [expr { abs(($x0 + $x1) / 2 - $x) + abs(($y0 + $y1) / 2 - $y) }]
    if { $nearest < 0 || $distance < $nearest } {
      set nearest $distance
    }
  }
  return $nearest
}

proc spare_add { x y kind radius {anchor {}} } {
  set place [spare_place $x $y $radius $anchor]
  if { ![llength $place] } {
    return 0
  }
  lassign $place left bottom
  lappend ::spare::island_boxes [list $left $bottom [expr { $left + $::spare::island_width }] [expr { $bottom + $::spare::island_height }]]
  lappend ::spare::island_kinds $kind
  return 1
}

set ::spare::island_boxes {}
set ::spare::island_kinds {}

# STAGGERED GRID
# Rows 140 um apart leave 10 um of the reach to the move from a grid point
# to a free place.
set pitch [expr { round(140.0 * $dbu) }]
set grid_points {}
set y [$::spare::core yMin]
for { set line 0 } { $y < [$::spare::core yMax] + $pitch } { incr line } {
  set y [expr { min([$::spare::core yMin] + $line * $pitch, [$::spare::core yMax]) }]
  set x [expr { [$::spare::core xMin] + ($line % 2) * $pitch }]
  for {} { $x < [$::spare::core xMax] + $pitch } { incr x [expr { 2 * $pitch }] } {
    lappend grid_points [list [expr { min($x, [$::spare::core xMax]) }] $y]
  }
  if { $y == [$::spare::core yMax] } {
    break
  }
}
set unplaced 0
foreach point $grid_points {
  lassign $point x y
  if { [spare_overlaps [list $x $y [expr { $x + 1 }] [expr { $y + 1 }]] $macros] || ![spare_add $x $y grid $grid_reach] } {
    incr unplaced
  }
}

# REACH
# Points of the core outside the macros, on a 10 um raster, each within the
# reach of an island. The raster runs up and east, so an island added for a
# point aims half a reach beyond it, where the points still open lie.
for { set y [expr { [$::spare::core yMin] + $sample / 2 }] } { $y < [$::spare::core yMax] } { incr y $sample } {
  for { set x [expr { [$::spare::core xMin] + $sample / 2 }] } { $x < [$::spare::core xMax] } { incr x $sample } {
    if { [spare_overlaps [list $x $y [expr { $x + 1 }] [expr { $y + 1 }]] $macros] } {
      continue
    }
    if { [spare_nearest $x $y] <= $reach } {
      continue
    }
    set target_x [expr { min($x + $reach / 2, [$::spare::core xMax]) }]
    set target_y [expr { min($y + $reach / 2, [$::spare::core yMax]) }]
    if { ![spare_add $target_x $target_y reach [expr { 2 * $reach }] [list $x $y $reach]] } {
      spare_error "no free place within [expr { $reach / $dbu }] um of [expr { $x / double($dbu) }] [expr { $y / double($dbu) }]"
    }
  }
}

# PORT REGISTERS
# The mapper port registers stand in the fences of the south band. An island
# goes a little east of the first one out of reach, so that it serves the
# registers after it too.
set registers {}
foreach group [$block getGroups] {
  if { ![string match map_* [$group getName]] } {
    continue
  }
  foreach inst [$group getInsts] {
    set box [$inst getBBox]
    lappend registers [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] [$inst getName]]
  }
}
if { ![llength $registers] } {
  spare_error "no mapper port registers found in the fences"
}
foreach register [lsort -integer -index 0 $registers] {
  lassign $register x y name
  if { [spare_nearest $x $y] <= $port_reach } {
    continue
  }
  if { ![spare_add [expr { $x + $port_reach / 2 }] $y port $port_reach] && ![spare_add $x $y port $port_reach] } {
    spare_error "no free place for an island near port register $name"
  }
  if { [spare_nearest $x $y] > $port_reach } {
    spare_error "the island for port register $name stands [expr { [spare_nearest $x $y] / double($dbu) }] um away"
  }
}

# CELLS
# Inputs are tied, outputs left open, and a spare flop's clock tied low with
# its reset inactive. Gates are kept from repair at once; flops only after the
# clock tree, which stops at a flop it may not touch.
set cell_count 0
set cell_area 0
foreach box $::spare::island_boxes kind $::spare::island_kinds index [lsearch -all $::spare::island_boxes *] {
  set prefix [format "%s%03d_" $::spare_prefix $index]
  lassign $box left bottom
  set insts [dict create]
  foreach row {0 1} {
    set y [expr { $bottom + $row * $::spare::row_height }]
    set orient [lindex [lindex [dict get $::spare::row_segments $y] 0] 2]
    set x $left
    foreach suffix [lindex $island_rows $row] {
      set cell [lsearch -inline -exact -index 1 $island_cells $suffix]
      set master [lindex $cell 0]
      set inst [odb::dbInst_create $block $master "$prefix$suffix"]
      if { $inst eq "NULL" } {
        spare_error "cannot create $prefix$suffix"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus FIRM
      dict set insts $suffix [list $inst [lindex $cell 2]]
      set x [expr { $x + [$master getWidth] }]
      incr cell_count
      set cell_area [expr { $cell_area + [$master getWidth] * [$master getHeight] }]
    }
  }

  set loads [dict create high {} low {}]
  dict for {suffix entry} $insts {
    lassign $entry inst high_pins
    if { [regexp $::spare_tie_pattern [[$inst getMaster] getName]] } {
      continue
    }
    foreach iterm [spare_signal_inputs $inst] {
      set level [expr { [[$iterm getMTerm] getName] in $high_pins ? "high" : "low" }]
      dict lappend loads $level $iterm
    }
  }
  foreach {level cell pin} {high tiehi L_HI low tielo L_LO} {
    set pins [dict get $loads $level]
    for { set tie 0 } { $tie * $::spare_tie_fanout < [llength $pins] } { incr tie } {
      set tie_inst [lindex [dict get $insts "${cell}_$tie"] 0]
      set net [odb::dbNet_create $block "$prefix${level}_$tie"]
      [$tie_inst findITerm $pin] connect $net
      foreach iterm [lrange $pins [expr { $tie * $::spare_tie_fanout }] [expr { ($tie + 1) * $::spare_tie_fanout - 1 }]] {
        $iterm connect $net
      }
      $net setDoNotTouch 1
    }
  }
  dict for {suffix entry} $insts {
    set inst [lindex $entry 0]
    if { ![[$inst getMaster] isSequential] } {
      $inst setDoNotTouch 1
    }
  }
}
global_connect

set counts [dict create grid 0 reach 0 port 0]
foreach kind $::spare::island_kinds {
  dict incr counts $kind
}
puts "place_spares: [llength $::spare::island_boxes] islands ([dict get $counts grid] on the grid, [dict get $counts reach] for reach,\
  [dict get $counts port] for port registers; $unplaced grid points with no free place),\
  $cell_count cells, [format %.0f [expr { $cell_area / double($dbu) / $dbu }]] um2,\
  island [expr { $::spare::island_width / double($dbu) }] x [expr { $::spare::island_height / double($dbu) }] um"
