// Unit bench of cp_regs for STATUS.SKIP_SEEN, driven through the core side of the crossing.
module regs_skip_tb;

  localparam logic [11:0] STATUS    = 12'h040;
  localparam logic [31:0] SKIP_SEEN = 32'h8;

  // Falling edges from req rising to the cycle in which register_write is high: two synchronizer
  // flops, then the capture flop that raises taken.
  localparam int WRITE_CYCLE = 3;

  localparam int NO_SKIP   = -1;
  localparam int SKIP_SAME = 0;
  localparam int SKIP_NEXT = 1;

  logic        clk = 1'b0;
  logic        rst = 1'b1;
  logic        skip_event = 1'b0;
  logic        req = 1'b0;
  logic [11:0] held_addr = '0;
  logic        held_write = 1'b0;
  logic [31:0] held_wdata = '0;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;
  logic        init_done;

  int errors = 0;
  int cases = 0;

  cp_regs dut (
    .clk               (clk),
    .rst               (rst),
    .init_active       (),
    .init_word         (),
    .init_done         (init_done),
    .sched_run         (),
    .share_enable      (),
    .slot64            (),
    .epoch_len         (),
    .cap_base          (),
    .depth_target      (),
    .depth_gain        (),
    .incast_free       (),
    .incast_gain       (),
    .default_weight    (),
    .default_interval  (),
    .recompute_busy    (1'b0),
    .pick_busy         (1'b0),
    .incast            (11'd0),
    .capacity          (18'd0),
    .level             (18'd0),
    .recompute_cycles  (16'd0),
    .passes            (3'd0),
    .skipped           (16'd0),
    .skip_event        (skip_event),
    .epoch_count       (16'd0),
    .budget            (18'd0),
    .grant_count       (32'd0),
    .desc_count        (32'd0),
    .slot              (8'd0),
    .head              (10'd0),
    .head_valid        (1'b0),
    .in_wheel_count    (11'd0),
    .arrival_win_start (),
    .grant_win_start   (),
    .win_write         (),
    .win_weight_only   (),
    .win_target        (),
    .win_sender        (),
    .win_wdata         (),
    .arrival_win_done  (1'b0),
    .arrival_win_rdata (32'd0),
    .grant_win_done    (1'b0),
    .grant_win_rdata   (64'd0),
    .req               (req),
    .held_addr         (held_addr),
    .held_write        (held_write),
    .held_wdata        (held_wdata),
    .ack               (ack),
    .resp_rdata        (resp_rdata),
    .resp_error        (resp_error)
  );

  always #5 clk = !clk;

  // CHECKS
  task automatic check(input string name, input logic ok, input string detail);
    if (ok !== 1'b1) begin
      $display("FAIL %s: %s", name, detail);
      errors++;
    end
  endtask

  // Inputs change on the falling edge only, so every rising edge samples settled values.
  task automatic skip_pulse();
    @(negedge clk) skip_event = 1'b1;
    @(negedge clk) skip_event = 1'b0;
  endtask

  // APB SIDE OF THE CROSSING
  task automatic access(input string name, input logic write, input logic [11:0] addr,
                        input logic [31:0] wdata, input int skip_at, output logic [31:0] rdata);
    @(negedge clk);
    held_addr  = addr;
    held_write = write;
    held_wdata = wdata;
    req        = 1'b1;
    repeat (WRITE_CYCLE) @(negedge clk);

    if (write)
      check(name, dut.register_write, $sformatf("register_write low %0d cycles after req", WRITE_CYCLE));
    if (skip_at == SKIP_SAME) begin
      skip_event = 1'b1;
      @(negedge clk) skip_event = 1'b0;
    end else if (skip_at == SKIP_NEXT) begin
      @(negedge clk);
      check(name, !dut.register_write && !dut.skip_seen,
            "SKIP_SEEN or register_write still high in the cycle after the clear");
      skip_event = 1'b1;
      @(negedge clk) skip_event = 1'b0;
    end

    while (ack !== 1'b1) @(negedge clk);
    check(name, resp_error === 1'b0, "resp_error high");
    rdata = resp_rdata;
    req   = 1'b0;
    while (ack !== 1'b0) @(negedge clk);
  endtask

  task automatic expect_status(input string name, input logic [31:0] expected);
    logic [31:0] value;
    access({name, ", read"}, 1'b0, STATUS, 32'h0, NO_SKIP, value);
    check(name, value === expected, $sformatf("STATUS reads 0x%08x, expected 0x%08x", value, expected));
    cases++;
  endtask

  task automatic write_status(input string name, input logic [31:0] wdata, input int skip_at);
    logic [31:0] unused;
    access({name, ", write"}, 1'b1, STATUS, wdata, skip_at, unused);
  endtask

  // SEQUENCE
  initial begin
    repeat (8) @(negedge clk);
    rst = 1'b0;
    wait (init_done === 1'b1);
    repeat (4) @(negedge clk);

    expect_status("after reset", 32'h1);

    skip_pulse();
    expect_status("skip alone", 32'h9);

    write_status("clear alone", SKIP_SEEN, NO_SKIP);
    expect_status("clear alone", 32'h1);

    skip_pulse();
    write_status("write of bit 3 = 0", 32'hFFFF_FFF7, NO_SKIP);
    expect_status("write of bit 3 = 0", 32'h9);

    write_status("skip in the clearing cycle", SKIP_SEEN, SKIP_SAME);
    expect_status("skip in the clearing cycle", 32'h9);

    write_status("skip in the cycle after the clear", SKIP_SEEN, SKIP_NEXT);
    expect_status("skip in the cycle after the clear", 32'h9);

    if (errors == 0)
      $display("REGS_SKIP PASS, %0d readbacks", cases);
    else
      $display("REGS_SKIP FAIL, %0d failed checks", errors);
    $finish;
  end

  initial begin
    #100000;
    $display("FAIL timeout");
    $display("REGS_SKIP FAIL, timeout");
    $finish;
  end

endmodule
