# rtl/ppe.sv
/u_core_rst_sync (/,/);/s/\.rst_n_pin (core_rst_n)/.rst_n_pin (1'b1)/
