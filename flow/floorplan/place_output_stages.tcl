# MAPPER OUTPUT STAGES
# Timing-driven placement gathers the crossbar and the output registers of all
# sixteen lanes in the east quarter, about 2,300 um from the pins of lane 0.
# After global placement each lane's port registers move into a fence under
# the lane's pins in the south band, and its port buffers to the pins.
# Detailed placement keeps the registers inside their fence at every later
# step.
#
# The select registers that only one crossbar lane reads go beside the lane's
# selection logic, which the crossbar's sixteen inputs hold in the east. In a
# lane's fence (release 2.0) they sent each select up to 1,900 um to that
# logic and its result the same way back: on run s11 the lane 3 select wire
# carried 0.59 pF and the path failed sign-off at 6.430 ns by 0.025 ns.
#
# Fences made before global placement pulled the crossbar's logic into the
# band, where global routes then overflowed, so that logic is left in place.
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# The flow sources this within a procedure, so the procedures share a namespace
namespace eval output_stages {
  variable cone_limit 5000    ;# nets that a search may visit
}

proc output_stage_error { text } {
  error "place_output_stages: $text"
}

proc output_signal_pins { inst direction } {
  set pins {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { ($direction eq "output" && [$iterm isOutputSignal]) || ($direction eq "input" && [$iterm isInputSignal]) } {
      lappend pins $iterm
    }
  }
  return $pins
}

# The register that drives a port, and the buffers and inverters between
proc output_port_register { bterm } {
  set chain {}
  set net [$bterm getNet]
  for { set depth 0 } { $depth < 8 } { incr depth } {
    if { $net eq "NULL" } {
      output_stage_error "[$bterm getName] is not connected"
    }
    set drivers [lmap iterm [$net getITerms] { expr { [$iterm isOutputSignal] ? $iterm : [continue] } }]
    if { [llength $drivers] != 1 } {
      output_stage_error "[$net getName] before [$bterm getName] has [llength $drivers] drivers"
    }
    set inst [[lindex $drivers 0] getInst]
    set master [$inst getMaster]
    if { [$master isSequential] } {
      return [list $inst $chain]
    }
    if { ![regexp {^sg13g2_(buf|inv)_} [$master getName]] } {
      output_stage_error "[$bterm getName] is driven by [$inst getName] ([$master getName]), not a register"
    }
    lappend chain $inst
    set net [[lindex [output_signal_pins $inst input] 0] getNet]
  }
  output_stage_error "[$bterm getName] is more than 8 buffers from a register"
}

# Registers that reach a register's data input through logic
proc output_cone_registers { register } {
  set found [dict create]
  set seen [dict create]
  set nets [list [[$register findITerm D] getNet]]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    if { [dict size $seen] > $output_stages::cone_limit } {
      output_stage_error "the logic before [$register getName] spans more than $output_stages::cone_limit nets"
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isOutputSignal] } {
        continue
      }
      set driver [$iterm getInst]
      if { [[$driver getMaster] isSequential] } {
        dict set found [$driver getName] $driver
      } elseif { ![[$driver getMaster] isBlock] } {
        foreach pin [output_signal_pins $driver input] {
          lappend nets [$pin getNet]
        }
      }
    }
  }
  return [dict values $found]
}

# Whether every register, port and macro that a register reaches through
# logic is one of the given registers
proc output_reach_within { register allowed } {
  set seen [dict create]
  set nets [lmap pin [output_signal_pins $register output] { $pin getNet }]
  while { [llength $nets] } {
    set net [lindex $nets end]
    set nets [lrange $nets 0 end-1]
    if { $net eq "NULL" || [dict exists $seen [$net getId]] } {
      continue
    }
    dict set seen [$net getId] 1
    if { [llength [$net getBTerms]] || [dict size $seen] > $output_stages::cone_limit } {
      return 0
    }
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set load [$iterm getInst]
      set master [$load getMaster]
      if { $load eq $register } {
        continue
      }
      if { [$master isSequential] || [$master isBlock] } {
        if { ![dict exists $allowed [$load getName]] } {
          return 0
        }
        continue
      }
      foreach pin [output_signal_pins $load output] {
        lappend nets [$pin getNet]
      }
    }
  }
  return 1
}

