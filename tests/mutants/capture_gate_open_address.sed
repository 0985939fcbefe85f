# rtl/ppe.sv
# region: c:u_capture_gate c:u_capture c:u_cap_mem c:u_capture_gate %ci2 t:$or t:$not %u %i c:u_cap_mem %ci2 t:$or t:$mux %u %i
# expect: different
# tie: scan_en=0
# frames: 2
# The gate opens as in the mutant, and the fill count now reads the port address on every edge.
/u_capture_gate (/,/);/s/\.test_en (scan_en)/.test_en (~scan_en)/
# rtl/ppe_capture.sv
s/else if (taken_q & (address_q == 8'd255))/else if (address_q == 8'd255)/
