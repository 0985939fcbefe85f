// Handshakes between the register ring and the engine clock domains.
module ppe_cdc (
  // ring side
  input  logic        ring_clk,
  input  logic        ring_rst,
  input  logic        start_accepted,
  input  logic        abort_accepted,
  input  logic        readout_accepted,
  input  logic [6:0]  readout_address,
  input  logic [6:0]  num_steps,
  input  logic [15:0] num_blocks,
  input  logic [6:0]  guard,
  input  logic [23:0] phase_start,
  input  logic [23:0] phase_step,
  input  logic [15:0] step_gap,
  output logic        core_ready,
  output logic        core_busy,
  output logic        core_reset_seen,
  output logic        run_end_seen,
  output logic        run_end_aborted,
  output logic        status_update,
  output logic [5:0]  status_step,
  output logic [14:0] status_block,
  output logic        readout_pending,
  output logic        readout_done,
  output logic [63:0] readout_data,

  // core side
  input  logic        core_clk,
  input  logic        core_rst_sync,
  output logic        core_rst,
  output logic        start,
  output logic [6:0]  cfg_num_steps,
  output logic [15:0] cfg_num_blocks,
  output logic [6:0]  cfg_guard,
  output logic [23:0] cfg_phase_start,
  output logic [23:0] cfg_phase_step,
  output logic [15:0] cfg_step_gap,
  // The engine's port name is a C++ word, which matters only to the lint.
  /* verilator lint_off SYMRSVDWORD */
  output logic        abort,
  /* verilator lint_on SYMRSVDWORD */
  input  logic        busy,
  input  logic        run_end,
  input  logic        run_aborted,
  input  logic [5:0]  step_index,
  input  logic [14:0] block_index,
  output logic        done,
  output logic        acc_rd_req,
  output logic [6:0]  acc_rd_addr,
  input  logic        acc_rd_valid,
  input  logic [63:0] acc_rd_data
);

  // ring side handshake registers
  logic        reset_acknowledge;
  logic        start_pending;
  logic        start_request;
  logic        abort_pending;
  logic        abort_request;
  logic        status_request;
  logic        readout_request;
  logic        run_end_acknowledge;

  // core side handshake registers
  logic        reset_request;
  logic        reset_hold;
  logic        busy_flag;
  logic        start_acknowledge;
  logic        start_pulse;
  logic        abort_acknowledge;
  logic        abort_pulse;
  logic        status_acknowledge;
  logic        readout_pulse;
  logic        readout_wait;
  logic        readout_dropped;
  logic        readout_acknowledge;
  logic        run_end_pending;
  logic        run_end_request;
  logic        run_end_flag;
  logic [5:0]  snapshot_step;
  logic [14:0] snapshot_block;
  logic [63:0] readout_word;

  // synchronized into the ring domain
  logic        reset_request_sync;
  logic        busy_sync;
  logic        start_acknowledge_sync;
  logic        abort_acknowledge_sync;
  logic        status_acknowledge_sync;
  logic        readout_acknowledge_sync;
  logic        run_end_request_sync;

  // synchronized into the core domain
  logic        ring_reset_sync;
  logic        reset_acknowledge_sync;
  logic        start_request_sync;
  logic        abort_request_sync;
  logic        status_request_sync;
  logic        readout_request_sync;
  logic        run_end_acknowledge_sync;

  logic        core_reset_active;
  logic        requests_low;
  logic        start_want;
  logic        start_raise;
  logic        abort_want;
  logic        abort_raise;
  logic        status_raise;
  logic        readout_want;
  logic        readout_raise;
  logic        readout_clear;
  logic        run_end_event;

  logic        start_take;
  logic        abort_take;
  logic        status_take;
  logic        readout_take;
  logic        readout_finish;
  logic        run_end_want;
  logic        run_end_raise;
  logic        run_end_finish;

  // SYNCHRONIZERS INTO THE RING DOMAIN
  ppe_sync u_reset_request_sync (
    .clk (ring_clk),
    .d   (reset_request),
    .q   (reset_request_sync)
  );

  ppe_sync u_busy_sync (
    .clk (ring_clk),
    .d   (busy_flag),
    .q   (busy_sync)
  );

  ppe_sync u_start_acknowledge_sync (
    .clk (ring_clk),
    .d   (start_acknowledge),
    .q   (start_acknowledge_sync)
  );

  ppe_sync u_abort_acknowledge_sync (
    .clk (ring_clk),
    .d   (abort_acknowledge),
    .q   (abort_acknowledge_sync)
  );

  ppe_sync u_status_acknowledge_sync (
    .clk (ring_clk),
    .d   (status_acknowledge),
    .q   (status_acknowledge_sync)
  );

  ppe_sync u_readout_acknowledge_sync (
    .clk (ring_clk),
    .d   (readout_acknowledge),
    .q   (readout_acknowledge_sync)
  );

  ppe_sync u_run_end_request_sync (
    .clk (ring_clk),
    .d   (run_end_request),
    .q   (run_end_request_sync)
  );

  // SYNCHRONIZERS INTO THE CORE DOMAIN
  ppe_sync u_ring_reset_sync (
    .clk (core_clk),
    .d   (ring_rst),
    .q   (ring_reset_sync)
  );

  ppe_sync u_reset_acknowledge_sync (
    .clk (core_clk),
    .d   (reset_acknowledge),
    .q   (reset_acknowledge_sync)
  );

  ppe_sync u_start_request_sync (
    .clk (core_clk),
    .d   (start_request),
    .q   (start_request_sync)
  );

  ppe_sync u_abort_request_sync (
    .clk (core_clk),
    .d   (abort_request),
    .q   (abort_request_sync)
  );

  ppe_sync u_status_request_sync (
    .clk (core_clk),
    .d   (status_request),
    .q   (status_request_sync)
  );

  ppe_sync u_readout_request_sync (
    .clk (core_clk),
    .d   (readout_request),
    .q   (readout_request_sync)
  );

  ppe_sync u_run_end_acknowledge_sync (
    .clk (core_clk),
    .d   (run_end_acknowledge),
    .q   (run_end_acknowledge_sync)
  );

  // RING: CORE RESET
  // The acknowledge rises one cycle after the start, abort and readout
  // requests have fallen, so the core never leaves reset while it still sees
  // one of them. A late status request is harmless, since the ring does not
  // sample its answer. A ring in reset holds the acknowledge low, and the core
  // takes the ring's own reset as the answer instead. Every register of the
  // handshake loop then has a defined state once both resets have acted.
  assign core_reset_active = reset_request_sync | reset_acknowledge;
  assign requests_low = !start_request & !abort_request & !readout_request;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      reset_acknowledge <= 1'b0;
    else
      reset_acknowledge <= reset_request_sync & requests_low;
  end

  assign core_reset_seen = reset_request_sync;
  assign core_busy = busy_sync;
  assign core_ready = !core_reset_active & !busy_sync & !(run_end_request_sync & !run_end_acknowledge);

  // RING: START
  assign start_want = start_pending | start_accepted;
  assign start_raise = start_want & !start_request & !start_acknowledge_sync & !core_reset_active;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | reset_request_sync) begin
      start_pending <= 1'b0;
      start_request <= 1'b0;
    end else begin
      start_pending <= start_want & !start_raise;
      if (start_raise)
        start_request <= 1'b1;
      else if (start_acknowledge_sync)
        start_request <= 1'b0;
    end
  end

  // RING: ABORT
  // The abort request never rises before the start request of its run, and
  // never after the run end has released the lock.
  assign abort_want = abort_pending | abort_accepted;
  assign abort_raise = abort_want & !abort_request & !abort_acknowledge_sync & !core_reset_active
                     & !start_want & !run_end_event;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | reset_request_sync) begin
      abort_pending <= 1'b0;
      abort_request <= 1'b0;
    end else begin
      abort_pending <= abort_want & !abort_raise & !run_end_event;
      if (abort_raise)
        abort_request <= 1'b1;
      else if (abort_acknowledge_sync)
        abort_request <= 1'b0;
    end
  end

  // RING: STATUS
  assign status_raise = !status_request & !status_acknowledge_sync & !core_reset_active;
  assign status_update = status_request & status_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | reset_request_sync)
      status_request <= 1'b0;
    else if (status_raise)
      status_request <= 1'b1;
    else if (status_acknowledge_sync)
      status_request <= 1'b0;
  end

  // RING: READOUT
  // Only a readout pending when the ring first sees a core reset is dropped.
  // One written during the reset waits until the core is out of it.
  assign readout_clear = reset_request_sync & !reset_acknowledge;
  assign readout_want = readout_pending | readout_accepted;
  assign readout_raise = readout_want & !readout_request & !readout_acknowledge_sync & !core_reset_active;
  assign readout_done = readout_request & readout_acknowledge_sync;

  always_ff @(posedge ring_clk) begin
    if (ring_rst | readout_clear) begin
      readout_pending <= 1'b0;
      readout_request <= 1'b0;
    end else begin
      readout_pending <= readout_want & !readout_done;
      if (readout_raise)
        readout_request <= 1'b1;
      else if (readout_acknowledge_sync)
        readout_request <= 1'b0;
    end
  end

  // RING: RUN END
  assign run_end_event = run_end_request_sync & !run_end_acknowledge & !busy_sync & !core_reset_active;
  assign run_end_seen = run_end_event;

  always_ff @(posedge ring_clk) begin
    if (ring_rst)
      run_end_acknowledge <= 1'b0;
    else if (run_end_event)
      run_end_acknowledge <= 1'b1;
    else if (!run_end_request_sync)
      run_end_acknowledge <= 1'b0;
  end

  // RING: DATA FROM THE CORE
  assign run_end_aborted = run_end_flag;
  assign status_step = snapshot_step;
  assign status_block = snapshot_block;
  assign readout_data = readout_word;

  // CORE: RESET HANDSHAKE
  // The request rises only while the acknowledge is low, so the core waits for
  // a fresh acknowledge after every reset. A ring in reset has no request
  // left to drop, so it releases the core without an acknowledge.
  always_ff @(posedge core_clk) begin
    if (reset_acknowledge_sync) begin
      if (!core_rst_sync)
        reset_request <= 1'b0;
    end else if (core_rst_sync | reset_hold) begin
      reset_request <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst_sync)
      reset_hold <= 1'b1;
    else if ((reset_request & reset_acknowledge_sync) | ring_reset_sync)
      reset_hold <= 1'b0;
  end

  assign core_rst = core_rst_sync | reset_hold;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      busy_flag <= 1'b0;
    else
      busy_flag <= busy;
  end

  // CORE: START
  assign start_take = start_request_sync & !start_acknowledge & !busy;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      start_acknowledge <= 1'b0;
      start_pulse <= 1'b0;
    end else begin
      start_pulse <= start_take;
      if (start_take)
        start_acknowledge <= 1'b1;
      else if (!start_request_sync)
        start_acknowledge <= 1'b0;
    end
  end

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      cfg_num_steps <= 7'd1;
      cfg_num_blocks <= 16'd1;
      cfg_guard <= '0;
      cfg_phase_start <= '0;
      cfg_phase_step <= '0;
      cfg_step_gap <= '0;
    end else if (start_take) begin
      cfg_num_steps <= num_steps;
      cfg_num_blocks <= num_blocks;
      cfg_guard <= guard;
      cfg_phase_start <= phase_start;
      cfg_phase_step <= phase_step;
      cfg_step_gap <= step_gap;
    end
  end

  assign start = start_pulse & !core_rst;

  // CORE: ABORT
  assign abort_take = abort_request_sync & !abort_acknowledge;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      abort_acknowledge <= 1'b0;
      abort_pulse <= 1'b0;
    end else begin
      abort_pulse <= abort_take & busy;
      if (abort_take)
        abort_acknowledge <= 1'b1;
      else if (!abort_request_sync)
        abort_acknowledge <= 1'b0;
    end
  end

  assign abort = abort_pulse & busy;

  // CORE: STATUS
  assign status_take = status_request_sync & !status_acknowledge & !core_rst;

  always_ff @(posedge core_clk) begin
    if (core_rst)
      status_acknowledge <= 1'b0;
    else if (status_take)
      status_acknowledge <= 1'b1;
    else if (!status_request_sync)
      status_acknowledge <= 1'b0;
  end

  always_ff @(posedge core_clk) begin
    if (status_take) begin
      snapshot_step <= step_index;
      snapshot_block <= block_index;
    end
  end

  // CORE: READOUT
  // A request that falls while the word is being read was dropped by a ring
  // reset, so the word is not returned to a later request.
  assign readout_take = readout_request_sync & !readout_acknowledge & !readout_wait & !core_rst;
  assign readout_finish = readout_wait & acc_rd_valid;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      readout_pulse <= 1'b0;
      readout_wait <= 1'b0;
      readout_dropped <= 1'b0;
      readout_acknowledge <= 1'b0;
    end else begin
      readout_pulse <= readout_take;
      if (readout_take)
        readout_wait <= 1'b1;
      else if (acc_rd_valid)
        readout_wait <= 1'b0;
      if (readout_take | readout_finish)
        readout_dropped <= 1'b0;
      else if (readout_wait & !readout_request_sync)
        readout_dropped <= 1'b1;
      if (readout_finish & !readout_dropped & readout_request_sync)
        readout_acknowledge <= 1'b1;
      else if (!readout_request_sync)
        readout_acknowledge <= 1'b0;
    end
  end

  assign acc_rd_req = readout_pulse & !core_rst;

  always_ff @(posedge core_clk) begin
    if (readout_take)
      acc_rd_addr <= readout_address;
  end

  always_ff @(posedge core_clk) begin
    if (readout_finish)
      readout_word <= acc_rd_data;
  end

  // CORE: RUN END AND DONE
  assign run_end_want = run_end_pending | run_end;
  assign run_end_raise = run_end_want & !run_end_request & !run_end_acknowledge_sync;
  assign run_end_finish = run_end_request & run_end_acknowledge_sync;

  always_ff @(posedge core_clk) begin
    if (core_rst) begin
      run_end_pending <= 1'b0;
      run_end_request <= 1'b0;
      done <= 1'b0;
    end else begin
      run_end_pending <= run_end_want & !run_end_raise;
      if (run_end_raise)
        run_end_request <= 1'b1;
      else if (run_end_finish)
        run_end_request <= 1'b0;
      if (start_take)
        done <= 1'b0;
      else if (run_end_finish)
        done <= 1'b1;
    end
  end

  always_ff @(posedge core_clk) begin
    if (run_end & !core_rst)
      run_end_flag <= run_aborted;
  end

endmodule
