# rtl/ppe_loader.sv
# region: c:u_sequencer c:u_loader_gate c:u_loader c:u_phase_gen c:u_sine_table c:u_rotator c:u_loader_gate %ci1:+[en] %ci1 t:$or %i
# expect: different
# reset: core_rst
# abstract: $mul
# frames: 3
# The first sample of a pair now loads on the odd word instead, which the sum reads.
s/^    if (data_valid & ~data_odd)$/    if (data_valid \& data_odd)/
