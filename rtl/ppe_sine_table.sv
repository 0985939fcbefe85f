// Looks up the cosine and sine of a ten-bit phase in the quarter-wave ROM.
module ppe_sine_table (
  input  logic               clk,
  input  logic [9:0]         phase,
  output logic signed [11:0] cos,
  output logic signed [11:0] sin
);

  logic [1:0]  quadrant;
  logic [7:0]  cos_index;
  logic [7:0]  sin_index;
  logic [10:0] cos_value;
  logic [10:0] sin_value;
  logic [10:0] cos_magnitude_q;
  logic [10:0] sin_magnitude_q;
  logic        cos_negative_q;
  logic        sin_negative_q;

  // STAGE 1 LOOKUP
  assign quadrant  = phase[9:8];
  assign cos_index = quadrant[0] ? phase[7:0] : ~phase[7:0];
  assign sin_index = quadrant[0] ? ~phase[7:0] : phase[7:0];

  ppe_sine_rom u_cos_rom (
    .index (cos_index),
    .value (cos_value)
  );

  ppe_sine_rom u_sin_rom (
    .index (sin_index),
    .value (sin_value)
  );

  always_ff @(posedge clk) begin
    cos_magnitude_q <= cos_value;
    sin_magnitude_q <= sin_value;
    cos_negative_q  <= quadrant[1] ^ quadrant[0];
    sin_negative_q  <= quadrant[1];
  end

  // STAGE 2 SIGN
  always_ff @(posedge clk) begin
    cos <= cos_negative_q ? -$signed({1'b0, cos_magnitude_q}) : $signed({1'b0, cos_magnitude_q});
    sin <= sin_negative_q ? -$signed({1'b0, sin_magnitude_q}) : $signed({1'b0, sin_magnitude_q});
  end

endmodule
