// Shift test of every scan chain of the gate-level netlist.
`timescale 1ns / 1ps

module scan_tb;

  localparam int CHAINS = 8;
  localparam int APB_CHAIN = 7;
  localparam int EXTRA = 256;             // edges checked past each chain length

  logic clk = 1'b0;
  logic apb_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  int length [CHAINS];
  int inverters [CHAINS];
  int seed = 1;
  bit ready = 1'b0;
  int passed = 0;
  int failed = 0;
  int done = 0;

  // SHIFT CLOCKS
  // Both shift at 100 MHz. They start low, so the first change is a rising
  // edge, and apb_clk is offset because the two clocks are asynchronous.
  initial begin
    #20;
    forever #5 clk = ~clk;
  end

  initial begin
    #22.5;
    forever #5 apb_clk = ~apb_clk;
  end

  credit_pacer dut (
    .clk         (clk),
    .rst_n       (1'b1),
    .desc_valid  (1'b0),
    .desc_ready  (),
    .desc_data   (64'd0),
    .queue_depth (20'd0),
    .grant_valid (),
    .grant_ready (1'b0),
    .grant_data  (),
    .apb_clk     (apb_clk),
    .apb_rst_n   (1'b1),
    .apb_sel     (1'b0),
    .apb_enable  (1'b0),
    .apb_write   (1'b0),
    .apb_addr    (12'd0),
    .apb_wdata   (32'd0),
    .apb_rdata   (),
    .apb_ready   (),
    .apb_slverr  (),
    .scan_enable (1'b1),
    .test_mode   (1'b1),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // CHAIN LENGTHS
  initial begin
    int flops;
    int inverted;
    void'($value$plusargs("seed=%d", seed));
    for (int chain = 0; chain < CHAINS; chain++) begin
      flops = 0;
      inverted = -1;
      void'($value$plusargs($sformatf("length%0d=%%d", chain), flops));
      void'($value$plusargs($sformatf("inverters%0d=%%d", chain), inverted));
      if (flops < 1 || inverted < 0) begin
        $display("SCAN FAIL: no length for chain %0d", chain);
        $finish;
      end
      length[chain] = flops;
      inverters[chain] = inverted;
    end
    ready = 1'b1;
  end

  // SHIFT
  // Bit k goes in before rising edge k + 1 and is read at scan_out after
  // edge k + length, inverted once for every flop and inverter on the way.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : g_chain
    wire shift_clk = (chain == APB_CHAIN) ? apb_clk : clk;

    initial begin : shift
      bit sent [];
      bit flip;
      int edges;
      int stream;
      int errors;
      int first_error;
      bit known_early;

      wait (ready);
      edges = length[chain] + EXTRA;
      sent = new[edges];
      stream = seed * 8 + chain;
      for (int k = 0; k < edges; k++)
        sent[k] = 1'($random(stream));
      flip = 1'((length[chain] + inverters[chain]) % 2);
      errors = 0;
      first_error = -1;
      known_early = 1'b0;

      scan_in[chain] = sent[0];
      for (int k = 1; k <= edges; k++) begin
        @(negedge shift_clk);
        if (k >= length[chain]) begin
          if (scan_out[chain] !== (sent[k - length[chain]] ^ flip)) begin
            errors++;
            if (first_error < 0)
              first_error = k;
          end
        end else if (k == length[chain] - 1) begin
          // One edge early the last flop has not been loaded yet.
          known_early = !$isunknown(scan_out[chain]);
        end
        if (k < edges)
          scan_in[chain] = sent[k];
      end

      if (known_early) begin
        $display("FAIL  chain %0d: %0d flops, output known one edge early", chain, length[chain]);
        failed++;
      end else if (errors) begin
        $display("FAIL  chain %0d: %0d flops, %0d of %0d bits wrong, first after edge %0d",
                 chain, length[chain], errors, EXTRA + 1, first_error);
        failed++;
      end else begin
        $display("ok    chain %0d: %0d flops, %0d bits out after exactly %0d edges, inverted %0d",
                 chain, length[chain], EXTRA + 1, length[chain], flip);
        passed++;
      end
      done++;
    end
  end

  initial begin
    wait (done == CHAINS);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed)
      $display("SCAN FAIL");
    else
      $display("SCAN PASS");
    $finish;
  end

endmodule
