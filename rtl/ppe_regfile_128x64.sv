// Wrapper of a WORK register file with registered inputs and output.
module ppe_regfile_128x64 (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data
);

  logic        read_enable_q;
  logic        read_pending_q;
  logic        write_enable_q;
  logic [6:0]  read_address_q;
  logic [6:0]  write_address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;
  logic        read_address_clock;
  logic        write_clock;
  logic        read_clock;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      read_enable_q <= 1'b0;
      read_pending_q <= 1'b0;
      write_enable_q <= 1'b0;
    end else begin
      read_enable_q <= read_enable;
      read_pending_q <= read_enable_q;
      write_enable_q <= write_enable;
    end
  end

  // INPUT REGISTERS
  ppe_clock_gate u_read_address_gate (
    .clk     (clk),
    .en      (read_enable | rst),
    .test_en (scan_en),
    .gclk    (read_address_clock)
  );

  always_ff @(posedge read_address_clock)
    read_address_q <= read_address;

  ppe_clock_gate u_write_gate (
    .clk     (clk),
    .en      (write_enable | rst),
    .test_en (scan_en),
    .gclk    (write_clock)
  );

  always_ff @(posedge write_clock) begin
    write_address_q <= write_address;
    write_data_q <= write_data;
  end

  // MACRO
  fakeregfile_128x64 u_macro (
    .rclk      (clk),
    .ren_in    (read_enable_q),
    .raddr_in  (read_address_q),
    .rdata_out (macro_data),
    .wclk      (clk),
    .wen_in    (write_enable_q),
    .waddr_in  (write_address_q),
    .wdata_in  (write_data_q),
    .wmask_in  ({64{1'b1}})
  );

  // OUTPUT REGISTER
  ppe_clock_gate u_read_gate (
    .clk     (clk),
    .en      (read_pending_q | rst),
    .test_en (scan_en),
    .gclk    (read_clock)
  );

  always_ff @(posedge read_clock)
    read_data <= macro_data;

endmodule
