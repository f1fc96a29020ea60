source [file join [file dirname [info script]] scan_common.tcl]

# IHP's Liberty gives every output a default_max_fanout of 8. The last level
# keeps one load free in each net, so that a metal-only ECO can give a spare
# flop its scan enable.
set ::scan_tree_fanout 8
set ::scan_tree_leaf_fanout 7
set ::scan_tree_buffers {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}

# A buffer is the smallest whose drive resistance times its load stays under
# this, so that every stage switches in well under the slew limit.
set ::scan_tree_stage_ns 0.2

# Longest wire between the port buffer and the root before a repeater
set ::scan_tree_feed_um 700

proc scan_tree_is_buffer { inst } {
  return [regexp {^sg13g2_(buf|inv)_\d+$} [[$inst getMaster] getName]]
}

proc scan_tree_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "scan_enable_tree: [$inst getName] has no output"
}

proc scan_tree_point { iterm } {
  set box [[$iterm getInst] getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $iterm]
}

# Points split along the longer side of their box, with the counts of the two
# halves in proportion to the groups that each half gets
proc scan_tree_split { points groups } {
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
  return [concat [scan_tree_split [lrange $points 0 [expr { $cut - 1 }]] $lower_groups] \
    [scan_tree_split [lrange $points $cut end] [expr { $groups - $lower_groups }]]]
}

proc scan_tree_blocked { x y } {
  foreach box $::scan_tree_keepout {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 1
    }
  }
  return 0
}

# The centroid of the points, or the point nearest to it where the centroid
# falls on a macro or a placement blockage
proc scan_tree_centre { points } {
  set count [llength $points]
  set x [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / double($count)) }]
  set y [expr { round([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / double($count)) }]
  if { ![scan_tree_blocked $x $y] } {
    return [list $x $y]
  }
  set best ""
  foreach point $points {
    set distance [expr { abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y) }]
    if { $best eq "" || $distance < $best } {
      set best $distance
      set nearest [lrange $point 0 1]
    }
  }
  return $nearest
}

proc scan_tree_buffer { block name x y } {
  set master [[ord::get_db] findMaster [lindex $::scan_tree_buffers 0]]
  set inst [odb::dbInst_create $block $master $name]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block ${name}_net]
  [$inst findITerm X] connect $net
  lappend ::scan_tree_cells $inst
  lappend ::scan_tree_nets $net
  return $inst
}

proc scan_tree_resize { inst } {
  set load [get_property [get_nets [[[$inst findITerm X] getNet] getName]] capacitance]
  foreach name $::scan_tree_buffers {
    set resistance [get_property [lindex [get_lib_pins */$name/X] 0] drive_resistance]
    if { $resistance * $load <= $::scan_tree_stage_ns } {
      break
    }
  }
  $inst swapMaster [[ord::get_db] findMaster $name]
}

set block [ord::get_db_block]

# SCAN ENABLE AND ITS SINKS
# The port keeps the buffer that the flow puts at every port. Below it,
# timing-driven placement has buffered the net by its own rules, and the
# buffers and inverter pairs it left all go.
set enable_port [$block findBTerm $::scan_enable_port]
if { $enable_port eq "NULL" || [$enable_port getNet] eq "NULL" } {
  error "scan_enable_tree: no port $::scan_enable_port"
}
set port_net [$enable_port getNet]
set port_loads [lmap iterm [$port_net getITerms] { expr { [$iterm isInputSignal] ? $iterm : [continue] } }]
set port_buffer ""
if { [llength $port_loads] == 1 && [scan_tree_is_buffer [[lindex $port_loads 0] getInst]] } {
  set port_buffer [[lindex $port_loads 0] getInst]
  if { ![string match *buf* [[$port_buffer getMaster] getName]] } {
    error "scan_enable_tree: the port drives an inverter, [$port_buffer getName]"
  }
  set root_net [[scan_tree_output $port_buffer] getNet]
} else {
  set root_net $port_net
}

set sinks {}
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
    if { [scan_tree_is_buffer $inst] } {
      lappend old_cells $inst
      set output [[scan_tree_output $inst] getNet]
      lappend pending [list $output [expr { $inverted ^ [string match *inv* [[$inst getMaster] getName]] }]]
    } elseif { $inverted } {
      error "scan_enable_tree: [scan_plain_name $inst]/[[$iterm getMTerm] getName] takes scan_en inverted"
    } else {
      lappend sinks $iterm
    }
  }
}
if { [llength $sinks] == 0 } {
  error "scan_enable_tree: $::scan_enable_port has no loads"
}

