// Two register stages of the neighbor's bus.
module ppe_passthru (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         in_valid,
  input  logic [511:0] in_data,
  output logic         out_valid,
  output logic [511:0] out_data
);

  localparam int GROUP = 32;
  localparam int GROUPS = 512 / GROUP;

  logic         stage1_valid;
  logic         stage1_enable;
  logic         stage2_enable;

  // VALID FLAGS
  // The stages have no reset of their own, because the neighbor's source can
  // leave its reset at any edge. Its first valid word then passes like any
  // other, and two edges with the source idle define both flags.
  always_ff @(posedge clk) begin
    stage1_valid <= in_valid;
    out_valid <= stage1_valid;
  end

  // DATA STAGES
  assign stage1_enable = in_valid;
  assign stage2_enable = stage1_valid;

  for (genvar group = 0; group < GROUPS; group++) begin : g_group
    logic             stage1_clock;
    logic             stage2_clock;
    logic [GROUP-1:0] stage1_data;
    logic [GROUP-1:0] stage2_data;

    ppe_clock_gate u_stage1_gate (
      .clk     (clk),
      .en      (stage1_enable),
      .test_en (scan_en),
      .gclk    (stage1_clock)
    );

    ppe_clock_gate u_stage2_gate (
      .clk     (clk),
      .en      (stage2_enable),
      .test_en (scan_en),
      .gclk    (stage2_clock)
    );

    always_ff @(posedge stage1_clock)
      stage1_data <= in_data[group*GROUP +: GROUP];

    always_ff @(posedge stage2_clock)
      stage2_data <= stage1_data;

    assign out_data[group*GROUP +: GROUP] = stage2_data;
  end

endmodule