# The cells that a register drives, looking through buffers and inverters
proc output_load_cells { register } {
  set cells [dict create]
  set nets [lmap pin [output_signal_pins $register output] { $pin getNet }]
  for { set depth 0 } { $depth < 8 && [llength $nets] } { incr depth } {
    set next {}
    foreach net $nets {
      if { $net eq "NULL" } {
        continue
      }
      foreach iterm [$net getITerms] {
        set load [$iterm getInst]
        if { [$iterm isOutputSignal] || $load eq $register } {
          continue
        }
        if { [regexp {^sg13g2_(buf|inv)_} [[$load getMaster] getName]] } {
          foreach pin [output_signal_pins $load output] {
            lappend next [$pin getNet]
          }
        } else {
          dict set cells [$load getName] $load
        }
      }
    }
    set nets $next
  }
  return [dict values $cells]
}

# PORTS BY LANE
# Lane 0 is in map_data[127:120], map_spe[15] and map_j1[15]. Valid, frame and
# row serve all lanes and keep only their port registers.
set lane_ports [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if { [regexp {^map_data\[(\d+)\]$} $name -> bit] } {
    dict lappend lane_ports [expr { 15 - $bit / 8 }] $bterm
  } elseif { [regexp {^map_(spe|j1)\[(\d+)\]$} $name -> kind bit] } {
    dict lappend lane_ports [expr { 15 - $bit }] $bterm
  } elseif { [string match map_* $name] } {
    dict lappend lane_ports control $bterm
  }
}
if { [dict size $lane_ports] != 17 } {
  output_stage_error "the map_ ports form [dict size $lane_ports] groups, expected 16 lanes and control"
}

