# MEMORY READ REGISTERS
# A memory's read data goes from its pins straight into a flop, on a path
# without logic, and the macro's clock-to-data takes most of the period. The
# tree builder balances the macro's clock pin against the registers coarsely,
# and the read registers came up to 0.25 ns early against their macro (run
# s16's flow), which took that from the read paths. Each group of read
# registers on one leaf that is early by more than the tolerance gets a
# buffer of its own ahead of it, up to two rounds.
set read_skew_tolerance 0.08    ;# ns
set read_skew_master sg13g2_buf_2
set read_skew_added 0
for {set round 0} {$round < 2} {incr round} {
  set early [dict create]
  foreach macro [get_cells -quiet -filter "ref_name =~ RM_IHPSG13_*" *] {
    set name [get_full_name $macro]
    foreach port {A B} {
      set clock_pin [get_pins -quiet $name/${port}_CLK]
      if {$clock_pin eq ""} continue
      set macro_arrival [get_property $clock_pin arrival_max_rise]
      foreach output [get_pins -quiet $name/${port}_DOUT*] {
        set net [get_nets -quiet -of_objects $output]
        if {$net eq ""} continue
        foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
          set flop [get_cells -of_objects $load]
          if {![get_property $flop is_sequential]} continue
          set flop_clock [get_pins -quiet [get_full_name $flop]/CLK]
          if {$flop_clock eq ""} continue
          if {$macro_arrival - [get_property $flop_clock arrival_max_rise] > $read_skew_tolerance} {
            set leaf [get_full_name [get_nets -of_objects $flop_clock]]
            dict set early $leaf [get_full_name $flop_clock] 1
          }
        }
      }
    }
  }
  if {![dict size $early]} break
  dict for {leaf pins} $early {
    set buffer [insert_buffer -buffer_cell $read_skew_master -load_pins [dict keys $pins] \
      -buffer_name "${leaf}_read_skew" -net_name "${leaf}_read_skew"]
    if {[catch {$buffer getITerms} iterms]} {
      set iterms [[sta::sta_to_db_inst $buffer] getITerms]
    }
    foreach iterm $iterms {
      if {[$iterm isOutputSignal]} {
        [$iterm getNet] setSigType CLOCK
      }
    }
    incr read_skew_added
  }
  detailed_placement
  estimate_parasitics -placement
}
puts "memory read skew: $read_skew_added buffers ahead of early read registers"
