# CLOCKS
create_clock -name core_clk -period 909 [get_ports core_clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks core_clk]
set_clock_uncertainty -hold 10 [get_clocks core_clk]
set_clock_uncertainty -setup 300 [get_clocks ring_clk]
set_clock_uncertainty -hold 10 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST PINS
# The router may set scan_paths_free to leave both pins open, so that the scan
# paths get hold repair as well.
if {![info exists ::scan_paths_free] || !$::scan_paths_free} {
  # Scan shift and the reset bypass are off in functional operation.
  set_case_analysis 0 [get_ports {scan_en test_mode}]
}

# DERATES
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# The macros have typical views only, so they get twice the margin.
set memories [get_lib_cells {*/fakeram_256x64 */fakeram_256x128 */fakeram7_128x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $memories
set_timing_derate -late -cell_delay 1.10 $memories

# DRIVERS AND LOADS
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set ring_edge [at_mean_arrival ring_clk]

# CORE_CLK: CAPTURE PORT
set capture_inputs [get_ports {cap_valid cap_data[*]}]
set_input_delay {*}$core_edge -min 0 $capture_inputs
set_input_delay {*}$core_edge -max 400 $capture_inputs
set_output_delay {*}$core_edge -min 0 [get_ports cap_ready]
set_output_delay {*}$core_edge -max 400 [get_ports cap_ready]

# CORE_CLK: PASS-THROUGH
set passthru_inputs [get_ports {pt_in_valid pt_in_data[*]}]
set passthru_outputs [get_ports {pt_out_valid pt_out_data[*]}]
set_input_delay {*}$core_edge -min 0 $passthru_inputs
set_input_delay {*}$core_edge -max 550 $passthru_inputs
set_output_delay {*}$core_edge -min 0 $passthru_outputs
set_output_delay {*}$core_edge -max 550 $passthru_outputs

# CORE_CLK: DONE FLAG
set_output_delay {*}$core_edge -min 0 [get_ports done]
set_output_delay {*}$core_edge -max 450 [get_ports done]

# CORE_CLK: SCAN CHAINS 0 TO 13
set core_scan_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]
                                 scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]
                                  scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13]}]
set_input_delay {*}$core_edge -min 0 $core_scan_inputs
set_input_delay {*}$core_edge -max 500 $core_scan_inputs
set_output_delay {*}$core_edge -min 0 $core_scan_outputs
set_output_delay {*}$core_edge -max 500 $core_scan_outputs

# RING_CLK: RING PORTS
set ring_inputs [get_ports {ring_in_valid ring_in_data[*] ring_in_id[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_input_delay {*}$ring_edge -max 4000 $ring_inputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs
set_output_delay {*}$ring_edge -max 4000 $ring_outputs

# RING_CLK: SCAN CHAINS 14 AND 15
set ring_scan_inputs [get_ports {scan_in[14] scan_in[15]}]
set ring_scan_outputs [get_ports {scan_out[14] scan_out[15]}]
set_input_delay {*}$ring_edge -min 0 $ring_scan_inputs
set_input_delay {*}$ring_edge -max 4000 $ring_scan_inputs
set_output_delay {*}$ring_edge -min 0 $ring_scan_outputs
set_output_delay {*}$ring_edge -max 4000 $ring_scan_outputs

# RESETS
# Each reset pin is timed from the clock of its synchronizer, and the bound
# below takes the place of the cycle.
set reset_pins [get_ports {core_rst_n ring_rst_n}]
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$ring_edge 0 [get_ports ring_rst_n]

# The reset pins are asynchronous and feed only the first synchronizer stage,
# so their delay is bounded to one core cycle.
set_max_delay 909 -ignore_clock_latency -from $reset_pins

# The synchronizers take any arrival against the clock, so hold is not checked.
set_false_path -hold -from $reset_pins

# CROSSINGS
# Only synchronizers and data that a synchronized request qualifies cross
# between the asynchronous clocks, so the skew is bounded to one core cycle.
set_max_delay 909 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The receiving synchronizer or qualifier takes any arrival, so hold is not checked.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks core_clk]

# The same bound holds from the core to the ring.
set_max_delay 909 -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks ring_clk]

# Nor is hold checked from the core to the ring.
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks ring_clk]
