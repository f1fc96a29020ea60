# SPARE CLOCK LEAVES
# A spare flop takes its clock from a leaf of sys_clk that no gate is above
# and that drives only flops, and clusters are built at the fanout limit. Each
# island that has only full leaves within reach gets room: one sink of a full
# leaf moves to a nearby leaf with room, or else the full leaf is split on a
# parent with room. Where every flop in reach is behind a gate, the island
# gets a leaf buffer of its own beside its idle spare flop, on the nearest
# ungated branch net with room, which clocks that flop and keeps seven loads
# free. Hanging the flop on a distant leaf instead gave clock slews of 0.24 ns
# at the typical corner (run s15). An island left without a leaf is reported,
# and the floorplan check then fails the layout.
namespace eval spare_clock {
  variable block [ord::get_db_block]
  variable units [$block getDbUnitsPerMicron]
  variable port sys_clk
  variable reach 140.0          ;# um, island centre to a pin of the leaf, 10 um inside the check's bound for later legalization
  variable move_reach 60.0      ;# um, a moved sink to its new leaf's driver
  variable fanout 8
}

proc spare_clock::centre {inst} {
  variable units
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $units}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $units}]
}

proc spare_clock::distance {a b} {
  expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

proc spare_clock::is_buffer {inst} {
  regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]
}

proc spare_clock::is_flop_clock {iterm} {
  set master [[$iterm getInst] getMaster]
  expr {[$master isSequential] && [[$iterm getMTerm] getName] eq "CLK" && [$master findMTerm GCLK] eq "NULL"}
}

proc spare_clock::driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

proc spare_clock::loads {net} {
  lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }
}

# Whether a net comes from the port through buffers and inverters alone
proc spare_clock::ungated {net} {
  variable port
  for {set step 0} {$step < 64} {incr step} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getName] eq $port} {
        return 1
      }
    }
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_buffer $inst]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# Leaves: net, load count and pin places
proc spare_clock::leaves {} {
  variable block
  set found {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set inst [driver $net]
    if {$inst eq "NULL" || ![is_buffer $inst]} continue
    set loads [loads $net]
    if {![llength $loads]} continue
    set flops 1
    foreach iterm $loads {
      if {![is_flop_clock $iterm]} {
        set flops 0
        break
      }
    }
    if {!$flops || ![ungated $net]} continue
    set places [list [centre $inst]]
    foreach iterm $loads {
      lappend places [centre [$iterm getInst]]
    }
    lappend found [list $net [llength $loads] $places]
  }
  return $found
}

proc spare_clock::nearest {leaf place} {
  set best 1e9
  foreach point [lindex $leaf 2] {
    set best [expr {min($best, [distance $point $place])}]
  }
  return $best
}

proc spare_clock::islands {} {
  variable block
  set points [dict create]
  foreach inst [$block getInsts] {
    if {[regexp "^${::spare_prefix}(\\d+)_" [$inst getName] -> island]} {
      dict lappend points $island [centre $inst]
    }
  }
  set centres [dict create]
  dict for {island list} $points {
    set xs [lmap point $list { lindex $point 0 }]
    set ys [lmap point $list { lindex $point 1 }]
    dict set centres $island [list [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}] \
      [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]]
  }
  return $centres
}

# One sink of a full leaf onto a leaf with room near that sink
proc spare_clock::move_sink {full leaves centre} {
  variable move_reach
  variable fanout
  set net [lindex $full 0]
  set sinks [lsort -real -decreasing -index 1 [lmap iterm [loads $net] { list $iterm [distance [centre [$iterm getInst]] $centre] }]]
  foreach sink $sinks {
    set iterm [lindex $sink 0]
    set place [centre [$iterm getInst]]
    set best ""
    set best_distance $move_reach
    foreach leaf $leaves {
      if {[lindex $leaf 0] eq $net || [llength [loads [lindex $leaf 0]]] >= $fanout} continue
      set to_driver [distance [centre [driver [lindex $leaf 0]]] $place]
      if {$to_driver <= $best_distance} {
        set best [lindex $leaf 0]
        set best_distance $to_driver
      }
    }
    if {$best ne ""} {
      $iterm disconnect
      $iterm connect $best
      return [format "moved %s from %s to %s (%.0f um from its driver)" [[$iterm getInst] getName] [$net getName] [$best getName] $best_distance]
    }
  }
  return ""
}

