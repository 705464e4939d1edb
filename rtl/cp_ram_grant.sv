// Wrapper of one grant-state SRAM macro.
module cp_ram_grant (
  input  logic        clk,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  output logic [63:0] read_data
);

  logic gated_clk;

  // The macro draws its clock-pin energy on every edge it sees, so it is clocked only in access
  // cycles. The netlist step moves the gate's test pin from this tie to scan_enable.
  cp_clock_gate u_clock_gate (
    .clk         (clk),
    .enable      (enable),
    .scan_enable (1'b0),
    .gated_clk   (gated_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (gated_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

endmodule
