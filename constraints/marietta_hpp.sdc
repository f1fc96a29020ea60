# MODE
# Sign-off reads this file once for each mode and names the mode in SIGNOFF_MODE.
# The flow leaves it unset and times the functional clocks with the test controls free.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {flow func shift}} {
    error "marietta_hpp.sdc: unknown mode $mode"
}

# SYSTEM PERIOD
# One layout serves two grades, 140 MHz (7.142 ns) and 155.52 MHz (6.430 ns).
# Each sign-off level names its period in its mode variables, and the flow
# names 6.430 ns, so that a miss at the faster grade leaves the slower one
# timed at its own period. The file has no default.
if {[info exists ::SYS_PERIOD_NS]} {
    set sys_func_period $::SYS_PERIOD_NS
} elseif {[info exists ::env(SYS_PERIOD_NS)]} {
    set sys_func_period $::env(SYS_PERIOD_NS)
} else {
    error "marietta_hpp.sdc: SYS_PERIOD_NS is not set (7.142 or 6.430)"
}
if {$sys_func_period ni {7.142 6.430}} {
    error "marietta_hpp.sdc: SYS_PERIOD_NS $sys_func_period is neither grade's period (7.142 or 6.430)"
}

# CLOCKS
if {$mode eq "shift"} {
    set sys_period 40.0
    set line_period 40.0
    set sys_setup_uncertainty 0.3
    set line_setup_uncertainty 0.3
} else {
    set sys_period $sys_func_period
    set line_period 12.86
    set sys_setup_uncertainty 0.2
    set line_setup_uncertainty 0.3
}
create_clock -name sys_clk -period $sys_period [get_ports sys_clk]
create_clock -name line_clk -period $line_period [get_ports line_clk]
set_clock_uncertainty -setup $sys_setup_uncertainty [get_clocks sys_clk]
set_clock_uncertainty -setup $line_setup_uncertainty [get_clocks line_clk]
set_clock_uncertainty -hold 0.05 [get_clocks {sys_clk line_clk}]

# Crossings, resets and chain ends are bounded under one system period of the
# faster grade, 6.4 ns, which meets the specification's bound at both grades.
set bound 6.4

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# TEST CONTROLS
if {$mode ne "flow"} {
    source [file join [file dirname [info script]] $mode.sdc]
}

# DRIVERS AND LOADS
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]
set_load 0.030 [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*] cfg_rsp_last}]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set sys_outside [at_mean_arrival sys_clk]
set line_outside [at_mean_arrival line_clk]

set line_inputs [get_ports {line_data[*] line_frame line_row}]
set mapper_outputs [get_ports {map_valid map_data[*] map_spe[*] map_j1[*] map_frame map_row}]
set config_inputs [get_ports {cfg_req_valid cfg_req_data[*] cfg_req_last cfg_rsp_ready}]
set config_outputs [get_ports {cfg_req_ready cfg_rsp_valid cfg_rsp_data[*] cfg_rsp_last}]

