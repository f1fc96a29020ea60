# SPARE CELLS
# Every spare's instance name starts with the prefix. A spare is idle while
# each of its inputs but a flop's clock is held by a tie cell. An idle spare
# is no register or endpoint of the design; a spare in use is judged like any
# other cell. An idle spare flop may hang on a clock leaf, where an island has
# no other leaf with room in reach.
set ::spare_prefix spare_
set ::spare_tie_pattern {^sg13g2_tie(hi|lo)$}
set ::spare_tie_fanout 8
set ::spare_dir [file dirname [file normalize [info script]]]

proc spare_island_mix { } {
  set mix {}
  set file [open [file join $::spare_dir island.tsv]]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^\s*(#|$)} $line] } {
      continue
    }
    set fields [split $line "\t"]
    lappend mix [list [lindex $fields 0] [lindex $fields 1] [lindex $fields 2]]
  }
  close $file
  return $mix
}

proc spare_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

proc spare_is_tie_net { net } {
  if { $net eq "NULL" } {
    return 0
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [regexp $::spare_tie_pattern [[[$iterm getInst] getMaster] getName]]
    }
  }
  return 0
}

proc spare_is_idle { inst } {
  if { ![string match "${::spare_prefix}*" [$inst getName]] } {
    return 0
  }
  if { [regexp $::spare_tie_pattern [[$inst getMaster] getName]] } {
    return 1
  }
  foreach iterm [spare_signal_inputs $inst] {
    # A layout read from DEF may not know which masters are sequential, so
    # the clock pin is told by its name, which only the spare flop has.
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      continue
    }
    if { ![spare_is_tie_net [$iterm getNet]] } {
      return 0
    }
  }
  return 1
}
