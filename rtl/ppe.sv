// Top level of the power profile estimator.
module ppe #(
  parameter int LANES = 2
) (
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         cap_valid,
  input  logic [63:0]  cap_data,
  output logic         cap_ready,
  input  logic         pt_in_valid,
  input  logic [511:0] pt_in_data,
  output logic         pt_out_valid,
  output logic [511:0] pt_out_data,
  output logic         done,
  input  logic         ring_in_valid,
  input  logic [47:0]  ring_in_data,
  input  logic [5:0]   ring_in_id,
  output logic         ring_out_valid,
  output logic [47:0]  ring_out_data,
  input  logic         scan_en,
  input  logic         test_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0]  scan_out
);

  if (LANES != 2 && LANES != 4) begin : g_lanes_check
    $error("LANES must be 2 or 4");
  end

  logic                      core_rst_sync;
  logic                      ring_rst;
  logic                      core_rst;

  logic                      start_accepted;
  logic                      abort_accepted;
  logic                      readout_accepted;
  logic [6:0]                readout_address;
  logic [6:0]                num_steps;
  logic [15:0]               num_blocks;
  logic [6:0]                guard;
  logic [23:0]               phase_start;
  logic [23:0]               phase_step;
  logic [15:0]               step_gap;
  logic                      core_ready;
  logic                      core_busy;
  logic                      core_reset_seen;
  logic                      run_end_seen;
  logic                      run_end_aborted;
  logic                      status_update;
  logic [5:0]                status_step;
  logic [14:0]               status_block;
  logic                      readout_pending;
  logic                      readout_done;
  logic [63:0]               readout_data;

  logic                      start;
  logic [6:0]                cfg_num_steps;
  logic [15:0]               cfg_num_blocks;
  logic [6:0]                cfg_guard;
  logic [23:0]               cfg_phase_start;
  logic [23:0]               cfg_phase_step;
  logic [15:0]               cfg_step_gap;
  logic                      abort_request;
  logic                      busy;
  logic                      run_end;
  logic                      run_aborted;
  logic [5:0]                step_index;
  logic [14:0]               block_index;
  logic                      acc_rd_req;
  logic [6:0]                acc_rd_addr;
  logic                      acc_rd_valid;
  logic [63:0]               acc_rd_data;

  logic                      capture_clock;
  logic                      capture_active;
  logic                      block_full;
  logic                      capture_write;
  logic [7:0]                capture_address;
  logic [63:0]               capture_data;

  logic                      loader_clock;
  logic                      loader_clock_enable;
  logic                      loader_start;
  logic                      loader_forward;
  logic                      loader_stop;
  logic                      loader_done;
  logic                      loader_cap_read;
  logic [7:0]                loader_cap_address;
  logic                      loader_cap_done;
  logic                      loader_spec_read;
  logic [7:0]                loader_spec_address;
  logic                      loader_write;
  logic [6:0]                loader_address;
  logic [255:0]              loader_data;
  logic [7:0]                phase_bin;
  logic [9:0]                phase;
  logic signed [11:0]        cos;
  logic signed [11:0]        sin;
  logic [111:0]              rotated_data;
  logic [23:0]               coefficient;

  logic [63:0]               cap_read_data;
  logic [127:0]              spec_read_data;
  logic [127:0]              spec_write_data;
  logic                      acc_enable;
  logic                      acc_write;
  logic [6:0]                acc_address;
  logic [63:0]               acc_write_data;
  logic [63:0]               acc_read_data;
  logic [3:0]                work_read_enable;
  logic [3:0][6:0]           work_read_address;
  logic [3:0][63:0]          work_read_data;
  logic [3:0]                work_write_enable;
  logic [3:0][6:0]           work_write_address;
  logic [3:0][63:0]          work_write_data;

  logic                      lane_clock_enable;
  logic                      lane_read;
  logic [6:0]                lane_read_address;
  logic                      lane_data_pass;
  // Only the 2-lane build routes passes and finished reference words.
  /* verilator lint_off UNUSEDSIGNAL */
  logic                      lane_read_pass;
  logic                      lane_write_pass;
  logic                      reference_read;
  logic [6:0]                reference_address;
  logic [LANES-1:0][31:0]    lane_reference_spec;
  logic [LANES-1:0][27:0]    lane_reference_x0;
  logic [LANES-1:0][27:0]    lane_reference_x1;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                      hold_first;
  logic                      hold_second;
  logic                      butterfly_odd;
  logic                      butterfly_shift;
  logic signed [11:0]        w_re;
  logic signed [11:0]        w_im;
  logic                      hold_even;
  logic                      hold_odd;
  logic                      lane_write;
  logic [6:0]                lane_write_address;
  logic                      lane_write_second;
  logic                      lane_write_wide;
  logic [1:0]                spec_select;
  logic                      spec_write;
  logic [7:0]                spec_address;
  logic                      reference_hold_first;
  logic                      reference_hold_second;
  logic                      reference_odd;
  logic [LANES-1:0][63:0]    lane_read_data;
  logic [LANES-1:0][63:0]    lane_alternate_data;
  logic [LANES-1:0][63:0]    lane_write_data;
  logic [LANES-1:0][31:0]    lane_spec;
  logic [LANES-1:0][27:0]    lane_x0;
  logic [LANES-1:0][27:0]    lane_x1;

  logic                      corr_clock_enable;
  logic                      corr0_clock;
  logic                      corr1_clock;
  logic                      corr_clear;
  logic                      corr_valid;
  logic [7:0]                corr_t0;
  logic [7:0]                corr_t1;
  logic [3:0][27:0]          corr0_input;
  logic [3:0][27:0]          corr1_input;
  logic signed [47:0]        sum0_re;
  logic signed [47:0]        sum0_im;
  logic signed [47:0]        sum1_re;
  logic signed [47:0]        sum1_im;

  logic                      accumulator_clock;
  logic                      accumulator_clock_enable;
  logic                      acc_update;
  logic [5:0]                acc_step;
  logic                      acc_first;
  logic                      acc_busy;
  logic                      acc_done;

  // RESETS
  ppe_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n_pin (core_rst_n),
    .test_mode (test_mode),
    .rst       (core_rst_sync)
  );

  ppe_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n_pin (ring_rst_n),
    .test_mode (test_mode),
    .rst       (ring_rst)
  );

  // PASS-THROUGH
  ppe_passthru u_passthru (
    .clk       (core_clk),
    .scan_en   (scan_en),
    .in_valid  (pt_in_valid),
    .in_data   (pt_in_data),
    .out_valid (pt_out_valid),
    .out_data  (pt_out_data)
  );

  // RING NODE AND CROSSINGS
  ppe_ring_node #(
    .LANES (LANES)
  ) u_ring_node (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_in_id       (ring_in_id),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .start_accepted   (start_accepted),
    .abort_accepted   (abort_accepted),
    .readout_accepted (readout_accepted),
    .readout_address  (readout_address),
    .num_steps        (num_steps),
    .num_blocks       (num_blocks),
    .guard            (guard),
    .phase_start      (phase_start),
    .phase_step       (phase_step),
    .step_gap         (step_gap),
    .core_ready       (core_ready),
    .core_busy        (core_busy),
    .core_reset_seen  (core_reset_seen),
    .run_end_seen     (run_end_seen),
    .run_end_aborted  (run_end_aborted),
    .status_update    (status_update),
    .status_step      (status_step),
    .status_block     (status_block),
    .readout_pending  (readout_pending),
    .readout_done     (readout_done),
    .readout_data     (readout_data)
  );

  ppe_cdc u_cdc (
    .ring_clk         (ring_clk),
    .ring_rst         (ring_rst),
    .start_accepted   (start_accepted),
    .abort_accepted   (abort_accepted),
    .readout_accepted (readout_accepted),
    .readout_address  (readout_address),
    .num_steps        (num_steps),
    .num_blocks       (num_blocks),
    .guard            (guard),
    .phase_start      (phase_start),
    .phase_step       (phase_step),
    .step_gap         (step_gap),
    .core_ready       (core_ready),
    .core_busy        (core_busy),
    .core_reset_seen  (core_reset_seen),
    .run_end_seen     (run_end_seen),
    .run_end_aborted  (run_end_aborted),
    .status_update    (status_update),
    .status_step      (status_step),
    .status_block     (status_block),
    .readout_pending  (readout_pending),
    .readout_done     (readout_done),
    .readout_data     (readout_data),
    .core_clk         (core_clk),
    .core_rst_sync    (core_rst_sync),
    .core_rst         (core_rst),
    .start            (start),
    .cfg_num_steps    (cfg_num_steps),
    .cfg_num_blocks   (cfg_num_blocks),
    .cfg_guard        (cfg_guard),
    .cfg_phase_start  (cfg_phase_start),
    .cfg_phase_step   (cfg_phase_step),
    .cfg_step_gap     (cfg_step_gap),
    .abort            (abort_request),
    .busy             (busy),
    .run_end          (run_end),
    .run_aborted      (run_aborted),
    .step_index       (step_index),
    .block_index      (block_index),
    .done             (done),
    .acc_rd_req       (acc_rd_req),
    .acc_rd_addr      (acc_rd_addr),
    .acc_rd_valid     (acc_rd_valid),
    .acc_rd_data      (acc_rd_data)
  );

  // CAPTURE
  ppe_clock_gate u_capture_gate (
    .clk     (core_clk),
    .en      (cap_ready | core_rst),
    .test_en (scan_en),
    .gclk    (capture_clock)
  );

  ppe_capture u_capture (
    .clk           (core_clk),
    .gated_clk     (capture_clock),
    .rst           (core_rst),
    .start         (start),
    .num_blocks    (cfg_num_blocks),
    .active        (capture_active),
    .clear         (loader_stop),
    .release_block (loader_cap_done),
    .cap_valid     (cap_valid),
    .cap_data      (cap_data),
    .cap_ready     (cap_ready),
    .block_full    (block_full),
    .write_enable  (capture_write),
    .write_address (capture_address),
    .write_data    (capture_data)
  );

  // LOADER AND ROTATION
  ppe_clock_gate u_loader_gate (
    .clk     (core_clk),
    .en      (loader_clock_enable | core_rst),
    .test_en (scan_en),
    .gclk    (loader_clock)
  );

  ppe_loader u_loader (
    .clk          (core_clk),
    .gated_clk    (loader_clock),
    .rst          (core_rst),
    .start        (loader_start),
    .forward      (loader_forward),
    .stop         (loader_stop),
    .clock_enable (loader_clock_enable),
    .phase_bin    (phase_bin),
    .cap_read     (loader_cap_read),
    .cap_address  (loader_cap_address),
    .cap_data     (cap_read_data),
    .cap_done     (loader_cap_done),
    .spec_read    (loader_spec_read),
    .spec_address (loader_spec_address),
    .rotated_data (rotated_data),
    .work_write   (loader_write),
    .work_address (loader_address),
    .work_data    (loader_data),
    .done         (loader_done)
  );

  ppe_phase_gen u_phase_gen (
    .clk   (loader_clock),
    .coef  (coefficient),
    .bin   (phase_bin),
    .phase (phase)
  );

  ppe_sine_table u_sine_table (
    .clk   (loader_clock),
    .phase (phase),
    .cos   (cos),
    .sin   (sin)
  );

  ppe_rotator u_rotator (
    .clk       (loader_clock),
    .spec_word (spec_read_data),
    .cos       (cos),
    .sin       (sin),
    .rot_word  (rotated_data)
  );

  // MEMORIES
  ppe_sram_cap u_cap_mem (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .enable     (capture_write | loader_cap_read),
    .write      (capture_write),
    .address    (capture_write ? capture_address : loader_cap_address),
    .write_data (capture_data),
    .read_data  (cap_read_data)
  );

  ppe_sram_spec u_spec_mem (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .enable     (spec_write | loader_spec_read),
    .write      (spec_write),
    .address    (spec_write ? spec_address : loader_spec_address),
    .write_data (spec_write_data),
    .read_data  (spec_read_data)
  );

  ppe_sram_acc u_acc_mem (
    .clk        (core_clk),
    .rst        (core_rst),
    .scan_en    (scan_en),
    .enable     (acc_enable),
    .write      (acc_write),
    .address    (acc_address),
    .write_data (acc_write_data),
    .read_data  (acc_read_data)
  );

  ppe_regfile_128x64 u_work0_mem (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .read_enable   (work_read_enable[0]),
    .read_address  (work_read_address[0]),
    .read_data     (work_read_data[0]),
    .write_enable  (work_write_enable[0]),
    .write_address (work_write_address[0]),
    .write_data    (work_write_data[0])
  );

  ppe_regfile_128x64 u_work1_mem (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .read_enable   (work_read_enable[1]),
    .read_address  (work_read_address[1]),
    .read_data     (work_read_data[1]),
    .write_enable  (work_write_enable[1]),
    .write_address (work_write_address[1]),
    .write_data    (work_write_data[1])
  );

  ppe_regfile_128x64 u_work2_mem (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .read_enable   (work_read_enable[2]),
    .read_address  (work_read_address[2]),
    .read_data     (work_read_data[2]),
    .write_enable  (work_write_enable[2]),
    .write_address (work_write_address[2]),
    .write_data    (work_write_data[2])
  );

  ppe_regfile_128x64 u_work3_mem (
    .clk           (core_clk),
    .rst           (core_rst),
    .scan_en       (scan_en),
    .read_enable   (work_read_enable[3]),
    .read_address  (work_read_address[3]),
    .read_data     (work_read_data[3]),
    .write_enable  (work_write_enable[3]),
    .write_address (work_write_address[3]),
    .write_data    (work_write_data[3])
  );

  // WORK ROUTING
  // At 2 lanes lane i serves WORK i in the reference pass and WORK i + 2 in the residual pass.
  if (LANES == 4) begin : g_four_lanes
    for (genvar stream = 0; stream < 4; stream++) begin : g_stream
      assign work_read_enable[stream] = lane_read;
      assign work_read_address[stream] = lane_read_address;
      assign lane_read_data[stream] = work_read_data[stream];
      assign lane_alternate_data[stream] = '0;
      assign work_write_enable[stream] = loader_write | lane_write;
      assign work_write_address[stream] = loader_write ? loader_address : lane_write_address;
      assign work_write_data[stream] = loader_write ? loader_data[64*stream +: 64] : lane_write_data[stream];
    end

    assign spec_write_data = {lane_spec[3], lane_spec[2], lane_spec[1], lane_spec[0]};
    assign corr0_input = {lane_x0[3], lane_x0[2], lane_x0[1], lane_x0[0]};
    assign corr1_input = {lane_x1[3], lane_x1[2], lane_x1[1], lane_x1[0]};
  end else begin : g_two_lanes
    for (genvar lane = 0; lane < 2; lane++) begin : g_stream
      assign work_read_enable[lane] = (lane_read & ~lane_read_pass) | reference_read;
      assign work_read_address[lane] = reference_read ? reference_address : lane_read_address;
      assign work_read_enable[lane + 2] = lane_read & lane_read_pass;
      assign work_read_address[lane + 2] = lane_read_address;
      assign lane_read_data[lane] = work_read_data[lane];
      assign lane_alternate_data[lane] = work_read_data[lane + 2];
      assign work_write_enable[lane] = loader_write | (lane_write & ~lane_write_pass);
      assign work_write_address[lane] = loader_write ? loader_address : lane_write_address;
      assign work_write_data[lane] = loader_write ? loader_data[64*lane +: 64] : lane_write_data[lane];
      assign work_write_enable[lane + 2] = loader_write | (lane_write & lane_write_pass);
      assign work_write_address[lane + 2] = loader_write ? loader_address : lane_write_address;
      assign work_write_data[lane + 2] = loader_write ? loader_data[64*(lane + 2) +: 64] : lane_write_data[lane];
    end

    assign spec_write_data = {lane_spec[1], lane_spec[0], lane_reference_spec[1], lane_reference_spec[0]};
    assign corr0_input = {lane_x0[1], lane_x0[0], lane_reference_x0[1], lane_reference_x0[0]};
    assign corr1_input = {lane_x1[1], lane_x1[0], lane_reference_x1[1], lane_reference_x1[0]};
  end

  // BUTTERFLY LANES
  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    logic lane_clock;

    ppe_clock_gate u_lane_gate (
      .clk     (core_clk),
      .en      (lane_clock_enable | core_rst),
      .test_en (scan_en),
      .gclk    (lane_clock)
    );

    ppe_fft_lane #(
      .REFERENCE (LANES == 2)
    ) u_lane (
      .clk                   (lane_clock),
      .read_data             (lane_read_data[lane]),
      .alternate_data        (lane_alternate_data[lane]),
      .data_pass             (lane_data_pass),
      .hold_first            (hold_first),
      .hold_second           (hold_second),
      .odd                   (butterfly_odd),
      .shift                 (butterfly_shift),
      .w_re                  (w_re),
      .w_im                  (w_im),
      .hold_even             (hold_even),
      .hold_odd              (hold_odd),
      .write_second          (lane_write_second),
      .write_wide            (lane_write_wide),
      .write_data            (lane_write_data[lane]),
      .spec_select           (spec_select),
      .spec_data             (lane_spec[lane]),
      .corr_x0               (lane_x0[lane]),
      .corr_x1               (lane_x1[lane]),
      .reference_hold_first  (reference_hold_first),
      .reference_hold_second (reference_hold_second),
      .reference_odd         (reference_odd),
      .reference_spec_data   (lane_reference_spec[lane]),
      .reference_x0          (lane_reference_x0[lane]),
      .reference_x1          (lane_reference_x1[lane])
    );
  end

  // CORRELATORS
  ppe_clock_gate u_corr0_gate (
    .clk     (core_clk),
    .en      (corr_clock_enable | core_rst),
    .test_en (scan_en),
    .gclk    (corr0_clock)
  );

  ppe_correlator u_corr0 (
    .clk    (corr0_clock),
    .clear  (corr_clear),
    .valid  (corr_valid),
    .t      (corr_t0),
    .guard  (cfg_guard),
    .ax     (corr0_input[0]),
    .ay     (corr0_input[1]),
    .rx     (corr0_input[2]),
    .ry     (corr0_input[3]),
    .sum_re (sum0_re),
    .sum_im (sum0_im)
  );

  ppe_clock_gate u_corr1_gate (
    .clk     (core_clk),
    .en      (corr_clock_enable | core_rst),
    .test_en (scan_en),
    .gclk    (corr1_clock)
  );

  ppe_correlator u_corr1 (
    .clk    (corr1_clock),
    .clear  (corr_clear),
    .valid  (corr_valid),
    .t      (corr_t1),
    .guard  (cfg_guard),
    .ax     (corr1_input[0]),
    .ay     (corr1_input[1]),
    .rx     (corr1_input[2]),
    .ry     (corr1_input[3]),
    .sum_re (sum1_re),
    .sum_im (sum1_im)
  );

  // ACCUMULATOR
  ppe_clock_gate u_accumulator_gate (
    .clk     (core_clk),
    .en      (accumulator_clock_enable | core_rst),
    .test_en (scan_en),
    .gclk    (accumulator_clock)
  );

  ppe_accumulator u_accumulator (
    .clk               (core_clk),
    .gated_clk         (accumulator_clock),
    .rst               (core_rst),
    .update            (acc_update),
    .step              (acc_step),
    .first             (acc_first),
    .sum0_re           (sum0_re),
    .sum0_im           (sum0_im),
    .sum1_re           (sum1_re),
    .sum1_im           (sum1_im),
    .busy              (acc_busy),
    .done              (acc_done),
    .clock_enable      (accumulator_clock_enable),
    .read_request      (acc_rd_req),
    .read_address      (acc_rd_addr),
    .read_valid        (acc_rd_valid),
    .read_data         (acc_rd_data),
    .memory_enable     (acc_enable),
    .memory_write      (acc_write),
    .memory_address    (acc_address),
    .memory_write_data (acc_write_data),
    .memory_read_data  (acc_read_data)
  );

  // SEQUENCER
  ppe_sequencer #(
    .LANES (LANES)
  ) u_sequencer (
    .clk                   (core_clk),
    .rst                   (core_rst),
    .scan_en               (scan_en),
    .start                 (start),
    .abort_request         (abort_request),
    .num_steps             (cfg_num_steps),
    .num_blocks            (cfg_num_blocks),
    .phase_start           (cfg_phase_start),
    .phase_step            (cfg_phase_step),
    .step_gap              (cfg_step_gap),
    .busy                  (busy),
    .run_end               (run_end),
    .run_aborted           (run_aborted),
    .step_index            (step_index),
    .block_index           (block_index),
    .capture_active        (capture_active),
    .block_full            (block_full),
    .loader_start          (loader_start),
    .loader_forward        (loader_forward),
    .loader_stop           (loader_stop),
    .loader_done           (loader_done),
    .coefficient           (coefficient),
    .lane_clock_enable     (lane_clock_enable),
    .lane_read             (lane_read),
    .lane_read_address     (lane_read_address),
    .lane_read_pass        (lane_read_pass),
    .lane_data_pass        (lane_data_pass),
    .hold_first            (hold_first),
    .hold_second           (hold_second),
    .butterfly_odd         (butterfly_odd),
    .butterfly_shift       (butterfly_shift),
    .w_re                  (w_re),
    .w_im                  (w_im),
    .hold_even             (hold_even),
    .hold_odd              (hold_odd),
    .lane_write            (lane_write),
    .lane_write_address    (lane_write_address),
    .lane_write_pass       (lane_write_pass),
    .lane_write_second     (lane_write_second),
    .lane_write_wide       (lane_write_wide),
    .spec_select           (spec_select),
    .spec_write            (spec_write),
    .spec_address          (spec_address),
    .reference_read        (reference_read),
    .reference_address     (reference_address),
    .reference_hold_first  (reference_hold_first),
    .reference_hold_second (reference_hold_second),
    .reference_odd         (reference_odd),
    .corr_clock_enable     (corr_clock_enable),
    .corr_clear            (corr_clear),
    .corr_valid            (corr_valid),
    .corr_t0               (corr_t0),
    .corr_t1               (corr_t1),
    .acc_update            (acc_update),
    .acc_step              (acc_step),
    .acc_first             (acc_first),
    .acc_busy              (acc_busy),
    .acc_done              (acc_done)
  );

  assign scan_out = '0;

endmodule
