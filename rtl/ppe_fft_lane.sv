// Butterfly lane doing one radix-2 butterfly per cycle on its WORK macro.
module ppe_fft_lane #(
  parameter bit REFERENCE = 1'b0
) (
  input  logic               clk,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]        read_data,
  input  logic [63:0]        alternate_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic               data_pass,
  input  logic               hold_first,
  input  logic               hold_second,
  input  logic               odd,
  input  logic               shift,
  input  logic signed [11:0] w_re,
  input  logic signed [11:0] w_im,
  input  logic               hold_even,
  input  logic               hold_odd,
  input  logic               write_second,
  input  logic               write_wide,
  output logic [63:0]        write_data,
  input  logic [1:0]         spec_select,
  output logic [31:0]        spec_data,
  output logic [27:0]        corr_x0,
  output logic [27:0]        corr_x1,
  // Only a lane of the 2-lane build reads finished reference words.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic               reference_hold_first,
  input  logic               reference_hold_second,
  input  logic               reference_odd,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [31:0]        reference_spec_data,
  output logic [27:0]        reference_x0,
  output logic [27:0]        reference_x1
);

  logic               data_pass_q;
  logic               hold_first_q;
  logic               hold_second_q;
  logic               odd_q;
  logic               shift_q;
  logic signed [11:0] w_re_q;
  logic signed [11:0] w_im_q;
  logic               hold_even_q;
  logic               hold_odd_q;
  logic               write_second_q;
  logic               write_wide_q;
  logic [1:0]         spec_select_q;

  logic [55:0]        operand_data;
  logic [55:0]        first_q;
  logic [27:0]        second_q;
  logic [27:0]        operand_a_q;
  logic [27:0]        operand_b_q;
  logic [31:0]        x0;
  logic [31:0]        x1;
  logic [63:0]        even_result_q;
  logic [63:0]        odd_result_q;
  logic [31:0]        write_even;
  logic [31:0]        write_odd;

  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [27:0] narrow(input logic [31:0] value);
    narrow = {value[29:16], value[13:0]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // CONTROL
  // The sequencer sends every control a cycle early, so each lane drives its wide selects from its own flops.
  always_ff @(posedge clk) begin
    data_pass_q <= data_pass;
    hold_first_q <= hold_first;
    hold_second_q <= hold_second;
    odd_q <= odd;
    shift_q <= shift;
    w_re_q <= w_re;
    w_im_q <= w_im;
    hold_even_q <= hold_even;
    hold_odd_q <= hold_odd;
    write_second_q <= write_second;
    write_wide_q <= write_wide;
    spec_select_q <= spec_select;
  end

  // OPERANDS
  // The first word of a pair is held for both butterflies, the second word only for the odd one.
  assign operand_data = (REFERENCE && data_pass_q) ? alternate_data[55:0] : read_data[55:0];

  always_ff @(posedge clk) begin
    if (hold_first_q)
      first_q <= operand_data[55:0];
    if (hold_second_q)
      second_q <= operand_data[55:28];
  end

  always_ff @(posedge clk) begin
    operand_a_q <= odd_q ? first_q[55:28] : first_q[27:0];
    operand_b_q <= odd_q ? second_q : operand_data[27:0];
  end

  // BUTTERFLY
  ppe_butterfly u_butterfly (
    .clk   (clk),
    .a     (operand_a_q),
    .b     (operand_b_q),
    .w_re  (w_re_q),
    .w_im  (w_im_q),
    .shift (shift_q),
    .x0    (x0),
    .x1    (x1)
  );

  // RESULTS
  always_ff @(posedge clk) begin
    if (hold_even_q)
      even_result_q <= {x1, x0};
    if (hold_odd_q)
      odd_result_q <= {x1, x0};
  end

  assign write_even = write_second_q ? even_result_q[63:32] : even_result_q[31:0];
  assign write_odd = write_second_q ? odd_result_q[63:32] : x0;

  // Finished stage 8 words keep the full 16 bits of both samples.
  assign write_data = write_wide_q ? {write_odd, write_even} : {8'd0, narrow(write_odd), narrow(write_even)};

  always_comb begin
    case (spec_select_q)
      2'd0:    spec_data = even_result_q[31:0];
      2'd1:    spec_data = odd_result_q[31:0];
      2'd2:    spec_data = even_result_q[63:32];
      default: spec_data = odd_result_q[63:32];
    endcase
  end

  // CORRELATOR FEED
  always_ff @(posedge clk) begin
    corr_x0 <= narrow(x0);
    corr_x1 <= narrow(x1);
  end

  // FINISHED REFERENCE
  if (REFERENCE) begin : g_reference
    logic        reference_hold_first_q;
    logic        reference_hold_second_q;
    logic        reference_odd_q;
    logic [63:0] reference_first_q;
    logic [63:0] reference_second_q;

    always_ff @(posedge clk) begin
      reference_hold_first_q <= reference_hold_first;
      reference_hold_second_q <= reference_hold_second;
      reference_odd_q <= reference_odd;
    end

    always_ff @(posedge clk) begin
      if (reference_hold_first_q)
        reference_first_q <= read_data;
      if (reference_hold_second_q)
        reference_second_q <= read_data;
    end

    always_ff @(posedge clk) begin
      reference_x0 <= narrow(reference_odd_q ? reference_first_q[63:32] : reference_first_q[31:0]);
      reference_x1 <= narrow(reference_odd_q ? reference_second_q[63:32] : read_data[31:0]);
    end

    always_comb begin
      case (spec_select_q)
        2'd0:    reference_spec_data = reference_first_q[31:0];
        2'd1:    reference_spec_data = reference_first_q[63:32];
        2'd2:    reference_spec_data = reference_second_q[31:0];
        default: reference_spec_data = reference_second_q[63:32];
      endcase
    end
  end else begin : g_no_reference
    assign reference_x0 = '0;
    assign reference_x1 = '0;
    assign reference_spec_data = '0;
  end

endmodule
