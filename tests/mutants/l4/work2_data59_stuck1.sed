# rtl/ppe_regfile_128x64.sv
# region: c:u_work2_mem c:g_lane[2].u_lane_gate c:g_lane[2].u_lane
# expect: equivalent
# Lane 2 serves WORK2 at 4 lanes. Only u_work2_mem takes the mutated copy of the module, which follows
# the original in the file.
H
$!d
x
s/^\n//
p
s/module ppe_regfile_128x64 (/module ppe_regfile_128x64_mutant (/
T missing
s/\.wdata_in  (write_data_q),/.wdata_in  ({write_data_q[63:60], 1'b1, write_data_q[58:0]}),/
T missing
b
:missing
Q 1
# rtl/ppe.sv
s/^  ppe_regfile_128x64 u_work2_mem (/  ppe_regfile_128x64_mutant u_work2_mem (/
