// Rotates the four spectra of one bin by a common phase.
module ppe_rotator (
  input  logic               clk,
  input  logic [127:0]       spec_word,
  input  logic signed [11:0] cos,
  input  logic signed [11:0] sin,
  output logic [111:0]       rot_word
);

  logic signed [5:0] cos_high;
  logic signed [6:0] cos_low;
  logic signed [5:0] sin_high;
  logic signed [6:0] sin_low;

  // Both factors are split at bit 6, so every product is a 16 x 6 multiply.
  assign cos_high = cos[11:6];
  assign cos_low  = {1'b0, cos[5:0]};
  assign sin_high = sin[11:6];
  assign sin_low  = {1'b0, sin[5:0]};

  for (genvar stream = 0; stream < 4; stream++) begin : g_stream
    logic signed [15:0] spec_re;
    logic signed [15:0] spec_im;
    logic signed [21:0] re_cos_high_q;
    logic signed [21:0] re_cos_low_q;
    logic signed [21:0] re_sin_high_q;
    logic signed [21:0] re_sin_low_q;
    logic signed [21:0] im_cos_high_q;
    logic signed [21:0] im_cos_low_q;
    logic signed [21:0] im_sin_high_q;
    logic signed [21:0] im_sin_low_q;
    logic signed [25:0] rotated_re_q;
    logic signed [25:0] rotated_im_q;
    logic               round_re;
    logic               round_im;

    assign spec_re = spec_word[32*stream +: 16];
    assign spec_im = spec_word[32*stream+16 +: 16];

    // STAGE 1 PARTIAL PRODUCTS
    always_ff @(posedge clk) begin
      re_cos_high_q <= spec_re * cos_high;
      re_cos_low_q  <= 22'(spec_re * cos_low);
      re_sin_high_q <= spec_re * sin_high;
      re_sin_low_q  <= 22'(spec_re * sin_low);
      im_cos_high_q <= spec_im * cos_high;
      im_cos_low_q  <= 22'(spec_im * cos_low);
      im_sin_high_q <= spec_im * sin_high;
      im_sin_low_q  <= 22'(spec_im * sin_low);
    end

    // STAGE 2 PRODUCT SUMS
    // Only 14 bits of the rotated sample are kept, so the sums are formed modulo 2^26.
    always_ff @(posedge clk) begin
      rotated_re_q <= ((26'(re_cos_high_q) - 26'(im_sin_high_q)) <<< 6) + 26'(re_cos_low_q) - 26'(im_sin_low_q);
      rotated_im_q <= ((26'(re_sin_high_q) + 26'(im_cos_high_q)) <<< 6) + 26'(re_sin_low_q) + 26'(im_cos_low_q);
    end

    // STAGE 3 ROUNDING
    assign round_re = rotated_re_q[11] & (|rotated_re_q[10:0] | rotated_re_q[12]);
    assign round_im = rotated_im_q[11] & (|rotated_im_q[10:0] | rotated_im_q[12]);

    always_ff @(posedge clk) begin
      rot_word[28*stream +: 14]    <= rotated_re_q[25:12] + 14'(round_re);
      rot_word[28*stream+14 +: 14] <= rotated_im_q[25:12] + 14'(round_im);
    end
  end

endmodule
