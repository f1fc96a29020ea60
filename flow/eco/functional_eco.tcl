source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_0_release.odb 5_0_release.sdc
set_propagated_clock [all_clocks]
source $::env(ECO_SCRIPTS)/../scan/scan_common.tcl
source $::env(ECO_ROUTE_TCL)

set db [ord::get_db]
set block [ord::get_db_block]
set report [open $::env(ECO_REPORT) w]
set max_fanout 8

proc note { text } {
  puts $::report $text
  puts $text
}

# RELEASE STATE
# Every instance's place and master, and every net's pins and wire, to count
# what the ECO changed.
proc layout_state { } {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  set nets [dict create]
  foreach net [$::block getNets] {
    set pins [lmap iterm [$net getITerms] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
    set wire [$net getWire]
    dict set nets [$net getName] [list [lsort $pins] [expr { $wire eq "NULL" ? 0 : [$wire getLength] }]]
  }
  list $cells $nets
}
lassign [layout_state] cells_before nets_before
set released_cells [lmap inst [$block getInsts] { $inst getName }]

# NETS AND PINS
proc driver_iterm { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return NULL
}

proc load_iterms { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { ![$iterm isOutputSignal] } {
      lappend loads $iterm
    }
  }
  return $loads
}

proc fanout { net } {
  expr { [llength [load_iterms $net]] + [llength [$net getBTerms]] - ([driver_iterm $net] eq "NULL" ? 1 : 0) }
}

proc centre { inst } {
  set box [$inst getBBox]
  list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]
}

proc distance { a b } {
  expr { abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }
}

proc is_buffer { inst } {
  string match sg13g2_buf_* [[$inst getMaster] getName]
}

# A net and every net below it through buffers, which carry the same signal
proc buffer_tree { root } {
  set nets [list $root]
  for { set index 0 } { $index < [llength $nets] } { incr index } {
    foreach iterm [load_iterms [lindex $nets $index]] {
      set inst [$iterm getInst]
      if { [is_buffer $inst] } {
        lappend nets [[scan_tree_output $inst] getNet]
      }
    }
  }
  return $nets
}

# Nets that repair must keep, such as the scan enable tree's, refuse a new
# pin while they are marked, so the mark is lifted for the connection.
proc attach { iterm net } {
  set kept [$net isDoNotTouch]
  $net setDoNotTouch 0
  $iterm connect $net
  $net setDoNotTouch $kept
}

proc scan_tree_output { inst } {
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  error "functional_eco: [$inst getName] has no output"
}

# Where a net's loads sit, or its driver where it has none
proc net_point { net } {
  set points [lmap iterm [load_iterms $net] { centre [$iterm getInst] }]
  if { $points eq {} } {
    set driver [driver_iterm $net]
    return [expr { $driver eq "NULL" ? {0 0} : [centre [$driver getInst]] }]
  }
  list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
    [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]
}

# A clock leaf that drives flip-flops alone. Leaves of clock gates and
# memories are balanced to other pins, and a flop there would be clocked early.
proc is_register_leaf { net } {
  set loads [load_iterms $net]
  if { $loads eq {} } {
    return 0
  }
  foreach iterm $loads {
    if { [[$iterm getMTerm] getName] ne "CLK" || ![string match *dfrbp* [[[$iterm getInst] getMaster] getName]] } {
      return 0
    }
  }
  return 1
}

# The net of a tree nearest to a point that can take one more load. A clock
# pin takes only a leaf that clocks flip-flops.
proc net_with_room { root point { leaf 0 } } {
  set best ""
  foreach net [buffer_tree $root] {
    if { [fanout $net] >= $::max_fanout } {
      continue
    }
    if { $leaf && ![is_register_leaf $net] } {
      continue
    }
    set gap [distance [net_point $net] $point]
    if { $best eq "" || $gap < $best } {
      set best $gap
      set found $net
    }
  }
  if { $best eq "" } {
    error "functional_eco: no net below [$root getName] has room for another load"
  }
  return $found
}