foreach iterm $sinks {
  $iterm disconnect
}
foreach inst $old_cells {
  set net [[scan_tree_output $inst] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
}

# KEEP-OUT
set ::scan_tree_keepout {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::scan_tree_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend ::scan_tree_keepout [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# TREE
# Each level groups its loads by location, at most the fanout a group, and
# puts a buffer at the centre of each group. The last level's buffers hang
# from one root.
set ::scan_tree_cells {}
set ::scan_tree_nets {}
set levels {}
set points [lmap iterm $sinks { scan_tree_point $iterm }]
set level 1
while { 1 } {
  set fanout [expr { $level == 1 ? $::scan_tree_leaf_fanout : $::scan_tree_fanout }]
  set groups [expr { ([llength $points] + $fanout - 1) / $fanout }]
  set next {}
  set cells {}
  set index 0
  foreach group [scan_tree_split $points $groups] {
    lassign [scan_tree_centre $group] x y
    set inst [scan_tree_buffer $block "scan_en_tree_${level}_$index" $x $y]
    set net [[$inst findITerm X] getNet]
    foreach point $group {
      [lindex $point 2] connect $net
    }
    lappend cells $inst
    lappend next [scan_tree_point [$inst findITerm A]]
    incr index
  }
  lappend levels $cells
  set points $next
  if { $groups == 1 } {
    break
  }
  incr level
}
set root [lindex $cells 0]

# FEED
# The root stands at the centre of the sinks, far from the port on the west
# edge, so repeaters split the wire to it.
set root_input [$root findITerm A]
if { $port_buffer ne "" } {
  lassign [scan_tree_point [scan_tree_output $port_buffer]] start_x start_y
} else {
  set box [$enable_port getBBox]
  set start_x [expr { ([$box xMin] + [$box xMax]) / 2 }]
  set start_y [expr { ([$box yMin] + [$box yMax]) / 2 }]
}
lassign [scan_tree_point $root_input] end_x end_y
set units [[ord::get_db_tech] getDbUnitsPerMicron]
set length [expr { abs($end_x - $start_x) + abs($end_y - $start_y) }]
set segments [expr { int(ceil(double($length) / ($::scan_tree_feed_um * $units))) }]
set feed {}
for { set step [expr { $segments - 1 }] } { $step >= 1 } { incr step -1 } {
  set share [expr { double($step) / $segments }]
  set x [expr { round($start_x + $share * ($end_x - $start_x)) }]
  set y [expr { round($start_y + $share * ($end_y - $start_y)) }]
  set inst [scan_tree_buffer $block "scan_en_feed_$step" $x $y]
  $root_input connect [[$inst findITerm X] getNet]
  set root_input [$inst findITerm A]
  lappend feed $inst
}
$root_input connect $root_net
lappend levels {*}[lmap inst $feed { list $inst }]

# The grid's global connections reach the new cells' supply pins.
global_connect

# SIZES
# From the sinks up, so that each level sees its loads' final input pins
foreach cells $levels {
  estimate_parasitics -placement
  foreach inst $cells {
    scan_tree_resize $inst
  }
}
estimate_parasitics -placement

# KEEP
# Repairs would otherwise rebuild the tree by their own rules.
set_dont_touch [get_cells [lmap inst $::scan_tree_cells { $inst getName }]]
set_dont_touch [get_nets [lmap net [concat [list $root_net] $::scan_tree_nets] { $net getName }]]

# REPORT
set fanouts [lmap net $::scan_tree_nets { expr { [llength [$net getITerms]] - 1 } }]
lappend fanouts [expr { [llength [$root_net getITerms]] - 1 }]
set slews [lmap iterm $sinks { get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] slew_max }]
set arrivals [lmap iterm $sinks { get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max }]
set sizes [dict create]
foreach inst $::scan_tree_cells {
  dict incr sizes [[$inst getMaster] getName]
}
puts "scan_enable_tree: [llength $old_cells] buffers and inverters removed, [llength $sinks] sinks"
puts "scan_enable_tree: [llength $::scan_tree_cells] buffers in [llength $levels] levels below the port buffer\
  ([llength $feed] repeaters to the root), fanout at most [tcl::mathfunc::max {*}$fanouts]"
puts "scan_enable_tree: [join [lmap {name count} $sizes { format "%d %s" $count $name }] {, }]"
puts [format "scan_enable_tree: at the sinks, slew at most %.3f ns, arrival %.3f to %.3f ns (placement estimate)" \
  [tcl::mathfunc::max {*}$slews] [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
