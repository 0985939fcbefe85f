# rtl/ppe_regfile_128x64.sv
# region: c:u_work2_mem c:g_lane[2].u_lane_gate c:g_lane[2].u_lane
# expect: different
# Bit 3 reaches the butterfly of lane 2, which serves WORK2 at 4 lanes.
H
$!d
x
s/^\n//
p
s/module ppe_regfile_128x64 (/module ppe_regfile_128x64_mutant (/
T missing
s/\.wdata_in  (write_data_q),/.wdata_in  ({write_data_q[63:4], 1'b1, write_data_q[2:0]}),/
T missing
b
:missing
Q 1
# rtl/ppe.sv
s/^  ppe_regfile_128x64 u_work2_mem (/  ppe_regfile_128x64_mutant u_work2_mem (/
