namespace eval trunk {
  variable block [ord::get_db_block]
  variable units [$block getDbUnitsPerMicron]
  variable core_left [expr {[[$block getCoreArea] xMin] / double($units)}]
  variable core_width [expr {[[$block getCoreArea] dx] / double($units)}]

  # SETTINGS
  # The sinks are split into equal slices of the core's width, one tap a slice.
  variable levels [expr {[info exists ::env(CLOCK_TRUNK_LEVELS)] ? $::env(CLOCK_TRUNK_LEVELS) : 3}]
  variable region_count [expr {1 << $levels}]
  variable repeater_spacing 1000.0     ;# um of wire that one trunk buffer drives at most
  variable least_sinks 16              ;# a slice with fewer joins its neighbour
  variable master [[ord::get_db] findMaster sg13g2_buf_16]

  variable cells {}
  variable taps {}
}

proc trunk::location {inst} {
  variable units
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

# Cells whose output carries the clock on to more sinks
proc trunk::passes_clock {inst} {
  set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
  if {$cell eq ""} {
    return 0
  }
  expr {[get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter]}
}

# One buffer at x y (um) that takes the input net and drives a new net
proc trunk::buffer {name x y input} {
  variable block
  variable units
  variable master
  variable cells
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  lappend cells $inst
  return $output
}

# Repeaters every repeater_spacing along the way from one point to another
proc trunk::wire {prefix from to input} {
  variable repeater_spacing
  lassign $from x0 y0
  lassign $to x1 y1
  set hops [expr {int(ceil((abs($x1 - $x0) + abs($y1 - $y0)) / $repeater_spacing))}]
  set net $input
  for {set hop 1} {$hop < $hops} {incr hop} {
    set share [expr {double($hop) / $hops}]
    set net [buffer "${prefix}_r$hop" [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}] $net]
  }
  return $net
}

proc trunk::node_x {level index} {
  variable core_left
  variable core_width
  expr {$core_left + ($index + 0.5) * $core_width / (1 << $level)}
}

proc trunk::has_taps {level index} {
  variable taps
  variable levels
  set span [expr {1 << ($levels - $level)}]
  foreach region [dict keys $taps] {
    if {$region >= $index * $span && $region < ($index + 1) * $span} {
      return 1
    }
  }
  return 0
}

# Nets behind clock gates below a net, at every depth, each with its depth
proc trunk::gated_below {net depth} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] ne "INPUT" || ![passes_clock [$iterm getInst]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend found [list [[$output getNet] getName] $depth]
        lappend found {*}[gated_below [$output getNet] [expr {$depth + 1}]]
      }
    }
  }
  return $found
}

# A branch node: a buffer at the middle of its span of slices, which drives
# the two halves below it, so that every tap sits behind the same number of
# buffers and about the same length of wire. The last level is the tap
# itself, at the middle of its sinks.
proc trunk::node {clock level index input y} {
  variable levels
  variable taps
  set x [node_x $level $index]
  if {$level == $levels} {
    set tap [dict get $taps $index]
    set net [wire "${clock}_trunk_l${level}_$index" [list $x $y] $tap $input]
    return [buffer "${clock}_tap_$index" {*}$tap $net]
  }
  set net [buffer "${clock}_trunk_l${level}_$index" $x $y $input]
  foreach child [list [expr {2 * $index}] [expr {2 * $index + 1}]] {
    if {![has_taps [expr {$level + 1}] $child]} continue
    set wired [wire "${clock}_trunk_l${level}_to_$child" [list $x $y] [list [node_x [expr {$level + 1}] $child] $y] $net]
    node $clock [expr {$level + 1}] $child $wired $y
  }
}

