# rtl/ppe_ring_node.sv
0,/refused <= 1'b0;/s//refused <= refused;/
