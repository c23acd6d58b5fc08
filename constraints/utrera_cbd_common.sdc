# Utrera-CBD constraints common to both modes, in ps and fF

# Core clock
# The flow reads this file again after the clock tree, and a second create_clock would
# drop the propagated tree, so each clock is created only once.
if {[llength [get_clocks -quiet clk]] == 0} {
    create_clock -name clk -period $core_period [get_ports clk]
}
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]

# Ring clock
if {[llength [get_clocks -quiet ring_clk]] == 0} {
    create_clock -name ring_clk -period 10000 [get_ports ring_clk]
}
set_clock_uncertainty -setup 30 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

# Built tree
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# Mode
# Scan enable and test mode are static within a mode: both 0 in func, both 1 in shift.
set_case_analysis $scan_mode [get_ports {scan_en test_mode}]

# Port drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05
# The SRAM macros have a typical view only, so they carry 10% at every corner.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells {*/fakeram7_256x256 */fakeram_256x128}]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Code stream
set code_inputs [get_ports {code_tdata[*] code_tvalid code_tlast}]
set_input_delay {*}$core -max $budget(code) $code_inputs
set_input_delay {*}$core -min 0 $code_inputs
set_output_delay {*}$core -max $budget(code) [get_ports code_tready]
set_output_delay {*}$core -min 0 [get_ports code_tready]

# Page fill
set fill_inputs [get_ports {fill_data[*] fill_addr[*] fill_valid}]
set_input_delay {*}$core -max $budget(fill) $fill_inputs
set_input_delay {*}$core -min 0 $fill_inputs
set_output_delay {*}$core -max $budget(fill) [get_ports fill_ready]
set_output_delay {*}$core -min 0 [get_ports fill_ready]

# Weights
set weight_outputs [get_ports {wt_data[*] wt_valid wt_last}]
set_output_delay {*}$core -max $budget(weights) $weight_outputs
set_output_delay {*}$core -min 0 $weight_outputs
set_input_delay {*}$core -max $budget(weights) [get_ports wt_ready]
set_input_delay {*}$core -min 0 [get_ports wt_ready]

# Test and scan chains 0 to 6
set core_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max $budget(other) $core_test_inputs
set_input_delay {*}$core -min 0 $core_test_inputs
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max $budget(other) $core_scan_outputs
set_output_delay {*}$core -min 0 $core_scan_outputs

# Register ring
set ring_inputs [get_ports {ring_in_valid ring_in_flit[*]}]
set_input_delay {*}$ring -max $budget(ring) $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set ring_outputs [get_ports {ring_out_valid ring_out_flit[*]}]
set_output_delay {*}$ring -max $budget(ring) $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs

# Scan chain 7
set_input_delay {*}$ring -max $budget(other) [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$ring -max $budget(other) [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]

# Clock crossings
# clk and ring_clk are asynchronous, and every path between them ends in a two-flop
# synchronizer or a handshake payload that is held until the far side has taken it. The far
# side takes a payload on the edge after its synchronized request rises, at least two of its
# own periods after the request left: 20 ns on ring_clk, 2 ns on clk at 1.0 GHz and 1.67 ns
# in the 1.2 GHz grade. A fixed bound of 1 ns in every mode and grade keeps each payload and
# request well inside the shortest of these. The hold check is dropped, since it has no
# meaning between unrelated clocks.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1000 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# Asynchronous resets
# rst_n clears the core reset synchronizer at any time and, through its output, forces
# code_tready, fill_ready and wt_valid low. One core period of the mode from the pin, output
# budget included, makes them drop before the next edge at which the neighbour could count
# a beat.
# In func mode that path runs through the clear-to-output arc of the synchronizer's second
# flop, which the timer skips unless such arcs are enabled. The bound would then end at the
# clear pin and never reach the outputs.
set ::sta_preset_clear_arcs_enabled 1
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
# ring_rst_n does the same for ring_out_valid, which leaves at the east edge with the
# ring's 4 ns output budget, so its bound is half a ring_clk period.
set_max_delay 5000 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]
