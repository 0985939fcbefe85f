// Capture port with the CAP write and the block fill count.
module ppe_capture (
  input  logic        clk,
  input  logic        gated_clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] num_blocks,
  input  logic        active,
  input  logic        clear,
  input  logic        release_block,
  input  logic        cap_valid,
  input  logic [63:0] cap_data,
  output logic        cap_ready,
  output logic        block_full,
  output logic        write_enable,
  output logic [7:0]  write_address,
  output logic [63:0] write_data
);

  logic        take;
  logic        restart;
  logic        block_done;
  logic        complete_next;
  logic        more_next;
  logic [8:0]  fill_q;
  logic [15:0] blocks_left_q;
  logic        ready_q;
  logic        taken_q;
  logic [7:0]  address_q;
  logic [63:0] data_q;

  // cap_ready is low in the cycle before an edge at which the reset acts, so no
  // word is taken there. cap_valid arrives late in the cycle, so it only meets a
  // few gates before cap_ready.
  assign cap_ready = ready_q & ~rst;
  assign take = cap_valid & cap_ready;
  assign restart = start | clear | release_block;
  assign block_done = take & (fill_q[7:0] == 8'd255);
  assign complete_next = ~restart & (fill_q[8] | block_done);
  assign more_next = (blocks_left_q != '0) & ~(block_done & (blocks_left_q == 16'd1));

  // FILL COUNT
  always_ff @(posedge clk) begin
    if (rst) begin
      fill_q <= '0;
      blocks_left_q <= '0;
      ready_q <= 1'b0;
      taken_q <= 1'b0;
      block_full <= 1'b0;
    end else begin
      if (restart)
        fill_q <= '0;
      else if (take)
        fill_q <= fill_q + 9'd1;
      if (start)
        blocks_left_q <= num_blocks;
      else if (block_done)
        blocks_left_q <= blocks_left_q - 16'd1;
      ready_q <= active & ~clear & ~complete_next & more_next;
      taken_q <= take & ~clear;
      if (restart)
        block_full <= 1'b0;
      else if (taken_q & (address_q == 8'd255))
        block_full <= 1'b1;
    end
  end

  // PORT REGISTER
  // The gate opens with cap_ready, so the word and its address load on every edge that can take a word.
  always_ff @(posedge gated_clk) begin
    data_q <= cap_data;
    address_q <= fill_q[7:0];
  end

  assign write_enable = taken_q;
  assign write_address = address_q;
  assign write_data = data_q;

endmodule
