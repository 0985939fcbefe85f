module top (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire buffered;
  wire inverted;
  wire twice;

  ICGx2_ASAP7_75t_L \u_passthru.u_gate  (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_L clock_buffer (.A(gated), .Y(buffered));
  INVx1_ASAP7_75t_SL clock_inverter (.A(buffered), .Y(inverted));
  INVx1_ASAP7_75t_L clock_inverter_2 (.A(inverted), .Y(twice));
  SDFHx1_ASAP7_75t_L \u_passthru.data_q[0]$_DFF_P_  (.CLK(gated), .D(d[0]), .SE(scan_en), .SI(1'b0), .QN(q[0]));
  SDFHx1_ASAP7_75t_L \u_passthru.data_q[1]$_DFF_P_  (.CLK(buffered), .D(d[1]), .SE(scan_en), .SI(q[0]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \state_q[0]  (.CLK(twice), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \state_q[1]  (.CLK(twice), .D(d[3]), .QN(q[3]));
  TAPCELL_ASAP7_75t_L tap_1 ();
  TAPCELL_ASAP7_75t_L tap_2 ();
  FILLERxp5_ASAP7_75t_L filler_1 ();
  DECAPx1_ASAP7_75t_L decap_1 ();
endmodule