# Chain 0 is the line-domain chain, chains 1 to 7 are on the system clock.
set line_scan_in [get_ports {scan_in[0]}]
set line_scan_out [get_ports {scan_out[0]}]
set sys_scan_in [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set sys_scan_out [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

if {$mode eq "shift"} {
    # The tester gives every port 10 ns of the shift cycle
    set_input_delay {*}$line_outside -max 10.0 [concat $line_inputs $line_scan_in]
    set_input_delay {*}$line_outside -min 0.0 [concat $line_inputs $line_scan_in]
    set_input_delay {*}$sys_outside -max 10.0 [concat $config_inputs $sys_scan_in]
    set_input_delay {*}$sys_outside -min 0.0 [concat $config_inputs $sys_scan_in]
    set_output_delay {*}$line_outside -max 10.0 $line_scan_out
    set_output_delay {*}$line_outside -min 0.0 $line_scan_out
    set_output_delay {*}$sys_outside -max 10.0 [concat $mapper_outputs $config_outputs $sys_scan_out]
    set_output_delay {*}$sys_outside -min 0.0 [concat $mapper_outputs $config_outputs $sys_scan_out]
} else {
    set_input_delay {*}$line_outside -max 5.8 $line_inputs
    set_input_delay {*}$line_outside -min 0.0 $line_inputs
    set_output_delay {*}$sys_outside -max 2.9 $mapper_outputs
    set_output_delay {*}$sys_outside -min 0.0 $mapper_outputs
    set_input_delay {*}$sys_outside -max 3.9 $config_inputs
    set_input_delay {*}$sys_outside -min 0.0 $config_inputs
    set_output_delay {*}$sys_outside -max 3.9 $config_outputs
    set_output_delay {*}$sys_outside -min 0.0 $config_outputs

    # Outside shift the chain ends carry no data that the tester samples. Bound them
    # within a system period so that the chain heads and tails are still timed.
    set_max_delay $bound -ignore_clock_latency -from [concat $line_scan_in $sys_scan_in]
    set_max_delay $bound -ignore_clock_latency -to [concat $line_scan_out $sys_scan_out]
}

# RESETS
set reset_ports [get_ports {sys_rst_n line_rst_n}]
set reset_sync_stages [get_cells {u_reset.u_*.stage[*]* u_reset.u_sys_flush.seen*}]

if {$mode eq "shift"} {
    # In test mode the reset pins act on the registers directly, and the tester
    # drives them in step with the shift clock like any other input.
    set_input_delay {*}$sys_outside -max 10.0 [get_ports sys_rst_n]
    set_input_delay {*}$sys_outside -min 0.0 [get_ports sys_rst_n]
    set_input_delay {*}$line_outside -max 10.0 [get_ports line_rst_n]
    set_input_delay {*}$line_outside -min 0.0 [get_ports line_rst_n]
} else {
    # Both reset pins reach only synchronizers and the flops that catch a reset,
    # so only a bound applies. It stays under one system period so that a reset
    # reaches the synchronizers within the cycle that they allow.
    set_max_delay $bound -ignore_clock_latency -from $reset_ports -to $reset_sync_stages
}

if {$mode eq "flow"} {
    # With test_mode free, the reset pins also reach every register through the
    # synchronizers' bypass. That path is timed in shift, where the tester gives
    # it 30 ns of the 40 ns cycle, so the flow bounds it by half a shift cycle.
    set_max_delay 20.0 -ignore_clock_latency -from $reset_ports
}

if {$mode eq "flow"} {
    # SLEW
    # Liberty allows 2.5 ns, and on release 2.0 (run s11) a select path crossed
    # the die with slews near 1.1 ns that the placement estimate did not show,
    # and a register's setup time doubled behind them. The flow holds every net
    # to 0.6 ns at the slow corner, so that repair buffers long wires early.
    set_max_transition 0.6 [current_design]

    # The chain ends take the hold side of the shift budget, 0 ns after the mean
    # arrival, so that repair pads the short paths from and to the scan pins.
    set_input_delay {*}$line_outside -min 0.0 $line_scan_in
    set_input_delay {*}$sys_outside -min 0.0 $sys_scan_in
    set_output_delay {*}$line_outside -min 0.0 $line_scan_out
    set_output_delay {*}$sys_outside -min 0.0 $sys_scan_out

    # The flow leaves the test controls free so that shift paths get hold repair.
    # The tester sets them at least one 40 ns shift cycle ahead of any edge that
    # uses them, so half a shift cycle bounds them and still builds their trees.
    set_max_delay 20.0 -ignore_clock_latency -from [get_ports {scan_en test_mode}]
}

# CROSSINGS
set write_pointer [get_cells {u_fifo.write_gray[*]*}]
set write_pointer_sync [get_cells {u_fifo.g_sync[*].u_write_gray.stage[0]*}]
set read_pointer [get_cells {u_fifo.read_gray[*]*}]
set read_pointer_sync [get_cells {u_fifo.g_sync[*].u_read_gray.stage[0]*}]
set fifo_entries [get_cells {u_fifo.g_entry[*].entry_word[*]*}]
set fifo_read_word [get_cells {u_fifo.read_word[*]*}]

# The Gray pointers change one bit per step and cross through flop
# synchronizers, so their paths need only a bound of one system period, which
# keeps the skew between the bits under one step. Hold has no meaning between
# the asynchronous clocks.
set_max_delay $bound -ignore_clock_latency -from $write_pointer -to $write_pointer_sync
set_false_path -hold -from $write_pointer -to $write_pointer_sync
set_max_delay $bound -ignore_clock_latency -from $read_pointer -to $read_pointer_sync
set_false_path -hold -from $read_pointer -to $read_pointer_sync

# An entry is read on sys_clk only after the write pointer that covers it has
# passed the synchronizer, at least three system cycles after it was written, so
# the data words need the same bound and no hold check.
set_max_delay $bound -ignore_clock_latency -from $fifo_entries -to $fifo_read_word
set_false_path -hold -from $fifo_entries -to $fifo_read_word
