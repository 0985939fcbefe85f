// Reset synchronizer with a bypass for test mode.
module ppe_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;

  // The kit's scan flip-flops have no asynchronous reset, so the pin is sampled like data.
  always_ff @(posedge clk) begin
    stage1_q <= !rst_n_pin;
    stage2_q <= stage1_q;
  end

  assign rst = test_mode ? !rst_n_pin : stage2_q;

endmodule
