// Computes the sine table index of a bin, the top ten bits of coef * f * f.
module ppe_phase_gen (
  input  logic        clk,
  input  logic [23:0] coef,
  input  logic [7:0]  bin,
  output logic [9:0]  phase
);

  logic signed [7:0]  frequency;
  logic        [23:0] coef_q;
  logic        [14:0] square_q;
  logic        [23:0] product_low_q;
  logic        [23:0] product_high_q;

  // STAGE 1 SQUARE
  assign frequency = bin;

  always_ff @(posedge clk) begin
    coef_q   <= coef;
    square_q <= 15'(frequency * frequency);
  end

  // STAGE 2 SPLIT PRODUCT
  always_ff @(posedge clk) begin
    product_low_q  <= 24'(coef_q * square_q[7:0]);
    product_high_q <= {16'(coef_q[15:0] * square_q[14:8]), 8'd0};
  end

  // STAGE 3 SUM
  always_ff @(posedge clk) begin
    phase <= 10'((product_low_q + product_high_q) >> 14);
  end

endmodule
