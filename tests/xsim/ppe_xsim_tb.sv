`timescale 1ns / 1ps

module ppe_xsim_tb;

  localparam logic [5:0]  NODE = 6'd37;
  localparam logic [1:0]  OP_READ = 2'b10;
  localparam logic [1:0]  OP_RESPONSE = 2'b11;
  localparam logic [7:0]  REG_ID = 8'h00;
  localparam logic [7:0]  REG_STATUS = 8'h02;

  localparam real RESET_LOW_NS = 10.0;
  localparam int  RING_RESET_CYCLES = 12;
  localparam int  CORE_RESET_CYCLES = 80;
  localparam int  PT_SOURCE_CYCLES = 25;
  localparam int  RING_RUN_CYCLES = 300;

  // A reset acts on the outputs through its two synchronizer stages and one output register.
  localparam int  ACT_CYCLES = 4;

  // The pass-through has no reset, so its valid follows the neighbor's source after two edges.
  localparam int  PT_STAGES = 2;

  // CLOCKS
  // Both clocks start unknown and the ring clock is offset so that no edges meet.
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

  // MONITORS
  // Each output is watched from the time its reset has acted, through the reset and after it.
  int  errors = 0;
  int  unknown_count [string];
  bit  core_watch = 1'b0;
  bit  pt_watch = 1'b0;
  bit  ring_watch = 1'b0;
  int  core_cycles = 0;
  int  ring_cycles = 0;

  function automatic void unknown(input string name, input logic [511:0] value, input int width);
    int bits = 0;
    for (int i = 0; i < width; i++) bits += $isunknown(value[i]);
    if (!unknown_count.exists(name)) unknown_count[name] = 0;
    unknown_count[name]++;
    errors++;
    if (unknown_count[name] <= 3)
      $display("FAIL xsim: %s has %0d unknown of %0d bits at %0.1f ns", name, bits, width, $realtime);
  endfunction

  always @(negedge core_clk) begin
    if (core_watch) begin
      core_cycles++;
      if ($isunknown(cap_ready)) unknown("cap_ready", cap_ready, 1);
      if ($isunknown(done)) unknown("done", done, 1);
    end
    if (pt_watch) begin
      if ($isunknown(pt_out_valid)) unknown("pt_out_valid", pt_out_valid, 1);
      else if (pt_out_valid && $isunknown(pt_out_data)) unknown("pt_out_data", pt_out_data, 512);
    end
  end

  always @(negedge ring_clk) begin
    if (ring_watch) begin
      ring_cycles++;
      if ($isunknown(ring_out_valid)) unknown("ring_out_valid", ring_out_valid, 1);
      else if (ring_out_valid && $isunknown(ring_out_data)) unknown("ring_out_data", ring_out_data, 48);
    end
  end

  // RING READ
  task automatic ring_read(input logic [7:0] address, output logic [31:0] value, output bit answered);
    logic [47:0] response;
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

  // SEQUENCE
  initial begin
    logic [31:0] status;
    logic [31:0] id;
    bit answered;
    bit status_ok;

    // All pins low after an unknown start
    #(RESET_LOW_NS);
    core_rst_n = 1'b0;
    ring_rst_n = 1'b0;

    fork
      begin
        repeat (ACT_CYCLES) @(posedge core_clk);
        core_watch = 1'b1;
      end
      begin
        repeat (ACT_CYCLES) @(posedge ring_clk);
        ring_watch = 1'b1;
      end
      begin
        repeat (PT_SOURCE_CYCLES) @(negedge core_clk);
        pt_in_valid = 1'b0;
        repeat (PT_STAGES) @(posedge core_clk);
        pt_watch = 1'b1;
      end
      begin
        repeat (CORE_RESET_CYCLES) @(negedge core_clk);
        cap_valid = 1'b0;
        core_rst_n = 1'b1;
      end
      begin
        repeat (RING_RESET_CYCLES) @(negedge ring_clk);
        ring_in_valid = 1'b0;
        ring_rst_n = 1'b1;
      end
    join

    // Words on the pass-through once its source is out of reset
    repeat (8) begin
      @(negedge core_clk);
      pt_in_valid = 1'b1;
      pt_in_data = {16{$urandom}};
    end
    @(negedge core_clk);
    pt_in_valid = 1'b0;
    pt_in_data = 'x;

    // Reads after the ring's recovery and after the core's reset handshake
    repeat (3) @(negedge ring_clk);
    ring_read(REG_STATUS, status, answered);
    if (!answered) begin
      errors++;
      $display("FAIL xsim: first STATUS read not answered");
    end else
      $display("xsim: STATUS %h right after the ring reset", status);
    repeat (20) @(negedge ring_clk);
    ring_read(REG_STATUS, status, answered);
    status_ok = answered && !$isunknown(status);
    if (!answered) begin
      errors++;
      $display("FAIL xsim: STATUS read not answered");
    end else if ($isunknown(status)) begin
      errors++;
      $display("FAIL xsim: STATUS reads %b", status);
    end
    ring_read(REG_ID, id, answered);
    if (!answered || $isunknown(id)) begin
      errors++;
      $display("FAIL xsim: ID reads %b", id);
    end

    while (ring_cycles < RING_RUN_CYCLES) @(negedge ring_clk);

    // SUMMARY
    foreach (unknown_count[name])
      $display("FAIL xsim: %s unknown on %0d sampled edges", name, unknown_count[name]);
    if (status_ok)
      $display("%s xsim: STATUS %h after reset", status == 32'h10 ? "PASS" : "FAIL", status);
    if (status_ok && status != 32'h10) errors++;
    if (errors == 0)
      $display("PASS xsim: control outputs known over %0d core and %0d ring cycles from reset", core_cycles,
               ring_cycles);
    else
      $error("FAIL xsim: %0d unknown or missing values", errors);
    $finish;
  end

endmodule
