module top (clk, enable, scan_en, a, b, y);
  input clk;
  input enable;
  input scan_en;
  input a;
  input b;
  output y;
  wire gated;
  wire sum;
  wire inverted;

  ICGx2_ASAP7_75t_L u_gate (.CLK(clk), .ENA(enable), .SE(scan_en), .GCLK(gated));
  AND2x2_ASAP7_75t_SL adder (.A(a), .B(b), .Y(sum));
  INVx1_ASAP7_75t_SL inverter (.A(sum), .Y(inverted));
  DFFHQNx1_ASAP7_75t_L \state_q  (.CLK(gated), .D(inverted), .QN(y));
  TAPCELL_ASAP7_75t_L tap_1 ();
  TAPCELL_ASAP7_75t_L tap_2 ();
  TAPCELL_ASAP7_75t_L tap_3 ();
  FILLERxp5_ASAP7_75t_L filler_1 ();
  FILLERxp5_ASAP7_75t_L filler_2 ();
endmodule