# QUARTER OF EACH LANE
# The quarter whose band spans the lane's pins, as the floorplan placed them
proc output_quarter { bterm bands dbu } {
  set box [$bterm getBBox]
  set x [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
  foreach band $bands {
    lassign $band quarter area
    lassign $area x0 y0 x1 y1
    if { $x >= $x0 && $x < $x1 } {
      return $quarter
    }
  }
  output_stage_error "[$bterm getName] at x = $x um lies under no quarter"
}

# A cell centred on x, within x0 to x1, on the sites of the row at y
proc output_move { inst x y x0 x1 row_x site_width } {
  set width [[$inst getMaster] getWidth]
  set left [expr { min(max($x - $width / 2, $x0), $x1 - $width) }]
  set left [expr { $row_x + (($left - $row_x) / $site_width) * $site_width }]
  foreach row [[ord::get_db_block] getRows] {
    set box [$row getBBox]
    if { $y >= [$box yMin] && $y < [$box yMax] } {
      $inst setOrient [$row getOrient]
      $inst setLocation $left [$box yMin]
      $inst setPlacementStatus PLACED
      return
    }
  }
  output_stage_error "no row at y = $y for [$inst getName]"
}

# FENCES
# The placer keeps other cells out of an inclusive region too, and a fence over
# the whole band left 400,000 um2 to 227 registers. Each lane's fence therefore
# spans only its own stretch of pins and the rows its registers need at the
# density below. It starts one row up, which is left to the port buffers.
set fence_density 0.4
set rows_by_y [lsort -integer -index 1 [lmap row [$block getRows] { list $row {*}[$row getOrigin] }]]
lassign [lindex $rows_by_y 0] first_row row_x
set row_height [[$first_row getSite] getHeight]
set site_width [[$first_row getSite] getWidth]

set fences {}
set total 0
set total_selects 0
dict for {lane ports} $lane_ports {
  set quarters [lsort -unique [lmap bterm $ports { output_quarter $bterm $output_bands $dbu }]]
  if { [llength $quarters] != 1 } {
    output_stage_error "the pins of lane $lane lie under quarters $quarters"
  }
  set band [lindex [lsearch -index 0 -inline $output_bands $quarters] 1]
  lassign [lmap value $band { expr { round($value * $dbu) } }] band_x0 band_y0 band_x1 band_y1

  set registers [dict create]
  set port_places {}
  foreach bterm $ports {
    lassign [output_port_register $bterm] register chain
    dict set registers [$register getName] $register
    set box [$bterm getBBox]
    lappend port_places [list [expr { ([$box xMin] + [$box xMax]) / 2 }] $register $chain]
  }
  set port_places [lsort -integer -index 0 $port_places]
  set port_count [dict size $registers]

  set selects {}
  if { $lane ne "control" } {
    set candidates [dict create]
    foreach register [dict values $registers] {
      foreach other [output_cone_registers $register] {
        if { ![dict exists $registers [$other getName]] } {
          dict set candidates [$other getName] $other
        }
      }
    }
    foreach candidate [dict values $candidates] {
      if { [output_reach_within $candidate $registers] } {
        lappend selects $candidate
      }
    }
    # four select bits choose among sixteen input lanes
    if { [llength $selects] < 4 } {
      output_stage_error "lane $lane has [llength $selects] select registers, expected 4 or more"
    }
  }
  set members [dict values $registers]

  # half a pin step beyond the outer pins, so that neighbouring fences abut
  set pin_xs [lmap place $port_places { lindex $place 0 }]
  set step [expr { ([lindex $pin_xs end] - [lindex $pin_xs 0]) / max([llength $pin_xs] - 1, 1) }]
  set x0 [expr { [lindex $pin_xs 0] - $step / 2 }]
  set x1 [expr { [lindex $pin_xs end] + $step / 2 }]
  set x0 [expr { $row_x + (($x0 - $row_x + $site_width - 1) / $site_width) * $site_width }]
  set x1 [expr { $row_x + (($x1 - $row_x) / $site_width) * $site_width }]

  set area 0
  foreach inst $members {
    set master [$inst getMaster]
    set area [expr { $area + double([$master getWidth]) * [$master getHeight] }]
  }
  set rows [expr { max(2, int(ceil($area / $fence_density / ($x1 - $x0) / $row_height))) }]
  set y0 [expr { $band_y0 + $row_height }]
  set y1 [expr { $y0 + $rows * $row_height }]
  if { $x0 < $band_x0 || $x1 > $band_x1 || $y1 > $band_y1 } {
    output_stage_error "the fence of lane $lane does not fit in the south band of quarter $quarters"
  }
  foreach other $fences {
    lassign $other name other_x0 other_x1
    if { $x0 < $other_x1 && $other_x0 < $x1 } {
      output_stage_error "the fences of lane $lane and $name overlap"
    }
  }
  lappend fences [list $lane $x0 $x1]

  set name [expr { $lane eq "control" ? "map_control" : "map_lane_$lane" }]
  set region [odb::dbRegion_create $block $name]
  if { $region eq "NULL" } {
    output_stage_error "cannot create region $name"
  }
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }

  # Port registers under their pins in two rows, selects spread above them,
  # buffers in the free row at the pins. Detailed placement legalizes them.
  set index 0
  foreach place $port_places {
    lassign $place pin_x register chain
    output_move $register $pin_x [expr { $y0 + ($index % 2) * $row_height }] $x0 $x1 $row_x $site_width
    set right $pin_x
    foreach inst $chain {
      output_move $inst $right $band_y0 $band_x0 $band_x1 $row_x $site_width
      set right [expr { $right - [[$inst getMaster] getWidth] }]
    }
    incr index
  }
  # Each select at the mean place of the logic it drives
  set core [$block getCoreArea]
  set moved 0.0
  foreach inst $selects {
    set loads [output_load_cells $inst]
    if { ![llength $loads] } {
      output_stage_error "select register [$inst getName] of lane $lane drives no logic"
    }
    set sum_x 0.0
    set sum_y 0.0
    foreach load $loads {
      lassign [$load getLocation] load_x load_y
      set sum_x [expr { $sum_x + $load_x + [[$load getMaster] getWidth] / 2.0 }]
      set sum_y [expr { $sum_y + $load_y + [[$load getMaster] getHeight] / 2.0 }]
    }
    set x [expr { round($sum_x / [llength $loads]) }]
    set y [expr { round($sum_y / [llength $loads]) }]
    lassign [$inst getLocation] old_x old_y
    set moved [expr { max($moved, (abs($x - $old_x) + abs($y - $old_y)) / double($dbu)) }]
    output_move $inst $x $y [$core xMin] [$core xMax] $row_x $site_width
  }
  incr total [llength $members]
  incr total_selects [llength $selects]
  puts [format "place_output_stages: %s in quarter %d, %d port registers, fence %.2f to %.2f um, %d rows; %d selects moved to their logic, up to %.0f um" \
    $name $quarters $port_count [expr { double($x0) / $dbu }] [expr { double($x1) / $dbu }] $rows [llength $selects] $moved]
}
puts "place_output_stages: $total registers moved into fences in the south bands, $total_selects selects beside their lanes' logic"
