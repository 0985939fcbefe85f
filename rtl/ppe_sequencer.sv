// Run, block and step schedule with the stage order of the butterfly lanes.
module ppe_sequencer #(
  parameter int LANES = 4
) (
  input  logic               clk,
  input  logic               rst,
  input  logic               scan_en,
  input  logic               start,
  input  logic               abort_request,
  input  logic [6:0]         num_steps,
  input  logic [15:0]        num_blocks,
  input  logic [23:0]        phase_start,
  input  logic [23:0]        phase_step,
  input  logic [15:0]        step_gap,
  output logic               busy,
  output logic               run_end,
  output logic               run_aborted,
  output logic [5:0]         step_index,
  output logic [14:0]        block_index,
  output logic               capture_active,
  input  logic               block_full,
  output logic               loader_start,
  output logic               loader_forward,
  output logic               loader_stop,
  input  logic               loader_done,
  output logic [23:0]        coefficient,
  output logic               lane_clock_enable,
  output logic               lane_read,
  output logic [6:0]         lane_read_address,
  output logic               lane_read_pass,
  output logic               lane_data_pass,
  output logic               hold_first,
  output logic               hold_second,
  output logic               butterfly_odd,
  output logic               butterfly_shift,
  output logic signed [11:0] w_re,
  output logic signed [11:0] w_im,
  output logic               hold_even,
  output logic               hold_odd,
  output logic               lane_write,
  output logic [6:0]         lane_write_address,
  output logic               lane_write_pass,
  output logic               lane_write_second,
  output logic               lane_write_wide,
  output logic [1:0]         spec_select,
  output logic               spec_write,
  output logic [7:0]         spec_address,
  output logic               reference_read,
  output logic [6:0]         reference_address,
  output logic               reference_hold_first,
  output logic               reference_hold_second,
  output logic               reference_odd,
  output logic               corr_clock_enable,
  output logic               corr_clear,
  output logic               corr_valid,
  output logic [7:0]         corr_t0,
  output logic [7:0]         corr_t1,
  output logic               acc_update,
  output logic [5:0]         acc_step,
  output logic               acc_first,
  input  logic               acc_busy,
  input  logic               acc_done
);

  // Offsets from the read of a word to the events of its butterfly
  localparam int MEMORY_LATENCY = 3;
  localparam int HOLD_OFFSET = MEMORY_LATENCY;
  localparam int OPERAND_OFFSET = MEMORY_LATENCY + 1;
  localparam int BUTTERFLY_OFFSET = OPERAND_OFFSET + 1;
  localparam int TWIDDLE_OFFSET = BUTTERFLY_OFFSET - ppe_pkg::TWID_LATENCY - 1;
  localparam int RESULT_OFFSET = BUTTERFLY_OFFSET + ppe_pkg::BFLY_LATENCY;
  localparam int WRITE_OFFSET = RESULT_OFFSET + 1;
  localparam int REFERENCE_READ_OFFSET = RESULT_OFFSET - MEMORY_LATENCY - 1;
  localparam int REFERENCE_HOLD_OFFSET = RESULT_OFFSET - 1;
  localparam int DEPTH = WRITE_OFFSET;
  localparam int ITEMS = (LANES == 4) ? 7 : 14;
  // The accumulator reads the correlator sums four cycles after the update request.
  localparam int SUM_WAIT_CYCLES = (ppe_pkg::CORR_LATENCY > 7) ? ppe_pkg::CORR_LATENCY - 7 : 0;

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 2 or 4");
  end

  if (TWIDDLE_OFFSET < 1) begin : g_latency_check
    $error("pipeline latencies out of range");
  end

  typedef enum logic [3:0] {
    IDLE,
    WAIT_BLOCK,
    FORWARD_LOAD,
    FORWARD_STAGES,
    STEP_LOAD,
    STEP_STAGES,
    SUM_WAIT,
    UPDATE_WAIT,
    GAP,
    STOP
  } phase_t;

  typedef struct packed {
    logic [1:0] slot;
    logic [6:0] address;
    logic [6:0] twiddle;
    logic       shift;
    logic       pass;
    logic       work;
    logic       wide;
    logic       spec;
    logic       corr;
    logic       finished;
  } record_t;

  phase_t      phase_q;
  logic        forward_q;
  logic [5:0]  step_q;
  logic [14:0] block_q;
  logic [15:0] gap_q;
  logic [3:0]  wait_q;
  logic        next_block_q;
  logic        last_step;
  logic        last_block;
  logic        stop;
  logic        engine_start;
  logic        pipe_empty;

  logic        engine_run_q;
  logic [3:0]  item_q;
  logic [5:0]  pair_q;
  logic [1:0]  slot_q;
  logic [3:0]  drain_q;
  logic        engine_run_d;
  logic [3:0]  item_d;
  logic [5:0]  pair_d;
  logic [1:0]  slot_d;
  logic [3:0]  drain_d;

  logic [3:0]  stage;
  logic        pass;
  logic        last_item;
  logic [1:0]  slot_last;
  logic        issue;
  logic [6:0]  span;
  logic [6:0]  address_first;
  logic [6:0]  twiddle;
  record_t     record;
  record_t     pipe_q [1:DEPTH];
  logic [DEPTH:1] valid_q;
  logic        pipe_clock;

  assign stop = abort_request & busy;
  assign last_step = {1'b0, step_q} == num_steps - 7'd1;
  assign last_block = {1'b0, block_q} == num_blocks - 16'd1;
  assign pipe_empty = ~engine_run_q & (valid_q == '0);
  assign engine_start = loader_done & ((phase_q == FORWARD_LOAD) | (phase_q == STEP_LOAD));

  // RUN, BLOCK AND STEP SCHEDULE
  always_ff @(posedge clk) begin
    if (rst) begin
      phase_q <= IDLE;
      busy <= 1'b0;
      run_end <= 1'b0;
      run_aborted <= 1'b0;
      step_q <= '0;
      block_q <= '0;
      loader_start <= 1'b0;
      acc_update <= 1'b0;
      corr_clear <= 1'b0;
      corr_clock_enable <= 1'b0;
    end else begin
      run_end <= 1'b0;
      loader_start <= 1'b0;
      acc_update <= 1'b0;
      corr_clear <= issue & record.corr & (pair_q == '0) & (slot_q == '0) & ~stop;
      if (issue & record.corr & (pair_q == '0) & (slot_q == '0))
        corr_clock_enable <= 1'b1;

      case (phase_q)
        IDLE:
          if (start) begin
            busy <= 1'b1;
            run_aborted <= 1'b0;
            step_q <= '0;
            block_q <= '0;
            phase_q <= WAIT_BLOCK;
          end

        WAIT_BLOCK:
          if (block_full) begin
            loader_start <= 1'b1;
            phase_q <= FORWARD_LOAD;
          end

        FORWARD_LOAD:
          if (loader_done)
            phase_q <= FORWARD_STAGES;

        // The first step reads SPEC only after the last SPEC write has left the pipe.
        FORWARD_STAGES:
          if (pipe_empty) begin
            loader_start <= 1'b1;
            phase_q <= STEP_LOAD;
          end

        STEP_LOAD:
          if (loader_done)
            phase_q <= STEP_STAGES;

        STEP_STAGES:
          if (pipe_empty) begin
            wait_q <= 4'(SUM_WAIT_CYCLES);
            phase_q <= SUM_WAIT;
          end

        SUM_WAIT:
          if (wait_q == '0) begin
            acc_update <= 1'b1;
            phase_q <= UPDATE_WAIT;
          end else begin
            wait_q <= wait_q - 4'd1;
          end

        UPDATE_WAIT:
          if (acc_done) begin
            corr_clock_enable <= 1'b0;
            next_block_q <= last_step;
            if (last_step & ~last_block) begin
              step_q <= '0;
              block_q <= block_q + 15'd1;
            end else if (~last_step) begin
              step_q <= step_q + 6'd1;
            end
            gap_q <= step_gap;
            if (last_step & last_block) begin
              busy <= 1'b0;
              run_end <= 1'b1;
              phase_q <= IDLE;
            end else if (step_gap != '0) begin
              phase_q <= GAP;
            end else if (last_step) begin
              phase_q <= WAIT_BLOCK;
            end else begin
              loader_start <= 1'b1;
              phase_q <= STEP_LOAD;
            end
          end

        GAP:
          if (gap_q == 16'd1) begin
            if (next_block_q) begin
              phase_q <= WAIT_BLOCK;
            end else begin
              loader_start <= 1'b1;
              phase_q <= STEP_LOAD;
            end
          end else begin
            gap_q <= gap_q - 16'd1;
          end

        // An update that has reached the accumulator is completed before the run ends.
        STOP:
          if (~acc_busy & ~acc_update) begin
            corr_clock_enable <= 1'b0;
            busy <= 1'b0;
            run_end <= 1'b1;
            run_aborted <= 1'b1;
            phase_q <= IDLE;
          end

        default:
          phase_q <= IDLE;
      endcase

      // The correlators keep their clock until the run ends, because an update in flight still reads their sums.
      if (stop) begin
        loader_start <= 1'b0;
        acc_update <= 1'b0;
        phase_q <= STOP;
      end
    end
  end

  // The block, step and phase coefficient of the next step
  always_ff @(posedge clk) begin
    if (phase_q == WAIT_BLOCK)
      forward_q <= 1'b1;
    else if (phase_q == FORWARD_STAGES && pipe_empty)
      forward_q <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (phase_q == WAIT_BLOCK)
      coefficient <= phase_start;
    else if (phase_q == UPDATE_WAIT && acc_done)
      coefficient <= coefficient + phase_step;
  end

  assign capture_active = busy & (phase_q != STOP);
  assign loader_forward = forward_q;
  assign loader_stop = stop;
  assign step_index = step_q;
  assign block_index = block_q;
  assign acc_step = step_q;
  assign acc_first = block_q == '0;

  // STAGE ORDER
  // At 2 lanes the reference and residual passes alternate by stage, so no stage waits for its own writes.
  always_comb begin
    if (LANES == 4) begin
      stage = item_q + 4'd2;
      pass = 1'b0;
    end else begin
      stage = {1'b0, item_q[3:1]} + 4'd2;
      pass = item_q[0];
    end
  end

  assign last_item = item_q == 4'(ITEMS - 1);
  assign issue = engine_run_q & (drain_q == '0);

  // Word pair (first, first + span) of pair index pair_q, and the twiddle index of its butterfly
  assign span = 7'd1 << (stage - 4'd2);
  assign address_first = ((7'(pair_q) >> (stage - 4'd2)) << (stage - 4'd1)) | (7'(pair_q) & (span - 7'd1));
  assign twiddle = 7'((((7'(pair_q) & (span - 7'd1)) << 1) | 7'(slot_q[0])) << (4'd8 - stage));

  always_comb begin
    record.slot = slot_q;
    record.address = slot_q[0] & ~slot_q[1] ? address_first | span : address_first;
    record.twiddle = twiddle;
    record.shift = forward_q ? (stage != 4'd8) : stage[0];
    record.pass = pass;
    record.work = ~last_item;
    record.wide = (stage == 4'd8) & ~last_item;
    record.spec = forward_q & last_item;
    record.corr = ~forward_q & last_item;
    record.finished = (LANES == 2) & last_item;
  end

  assign slot_last = record.spec ? 2'd3 : 2'd1;

  always_comb begin
    engine_run_d = engine_run_q;
    item_d = item_q;
    pair_d = pair_q;
    slot_d = slot_q;
    drain_d = drain_q;
    if (drain_q != '0)
      drain_d = drain_q - 4'd1;
    if (issue) begin
      if (slot_q == slot_last) begin
        slot_d = '0;
        pair_d = pair_q + 6'd1;
        if (pair_q == 6'd63) begin
          if (last_item) begin
            engine_run_d = 1'b0;
          end else begin
            item_d = item_q + 4'd1;
            drain_d = (LANES == 4) ? 4'(WRITE_OFFSET) : 4'd0;
          end
        end
      end else begin
        slot_d = slot_q + 2'd1;
      end
    end
    if (engine_start) begin
      engine_run_d = 1'b1;
      item_d = '0;
      pair_d = '0;
      slot_d = '0;
      drain_d = '0;
    end
    if (stop)
      engine_run_d = 1'b0;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      engine_run_q <= 1'b0;
      item_q <= '0;
      pair_q <= '0;
      slot_q <= '0;
      drain_q <= '0;
    end else begin
      engine_run_q <= engine_run_d;
      item_q <= item_d;
      pair_q <= pair_d;
      slot_q <= slot_d;
      drain_q <= drain_d;
    end
  end

  // EVENT PIPE
  always_ff @(posedge clk) begin
    if (rst | stop)
      valid_q <= '0;
    else
      valid_q <= {valid_q[DEPTH-1:1], issue};
  end

  always_ff @(posedge clk) begin
    if (rst)
      lane_clock_enable <= 1'b0;
    else
      lane_clock_enable <= engine_run_d | issue | (|valid_q[RESULT_OFFSET-1:1]);
  end

  ppe_clock_gate u_pipe_gate (
    .clk     (clk),
    .en      (lane_clock_enable | rst),
    .test_en (scan_en),
    .gclk    (pipe_clock)
  );

  always_ff @(posedge pipe_clock) begin
    pipe_q[1] <= record;
    for (int offset = 2; offset <= DEPTH; offset++)
      pipe_q[offset] <= pipe_q[offset - 1];
  end

  ppe_twiddle u_twiddle (
    .clk     (pipe_clock),
    .index   (pipe_q[TWIDDLE_OFFSET].twiddle),
    .inverse (~forward_q),
    .w_re    (w_re),
    .w_im    (w_im)
  );

  // LANE CONTROL
  // Controls that steer lane data leave one cycle early, because every lane registers them.
  assign lane_read = issue & ~slot_q[1];
  assign lane_read_address = record.address;
  assign lane_read_pass = record.pass;
  assign lane_data_pass = pipe_q[HOLD_OFFSET-1].pass;
  assign hold_first = valid_q[HOLD_OFFSET-1] & (pipe_q[HOLD_OFFSET-1].slot == 2'd0);
  assign hold_second = valid_q[HOLD_OFFSET-1] & (pipe_q[HOLD_OFFSET-1].slot == 2'd1);
  assign butterfly_odd = pipe_q[OPERAND_OFFSET-1].slot[0];
  assign butterfly_shift = pipe_q[BUTTERFLY_OFFSET-1].shift;
  assign hold_even = valid_q[RESULT_OFFSET-1] & (pipe_q[RESULT_OFFSET-1].slot == 2'd0);
  assign hold_odd = valid_q[RESULT_OFFSET-1] & (pipe_q[RESULT_OFFSET-1].slot == 2'd1);
  assign lane_write = valid_q[WRITE_OFFSET] & pipe_q[WRITE_OFFSET].work & ~pipe_q[WRITE_OFFSET].slot[1];
  assign lane_write_address = pipe_q[WRITE_OFFSET].address;
  assign lane_write_pass = pipe_q[WRITE_OFFSET].pass;
  assign lane_write_second = pipe_q[WRITE_OFFSET-1].slot[0];
  assign lane_write_wide = pipe_q[WRITE_OFFSET-1].wide;

  // SPEC WRITE
  // Bins 2p, 2p + 1, 2p + 128 and 2p + 129 of pair p leave in slot order.
  assign spec_write = valid_q[WRITE_OFFSET] & pipe_q[WRITE_OFFSET].spec;
  assign spec_address = {pipe_q[WRITE_OFFSET].slot[1], pipe_q[WRITE_OFFSET].address[5:0], pipe_q[WRITE_OFFSET].slot[0]};
  assign spec_select = pipe_q[WRITE_OFFSET-1].slot;

  // FINISHED REFERENCE
  assign reference_read = valid_q[REFERENCE_READ_OFFSET] & pipe_q[REFERENCE_READ_OFFSET].finished
                        & ~pipe_q[REFERENCE_READ_OFFSET].slot[1];
  assign reference_address = pipe_q[REFERENCE_READ_OFFSET].address;
  assign reference_hold_first = valid_q[REFERENCE_HOLD_OFFSET-1] & pipe_q[REFERENCE_HOLD_OFFSET-1].finished
                              & (pipe_q[REFERENCE_HOLD_OFFSET-1].slot == 2'd0);
  assign reference_hold_second = valid_q[REFERENCE_HOLD_OFFSET-1] & pipe_q[REFERENCE_HOLD_OFFSET-1].finished
                               & (pipe_q[REFERENCE_HOLD_OFFSET-1].slot == 2'd1);
  assign reference_odd = pipe_q[RESULT_OFFSET-1].slot[0];

  // CORRELATOR SAMPLES
  assign corr_valid = valid_q[WRITE_OFFSET] & pipe_q[WRITE_OFFSET].corr & ~pipe_q[WRITE_OFFSET].slot[1];
  assign corr_t0 = {1'b0, pipe_q[WRITE_OFFSET].address[5:0], pipe_q[WRITE_OFFSET].slot[0]};
  assign corr_t1 = {1'b1, pipe_q[WRITE_OFFSET].address[5:0], pipe_q[WRITE_OFFSET].slot[0]};

endmodule
