Release 2.1, a metal-only revision of the four-lane derivative, on top of the derivative's sources
(1.0 with the release 1.1 patches and the lane patch): REVISION reads 2, and a read of ACC_NEXT
while READY is 0 sets REFUSED. The read still returns ACC_HI and starts nothing.

--- a/rtl/ppe_ring_node.sv
+++ b/rtl/ppe_ring_node.sv
@@ -55,7 +55,7 @@
   localparam logic [7:0] ADDRESS_ACC_NEXT    = 8'h0D;
 
   localparam logic [31:0] ID_VALUE = {24'h505045, 8'(LANES)};
-  localparam logic [31:0] REVISION_VALUE = 32'd1;
+  localparam logic [31:0] REVISION_VALUE = 32'd2;
 
   logic        port_valid;
   logic [47:0] port_data;
@@ -90,6 +90,7 @@
   logic        readout_start;
   logic [6:0]  readout_next;
   logic        readout_refused;
+  logic        early_read_refused;
   logic        status_write;
   logic        config_reset;
 
@@ -158,6 +159,12 @@
   assign readout_start = acc_address_write | acc_step;
   assign readout_accepted = readout_start & !readout_pending;
   assign readout_refused = readout_start & readout_pending;
+
+  // A read of ACC_NEXT with READY clear returns ACC_HI, starts nothing and
+  // sets REFUSED, so that a host that reads too early sees that the word is
+  // stale. The node takes one flit a cycle, so a STATUS write that clears
+  // REFUSED comes in a later flit and wins in ring order.
+  assign early_read_refused = read_strobe & (flit_address == ADDRESS_ACC_NEXT) & !ready;
   assign readout_next = readout_address + 7'd1;
 
   assign status_write = write_strobe & (flit_address == ADDRESS_STATUS);
@@ -241,7 +248,7 @@
   always_ff @(posedge ring_clk) begin
     if (ring_rst)
       refused <= 1'b0;
-    else if (config_refused | start_refused | readout_refused)
+    else if (config_refused | start_refused | readout_refused | early_read_refused)
       refused <= 1'b1;
     else if (status_write & flit_value[3])
       refused <= 1'b0;
