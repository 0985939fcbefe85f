// Computes a radix-2 butterfly with a rounded twiddle product and optional halving.
module ppe_butterfly (
  input  logic               clk,
  input  logic [27:0]        a,
  input  logic [27:0]        b,
  input  logic signed [11:0] w_re,
  input  logic signed [11:0] w_im,
  input  logic               shift,
  output logic [31:0]        x0,
  output logic [31:0]        x1
);

  logic signed [13:0] b_re;
  logic signed [13:0] b_im;
  logic signed [5:0]  w_re_high;
  logic signed [6:0]  w_re_low;
  logic signed [5:0]  w_im_high;
  logic signed [6:0]  w_im_low;
  logic signed [19:0] re_re_high_q;
  logic signed [19:0] re_re_low_q;
  logic signed [19:0] im_im_high_q;
  logic signed [19:0] im_im_low_q;
  logic signed [19:0] re_im_high_q;
  logic signed [19:0] re_im_low_q;
  logic signed [19:0] im_re_high_q;
  logic signed [19:0] im_re_low_q;
  logic signed [26:0] product_re_q;
  logic signed [26:0] product_im_q;
  logic signed [15:0] twiddled_re_q;
  logic signed [15:0] twiddled_im_q;
  logic [2:0][27:0]   a_delay;
  logic [2:0]         shift_delay;
  logic signed [13:0] a_re;
  logic signed [13:0] a_im;
  logic               round_re;
  logic               round_im;
  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] difference_re;
  logic signed [16:0] difference_im;

  // OPERAND DELAY
  always_ff @(posedge clk) begin
    a_delay     <= {a_delay[1:0], a};
    shift_delay <= {shift_delay[1:0], shift};
  end

  // STAGE 1 PARTIAL PRODUCTS
  assign b_re      = b[13:0];
  assign b_im      = b[27:14];
  assign w_re_high = w_re[11:6];
  assign w_re_low  = {1'b0, w_re[5:0]};
  assign w_im_high = w_im[11:6];
  assign w_im_low  = {1'b0, w_im[5:0]};

  always_ff @(posedge clk) begin
    re_re_high_q <= b_re * w_re_high;
    re_re_low_q  <= 20'(b_re * w_re_low);
    im_im_high_q <= b_im * w_im_high;
    im_im_low_q  <= 20'(b_im * w_im_low);
    re_im_high_q <= b_re * w_im_high;
    re_im_low_q  <= 20'(b_re * w_im_low);
    im_re_high_q <= b_im * w_re_high;
    im_re_low_q  <= 20'(b_im * w_re_low);
  end

  // STAGE 2 PRODUCT SUMS
  always_ff @(posedge clk) begin
    product_re_q <= ((27'(re_re_high_q) - 27'(im_im_high_q)) <<< 6) + 27'(re_re_low_q) - 27'(im_im_low_q);
    product_im_q <= ((27'(re_im_high_q) + 27'(im_re_high_q)) <<< 6) + 27'(re_im_low_q) + 27'(im_re_low_q);
  end

  // STAGE 3 TWIDDLE ROUNDING
  assign round_re = product_re_q[10] & (|product_re_q[9:0] | product_re_q[11]);
  assign round_im = product_im_q[10] & (|product_im_q[9:0] | product_im_q[11]);

  always_ff @(posedge clk) begin
    twiddled_re_q <= product_re_q[26:11] + 16'(round_re);
    twiddled_im_q <= product_im_q[26:11] + 16'(round_im);
  end

  // STAGE 4 SUM, DIFFERENCE AND HALVING
  assign a_re          = a_delay[2][13:0];
  assign a_im          = a_delay[2][27:14];
  assign sum_re        = 17'(a_re) + 17'(twiddled_re_q);
  assign sum_im        = 17'(a_im) + 17'(twiddled_im_q);
  assign difference_re = 17'(a_re) - 17'(twiddled_re_q);
  assign difference_im = 17'(a_im) - 17'(twiddled_im_q);

  always_ff @(posedge clk) begin
    x0 <= {halve(sum_im, shift_delay[2]), halve(sum_re, shift_delay[2])};
    x1 <= {halve(difference_im, shift_delay[2]), halve(difference_re, shift_delay[2])};
  end

  // Halving rounds half to even.
  function automatic logic [15:0] halve(input logic [16:0] value, input logic enable);
    if (enable) begin
      return value[16:1] + 16'(value[1] & value[0]);
    end
    return value[15:0];
  endfunction

endmodule
