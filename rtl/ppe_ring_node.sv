// Register ring node holding the register map and status of the engine.
module ppe_ring_node #(
  parameter int LANES = 4
) (
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        ring_in_valid,
  input  logic [47:0] ring_in_data,
  input  logic [5:0]  ring_in_id,
  output logic        ring_out_valid,
  output logic [47:0] ring_out_data,

  // requests and configuration to ppe_cdc
  output logic        start_accepted,
  output logic        abort_accepted,
  output logic        readout_accepted,
  output logic [6:0]  readout_address,
  output logic [6:0]  num_steps,
  output logic [15:0] num_blocks,
  output logic [6:0]  guard,
  output logic [23:0] phase_start,
  output logic [23:0] phase_step,
  output logic [15:0] step_gap,

  // core state from ppe_cdc
  input  logic        core_ready,
  input  logic        core_busy,
  input  logic        core_reset_seen,
  input  logic        run_end_seen,
  input  logic        run_end_aborted,
  input  logic        status_update,
  input  logic [5:0]  status_step,
  input  logic [14:0] status_block,
  input  logic        readout_pending,
  input  logic        readout_done,
  input  logic [63:0] readout_data
);

  localparam logic [1:0] OP_WRITE    = 2'b01;
  localparam logic [1:0] OP_READ     = 2'b10;
  localparam logic [1:0] OP_RESPONSE = 2'b11;

  localparam logic [7:0] ADDRESS_ID          = 8'h00;
  localparam logic [7:0] ADDRESS_CONTROL     = 8'h01;
  localparam logic [7:0] ADDRESS_STATUS      = 8'h02;
  localparam logic [7:0] ADDRESS_NUM_STEPS   = 8'h03;
  localparam logic [7:0] ADDRESS_NUM_BLOCKS  = 8'h04;
  localparam logic [7:0] ADDRESS_GUARD       = 8'h05;
  localparam logic [7:0] ADDRESS_PHASE_START = 8'h06;
  localparam logic [7:0] ADDRESS_PHASE_STEP  = 8'h07;
  localparam logic [7:0] ADDRESS_STEP_GAP    = 8'h08;
  localparam logic [7:0] ADDRESS_ACC_ADDR    = 8'h09;
  localparam logic [7:0] ADDRESS_ACC_LO      = 8'h0A;
  localparam logic [7:0] ADDRESS_ACC_HI      = 8'h0B;

  localparam logic [31:0] ID_VALUE = {24'h505045, 8'(LANES)};

  logic        port_valid;
  logic [47:0] port_data;
  logic [5:0]  port_id;
  logic        middle_valid;
  logic [47:0] middle_data;

  logic [1:0]  flit_op;
  logic [5:0]  flit_node;
  logic [7:0]  flit_address;
  logic [31:0] flit_value;
  logic        selected;
  logic        write_strobe;
  logic        read_strobe;
  logic [31:0] read_value;

  logic        config_address;
  logic        config_refused;
  logic        steps_in_range;
  logic        blocks_in_range;
  logic        steps_write;
  logic        blocks_write;
  logic        guard_write;
  logic        phase_start_write;
  logic        phase_step_write;
  logic        step_gap_write;
  logic        control_write;
  logic        start_write;
  logic        start_refused;
  logic        acc_address_write;
  logic        readout_refused;
  logic        status_write;
  logic        config_reset;

  logic        lock;
  logic        done;
  logic        aborted;
  logic        refused;
  logic        ready;
  logic [5:0]  step;
  logic [14:0] block;
  logic [31:0] acc_low;
  logic [31:0] acc_high;

  // PORT REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      port_valid <= 1'b0;
    else
      port_valid <= ring_in_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_in_valid) begin
      port_data <= ring_in_data;
      port_id <= ring_in_id;
    end
  end

  // FLIT DECODE
  assign flit_op = port_data[47:46];
  assign flit_node = port_data[45:40];
  assign flit_address = port_data[39:32];
  assign flit_value = port_data[31:0];

  assign selected = port_valid & (flit_node == port_id);
  assign write_strobe = selected & (flit_op == OP_WRITE);
  assign read_strobe = selected & (flit_op == OP_READ);

  // WRITE RULES
  assign config_address = (flit_address >= ADDRESS_NUM_STEPS) & (flit_address <= ADDRESS_STEP_GAP);
  assign steps_in_range = (flit_value >= 32'd1) & (flit_value <= 32'd64);
  assign blocks_in_range = (flit_value >= 32'd1) & (flit_value <= 32'd32768);

  assign config_refused = write_strobe & config_address
                        & (lock
                        | ((flit_address == ADDRESS_NUM_STEPS) & !steps_in_range)
                        | ((flit_address == ADDRESS_NUM_BLOCKS) & !blocks_in_range));

  assign steps_write = write_strobe & (flit_address == ADDRESS_NUM_STEPS) & !lock & steps_in_range;
  assign blocks_write = write_strobe & (flit_address == ADDRESS_NUM_BLOCKS) & !lock & blocks_in_range;
  assign guard_write = write_strobe & (flit_address == ADDRESS_GUARD) & !lock;
  assign phase_start_write = write_strobe & (flit_address == ADDRESS_PHASE_START) & !lock;
  assign phase_step_write = write_strobe & (flit_address == ADDRESS_PHASE_STEP) & !lock;
  assign step_gap_write = write_strobe & (flit_address == ADDRESS_STEP_GAP) & !lock;

  assign control_write = write_strobe & (flit_address == ADDRESS_CONTROL);
  assign abort_accepted = control_write & flit_value[1] & lock;
  assign start_write = control_write & flit_value[0] & !flit_value[1];
  assign start_accepted = start_write & !lock & core_ready;
  assign start_refused = start_write & (lock | !core_ready);

  assign acc_address_write = write_strobe & (flit_address == ADDRESS_ACC_ADDR);
  assign readout_accepted = acc_address_write & !readout_pending;
  assign readout_refused = acc_address_write & readout_pending;

  assign status_write = write_strobe & (flit_address == ADDRESS_STATUS);

  // CONFIGURATION
  // The configuration and the readout address take their reset values one
  // cycle late. The ring reset drops the start and readout requests at once,
  // and the core may still sample these values until it has seen them fall.
  always_ff @(posedge ring_clk)
    config_reset <= ring_rst;

  always_ff @(posedge ring_clk) begin
    if (config_reset)
      num_steps <= 7'd1;
    else if (steps_write)
      num_steps <= flit_value[6:0];
  end

  always_ff @(posedge ring_clk) begin
    if (config_reset)
      num_blocks <= 16'd1;
    else if (blocks_write)
      num_blocks <= flit_value[15:0];
  end

  always_ff @(posedge ring_clk) begin
    if (config_reset)
      guard <= '0;
    else if (guard_write)
      guard <= flit_value[6:0];
  end

  always_ff @(posedge ring_clk) begin
    if (config_reset)
      phase_start <= '0;
    else if (phase_start_write)
      phase_start <= flit_value[23:0];
  end

  always_ff @(posedge ring_clk) begin
    if (config_reset)
      phase_step <= '0;
    else if (phase_step_write)
      phase_step <= flit_value[23:0];
  end

  always_ff @(posedge ring_clk) begin
    if (config_reset)
      step_gap <= '0;
    else if (step_gap_write)
      step_gap <= flit_value[15:0];
  end

  // LOCK AND RUN STATUS
  // The lock follows the core's synchronized busy flag as well as the accepted
  // START, so a ring reset during a run leaves it held from the first edge out
  // of reset. The run end is seen only once that flag has fallen.
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      lock <= 1'b0;
    else if (core_reset_seen | run_end_seen)
      lock <= 1'b0;
    else if (start_accepted | core_busy)
      lock <= 1'b1;
  end

  // A core reset that ends a run reports it as an aborted run, so DONE is set too.
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      done <= 1'b0;
      aborted <= 1'b0;
    end else if (start_accepted) begin
      done <= 1'b0;
      aborted <= 1'b0;
    end else if (core_reset_seen & lock) begin
      done <= 1'b1;
      aborted <= 1'b1;
    end else if (run_end_seen) begin
      done <= 1'b1;
      aborted <= aborted | run_end_aborted;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      refused <= 1'b0;
    else if (config_refused | start_refused | readout_refused)
      refused <= 1'b1;
    else if (status_write & flit_value[3])
      refused <= 1'b0;
  end

  // STATUS SNAPSHOT
  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      step <= '0;
      block <= '0;
    end else if (status_update) begin
      step <= status_step;
      block <= status_block;
    end
  end

  // ACC READOUT
  always_ff @(posedge ring_clk) begin
    if (config_reset)
      readout_address <= '0;
    else if (readout_accepted)
      readout_address <= flit_value[6:0];
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ready <= 1'b0;
    else if (readout_accepted)
      ready <= 1'b0;
    else if (readout_done)
      ready <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst) begin
      acc_low <= '0;
      acc_high <= '0;
    end else if (readout_done) begin
      acc_low <= readout_data[31:0];
      acc_high <= readout_data[63:32];
    end
  end

  // READ DATA
  always_comb begin
    read_value = '0;
    case (flit_address)
      ADDRESS_ID:          read_value = ID_VALUE;
      ADDRESS_STATUS:      read_value = {1'b0, block, 2'b0, step, 3'b0, core_ready, refused, aborted, done, lock};
      ADDRESS_NUM_STEPS:   read_value = {25'b0, num_steps};
      ADDRESS_NUM_BLOCKS:  read_value = {16'b0, num_blocks};
      ADDRESS_GUARD:       read_value = {25'b0, guard};
      ADDRESS_PHASE_START: read_value = {8'b0, phase_start};
      ADDRESS_PHASE_STEP:  read_value = {8'b0, phase_step};
      ADDRESS_STEP_GAP:    read_value = {16'b0, step_gap};
      ADDRESS_ACC_ADDR:    read_value = {ready, 24'b0, readout_address};
      ADDRESS_ACC_LO:      read_value = acc_low;
      ADDRESS_ACC_HI:      read_value = acc_high;
      default:             read_value = '0;
    endcase
  end

  // FLIT PIPELINE
  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      middle_valid <= 1'b0;
    else
      middle_valid <= port_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (port_valid) begin
      if (read_strobe)
        middle_data <= {OP_RESPONSE, flit_node, flit_address, read_value};
      else
        middle_data <= port_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_valid <= 1'b0;
    else
      ring_out_valid <= middle_valid;
  end

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      ring_out_data <= '0;
    else if (middle_valid)
      ring_out_data <= middle_data;
  end

endmodule
