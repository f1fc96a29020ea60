# CLOCK NET FANOUT
# Every net from a clock port down through buffers, inverters and clock gates
# keeps to the fanout limit. A gated net that the tree builder was not given
# keeps every sink of its gate, so this fails the stage rather than the
# sign-off run.
set clock_fanout_limit 8
set block [ord::get_db_block]
set clock_nets {}
set seen [dict create]
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend clock_nets [$bterm getNet]
    }
  }
}

set over {}
set counts [dict create]
while {[llength $clock_nets]} {
  set net [lindex $clock_nets end]
  set clock_nets [lrange $clock_nets 0 end-1]
  if {[dict exists $seen [$net getId]]} continue
  dict set seen [$net getId] 1
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    incr loads
    set inst [$iterm getInst]
    set cell [lindex [get_lib_cells -quiet */[[$inst getMaster] getName]] 0]
    if {$cell eq "" || !([get_property $cell is_clock_gate] || [get_property $cell is_buffer] || [get_property $cell is_inverter])} continue
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend clock_nets [$output getNet]
      }
    }
  }
  dict incr counts [expr {min($loads, 9)}]
  if {$loads > $clock_fanout_limit} {
    lappend over [list [$net getName] $loads]
  }
}

set histogram [lmap loads [lsort -integer [dict keys $counts]] { format "%s%d: %d" [expr {$loads > $clock_fanout_limit ? ">" : ""}] [expr {min($loads, $clock_fanout_limit)}] [dict get $counts $loads] }]
puts "clock fanout: [dict size $seen] clock nets by loads, [join $histogram {, }]"
foreach entry [lrange [lsort -integer -decreasing -index 1 $over] 0 19] {
  puts "clock fanout: [lindex $entry 0] drives [lindex $entry 1] loads, more than $clock_fanout_limit"
}
if {[llength $over]} {
  error "clock fanout: [llength $over] clock nets over $clock_fanout_limit loads"
}
