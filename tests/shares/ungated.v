module top (clk, enable, scan_en, d, q);
  input clk;
  input enable;
  input scan_en;
  input [3:0] d;
  output [3:0] q;
  wire gated;
  wire buffered;
  wire anded;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  BUFx2_ASAP7_75t_L clock_buffer (.A(clk), .Y(buffered));
  AND2x2_ASAP7_75t_L clock_and (.A(clk), .B(enable), .Y(anded));
  DFFHQNx1_ASAP7_75t_L \state_q[0]  (.CLK(gated), .D(d[0]), .QN(q[0]));
  DFFHQNx1_ASAP7_75t_L \state_q[1]  (.CLK(buffered), .D(d[1]), .QN(q[1]));
  DFFHQNx1_ASAP7_75t_L \state_q[2]  (.CLK(anded), .D(d[2]), .QN(q[2]));
  DFFHQNx1_ASAP7_75t_L \state_q[3]  (.CLK(clk), .D(d[3]), .QN(q[3]));
endmodule