# RELEASE NETS OF THE NEW LOGIC
proc layout_net { source } {
  lassign $source kind name pin
  switch $kind {
    layout {
      set inst [$::block findInst $name]
      if { $inst eq "NULL" } {
        error "functional_eco: the layout has no instance $name"
      }
      set net [[$inst findITerm $pin] getNet]
    }
    port {
      set net [[$::block findBTerm $name] getNet]
    }
    cell - new_register {
      set net [dict get $::new_nets $name/$pin]
    }
    default {
      error "functional_eco: no source of kind $kind"
    }
  }
  if { $net eq "NULL" } {
    error "functional_eco: $name/$pin drives no net"
  }
  return $net
}

# CELLS
# The edit list names each new cell with its inputs. New registers keep the
# names that synthesis gave them and take the scan version of their flop.
source $::env(ECO_EDITS)
set new_insts {}
set new_nets [dict create]
set new_count 0

proc new_cell { name master_name } {
  set master [$::db findMaster $master_name]
  if { $master eq "NULL" } {
    error "functional_eco: no cell $master_name"
  }
  if { [$::block findInst $name] ne "NULL" } {
    error "functional_eco: the layout already has an instance $name"
  }
  set inst [odb::dbInst_create $::block $master $name]
  lappend ::new_insts $inst
  return $inst
}

proc output_net { inst net_name } {
  set output [scan_tree_output $inst]
  set net [odb::dbNet_create $::block $net_name]
  $output connect $net
  dict set ::new_nets [$inst getName]/[[$output getMTerm] getName] $net
}

foreach entry $eco_registers {
  lassign $entry name master
  set inst [new_cell $name [dict get $::scan_equivalents $master]]
  output_net $inst [string range $name 0 [expr { [string first {$} $name] - 1 }]]
}
foreach entry $eco_cells {
  lassign $entry name master
  output_net [new_cell $name $master] ${name}_net
}

# PLACES
# Each new cell starts at the mean place of the release cells and other new
# cells that it connects to, found by repeated averaging.
set anchors [dict create]
set links [dict create]
proc link { name other } {
  dict lappend ::links $name $other
  dict lappend ::links $other $name
}
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  foreach pin $pins {
    lassign $pin pin_name kind source_name source_pin
    if { $pin_name in {CLK RESET_B} } {
      continue
    }
    if { $kind in {cell new_register} } {
      link $name $source_name
    } else {
      dict lappend anchors $name [net_point [layout_net [lrange $pin 1 end]]]
    }
  }
}
foreach entry $eco_rewired {
  lassign $entry name pin source
  lassign $source kind source_name
  dict lappend anchors $source_name [centre [$block findInst $name]]
}
set places [dict create]
set all_anchors [concat {*}[dict values $anchors]]
set start [list [expr { [tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 0 }]] / [llength $all_anchors] }] \
  [expr { [tcl::mathop::+ {*}[lmap point $all_anchors { lindex $point 1 }]] / [llength $all_anchors] }]]
foreach inst $new_insts {
  dict set places [$inst getName] $start
}
for { set round 0 } { $round < 50 } { incr round } {
  foreach inst $new_insts {
    set name [$inst getName]
    set points [expr { [dict exists $anchors $name] ? [dict get $anchors $name] : {} }]
    if { [dict exists $links $name] } {
      foreach other [dict get $links $name] {
        lappend points [dict get $places $other]
      }
    }
    dict set places $name [list [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]] / [llength $points] }] \
      [expr { [tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]] / [llength $points] }]]
  }
}
foreach inst $new_insts {
  lassign [dict get $places [$inst getName]] x y
  set master [$inst getMaster]
  $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
  $inst setPlacementStatus PLACED
}

# CONNECTIONS
# A pin fed from the release layout takes the net of its source's buffer tree
# that is nearest and below the fanout limit. Clock pins take an ungated leaf
# of the tree from the clock port, so that no gate can drop a one-cycle set,
# and reset pins a branch of the reset that synthesis gave them.
set attached {}
proc connect_input { inst pin source } {
  set iterm [$inst findITerm $pin]
  set net [layout_net $source]
  if { [lindex $source 0] in {layout port} } {
    set net [net_with_room $net [centre $inst] [expr { $pin eq "CLK" }]]
    lappend ::attached [list [$inst getName]/$pin [$net getName]]
  }
  attach $iterm $net
}
foreach entry [concat $eco_registers $eco_cells] {
  lassign $entry name master pins
  set inst [$block findInst $name]
  foreach pin $pins {
    connect_input $inst [lindex $pin 0] [lrange $pin 1 end]
  }
}

