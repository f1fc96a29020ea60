set design $::env(DESIGN_NAME)
set handoff $::env(HANDOFF_DIR)
set work $::env(HANDOFF_WORK)
set corner $::env(CORNER)
set mode $::env(MODE)

# FLAT DESIGN
# The block's own timing at its ports, with this corner's wires, which the
# timing view must reproduce at the top.
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $work/views_$mode.sdc
read_sdc $work/bounds_$mode.sdc
read_spef $handoff/${design}_$corner.spef

# CONDITIONS OF THE VIEWS
# The writer leaves out clock uncertainty and outside loads, and takes ideal
# edges at the inputs, as the views' constraints have no driving cell.
set_clock_uncertainty -setup 0 [all_clocks]
set_clock_uncertainty -hold 0 [all_clocks]
set_load 0 [all_outputs]

set bounded {}
set file [open $work/view_false_paths_$mode.sdc]
regexp {get_ports \{([^\}]*)\}} [read $file] -> bounded
close $file
set inputs {}
foreach port [all_inputs -no_clocks] {
  if {[get_full_name $port] ni $bounded} {
    lappend inputs $port
  }
}
set outputs [all_outputs]

# Recovery and gating checks fall in path groups of their own, and the view
# folds every check of an input into one setup and one hold arc, so the
# worst path over all groups is taken.
proc worst_path {args} {
  set worst ""
  foreach path [find_timing_paths {*}$args] {
    if {$worst eq "" || [get_property $path slack] < [get_property $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

# PORTS BY CLOCK
# Each input and output against each clock on its own, with zero port delay.
# Setup and hold are what the data needs at the pin around the clock's edge
# at the clock port, and clock to output is the arrival at the pin.
set timing [dict create]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set period [get_property $clock period]
  set_input_delay 0 -clock $clock $inputs
  set_output_delay 0 -clock $clock $outputs

  foreach port $inputs {
    set port_name [get_full_name $port]
    set path [worst_path -from $port -to $clock -path_delay max]
    if {$path ne ""} {
      dict set timing $port_name $name setup [expr {$period - [get_property $path slack]}]
    }
    set path [worst_path -from $port -to $clock -path_delay min]
    if {$path ne ""} {
      dict set timing $port_name $name hold [expr {-[get_property $path slack]}]
    }
  }
  foreach port $outputs {
    set port_name [get_full_name $port]
    foreach {delay kind} {max late min early} {
      set path [lindex [find_timing_paths -from $clock -to $port -path_delay $delay] 0]
      if {$path ne ""} {
        dict set timing $port_name $name $kind [get_property [lindex [get_property $path points] end] arrival]
      }
    }
  }

  unset_input_delay -clock $clock $inputs
  unset_output_delay -clock $clock $outputs
}

# BOUNDED INPUTS
# What is left of each bound once the block's own path is taken off, with
# the input's edge at the pin.
set budgets [dict create]
foreach name $bounded {
  set path [worst_path -from [get_ports $name] -path_delay max]
  if {$path eq ""} {
    error "handoff: no bounded path from $name at the $corner corner"
  }
  dict set budgets $name [get_property $path slack]
}

set file [open $work/ports_${mode}_$corner.txt w]
puts $file [list timing $timing budgets $budgets]
close $file
puts "ports_${mode}_$corner.txt: [dict size $timing] ports timed, bounds left [dict values $budgets]"
