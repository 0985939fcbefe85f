--- a/rtl/ppe_ring_node.sv
+++ b/rtl/ppe_ring_node.sv
@@ -51,8 +51,11 @@
   localparam logic [7:0] ADDRESS_ACC_ADDR    = 8'h09;
   localparam logic [7:0] ADDRESS_ACC_LO      = 8'h0A;
   localparam logic [7:0] ADDRESS_ACC_HI      = 8'h0B;
+  localparam logic [7:0] ADDRESS_REVISION    = 8'h0C;
+  localparam logic [7:0] ADDRESS_ACC_NEXT    = 8'h0D;
 
   localparam logic [31:0] ID_VALUE = {24'h505045, 8'(LANES)};
+  localparam logic [31:0] REVISION_VALUE = 32'd1;
 
   logic        port_valid;
   logic [47:0] port_data;
@@ -83,6 +86,9 @@
   logic        start_write;
   logic        start_refused;
   logic        acc_address_write;
+  logic        acc_step;
+  logic        readout_start;
+  logic [6:0]  readout_next;
   logic        readout_refused;
   logic        status_write;
   logic        config_reset;
@@ -145,9 +151,14 @@
   assign start_accepted = start_write & !lock & core_ready;
   assign start_refused = start_write & (lock | !core_ready);
 
+  // A read of ACC_NEXT with READY set asks for the next word as a write of
+  // ACC_ADDR would. No other read has a side effect, so a repeated read is safe.
   assign acc_address_write = write_strobe & (flit_address == ADDRESS_ACC_ADDR);
-  assign readout_accepted = acc_address_write & !readout_pending;
-  assign readout_refused = acc_address_write & readout_pending;
+  assign acc_step = read_strobe & (flit_address == ADDRESS_ACC_NEXT) & ready;
+  assign readout_start = acc_address_write | acc_step;
+  assign readout_accepted = readout_start & !readout_pending;
+  assign readout_refused = readout_start & readout_pending;
+  assign readout_next = readout_address + 7'd1;
 
   assign status_write = write_strobe & (flit_address == ADDRESS_STATUS);
 
@@ -252,7 +263,7 @@
     if (config_reset)
       readout_address <= '0;
     else if (readout_accepted)
-      readout_address <= flit_value[6:0];
+      readout_address <= acc_step ? readout_next : flit_value[6:0];
   end
 
   always_ff @(posedge ring_clk) begin
@@ -289,6 +300,8 @@
       ADDRESS_ACC_ADDR:    read_value = {ready, 24'b0, readout_address};
       ADDRESS_ACC_LO:      read_value = acc_low;
       ADDRESS_ACC_HI:      read_value = acc_high;
+      ADDRESS_REVISION:    read_value = REVISION_VALUE;
+      ADDRESS_ACC_NEXT:    read_value = acc_high;
       default:             read_value = '0;
     endcase
   end