# REWIRED REGISTERS AND DEAD LOGIC
# A release gate whose output no longer reaches a load is removed, back to
# registers, memories and ports.
set removed {}
proc remove_dead { net } {
  if { [fanout $net] > 0 || [llength [$net getBTerms]] } {
    return
  }
  set driver [driver_iterm $net]
  if { $driver eq "NULL" } {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if { [$master isSequential] || [$master getType] ne "CORE" || [$inst isDoNotTouch] } {
    return
  }
  set inputs [lmap iterm [scan_signal_inputs $inst] { $iterm getNet }]
  lappend ::removed [list [$inst getName] [$master getName]]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    if { $input ne "NULL" } {
      remove_dead $input
    }
  }
}
foreach entry $eco_rewired {
  lassign $entry name pin source
  set iterm [[$block findInst $name] findITerm $pin]
  set old [$iterm getNet]
  $iterm disconnect
  attach $iterm [layout_net $source]
  remove_dead $old
}

# SCAN
# The new flops take scan enable from a last-level net of the scan enable tree
# that has room, else from a new last-level buffer on a net one level up, so
# that every sink stays nine levels from the port. They join the system chain
# of the nearest scan flop on sys_clk, after that flop.
proc scan_enable_net { point count } {
  set best ""
  foreach level {1 2} {
    set room [expr { $level == 1 ? $count : 1 }]
    foreach net [$::block getNets] {
      if { ![string match scan_en_tree_${level}_*_net [$net getName]] || [fanout $net] + $room > $::max_fanout } {
        continue
      }
      set gap [distance [net_point $net] $point]
      if { $best eq "" || $gap < $best } {
        set best $gap
        set found $net
      }
    }
    if { $best ne "" } {
      break
    }
  }
  if { $best eq "" } {
    error "functional_eco: no net of the scan enable tree's last two levels has room"
  }
  if { $level == 1 } {
    return $found
  }
  set sibling [[lindex [load_iterms $found] 0] getInst]
  set buffer [new_cell eco_scan_en_tree_1 [[$sibling getMaster] getName]]
  lassign $point x y
  $buffer setLocation [expr { $x - [[$buffer getMaster] getWidth] / 2 }] $y
  $buffer setPlacementStatus PLACED
  attach [$buffer findITerm A] $found
  output_net $buffer eco_scan_en_tree_1_net
  return [dict get $::new_nets eco_scan_en_tree_1/X]
}

set registers [lmap entry $eco_registers { $block findInst [lindex $entry 0] }]
set point [centre [lindex $registers 0]]
set enable [scan_enable_net $point [llength $registers]]
foreach inst $registers {
  attach [$inst findITerm SCE] $enable
}
note "scan enable of the new flops: [$enable getName] ([fanout $enable] loads)"

set best ""
foreach inst [$block getInsts] {
  if { [lsearch $registers $inst] >= 0 || [$inst findITerm SCD] eq "NULL" } {
    continue
  }
  if { [scan_clock_root [$inst findITerm CLK]] ne "sys_clk" } {
    continue
  }
  set next {}
  foreach iterm [load_iterms [[$inst findITerm Q] getNet]] {
    if { [[$iterm getMTerm] getName] eq "SCD" } {
      lappend next $iterm
    }
  }
  if { [llength $next] != 1 } {
    continue
  }
  set gap [distance [centre $inst] $point]
  if { $best eq "" || $gap < $best } {
    set best $gap
    set before $inst
    set after [lindex $next 0]
  }
}
if { $best eq "" } {
  error "functional_eco: no system chain flop to follow"
}
set previous [[$before findITerm Q] getNet]
foreach inst $registers {
  attach [$inst findITerm SCD] $previous
  set previous [[$inst findITerm Q] getNet]
}
$after disconnect
attach $after $previous
note "chain: [$before getName] -> [join [lmap inst $registers { $inst getName }] { -> }] -> [[$after getInst] getName]"

