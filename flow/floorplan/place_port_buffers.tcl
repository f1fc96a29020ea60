# OUTPUT PORT BUFFERS
# Every output port is driven by a buffer of its own on a free site beside
# its pin. A port whose net has other loads or no buffer, such as a scan chain
# end, gets a new one. The net from the buffer to the pin is kept from repair,
# so no cell goes in between, while the buffer stays free to be resized and
# the net before it to be buffered.
#
# Each buffer is set FIRM on a site that no macro, blockage or fence covers.
# Left PLACED, they lost their places to the cells that global placement had
# put along the edges, and the legalizer took some 70 um away.
set block [ord::get_db_block]
set port_buffer_master [[ord::get_db] findMaster sg13g2_buf_1]
set port_buffer_slot [[[ord::get_db] findMaster sg13g2_buf_8] getWidth]    ;# room to be resized
set port_buffer_search [expr { 100 * [$block getDefUnits] }]

# Boxes that a buffer must not overlap
set port_buffer_obstacles {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend port_buffer_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    lappend port_buffer_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] in {FIRM LOCKED COVER} } {
    set box [$inst getBBox]
    lappend port_buffer_obstacles [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# The free slot nearest to x y: for each row in reach, the gap between
# obstacles closest to x, and of those the one nearest the point
proc port_buffer_slot { block x y width obstacles reach } {
  set best {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    set row_y0 [$box yMin]
    set row_y1 [$box yMax]
    set dy [expr { max($row_y0 - $y, 0, $y - $row_y1) }]
    if { $dy > $reach || [$box xMin] > $x + $reach || [$box xMax] < $x - $reach } {
      continue
    }
    set site [[$row getSite] getWidth]
    set taken {}
    foreach obstacle $obstacles {
      lassign $obstacle x0 y0 x1 y1
      if { $y0 < $row_y1 && $y1 > $row_y0 && $x1 > [$box xMin] && $x0 < [$box xMax] } {
        lappend taken [list $x0 $x1]
      }
    }
    set left [$box xMin]
    foreach span [concat [lsort -integer -index 0 $taken] [list [list [$box xMax] [$box xMax]]]] {
      lassign $span x0 x1
      set start [expr { [$box xMin] + (($left - [$box xMin] + $site - 1) / $site) * $site }]
      set end [expr { $x0 - $width }]
      if { $end >= $start } {
        set want [expr { min(max($x - $width / 2, $start), $end) }]
        set want [expr { [$box xMin] + (($want - [$box xMin]) / $site) * $site }]
        if { $want < $start } {
          set want $start
        }
        set cost [expr { abs($want + $width / 2 - $x) + $dy }]
        if { $cost <= $reach && ($best eq "" || $cost < [lindex $best 0]) } {
          set best [list $cost $row $want $row_y0]
        }
      }
      set left [expr { max($left, $x1) }]
    }
  }
  return $best
}

# PORTS, FARTHEST FROM A FREE SITE FIRST
# Pins in front of a macro or its halo share the rows of the nearest channel,
# so those ports choose first and the ones with free rows at hand take what
# is left beside them.
set ports {}
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] ne "OUTPUT" || [$bterm getSigType] in {POWER GROUND} } {
    continue
  }
  set pin [$bterm getBBox]
  set x [expr { ([$pin xMin] + [$pin xMax]) / 2 }]
  set y [expr { ([$pin yMin] + [$pin yMax]) / 2 }]
  set slot [port_buffer_slot $block $x $y $port_buffer_slot $port_buffer_obstacles $port_buffer_search]
  if { $slot eq "" } {
    error "place_port_buffers: no free site within reach of [$bterm getName]"
  }
  lappend ports [list [lindex $slot 0] $bterm $x $y]
}

set added 0
foreach port [lsort -integer -decreasing -index 0 $ports] {
  lassign $port cost bterm x y
  set name [$bterm getName]
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    error "place_port_buffers: $name is not connected"
  }

  set iterms [$net getITerms]
  set buffer [expr { [llength $iterms] == 1 ? [[lindex $iterms 0] getInst] : "" }]
  if { $buffer eq "" || ![regexp {^sg13g2_buf_} [[$buffer getMaster] getName]] } {
    # The port keeps its net, which often bears the port's name, and the cells
    # on it move to a new net before the buffer. A net named like a port but
    # not on it is legal in the database, but a netlist written from the DEF
    # then drives the port from both nets (release 2.1, run s12).
    set buffer_name "port_buffer_[regsub -all {[^A-Za-z0-9]+} $name _]"
    set buffer [odb::dbInst_create $block $port_buffer_master $buffer_name]
    set inner_net [odb::dbNet_create $block "${buffer_name}_in"]
    if { $buffer eq "NULL" || $inner_net eq "NULL" } {
      error "place_port_buffers: cannot add $buffer_name before $name"
    }
    foreach iterm $iterms {
      $iterm disconnect
      $iterm connect $inner_net
    }
    [$buffer findITerm A] connect $inner_net
    [$buffer findITerm X] connect $net
    incr added
  }

  set slot [port_buffer_slot $block $x $y $port_buffer_slot $port_buffer_obstacles $port_buffer_search]
  if { $slot eq "" } {
    error "place_port_buffers: no free site within reach of $name"
  }
  lassign $slot cost row slot_x slot_y
  $buffer setOrient [$row getOrient]
  $buffer setLocation $slot_x $slot_y
  $buffer setPlacementStatus FIRM
  lappend port_buffer_obstacles [list $slot_x $slot_y [expr { $slot_x + $port_buffer_slot }] [expr { $slot_y + [$port_buffer_master getHeight] }]]
  $net setDoNotTouch 1
}
puts "place_port_buffers: [llength $ports] output ports driven by a buffer beside the pin, $added of them new"
