`timescale 1ns/1ps
// Four-state check that the control outputs are known once both resets have acted.
module xcheck_tb;

  localparam real CLK_NS = 1.111;
  localparam real APB_NS = 10.0;
  localparam int  CORE_RESET_CYCLES = 16;
  localparam int  APB_RESET_CYCLES  = 4;
  localparam int  RUN_CYCLES        = 3000;

  logic        clk = 1'b0;
  logic        apb_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        apb_rst_n = 1'b0;
  logic        desc_valid = 1'b0;
  logic        desc_ready;
  logic [63:0] desc_data = '0;
  logic [19:0] queue_depth = '0;
  logic        grant_valid;
  logic        grant_ready = 1'b1;
  logic [63:0] grant_data;
  logic        apb_sel = 1'b0;
  logic        apb_enable = 1'b0;
  logic        apb_write = 1'b0;
  logic [11:0] apb_addr = '0;
  logic [31:0] apb_wdata = '0;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_enable = 1'b0;
  logic        test_mode = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  credit_pacer dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .desc_valid  (desc_valid),
    .desc_ready  (desc_ready),
    .desc_data   (desc_data),
    .queue_depth (queue_depth),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_data  (grant_data),
    .apb_clk     (apb_clk),
    .apb_rst_n   (apb_rst_n),
    .apb_sel     (apb_sel),
    .apb_enable  (apb_enable),
    .apb_write   (apb_write),
    .apb_addr    (apb_addr),
    .apb_wdata   (apb_wdata),
    .apb_rdata   (apb_rdata),
    .apb_ready   (apb_ready),
    .apb_slverr  (apb_slverr),
    .scan_enable (scan_enable),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #(CLK_NS / 2.0) clk = !clk;

  initial begin
    #0.3;
    forever #(APB_NS / 2.0) apb_clk = !apb_clk;
  end

  // RESETS AT THEIR MINIMUM LENGTH
  bit core_checked = 1'b0;
  bit apb_checked = 1'b0;

  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge clk);
    #0.2;
    rst_n = 1'b1;
  end

  initial begin
    repeat (APB_RESET_CYCLES) @(posedge apb_clk);
    #1.0;
    apb_rst_n = 1'b1;
  end

  // The synchronized reset reaches the flops two edges after the pin, and they clear at the third.
  initial begin
    repeat (3) @(posedge clk);
    #0.1;
    core_checked = 1'b1;
  end

  initial begin
    repeat (3) @(posedge apb_clk);
    #0.1;
    apb_checked = 1'b1;
  end

  // CHECKS
  // Icarus 13 gives $isunknown of a concatenation as 1, so the XOR reduction is used instead.
  int errors = 0;

  always @(negedge clk) begin
    if (core_checked && (^{desc_ready, grant_valid}) === 1'bx) begin
      errors++;
      if (errors < 10)
        $display("%0t: desc_ready %b grant_valid %b", $realtime, desc_ready, grant_valid);
    end
  end

  always @(negedge apb_clk) begin
    if (apb_checked && (^{apb_ready, apb_slverr}) === 1'bx) begin
      errors++;
      if (errors < 10)
        $display("%0t: apb_ready %b apb_slverr %b", $realtime, apb_ready, apb_slverr);
    end
  end

  // ACTIVITY
  int descriptors = 0;
  int grants = 0;
  int transfers = 0;

  always @(posedge clk) begin
    if (desc_valid === 1'b1 && desc_ready === 1'b1)
      descriptors++;
    if (grant_valid === 1'b1 && grant_ready === 1'b1)
      grants++;
  end

  always @(posedge apb_clk) begin
    if (apb_sel === 1'b1 && apb_enable === 1'b1 && apb_ready === 1'b1)
      transfers++;
  end

  // APB TRAFFIC
  task automatic apb_access(input bit write, input logic [11:0] addr, input logic [31:0] wdata);
    int waited;
    @(posedge apb_clk);
    #1.0;
    apb_sel    = 1'b1;
    apb_enable = 1'b0;
    apb_write  = write;
    apb_addr   = addr;
    apb_wdata  = wdata;
    @(posedge apb_clk);
    #1.0;
    apb_enable = 1'b1;
    waited = 0;
    while (apb_ready !== 1'b1 && waited < 200) begin
      @(posedge apb_clk);
      #1.0;
      waited++;
    end
    if (waited >= 200) begin
      errors++;
      $display("%0t: APB access to 0x%03h not answered", $realtime, addr);
    end
    @(posedge apb_clk);
    #1.0;
    apb_sel    = 1'b0;
    apb_enable = 1'b0;
  endtask

  initial begin
    #100.0;
    apb_access(1'b1, 12'h008, 32'd256);
    apb_access(1'b0, 12'h000, '0);
    apb_access(1'b0, 12'h040, '0);
    apb_access(1'b1, 12'h080, 32'h0002_0005);
    apb_access(1'b1, 12'h084, 32'h1);
    apb_access(1'b0, 12'h088, '0);
    apb_access(1'b1, 12'h000, 32'h1);
  end

  // DESCRIPTORS AND GRANTS
  initial begin
    wait (dut.init_done === 1'b1);
    repeat (20) @(posedge clk);
    for (int i = 0; i < 40; i++) begin
      @(posedge clk);
      #0.1;
      desc_valid = 1'b1;
      desc_data  = {32'(300 + i * 100), 22'(1000), 10'(i * 7)};
      @(posedge clk);
      while (desc_ready !== 1'b1)
        @(posedge clk);
      #0.1;
      desc_valid = 1'b0;
    end
  end

  initial begin
    repeat (RUN_CYCLES) @(posedge clk);
    if (dut.init_done !== 1'b1) begin
      errors++;
      $display("initialization sweep did not end");
    end
    $display("%0d descriptors, %0d grants, %0d APB transfers", descriptors, grants, transfers);
    if (errors == 0)
      $display("XCHECK PASS");
    else
      $display("XCHECK FAIL %0d", errors);
    $finish;
  end

endmodule
