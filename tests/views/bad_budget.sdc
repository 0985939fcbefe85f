current_design ppe
create_clock -name core_clk -period 1000.0000 [get_ports {core_clk}]
set_clock_uncertainty -setup 30.0000 core_clk
set_clock_uncertainty -hold 10.0000 core_clk
set_propagated_clock [get_clocks {core_clk}]
set_input_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_corr1.real_high_q[2][10]$_DFF_P_/CLK}] [get_ports {pt_in_valid}]
set_input_delay 600.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_corr1.real_high_q[2][10]$_DFF_P_/CLK}] [get_ports {pt_in_valid}]
set_output_delay 0.0000 -clock [get_clocks {core_clk}] -min -add_delay -reference_pin [get_pins {u_corr1.real_high_q[2][10]$_DFF_P_/CLK}] [get_ports {pt_out_valid}]
set_output_delay 550.0000 -clock [get_clocks {core_clk}] -max -add_delay -reference_pin [get_pins {u_corr1.real_high_q[2][10]$_DFF_P_/CLK}] [get_ports {pt_out_valid}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_load -pin_load 4.0000 [get_ports {pt_out_valid}]
