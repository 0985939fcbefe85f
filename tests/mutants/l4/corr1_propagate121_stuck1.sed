# rtl/ppe_prefix_adder.sv
# region: c:u_corr1_gate c:u_corr1
# expect: different
# The bench misses this mutant, but it changes the imaginary running sum of u_corr1. The adder check
# reports the same change in the adder alone.
H
$!d
x
s/^\n//
p
s/module ppe_prefix_adder #(/module ppe_prefix_adder_mutant #(/
T missing
s/  parameter int WIDTH = 48\n/  parameter int WIDTH = 48,\n  parameter bit STUCK = 1'b0\n/
T missing
s/= group_propagate\[level\]\[position\] & group_propagate\[level\]\[position-SPAN\];/= (STUCK \&\& level == 1 \&\& position == 25) | (group_propagate[level][position] \& group_propagate[level][position-SPAN]);/
T missing
b
:missing
Q 1
# rtl/ppe_correlator.sv
H
$!d
x
s/^\n//
p
s/module ppe_correlator (/module ppe_correlator_mutant (/
T missing
s/    ppe_prefix_adder #(\n      \.WIDTH (48)/    ppe_prefix_adder_mutant #(\n      .WIDTH (48),\n      .STUCK (part == 1)/
T missing
b
:missing
Q 1
# rtl/ppe.sv
s/^  ppe_correlator u_corr1 (/  ppe_correlator_mutant u_corr1 (/
