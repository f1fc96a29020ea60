source [file join [file dirname [info script]] scan_common.tcl]

proc scan_location { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc scan_order_band { members } {
  set by_y [lsort -integer -index 2 $members]
  set half [expr { [llength $by_y] / 2 }]
  set lower [lrange $by_y 0 [expr { $half - 1 }]]
  set upper [lrange $by_y $half end]
  return [concat [lsort -integer -index 1 $upper] [lsort -integer -decreasing -index 1 $lower]]
}

proc scan_port_net { block name } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if { $net eq "NULL" } {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# The RTL ties each scan output low. The tie cell goes, and the port takes the
# chain's last Q.
proc scan_drive_output { block name net } {
  set bterm [$block findBTerm $name]
  if { $bterm eq "NULL" } {
    error "scan_stitch: no port $name"
  }
  set old [$bterm getNet]
  if { $old ne "NULL" } {
    $bterm disconnect
    set others 0
    foreach iterm [$old getITerms] {
      if { ![$iterm isOutputSignal] } {
        incr others
      }
    }
    if { $others == 0 && [llength [$old getBTerms]] == 0 } {
      foreach iterm [$old getITerms] {
        set inst [$iterm getInst]
        if { [llength [scan_signal_inputs $inst]] == 0 } {
          odb::dbInst_destroy $inst
        }
      }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $net
}

set block [ord::get_db_block]
set scan_names [dict values $::scan_equivalents]

# SCAN FLOPS BY CLOCK
set by_clock [dict create]
foreach entry [scan_flops] {
  lassign $entry inst clock
  if { [[$inst getMaster] getName] ni $scan_names } {
    continue
  }
  if { ![$inst isPlaced] } {
    error "scan_stitch: [scan_plain_name $inst] is not placed, so the chains cannot follow the placement"
  }
  if { ![dict exists $::scan_chains $clock] } {
    error "scan_stitch: [scan_plain_name $inst] is clocked by $clock, which has no chain"
  }
  dict lappend by_clock $clock [concat [list $inst] [scan_location $inst]]
}

# CUT INTO CHAINS
# Each clock's flops are cut into horizontal bands of equal count, one band a
# chain. A chain runs east along the upper half of its band and back west along
# the lower half, so that both of its ends lie near the scan pins on the west
# edge.
set chains {}
set port_index 0
dict for {clock count} $::scan_chains {
  if { ![dict exists $by_clock $clock] } {
    error "scan_stitch: no scan flops on $clock"
  }
  set members [lsort -integer -index 2 [dict get $by_clock $clock]]
  set total [llength $members]
  for { set k 0 } { $k < $count } { incr k } {
    set first [expr { $k * $total / $count }]
    set last [expr { ($k + 1) * $total / $count - 1 }]
    lappend chains [list $port_index $clock [scan_order_band [lrange $members $first $last]]]
    incr port_index
  }
}

# STITCH
set lengths [dict create]
foreach chain $chains {
  lassign $chain index clock members
  set net [scan_port_net $block "$::scan_in_port\[$index\]"]
  foreach member $members {
    set inst [lindex $member 0]
    set scan_data [$inst findITerm SCD]
    $scan_data disconnect
    $scan_data connect $net
    set net [[$inst findITerm Q] getNet]
  }
  scan_drive_output $block "$::scan_out_port\[$index\]" $net
  dict lappend lengths $clock [llength $members]
  puts "scan_stitch: chain $index on $clock, [llength $members] flops"
}

# BALANCE
# Chains of one clock within 10% of each other, and the longest within 10% of
# the mean of all. The line domain's one chain is shorter by design.
set all [concat {*}[dict values $lengths]]
dict for {clock counts} $lengths {
  set shortest [tcl::mathfunc::min {*}$counts]
  set longest [tcl::mathfunc::max {*}$counts]
  if { $longest > 1.1 * $shortest } {
    puts "scan_stitch: $clock chains of $shortest to $longest flops are not within 10% of each other"
  }
}
set mean [expr { double([tcl::mathop::+ {*}$all]) / [llength $all] }]
if { [tcl::mathfunc::max {*}$all] > 1.1 * $mean } {
  puts [format "scan_stitch: the longest chain of %d flops is more than 10%% over the mean of %.1f" \
    [tcl::mathfunc::max {*}$all] $mean]
}
