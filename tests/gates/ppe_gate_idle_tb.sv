`timescale 1ns / 1ps

// LANE PROBE
// The bench can't read LANES from the top while it is elaborated, so this probe is bound into the
// top, where LANES is in scope.
module ppe_gate_idle_lanes #(
  parameter int LANES = 2
) ();

  logic [3:0] enable;

  for (genvar lane = 0; lane < 4; lane++) begin : g_probe
    if (lane < LANES) begin : g_present
      assign enable[lane] = g_lane[lane].u_lane_gate.en;
    end else begin : g_absent
      assign enable[lane] = 1'b0;
    end
  end

endmodule

bind ppe ppe_gate_idle_lanes #(.LANES(LANES)) u_gate_idle_lanes ();

module ppe_gate_idle_tb;

  localparam logic [5:0]  NODE = 6'd37;
  localparam logic [1:0]  OP_WRITE = 2'b01;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [1:0]  OP_RESPONSE = 2'b11;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_CONTROL = 8'h01;
  localparam logic [7:0]  REG_STATUS = 8'h02;
  localparam logic [7:0]  REG_NUM_STEPS = 8'h03;
  localparam logic [7:0]  REG_NUM_BLOCKS = 8'h04;
  localparam logic [7:0]  REG_GUARD = 8'h05;
  localparam logic [7:0]  REG_PHASE_START = 8'h06;
  localparam logic [7:0]  REG_PHASE_STEP = 8'h07;
  localparam logic [7:0]  REG_STEP_GAP = 8'h08;

  localparam real RESET_LOW_NS = 10.0;
  localparam int  RING_RESET_CYCLES = 12;
  localparam int  CORE_RESET_CYCLES = 80;
  localparam int  QUIET_CYCLES = 3000;
  localparam int  SETTLE_RING_CYCLES = 40;

  // The synchronized reset reaches the gate enables after two synchronizer stages.
  localparam int  ACT_CYCLES = 4;

  // The watch starts when the core leaves reset, and at the latest 4 ring cycles and 4 core cycles
  // after core_rst_n rises, which is the specification's bound.
  localparam int  LEAVE_RING_CYCLES = 4;
  localparam int  LEAVE_CORE_CYCLES = 4;

  localparam int  PT_STAGES = 2;

  // CLOCKS
  logic core_clk = 1'bx;
  logic ring_clk = 1'bx;

  initial begin
    #2.0;
    core_clk = 1'b0;
    forever #0.5 core_clk = ~core_clk;
  end

  initial begin
    #3.7;
    forever begin
      ring_clk = 1'b1;
      #5.0;
      ring_clk = 1'b0;
      #5.0;
    end
  end

  // DUT
  logic         core_rst_n = 1'bx;
  logic         ring_rst_n = 1'bx;
  logic         cap_valid = 1'bx;
  logic [63:0]  cap_data = 'x;
  logic         cap_ready;
  logic         pt_in_valid = 1'bx;
  logic [511:0] pt_in_data = 'x;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic         done;
  logic         ring_in_valid = 1'bx;
  logic [47:0]  ring_in_data = 'x;
  logic         ring_out_valid;
  logic [47:0]  ring_out_data;
  logic [15:0]  scan_out;

  ppe dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .cap_valid      (cap_valid),
    .cap_data       (cap_data),
    .cap_ready      (cap_ready),
    .pt_in_valid    (pt_in_valid),
    .pt_in_data     (pt_in_data),
    .pt_out_valid   (pt_out_valid),
    .pt_out_data    (pt_out_data),
    .done           (done),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_in_id     (NODE),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .test_mode      (1'b0),
    .scan_in        (16'hxxxx),
    .scan_out       (scan_out)
  );

  // GATE ENABLES
  // The engine gates come first and the loader gate is number 0. The list is kept by hand, so a
  // gate added to the RTL must be added here too. Lanes 2 and 3 take engine slots 29 and 30, which
  // stay unwatched at 2 lanes.
  localparam int MAX_LANES = 4;
  localparam int ENGINE_GATES = 27 + MAX_LANES;
  localparam int PT_GROUPS = 16;
  localparam int GATES = ENGINE_GATES + 2 * PT_GROUPS;

  logic [GATES-1:0] enable;
  string            gate_name [GATES];
  bit               watched [GATES];
  int               lanes;
  int               engine_gates;

  assign enable[0]  = dut.u_loader_gate.en;
  assign enable[1]  = dut.u_capture_gate.en;
  assign enable[2]  = dut.g_lane[0].u_lane_gate.en;
  assign enable[3]  = dut.g_lane[1].u_lane_gate.en;
  assign enable[4]  = dut.u_corr0_gate.en;
  assign enable[5]  = dut.u_corr1_gate.en;
  assign enable[6]  = dut.u_accumulator_gate.en;
  assign enable[7]  = dut.u_sequencer.u_pipe_gate.en;
  assign enable[8]  = dut.u_cap_mem.u_address_gate.en;
  assign enable[9]  = dut.u_cap_mem.u_data_gate.en;
  assign enable[10] = dut.u_cap_mem.u_read_gate.en;
  assign enable[11] = dut.u_spec_mem.u_address_gate.en;
  assign enable[12] = dut.u_spec_mem.u_data_gate.en;
  assign enable[13] = dut.u_spec_mem.u_read_gate.en;
  assign enable[14] = dut.u_acc_mem.u_address_gate.en;
  assign enable[15] = dut.u_acc_mem.u_data_gate.en;
  assign enable[16] = dut.u_acc_mem.u_read_gate.en;
  assign enable[17] = dut.u_work0_mem.u_read_address_gate.en;
  assign enable[18] = dut.u_work0_mem.u_write_gate.en;
  assign enable[19] = dut.u_work0_mem.u_read_gate.en;
  assign enable[20] = dut.u_work1_mem.u_read_address_gate.en;
  assign enable[21] = dut.u_work1_mem.u_write_gate.en;
  assign enable[22] = dut.u_work1_mem.u_read_gate.en;
  assign enable[23] = dut.u_work2_mem.u_read_address_gate.en;
  assign enable[24] = dut.u_work2_mem.u_write_gate.en;
  assign enable[25] = dut.u_work2_mem.u_read_gate.en;
  assign enable[26] = dut.u_work3_mem.u_read_address_gate.en;
  assign enable[27] = dut.u_work3_mem.u_write_gate.en;
  assign enable[28] = dut.u_work3_mem.u_read_gate.en;

  for (genvar lane = 2; lane < MAX_LANES; lane++) begin : g_lane_enable
    assign enable[27 + lane] = dut.u_gate_idle_lanes.enable[lane];
  end

  initial begin
    lanes = dut.u_gate_idle_lanes.LANES;
    engine_gates = 27 + lanes;
    foreach (watched[gate]) watched[gate] = 1'b1;

    gate_name[0]  = "u_loader_gate";
    gate_name[1]  = "u_capture_gate";
    gate_name[2]  = "g_lane[0].u_lane_gate";
    gate_name[3]  = "g_lane[1].u_lane_gate";
    gate_name[4]  = "u_corr0_gate";
    gate_name[5]  = "u_corr1_gate";
    gate_name[6]  = "u_accumulator_gate";
    gate_name[7]  = "u_sequencer.u_pipe_gate";
    gate_name[8]  = "u_cap_mem.u_address_gate";
    gate_name[9]  = "u_cap_mem.u_data_gate";
    gate_name[10] = "u_cap_mem.u_read_gate";
    gate_name[11] = "u_spec_mem.u_address_gate";
    gate_name[12] = "u_spec_mem.u_data_gate";
    gate_name[13] = "u_spec_mem.u_read_gate";
    gate_name[14] = "u_acc_mem.u_address_gate";
    gate_name[15] = "u_acc_mem.u_data_gate";
    gate_name[16] = "u_acc_mem.u_read_gate";
    for (int memory = 0; memory < 4; memory++) begin
      gate_name[17 + 3*memory] = $sformatf("u_work%0d_mem.u_read_address_gate", memory);
      gate_name[18 + 3*memory] = $sformatf("u_work%0d_mem.u_write_gate", memory);
      gate_name[19 + 3*memory] = $sformatf("u_work%0d_mem.u_read_gate", memory);
    end
    for (int lane = 2; lane < MAX_LANES; lane++) begin
      gate_name[27 + lane] = $sformatf("g_lane[%0d].u_lane_gate", lane);
      watched[27 + lane] = lane < lanes;
    end
    for (int group = 0; group < PT_GROUPS; group++) begin
      gate_name[ENGINE_GATES + 2*group]     = $sformatf("u_passthru.g_group[%0d].u_stage1_gate", group);
      gate_name[ENGINE_GATES + 2*group + 1] = $sformatf("u_passthru.g_group[%0d].u_stage2_gate", group);
    end
  end

  for (genvar group = 0; group < PT_GROUPS; group++) begin : g_passthru
    assign enable[ENGINE_GATES + 2*group]     = dut.u_passthru.g_group[group].u_stage1_gate.en;
    assign enable[ENGINE_GATES + 2*group + 1] = dut.u_passthru.g_group[group].u_stage2_gate.en;
  end

  // MONITORS
  // Every engine gate must open while the core reset is applied, which shows that its probe is live,
  // and stay closed on every core edge once the core has left reset. The pass-through gates follow
  // pt_in_valid, which is held low.
  int     errors = 0;
  string  phase = "quiet";
  bit     reset_watch = 1'b0;
  bit     core_watch = 1'b0;
  bit     pt_watch = 1'b0;
  int     core_edges = 0;
  int     pt_edges = 0;
  int     open_edges [GATES];
  realtime first_open [GATES];
  bit     opened_in_reset [ENGINE_GATES];
  realtime core_release = 0.0;

  always @(negedge dut.core_rst) core_release = $realtime;

  function automatic void gate_open(input int gate);
    if (open_edges[gate] == 0) begin
      first_open[gate] = $realtime;
      $display("FAIL gate-idle: %s enable is %b at %0.1f ns in the %s case", gate_name[gate], enable[gate],
               $realtime, phase);
    end
    open_edges[gate]++;
  endfunction

  always @(negedge core_clk) begin
    if (reset_watch)
      for (int gate = 0; gate < ENGINE_GATES; gate++)
        if (watched[gate] && enable[gate] === 1'b1) opened_in_reset[gate] = 1'b1;
    if (core_watch) begin
      core_edges++;
      for (int gate = 0; gate < ENGINE_GATES; gate++)
        if (watched[gate] && enable[gate] !== 1'b0) gate_open(gate);
    end
    if (pt_watch) begin
      pt_edges++;
      for (int gate = ENGINE_GATES; gate < GATES; gate++)
        if (enable[gate] !== 1'b0) gate_open(gate);
    end
  end

  // RING ACCESS
  task automatic ring_write(input logic [7:0] address, input logic [31:0] value);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {OP_WRITE, NODE, address, value};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    repeat (2) @(negedge ring_clk);
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit answered);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {OP_READ, NODE, address, 32'hxxxx_xxxx};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = 'x;
    answered = 1'b0;
    value = 'x;
    repeat (4) begin
      @(negedge ring_clk);
      if (ring_out_valid === 1'b1 && ring_out_data[47:32] === {OP_RESPONSE, NODE, address}) begin
        answered = 1'b1;
        value = ring_out_data[31:0];
        break;
      end
    end
  endtask

  task automatic expect_read(input string name, input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    bit answered;
    ring_read(address, value, answered);
    if (!answered) begin
      errors++;
      $display("FAIL gate-idle: %s read not answered", name);
    end else if (value !== expected) begin
      errors++;
      $display("FAIL gate-idle: %s reads %h, expected %h", name, value, expected);
    end
  endtask

  // SEQUENCE
  initial begin
    int quiet_edges;
    int failed_gates;

    #(RESET_LOW_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;
    cap_valid = 1'b0;
    pt_in_valid = 1'b0;
    ring_in_valid = 1'b0;

    fork
      begin
        repeat (ACT_CYCLES) @(posedge core_clk);
        reset_watch = 1'b1;
      end
      begin
        repeat (PT_STAGES) @(posedge core_clk);
        pt_watch = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        core_rst_n = 1'b1;
        reset_watch = 1'b0;
        fork
          wait (dut.core_rst === 1'b0);
          begin
            repeat (LEAVE_RING_CYCLES) @(posedge ring_clk);
            repeat (LEAVE_CORE_CYCLES) @(posedge core_clk);
          end
        join_any
        disable fork;
        if (dut.core_rst !== 1'b0) begin
          errors++;
          $display("FAIL gate-idle: core reset is %b at %0.1f ns, past its release bound", dut.core_rst, $realtime);
        end
        core_watch = 1'b1;
        $display("gate-idle: core out of reset at %0.1f ns, engine gates watched from %0.1f ns", core_release,
                 $realtime);
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join

    // Quiet case with the ring silent
    repeat (QUIET_CYCLES) @(negedge core_clk);
    quiet_edges = core_edges;

    // Configuration, status and an idle ABORT, but no START
    phase = "ring";
    ring_write(REG_NUM_STEPS, 32'd4);
    ring_write(REG_NUM_BLOCKS, 32'd2);
    ring_write(REG_GUARD, 32'd3);
    ring_write(REG_PHASE_START, 32'h12_3456);
    ring_write(REG_PHASE_STEP, 32'h00_0100);
    ring_write(REG_STEP_GAP, 32'd10);
    ring_write(REG_STATUS, 32'h8);
    ring_write(REG_CONTROL, 32'h2);
    expect_read("ID", REG_ID, {24'h505045, 8'(lanes)});
    expect_read("NUM_STEPS", REG_NUM_STEPS, 32'd4);
    expect_read("STEP_GAP", REG_STEP_GAP, 32'd10);
    repeat (SETTLE_RING_CYCLES) @(negedge ring_clk);
    expect_read("STATUS", REG_STATUS, 32'h10);

    // SUMMARY
    failed_gates = 0;
    for (int gate = 0; gate < GATES; gate++)
      if (open_edges[gate] != 0) begin
        failed_gates++;
        $display("FAIL gate-idle: %s open on %0d of %0d watched core edges, first at %0.1f ns", gate_name[gate],
                 open_edges[gate], gate < ENGINE_GATES ? core_edges : pt_edges, first_open[gate]);
      end
    for (int gate = 0; gate < ENGINE_GATES; gate++)
      if (watched[gate] && !opened_in_reset[gate]) begin
        errors++;
        $display("FAIL gate-idle: %s never opened during the core reset", gate_name[gate]);
      end
    errors += failed_gates;

    if (open_edges[0] == 0 && opened_in_reset[0])
      $display("PASS gate-idle: loader gate closed on %0d core edges after reset (%0d quiet, %0d with ring traffic)",
               core_edges, quiet_edges, core_edges - quiet_edges);
    if (errors == 0) begin
      $display("PASS gate-idle: %0d engine gates closed on %0d core edges after reset", engine_gates, core_edges);
      $display("PASS gate-idle: %0d pass-through gates closed on %0d core edges with pt_in_valid low", 2 * PT_GROUPS,
               pt_edges);
    end else
      $error("FAIL gate-idle: %0d failures, %0d of %0d gates open while idle", errors, failed_gates,
             engine_gates + 2 * PT_GROUPS);
    $finish;
  end

endmodule
