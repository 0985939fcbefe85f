// Holds the pipeline latencies of the arithmetic units, in clock cycles.
package ppe_pkg;

  // Every caller reads only the constants of its own units.
  /* verilator lint_off UNUSEDPARAM */

  localparam int PHASE_LATENCY = 3;
  localparam int SINE_LATENCY  = 2;
  localparam int ROT_LATENCY   = 3;
  localparam int TWID_LATENCY  = 1;
  localparam int BFLY_LATENCY  = 4;
  localparam int CORR_LATENCY  = 10;  // valid sample in to running sum

  /* verilator lint_on UNUSEDPARAM */

endpackage
