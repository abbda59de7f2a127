# Interference canceller, scan shift, sky130

# Clocks, both at 25 MHz
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.37 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Shift. test_mode opens every clock gate and lets the reset pins bypass their
# synchronisers, scan_en selects the scan inputs, and both resets stay inactive
# so that shifting never clears the chains.
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAM has a typical view only, so its delays get twice the cells' derate.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_2kbyte_1rw1r_32x512_8]

# Slew limit, which also holds the SRAM address and mask pins (see the functional mode)
set_max_transition 0.75 [current_design]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]

# Every port at 40% of the period
set core_inputs [get_ports {in_valid in_branch* in_estimate* in_index* in_first out_ready rst_n test_mode scan_en}]
set core_chains [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {in_ready out_valid out_carrier* out_weight* out_index* out_first}]
set core_outs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 16.0 $core_inputs
set_input_delay {*}$core -min 0.0 $core_inputs
set_input_delay {*}$core -max 16.0 $core_chains
set_input_delay {*}$core -min 0.0 $core_chains
set_output_delay {*}$core -max 16.0 $core_outputs
set_output_delay {*}$core -min 0.0 $core_outputs
set_output_delay {*}$core -max 16.0 $core_outs
set_output_delay {*}$core -min 0.0 $core_outs
set_input_delay {*}$ring -max 16.0 [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[7]}]
set_input_delay {*}$ring -min 0.0 [get_ports {ring_in_valid ring_in_data* ring_rst_n scan_in[7]}]
set_output_delay {*}$ring -max 16.0 [get_ports {ring_out_valid ring_out_data* scan_out[7]}]
set_output_delay {*}$ring -min 0.0 [get_ports {ring_out_valid ring_out_data* scan_out[7]}]

# No chain crosses between clk and ring_clk, but the functional handshakes still
# join the two clocks. Each crossing is bounded to one core period and its hold
# check is cut, as in the functional mode.
set_max_delay 12.3 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 12.3 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
