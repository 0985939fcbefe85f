# rtl/ppe.sv
# region: c:u_sequencer c:u_loader_gate c:u_loader c:u_phase_gen c:u_sine_table c:u_rotator c:u_loader_gate %ci1:+[en] %ci1 t:$or %i
# expect: different
# reset: core_rst
# abstract: $mul
# frames: 10
# The gate opens as in the mutant, and the WORK data register now loads while the gate is closed.
/u_loader_gate (/,/);/s/\.en      (loader_clock_enable | core_rst)/.en      (loader_clock_enable | 1'b1)/
# rtl/ppe_loader.sv
s/    if (sum_valid_q) begin/    if (sum_valid_q | ~clock_enable) begin/