# A full leaf split in two on its parent, if the parent has room
proc spare_clock::split {full} {
  variable block
  variable fanout
  set net [lindex $full 0]
  set leaf_driver [driver $net]
  set parent [[$leaf_driver findITerm A] getNet]
  if {[llength [loads $parent]] >= $fanout} {
    return ""
  }
  set sinks [lsort -real -index 1 [lmap iterm [loads $net] { list $iterm [lindex [centre [$iterm getInst]] 0] }]]
  set moved [lrange $sinks [expr {[llength $sinks] / 2}] end]
  set sum_x 0.0
  set sum_y 0.0
  foreach sink $moved {
    lassign [centre [[lindex $sink 0] getInst]] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set name "[$leaf_driver getName]_spare_split"
  set master [$leaf_driver getMaster]
  set inst [odb::dbInst_create $block $master $name]
  variable units
  $inst setLocation [expr {round($sum_x / [llength $moved] * $units - [$master getWidth] / 2)}] \
    [expr {round($sum_y / [llength $moved] * $units - [$master getHeight] / 2)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $parent
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$inst findITerm X] connect $output
  foreach sink $moved {
    [lindex $sink 0] disconnect
    [lindex $sink 0] connect $output
  }
  return "split [$net getName] on [$parent getName] with $name"
}

# A leaf of the island's own: a buffer beside its spare flop, on the nearest
# ungated branch net with room, that clocks the flop and has loads to spare
proc spare_clock::own_leaf {island centre} {
  variable block
  variable units
  variable fanout
  set flop ""
  foreach inst [$block getInsts] {
    if {[string match "${::spare_prefix}${island}_*" [$inst getName]] && [[$inst getMaster] isSequential]} {
      set flop $inst
      break
    }
  }
  if {$flop eq ""} {
    return ""
  }

  # BRANCH
  # A net of buffers alone, below the taps, so that the new leaf stands as
  # far from the port as the others.
  set best ""
  set best_distance 1e9
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set driver [driver $net]
    if {$driver eq "NULL" || ![is_buffer $driver] || ![regexp {^clkbuf_} [$driver getName]]} continue
    set loads [loads $net]
    if {![llength $loads] || [llength $loads] >= $fanout} continue
    set branch 1
    foreach iterm $loads {
      if {![is_buffer [$iterm getInst]]} {
        set branch 0
        break
      }
    }
    if {!$branch || ![ungated $net]} continue
    set to_driver [distance [centre $driver] $centre]
    if {$to_driver < $best_distance} {
      set best $net
      set best_distance $to_driver
    }
  }
  if {$best eq ""} {
    return ""
  }

  # LEAF
  # The tie's net and the flop are kept from repair, which also blocks rewiring.
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  lassign [centre $flop] x y
  set name "island_${island}_clock_leaf"
  set leaf [odb::dbInst_create $block $master $name]
  $leaf setLocation [expr {round($x * $units - [$master getWidth] / 2)}] [expr {round($y * $units - [$master getHeight] / 2)}]
  $leaf setPlacementStatus PLACED
  set output [odb::dbNet_create $block "${name}_net"]
  $output setSigType CLOCK
  [$leaf findITerm X] connect $output
  [$leaf findITerm A] connect $best
  set clock [$flop findITerm CLK]
  set tie_net [$clock getNet]
  set kept [$tie_net isDoNotTouch]
  $tie_net setDoNotTouch 0
  $flop setDoNotTouch 0
  $clock disconnect
  $clock connect $output
  $tie_net setDoNotTouch $kept
  format "%s clocks %s from %s (%.0f um from its driver)" $name [$flop getName] [$best getName] $best_distance
}

proc spare_clock::room {} {
  variable reach
  variable fanout
  set leaves [leaves]
  set centres [islands]
  set moves 0
  set splits 0
  set own 0
  set missing {}
  dict for {island centre} $centres {
    set near [lmap leaf $leaves { expr {[nearest $leaf $centre] <= $reach ? $leaf : [continue]} }]
    if {[llength [lmap leaf $near { expr {[llength [loads [lindex $leaf 0]]] < $fanout ? 1 : [continue]} }]]} continue
    set done ""
    if {![llength $near]} {
      set done [own_leaf $island $centre]
      if {$done ne ""} {
        incr own
        set leaves [leaves]
        puts "spare clock: island $island: $done"
      } else {
        lappend missing $island
      }
      continue
    }
    foreach leaf [lsort -real -index 1 [lmap leaf $near { list $leaf [nearest $leaf $centre] }]] {
      set done [move_sink [lindex $leaf 0] $leaves $centre]
      if {$done ne ""} {
        incr moves
        break
      }
    }
    if {$done eq ""} {
      foreach leaf [lsort -real -index 1 [lmap leaf $near { list $leaf [nearest $leaf $centre] }]] {
        set done [split [lindex $leaf 0]]
        if {$done ne ""} {
          incr splits
          set leaves [leaves]
          break
        }
      }
    }
    if {$done eq ""} {
      lappend missing $island
    } else {
      puts "spare clock: island $island: $done"
    }
  }
  puts "spare clock: [dict size $centres] islands, [llength $leaves] ungated flop-only leaves, $moves sinks moved, $splits leaves split, $own leaves of an island's own, [llength $missing] islands without a leaf in reach[expr {[llength $missing] ? ": [join $missing {, }]" : ""}]"
}

spare_clock::room
