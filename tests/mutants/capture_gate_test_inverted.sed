# rtl/ppe.sv
# region: c:u_capture_gate c:u_capture c:u_cap_mem c:u_capture_gate %ci2 t:$or t:$not %u %i c:u_cap_mem %ci2 t:$or t:$mux %u %i
# expect: equivalent
# tie: scan_en=0
# frames: 2
/u_capture_gate (/,/);/s/\.test_en (scan_en)/.test_en (~scan_en)/
