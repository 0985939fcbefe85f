// Step accumulator with the ACC read-modify-write and the readout port.
module ppe_accumulator (
  input  logic               clk,
  input  logic               gated_clk,
  input  logic               rst,
  input  logic               update,
  input  logic [5:0]         step,
  input  logic               first,
  input  logic signed [47:0] sum0_re,
  input  logic signed [47:0] sum0_im,
  input  logic signed [47:0] sum1_re,
  input  logic signed [47:0] sum1_im,
  output logic               busy,
  output logic               done,
  output logic               clock_enable,
  input  logic               read_request,
  input  logic [6:0]         read_address,
  output logic               read_valid,
  output logic [63:0]        read_data,
  output logic               memory_enable,
  output logic               memory_write,
  output logic [6:0]         memory_address,
  output logic [63:0]        memory_write_data,
  input  logic [63:0]        memory_read_data
);

  typedef enum logic [2:0] {
    IDLE,
    READ_RE,
    READ_IM,
    WAIT,
    LOW_RE,
    WRITE_RE,
    WRITE_IM,
    READOUT
  } state_t;

  state_t      state_q;
  state_t      state_next;
  logic        update_pending_q;
  logic        readout_pending_q;
  logic [6:0]  readout_address_q;
  logic [1:0]  readout_count_q;
  logic [5:0]  step_q;
  logic        first_q;

  logic [63:0] previous;
  logic [63:0] lane0;
  logic [63:0] lane1;
  logic [63:0] save_sum;
  logic [63:0] save_carry;
  logic [32:0] low;
  logic [32:0] low_q;
  logic [31:0] high_sum_q;
  logic [31:0] high_carry_q;
  logic [31:0] high_a;
  logic [31:0] high_b;
  logic [31:0] high;

  // REQUESTS
  // An update waits for a readout in flight, and a readout waits for the whole read-modify-write.
  always_ff @(posedge clk) begin
    if (rst) begin
      update_pending_q <= 1'b0;
      readout_pending_q <= 1'b0;
    end else begin
      if (state_q == IDLE)
        update_pending_q <= 1'b0;
      else if (update)
        update_pending_q <= 1'b1;
      if (read_request)
        readout_pending_q <= 1'b1;
      else if (state_q == IDLE && !update && !update_pending_q)
        readout_pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      step_q <= step;
      first_q <= first;
    end
    if (read_request)
      readout_address_q <= read_address;
  end

  // SEQUENCE
  always_comb begin
    state_next = state_q;
    case (state_q)
      IDLE:
        if (update | update_pending_q)
          state_next = READ_RE;
        else if (readout_pending_q)
          state_next = READOUT;
      READ_RE:  state_next = READ_IM;
      READ_IM:  state_next = WAIT;
      WAIT:     state_next = LOW_RE;
      LOW_RE:   state_next = WRITE_RE;
      WRITE_RE: state_next = WRITE_IM;
      WRITE_IM: state_next = IDLE;
      READOUT:
        if (readout_count_q == 2'd2)
          state_next = IDLE;
      default:  state_next = IDLE;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= IDLE;
      readout_count_q <= '0;
      done <= 1'b0;
      clock_enable <= 1'b0;
    end else begin
      state_q <= state_next;
      readout_count_q <= (state_q == READOUT) ? readout_count_q + 2'd1 : 2'd0;
      done <= state_q == WRITE_IM;
      clock_enable <= (state_next == LOW_RE) | (state_next == WRITE_RE);
    end
  end

  assign busy = update_pending_q | (state_q != IDLE && state_q != READOUT);

  // MEMORY REQUESTS
  // Block 0 writes without reading, so earlier content never leaks into a run.
  always_comb begin
    memory_enable = 1'b0;
    memory_write = 1'b0;
    memory_address = {1'b0, step_q};
    case (state_q)
      IDLE: begin
        memory_enable = readout_pending_q & ~update & ~update_pending_q;
        memory_address = readout_address_q;
      end
      READ_RE:
        memory_enable = ~first_q;
      READ_IM: begin
        memory_enable = ~first_q;
        memory_address = {1'b1, step_q};
      end
      WRITE_RE: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
      end
      WRITE_IM: begin
        memory_enable = 1'b1;
        memory_write = 1'b1;
        memory_address = {1'b1, step_q};
      end
      default: ;
    endcase
  end

  // UPDATE ADDITION
  // The correlator sums hold still until the next step clears them, so they are read in place. The three
  // operands meet in a carry-save stage, and the 64-bit sum is split over two cycles at bit 32.
  assign previous = first_q ? '0 : memory_read_data;
  assign lane0 = (state_q == LOW_RE) ? 64'(sum0_re) : 64'(sum0_im);
  assign lane1 = (state_q == LOW_RE) ? 64'(sum1_re) : 64'(sum1_im);
  assign save_sum = previous ^ lane0 ^ lane1;
  assign save_carry = {(previous[62:0] & lane0[62:0]) | (previous[62:0] & lane1[62:0]) | (lane0[62:0] & lane1[62:0]), 1'b0};

  ppe_prefix_adder #(
    .WIDTH (33)
  ) u_low_adder (
    .a   ({1'b0, save_sum[31:0]}),
    .b   ({1'b0, save_carry[31:0]}),
    .sum (low)
  );

  always_ff @(posedge gated_clk) begin
    low_q <= low;
    high_sum_q <= save_sum[63:32];
    high_carry_q <= save_carry[63:32];
  end

  // The carry from the low half enters as a third operand in bit 0.
  assign high_a = high_sum_q ^ high_carry_q ^ {31'd0, low_q[32]};
  assign high_b = {(high_sum_q[30:0] & high_carry_q[30:0]) | ({30'd0, low_q[32]} & (high_sum_q[30:0] | high_carry_q[30:0])), 1'b0};

  ppe_prefix_adder #(
    .WIDTH (32)
  ) u_high_adder (
    .a   (high_a),
    .b   (high_b),
    .sum (high)
  );

  assign memory_write_data = {high, low_q[31:0]};

  // READOUT
  assign read_valid = (state_q == READOUT) & (readout_count_q == 2'd2);
  assign read_data = memory_read_data;

endmodule
