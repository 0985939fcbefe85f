// Shifts a pattern through the scan chains and records what the scan outputs show.
module scan_shift_sim;

  logic        clock = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic [15:0] pattern [0:65535];
  int          cycles;
  int          observed;
  string       pattern_file;
  string       observed_file;

  // SHIFT MODE
  ppe dut (
    .core_clk   (clock),
    .ring_clk   (clock),
    .core_rst_n (1'b1),
    .ring_rst_n (1'b1),
    .scan_en    (1'b1),
    .test_mode  (1'b1),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  always #5 clock = ~clock;

  // The scan outputs are read and the inputs changed in the low phase, 3 ns before each rising edge.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || !$value$plusargs("pattern=%s", pattern_file)
        || !$value$plusargs("observed=%s", observed_file))
      $fatal(1, "+cycles, +pattern and +observed are needed");
    $readmemh(pattern_file, pattern, 0, cycles - 1);
    observed = $fopen(observed_file, "w");
    #2;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      $fdisplay(observed, "%h", scan_out);
      scan_in = pattern[cycle];
      #10;
    end
    $fclose(observed);
    $finish;
  end

endmodule
