// Looks up a twiddle factor, conjugated for the forward transform.
module ppe_twiddle (
  input  logic               clk,
  input  logic [6:0]         index,
  input  logic               inverse,
  output logic signed [11:0] w_re,
  output logic signed [11:0] w_im
);

  logic [11:0] cos_value;
  logic [11:0] sin_value;

  ppe_twiddle_rom u_rom (
    .index (index),
    .cos   (cos_value),
    .sin   (sin_value)
  );

  always_ff @(posedge clk) begin
    w_re <= cos_value;
    w_im <= inverse ? sin_value : -sin_value;
  end

endmodule
