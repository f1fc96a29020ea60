set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(CORNER)
set mode $::env(MODE)

# ONE CORNER
# Each view is written in a session of its own, because with several corners
# loaded the writer can give every view the slow corner's clock-to-output.
set libraries $::env([string toupper $corner]_LIB_FILES)
foreach lib $libraries {
  read_liberty $lib
}
if {![regexp {sg13g2_stdcell_(\w+)\.lib$} [lindex $libraries 0] -> conditions]} {
  error "handoff: no standard-cell library leads the $corner list"
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $work/views_$mode.sdc
read_sdc $work/view_false_paths_$mode.sdc
read_spef $handoff/${design}_$corner.spef

set library ${design}_${mode}_$conditions
set view $handoff/$library.lib
write_timing_model -library_name $library -cell_name $design $view

set file [open $view]
set text [read $file]
close $file

# DERATES
# The writer applies the constraints' derates to the input checks and the
# pulse widths, but writes the clock-to-output and clock tree arcs at nominal
# delay. Those arcs are scaled here by the same factors, the early ones (the
# groups with an sdf_cond, and the shortest clock tree path) by the early
# derate, so that every arc of the view holds the block's derated time.
set derates [dict create]
set file [open $work/views_$mode.sdc]
foreach line [split [read $file] \n] {
  if {[regexp {^set_timing_derate\s+-(early|late)\s+([0-9.]+)\s*$} $line -> side factor]} {
    dict set derates $side $factor
  } elseif {[string match "set_timing_derate*" $line]} {
    error "handoff: a derate on part of the design, which the views cannot carry: $line"
  }
}
close $file
if {[lsort [dict keys $derates]] ne {early late}} {
  error "handoff: views_$mode.sdc has no early and late derate"
}

proc derated_group {lines derates} {
  set type combinational
  regexp {timing_type\s*:\s*(\w+)} [join $lines \n] -> type
  if {$type ni {rising_edge falling_edge combinational max_clock_tree_path min_clock_tree_path}} {
    return [list $lines 0]
  }
  set side [expr {[string match "*sdf_cond*" [join $lines]] || $type eq "min_clock_tree_path" ? "early" : "late"}]
  set factor [dict get $derates $side]
  set result {}
  set in_table 0
  set scaled 0
  foreach line $lines {
    if {[regexp {^\s*cell_(rise|fall)\s*\(} $line]} {
      set in_table 1
    } elseif {$in_table && [string match "*\}*" $line]} {
      set in_table 0
    } elseif {$in_table && ![string match "*index_*" $line]} {
      set parts [split $line \"]
      for {set index 1} {$index < [llength $parts]} {incr index 2} {
        set values [lmap value [split [lindex $parts $index] ,] { format %.5f [expr {$value * $factor}] }]
        lset parts $index [join $values ,]
        incr scaled [llength $values]
      }
      set line [join $parts \"]
    }
    lappend result $line
  }
  list $result $scaled
}

set result {}
set group {}
set depth 0
set scaled 0
foreach line [split $text \n] {
  if {$depth == 0 && [regexp {^\s*timing\s*\(\s*\)\s*\{\s*$} $line]} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0} {
      lassign [derated_group $group $derates] lines count
      lappend result {*}$lines
      incr scaled $count
    }
    continue
  }
  lappend result $line
}
if {$scaled == 0} {
  error "handoff: no delay arc of $view was derated"
}
set text [join $result \n]

# AREA
# The writer gives the sum of the cells' areas. The view takes the die's area,
# as the kit's memories do, so that the top counts the block's whole footprint.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_area [format %.3f [expr {double([$die dx]) * [$die dy] / $units / $units}]]
if {![regexp {\n\s*area\s*:\s*([0-9.]+)\s*;} $text -> cells_area]} {
  error "handoff: no cell area in $view"
}
regsub {(\n\s*area\s*:\s*)[0-9.]+\s*;} $text "\\1$die_area;" text

set file [open $view w]
puts -nonewline $file $text
close $file
puts "$view: $mode, $corner corner ($conditions), area $die_area um2 in place of $cells_area"
puts "$view: $scaled delays derated by [dict get $derates late] (late) and [dict get $derates early] (early)"
