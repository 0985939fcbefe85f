`timescale 1ns / 1ps

module ppe_power_tb;

  import "DPI-C" function void activity_start();
  import "DPI-C" function void activity_stop();

  ppe_tb bench ();

  // ACTIVITY WINDOW
  // +run=N records the Nth run of the test, from the first rise of cap_ready to done. +from_ns and +to_ns
  // give a fixed window instead.
  int  run = 0;
  real from_ns = 0.0;
  real to_ns = 0.0;

  initial begin
    void'($value$plusargs("run=%d", run));
    void'($value$plusargs("from_ns=%f", from_ns));
    void'($value$plusargs("to_ns=%f", to_ns));
    if (run > 0) begin
      repeat (run - 1) @(posedge bench.done);
      @(posedge bench.cap_ready);
      activity_start();
      $display("POWER window from %0.1f ns", $realtime);
      @(posedge bench.done);
    end else begin
      #(from_ns);
      activity_start();
      $display("POWER window from %0.1f ns", $realtime);
      #(to_ns - from_ns);
    end
    activity_stop();
    $display("POWER window to %0.1f ns", $realtime);
  end

endmodule
