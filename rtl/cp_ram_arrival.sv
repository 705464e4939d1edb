// Wrapper of one arrival-state SRAM macro.
module cp_ram_arrival (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic gated_clk;

  // Clocked only in access cycles, as the grant-state macros are
  cp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram7_256x32 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