proc trunk::build {clock} {
  variable block
  variable units
  variable core_left
  variable core_width
  variable region_count
  variable least_sinks
  variable taps

  set name [get_name $clock]
  set sources [get_property $clock sources]
  if {[llength $sources] != 1 || ![get_property [lindex $sources 0] is_port]} {
    error "trunk: $name does not come from one port"
  }
  set port [$block findBTerm [get_full_name [lindex $sources 0]]]
  set root [$port getNet]

  # SINKS BY SLICE
  # Every load of the clock port is a sink of the trunk. The nets behind clock
  # gates go to the tree builder as well, at every depth, since it leaves an
  # unlisted net without a tree.
  set by_region [dict create]
  foreach iterm [$root getITerms] {
    if {[$iterm getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    lassign [location $inst] x y
    set region [expr {min($region_count - 1, max(0, int(($x - $core_left) / $core_width * $region_count)))}]
    dict lappend by_region $region [list $iterm $x $y]
  }
  set gated [gated_below $root 1]
  if {![dict size $by_region]} {
    error "trunk: $name has no sinks"
  }

  # A slice with few sinks hands them to the nearest slice that has more
  set counts [dict map {region sinks} $by_region { llength $sinks }]
  set kept [lmap region [dict keys $counts] { expr {[dict get $counts $region] >= $least_sinks ? $region : [continue]} }]
  if {![llength $kept]} {
    set kept [list [lindex [lsort -integer -decreasing -stride 2 -index 1 $counts] 0]]
  }
  foreach region [dict keys $by_region] {
    if {$region in $kept} continue
    set nearest [lindex [lsort -integer -index 1 [lmap other $kept { list $other [expr {abs($other - $region)}] }]] 0 0]
    dict set by_region $nearest [concat [dict get $by_region $nearest] [dict get $by_region $region]]
    dict unset by_region $region
  }

  set taps [dict create]
  dict for {region sinks} $by_region {
    set sum_x 0.0
    set sum_y 0.0
    foreach sink $sinks {
      set sum_x [expr {$sum_x + [lindex $sink 1]}]
      set sum_y [expr {$sum_y + [lindex $sink 2]}]
    }
    dict set taps $region [list [expr {$sum_x / [llength $sinks]}] [expr {$sum_y / [llength $sinks]}]]
  }

  # TRUNK
  # It runs east at the pin's height, in the west region's middle channel,
  # from a buffer beside the pin to the middle of the core, and branches there.
  set pin_box [$port getBBox]
  set y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2.0 / $units}]
  set head [list [expr {$core_left + 2.0}] $y]
  set net [buffer "${name}_trunk_root" {*}$head $root]
  set net [wire "${name}_trunk_l0" $head [list [node_x 0 0] $y] $net]
  node $name 0 0 $net $y

  # SINKS ONTO THEIR TAPS
  set tap_nets {}
  dict for {region sinks} $by_region {
    set tap [[[$block findInst "${name}_tap_$region"] findITerm X] getNet]
    foreach sink $sinks {
      set iterm [lindex $sink 0]
      $iterm disconnect
      $iterm connect $tap
    }
    lappend tap_nets [$tap getName]
    puts [format "trunk: %s tap %d at %.0f %.0f um, %d sinks" $name $region {*}[dict get $taps $region] [llength $sinks]]
  }
  list $tap_nets $gated
}

# TAPS
# The tree builder then works on the tap nets and the gated nets below them
# alone.
set tap_nets {}
set gated_nets {}
foreach clock [all_clocks] {
  lassign [trunk::build $clock] taps gated
  lappend tap_nets {*}$taps
  lappend gated_nets {*}$gated
}
set gated_depths [lsort -integer -decreasing -unique [lmap entry $gated_nets { lindex $entry 1 }]]

# LEGALIZE
# Trunk buffers that land on a macro or its halo move to the nearest free
# site. They are then kept from later repairs, which would buffer the trunk
# again.
detailed_placement
foreach inst $trunk::cells {
  set_dont_touch [get_cells [$inst getName]]
}
puts "trunk: [llength $trunk::cells] trunk buffers, [llength $tap_nets] taps, [llength $gated_nets] gated nets at depths [lsort -integer $gated_depths]"

# GATED TREES
# The tree builder's root buffers keep to the fanout limit only when the
# design states it. The trees behind the clock gates are built first, the
# deepest first, so that the builder knows the time behind each gate when it
# balances the trees above it. Built in one call, the gated sinks came 0.6 ns
# after the others.
set_max_fanout 8 [current_design]
foreach depth $gated_depths {
  set nets [lmap entry $gated_nets { expr {[lindex $entry 1] == $depth ? [lindex $entry 0] : [continue]} }]
  puts "trunk: building [llength $nets] gated nets at depth $depth"
  clock_tree_synthesis {*}$::env(CTS_ARGS) -clk_nets $nets
}

# The flow's own call then builds the taps' trees alone.
set ::env(CTS_ARGS) [concat $::env(CTS_ARGS) [list -clk_nets $tap_nets]]
