// Two credit_pacer copies on one clk and one apb_clk, one copy per NIC port.
module credit_pacer_pair (
  input clk,
  input apb_clk,

  input  a_desc_valid,
  input  [63:0] a_desc_data,
  output a_desc_ready,
  input  [19:0] a_queue_depth,
  output a_grant_valid,
  output [63:0] a_grant_data,
  input  a_grant_ready,
  input  a_rst_n,
  input  a_apb_rst_n,
  input  a_apb_sel,
  input  a_apb_enable,
  input  a_apb_write,
  input  [11:0] a_apb_addr,
  input  [31:0] a_apb_wdata,
  output [31:0] a_apb_rdata,
  output a_apb_ready,
  output a_apb_slverr,
  input  a_test_mode,
  input  a_scan_enable,
  input  [7:0] a_scan_in,
  output [7:0] a_scan_out,

  input  b_desc_valid,
  input  [63:0] b_desc_data,
  output b_desc_ready,
  input  [19:0] b_queue_depth,
  output b_grant_valid,
  output [63:0] b_grant_data,
  input  b_grant_ready,
  input  b_rst_n,
  input  b_apb_rst_n,
  input  b_apb_sel,
  input  b_apb_enable,
  input  b_apb_write,
  input  [11:0] b_apb_addr,
  input  [31:0] b_apb_wdata,
  output [31:0] b_apb_rdata,
  output b_apb_ready,
  output b_apb_slverr,
  input  b_test_mode,
  input  b_scan_enable,
  input  [7:0] b_scan_in,
  output [7:0] b_scan_out
);

  credit_pacer pacer_a (
    .clk(clk), .apb_clk(apb_clk), .desc_valid(a_desc_valid), .desc_data(a_desc_data),
    .desc_ready(a_desc_ready), .queue_depth(a_queue_depth), .grant_valid(a_grant_valid),
    .grant_data(a_grant_data), .grant_ready(a_grant_ready), .rst_n(a_rst_n),
    .apb_rst_n(a_apb_rst_n), .apb_sel(a_apb_sel), .apb_enable(a_apb_enable),
    .apb_write(a_apb_write), .apb_addr(a_apb_addr), .apb_wdata(a_apb_wdata),
    .apb_rdata(a_apb_rdata), .apb_ready(a_apb_ready), .apb_slverr(a_apb_slverr),
    .test_mode(a_test_mode), .scan_enable(a_scan_enable), .scan_in(a_scan_in),
    .scan_out(a_scan_out)
  );

  credit_pacer pacer_b (
    .clk(clk), .apb_clk(apb_clk), .desc_valid(b_desc_valid), .desc_data(b_desc_data),
    .desc_ready(b_desc_ready), .queue_depth(b_queue_depth), .grant_valid(b_grant_valid),
    .grant_data(b_grant_data), .grant_ready(b_grant_ready), .rst_n(b_rst_n),
    .apb_rst_n(b_apb_rst_n), .apb_sel(b_apb_sel), .apb_enable(b_apb_enable),
    .apb_write(b_apb_write), .apb_addr(b_apb_addr), .apb_wdata(b_apb_wdata),
    .apb_rdata(b_apb_rdata), .apb_ready(b_apb_ready), .apb_slverr(b_apb_slverr),
    .test_mode(b_test_mode), .scan_enable(b_scan_enable), .scan_in(b_scan_in),
    .scan_out(b_scan_out)
  );
endmodule
