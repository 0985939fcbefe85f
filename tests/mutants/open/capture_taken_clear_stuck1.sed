# rtl/ppe_capture.sv
# region: c:u_sequencer c:u_capture_gate c:u_capture c:u_cap_mem c:u_loader_gate c:u_loader c:u_phase_gen c:u_sine_table c:u_rotator c:u_capture_gate %ci2 t:$or %i c:u_loader_gate %ci2 t:$or %i c:u_cap_mem %ci2 t:$or t:$mux %u %i
# expect: equivalent
# reset: core_rst
# abstract: $mul
# frames: 3
s/taken_q <= take & ~clear;/taken_q <= take \& 1'b1;/
