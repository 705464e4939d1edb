// Wrapper of the two-port wheel register file.
module cp_ram_wheel (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  logic read_clk;
  logic write_clk;

  // Each port is clocked only in its own access cycles. The netlist step moves the gates' test
  // pins from these ties to scan_enable.
  cp_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_enable),
    .scan_enable (1'b0),
    .gated_clk   (read_clk)
  );

  cp_clock_gate u_write_gate (
    .clk         (clk),
    .enable      (write_enable),
    .scan_enable (1'b0),
    .gated_clk   (write_clk)
  );

  fakeregfile_128x64 u_macro (
    .wclk      (write_clk),
    .rclk      (read_clk),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .waddr_in  (write_address),
    .raddr_in  (read_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask),
    .rdata_out (read_data)
  );

endmodule
