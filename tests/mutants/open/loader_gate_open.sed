# rtl/ppe.sv
# region: c:u_sequencer c:u_loader_gate c:u_loader c:u_phase_gen c:u_sine_table c:u_rotator c:u_loader_gate %ci1:+[en] %ci1 t:$or %i
# expect: equivalent
# reset: core_rst
# abstract: $mul
# frames: 10
# With the sequencer left out, a load restarted in the other direction while reads are in flight
# gives a real difference, which the sequencer never does.
/u_loader_gate (/,/);/s/\.en      (loader_clock_enable | core_rst)/.en      (loader_clock_enable | 1'b1)/
