// Bit-reversed loader of CAP or SPEC that does the first transform stage.
module ppe_loader (
  input  logic         clk,
  input  logic         gated_clk,
  input  logic         rst,
  input  logic         start,
  input  logic         forward,
  input  logic         stop,
  output logic         clock_enable,
  output logic [7:0]   phase_bin,
  output logic         cap_read,
  output logic [7:0]   cap_address,
  input  logic [63:0]  cap_data,
  output logic         cap_done,
  output logic         spec_read,
  output logic [7:0]   spec_address,
  input  logic [111:0] rotated_data,
  output logic         work_write,
  output logic [6:0]   work_address,
  output logic [255:0] work_data,
  output logic         done
);

  // The phase of a bin must reach the rotator together with the SPEC word of that bin.
  localparam int MEMORY_LATENCY = 3;
  localparam int LEAD = ppe_pkg::PHASE_LATENCY + ppe_pkg::SINE_LATENCY - MEMORY_LATENCY;
  localparam int STEP_DELAY = MEMORY_LATENCY + ppe_pkg::ROT_LATENCY;
  localparam int FORWARD_DELAY = MEMORY_LATENCY;

  if (LEAD < 0) begin : g_lead_check
    $error("phase path shorter than the SPEC read");
  end

  logic                  running_q;
  logic                  forward_q;
  logic [8:0]            count_q;
  logic [8:0]            read_index;
  logic                  read_now;
  logic                  last_read;
  logic [STEP_DELAY:1]   issued_q;
  logic [STEP_DELAY:1]   odd_q;
  logic                  data_valid;
  logic                  data_odd;
  logic                  sum_valid_q;
  logic                  word_valid_q;
  logic [6:0]            write_count_q;

  logic [3:0][27:0]      sample;
  logic [3:0][27:0]      first_q;
  logic [3:0][1:0][14:0] sum_q;
  logic [3:0][1:0][14:0] difference_q;
  logic [3:0][63:0]      word_q;

  function automatic logic [7:0] bitrev8(input logic [7:0] value);
    for (int i = 0; i < 8; i++)
      bitrev8[i] = value[7 - i];
  endfunction

  // Convergent rounding by one bit of a 15-bit sum
  function automatic logic [13:0] halve(input logic [14:0] value);
    halve = value[14:1] + {13'd0, value[1] & value[0]};
  endfunction

  // READ SEQUENCE
  assign read_index = forward_q ? count_q : count_q - 9'(LEAD);
  assign read_now = running_q & (forward_q | (count_q >= 9'(LEAD)));
  assign last_read = read_now & (read_index == 9'd255);

  always_ff @(posedge clk) begin
    if (rst | stop) begin
      running_q <= 1'b0;
      count_q <= '0;
    end else if (start) begin
      running_q <= 1'b1;
      count_q <= '0;
    end else if (running_q) begin
      count_q <= count_q + 9'd1;
      if (last_read)
        running_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (start)
      forward_q <= forward;
  end

  assign phase_bin = bitrev8(count_q[7:0]);
  assign cap_read = read_now & forward_q;
  assign cap_address = bitrev8(read_index[7:0]);
  assign spec_read = read_now & ~forward_q;
  assign spec_address = bitrev8(read_index[7:0]);

  always_ff @(posedge clk) begin
    if (rst)
      cap_done <= 1'b0;
    else
      cap_done <= last_read & forward_q & ~stop;
  end

  // DATA VALID PIPELINE
  always_ff @(posedge clk) begin
    if (rst | stop) begin
      issued_q <= '0;
      sum_valid_q <= 1'b0;
      word_valid_q <= 1'b0;
    end else begin
      issued_q <= {issued_q[STEP_DELAY-1:1], read_now};
      sum_valid_q <= data_valid & data_odd;
      word_valid_q <= sum_valid_q;
    end
  end

  always_ff @(posedge clk)
    odd_q <= {odd_q[STEP_DELAY-1:1], read_index[0]};

  assign data_valid = forward_q ? issued_q[FORWARD_DELAY] : issued_q[STEP_DELAY];
  assign data_odd = forward_q ? odd_q[FORWARD_DELAY] : odd_q[STEP_DELAY];

  // WIDENING
  // Reference components move up by 7 bits and residual components by 5.
  always_comb begin
    if (forward_q) begin
      for (int stream = 0; stream < 2; stream++) begin
        sample[stream][13:0]  = 14'($signed({cap_data[12*stream + 0 +: 6], 7'd0}));
        sample[stream][27:14] = 14'($signed({cap_data[12*stream + 6 +: 6], 7'd0}));
      end
      for (int stream = 0; stream < 2; stream++) begin
        sample[2 + stream][13:0]  = 14'($signed({cap_data[24 + 16*stream + 0 +: 8], 5'd0}));
        sample[2 + stream][27:14] = 14'($signed({cap_data[24 + 16*stream + 8 +: 8], 5'd0}));
      end
    end else begin
      for (int stream = 0; stream < 4; stream++)
        sample[stream] = rotated_data[28*stream +: 28];
    end
  end

  // STAGE 1
  always_ff @(posedge gated_clk) begin
    if (data_valid & ~data_odd)
      first_q <= sample;
    if (data_valid & data_odd) begin
      for (int stream = 0; stream < 4; stream++) begin
        for (int part = 0; part < 2; part++) begin
          sum_q[stream][part] <= 15'($signed(first_q[stream][14*part +: 14])) + 15'($signed(sample[stream][14*part +: 14]));
          difference_q[stream][part] <= 15'($signed(first_q[stream][14*part +: 14])) - 15'($signed(sample[stream][14*part +: 14]));
        end
      end
    end
    if (sum_valid_q) begin
      for (int stream = 0; stream < 4; stream++)
        word_q[stream] <= {8'd0, halve(difference_q[stream][1]), halve(difference_q[stream][0]),
                           halve(sum_q[stream][1]), halve(sum_q[stream][0])};
    end
  end

  // WORK WRITE
  always_ff @(posedge clk) begin
    if (rst | start)
      write_count_q <= '0;
    else if (word_valid_q)
      write_count_q <= write_count_q + 7'd1;
  end

  assign work_write = word_valid_q;
  assign work_address = write_count_q;
  assign work_data = word_q;
  assign done = word_valid_q & (write_count_q == 7'd127);

  // CLOCK ENABLE
  always_ff @(posedge clk) begin
    if (rst)
      clock_enable <= 1'b0;
    else
      clock_enable <= start | running_q | (|issued_q) | sum_valid_q;
  end

endmodule
