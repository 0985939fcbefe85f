# rtl/ppe_regfile_128x64.sv
# region: c:u_work1_mem
# expect: equivalent
# frames: 2
# Only u_work1_mem takes the mutated copy of the module, which follows the original in the file.
H
$!d
x
s/^\n//
p
s/module ppe_regfile_128x64 (/module ppe_regfile_128x64_mutant (/
T missing
s/\.en      (write_enable | rst),/.en      (write_enable | ~rst),/
T missing
b
:missing
Q 1
# rtl/ppe.sv
s/^  ppe_regfile_128x64 u_work1_mem (/  ppe_regfile_128x64_mutant u_work1_mem (/
