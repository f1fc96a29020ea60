source [file join [file dirname [info script]] .. scan scan_common.tcl]

# The flow sources this within a procedure, so the procedures share a namespace
namespace eval reset_trees {
  variable synchronizers {sys_main sys_flush line_flush}
  variable fanout 8             ;# IHP's default_max_fanout
  variable leaf_fanout 7        ;# one load free in each leaf for a spare flop
  variable buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
  variable stage_ns 0.2         ;# drive resistance times load
  variable feed_um 700
  variable keepout {}
  variable cells {}
  variable nets {}
}

proc reset_trees::fail { text } {
  error "reset_trees: $text"
}

proc reset_trees::is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc reset_trees::output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  fail "[$inst getName] has no output"
}

proc reset_trees::fence { inst } {
  set group [$inst getGroup]
  return [expr { $group eq "NULL" ? "" : [$group getName] }]
}

proc reset_trees::point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}

# Points split along the longer side of their box, with the counts of the two
# halves in proportion to the groups that each half gets
proc reset_trees::bisect { points groups } {
  if { $groups == 1 } {
    return [list $points]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set wide [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set tall [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  set points [lsort -integer -index [expr { $wide >= $tall ? 0 : 1 }] $points]
  set lower_groups [expr { $groups / 2 }]
  set cut [expr { ([llength $points] * $lower_groups + $groups / 2) / $groups }]
  return [concat [bisect [lrange $points 0 [expr { $cut - 1 }]] $lower_groups] \
    [bisect [lrange $points $cut end] [expr { $groups - $lower_groups }]]]
}

# Macros with their halos, placement blockages and the fences of other groups
proc reset_trees::blocked { x y fence } {
  variable keepout
  foreach box $keepout {
    lassign $box x0 y0 x1 y1 owner
    if { $owner ne "" && $owner eq $fence } {
      continue
    }
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# The centroid of the points, or where it is blocked the nearest free point,
# or the nearest point if none is free
proc reset_trees::centre { points fence } {
  set count [llength $points]
  set x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)) }]
  if { ![blocked $x $y $fence] } {
    return [list $x $y]
  }
  set best ""
  foreach point $points {
    lassign $point px py
    set distance [expr { abs($px - $x) + abs($py - $y) + ([blocked $px $py $fence] ? 1e12 : 0) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set nearest [list $px $py]
    }
  }
  return $nearest
}

proc reset_trees::buffer { block name x y } {
  variable buffers
  variable cells
  variable nets
  set master [[ord::get_db] findMaster [lindex $buffers 0]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  lappend cells $inst
  lappend nets $net
  return $inst
}

proc reset_trees::resize { inst } {
  variable buffers
  variable stage_ns
  set load [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
  foreach name $buffers {
    set resistance [get_property [lindex [get_lib_pins */$name/X] 0] drive_resistance]
    if { $resistance * $load <= $stage_ns } {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $name]
}

proc reset_trees::pin_name { iterm } {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set block [ord::get_db_block]
set units [[ord::get_db_tech] getDbUnitsPerMicron]

# BYPASS MULTIPLEXERS
# Each synchronizer's second flop reaches the registers through a 2:1
# multiplexer that test_mode switches to the reset pin.
set bypass [dict create]
foreach inst [$block getInsts] {
  if { ![string match sg13g2_mux2_* [[$inst getMaster] getName]] } {
    continue
  }
  set select [$inst findITerm S]
  if { [$select getNet] eq "NULL" || [scan_source [$select getNet]] ne {port test_mode} } {
    continue
  }
  foreach data {A0 A1} {
    set net [[$inst findITerm $data] getNet]
    if { $net eq "NULL" } {
      continue
    }
    set source [scan_source $net]
    if { [lindex $source 0] ne "inst" } {
      continue
    }
    if { [regexp {^u_reset\.u_(\w+)\.stage(_reg)?(\[1\]|_1_)} [scan_plain_name [lindex $source 1]] -> name] } {
      dict lappend bypass $name $inst
    }
  }
}
foreach name $reset_trees::synchronizers {
  if { ![dict exists $bypass $name] || [llength [dict get $bypass $name]] != 1 } {
    reset_trees::fail "expected one bypass multiplexer after u_reset.u_$name, found\
      [expr { [dict exists $bypass $name] ? [llength [dict get $bypass $name]] : 0 }]"
  }
}

# KEEP-OUT
set halo [expr { [info exists ::env(MACRO_PLACE_HALO)] ? $::env(MACRO_PLACE_HALO) : "0 0" }]
lassign [lmap value $halo { expr { round($value * $units) } }] halo_x halo_y
set reset_trees::keepout {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend reset_trees::keepout [list [expr { [$box xMin] - $halo_x }] [expr { [$box yMin] - $halo_y }] \
      [expr { [$box xMax] + $halo_x }] [expr { [$box yMax] + $halo_y }] ""]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend reset_trees::keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] ""]
}
foreach region [$block getRegions] {
  foreach group [$region getGroups] {
    foreach box [$region getBoundaries] {
      lappend reset_trees::keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$group getName]]
    }
  }
}

set summary {}
foreach name $reset_trees::synchronizers {
  set mux [lindex [dict get $bypass $name] 0]
  set root_net [[reset_trees::output $mux] getNet]
  if { $root_net eq "NULL" } {
    reset_trees::fail "the bypass of u_reset.u_$name drives nothing"
  }

  # SINKS
  # Every buffer and inverter below the multiplexer goes, from synthesis or
  # from timing-driven placement, and the pins behind them become sinks.
  set sinks {}
  set inverted_sinks {}
  set old_cells {}
  set pending [list [list $root_net 0]]
  while { [llength $pending] > 0 } {
    lassign [lindex $pending end] net inverted
    set pending [lrange $pending 0 end-1]
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      if { [reset_trees::is_buffer $inst] } {
        lappend old_cells $inst
        set output [[reset_trees::output $inst] getNet]
        lappend pending [list $output [expr { $inverted ^ [string match *inv* [[$inst getMaster] getName]] }]]
      } elseif { $inverted } {
        lappend inverted_sinks $iterm
      } else {
        lappend sinks $iterm
      }
    }
  }
  if { [llength $sinks] + [llength $inverted_sinks] == 0 } {
    reset_trees::fail "the $name reset has no loads"
  }
  foreach iterm [concat $sinks $inverted_sinks] {
    $iterm disconnect
  }
  foreach inst $old_cells {
    set net [[reset_trees::output $inst] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
  }

  # INVERTED LOADS
  # Clock gates that open during reset take the reset as data, inverted. Each
  # such input gets an inverter of its own beside it, whose input is a sink
  # of the tree like any reset pin.
  set index 0
  foreach iterm $inverted_sinks {
    lassign [reset_trees::point $iterm] x y
    set master [[ord::get_db] findMaster sg13g2_inv_1]
    set inst [odb::dbInst_create $block $master "reset_tree_${name}_inverter_$index"]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    set net [odb::dbNet_create $block "reset_tree_${name}_inverter_${index}_net"]
    [$inst findITerm Y] connect $net
    $iterm connect $net
    if { [set fence [reset_trees::fence [$iterm getInst]]] ne "" } {
      [$block findGroup $fence] addInst $inst
    }
    lappend reset_trees::cells $inst
    lappend sinks [$inst findITerm A]
    incr index
  }

  # LEAVES
  # A leaf takes at most seven sinks, leaving room for a spare flop's reset.
  # Sinks in a mapper output-stage fence are grouped among themselves, and
  # their leaf joins the fence's group, so that legalization keeps it beside
  # its registers. The fences are exclusive and would push it out otherwise.
  set by_fence [dict create]
  foreach iterm $sinks {
    dict lappend by_fence [reset_trees::fence [$iterm getInst]] [reset_trees::point $iterm]
  }
  set levels {}
  set cells {}
  set next {}
  set fenced 0
  set index 0
  dict for {fence points} $by_fence {
    set groups [expr { ([llength $points] + $reset_trees::leaf_fanout - 1) / $reset_trees::leaf_fanout }]
    foreach group [reset_trees::bisect $points $groups] {
      lassign [reset_trees::centre $group $fence] x y
      set inst [reset_trees::buffer $block "reset_tree_${name}_1_$index" $x $y]
      set net [[$inst findITerm X] getNet]
      foreach point $group {
        [lindex $point 2] connect $net
      }
      if { $fence ne "" } {
        [$block findGroup $fence] addInst $inst
        incr fenced
      }
      lappend cells $inst
      lappend next [reset_trees::point [$inst findITerm A]]
      incr index
    }
  }
  lappend levels $cells

  # UPPER LEVELS
  set points $next
  set level 2
  while { [llength $points] > 1 } {
    set groups [expr { ([llength $points] + $reset_trees::fanout - 1) / $reset_trees::fanout }]
    set next {}
    set cells {}
    set index 0
    foreach group [reset_trees::bisect $points $groups] {
      lassign [reset_trees::centre $group ""] x y
      set inst [reset_trees::buffer $block "reset_tree_${name}_${level}_$index" $x $y]
      set net [[$inst findITerm X] getNet]
      foreach point $group {
        [lindex $point 2] connect $net
      }
      lappend cells $inst
      lappend next [reset_trees::point [$inst findITerm A]]
      incr index
    }
    lappend levels $cells
    set points $next
    incr level
  }
  set root [lindex $levels end 0]

  # FEED
  # The multiplexer stays beside its synchronizer in the west control region
  # and drives one buffer next to it. Repeaters from there split the wire to
  # the root into segments of at most the feed length.
  set root_input [$root findITerm A]
  lassign [reset_trees::point [reset_trees::output $mux]] start_x start_y
  lassign [reset_trees::point $root_input] end_x end_y
  set length [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]
  set segments [expr { max(1, int(ceil(double($length) / ($reset_trees::feed_um * $units)))) }]
  set feed {}
  for { set step [expr { $segments - 1 }] } { $step >= 0 } { incr step -1 } {
    set share [expr { double($step) / $segments }]
    set x [expr { round($start_x + $share * ($end_x - $start_x)) }]
    set y [expr { round($start_y + $share * ($end_y - $start_y)) }]
    set inst [reset_trees::buffer $block "reset_feed_${name}_$step" $x $y]
    $root_input connect [[$inst findITerm X] getNet]
    set root_input [$inst findITerm A]
    lappend feed $inst
  }
  $root_input connect $root_net
  lappend levels {*}[lmap inst $feed { list $inst }]

  dict set summary $name [list $mux $root_net $sinks $old_cells $levels $fenced [llength $feed]]
}

# The grid's global connections reach the new cells' supply pins.
global_connect

# SIZES
# From the sinks up, so that each level sees its loads' final input pins
set depth [tcl::mathfunc::max {*}[lmap {name entry} $summary { llength [lindex $entry 4] }]]
for { set level 0 } { $level < $depth } { incr level } {
  estimate_parasitics -placement
  dict for {name entry} $summary {
    foreach inst [lindex [lindex $entry 4] $level] {
      reset_trees::resize $inst
    }
  }
}
estimate_parasitics -placement

# KEEP
# Repairs would otherwise rebuild the trees by their own rules.
set_dont_touch [get_cells [lmap inst $reset_trees::cells { $inst getName }]]
set root_nets [lmap {name entry} $summary { lindex $entry 1 }]
set_dont_touch [get_nets [lmap net [concat $root_nets $reset_trees::nets] { $net getName }]]

# REPORT
dict for {name entry} $summary {
  lassign $entry mux root_net sinks old_cells levels fenced feed_count
  set fanouts {}
  lappend fanouts [expr { [llength [$root_net getITerms]] - 1 }]
  foreach cells $levels {
    foreach inst $cells {
      lappend fanouts [expr { [llength [[[$inst findITerm X] getNet] getITerms]] - 1 }]
    }
  }
  if { [tcl::mathfunc::max {*}$fanouts] > $reset_trees::fanout } {
    reset_trees::fail "a stage of the $name tree drives [tcl::mathfunc::max {*}$fanouts] pins"
  }
  set sizes [dict create]
  foreach cells $levels {
    foreach inst $cells {
      dict incr sizes [[$inst getMaster] getName]
    }
  }
  set pins [lmap iterm $sinks { get_pins [reset_trees::pin_name $iterm] }]
  set slews [lmap pin $pins { get_property $pin slew_max }]
  set arrivals [lmap pin $pins { get_property $pin arrival_max }]
  set buffers [tcl::mathop::+ {*}[lmap cells $levels { llength $cells }]]
  puts "reset_trees: $name from [scan_plain_name $mux], [llength $old_cells] buffers and inverters removed,\
    [llength $sinks] sinks"
  puts "reset_trees: $name has $buffers buffers in [llength $levels] levels, $feed_count of them on the feed,\
    $fenced leaves in output-stage fences, fanout at most [tcl::mathfunc::max {*}$fanouts]"
  puts "reset_trees: $name [join [lmap {cell count} $sizes { format "%d %s" $count $cell }] {, }]"
  puts [format "reset_trees: %s at the sinks, slew at most %.3f ns, arrival %.3f to %.3f ns (placement estimate)" \
    $name [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
}