# ROOM FOR THE NEW CELLS
# Each new cell takes the nearest run of adjacent fillers in one row that is
# at least as wide as the cell, and is put at the run's point nearest to its
# start, in the row's orientation. The fillers under it are removed, so the
# cell is legal where it stands. The remaining fillers and every release
# cell are held while the router places and routes, so nothing else moves.
# Fillers go back into what is left free at the end.
proc is_filler { inst } {
  string match sg13g2_fill_* [[$inst getMaster] getName]
}

# Runs of abutting fillers by row: {y x_start x_end orientation {fillers}}
set runs {}
set rows [dict create]
foreach inst [$block getInsts] {
  if { [is_filler $inst] } {
    set box [$inst getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
  }
}
dict for {y cells} $rows {
  set run {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1 inst
    if { $run ne {} && $x0 == [lindex $run 2] } {
      lset run 2 $x1
      lset run 4 [concat [lindex $run 4] [list $inst]]
    } else {
      if { $run ne {} } {
        lappend runs $run
      }
      set run [list $y $x0 $x1 [$inst getOrient] [list $inst]]
    }
  }
  lappend runs $run
}

set freed 0
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
foreach inst $new_insts {
  lassign [centre $inst] x y
  set master [$inst getMaster]
  set width [$master getWidth]
  set best ""
  set run_index 0
  foreach run $runs {
    lassign $run row_y x0 x1
    if { $x1 - $x0 >= $width } {
      set left [expr { min(max($x - $width / 2, $x0), $x1 - $width) }]
      set gap [expr { abs($left + $width / 2 - $x) + abs($row_y + [$master getHeight] / 2 - $y) }]
      if { $best eq "" || $gap < $best } {
        set best $gap
        set chosen $run_index
        set chosen_left $left
      }
    }
    incr run_index
  }
  if { $best eq "" } {
    error "functional_eco: no run of fillers wide enough for [$inst getName]"
  }

  # The run's fillers under the cell go, and what is left of the run on
  # either side stays a run for the next cells.
  lassign [lindex $runs $chosen] row_y x0 x1 orient cells
  set chosen_left [expr { $x0 + (($chosen_left - $x0) / $site_width) * $site_width }]
  set right [expr { $chosen_left + $width }]
  set kept_left {}
  set kept_right {}
  foreach filler $cells {
    set box [$filler getBBox]
    if { [$box xMax] <= $chosen_left } {
      lappend kept_left $filler
    } elseif { [$box xMin] >= $right } {
      lappend kept_right $filler
    } else {
      odb::dbInst_destroy $filler
      incr freed
    }
  }
  set pieces {}
  if { $kept_left ne {} } {
    lappend pieces [list $row_y $x0 [[[lindex $kept_left end] getBBox] xMax] $orient $kept_left]
  }
  if { $kept_right ne {} } {
    lappend pieces [list $row_y [[[lindex $kept_right 0] getBBox] xMin] $x1 $orient $kept_right]
  }
  set runs [lreplace $runs $chosen $chosen {*}$pieces]
  $inst setOrient $orient
  $inst setLocation $chosen_left $row_y
  $inst setPlacementStatus PLACED
}
note "fillers removed to make room: $freed"

global_connect
set statuses [dict create]
foreach inst [$block getInsts] {
  if { [lsearch $new_insts $inst] >= 0 } {
    continue
  }
  dict set statuses [$inst getName] [$inst getPlacementStatus]
  $inst setPlacementStatus [expr { [is_filler $inst] ? "FIRM" : "LOCKED" }]
}

# PLACEMENT AND ROUTING
# The new cells are legalized and the changed nets routed, globally and in
# detail, with the release wires kept. Antenna faults on the new wires get
# diodes and are routed again.
set result [eco_place_and_route]
note "placement and routing: $result"
for { set round 1 } { $round <= 3 } { incr round } {
  set antennas [check_antennas]
  if { $antennas == 0 } {
    break
  }
  note "antenna round $round: $antennas nets"
  repair_antennas
  set result [eco_place_and_route]
  note "placement and routing: $result"
}
if { [dict get $result setup] < 0 || [dict get $result hold] < 0 } {
  error "functional_eco: the edited layout misses timing: $result"
}
dict for {name status} $statuses {
  [$block findInst $name] setPlacementStatus $status
}

# Every net that the ECO made or gave a pin stays within the fanout limit,
# and every new cell lies near where its connections put it.
set over {}
foreach net [concat [dict values $new_nets] [lmap entry $attached { $block findNet [lindex $entry 1] }]] {
  if { [fanout $net] > $max_fanout } {
    lappend over "[$net getName] ([fanout $net])"
  }
}
if { $over ne {} } {
  error "functional_eco: nets over the fanout limit: $over"
}
set micron [$block getDbUnitsPerMicron]
set farthest 0
foreach inst $new_insts {
  if { ![dict exists $places [$inst getName]] } {
    continue
  }
  set gap [expr { [distance [dict get $places [$inst getName]] [centre $inst]] / double($micron) }]
  set farthest [expr { max($farthest, $gap) }]
}
note [format "largest distance of a new cell from its start: %.1f um" $farthest]
if { $farthest > 50 } {
  error "functional_eco: a new cell was put over 50 um from its start"
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# CHECKS
set faults [eco_wiring_faults]
set drc_report $::env(REPORTS_DIR)/5_4_functional_eco_drc.rpt
drt::check_drc -output_file $drc_report
set channel [open $drc_report]
set markers [regexp -all -line {^violation type:} [read $channel]]
close $channel
set antennas [check_antennas -report_file $::env(REPORTS_DIR)/5_4_functional_eco_antennas.log]
if { $faults || $markers || $antennas } {
  error "functional_eco: $faults wiring faults, $markers DRC markers ($drc_report), $antennas antenna violations"
}

# REPORT
lassign [layout_state] cells_after nets_after
set added {}
set removed_cells {}
set moved {}
set resized {}
dict for {name value} $cells_before {
  if { ![dict exists $cells_after $name] } {
    lappend removed_cells "$name [lindex $value 0]"
  } elseif { [lindex [dict get $cells_after $name] 0] ne [lindex $value 0] } {
    lappend resized "$name [lindex $value 0] -> [lindex [dict get $cells_after $name] 0]"
  } elseif { [lrange [dict get $cells_after $name] 1 2] ne [lrange $value 1 2] } {
    lappend moved $name
  }
}
dict for {name value} $cells_after {
  if { ![dict exists $cells_before $name] } {
    lappend added "$name [lindex $value 0] at [lindex $value 1]"
  }
}
set rerouted {}
dict for {name value} $nets_after {
  if { ![dict exists $nets_before $name] || [dict get $nets_before $name] ne $value } {
    lappend rerouted $name
  }
}
set dropped 0
foreach name [dict keys $nets_before] {
  if { ![dict exists $nets_after $name] } {
    incr dropped
  }
}
proc counted { items pattern } {
  llength [lsearch -all -inline $items $pattern]
}
note ""
note [format "%-28s %6s %8s" "" fill other]
note [format "%-28s %6d %8d" "cells added" [counted $added "FILLER*"] [expr { [llength $added] - [counted $added "FILLER*"] }]]
note [format "%-28s %6d %8d" "cells removed" [counted $removed_cells "FILLER*"] [expr { [llength $removed_cells] - [counted $removed_cells "FILLER*"] }]]
note [format "%-28s %6d %8d" "cells moved" [counted $moved "FILLER*"] [expr { [llength $moved] - [counted $moved "FILLER*"] }]]
note [format "%-28s %6d %8d" "cells resized" [counted $resized "FILLER*"] [expr { [llength $resized] - [counted $resized "FILLER*"] }]]
note [format "%-28s %6s %8d" "nets new or changed" "" [llength $rerouted]]
note [format "%-28s %6s %8d" "nets removed" "" $dropped]
note ""
note "Cells added, other than fill:"
foreach line $added {
  if { ![string match FILLER* $line] } {
    note "  $line"
  }
}
note "Cells removed, other than fill:"
foreach line $removed_cells {
  if { ![string match FILLER* $line] } {
    note "  $line"
  }
}
note "Cells resized:"
foreach line $resized {
  note "  $line"
}
note "Connections to release nets:"
foreach line $attached {
  note "  [lindex $line 0] <- [lindex $line 1]"
}
note "Nets new or changed:"
foreach name [lsort $rerouted] {
  note "  $name"
}
close $report

write_db $::env(RESULTS_DIR)/5_3_fillcell.odb
