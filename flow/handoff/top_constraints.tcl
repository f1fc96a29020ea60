set design $::env(DESIGN_NAME)
set work $::env(HANDOFF_WORK)
set mode $::env(MODE)

# BOUNDS LEFT
# The least that the block's own paths leave of each bound, over the corners
set budgets [dict create]
foreach corner {slow typ fast} {
  set file [open $work/ports_${mode}_$corner.txt]
  set ports [read $file]
  close $file
  dict for {port budget} [dict get $ports budgets] {
    if {![dict exists $budgets $port] || $budget < [dict get $budgets $port]} {
      dict set budgets $port $budget
    }
  }
}

set file [open $work/bounds_$mode.sdc]
set bounds [read $file]
close $file
if {[dict size $budgets] && ![regexp {\]\s+([0-9.]+)\s*$} $bounds -> bound]} {
  error "top_constraints: no bound in bounds_$mode.sdc"
}

set target [open $::env(HANDOFF_DIR)/${design}_top_$mode.sdc w]
puts $target "# $design in $mode, timed by its timing views: the top's additions"
puts $target "if {!\[info exists ::${design}_instance\]} {"
puts $target "  error \"${design}_top_$mode.sdc: set ${design}_instance to the block's instance first\""
puts $target "}"
puts $target ""
puts $target "# DERATES"
puts $target "# The views hold the block's derated times, so its arcs take no derate of the top's."
foreach side {early late} {
  foreach kind {cell_delay cell_check} {
    puts $target "set_timing_derate -$side -$kind 1.0 \[get_cells \$::${design}_instance\]"
  }
}

if {[dict size $budgets]} {
  puts $target ""
  puts $target "# BOUNDED INPUTS"
  puts $target "# These inputs act asynchronously inside the block, which bounds them by [format %g $bound] ns from the pin"
  puts $target "# to its synchronizers. The views carry no arc for them, so the top bounds its own path to the"
  puts $target "# pin by the least that the block's path leaves at any corner."
  dict for {port budget} $budgets {
    set budget [format %.3f [expr {floor($budget * 1000) / 1000.0}]]
    puts $target "set_max_delay $budget -ignore_clock_latency -to \[get_pins \$::${design}_instance/$port\]"
  }
}
close $target
puts "${design}_top_$mode.sdc: bounds [dict values $budgets]"
