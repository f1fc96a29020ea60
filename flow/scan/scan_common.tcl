source [file join [file dirname [info script]] .. spares spares.tcl]

# SCAN CELLS
# Every flop of the kit has a reset, and so has its scan equivalent, which
# adds SCD and SCE.
set ::scan_equivalents {
  sg13g2_dfrbp_1  sg13g2_sdfrbp_1
  sg13g2_dfrbp_2  sg13g2_sdfrbp_2
  sg13g2_dfrbpq_1 sg13g2_sdfrbpq_1
  sg13g2_dfrbpq_2 sg13g2_sdfrbpq_2
}

# First stage of a synchronizer: bit 0 of register stage, a name that only the
# bit and reset synchronizer wrappers use. Any other flop that samples a flop of
# the other clock directly counts as a first stage too.
set ::synchronizer_first_stage {(^|[./])stage(_reg)?(\[0\]|_0_)(\$.*)?$}

# SCAN PORTS
set ::scan_enable_port scan_en
set ::scan_in_port scan_in
set ::scan_out_port scan_out
set ::scan_chains {line_clk 1 sys_clk 7}

proc scan_plain_name { inst } {
  return [string map {\\ ""} [$inst getName]]
}

proc scan_driver { net } {
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] eq "INPUT" } {
      return [list port [$bterm getName]]
    }
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return [list inst [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  return {none}
}

proc scan_signal_inputs { inst } {
  set inputs {}
  foreach iterm [$inst getITerms] {
    if { [$iterm isInputSignal] } {
      lappend inputs $iterm
    }
  }
  return $inputs
}

# The clock port that reaches a pin, through buffers, inverters and clock gates
proc scan_clock_root { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return ""
    }
    set driver [scan_driver $net]
    switch [lindex $driver 0] {
      port {
        return [lindex $driver 1]
      }
      none {
        return ""
      }
    }
    set inst [lindex $driver 1]
    set gate_clock [$inst findITerm CLK]
    set inputs [scan_signal_inputs $inst]
    if { [$inst findITerm GCLK] ne "NULL" && $gate_clock ne "NULL" } {
      set net [$gate_clock getNet]
    } elseif { [llength $inputs] == 1 } {
      set net [[lindex $inputs 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# The instance that drives a net, looking through buffers and inverters
proc scan_source { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    if { $net eq "NULL" } {
      return {none}
    }
    set driver [scan_driver $net]
    if { [lindex $driver 0] ne "inst" } {
      return $driver
    }
    set inst [lindex $driver 1]
    set inputs [scan_signal_inputs $inst]
    if { [llength $inputs] != 1 || [$inst findITerm GCLK] ne "NULL" } {
      return $driver
    }
    set net [[lindex $inputs 0] getNet]
  }
  return {none}
}

# Every edge-triggered standard cell but the idle spares, with its clock port
proc scan_flops { } {
  set flops {}
  set spares 0
  foreach cell [all_registers -edge_triggered -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if { ![string match CORE* [[$inst getMaster] getType]] } {
      continue
    }
    if { [spare_is_idle $inst] } {
      incr spares
      continue
    }
    set clock [$inst findITerm CLK]
    if { $clock eq "NULL" } {
      error "scan: [scan_plain_name $inst] ([[$inst getMaster] getName]) has no CLK pin"
    }
    set root [scan_clock_root $clock]
    if { $root eq "" } {
      error "scan: cannot trace the clock of [scan_plain_name $inst] to a port"
    }
    lappend flops [list $inst $root]
  }
  puts "scan: $spares idle spare flops left out"
  return $flops
}

proc scan_is_first_stage { inst clock_of } {
  if { [regexp -- $::synchronizer_first_stage [scan_plain_name $inst]] } {
    return 1
  }
  set source [scan_source [[$inst findITerm D] getNet]]
  if { [lindex $source 0] ne "inst" } {
    return 0
  }
  set other [lindex $source 1]
  if { ![dict exists $clock_of [$other getName]] } {
    return 0
  }
  return [expr { [dict get $clock_of [$other getName]] ne [dict get $clock_of [$inst getName]] }]
}
