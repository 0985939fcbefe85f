// Wrapper of the CAP memory with registered inputs and output.
module ppe_sram_cap (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic        enable_q;
  logic        write_q;
  logic        read_pending_q;
  logic [7:0]  address_q;
  logic [63:0] write_data_q;
  logic [63:0] macro_data;
  logic        address_clock;
  logic        data_clock;
  logic        read_clock;

  // CONTROL
  always_ff @(posedge clk) begin
    if (rst) begin
      enable_q <= 1'b0;
      write_q <= 1'b0;
      read_pending_q <= 1'b0;
    end else begin
      enable_q <= enable;
      write_q <= enable & write;
      read_pending_q <= enable_q & ~write_q;
    end
  end

  // INPUT REGISTERS
  ppe_clock_gate u_address_gate (
    .clk     (clk),
    .en      (enable | rst),
    .test_en (scan_en),
    .gclk    (address_clock)
  );

  always_ff @(posedge address_clock)
    address_q <= address;

  ppe_clock_gate u_data_gate (
    .clk     (clk),
    .en      ((enable & write) | rst),
    .test_en (scan_en),
    .gclk    (data_clock)
  );

  always_ff @(posedge data_clock)
    write_data_q <= write_data;

  // MACRO
  fakeram_256x64 u_macro (
    .clk     (clk),
    .ce_in   (enable_q),
    .we_in   (write_q),
    .addr_in (address_q),
    .wd_in   (write_data_q),
    .rd_out  (macro_data)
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
