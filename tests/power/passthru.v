module ppe (clk, pt_in_data, pt_out_data, state_in, state_out);
  input clk;
  input [1:0] pt_in_data;
  output [1:0] pt_out_data;
  input state_in;
  output state_out;
  wire in_0;
  wire in_1;
  wire q_0;
  wire q_1;
  wire shared;

  BUFx2_ASAP7_75t_L input_0 (.A(pt_in_data[0]), .Y(in_0));
  INVx1_ASAP7_75t_L input_1 (.A(pt_in_data[1]), .Y(in_1));
  DFFHQNx1_ASAP7_75t_L \u_passthru.data_q[0]$_DFF_P_  (.CLK(clk), .D(in_0), .QN(q_0));
  DFFHQNx1_ASAP7_75t_L \u_passthru.data_q[1]$_DFF_P_  (.CLK(clk), .D(in_1), .QN(q_1));
  INVx1_ASAP7_75t_L output_0 (.A(q_0), .Y(pt_out_data[0]));
  INVx1_ASAP7_75t_L output_1 (.A(q_1), .Y(shared));
  BUFx2_ASAP7_75t_L output_1_buffer (.A(shared), .Y(pt_out_data[1]));
  DFFHQNx1_ASAP7_75t_L state_q (.CLK(clk), .D(shared), .QN(state_out));
endmodule
