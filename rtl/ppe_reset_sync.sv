// Reset synchronizer with a bypass for test mode.
module ppe_reset_sync (
  input  logic clk,
  input  logic rst_n_pin,
  input  logic test_mode,
  output logic rst
);

  logic stage1_q;
  logic stage2_q;
  logic pin_reset;
  logic functional;

  // The kit's scan flip-flops have no asynchronous reset, so the pin is sampled like data.
  always_ff @(posedge clk) begin
    stage1_q <= !rst_n_pin;
    stage2_q <= stage1_q;
  end

  // TEST BYPASS
  // The bypass is a kit cell, so that synthesis cannot fold the raw pin into the logic
  // that the reset drives, where case analysis on test_mode would no longer remove it.
  assign pin_reset = !rst_n_pin;
  assign functional = !test_mode;

  AO22x1_ASAP7_75t_L u_bypass (
    .A1 (test_mode),
    .A2 (pin_reset),
    .B1 (functional),
    .B2 (stage2_q),
    .Y  (rst)
  );

endmodule
