# PORT BUFFERS
# Sign-off wants a buffer between every switching port and the logic. The
# scan chains are stitched to their input ports after the flow has buffered
# the ports, so each scan_in meets its first flop bare. Each such port gets a
# buffer of its own here, which later repairs keep. Output ports have theirs
# from placement on.
proc port_is_buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[llength $iterms] != 1} {
    return 0
  }
  set master [[[lindex $iterms 0] getInst] getMaster]
  set cell [lindex [get_lib_cells -quiet */[$master getName]] 0]
  expr {$cell ne "" && [get_property $cell is_buffer]}
}

set block [ord::get_db_block]
set port_master [[ord::get_db] findMaster sg13g2_buf_1]
set clock_ports [lmap clock [all_clocks] { get_full_name [lindex [get_property $clock sources] 0] }]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$bterm getName] in $clock_ports} continue
  if {[port_is_buffered $bterm]} continue
  set name "port_buffer_[regsub -all {[^A-Za-z0-9]+} [$bterm getName] _]"
  set buffer [odb::dbInst_create $block $port_master $name]
  set box [$bterm getBBox]
  $buffer setLocation [$box xMin] [$box yMin]
  $buffer setPlacementStatus PLACED
  set inner [odb::dbNet_create $block "${name}_net"]
  if {[$bterm getIoType] eq "INPUT"} {
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $inner
  } else {
    # The port keeps its net and name, as an input does
    foreach iterm [$net getITerms] {
      $iterm disconnect
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
  }
  puts "port buffer: [$bterm getName]"
}

# TREE CELLS
# The tree builder sizes leaf buffers from every usable buffer, whatever its
# buffer list says, and built 203 leaves of buf_1 on run s8, which is no clock
# cell. Buffers, inverters and delay cells outside the clock list are barred
# while the trees are built, and allowed again after the tree.
set stream [open $::env(PLATFORM_DIR)/clock_cells.txt]
set clock_cells [split [string trim [read $stream]] "\n"]
close $stream
set ::tree_barred_cells {}
foreach cell [get_lib_cells */sg13g2_*] {
  set name [get_name $cell]
  if {[regexp {^sg13g2_(buf|inv|dlygate)} $name] && $name ni $clock_cells && $name ni $::env(DONT_USE_CELLS)} {
    lappend ::tree_barred_cells $cell
  }
}
if {[llength $::tree_barred_cells] == 0} {
  error "before_tree: no buffer outside the clock list to bar"
}
set_dont_use $::tree_barred_cells
puts "before_tree: [llength $::tree_barred_cells] buffers, inverters and delay cells barred from the trees"

# TRUNKS
source [file join [file dirname [info script]] trunk.tcl]
