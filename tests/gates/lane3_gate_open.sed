# rtl/ppe.sv
# Lane 3 exists only at 4 lanes, so this plant is listed in plants_l4.txt alone.
/u_lane_gate (/,/);/s/\.en      (lane_clock_enable | core_rst)/.en      (lane_clock_enable | core_rst | lane == 3)/
