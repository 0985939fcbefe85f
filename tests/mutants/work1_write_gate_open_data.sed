# rtl/ppe_regfile_128x64.sv
# region: c:u_work1_mem
# expect: different
# frames: 2
# The gate opens as in the mutant, and the macro now writes the data register on every edge.
H
$!d
x
s/^\n//
p
s/module ppe_regfile_128x64 (/module ppe_regfile_128x64_mutant (/
T missing
s/\.en      (write_enable | rst),/.en      (write_enable | ~rst),/
T missing
s/\.wen_in    (write_enable_q),/.wen_in    (1'b1),/
T missing
b
:missing
Q 1
# rtl/ppe.sv
s/^  ppe_regfile_128x64 u_work1_mem (/  ppe_regfile_128x64_mutant u_work1_mem (/
