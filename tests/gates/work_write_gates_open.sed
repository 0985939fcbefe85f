# rtl/ppe_regfile_128x64.sv
# Every WORK write gate is open outside reset, as in the mutant that opens it in u_work1_mem alone.
s/\.en      (write_enable | rst),/.en      (write_enable | ~rst),/
