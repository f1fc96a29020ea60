source [file join $::env(CHECK_ROOT) flow spares spares.tcl]

# LAYOUT AND PARASITICS
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
read_def $::env(CHECK_DEF)

# Sign-off writes a bar for the divider where a flat name holds a slash.
set spef $::env(CHECK_SPEF)
set divider /
set stream [open $spef]
while { [gets $stream line] >= 0 } {
  if { [regexp {^\*DIVIDER\s+(\S)} $line -> divider] || [string match "*D_NET*" $line] } {
    break
  }
}
close $stream
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Outputs that drive nothing, such as the unused read data of the two-port memories, have no
# parasitics and need none. Any other driver without them fails the check.
sta::with_output_to_variable annotation { report_parasitic_annotation -report_unannotated }
set unannotated 0
set loaded 0
foreach line [split $annotation \n] {
  set name [string trim $line]
  if { $name eq "" || [string match Found* $name] } {
    continue
  }
  incr unannotated
  set pin [get_pins -quiet $name]
  if { $pin eq "" } {
    set pin [get_ports -quiet $name]
  }
  set loads [expr { $pin eq "" }]
  set net [expr { $pin eq "" ? "" : [get_nets -quiet -of_objects $pin] }]
  if { $net ne "" } {
    foreach load [get_pins -quiet -of_objects $net] {
      if { [get_property $load direction] eq "input" } {
        incr loads
      }
    }
  }
  if { $loads } {
    incr loaded
    puts "no parasitics on $name, which has loads"
  }
}
set partial unknown
regexp -line {^Found (\d+) partially unannotated drivers} $annotation -> partial
puts "parasitics: $unannotated drivers without, $loaded of them with loads, $partial partial"

# CONSTRAINTS
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set here [pwd]
cd $::env(CHECK_ROOT)
source $::env(CHECK_SDC)
cd $here
set_propagated_clock [all_clocks]

# SINKS
# Flops and the memories' clock pins, each with the clock that reaches it
set macro_pins {}
foreach cell [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if { [get_property $pin lib_pin_name] in {A_CLK B_CLK} } {
      lappend macro_pins $pin
    }
  }
}
set sinks [dict create]
set spares 0
foreach pin [concat [all_registers -edge_triggered -clock_pins] $macro_pins] {
  if { [spare_is_idle [sta::sta_to_db_inst [get_cells -of_objects $pin]]] } {
    incr spares
    continue
  }
  dict set sinks [get_full_name $pin] $pin
}
puts "clock_tree: $spares idle spare flops left out"


# Registers behind the line, mapper and configuration ports
set inputs [get_ports {line_data[*] line_frame line_row cfg_req_valid cfg_req_data[*] cfg_req_last cfg_rsp_ready}]
set outputs [get_ports {map_valid map_data[*] map_spe[*] map_j1[*] map_frame map_row
                        cfg_req_ready cfg_rsp_valid cfg_rsp_data[*] cfg_rsp_last}]
set port_cells [dict create]
set capture [get_fanout -from $inputs -endpoints_only -only_cells -flat]
set launch [get_fanin -to $outputs -startpoints_only -only_cells -flat]
foreach cell [concat $capture $launch] {
  dict set port_cells [get_full_name $cell] 1
}

# ARRIVALS
set out [open $::env(CHECK_OUT) w]
puts $out "pin\tclock\tarrival_ns\tkind\tport"
set port_sinks 0
dict for {name pin} $sinks {
  set clocks [get_property $pin clocks]
  set clock_names [lsort [lmap clock $clocks { get_name $clock }]]
  set arrival [get_property $pin arrival_max_rise]
  set cell [get_cells -of_objects $pin]
  set kind [expr { [string match RM_IHPSG13_* [get_property $cell ref_name]] ? "macro" : "register" }]
  set port [dict exists $port_cells [get_full_name $cell]]
  incr port_sinks $port
  puts $out "$name\t[join $clock_names ,]\t$arrival\t$kind\t$port"
}
close $out
puts "clock_tree: [dict size $sinks] clock pins, $port_sinks of them at port registers"
