namespace eval balance {
  variable block [ord::get_db_block]
  variable master [[ord::get_db] findMaster sg13g2_buf_2]
  variable tolerance 0.08       ;# ns, about half the delay of one buffer
  variable rounds 16
  variable added {}
}

# Register and memory clock pins below a pin, through buffers and clock gates.
# Spare flops are left out: they hold no data, and an island's own leaf hangs
# from a branch high in its tap, so its flop reads up to 0.9 ns early. Counted,
# it pulled the middle of taps 1, 3, 6 and 7 down; each got 5 delay buffers
# and read 0.3 to 0.5 ns later than the other taps at sign-off (run s17).
proc balance::sinks {pin} {
  set found {}
  set net [get_nets -of_objects $pin]
  foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
    set inst [get_property $load instance]
    if {[get_property $inst is_clock_gate] || [get_property $inst is_buffer] || [get_property $inst is_inverter]} {
      foreach output [get_pins -of_objects $inst -filter "direction == output"] {
        lappend found {*}[sinks $output]
      }
    } elseif {[get_property $load is_register_clock] && ![string match "${::spare_prefix}*" [get_full_name $inst]]} {
      lappend found $load
    }
  }
  return $found
}

# Middle of the late latencies below a tap, in ns
proc balance::middle {pins} {
  set times [lmap pin $pins { get_property $pin arrival_max_rise }]
  expr {([tcl::mathfunc::min {*}$times] + [tcl::mathfunc::max {*}$times]) / 2}
}

proc balance::delay {tap} {
  variable block
  variable master
  variable added
  set inst [$block findInst $tap]
  set input [$inst findITerm A]
  set net [$input getNet]
  set name "${tap}_delay[llength [lsearch -all $added ${tap}_delay*]]"
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation {*}[$inst getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$buffer findITerm X] connect $output
  unset_dont_touch [get_cells $tap]
  $input disconnect
  $input connect $output
  set_dont_touch [get_cells $tap]
  lappend added $name
}

# EARLY TAPS
# The tree builder balances each tap's tree on its own, and a tap with few or
# close sinks ends earlier than the rest (up to 0.9 ns). Buffers in front of
# such a tap delay it until the middle of its sinks' latencies meets that of
# the latest tap of its clock. The aim stays where that tap was at the start,
# because taps that overshoot would otherwise raise it round after round.
foreach clock [all_clocks] {
  set name [get_name $clock]
  set taps {}
  foreach cell [get_cells -quiet ${name}_tap_*] {
    if {![regexp "^${name}_tap_\\d+\$" [get_full_name $cell]]} continue
    dict set taps [get_full_name $cell] [balance::sinks [get_pins -of_objects $cell -filter "direction == output"]]
  }
  set aim [tcl::mathfunc::max {*}[dict values [dict map {tap pins} $taps { balance::middle $pins }]]]
  for {set round 0} {$round < $balance::rounds} {incr round} {
    set times [dict map {tap pins} $taps { balance::middle $pins }]
    set early [dict keys [dict filter $times script {tap time} { expr {$aim - $time > $balance::tolerance} }]]
    if {![llength $early]} break
    foreach tap $early {
      balance::delay $tap
    }
    estimate_parasitics -placement
  }
  dict for {tap time} [dict map {tap pins} $taps { balance::middle $pins }] {
    puts [format "balance: %s at %.3f ns, %d delay buffers" $tap $time [llength [lsearch -all $balance::added ${tap}_delay*]]]
  }
}

detailed_placement
foreach name $balance::added {
  set_dont_touch [get_cells $name]
}
