module credit_pacer_tb;
  timeunit 1ns;
  timeprecision 1ps;

  import cp_tb_share_pkg::*;

  localparam int LANES_EXPECTED = 4;

  // REGISTER MAP
  localparam logic [11:0] REG_ID               = 12'h000;
  localparam logic [11:0] REG_CTRL             = 12'h004;
  localparam logic [11:0] REG_EPOCH            = 12'h008;
  localparam logic [11:0] REG_CAP_BASE         = 12'h00C;
  localparam logic [11:0] REG_DEPTH_TARGET     = 12'h010;
  localparam logic [11:0] REG_DEPTH_GAIN       = 12'h014;
  localparam logic [11:0] REG_INCAST_FREE      = 12'h018;
  localparam logic [11:0] REG_INCAST_GAIN      = 12'h01C;
  localparam logic [11:0] REG_DEFAULT_WEIGHT   = 12'h020;
  localparam logic [11:0] REG_DEFAULT_INTERVAL = 12'h024;
  localparam logic [11:0] REG_STATUS           = 12'h040;
  localparam logic [11:0] REG_INCAST           = 12'h044;
  localparam logic [11:0] REG_CAPACITY         = 12'h048;
  localparam logic [11:0] REG_LEVEL            = 12'h04C;
  localparam logic [11:0] REG_RECOMPUTE        = 12'h050;
  localparam logic [11:0] REG_SKIPPED          = 12'h054;
  localparam logic [11:0] REG_EPOCH_COUNT      = 12'h058;
  localparam logic [11:0] REG_BUDGET           = 12'h05C;
  localparam logic [11:0] REG_GRANTS           = 12'h060;
  localparam logic [11:0] REG_DESCRIPTORS      = 12'h064;
  localparam logic [11:0] REG_SLOT             = 12'h068;
  localparam logic [11:0] REG_HEAD             = 12'h06C;
  localparam logic [11:0] REG_IN_WHEEL         = 12'h070;
  localparam logic [11:0] REG_WIN_ADDR         = 12'h080;
  localparam logic [11:0] REG_WIN_CMD          = 12'h084;
  localparam logic [11:0] REG_WIN_DATA0        = 12'h088;
  localparam logic [11:0] REG_WIN_DATA1        = 12'h08C;

  localparam int TARGET_ARRIVAL  = 0;
  localparam int TARGET_WEIGHT   = 1;
  localparam int TARGET_GRANT    = 2;
  localparam int TARGET_INTERVAL = 3;
  localparam int TARGET_WHEEL    = 4;

  localparam logic [63:0] PARKED_WORD = 64'h7FE0_0000_0000_0000;   // parked with no allocation and no debt

  localparam int unsigned ID_VALUE = 32'h4350_0030;
  localparam int unsigned DEFAULT_INTERVAL_RESET = 32'h40;

  // PORTS
  logic        clk;
  logic        rst_n;
  logic        desc_valid;
  logic        desc_ready;
  logic [63:0] desc_data;
  logic [19:0] queue_depth;
  logic        grant_valid;
  logic        grant_ready;
  logic [63:0] grant_data;
  logic        apb_clk;
  logic        apb_rst_n;
  logic        apb_sel;
  logic        apb_enable;
  logic        apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic        apb_ready;
  logic        apb_slverr;
  logic        scan_enable;
  logic        test_mode;
  logic [7:0]  scan_in;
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

  // ERRORS
  int unsigned errors = 0;
  string       test_name = "workload";
  int unsigned seed = 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= 40)
      $display("[%0t] ERROR %s", $realtime, message);
  endfunction

  // CLOCKS
  real         period_ns = 1.111;
  int unsigned clk_high_ps, clk_low_ps;
  int unsigned apb_phase_ps = 3217;
  int unsigned apb_stretch_ps = 0;
  longint      cycle = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("apb_phase_ps=%d", apb_phase_ps));
    clk_high_ps = int'(period_ns * 1000.0) / 2;
    clk_low_ps  = int'(period_ns * 1000.0) - clk_high_ps;
    clk = 1'b0;
    forever begin
      #(real'(clk_low_ps) / 1000.0) clk = 1'b1;
      #(real'(clk_high_ps) / 1000.0) clk = 1'b0;
    end
  end

  // A stretch of one low phase moves apb_clk against clk between reset trials.
  initial begin
    apb_clk = 1'b0;
    #(real'(apb_phase_ps % 10000) / 1000.0);
    forever begin
      #5.0 apb_clk = 1'b1;
      #5.0;
      if (apb_stretch_ps != 0) begin
        #(real'(apb_stretch_ps) / 1000.0);
        apb_stretch_ps = 0;
      end
      apb_clk = 1'b0;
    end
  end

  // Whole-run watchdog.
  initial begin
    int unsigned limit_us;
    limit_us = 2000;
    void'($value$plusargs("timeout_us=%d", limit_us));
    #(real'(limit_us) * 1000.0);
    fail($sformatf("watchdog: run exceeded %0d us of simulated time", limit_us));
    $display("BENCH FAIL");
    $finish;
  end

  // MODEL STATE
  // Shadows of the core registers that the checks need.
  int unsigned sh_ctrl, sh_epoch, sh_cap_base, sh_default_interval;
  int unsigned cap_bound;          // upper bound of any epoch's capacity

  // Per-sender arrival model.
  sender_array_t dem_m;
  sender_array_t wt_m;
  bit [15:0]     bytes_m   [SENDERS];
  bit            act_m     [SENDERS];
  bit            ever_act  [SENDERS];   // active at some time since reset
  longint        act_at    [SENDERS];
  longint        inact_at  [SENDERS];
  longint        stall_at_inact [SENDERS];
  int unsigned   act_count;

  // Per-sender grant statistics.
  int unsigned   gcnt      [SENDERS];
  longint        last_pick [SENDERS];
  longint        first_pick [SENDERS];   // first pick since the sender became active, -1 before it
  longint        stall_at_pick [SENDERS];

  // Liveness and spacing tracking.
  bit            live_on;
  bit            live_track [SENDERS];
  longint        live_from  [SENDERS];
  longint        live_stall [SENDERS];
  longint        live_bound [SENDERS];
  longint        live_min_gap [SENDERS];
  int            live_list [$];

  // Grant stream state.
  bit            seq_known;
  bit [31:0]     last_seq;
  bit            epoch_known;
  bit [15:0]     cur_epoch;
  int unsigned   epoch_grants;
  bit            epoch_flagged;
  int unsigned   cap_known [int];
  int unsigned   epoch_hist [int];     // grants by epoch field
  int unsigned   follow_left;
  int unsigned   pick_sender;
  bit [15:0]     pick_epoch;
  longint        grant_total, desc_total, pick_total;
  longint        stall_total;
  longint        last_stall_cycle = 0;
  bit            slot64_seen;
  longint        last_grant_cycle;

  int            trace_from = 0, trace_to = 0;

  // Pick sizes of one sender.
  int            pick_log_sender = -1;
  int unsigned   pick_log [$];

  // Throughput windows.
  bit            gm_on, dm_on;
  longint        gm_first, gm_last, gm_count;
  longint        dm_first, dm_last, dm_count;

  // Core reset tracking.
  typedef enum int {CORE_UNKNOWN, CORE_RESET, CORE_SWEEP, CORE_RUN} core_state_t;
  core_state_t core_state = CORE_UNKNOWN;
  int unsigned reset_edges;
  longint      rise_cycle;
  longint      run_cycle;
  int unsigned core_resets = 0;
  bit          prev_desc_taken, prev_grant_taken, prev_grant_valid;
  logic [63:0] prev_grant_data;

  // Drivers.
  logic [63:0] desc_q [$];
  int unsigned desc_gap_pct;
  bit          stream_on;
  int          stream_ids [$];
  int unsigned stream_idx;
  int unsigned stream_pending [SENDERS];
  int unsigned stream_bytes_max;
  int unsigned ready_mode;         // 0 always, 1 random stalls, 2 held low
  int unsigned stall_pct;
  int unsigned depth_mode;         // 0 fixed, 1 random
  logic [19:0] depth_value;

  // NEW SENDER BOUND
  // First grant of a sender that becomes active while it is not listed, from its descriptor's transfer edge
  localparam int SINGLE_BOUND_SLOTS = 3;
  localparam int SINGLE_BOUND_EXTRA = 16;   // cycles on top of the slots
  localparam int SINGLE_BOUND_AHEAD = 32;   // cycles for each insertion ahead, at S = 32 and 64

  // FIELD HELPERS
  function automatic int unsigned demand_of(int unsigned pending);
    longint unsigned quanta;
    quanta = (longint'(pending) + 255) >> 8;
    return (quanta > 4095) ? 4095 : int'(quanta);
  endfunction

  function automatic logic [63:0] make_desc(int sender, int unsigned bytes, int unsigned pending);
    return {pending[31:0], bytes[21:0], sender[9:0]};
  endfunction

  function automatic int unsigned pending_for(int unsigned quanta);
    if (quanta >= 4095)
      return 32'h0010_0000 + $urandom_range(32'h00FF_FFFF);
    if (quanta == 0)
      return 0;
    return quanta * 256 - $urandom_range(255);
  endfunction

  function automatic int unsigned slot_cycles();
    return sh_ctrl[2] ? 64 : 32;
  endfunction

  function automatic void clear_models(longint now);
    for (int s = 0; s < SENDERS; s++) begin
      dem_m[s] = 0;
      wt_m[s] = 1;
      bytes_m[s] = 0;
      act_m[s] = 0;
      ever_act[s] = 0;
      act_at[s] = now;
      inact_at[s] = now;
      stall_at_inact[s] = stall_total;
      gcnt[s] = 0;
      last_pick[s] = -1;
      first_pick[s] = -1;
      stall_at_pick[s] = stall_total;
      live_track[s] = 0;
    end
    live_list.delete();
    live_on = 0;
    act_count = 0;
    seq_known = 0;
    epoch_known = 0;
    epoch_grants = 0;
    epoch_flagged = 0;
    cap_known.delete();
    epoch_hist.delete();
    follow_left = 0;
    grant_total = 0;
    desc_total = 0;
    pick_total = 0;
    sh_ctrl = 3;
    sh_epoch = 8192;
    sh_cap_base = 4096;
    sh_default_interval = DEFAULT_INTERVAL_RESET;
    cap_bound = 4096;
    slot64_seen = 0;
  endfunction

  function automatic int unsigned epoch_cap_bound(bit [15:0] epoch);
    if (cap_known.exists(int'(epoch)))
      return cap_known[int'(epoch)];
    return cap_bound;
  endfunction

  function automatic void close_epoch();
    if (epoch_known && !epoch_flagged && epoch_grants > epoch_cap_bound(cur_epoch))
      fail($sformatf("epoch %0d carried %0d grants, capacity %0d",
                     cur_epoch, epoch_grants, epoch_cap_bound(cur_epoch)));
  endfunction

  function automatic void note_descriptor(logic [63:0] d);
    int          s;
    int unsigned quanta;
    bit          now_active;
    s = int'(d[9:0]);
    quanta = demand_of(d[63:32]);
    bytes_m[s] += d[25:10];
    dem_m[s] = quanta;
    now_active = (quanta != 0);
    if (now_active != act_m[s]) begin
      act_m[s] = now_active;
      if (now_active) begin
        act_count++;
        ever_act[s] = 1;
        first_pick[s] = -1;
        act_at[s] = cycle;
        live_from[s] = cycle + slot_cycles();
        live_stall[s] = stall_total;
      end else begin
        act_count--;
        inact_at[s] = cycle;
        stall_at_inact[s] = stall_total;
      end
    end
    desc_total++;
    if (dm_on) begin
      if (dm_count == 0)
        dm_first = cycle;
      dm_last = cycle;
      dm_count++;
    end
  endfunction

  function automatic void note_pick(int s);
    longint gap;
    pick_total++;
    if (live_on && live_track[s] && last_pick[s] >= 0 && last_stall_cycle < last_pick[s] - 256) begin
      gap = cycle - last_pick[s];
      if (gap < live_min_gap[s])
        fail($sformatf("sender %0d picked again after %0d cycles, spacing allows %0d",
                       s, gap, live_min_gap[s]));
    end
    last_pick[s] = cycle;
    if (first_pick[s] < 0)
      first_pick[s] = cycle;
    stall_at_pick[s] = stall_total;
  endfunction

  function automatic void note_grant(logic [63:0] g);
    int          s;
    int unsigned follow;
    bit [31:0]   seq;
    bit [15:0]   epoch, step;
    s = int'(g[9:0]);
    follow = g[15:10];
    seq = g[47:16];
    epoch = g[63:48];

    // SEQUENCE NUMBER
    if (seq_known) begin
      if (seq != last_seq + 32'd1)
        fail($sformatf("grant sequence %0d follows %0d", seq, last_seq));
    end else if (seq > 1) begin
      fail($sformatf("first grant after reset carries sequence %0d", seq));
    end
    last_seq = seq;
    seq_known = 1;

    // EPOCH FIELD AND CAPACITY
    if (!epoch_known) begin
      cur_epoch = epoch;
      epoch_known = 1;
      epoch_grants = 0;
      epoch_flagged = 0;
    end else if (epoch != cur_epoch) begin
      step = epoch - cur_epoch;
      if (step[15])
        fail($sformatf("grant epoch %0d after epoch %0d", epoch, cur_epoch));
      close_epoch();
      cur_epoch = epoch;
      epoch_grants = 0;
      epoch_flagged = 0;
    end
    epoch_grants++;
    if (epoch_hist.exists(int'(epoch)))
      epoch_hist[int'(epoch)]++;
    else
      epoch_hist[int'(epoch)] = 1;
    if (!epoch_flagged && epoch_grants > epoch_cap_bound(epoch)) begin
      epoch_flagged = 1;
      fail($sformatf("epoch %0d exceeds its capacity %0d", epoch, epoch_cap_bound(epoch)));
    end

    // PICK EXPANSION
    if (follow_left > 0) begin
      if (s != int'(pick_sender) || follow != follow_left - 1 || epoch != pick_epoch)
        fail($sformatf("grant of sender %0d (follow %0d) breaks the pick of sender %0d with %0d left",
                       s, follow, pick_sender, follow_left));
      follow_left = follow;
    end else begin
      if (follow + 1 > (slot64_seen ? 32 : 16))
        fail($sformatf("pick of sender %0d carries %0d grants", s, follow + 1));
      pick_sender = s;
      pick_epoch = epoch;
      follow_left = follow;
      note_pick(s);
      if (s == pick_log_sender)
        pick_log.push_back(follow + 1);
    end

    // GRANT TO AN IDLE SENDER
    if (!act_m[s] && cycle - inact_at[s] > 256 + 3 * (stall_total - stall_at_inact[s]))
      fail($sformatf("grant to sender %0d, idle since cycle %0d", s, inact_at[s]));

    if (cycle >= trace_from && cycle < trace_to)
      $display("[%0t] cycle %0d grant sender %0d follow %0d seq %0d epoch %0d", $realtime, cycle, s, follow, seq, epoch);
    gcnt[s]++;
    grant_total++;
    last_grant_cycle = cycle;
    if (gm_on) begin
      if (gm_count == 0)
        gm_first = cycle;
      gm_last = cycle;
      gm_count++;
    end
  endfunction

  // CORE DOMAIN MONITOR AND DRIVERS
  always @(posedge clk) begin
    bit desc_taken, grant_taken;
    cycle <= cycle + 1;
    desc_taken  = desc_valid && desc_ready;
    grant_taken = grant_valid && grant_ready;
    if (!grant_ready) begin
      stall_total++;
      last_stall_cycle = cycle;
    end

    // RESET STATE
    if (!rst_n) begin
      if (core_state != CORE_RESET) begin
        core_state = CORE_RESET;
        reset_edges = 0;
        core_resets++;
      end
      reset_edges++;
      if (reset_edges >= 4 && (desc_ready || grant_valid))
        fail($sformatf("desc_ready %0b grant_valid %0b after %0d edges of core reset",
                       desc_ready, grant_valid, reset_edges));
    end else if (core_state == CORE_RESET) begin
      core_state = CORE_SWEEP;
      rise_cycle = cycle;
      clear_models(cycle);
    end

    if (core_state == CORE_SWEEP) begin
      if (grant_valid)
        fail("grant_valid high during the initialization sweep");
      if (desc_ready) begin
        if (cycle - rise_cycle < 256 || cycle - rise_cycle > 272)
          fail($sformatf("desc_ready rose %0d cycles after rst_n", cycle - rise_cycle));
        core_state = CORE_RUN;
        run_cycle = cycle;
      end else if (cycle - rise_cycle > 272) begin
        fail("initialization sweep did not end");
        core_state = CORE_RUN;
      end
    end

    // HANDSHAKE RULES
    if (core_state == CORE_RUN && cycle > run_cycle) begin
      if (desc_ready == prev_desc_taken)
        fail($sformatf("desc_ready %0b in the cycle after %s", desc_ready,
                       prev_desc_taken ? "a transfer" : "an idle cycle"));
      if (prev_grant_taken && grant_valid)
        fail("grant_valid high in the cycle after a grant transfer");
      if (prev_grant_valid && !prev_grant_taken && !grant_valid)
        fail("grant_valid fell before the grant was taken");
      if (prev_grant_valid && !prev_grant_taken && grant_valid && grant_data != prev_grant_data)
        fail("grant_data changed while the grant waited");
    end

    // TRANSFERS
    if (core_state == CORE_RUN || core_state == CORE_SWEEP) begin
      if (desc_taken)
        note_descriptor(desc_data);
      if (grant_taken)
        note_grant(grant_data);
    end
    prev_desc_taken  = (core_state == CORE_RUN) && desc_taken;
    prev_grant_taken = (core_state == CORE_RUN) && grant_taken;
    prev_grant_valid = grant_valid;
    prev_grant_data  = grant_data;

    // DESCRIPTOR DRIVER
    if (stream_on && desc_q.size() < 3 && stream_ids.size() > 0) begin
      int s;
      s = stream_ids[stream_idx % stream_ids.size()];
      stream_idx++;
      desc_q.push_back(make_desc(s, $urandom_range(stream_bytes_max), stream_pending[s]));
    end
    if (!desc_valid || desc_taken) begin
      if (desc_q.size() > 0 && (desc_gap_pct == 0 || $urandom_range(99) >= desc_gap_pct)) begin
        desc_valid <= 1'b1;
        desc_data  <= desc_q.pop_front();
      end else begin
        desc_valid <= 1'b0;
        desc_data  <= {$urandom, $urandom};
      end
    end

    // GRANT RECEIVER
    case (ready_mode)
      0: grant_ready <= 1'b1;
      1: grant_ready <= ($urandom_range(99) >= stall_pct);
      default: grant_ready <= 1'b0;
    endcase

    if (depth_mode == 1)
      queue_depth <= 20'($urandom);
    else
      queue_depth <= depth_value;
  end

  // Spacing bound: every tracked active sender is picked again within its bound.
  always @(posedge clk) begin
    if (live_on && cycle[3:0] == 0 && core_state == CORE_RUN) begin
      foreach (live_list[i]) begin
        int     s;
        longint since, allowed;
        s = live_list[i];
        if (live_track[s] && act_m[s]) begin
          if (last_pick[s] > live_from[s]) begin
            since = last_pick[s];
            allowed = live_bound[s] + 3 * (stall_total - stall_at_pick[s]);
          end else begin
            since = live_from[s];
            allowed = live_bound[s] + 3 * (stall_total - live_stall[s]);
          end
          if (cycle - since > allowed) begin
            fail($sformatf("sender %0d not granted for %0d cycles, bound %0d",
                           s, cycle - since, allowed));
            live_track[s] = 0;
          end
        end
      end
    end
  end

  // APB DOMAIN MONITOR
  int unsigned apb_reset_edges = 0;
  always @(posedge apb_clk) begin
    if (!apb_rst_n)
      apb_reset_edges++;
    else
      apb_reset_edges = 0;
  end

  always @(negedge apb_clk) begin
    if (!apb_rst_n && apb_reset_edges >= 3 && apb_ready)
      fail($sformatf("apb_ready high after %0d edges of APB reset", apb_reset_edges));
  end

  // APB MASTER
  bit          apb_lock = 0;
  bit          apb_trace = 0;
  int unsigned apb_timeout = 600;
  longint      apb_done_cycle;

  typedef enum int {APB_DONE, APB_ABORTED, APB_HUNG} apb_status_t;

  // One process drives the bus, so the transfer code exists once.
  bit          apb_go = 0;
  bit          apb_finished = 0;
  bit          apb_req_write;
  logic [11:0] apb_req_addr;
  logic [31:0] apb_req_wdata, apb_rsp_rdata;
  bit          apb_rsp_slverr;
  apb_status_t apb_rsp_status;
  realtime     apb_negedge_time = -1.0;

  always @(negedge apb_clk)
    apb_negedge_time = $realtime;

  initial begin : apb_server
    int unsigned waited;
    forever begin
      wait (apb_go);
      if ($realtime != apb_negedge_time)
        @(negedge apb_clk);
      while (!apb_rst_n)
        @(negedge apb_clk);

      // SETUP
      apb_rsp_rdata  = '0;
      apb_rsp_slverr = 1'b0;
      apb_sel    = 1'b1;
      apb_enable = 1'b0;
      apb_write  = apb_req_write;
      apb_addr   = apb_req_addr;
      apb_wdata  = apb_req_wdata;
      @(negedge apb_clk);

      // ACCESS
      waited = 0;
      apb_rsp_status = APB_HUNG;
      if (!apb_rst_n) begin
        apb_rsp_status = APB_ABORTED;
      end else begin
        apb_enable = 1'b1;
        forever begin
          if (!apb_rst_n) begin
            apb_rsp_status = APB_ABORTED;
            break;
          end
          if (apb_ready) begin
            apb_rsp_rdata  = apb_rdata;
            apb_rsp_slverr = apb_slverr;
            apb_rsp_status = APB_DONE;
            @(negedge apb_clk);
            break;
          end
          if (waited >= apb_timeout) begin
            fail($sformatf("APB %s of 0x%03h not answered in %0d cycles",
                           apb_req_write ? "write" : "read", apb_req_addr, waited));
            break;
          end
          @(negedge apb_clk);
          waited++;
        end
      end
      apb_sel    = 1'b0;
      apb_enable = 1'b0;
      apb_done_cycle = cycle;
      if (apb_trace)
        $display("[%0t] APB %s 0x%03h wdata 0x%08h rdata 0x%08h slverr %0b status %0d", $realtime,
                 apb_req_write ? "W" : "R", apb_req_addr, apb_req_wdata, apb_rsp_rdata,
                 apb_rsp_slverr, apb_rsp_status);
      apb_go = 0;
      apb_finished = 1;
    end
  end

  task automatic apb_transfer(input bit write, input logic [11:0] addr, input logic [31:0] wdata,
                              output logic [31:0] rdata, output bit slverr,
                              output apb_status_t status);
    while (apb_lock)
      @(negedge apb_clk);
    apb_lock = 1;
    apb_req_write = write;
    apb_req_addr  = addr;
    apb_req_wdata = wdata;
    apb_finished  = 0;
    apb_go        = 1;
    wait (apb_finished);
    rdata  = apb_rsp_rdata;
    slverr = apb_rsp_slverr;
    status = apb_rsp_status;
    apb_lock = 0;
  endtask

  function automatic void shadow_write(logic [11:0] addr, logic [31:0] value);
    case (addr)
      REG_CTRL: begin
        sh_ctrl = value & 32'h7;
        if (value[2])
          slot64_seen = 1;
      end
      REG_EPOCH: sh_epoch = value & 32'h3FFFF;
      REG_CAP_BASE: begin
        if ((value & 32'h3FFFF) > cap_bound)
          cap_bound = value & 32'h3FFFF;
        sh_cap_base = value & 32'h3FFFF;
      end
      REG_DEFAULT_INTERVAL: sh_default_interval = value & 32'hFFFFF;
      default: ;
    endcase
  endfunction

  function automatic void check_response(bit write, logic [11:0] addr, logic [31:0] value,
                                         bit slverr, apb_status_t status);
    if (status == APB_DONE && slverr)
      fail($sformatf("%s of 0x%03h (0x%08h) ended with apb_slverr", write ? "write" : "read", addr, value));
    if (write)
      shadow_write(addr, value);
  endfunction

  task automatic reg_write(input logic [11:0] addr, input logic [31:0] value);
    logic [31:0] rdata;
    bit          slverr;
    apb_status_t status;
    apb_transfer(1'b1, addr, value, rdata, slverr, status);
    check_response(1'b1, addr, value, slverr, status);
  endtask

  task automatic reg_read(input logic [11:0] addr, output logic [31:0] value);
    bit          slverr;
    apb_status_t status;
    apb_transfer(1'b0, addr, '0, value, slverr, status);
    check_response(1'b0, addr, value, slverr, status);
  endtask

  task automatic reg_expect(input logic [11:0] addr, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(addr, value);
    if (value !== expected)
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h", what, addr, value, expected));
  endtask

  task automatic reg_expect_error(input bit write, input logic [11:0] addr);
    logic [31:0] rdata;
    bit          slverr;
    apb_status_t status;
    apb_transfer(write, addr, 32'hFFFF_FFFF, rdata, slverr, status);
    if (status == APB_DONE && !slverr)
      fail($sformatf("%s of 0x%03h ended without apb_slverr", write ? "write" : "read", addr));
  endtask

  // WINDOW
  task automatic win_read(input int target, input int index, output logic [63:0] word);
    logic [31:0] low, high;
    reg_write(REG_WIN_ADDR, (target << 16) | (index & 32'h3FF));
    reg_write(REG_WIN_CMD, 1);
    reg_read(REG_WIN_DATA0, low);
    reg_read(REG_WIN_DATA1, high);
    word = {high, low};
  endtask

  task automatic win_write(input int target, input int index, input logic [63:0] word);
    reg_write(REG_WIN_ADDR, (target << 16) | (index & 32'h3FF));
    reg_write(REG_WIN_DATA0, word[31:0]);
    reg_write(REG_WIN_DATA1, word[63:32]);
    reg_write(REG_WIN_CMD, 2);
  endtask

  task automatic set_weight(input int sender, input int unsigned weight);
    win_write(TARGET_WEIGHT, sender, {32'h0, weight[3:0], 28'h0});
    wt_m[sender] = weight;
  endtask

  // SEQUENCING HELPERS
  task automatic wait_cycles(input int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic wait_run();
    while (core_state != CORE_RUN)
      @(posedge clk);
  endtask

  task automatic boot();
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    wait_cycles(12);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(40);
    rst_n = 1'b1;
    @(negedge apb_clk);
    apb_rst_n = 1'b1;
    wait_run();
  endtask

  task automatic send(input int sender, input int unsigned quanta, input int unsigned bytes = 0);
    desc_q.push_back(make_desc(sender, bytes, pending_for(quanta)));
  endtask

  task automatic drain_descriptors();
    while (desc_q.size() > 0 || desc_valid)
      @(posedge clk);
    wait_cycles(8);
  endtask

  task automatic set_stream(input int ids[$], input int unsigned quanta[$]);
    stream_ids = ids;
    stream_idx = 0;
    foreach (ids[i])
      stream_pending[ids[i]] = pending_for(quanta[i]);
  endtask

  task automatic stop_stream();
    stream_on = 0;
    drain_descriptors();
  endtask

  task automatic read_field(input logic [11:0] addr, output int unsigned value);
    logic [31:0] raw;
    reg_read(addr, raw);
    value = raw;
  endtask

  // Waits for a recompute that started after this call and has finished.
  task automatic wait_recompute();
    int unsigned epoch0, skipped0, epoch1, skipped1, status;
    for (int tries = 0; tries < 8; tries++) begin
      read_field(REG_EPOCH_COUNT, epoch0);
      read_field(REG_SKIPPED, skipped0);
      do begin
        wait_cycles(64);
        read_field(REG_EPOCH_COUNT, epoch1);
      end while (epoch1 == epoch0);
      wait_cycles(64);
      do begin
        read_field(REG_STATUS, status);
      end while (status[1]);
      read_field(REG_SKIPPED, skipped1);
      if (skipped1 == skipped0)
        return;
    end
    fail("no recompute ran without a skipped start");
  endtask

  // Returns just after a recompute ends, so that new senders are seen by every pass of the next one.
  task automatic wait_quiet();
    int unsigned status;
    do begin
      wait_cycles(16);
      read_field(REG_STATUS, status);
    end while (!status[1]);
    do begin
      wait_cycles(16);
      read_field(REG_STATUS, status);
    end while (status[1]);
  endtask

  task automatic wait_epochs(input int n);
    int unsigned epoch0, epoch1;
    read_field(REG_EPOCH_COUNT, epoch0);
    do begin
      wait_cycles(128);
      read_field(REG_EPOCH_COUNT, epoch1);
    end while (((epoch1 - epoch0) & 16'hFFFF) < n);
  endtask

  // The bench counts must bracket the device's own counters.
  task automatic check_counters();
    longint      grants_before, descs_before;
    logic [31:0] value;
    grants_before = grant_total;
    reg_read(REG_GRANTS, value);
    if (value < 32'(grants_before) || value > 32'(grant_total))
      fail($sformatf("GRANTS reads %0d, bench saw %0d to %0d", value, grants_before, grant_total));
    descs_before = desc_total;
    reg_read(REG_DESCRIPTORS, value);
    if (value < 32'(descs_before) || value > 32'(desc_total))
      fail($sformatf("DESCRIPTORS reads %0d, bench saw %0d to %0d", value, descs_before, desc_total));
  endtask

  task automatic check_incast();
    int unsigned value;
    read_field(REG_INCAST, value);
    if (value != act_count)
      fail($sformatf("INCAST reads %0d, bench has %0d active senders", value, act_count));
  endtask

  // Checks one arrival word against the descriptors sent to that sender.
  task automatic check_arrival(input int sender);
    logic [63:0] word;
    win_read(TARGET_ARRIVAL, sender, word);
    if (word[11:0] != dem_m[sender][11:0] || word[19:12] != bytes_m[sender][15:8] ||
        word[27:20] != bytes_m[sender][7:0] || word[31:28] != wt_m[sender][3:0])
      fail($sformatf("arrival word of sender %0d is 0x%08h, expected demand %0d bytes 0x%04h weight %0d",
                     sender, word[31:0], dem_m[sender], bytes_m[sender], wt_m[sender]));
  endtask

  function automatic share_result_t expected_share(int unsigned capacity);
    return recompute(dem_m, wt_m, capacity, sh_epoch, sh_ctrl[2]);
  endfunction

  // Compares the grant words of the given senders, and the level, with the reference.
  task automatic check_share(input int ids[$], input share_result_t expected, input string what,
                             input bit check_passes = 1);
    logic [63:0] word;
    int unsigned level, recompute_value;
    read_field(REG_LEVEL, level);
    if (level != expected.level)
      fail($sformatf("%s: LEVEL 0x%07h, expected 0x%07h", what, level, expected.level));
    read_field(REG_RECOMPUTE, recompute_value);
    if (check_passes && recompute_value[18:16] != expected.passes)
      fail($sformatf("%s: %0d passes, expected %0d", what, recompute_value[18:16], expected.passes));
    foreach (ids[i]) begin
      int s;
      s = ids[i];
      if (expected.updated[s]) begin
        win_read(TARGET_GRANT, s, word);
        if (word[19:0] != expected.interval[s][19:0] || word[31:20] != expected.per_slot[s][11:0])
          fail($sformatf("%s: sender %0d (d %0d w %0d a %0d) has interval 0x%05h per_slot 0x%03h, expected 0x%05h 0x%03h",
                         what, s, dem_m[s], wt_m[s], expected.allocation[s], word[19:0], word[31:20],
                         expected.interval[s], expected.per_slot[s]));
      end
    end
  endtask

  // SPACING BOUNDS
  // Tracks the listed senders against the rates of their grant words.
  task automatic track_senders(input int ids[$], input share_result_t expected, input int slack);
    int unsigned slot, burst;
    slot = slot_cycles();

    // A four-entry pick FIFO of burst picks can hold a grant back by this much.
    burst = 1;
    foreach (ids[i])
      if (expected.per_slot[ids[i]] != 0 && ((expected.per_slot[ids[i]] + 63) >> 6) > burst)
        burst = (expected.per_slot[ids[i]] + 63) >> 6;
    slack += 8 * burst;
    live_list = ids;
    foreach (ids[i]) begin
      int          s;
      int unsigned interval, whole;
      s = ids[i];
      interval = expected.interval[s];
      live_track[s] = 0;
      if (expected.allocation[s] != 0) begin
        if (interval != 0) begin
          whole = (interval + 63) >> 6;
          live_bound[s] = (whole + 1) * slot + slack;
          live_min_gap[s] = (interval >> 6) > 1 ? ((interval >> 6) - 1) * slot - slack : 0;
        end else begin
          live_bound[s] = 2 * slot + slack;
          live_min_gap[s] = 0;
        end
        live_from[s] = cycle;
        live_stall[s] = stall_total;
        live_track[s] = 1;
      end
    end
    live_on = 1;
  endtask

  task automatic untrack();
    live_on = 0;
    foreach (live_track[s])
      live_track[s] = 0;
    live_list.delete();
  endtask

  // Grant counts over a window against the rates: never above, and within the bound when asked.
  task automatic check_rates(input int ids[$], input share_result_t expected, input int unsigned counts[$],
                             input longint cycles, input bit lower, input string what);
    real slots;
    slots = real'(cycles) / real'(slot_cycles());
    foreach (ids[i]) begin
      int  s;
      real rate, upper, floor_rate;
      int unsigned got;
      s = ids[i];
      got = gcnt[s] - counts[i];
      if (expected.allocation[s] == 0) begin
        rate = 0.0;
        floor_rate = 0.0;
      end else if (expected.interval[s] != 0) begin
        rate = 64.0 / real'(expected.interval[s]);
        floor_rate = 1.0 / real'(((expected.interval[s] + 63) >> 6) + 1);
      end else begin
        rate = real'(expected.per_slot[s]) / 64.0;
        floor_rate = real'(expected.per_slot[s] >> 6) / 2.0;
      end
      upper = (slots + 2.0) * rate + 1.0;
      if (real'(got) > upper)
        fail($sformatf("%s: sender %0d got %0d grants in %0.1f slots, rate allows %0.1f",
                       what, s, got, slots, upper));
      if (lower && expected.allocation[s] != 0 && real'(got) < slots * floor_rate - 1.0)
        fail($sformatf("%s: sender %0d got %0d grants in %0.1f slots, bound needs %0.1f",
                       what, s, got, slots, slots * floor_rate - 1.0));
    end
  endtask

  task automatic snapshot_counts(input int ids[$], output int unsigned counts[$]);
    counts.delete();
    foreach (ids[i])
      counts.push_back(gcnt[ids[i]]);
  endtask

  // WHEEL WALK
  // With the scheduler stopped, every active sender is listed exactly once or parked.
  function automatic void check_tail_link(logic [63:0] word, int sender, string what);
    if (!word[63] && word[62:53] != 0 && word[62:53] != 10'h3FF)
      fail($sformatf("%s: sender %0d ends a list with link 0x%03h and link_valid 0", what, sender, word[62:53]));
    else if (!word[63] && word[62:53] == 10'h3FF)
      fail($sformatf("%s: listed sender %0d carries the parked mark", what, sender));
  endfunction

  task automatic walk_wheel(input string what);
    int unsigned  head_reg, in_wheel, status;
    int unsigned  seen [SENDERS];
    logic [63:0]  word;
    int           listed_total, parked_total;
    reg_write(REG_CTRL, sh_ctrl & ~32'h1);
    do begin
      wait_cycles(16);
      read_field(REG_STATUS, status);
    end while (status[2]);
    wait_cycles(64);
    foreach (seen[s])
      seen[s] = 0;
    listed_total = 0;

    read_field(REG_HEAD, head_reg);
    if (head_reg[16]) begin
      int s, steps;
      s = int'(head_reg[9:0]);
      steps = 0;
      forever begin
        seen[s]++;
        listed_total++;
        win_read(TARGET_GRANT, s, word);
        steps++;
        if (!word[63] || steps > SENDERS) begin
          check_tail_link(word, s, what);
          break;
        end
        s = int'(word[62:53]);
      end
    end

    for (int w = 0; w < 128; w++) begin
      win_read(TARGET_WHEEL, w, word);
      for (int half = 0; half < 2; half++) begin
        logic [31:0] entry;
        int          s, count, steps, last;
        entry = half ? word[63:32] : word[31:0];
        if (entry[20]) begin
          count = int'(entry[31:21]);
          s = int'(entry[9:0]);
          steps = 0;
          last = s;
          forever begin
            logic [63:0] gword;
            seen[s]++;
            listed_total++;
            steps++;
            last = s;
            win_read(TARGET_GRANT, s, gword);
            if (!gword[63] || steps > SENDERS) begin
              check_tail_link(gword, s, what);
              break;
            end
            s = int'(gword[62:53]);
          end
          if (steps != count)
            fail($sformatf("%s: slot %0d lists %0d senders, count field %0d", what, 2 * w + half, steps, count));
          if (last != int'(entry[19:10]))
            fail($sformatf("%s: slot %0d ends at sender %0d, tail field %0d", what, 2 * w + half, last, entry[19:10]));
        end
      end
    end

    // PARKED SENDERS
    // A parked sender sits in no list and carries the parked mark, and so does one that went idle while parked.
    parked_total = 0;
    foreach (seen[s]) begin
      bit parked;
      parked = 0;
      if (seen[s] == 0 && ever_act[s]) begin
        win_read(TARGET_GRANT, s, word);
        parked = (word[63:53] == {1'b0, 10'h3FF});
        if (parked) begin
          parked_total++;
          if (word[19:0] != 0 || word[31:26] != 0)
            fail($sformatf("%s: parked sender %0d has interval 0x%05h per_slot 0x%03h", what, s,
                           word[19:0], word[31:20]));
        end
      end
      if (seen[s] > 1)
        fail($sformatf("%s: sender %0d listed %0d times", what, s, seen[s]));
      if (act_m[s] && seen[s] == 0 && !parked)
        fail($sformatf("%s: active sender %0d is neither on the wheel nor parked", what, s));
    end
    // Parked senders keep their in-wheel bit but are not counted
    read_field(REG_IN_WHEEL, in_wheel);
    if (in_wheel != listed_total)
      fail($sformatf("%s: IN_WHEEL %0d, %0d senders listed and %0d parked", what, in_wheel, listed_total,
                     parked_total));
    reg_write(REG_CTRL, sh_ctrl | 32'h1);
  endtask

  // CAPACITY POLLER
  // Records the capacity of each epoch, read between two equal EPOCH_COUNT values.
  bit cap_poll_on = 0;
  task automatic cap_poller();
    int unsigned epoch_first, epoch_second, capacity, budget;
    while (cap_poll_on) begin
      read_field(REG_EPOCH_COUNT, epoch_first);
      read_field(REG_CAPACITY, capacity);
      read_field(REG_BUDGET, budget);
      read_field(REG_EPOCH_COUNT, epoch_second);
      if (epoch_first == epoch_second && core_state == CORE_RUN) begin
        if (cap_known.exists(int'(epoch_first)) && cap_known[int'(epoch_first)] != capacity)
          fail($sformatf("CAPACITY changed within epoch %0d", epoch_first));
        cap_known[int'(epoch_first)] = capacity;
        if (budget > capacity)
          fail($sformatf("BUDGET %0d above CAPACITY %0d", budget, capacity));
        if (epoch_known && cur_epoch != 16'(epoch_first) && cur_epoch != 16'(epoch_first - 1) &&
            cur_epoch != 16'(epoch_first + 1) && cycle - last_grant_cycle < 64)
          fail($sformatf("grants carry epoch %0d while EPOCH_COUNT is %0d", cur_epoch, epoch_first));
      end
      wait_cycles(32);
    end
  endtask

  // SENDER SETS
  function automatic void spread_ids(output int ids[$], input int count, input int first, input int step);
    ids.delete();
    for (int i = 0; i < count; i++)
      ids.push_back((first + i * step) % SENDERS);
  endfunction

  task automatic measure_grants(input longint cycles, output real gbps);
    gm_count = 0;
    gm_on = 1;
    wait_cycles(int'(cycles));
    gm_on = 0;
    if (gm_count < 2)
      gbps = 0.0;
    else
      gbps = real'(gm_count - 1) * 2048.0 / (real'(gm_last - gm_first) * period_ns);
  endtask

  //==========================================================================
  // TESTS
  //==========================================================================

  // WORKLOAD
  task automatic test_workload();
    int          ids[$], quiet[$];
    int unsigned quanta[$], counts[$];
    share_result_t expected;
    real         gbps, mhz;
    int unsigned recompute_value, cycles_field, passes_field, lanes_low, lanes_high;
    longint      window_start;

    boot();
    ready_mode = 0;

    // SENDERS
    spread_ids(ids, 64, 7, 13);
    foreach (ids[i]) begin
      if (i < 16) begin
        quanta.push_back(4095);
        set_weight(ids[i], $urandom_range(15, 1));
      end else begin
        quanta.push_back($urandom_range(40, 4));
        if (i % 3 == 0)
          set_weight(ids[i], $urandom_range(15, 2));
      end
    end
    set_stream(ids, quanta);
    stream_bytes_max = 4095;
    stream_on = 1;
    cap_poll_on = 1;
    fork
      cap_poller();
    join_none

    // SETTLE
    wait_epochs(2);
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "workload share");

    // MEASURED WINDOW
    snapshot_counts(ids, counts);
    window_start = cycle;
    dm_count = 0;
    dm_on = 1;
    measure_grants(4 * 8192, gbps);
    dm_on = 0;
    mhz = (dm_count < 2) ? 0.0 : real'(dm_count - 1) * 1000.0 / (real'(dm_last - dm_first) * period_ns);
    check_rates(ids, expected, counts, cycle - window_start, 0, "workload");
    $display("FIGURE grant_gbps %0d", int'($floor(gbps)));
    $display("FIGURE descriptor_mhz %0d", int'($floor(mhz)));
    if (gbps < 800.0)
      fail($sformatf("grant throughput %0.1f Gb/s below 800", gbps));
    if (mhz < 450.0)
      fail($sformatf("descriptor rate %0.2f per us below 450", mhz));
    check_share(ids, expected, "workload share after window");
    stream_on = 0;
    cap_poll_on = 0;
    drain_descriptors();
    check_counters();
    check_incast();
    for (int i = 0; i < 6; i++)
      check_arrival(ids[i * 10]);

    // QUIET FOUR-PASS RECOMPUTE
    foreach (ids[i])
      send(ids[i], 0);
    drain_descriptors();
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_CAP_BASE, 100);
    spread_ids(quiet, 4, 101, 1);
    send(quiet[0], 10);
    send(quiet[1], 20);
    send(quiet[2], 30);
    send(quiet[3], 200);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(100);
    read_field(REG_RECOMPUTE, recompute_value);
    cycles_field = recompute_value[15:0];
    passes_field = recompute_value[18:16];
    if (passes_field != 4 || expected.passes != 4)
      fail($sformatf("four-pass case ran %0d passes, reference %0d", passes_field, expected.passes));
    lanes_low  = 4 * ((1024 + LANES_EXPECTED - 1) / LANES_EXPECTED) + 1024;
    lanes_high = 8 * 1024 / LANES_EXPECTED + 64;
    if (cycles_field < lanes_low || cycles_field > lanes_high)
      fail($sformatf("recompute took %0d cycles, %0d lanes need %0d to %0d",
                     cycles_field, LANES_EXPECTED, lanes_low, lanes_high));
    check_share(quiet, expected, "four-pass share");
    $display("FIGURE lanes %0d", LANES_EXPECTED);
    $display("FIGURE recompute_cycles %0d", cycles_field);
    check_counters();
  endtask

  // RESETS
  // Each trial starts one APB transfer and drops a reset at a swept offset into it.
  int unsigned probe_value;
  int unsigned probe_delay = 0;

  task automatic reset_trial(input int trial, input int kind, input int op, input int unsigned offset_ps);
    logic [31:0] rdata, check;
    bit          slverr, slverr_first;
    apb_status_t status, status_first;
    logic [63:0] old_word, new_word, word;
    logic [11:0] addr;
    int unsigned value, reset_value, core_delay_ps;
    logic [31:0] before_value;
    bit          core_hit, apb_hit, interrupted_ok, interrupted_maybe;

    core_hit = (kind != 1);
    apb_hit  = (kind != 0);
    addr = (op == 1) ? REG_INCAST_FREE : REG_DEFAULT_INTERVAL;
    reset_value = (op == 1) ? 1024 : DEFAULT_INTERVAL_RESET;
    value = 32'h100 + (trial % 200) * 4 + 1;

    // PREPARE
    old_word = 64'h0;
    new_word = {32'h0, 4'(trial % 14 + 2), 8'(trial), 8'(trial * 3), 12'h0};
    if (op == 3) begin
      win_read(TARGET_ARRIVAL, 1000, old_word);
      reg_write(REG_WIN_ADDR, (TARGET_ARRIVAL << 16) | 1000);
      reg_write(REG_WIN_DATA0, new_word[31:0]);
    end
    reg_read(addr, before_value);
    apb_stretch_ps = (trial * 211) % 1111 + 1;
    @(negedge apb_clk);
    core_delay_ps = apb_hit ? $urandom_range(40000) : 0;

    // TRANSFER AGAINST RESET
    fork
      begin
        case (op)
          0, 1: apb_transfer(1'b1, addr, value, rdata, slverr, status);
          2:    apb_transfer(1'b0, REG_ID, 32'h0, rdata, slverr, status);
          default: apb_transfer(1'b1, REG_WIN_CMD, 32'h2, rdata, slverr, status);
        endcase
      end
      begin
        #(real'(offset_ps) / 1000.0);
        if (apb_hit)
          apb_rst_n = 1'b0;
        if (core_hit) begin
          #(real'(core_delay_ps) / 1000.0);
          rst_n = 1'b0;
        end
        fork
          if (core_hit) begin
            repeat (16) @(posedge clk);
            #(real'($urandom_range(1000)) / 1000.0);
            rst_n = 1'b1;
          end
          if (apb_hit) begin
            repeat (4) @(posedge apb_clk);
            #(real'($urandom_range(9000)) / 1000.0);
            apb_rst_n = 1'b1;
          end
        join
      end
    join

    // OUTCOME
    if (status == APB_HUNG)
      return;
    if (!apb_hit && status == APB_ABORTED)
      fail($sformatf("trial %0d: transfer aborted without an APB reset", trial));
    if (op == 2 && status == APB_DONE && !slverr && rdata != ID_VALUE)
      fail($sformatf("trial %0d: ID read across reset returned 0x%08h", trial, rdata));

    // FIRST ACCESS AFTER THE RESETS
    // The APB side leaves reset at the second apb_clk edge after the pin
    // rises, so the probe's setup phase is sampled at the third.
    probe_value = value + 2;
    if (apb_hit)
      repeat (2) @(posedge apb_clk);
    if (probe_delay > 0)
      repeat (probe_delay) @(negedge apb_clk);
    if (op == 3) begin
      apb_transfer(1'b1, REG_WIN_DATA0, 32'h5A5A_0000 | trial, rdata, slverr_first, status_first);
    end else begin
      apb_transfer(1'b1, addr, probe_value, rdata, slverr_first, status_first);
    end
    if (status_first != APB_DONE)
      fail($sformatf("trial %0d: first access after reset did not complete", trial));
    else if (slverr_first && !core_hit)
      fail($sformatf("trial %0d: first access after an APB reset ended with apb_slverr", trial));

    if (op == 3) begin
      reg_read(REG_WIN_DATA0, check);
      if (!slverr_first && check != (32'h5A5A_0000 | trial))
        fail($sformatf("trial %0d: WIN_DATA0 reads 0x%08h after its write", trial, check));
      wait_cycles(200);
      win_read(TARGET_ARRIVAL, 1000, word);
      if (word[31:0] == (32'h5A5A_0000 | trial))
        fail($sformatf("trial %0d: window write served again after reset", trial));
      if (core_hit) begin
        if (word[31:0] != 32'h1000_0000 && !(status == APB_DONE && !slverr && word[31:0] == new_word[31:0]))
          fail($sformatf("trial %0d: arrival word 0x%08h after core reset", trial, word[31:0]));
      end else if (word[31:0] != old_word[31:0] && word[31:0] != new_word[31:0]) begin
        fail($sformatf("trial %0d: arrival word 0x%08h is neither old nor written", trial, word[31:0]));
      end
      win_write(TARGET_ARRIVAL, 1000, 64'h1000_0000);
    end else begin
      // A refused probe leaves the register as the interrupted transfer left it.
      interrupted_ok = (op != 2) && status == APB_DONE && !slverr;
      interrupted_maybe = (op != 2) && (status == APB_ABORTED || interrupted_ok);
      reg_read(addr, check);
      if (!slverr_first) begin
        if (check != probe_value)
          fail($sformatf("trial %0d: 0x%03h reads 0x%08h after the first write 0x%08h",
                         trial, addr, check, probe_value));
      end else if (core_hit) begin
        if (check != reset_value && !(interrupted_ok && check == value))
          fail($sformatf("trial %0d: 0x%03h reads 0x%08h after a core reset and a refused write",
                         trial, addr, check));
      end else if (check != before_value && !(interrupted_maybe && check == value)) begin
        fail($sformatf("trial %0d: 0x%03h reads 0x%08h after an APB reset and a refused write",
                       trial, addr, check));
      end

      // A replay of the interrupted write would show after the probe.
      wait_cycles(100);
      reg_read(addr, check);
      if (!slverr_first && check != probe_value)
        fail($sformatf("trial %0d: 0x%03h changed to 0x%08h after the probe", trial, addr, check));
      reg_write(addr, reset_value);
    end
    if (core_hit) begin
      wait_run();
      reg_write(REG_EPOCH, 300);
    end
  endtask

  task automatic test_resets();
    int ids[$];
    int unsigned quanta[$];
    int trials;

    // Random start: the first reset meets an unreset core.
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    depth_mode = 1;
    wait_cycles(30);
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    repeat (16) @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    wait_run();
    depth_mode = 0;
    reg_write(REG_EPOCH, 300);

    spread_ids(ids, 24, 3, 37);
    foreach (ids[i])
      quanta.push_back($urandom_range(300, 20));
    set_stream(ids, quanta);
    stream_bytes_max = 9000;
    stream_on = 1;
    ready_mode = 1;
    stall_pct = 20;
    apb_timeout = 200;
    wait_cycles(2000);

    trials = 96;
    void'($value$plusargs("probe_delay=%d", probe_delay));
    void'($value$plusargs("trials=%d", trials));
    for (int t = 0; t < trials; t++) begin
      int kind, op;
      int unsigned offset_ps;
      kind = t % 3;
      op = (t / 3) % 4;
      offset_ps = ((t * 1373 + seed * 4999) % 60000);
      reset_trial(t, kind, op, offset_ps);
      wait_cycles($urandom_range(400, 50));
    end

    // Traffic still flows and the counters agree after the last reset.
    wait_cycles(3000);
    stop_stream();
    check_counters();
    check_incast();
    foreach (ids[i])
      if (i % 6 == 0)
        check_arrival(ids[i]);
  endtask

  // WHEEL
  task automatic wheel_phase(input int ids[$], input int unsigned quanta[$], input int stalls,
                             input int slots, input string what);
    share_result_t expected;
    int unsigned   counts[$];
    longint        start;
    int unsigned   capacity;

    read_field(REG_CAP_BASE, capacity);
    untrack();
    set_stream(ids, quanta);
    wait_quiet();
    foreach (ids[i])
      send(ids[i], quanta[i], $urandom_range(1000));
    drain_descriptors();
    wait_recompute();
    expected = expected_share(capacity);
    check_share(ids, expected, what);
    ready_mode = (stalls > 0) ? 1 : 0;
    stall_pct = stalls;
    track_senders(ids, expected, 24);
    snapshot_counts(ids, counts);
    start = cycle;
    wait_cycles(slots * slot_cycles());
    check_rates(ids, expected, counts, cycle - start, stalls == 0, what);
    untrack();
    ready_mode = 0;
    walk_wheel(what);
    foreach (ids[i])
      send(ids[i], 0);
    drain_descriptors();
  endtask

  task automatic test_wheel();
    int ids[$], toggled[$];
    int unsigned quanta[$], counts[$];
    share_result_t expected;
    longint start;

    boot();
    reg_write(REG_EPOCH, 4096);
    wait_epochs(1);

    // Senders due every slot, picks pushed across the slot end by stalls
    for (int n = 1; n <= 12; n += (n < 4 ? 1 : 4)) begin
      spread_ids(ids, n, 40 + n, 5);
      quanta.delete();
      foreach (ids[i])
        quanta.push_back((i % 2 == 0) ? 128 : 127);
      wheel_phase(ids, quanta, 0, 24, $sformatf("slot end, %0d senders", n));
      wheel_phase(ids, quanta, 10 + 7 * n, 40, $sformatf("slot end, %0d senders, stalls", n));
    end

    // Single-entry and two-entry slots meet at the boundary under long stalls
    spread_ids(ids, 3, 200, 1);
    quanta = '{127, 64, 64};
    untrack();
    wait_quiet();
    foreach (ids[i])
      send(ids[i], quanta[i]);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "splice");
    track_senders(ids, expected, 24);
    for (int round = 0; round < 40; round++) begin
      wait_cycles($urandom_range(80, 10));
      ready_mode = 2;
      wait_cycles(20 + (round * 7) % 70);
      ready_mode = 0;
    end
    untrack();
    walk_wheel("splice");
    foreach (ids[i])
      send(ids[i], 0);
    drain_descriptors();

    // Listed senders toggle their demand
    spread_ids(ids, 16, 300, 3);
    quanta.delete();
    foreach (ids[i])
      quanta.push_back(32 + 16 * (i % 4));
    wait_quiet();
    foreach (ids[i])
      send(ids[i], quanta[i]);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "toggling");
    for (int round = 0; round < 120; round++) begin
      int s;
      s = $urandom_range(15);
      send(ids[s], 0);
      wait_cycles($urandom_range(40));
      send(ids[s], quanta[s]);
      wait_cycles($urandom_range(30));
    end
    drain_descriptors();
    wait_cycles(4 * slot_cycles());
    walk_wheel("after toggling");
    track_senders(ids, expected, 24);
    snapshot_counts(ids, counts);
    start = cycle;
    wait_cycles(40 * slot_cycles());
    check_rates(ids, expected, counts, cycle - start, 1, "after toggling");
    untrack();
    foreach (ids[i])
      send(ids[i], 0);
    drain_descriptors();

    // Slot end again with 64-cycle slots
    reg_write(REG_CTRL, 32'h7);
    spread_ids(ids, 6, 500, 7);
    quanta = '{64, 63, 64, 32, 63, 21};
    wheel_phase(ids, quanta, 30, 30, "slot end at S = 64");
    check_counters();
  endtask

  // SHARE
  task automatic share_case(input int ids[$], input int unsigned quanta[$], input int unsigned weights[$],
                            input int unsigned capacity, input string what, output share_result_t expected);
    wait_quiet();
    foreach (ids[i]) begin
      if (weights.size() > i && weights[i] != wt_m[ids[i]])
        set_weight(ids[i], weights[i]);
      send(ids[i], quanta[i], $urandom_range(600));
    end
    reg_write(REG_CAP_BASE, capacity);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(capacity);
    check_share(ids, expected, what);
  endtask

  // Mostly single quanta, with burst senders in banks 1 and 2.
  function automatic int unsigned every_sender_demand(int s);
    if (s % 16 == 5)
      return 2048 + s % 97;
    if (s % 32 == 30)
      return 2048 + s % 53;
    if (s % 7 == 3)
      return 3;
    if (s % 5 == 2)
      return 2;
    return 1;
  endfunction

  task automatic clear_senders(input int ids[$]);
    foreach (ids[i])
      send(ids[i], 0);
    drain_descriptors();
  endtask

  task automatic test_share();
    int ids[$], pair[$];
    int unsigned quanta[$], weights[$], counts[$];
    share_result_t expected;
    longint start;
    int unsigned capacity, value;
    logic [63:0] word;

    boot();

    // First recompute after reset
    reg_write(REG_EPOCH, 4096);
    spread_ids(ids, 40, 11, 25);
    foreach (ids[i]) begin
      quanta.push_back((i % 5 == 0) ? 4095 : $urandom_range(200, 1));
      send(ids[i], quanta[i]);
    end
    drain_descriptors();
    read_field(REG_EPOCH_COUNT, value);
    if (value != 0)
      fail("first epoch started before its time");
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "first recompute");
    check_incast();
    clear_senders(ids);

    // All satisfied: 10, 40 and 50 quanta of 100
    spread_ids(ids, 3, 600, 1);
    share_case(ids, '{10, 40, 50}, '{}, 100, "all satisfied", expected);
    if (expected.allocation[600] != 10 * QUANTUM || expected.allocation[601] != 40 * QUANTUM ||
        expected.allocation[602] != 50 * QUANTUM)
      fail("reference does not satisfy 10, 40, 50 of 100");
    clear_senders(ids);

    // Pending below one quantum still asks for one
    pair = '{700};
    desc_q.push_back(make_desc(700, 17, $urandom_range(255, 1)));
    drain_descriptors();
    reg_write(REG_CAP_BASE, 100);
    check_arrival(700);
    wait_recompute();
    expected = expected_share(100);
    check_share(pair, expected, "partial quantum");
    if (expected.allocation[700] != QUANTUM)
      fail("partial quantum got no allocation in the reference");
    counts = '{gcnt[700]};
    wait_epochs(2);
    if (gcnt[700] == counts[0])
      fail("sender with a partial quantum was never granted");
    clear_senders(pair);

    // Extreme weights 15 against 1
    pair = '{900, 901};
    share_case(pair, '{4095, 4095}, '{15, 1}, 1024, "weights 15 and 1", expected);
    track_senders(pair, expected, 40);
    counts.delete();
    snapshot_counts(pair, counts);
    start = cycle;
    wait_cycles(160 * slot_cycles());
    check_rates(pair, expected, counts, cycle - start, 1, "weights 15 and 1");
    untrack();
    reg_write(REG_CAP_BASE, 4096);
    wait_recompute();
    expected = expected_share(4096);
    check_share(pair, expected, "weights 15 and 1 at full capacity");
    clear_senders(pair);

    // Weight 0 acts as 1
    pair = '{902, 903};
    share_case(pair, '{4095, 4095}, '{0, 2}, 300, "weight 0", expected);
    clear_senders(pair);

    // Random cases, also at 64-cycle slots and an odd epoch length
    for (int c = 0; c < 4; c++) begin
      spread_ids(ids, 30, 17 + 97 * c, 31 + 2 * c);
      quanta.delete();
      weights.delete();
      foreach (ids[i]) begin
        case ($urandom_range(3))
          0: quanta.push_back($urandom_range(8, 1));
          1: quanta.push_back($urandom_range(400, 9));
          2: quanta.push_back($urandom_range(4095, 400));
          default: quanta.push_back(4095);
        endcase
        weights.push_back($urandom_range(15));
      end
      capacity = (c == 3) ? 262143 : $urandom_range(9000, 100);
      if (c == 1)
        reg_write(REG_CTRL, 32'h7);
      if (c == 2) begin
        reg_write(REG_CTRL, 32'h3);
        reg_write(REG_EPOCH, 5000 + $urandom_range(999));
      end
      share_case(ids, quanta, weights, capacity, $sformatf("random case %0d", c), expected);
      clear_senders(ids);
    end

    // Zero capacity parks the senders, and the next allocation brings them back at their rates
    spread_ids(ids, 8, 800, 9);
    quanta.delete();
    foreach (ids[i])
      quanta.push_back(50 + i);
    share_case(ids, quanta, '{}, 4096, "before zero capacity", expected);
    reg_write(REG_CAP_BASE, 0);
    wait_recompute();
    expected = expected_share(0);
    check_share(ids, expected, "zero capacity");
    read_field(REG_CAPACITY, value);
    if (value != 0)
      fail($sformatf("CAPACITY %0d with CAP_BASE 0", value));
    counts.delete();
    snapshot_counts(ids, counts);
    wait_epochs(1);
    wait_cycles(2 * slot_cycles());
    foreach (ids[i])
      if (gcnt[ids[i]] != counts[i])
        fail($sformatf("sender %0d granted in an epoch of zero capacity", ids[i]));
    read_field(REG_BUDGET, value);
    if (value != 0)
      fail($sformatf("BUDGET %0d with zero capacity", value));
    reg_write(REG_CAP_BASE, 4096);
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "after zero capacity");
    track_senders(ids, expected, 24);
    counts.delete();
    snapshot_counts(ids, counts);
    start = cycle;
    wait_cycles(40 * slot_cycles());
    check_rates(ids, expected, counts, cycle - start, 1, "after zero capacity");
    untrack();
    clear_senders(ids);

    // Cycles of a four-pass recompute without traffic
    reg_write(REG_CTRL, 32'h2);
    reg_write(REG_EPOCH, 4096);
    spread_ids(ids, 4, 401, 2);
    share_case(ids, '{10, 20, 30, 200}, '{1, 1, 1, 1}, 100, "four passes", expected);
    read_field(REG_RECOMPUTE, value);
    if (value[18:16] != 4 || value[15:0] > 8 * 1024 / LANES_EXPECTED + 64 ||
        value[15:0] < 4 * 1024 / LANES_EXPECTED + 1024)
      fail($sformatf("four-pass recompute: %0d passes in %0d cycles", value[18:16], value[15:0]));

    // Every sender at once, long intervals
    // Each bank gets an update every four cycles, more than it takes, so the sweep queues and spills
    // its updates. One quantum in an epoch of 65,536 cycles is an interval of 2,048 slots.
    wait_quiet();
    reg_write(REG_EPOCH, 65536);
    reg_write(REG_CAP_BASE, 262143);
    ids.delete();
    for (int s = 0; s < SENDERS; s++) begin
      ids.push_back(s);
      send(s, every_sender_demand(s), $urandom_range(300));
    end
    drain_descriptors();
    check_incast();
    wait_recompute();
    expected = expected_share(262143);
    pair.delete();
    foreach (ids[i])
      if (ids[i] % 32 inside {1, 5, 8, 24} || (ids[i] >= 504 && ids[i] < 520))
        pair.push_back(ids[i]);
    check_share(pair, expected, "every sender");
    read_field(REG_RECOMPUTE, value);
    $display("every sender: recompute took %0d cycles in %0d passes", value[15:0], value[18:16]);
    if (value[15:0] > 8 * 1024 / LANES_EXPECTED + 64)
      fail($sformatf("every sender: recompute took %0d cycles, bound %0d", value[15:0],
                     8 * 1024 / LANES_EXPECTED + 64));
    clear_senders(ids);
    check_incast();
    check_counters();
  endtask

  // ONE BANK
  // At 2,048 slots per epoch, words 4k+1 ask for one quantum, words 4k+3 for more than Es and the rest for
  // half of Es.
  function automatic int unsigned saturating_demand(int word);
    case (word % 4)
      1: return 1;
      3: return 2048 + word;
      default: return 1024;
    endcase
  endfunction

  task automatic test_onebank();
    int ids[$], bank2[$];
    int banks[$] = '{1, 2, 3, 0};
    int unsigned quanta[$], counts[$], status;
    share_result_t expected;
    real gbps, mhz;
    longint start;
    logic [63:0] word;
    logic [31:0] id_value;

    boot();

    // A descriptor stream of distinct senders in one bank
    spread_ids(bank2, 64, 2, 4);
    quanta.delete();
    foreach (bank2[i])
      quanta.push_back($urandom_range(60, 1));
    set_stream(bank2, quanta);
    stream_bytes_max = 70000;
    reg_write(REG_EPOCH, 4096);
    apb_timeout = 2000;
    dm_count = 0;
    dm_on = 1;
    stream_on = 1;
    cap_poll_on = 1;
    fork
      cap_poller();
      begin
        wait_cycles(7000);
        stream_on = 0;
      end
    join_none
    wait_cycles(2000);
    cap_poll_on = 0;
    win_read(TARGET_ARRIVAL, 998, word);
    if (word[31:0] != 32'h1000_0000)
      fail($sformatf("window read during the stream returned 0x%08h", word[31:0]));
    reg_read(REG_ID, id_value);
    if (id_value != ID_VALUE)
      fail("ID read during the stream is wrong");
    while (stream_on)
      @(posedge clk);
    drain_descriptors();
    dm_on = 0;
    mhz = (dm_count < 2) ? 0.0 : real'(dm_count - 1) * 1000.0 / (real'(dm_last - dm_first) * period_ns);
    $display("one-bank descriptor stream: %0.2f per us", mhz);
    if (mhz < 450.0)
      fail($sformatf("one-bank descriptor stream taken at %0.2f per us", mhz));
    foreach (bank2[i])
      if (i % 8 == 0)
        check_arrival(bank2[i]);
    check_counters();
    wait_recompute();
    clear_senders(bank2);
    apb_timeout = 600;

    // Interval updates while picks saturate one bank
    reg_write(REG_EPOCH, 8192);
    wait_quiet();
    spread_ids(ids, 64, 0, 4);
    quanta.delete();
    foreach (ids[i]) begin
      quanta.push_back(4095);
      send(ids[i], 4095);
    end
    drain_descriptors();
    wait_recompute();
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "one bank, equal weights");
    snapshot_counts(ids, counts);
    start = cycle;
    measure_grants(2 * 8192, gbps);
    $display("one-bank grants: %0.1f Gb/s", gbps);
    if (gbps < 800.0)
      fail($sformatf("one-bank grant throughput %0.1f Gb/s below 800", gbps));
    check_rates(ids, expected, counts, cycle - start, 0, "one bank, equal weights");

    for (int i = 0; i < 32; i++)
      set_weight(ids[2 * i + 1], 3);
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "one bank, new weights");
    snapshot_counts(ids, counts);
    start = cycle;
    measure_grants(2 * 8192, gbps);
    $display("one-bank grants after the update: %0.1f Gb/s", gbps);
    if (gbps < 800.0)
      fail($sformatf("one-bank grant throughput %0.1f Gb/s below 800 after the update", gbps));
    check_rates(ids, expected, counts, cycle - start, 0, "one bank, new weights");
    check_counters();

    // Sweep updates into a bank whose picks saturate it
    // The bank takes one update per window while the sweep brings one every four cycles, so its update queue
    // fills and the share engine spills. The senders come in four runs of 16 words with gaps of 16, so the
    // queue also drains and fills again. The words alternate between intervals of 2 and 2,048 slots and
    // burst mode, so a field taken from the wrong queue entry, or a lost bit 17, shows in the word read back.
    clear_senders(ids);
    wait_quiet();
    reg_write(REG_EPOCH, 65536);
    reg_write(REG_CAP_BASE, 262143);
    foreach (banks[b]) begin
      ids.delete();
      for (int i = 0; i < 64; i++)
        ids.push_back(4 * ((i / 16) * 32 + i % 16) + banks[b]);
      foreach (ids[i])
        send(ids[i], saturating_demand(ids[i] / 4));
      drain_descriptors();
      wait_recompute();
      expected = expected_share(262143);

      // Stop the picks so that the two updates still queued in the bank land before the readback.
      reg_write(REG_CTRL, sh_ctrl & ~32'h1);
      wait_cycles(64);
      check_share(ids, expected, $sformatf("bank %0d under saturated picks", banks[b]));
      reg_write(REG_CTRL, sh_ctrl | 32'h1);
      if (b < banks.size() - 1)
        clear_senders(ids);
    end

    // Core reset in the middle of such a sweep
    // The four runs of words leave the bank's update queue empty for a few cycles between runs, where a reset
    // tests nothing. Bank 0 therefore gets 64 consecutive words for this step. They keep the queue full from
    // about 550 to 1,950 cycles after the start, and the reset is aimed at the middle. A queued update that
    // survives the reset would land after the initialization sweep and leave a nonzero grant word.
    clear_senders(ids);
    ids.delete();
    for (int w = 0; w < 64; w++)
      ids.push_back(4 * w);
    foreach (ids[i])
      send(ids[i], saturating_demand(i));
    drain_descriptors();
    start = cycle;
    do begin
      wait_cycles(16);
      read_field(REG_STATUS, status);
    end while (!status[1] && cycle - start < 80000);
    if (!status[1])
      fail("no recompute started for the reset in the sweep");
    wait_cycles(1150);
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_run();
    wait_cycles(64);
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word != '0)
        fail($sformatf("grant word of sender %0d reads 0x%016h after a core reset", ids[i], word));
    end
  endtask

  // PORTS
  task automatic test_ports();
    int ids[$], fresh[$];
    int unsigned quanta[$];
    share_result_t expected;
    logic [63:0] word, parked;
    int unsigned in_wheel0, in_wheel1;
    longint start, latency, bound;

    boot();
    reg_write(REG_EPOCH, 4096);

    // Saturating offer and random grant stalls
    spread_ids(ids, 20, 5, 51);
    foreach (ids[i])
      quanta.push_back($urandom_range(120, 10));
    set_stream(ids, quanta);
    stream_bytes_max = 255;
    stream_on = 1;
    ready_mode = 1;
    stall_pct = 35;
    depth_mode = 1;
    wait_epochs(2);
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "ports");
    track_senders(ids, expected, 48);
    wait_cycles(8000);
    untrack();
    stall_pct = 70;
    wait_cycles(4000);
    ready_mode = 0;
    desc_gap_pct = 60;
    wait_cycles(3000);
    stop_stream();
    desc_gap_pct = 0;
    check_counters();
    foreach (ids[i])
      if (i % 5 == 0)
        check_arrival(ids[i]);

    // A sender never active since reset is paced at the default interval at once
    wait_recompute();
    fresh = '{777};
    send(777, 30);
    drain_descriptors();
    start = cycle;
    while (gcnt[777] == 0 && cycle - start < 8 * slot_cycles())
      @(posedge clk);
    if (gcnt[777] == 0)
      fail("newly active sender not granted within 8 slots");
    else if (last_pick[777] - act_at[777] > 3 * slot_cycles() + 24)
      fail($sformatf("newly active sender first granted after %0d cycles", last_pick[777] - act_at[777]));
    win_read(TARGET_GRANT, 777, word);
    if (word[19:0] != DEFAULT_INTERVAL_RESET)
      fail($sformatf("newly active sender has interval 0x%05h", word[19:0]));

    reg_write(REG_DEFAULT_INTERVAL, 32'h80);
    wait_recompute();
    send(778, 30);
    drain_descriptors();
    wait_cycles(4 * slot_cycles());
    win_read(TARGET_GRANT, 778, word);
    if (word[19:0] != 32'h80)
      fail($sformatf("sender inserted after DEFAULT_INTERVAL 0x80 has interval 0x%05h", word[19:0]));
    if (gcnt[778] == 0)
      fail("sender inserted at interval 2.0 not granted within 4 slots");

    // A sender left with no allocation is parked, leaves the wheel soon after it goes idle, and comes back as
    // a new sender at the default interval
    reg_write(REG_CAP_BASE, 0);
    send(779, 40);
    drain_descriptors();
    wait_recompute();
    win_read(TARGET_GRANT, 779, word);
    if (word[31:0] != 0)
      fail($sformatf("sender with no allocation has word 0x%08h", word[31:0]));
    // The other senders lost their allocation too, and IN_WHEEL settles once their next picks park them
    wait_cycles(40 * slot_cycles());
    win_read(TARGET_GRANT, 779, word);
    if (word[63:53] != {1'b0, 10'h3FF})
      fail($sformatf("sender with no allocation not parked, link field 0x%03h valid %0b", word[62:53], word[63]));
    parked = word;
    read_field(REG_IN_WHEEL, in_wheel0);
    send(779, 0);
    drain_descriptors();
    wait_cycles(2 * slot_cycles());
    win_read(TARGET_GRANT, 779, word);
    if (word != parked)
      fail($sformatf("idle parked sender reads 0x%016h %0d cycles after its idle descriptor, expected its parked word 0x%016h",
                     word, apb_done_cycle - inact_at[779], parked));
    read_field(REG_IN_WHEEL, in_wheel1);
    if (in_wheel1 != in_wheel0)
      fail($sformatf("IN_WHEEL moved from %0d to %0d when an idle parked sender left the wheel", in_wheel0, in_wheel1));
    reg_write(REG_CAP_BASE, 4096);
    wait_epochs(1);
    wait_recompute();
    win_read(TARGET_GRANT, 779, word);
    if (word != parked)
      fail($sformatf("idle sender off the wheel reads 0x%016h after a recompute that gave it no update, expected 0x%016h",
                     word, parked));
    send(779, 40);
    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA;
    wait_first_grant(779, 8 * slot_cycles(), latency);
    if (!granted_since_active(779) || latency > bound)
      fail($sformatf("sender back from idle %s %0d cycles after its descriptor, bound %0d", first_grant_state(779),
                     latency, bound));
    win_read(TARGET_GRANT, 779, word);
    if (word[19:0] != sh_default_interval || word[31:20] != 0)
      fail($sformatf("sender back from idle has interval 0x%05h per_slot 0x%03h, expected DEFAULT_INTERVAL 0x%05h",
                     word[19:0], word[31:20], sh_default_interval));
    check_counters();
  endtask

  // REGISTERS
  typedef struct packed { logic [11:0] addr; logic [31:0] reset; logic [31:0] mask; } rw_reg_t;

  function automatic rw_reg_t rw_reg(logic [11:0] addr, logic [31:0] reset, logic [31:0] mask);
    return '{addr, reset, mask};
  endfunction

  task automatic test_regs();
    logic [31:0] value;
    bit          slverr;
    apb_status_t status;
    logic [63:0] word, pattern;
    int unsigned epochs0, epochs1, skipped0, skipped1, slot0, slot1;
    longint start;
    rw_reg_t rw [11];
    logic [11:0] ro [15];
    logic [11:0] unlisted [8];
    longint sweep_command;

    rw[0]  = rw_reg(REG_CTRL, 32'h3, 32'h7);
    rw[1]  = rw_reg(REG_EPOCH, 8192, 32'h3FFFF);
    rw[2]  = rw_reg(REG_CAP_BASE, 4096, 32'h3FFFF);
    rw[3]  = rw_reg(REG_DEPTH_TARGET, 32'hFFFFF, 32'hFFFFF);
    rw[4]  = rw_reg(REG_DEPTH_GAIN, 0, 32'hFF);
    rw[5]  = rw_reg(REG_INCAST_FREE, 1024, 32'h7FF);
    rw[6]  = rw_reg(REG_INCAST_GAIN, 0, 32'hFF);
    rw[7]  = rw_reg(REG_DEFAULT_WEIGHT, 1, 32'hF);
    rw[8]  = rw_reg(REG_DEFAULT_INTERVAL, 32'h40, 32'hFFFFF);
    rw[9]  = rw_reg(REG_WIN_ADDR, 0, 32'h703FF);
    rw[10] = rw_reg(REG_WIN_DATA0, 0, 32'hFFFF_FFFF);
    ro = '{REG_ID, REG_INCAST, REG_CAPACITY, REG_LEVEL, REG_RECOMPUTE, REG_SKIPPED,
           REG_EPOCH_COUNT, REG_BUDGET, REG_GRANTS, REG_DESCRIPTORS, REG_SLOT, REG_HEAD,
           REG_IN_WHEEL, REG_ID, REG_ID};
    unlisted = '{12'h028, 12'h03C, 12'h074, 12'h07C, 12'h090, 12'h100, 12'h7FC, 12'hFFC};

    // FIRST ACCESS DURING THE SWEEP
    rst_n = 1'b0;
    apb_rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    apb_rst_n = 1'b1;

    // The first request may be up before the core leaves reset, so it may be refused.
    apb_transfer(1'b0, REG_STATUS, 32'h0, value, slverr, status);
    if (status != APB_DONE)
      fail("first access after reset did not complete");
    reg_read(REG_STATUS, value);
    if (apb_done_cycle - rise_cycle < 250 && value[0])
      fail("INIT_DONE set during the sweep");
    reg_expect(REG_ID, ID_VALUE, "ID during the sweep");
    reg_expect(REG_SLOT, 0, "SLOT during the sweep");
    wait_run();
    wait_cycles(32);
    reg_read(REG_STATUS, value);
    if (!value[0])
      fail("INIT_DONE clear after the sweep");

    // RESET VALUES
    foreach (rw[i])
      reg_expect(rw[i].addr, rw[i].reset, "reset value");
    reg_expect(REG_WIN_DATA1, 0, "reset value");
    foreach (ro[i])
      if (ro[i] != REG_ID && ro[i] != REG_SLOT)
        reg_expect(ro[i], 0, "reset value");

    // READ-WRITE FIELDS
    reg_write(REG_CTRL, 32'h2);
    foreach (rw[i]) begin
      reg_write(rw[i].addr, 32'hFFFF_FFFF);
      reg_expect(rw[i].addr, rw[i].mask, "all ones");
      reg_write(rw[i].addr, 32'h0);
      reg_expect(rw[i].addr, 32'h0, "all zeros");
      reg_write(rw[i].addr, 32'hA5A5_A5A5);
      reg_expect(rw[i].addr, 32'hA5A5_A5A5 & rw[i].mask, "pattern");
    end
    reg_write(REG_WIN_DATA1, 32'h5A5A_C3C3);
    reg_expect(REG_WIN_DATA1, 32'h5A5A_C3C3, "WIN_DATA1 pattern");
    foreach (rw[i])
      if (rw[i].addr != REG_CTRL)
        reg_write(rw[i].addr, rw[i].reset);
    reg_write(REG_CTRL, 32'h2);

    // ERRORS CHANGE NOTHING
    foreach (ro[i])
      reg_expect_error(1'b1, ro[i]);
    reg_expect(REG_ID, ID_VALUE, "ID after a write");
    reg_expect(REG_GRANTS, 0, "GRANTS after a write");
    foreach (unlisted[i]) begin
      reg_expect_error(1'b0, unlisted[i]);
      reg_expect_error(1'b1, unlisted[i]);
    end
    foreach (rw[i])
      if (rw[i].addr != REG_CTRL)
        reg_expect(rw[i].addr, rw[i].reset, "after refused writes");
    reg_expect(REG_CTRL, 32'h2, "after refused writes");

    // WINDOW TARGETS
    do begin
      wait_cycles(16);
      reg_read(REG_STATUS, value);
    end while (value[2]);
    win_write(TARGET_ARRIVAL, 33, 64'h5ABC_D000);
    win_read(TARGET_ARRIVAL, 33, word);
    if (word[31:0] != 32'h5ABC_D000)
      fail($sformatf("arrival word reads 0x%08h after a whole-word write", word[31:0]));
    win_write(TARGET_WEIGHT, 33, 64'hA000_0FFF);
    win_read(TARGET_ARRIVAL, 33, word);
    if (word[31:0] != 32'hABC_D000 + 32'hA000_0000)
      fail($sformatf("arrival word reads 0x%08h after a weight write", word[31:0]));
    win_write(TARGET_ARRIVAL, 33, 64'h1000_0000);

    pattern = 64'h0123_4567_89AB_CDEF;
    win_write(TARGET_GRANT, 77, pattern);
    win_read(TARGET_GRANT, 77, word);
    if (word != pattern)
      fail($sformatf("grant word reads 0x%016h after a whole-word write", word));
    win_write(TARGET_INTERVAL, 77, 64'hFFFF_FFFF_FEDC_BA98);
    win_read(TARGET_GRANT, 77, word);
    if (word != 64'h0123_4567_FEDC_BA98)
      fail($sformatf("grant word reads 0x%016h after an interval write", word));
    win_write(TARGET_GRANT, 77, 64'h0);

    pattern = 64'hDEAD_BEEF_0BAD_F00D;
    win_write(TARGET_WHEEL, 100, pattern);
    win_read(TARGET_WHEEL, 100, word);
    if (word != pattern)
      fail($sformatf("wheel word reads 0x%016h after a write", word));
    win_write(TARGET_WHEEL, 100, 64'h0);
    win_read(TARGET_WHEEL, 100, word);
    if (word != 64'h0)
      fail("wheel word not cleared");

    for (int target = 5; target < 8; target++) begin
      reg_write(REG_WIN_ADDR, (target << 16) | 12);
      reg_write(REG_WIN_DATA0, 32'h1234_5678);
      reg_expect_error(1'b1, REG_WIN_CMD);
      reg_expect(REG_WIN_DATA0, 32'h1234_5678, "WIN_DATA0 after a refused target");
    end
    reg_write(REG_CTRL, 32'h3);

    // EPOCH TIMER
    reg_write(REG_EPOCH, 16);
    read_field(REG_EPOCH_COUNT, epochs0);
    start = cycle;
    wait_cycles(8192);
    read_field(REG_EPOCH_COUNT, epochs1);
    if (((epochs1 - epochs0) & 16'hFFFF) < (cycle - start) / 256 - 2 ||
        ((epochs1 - epochs0) & 16'hFFFF) > (cycle - start) / 256 + 2)
      fail($sformatf("EPOCH 16: %0d epochs in %0d cycles", (epochs1 - epochs0) & 16'hFFFF, cycle - start));
    reg_write(REG_EPOCH, 1000);
    read_field(REG_EPOCH_COUNT, epochs0);
    read_field(REG_SKIPPED, skipped0);
    start = cycle;
    wait_cycles(12000);
    read_field(REG_EPOCH_COUNT, epochs1);
    read_field(REG_SKIPPED, skipped1);
    if (((epochs1 - epochs0) & 16'hFFFF) < (cycle - start) / 1000 - 2 ||
        ((epochs1 - epochs0) & 16'hFFFF) > (cycle - start) / 1000 + 2)
      fail($sformatf("EPOCH 1000: %0d epochs in %0d cycles", (epochs1 - epochs0) & 16'hFFFF, cycle - start));
    if (skipped1 == skipped0)
      fail("no epoch start skipped at 1000-cycle epochs");
    reg_write(REG_EPOCH, 8192);
    wait_recompute();
    read_field(REG_SKIPPED, skipped0);
    wait_epochs(1);
    wait_recompute();
    read_field(REG_SKIPPED, skipped1);
    if (skipped1 != skipped0)
      fail("epoch start skipped at 8192-cycle epochs");

    // SLOT TIMER
    for (int mode = 0; mode < 3; mode++) begin
      int unsigned expect_slots;
      reg_write(REG_CTRL, mode == 0 ? 32'h3 : (mode == 1 ? 32'h7 : 32'h2));
      read_field(REG_SLOT, slot0);
      start = cycle;
      wait_cycles(3200);
      read_field(REG_SLOT, slot1);
      expect_slots = (mode == 2) ? 0 : int'((cycle - start) / (mode == 0 ? 32 : 64));
      if (mode == 2 ? (slot1 != slot0) :
          ((((slot1 - slot0) & 255) + 1 < (expect_slots & 255)) || (((slot1 - slot0) & 255) > (expect_slots & 255) + 1)))
        fail($sformatf("SLOT moved %0d in %0d cycles in mode %0d", (slot1 - slot0) & 255, cycle - start, mode));
    end
    reg_write(REG_CTRL, 32'h3);

    // COUNTERS
    for (int s = 0; s < 5; s++)
      send(20 + s, 3 + s, 256 * s + 7);
    drain_descriptors();
    check_incast();
    send(21, 0);
    send(23, 0);
    drain_descriptors();
    check_incast();
    wait_epochs(2);
    check_counters();
    for (int s = 0; s < 5; s++)
      check_arrival(20 + s);
    reg_expect(REG_HEAD, 32'h0, "HEAD with no sender listed");

    // WINDOW WRITE DURING THE SWEEP
    // The last arrival word is swept last, so a write performed early would be overwritten.
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_cycles(8);
    reg_write(REG_WIN_ADDR, (TARGET_ARRIVAL << 16) | 1023);
    reg_write(REG_WIN_DATA0, 32'h7AB5_C000);
    sweep_command = cycle - rise_cycle;
    reg_write(REG_WIN_CMD, 2);
    $display("window write issued %0d cycles after rst_n rose, completed after %0d", sweep_command,
             apb_done_cycle - rise_cycle);
    if (sweep_command >= 240)
      fail($sformatf("window write issued %0d cycles after rst_n rose, too late for the sweep", sweep_command));
    if (apb_done_cycle - rise_cycle < 256)
      fail($sformatf("window write issued during the sweep completed %0d cycles after rst_n rose",
                     apb_done_cycle - rise_cycle));
    wait_run();
    win_read(TARGET_ARRIVAL, 1023, word);
    if (word[31:0] != 32'h7AB5_C000)
      fail($sformatf("arrival word written during the sweep reads 0x%08h", word[31:0]));
  endtask

  // SKIP SEEN
  // SKIPPED and STATUS are read in separate transfers, so a check brackets the count between two
  // reads of STATUS. The first STATUS read cannot see the flag before the count has moved, and the
  // second one must see it once the count has moved.
  task automatic skip_poll(input int unsigned pre_clear, input int unsigned post_clear, input string what,
                           output int unsigned count);
    logic [31:0] first, last;
    reg_read(REG_STATUS, first);
    read_field(REG_SKIPPED, count);
    reg_read(REG_STATUS, last);
    if (first[3] && count == pre_clear)
      fail($sformatf("%s: SKIP_SEEN set while SKIPPED stayed at %0d", what, pre_clear));
    if (count != post_clear && !last[3])
      fail($sformatf("%s: SKIPPED moved from %0d to %0d without SKIP_SEEN", what, post_clear, count));
  endtask

  task automatic skip_wait(input int unsigned pre_clear, input int unsigned post_clear, input string what,
                           output int unsigned count);
    longint start;
    start = cycle;
    do
      skip_poll(pre_clear, post_clear, what, count);
    while (count == post_clear && cycle - start < 20000);
    if (count == post_clear)
      fail($sformatf("%s: no start skipped in %0d cycles", what, cycle - start));
  endtask

  task automatic status_expect(input logic [3:0] expected, input string what);
    logic [31:0] value;
    reg_read(REG_STATUS, value);
    if (value !== {28'h0, expected})
      fail($sformatf("%s: STATUS reads 0x%08h, expected 0x%08h", what, value, {28'h0, expected}));
  endtask

  task automatic test_skipseen();
    logic [31:0] value;
    bit          slverr;
    apb_status_t status;
    int unsigned count_before, count_after, count_held;

    boot();

    // AFTER RESET
    reg_expect(REG_ID, ID_VALUE, "ID");
    reg_expect(REG_SKIPPED, 0, "SKIPPED after reset");
    reg_read(REG_STATUS, value);
    if (value[3])
      fail("SKIP_SEEN set after reset");
    if (!value[0])
      fail("INIT_DONE clear after the sweep");

    // Every recompute ends inside an 8192-cycle epoch, so no start is skipped.
    wait_epochs(2);
    reg_read(REG_STATUS, value);
    if (value[3])
      fail("SKIP_SEEN set by epochs that skipped nothing");
    reg_expect(REG_SKIPPED, 0, "SKIPPED at 8192-cycle epochs");

    // RISE WITH THE COUNT
    // A recompute of about 2,100 cycles spans two starts of a 1000-cycle epoch.
    reg_write(REG_EPOCH, 1000);
    skip_wait(0, 0, "first skip", count_after);

    // CLEAR AND RISE AGAIN
    for (int round = 0; round < 4; round++) begin
      read_field(REG_SKIPPED, count_before);
      reg_write(REG_STATUS, 32'h8);
      read_field(REG_SKIPPED, count_held);
      skip_wait(count_before, count_held, $sformatf("round %0d", round), count_after);
    end

    // HOLD
    // The share engine is stopped before the writes, so a new skip cannot hide a lost flag.
    reg_write(REG_CTRL, 32'h0);
    do begin
      wait_cycles(16);
      reg_read(REG_STATUS, value);
    end while (value[2:1] != 2'b00);
    read_field(REG_SKIPPED, count_held);
    status_expect(4'h9, "stopped with a skip seen");
    reg_write(REG_STATUS, 32'h0);
    status_expect(4'h9, "after a write of 0");
    reg_write(REG_STATUS, 32'hFFFF_FFF7);
    status_expect(4'h9, "after a write of all ones but bit 3");
    reg_write(REG_EPOCH, 1000);
    reg_write(REG_WIN_DATA0, 32'h8);
    reg_expect_error(1'b1, REG_SKIPPED);
    status_expect(4'h9, "after writes of bit 3 to other registers");
    apb_transfer(1'b0, REG_STATUS, 32'hFFFF_FFFF, value, slverr, status);
    if (status != APB_DONE || slverr)
      fail("read of STATUS with write data did not complete cleanly");
    status_expect(4'h9, "after a read with bit 3 in the write data");
    reg_expect(REG_CTRL, 32'h0, "CTRL after STATUS writes");
    reg_expect(REG_EPOCH, 1000, "EPOCH after STATUS writes");

    // CLEAR
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    status_expect(4'h1, "after a write of all ones");
    reg_write(REG_STATUS, 32'h8);
    status_expect(4'h1, "after a second write of 1");
    reg_expect(REG_SKIPPED, count_held, "SKIPPED after the writes to STATUS");
    wait_epochs(2);
    status_expect(4'h1, "stopped share engine, epochs running");

    // RESETS
    reg_write(REG_CTRL, 32'h3);
    read_field(REG_SKIPPED, count_held);
    skip_wait(count_held, count_held, "after the clear", count_after);
    reg_write(REG_CTRL, 32'h0);
    apb_rst_n = 1'b0;
    repeat (4) @(posedge apb_clk);
    apb_rst_n = 1'b1;
    repeat (3) @(posedge apb_clk);
    reg_read(REG_STATUS, value);
    if (!value[3])
      fail("SKIP_SEEN cleared by a reset of the APB side alone");
    rst_n = 1'b0;
    wait_cycles(20);
    rst_n = 1'b1;
    wait_run();
    reg_read(REG_STATUS, value);
    if (value[3])
      fail("SKIP_SEEN set after a core reset");
    reg_expect(REG_SKIPPED, 0, "SKIPPED after a core reset");
    reg_expect(REG_ID, ID_VALUE, "ID after the test");
  endtask

  // INCAST AND RATE CONTROLLER
  task automatic test_incast();
    int ids[$], crowd[$];
    int unsigned quanta[$], value, incast, status;
    int expected_cap;

    boot();
    reg_write(REG_EPOCH, 4096);
    reg_write(REG_CAP_BASE, 2048);
    reg_write(REG_INCAST_FREE, 8);
    reg_write(REG_INCAST_GAIN, 16);
    cap_bound = 4096;
    cap_poll_on = 1;
    fork
      cap_poller();
    join_none

    spread_ids(ids, 8, 1, 9);
    foreach (ids[i]) begin
      quanta.push_back(4095);
      send(ids[i], 4095);
    end
    drain_descriptors();
    wait_recompute();
    check_incast();

    // Incast during the recompute
    spread_ids(crowd, 100, 500, 3);
    for (int round = 0; round < 3; round++) begin
      do begin
        wait_cycles(8);
        read_field(REG_STATUS, status);
      end while (!status[1]);
      foreach (crowd[i])
        send(crowd[i], 4095, 100);
      drain_descriptors();
      wait_recompute();
      check_incast();
      wait_recompute();
      read_field(REG_INCAST, incast);
      read_field(REG_CAPACITY, value);
      expected_cap = 2048 - (int'(incast) - 8) * 16;
      if (expected_cap < 0)
        expected_cap = 0;
      if (value != expected_cap)
        fail($sformatf("CAPACITY %0d with %0d active senders, expected %0d", value, incast, expected_cap));
      do begin
        wait_cycles(8);
        read_field(REG_STATUS, status);
      end while (!status[1]);
      foreach (crowd[i])
        send(crowd[i], 0);
      drain_descriptors();
      wait_recompute();
      wait_recompute();
      read_field(REG_CAPACITY, value);
      if (value != 2048)
        fail($sformatf("CAPACITY %0d after the incast left", value));
    end

    // Capacity cut to zero
    reg_write(REG_CAP_BASE, 2000);
    reg_write(REG_INCAST_FREE, 0);
    reg_write(REG_INCAST_GAIN, 255);
    wait_recompute();
    wait_recompute();
    read_field(REG_CAPACITY, value);
    if (value != 0)
      fail($sformatf("CAPACITY %0d with a cut above CAP_BASE", value));
    reg_write(REG_INCAST_GAIN, 0);

    // Depth cut in 4.4 steps
    reg_write(REG_INCAST_FREE, 1);
    reg_write(REG_INCAST_GAIN, 7);
    reg_write(REG_DEPTH_TARGET, 100);
    reg_write(REG_DEPTH_GAIN, 32'h18);
    reg_write(REG_CAP_BASE, 4096);
    depth_mode = 0;
    depth_value = 300;
    wait_recompute();
    wait_recompute();
    read_field(REG_CAPACITY, value);
    if (value != 4096 - ((200 * 24) >> 4) - (8 - 1) * 7)
      fail($sformatf("CAPACITY %0d with depth and incast cuts, expected %0d", value,
                     4096 - ((200 * 24) >> 4) - (8 - 1) * 7));
    depth_value = 50;
    wait_recompute();
    wait_recompute();
    read_field(REG_CAPACITY, value);
    if (value != 4096 - 49)
      fail($sformatf("CAPACITY %0d below the depth target, expected %0d", value, 4096 - 49));
    depth_value = 20'hFFFFF;
    reg_write(REG_DEPTH_GAIN, 32'hFF);
    wait_recompute();
    wait_recompute();
    read_field(REG_CAPACITY, value);
    if (value != 0)
      fail($sformatf("CAPACITY %0d with a full queue, expected 0", value));
    depth_value = 0;
    cap_poll_on = 0;
    clear_senders(ids);
    check_counters();
  endtask

  // WEIGHTS AGAINST A DESCRIPTOR STREAM
  task automatic test_weights();
    int one[$], ids[$];
    int unsigned quanta[$];
    share_result_t expected;
    logic [63:0] word;
    logic [63:0] sent[$];
    int unsigned base_bytes, base_weight;
    bit matched;

    boot();
    reg_write(REG_EPOCH, 4096);

    // Weight writes to one streaming sender
    one = '{5};
    set_stream(one, '{900});
    stream_bytes_max = 3000;
    stream_on = 1;
    for (int i = 0; i < 12; i++) begin
      wait_cycles($urandom_range(60));
      set_weight(5, 1 + (i * 5) % 15);
    end
    stop_stream();
    check_arrival(5);

    // Two senders of one bank alternate, so the write-back entry changes hands
    ids = '{9, 13};
    set_stream(ids, '{700, 4095});
    stream_on = 1;
    for (int i = 0; i < 12; i++) begin
      wait_cycles($urandom_range(40));
      set_weight(ids[i % 2], 15 - i);
    end
    stop_stream();
    check_arrival(9);
    check_arrival(13);

    // Whole-word write during a stream: descriptor fields follow the later of the two
    for (int i = 0; i < 6; i++) begin
      sent.delete();
      base_bytes = bytes_m[5];
      for (int k = 0; k < 20; k++) begin
        logic [63:0] d;
        d = make_desc(5, $urandom_range(5000), pending_for(10 + k));
        sent.push_back(d);
        desc_q.push_back(d);
      end
      word = {32'h0, 4'(3 + i), 8'(i * 17), 8'(i * 5), 12'd77};
      desc_gap_pct = 90 + i;
      fork
        win_write(TARGET_ARRIVAL, 5, word);
      join_none
      drain_descriptors();
      desc_gap_pct = 0;
      wait_cycles(600);
      while (apb_lock)
        @(posedge clk);
      wt_m[5] = 3 + i;
      win_read(TARGET_ARRIVAL, 5, word);
      matched = 0;
      for (int split = 0; split <= 20; split++) begin
        bit [15:0] bytes;
        int unsigned demand;
        bytes = {8'(i * 5), 8'(i * 17)};
        demand = (split == 20) ? 77 : demand_of(sent[19][63:32]);
        for (int k = split; k < 20; k++)
          bytes += sent[k][25:10];
        if (word[11:0] == demand && word[19:12] == bytes[15:8] && word[27:20] == bytes[7:0])
          matched = 1;
      end
      if (!matched || word[31:28] != 3 + i)
        fail($sformatf("arrival word 0x%08h fits no order of a whole-word write and its stream", word[31:0]));
      bytes_m[5] = {word[19:12], word[27:20]};
      dem_m[5] = word[11:0];
    end

    // The last weight is the one the share engine uses
    send(5, 4095);
    ids = '{5, 6};
    send(6, 4095);
    set_weight(6, 2);
    set_weight(5, 9);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "weights after streams");
    set_stream(ids, '{4095, 4095});
    stream_on = 1;
    set_weight(5, 4);
    set_weight(6, 12);
    wait_cycles(500);
    stop_stream();
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "weights written during a stream");
    check_arrival(5);
    check_arrival(6);
    check_counters();
  endtask

  // RATES
  task automatic test_rates();
    int ids[$];
    int unsigned quanta[$], weights[$], counts[$];
    share_result_t expected;
    longint start;

    boot();
    reg_write(REG_EPOCH, 8192);
    reg_write(REG_CAP_BASE, 2400);
    wait_epochs(1);
    wait_quiet();
    spread_ids(ids, 40, 3 + seed, 23);
    foreach (ids[i]) begin
      quanta.push_back((i < 4) ? 4095 : $urandom_range(120, 2));
      weights.push_back($urandom_range(15, 1));
      set_weight(ids[i], weights[i]);
      send(ids[i], quanta[i], $urandom_range(4000));
    end
    reg_write(REG_CAP_BASE, 2400);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(2400);
    check_share(ids, expected, "rates");
    track_senders(ids, expected, 40);
    snapshot_counts(ids, counts);
    start = cycle;
    wait_cycles(3 * 8192);
    check_rates(ids, expected, counts, cycle - start, 1, "rates");
    untrack();

    // Same senders with random stalls; only the upper bound holds
    ready_mode = 1;
    stall_pct = 25;
    snapshot_counts(ids, counts);
    start = cycle;
    wait_cycles(2 * 8192);
    check_rates(ids, expected, counts, cycle - start, 0, "rates with stalls");
    ready_mode = 0;
    walk_wheel("rates");
    check_counters();
  endtask

  // PARKING
  // Returns the cycle in which a read of STATUS first showed the recompute that started after the call as
  // ended.
  task automatic wait_recompute_end(output longint ended);
    int unsigned epoch0, epoch1, status;
    read_field(REG_EPOCH_COUNT, epoch0);
    do begin
      wait_cycles(32);
      read_field(REG_EPOCH_COUNT, epoch1);
    end while (epoch1 == epoch0);
    do begin
      wait_cycles(8);
      read_field(REG_STATUS, status);
    end while (status[1]);
    ended = apb_done_cycle;
  endtask

  task automatic test_park();
    int ids[$];
    int unsigned counts[$], value;
    share_result_t expected;
    logic [63:0] word;
    longint ended, deadline, late, worst;
    longint first [SENDERS];
    bit pending;

    boot();

    // GRANTED EVERY FOUR SLOTS
    spread_ids(ids, 8, 130, 37);
    wait_quiet();
    foreach (ids[i])
      send(ids[i], 64);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "park, before");
    foreach (ids[i])
      if (expected.interval[ids[i]] != 32'h100)
        fail($sformatf("park: reference gives sender %0d interval 0x%05h", ids[i], expected.interval[ids[i]]));
    track_senders(ids, expected, 24);
    snapshot_counts(ids, counts);
    wait_cycles(64 * slot_cycles());
    check_rates(ids, expected, counts, 64 * slot_cycles(), 1, "park, before");
    untrack();

    // NO ALLOCATION
    reg_write(REG_CAP_BASE, 0);
    wait_recompute();
    expected = expected_share(0);
    check_share(ids, expected, "park, zero capacity");
    wait_cycles(8 * slot_cycles());
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word[63:53] != {1'b0, 10'h3FF})
        fail($sformatf("park: sender %0d has link 0x%03h valid %0b, expected the parked mark", ids[i],
                       word[62:53], word[63]));
    end
    read_field(REG_IN_WHEEL, value);
    if (value != 0)
      fail($sformatf("park: IN_WHEEL %0d with %0d senders parked and none listed", value, ids.size()));
    snapshot_counts(ids, counts);
    wait_cycles(280 * slot_cycles());
    foreach (ids[i])
      if (gcnt[ids[i]] != counts[i])
        fail($sformatf("park: parked sender %0d granted %0d times", ids[i], gcnt[ids[i]] - counts[i]));

    // RELEASE
    // The bound runs from the read that saw the recompute end, which is at most one poll after it.
    reg_write(REG_CAP_BASE, 4096);
    snapshot_counts(ids, counts);
    foreach (ids[i])
      first[ids[i]] = -1;
    wait_recompute_end(ended);
    deadline = ended + 260 * slot_cycles();
    do begin
      @(posedge clk);
      pending = 0;
      foreach (ids[i]) begin
        if (first[ids[i]] < 0 && gcnt[ids[i]] != counts[i])
          first[ids[i]] = cycle;
        pending |= (first[ids[i]] < 0);
      end
    end while (pending && cycle < deadline);
    worst = 0;
    foreach (ids[i]) begin
      late = (first[ids[i]] < 0) ? cycle - ended : first[ids[i]] - ended;
      if (late > worst)
        worst = late;
      if (first[ids[i]] < 0 || late > 5 * slot_cycles() + 24)
        fail($sformatf("park: sender %0d first granted %0d cycles after the recompute end, bound %0d",
                       ids[i], late, 5 * slot_cycles() + 24));
    end
    $display("FIGURE park_release_cycles %0d", worst);
    expected = expected_share(4096);
    check_share(ids, expected, "park, after");

    // SPACING AFTER THE ZERO EPOCH
    track_senders(ids, expected, 24);
    snapshot_counts(ids, counts);
    wait_cycles(64 * slot_cycles());
    check_rates(ids, expected, counts, 64 * slot_cycles(), 1, "park, after");
    untrack();
    walk_wheel("park");
    check_counters();
  endtask

  // FLOOR
  // 74 senders share 26 quanta per epoch, 26/74 of a quantum each.
  localparam int FLOOR_SENDERS = 74;
  localparam int FLOOR_EPOCHS  = 12;

  task automatic test_floor();
    int ids[$];
    int unsigned counts[$], value, epoch0, epoch1, total, full, got, low;
    share_result_t expected;
    longint start;
    real mean;

    boot();
    reg_write(REG_INCAST_FREE, 0);
    reg_write(REG_INCAST_GAIN, 55);
    spread_ids(ids, FLOOR_SENDERS, 3, 13);
    wait_quiet();
    foreach (ids[i])
      send(ids[i], 4095);
    drain_descriptors();
    cap_poll_on = 1;
    fork
      cap_poller();
    join_none
    wait_recompute();
    read_field(REG_CAPACITY, value);
    if (value != 4096 - FLOOR_SENDERS * 55)
      fail($sformatf("floor: CAPACITY %0d, expected %0d", value, 4096 - FLOOR_SENDERS * 55));
    expected = expected_share(4096 - FLOOR_SENDERS * 55);
    check_share(ids, expected, "floor");
    foreach (ids[i])
      if (expected.interval[ids[i]] != 728 * 64)
        fail($sformatf("floor: reference gives sender %0d interval 0x%05h", ids[i], expected.interval[ids[i]]));

    // WINDOW OF WHOLE EPOCHS
    wait_epochs(2);
    snapshot_counts(ids, counts);
    start = cycle;
    read_field(REG_EPOCH_COUNT, epoch0);
    wait_epochs(FLOOR_EPOCHS);
    read_field(REG_EPOCH_COUNT, epoch1);
    cap_poll_on = 0;

    // Every epoch wholly inside the window, by the grants' epoch field
    total = 0;
    full = 0;
    for (int e = int'(epoch0) + 1; e < int'(epoch1); e++) begin
      got = epoch_hist.exists(e & 16'hFFFF) ? epoch_hist[e & 16'hFFFF] : 0;
      $display("floor: epoch %0d carried %0d grants", e, got);
      if (got > 4096 - FLOOR_SENDERS * 55)
        fail($sformatf("floor: epoch %0d carried %0d grants, capacity %0d", e, got, 4096 - FLOOR_SENDERS * 55));
      total += got;
      full++;
    end
    // A sender that finds the budget spent waits for the next epoch start, and its interval then runs
    // from that later grant, so some epochs end with budget left. RTL 3.0 loses 5.6% this way.
    $display("FIGURE floor_grants_per_epoch %0.2f", real'(total) / real'(full));
    if (real'(total) < 0.9 * real'(full * (4096 - FLOOR_SENDERS * 55)))
      fail($sformatf("floor: %0d grants in %0d epochs of %0d quanta", total, full, 4096 - FLOOR_SENDERS * 55));

    // Each sender about 26/74 per epoch. A sender that falls due on a spent budget waits for an epoch
    // start, and with 74 due against 26 quanta it can lose two of them, so the lower bound is two below
    // the mean. The upper bound is the rate bound of its interval.
    mean = real'(4096 - FLOOR_SENDERS * 55) * real'(cycle - start) / 8192.0 / real'(FLOOR_SENDERS);
    low = int'($floor(mean)) - 2;
    foreach (ids[i]) begin
      got = gcnt[ids[i]] - counts[i];
      if (got < low)
        fail($sformatf("floor: sender %0d got %0d grants in %0d cycles, mean %0.2f, bound %0d", ids[i], got,
                       cycle - start, mean, low));
    end
    check_rates(ids, expected, counts, cycle - start, 0, "floor");
    $display("floor: %0d senders, mean %0.2f grants each over %0d cycles", FLOOR_SENDERS, mean, cycle - start);
    clear_senders(ids);
    check_counters();
  endtask

  // CARRIED WAIT IN BURST MODE
  // Five quanta at 2,048 slots per epoch are 409 slots apart, so every due pick leaves 154 slots of debt.
  task automatic test_carry();
    int ids[$];
    int unsigned count;
    share_result_t expected;
    int unsigned sizes [3];

    boot();
    reg_write(REG_EPOCH, 65536);
    reg_write(REG_CAP_BASE, 262143);
    ids = '{321};
    wait_quiet();
    send(321, 5);
    drain_descriptors();
    wait_recompute();
    expected = expected_share(262143);
    check_share(ids, expected, "carry");

    // Burst mode written just after a due pick
    count = gcnt[321];
    while (gcnt[321] == count)
      @(posedge clk);
    pick_log.delete();
    pick_log_sender = 321;
    reg_write(REG_CTRL, 32'h1);
    win_write(TARGET_INTERVAL, 321, {32'h0, 12'h050, 20'h0});
    wait_cycles(320 * slot_cycles());
    pick_log_sender = -1;

    sizes = '{0, 0, 0};
    foreach (pick_log[i]) begin
      if (pick_log[i] > 2)
        fail($sformatf("carry: pick %0d of sender 321 issued %0d grants at 1.25 per slot", i, pick_log[i]));
      else
        sizes[pick_log[i]]++;
    end
    $display("carry: %0d picks of one grant and %0d of two", sizes[1], sizes[2]);
    if (sizes[1] + sizes[2] < 40)
      fail($sformatf("carry: only %0d picks of sender 321 in burst mode", sizes[1] + sizes[2]));
    check_counters();
  endtask

  // INSERTION
  // One activation at a time, then a back-to-back burst of activations, then activations that churn
  // through groups 0 to 15 while one sender of group 48 waits.
  localparam int INSERT_CYCLES      = 13;   // 8.6 to 10.0 measured under the back-to-back burst, plus 30%
  localparam int CHURN_AHEAD        = 256;  // groups 0 to 15, 16 senders each

  bit          churn_on = 0;
  bit          waiter_sent;
  int          churn_index;
  longint      churn_start;
  int unsigned in_wheel_samples [$];
  longint      in_wheel_cycles [$];
  bit          in_wheel_poll = 0;

  task automatic in_wheel_poller();
    int unsigned value;
    while (in_wheel_poll) begin
      read_field(REG_IN_WHEEL, value);
      in_wheel_samples.push_back(value);
      in_wheel_cycles.push_back(apb_done_cycle);
    end
  endtask

  function automatic bit granted_since_active(int s);
    return act_m[s] && first_pick[s] >= 0;
  endfunction

  function automatic longint first_grant_latency(int s);
    return granted_since_active(s) ? first_pick[s] - act_at[s] : cycle - act_at[s];
  endfunction

  // Message text, as a string so that the shorter one is not padded
  function automatic string first_grant_state(int s);
    return granted_since_active(s) ? "first granted" : "not granted in";
  endfunction

  // Returns once the sender has been granted since it became active, or limit cycles after its descriptor.
  task automatic wait_first_grant(input int s, input longint limit, output longint latency);
    while (!act_m[s])
      @(posedge clk);
    while (!granted_since_active(s) && cycle - act_at[s] < limit)
      @(posedge clk);
    latency = first_grant_latency(s);
  endtask

  task automatic test_insertion();
    int ids[$];
    longint start, worst, single_worst [2], latency, first_cycle, last_cycle, bound;
    int next_id;
    real rate_grants, rate_poll;
    longint rise_first, rise_last;

    boot();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CAP_BASE, 262143);
    reg_write(REG_DEFAULT_INTERVAL, 32'h400);
    wait_epochs(1);

    // SINGLE ACTIVATION
    // Trial k starts k * (6S + 1) cycles after the first, which walks the transfer over every cycle of a slot.
    next_id = 400;
    for (int mode = 0; mode < 2; mode++) begin
      int unsigned slot;
      reg_write(REG_CTRL, mode ? 32'h5 : 32'h1);
      slot = slot_cycles();
      wait_cycles(4 * slot);
      single_worst[mode] = 0;
      start = cycle;
      for (int k = 0; k < slot; k++) begin
        int s;
        s = next_id++;
        while (cycle < start + k * (6 * slot + 1))
          @(posedge clk);
        send(s, 100);
        while (!act_m[s] || (!granted_since_active(s) && cycle - act_at[s] < 8 * slot))
          @(posedge clk);
        latency = first_grant_latency(s);
        if (latency > single_worst[mode])
          single_worst[mode] = latency;
        if (!granted_since_active(s) || latency > SINGLE_BOUND_SLOTS * slot + SINGLE_BOUND_EXTRA)
          fail($sformatf("insertion: single sender %0d first granted %0d cycles after its descriptor at S = %0d, bound %0d",
                         s, latency, slot, SINGLE_BOUND_SLOTS * slot + SINGLE_BOUND_EXTRA));
        send(s, 0);
      end
      $display("FIGURE single_activation_cycles_s%0d %0d", slot, single_worst[mode]);
    end
    drain_descriptors();
    reg_write(REG_CTRL, 32'h1);
    wait_cycles(40 * slot_cycles());

    // BACK TO BACK
    // 256 senders, four in each group, taken at one descriptor every two cycles.
    ids.delete();
    for (int k = 0; k < 256; k++)
      ids.push_back(k * 4);
    in_wheel_samples.delete();
    in_wheel_cycles.delete();
    in_wheel_poll = 1;
    fork
      in_wheel_poller();
    join_none
    foreach (ids[i])
      send(ids[i], 100);
    start = cycle;
    while (cycle - start < 40000) begin
      bit all;
      all = 1;
      foreach (ids[i])
        all &= granted_since_active(ids[i]);
      if (all)
        break;
      wait_cycles(8);
    end
    in_wheel_poll = 0;
    worst = 0;
    first_cycle = -1;
    last_cycle = 0;
    foreach (ids[i]) begin
      int s;
      s = ids[i];
      latency = first_grant_latency(s);
      if (latency > worst)
        worst = latency;
      if (granted_since_active(s)) begin
        if (first_cycle < 0 || first_pick[s] < first_cycle)
          first_cycle = first_pick[s];
        if (first_pick[s] > last_cycle)
          last_cycle = first_pick[s];
      end
    end
    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA + ids.size() * INSERT_CYCLES;
    foreach (ids[i])
      if (!granted_since_active(ids[i]) || first_grant_latency(ids[i]) > bound)
        fail($sformatf("insertion: sender %0d of the back-to-back burst first granted %0d cycles after its descriptor, bound %0d",
                       ids[i], first_grant_latency(ids[i]), bound));
    rise_first = -1;
    rise_last = -1;
    foreach (in_wheel_samples[i]) begin
      if (rise_first < 0 && in_wheel_samples[i] > 0)
        rise_first = in_wheel_cycles[i];
      if (rise_last < 0 && in_wheel_samples[i] >= ids.size())
        rise_last = in_wheel_cycles[i];
    end
    rate_grants = real'(last_cycle - first_cycle) / real'(ids.size() - 1);
    rate_poll = (rise_first < 0 || rise_last < 0) ? 0.0 : real'(rise_last - rise_first) / real'(ids.size() - 1);
    $display("FIGURE burst_first_grant_worst_cycles %0d", worst);
    $display("FIGURE burst_insertion_cycles %0.2f", rate_poll);
    $display("insertion: %0.2f cycles per insertion by first grants, %0.2f by IN_WHEEL", rate_grants, rate_poll);
    foreach (ids[i])
      send(ids[i], 0);
    drain_descriptors();
    wait_cycles(40 * slot_cycles());

    // CHURN
    // Pair i makes sender i mod 256 idle and sender (i + 96) mod 256 active, one activation every four
    // cycles, so each sender comes back 20 slots after it went idle.
    churn_on = 1;
    waiter_sent = 0;
    churn_index = 0;
    churn_start = cycle;
    fork
      while (churn_on) begin
        if (desc_q.size() < 2) begin
          if (!waiter_sent && cycle - churn_start >= 6000) begin
            send(776, 100);
            waiter_sent = 1;
          end else begin
            send(churn_index % 256, 0);
            send((churn_index + 96) % 256, 100);
            churn_index++;
          end
        end
        @(posedge clk);
      end
    join_none
    while (!waiter_sent || !act_m[776])
      @(posedge clk);
    while (!granted_since_active(776) && cycle - act_at[776] < 20000)
      @(posedge clk);
    latency = first_grant_latency(776);
    churn_on = 0;
    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA + (CHURN_AHEAD + 1) * INSERT_CYCLES;
    $display("FIGURE churn_waiter_first_grant_cycles %0d%s", latency, granted_since_active(776) ? "" : " (not granted)");
    if (!granted_since_active(776) || latency > bound)
      fail($sformatf("insertion: sender 776 %s %0d cycles after its descriptor under churn, bound %0d",
                     first_grant_state(776), latency, bound));
    drain_descriptors();
    for (int s = 0; s < 256; s++)
      if (act_m[s])
        send(s, 0);
    send(776, 0);
    drain_descriptors();
    check_counters();
  endtask

  // DEBT CUT
  // The long interval leaves 4,000 - 255 slots of wait after its due pick, far beyond the wheel.
  localparam int CUT_SENDER     = 613;
  localparam int LONG_INTERVAL  = 4000 * 64;
  localparam int SHORT_INTERVAL = 4 * 64;
  localparam int CUT_SLACK      = 48;

  task automatic stop_scheduler();
    int unsigned status;
    reg_write(REG_CTRL, sh_ctrl & ~32'h1);
    do begin
      wait_cycles(16);
      read_field(REG_STATUS, status);
    end while (status[2]);
  endtask

  // Writes the long interval and waits for the due pick that carries it into the debt.
  task automatic carry_long_wait(input int s, input string what);
    logic [63:0] word;
    int unsigned count;
    longint      start, quiet_from;
    win_write(TARGET_INTERVAL, s, {32'h0, 12'h0, 20'(LONG_INTERVAL)});
    count = gcnt[s];
    start = cycle;
    quiet_from = cycle;
    while (cycle - quiet_from < 8 * slot_cycles() && cycle - start < 64 * slot_cycles()) begin
      @(posedge clk);
      if (gcnt[s] != count) begin
        count = gcnt[s];
        quiet_from = cycle;
      end
    end
    win_read(TARGET_GRANT, s, word);
    $display("debt cut, %s: sender %0d carries 0x%06h of wait at interval 0x%05h", what, s, word[52:32], word[19:0]);
    if (word[19:0] != LONG_INTERVAL || word[52:32] < 1000 * 64)
      fail($sformatf("debt cut, %s: sender %0d holds interval 0x%05h and debt 0x%06h, no long wait to cut",
                     what, s, word[19:0], word[52:32]));
  endtask

  // The first grant after the cut comes within the wheel's 255 slots, the new interval and one slot, and the
  // grants after it keep the new spacing.
  task automatic cut_follow(input int s, input longint from, input string what);
    share_result_t expected;
    int          ids[$];
    int unsigned counts[$], count;
    longint      deadline;

    count = gcnt[s];
    deadline = from + (255 + SHORT_INTERVAL / 64 + 1) * slot_cycles() + CUT_SLACK;
    while (gcnt[s] == count && cycle < deadline)
      @(posedge clk);
    $display("FIGURE debt_cut_first_grant_cycles_%s %0d", what, cycle - from);
    if (gcnt[s] == count) begin
      fail($sformatf("debt cut, %s: sender %0d not granted within %0d cycles of the cut", what, s, deadline - from));
      return;
    end

    ids = '{s};
    expected.allocation[s] = QUANTUM;
    expected.interval[s] = SHORT_INTERVAL;
    expected.per_slot[s] = 0;
    track_senders(ids, expected, 24);
    snapshot_counts(ids, counts);
    wait_cycles(64 * slot_cycles());
    check_rates(ids, expected, counts, 64 * slot_cycles(), 1, {"debt cut, ", what});
    untrack();
  endtask

  task automatic test_debt_cut();
    share_result_t expected;
    logic [63:0]   word;
    longint        written, ended;
    int            ids[$];

    boot();
    reg_write(REG_CTRL, 32'h1);
    wait_epochs(1);
    ids = '{CUT_SENDER};
    send(CUT_SENDER, 64);
    drain_descriptors();
    wait_cycles(16 * slot_cycles());
    if (gcnt[CUT_SENDER] < 8)
      fail($sformatf("debt cut: sender %0d granted %0d times at the default interval", CUT_SENDER, gcnt[CUT_SENDER]));

    // WINDOW WRITE OF TARGET 3
    carry_long_wait(CUT_SENDER, "window");
    win_write(TARGET_INTERVAL, CUT_SENDER, {32'h0, 12'h0, 20'(SHORT_INTERVAL)});
    written = apb_done_cycle;
    win_read(TARGET_GRANT, CUT_SENDER, word);
    if (word[19:0] != SHORT_INTERVAL || word[52:32] > SHORT_INTERVAL)
      fail($sformatf("debt cut, window: sender %0d reads interval 0x%05h debt 0x%06h after the write of 0x%05h",
                     CUT_SENDER, word[19:0], word[52:32], SHORT_INTERVAL));
    cut_follow(CUT_SENDER, written, "window");

    // INTERVAL UPDATE OF THE SHARE ENGINE
    // One sender asking for 64 of 4,096 quanta gets 4 slots at E = 8,192.
    carry_long_wait(CUT_SENDER, "update");
    reg_write(REG_CTRL, 32'h3);
    wait_recompute_end(ended);
    expected = expected_share(4096);
    if (expected.interval[CUT_SENDER] != SHORT_INTERVAL)
      fail($sformatf("debt cut: reference gives sender %0d interval 0x%05h", CUT_SENDER, expected.interval[CUT_SENDER]));
    win_read(TARGET_GRANT, CUT_SENDER, word);
    if (word[19:0] != SHORT_INTERVAL || word[52:32] > SHORT_INTERVAL)
      fail($sformatf("debt cut, update: sender %0d reads interval 0x%05h debt 0x%06h after the recompute",
                     CUT_SENDER, word[19:0], word[52:32]));
    cut_follow(CUT_SENDER, ended, "update");
    clear_senders(ids);
    check_counters();
  endtask

  // UNIQUE PARKED MARK
  // Every empty slot of the stopped wheel is given head 0x3FF. An insertion or reinsertion that copied the head
  // of an empty slot into its link would leave a listed sender with the parked mark.
  task automatic test_unique_mark();
    int          listed_ids[$], new_ids[$], brief_ids[$], ids[$];
    logic [63:0] word, planted_word;
    bit          planted [256];
    int unsigned planted_total, reached, tails, dropped;
    int unsigned brief_grants [$];

    boot();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_DEFAULT_INTERVAL, 32'h800);
    wait_epochs(1);
    spread_ids(listed_ids, 8, 40, 29);
    foreach (listed_ids[i])
      send(listed_ids[i], 100);
    drain_descriptors();
    wait_cycles(40 * slot_cycles());

    // STALE HEADS
    stop_scheduler();
    planted_total = 0;
    for (int w = 0; w < 128; w++) begin
      win_read(TARGET_WHEEL, w, word);
      planted_word = word;
      for (int half = 0; half < 2; half++) begin
        planted[2 * w + half] = !word[half * 32 + 20];
        if (planted[2 * w + half]) begin
          planted_word[half * 32 +: 10] = 10'h3FF;
          planted_total++;
        end
      end
      if (planted_word != word)
        win_write(TARGET_WHEEL, w, planted_word);
    end

    // INSERT AND RUN
    reg_write(REG_CTRL, 32'h1);
    spread_ids(new_ids, 8, 500, 31);
    foreach (new_ids[i]) begin
      send(new_ids[i], 100);
      wait_cycles(slot_cycles());
    end

    // A sender that goes idle between its insertion and its pick keeps the link that the insertion wrote,
    // because the pick of an idle sender writes nothing. The delay is swept to land in that window.
    spread_ids(brief_ids, 16, 800, 7);
    foreach (brief_ids[i]) begin
      int s;
      s = brief_ids[i];
      brief_grants.push_back(gcnt[s]);
      send(s, 100);
      while (!act_m[s])
        @(posedge clk);
      wait_cycles(4 + 4 * i);
      send(s, 0);
      while (act_m[s])
        @(posedge clk);
      wait_cycles(3 * slot_cycles());
    end
    stop_scheduler();

    // GRANT WORDS
    ids = {listed_ids, new_ids, brief_ids};
    tails = 0;
    dropped = 0;
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (!word[63]) begin
        tails++;
        if (word[62:53] == 10'h3FF)
          fail($sformatf("unique mark: sender %0d reads the parked mark", ids[i]));
        else if (word[62:53] != 0)
          fail($sformatf("unique mark: sender %0d reads link 0x%03h with link_valid 0", ids[i], word[62:53]));
      end
      if (i >= listed_ids.size() + new_ids.size() && word[19:0] == 32'h800 &&
          gcnt[ids[i]] == brief_grants[i - listed_ids.size() - new_ids.size()])
        dropped++;
    end

    // Slots that took a sender since the heads were planted
    reached = 0;
    for (int w = 0; w < 128; w++) begin
      win_read(TARGET_WHEEL, w, word);
      for (int half = 0; half < 2; half++)
        if (planted[2 * w + half] && word[half * 32 + 20])
          reached++;
    end
    $display("unique mark: %0d slots planted, %0d listed after the run, %0d tail links read", planted_total, reached,
             tails);
    $display("unique mark: %0d brief senders inserted and idle before their pick", dropped);
    if (reached == 0 || dropped == 0)
      fail("unique mark: no planted slot was listed, or no insertion link was left to read");
    walk_wheel("unique mark");
    clear_senders(ids);
    check_counters();
  endtask

  // UPDATES BETWEEN PICKS
  // Bank 0 holds 192 listed senders that are seldom picked, so the sweep's updates for them start in free
  // cycles of the bank. Burst senders of the other banks and random grant stalls keep the pick stream
  // irregular, which moves some of those starts by a cycle, and two updates then start three cycles apart. The
  // words ask for 1, 2 and 3 quanta in turn, so an update that wrote its neighbour's word shows as a wrong
  // interval or as a broken wheel list.
  task automatic test_update_pairs();
    int quiet_ids[$], busy_ids[$], all_ids[$];
    share_result_t expected;

    boot();
    reg_write(REG_EPOCH, 65536);
    reg_write(REG_CAP_BASE, 262143);
    for (int w = 0; w < 192; w++)
      quiet_ids.push_back(4 * w);
    for (int i = 0; i < 24; i++)
      busy_ids.push_back(4 * (200 + i) + 1 + i % 3);
    foreach (quiet_ids[i])
      send(quiet_ids[i], 1 + i % 3);
    foreach (busy_ids[i])
      send(busy_ids[i], 4096);
    drain_descriptors();
    ready_mode = 1;
    stall_pct = 30;

    // Two sweeps while the picks run
    for (int round = 0; round < 2; round++) begin
      wait_recompute();
      expected = expected_share(262143);
      stop_scheduler();
      check_share(quiet_ids, expected, $sformatf("update pairs, sweep %0d", round + 1));
      reg_write(REG_CTRL, sh_ctrl | 32'h1);
    end
    ready_mode = 0;
    walk_wheel("update pairs");
    all_ids = {quiet_ids, busy_ids};
    clear_senders(all_ids);
    check_counters();
  endtask

  // IDLE RETURN
  // Four senders parked by an epoch of zero capacity go idle, and send again 300 slots after the next
  // recompute, long before the one after it. Off the wheel, each is a new sender and waits for no update.
  localparam int RETURN_IDLE_SLOTS = 300;

  task automatic test_idle_return();
    int          ids[$];
    int unsigned counts[$], value, epoch_back, epoch_now;
    share_result_t expected;
    logic [63:0] word;
    logic [63:0] parked [$];
    longint      ended, latency, worst, bound;

    boot();
    reg_write(REG_EPOCH, 65536);
    spread_ids(ids, 4, 210, 101);
    foreach (ids[i])
      send(ids[i], 64);
    drain_descriptors();

    // GRANTED EVERY 32 SLOTS
    wait_recompute();
    expected = expected_share(4096);
    check_share(ids, expected, "idle return");
    foreach (ids[i])
      if (expected.interval[ids[i]] != 32 * 64)
        fail($sformatf("idle return: reference gives sender %0d interval 0x%05h", ids[i], expected.interval[ids[i]]));
    snapshot_counts(ids, counts);
    wait_cycles(34 * slot_cycles());
    foreach (ids[i])
      if (gcnt[ids[i]] == counts[i])
        fail($sformatf("idle return: sender %0d not granted in 34 slots at interval 32", ids[i]));

    // PARKED
    reg_write(REG_CAP_BASE, 0);
    wait_recompute();
    wait_cycles(40 * slot_cycles());
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word[63:53] != {1'b0, 10'h3FF})
        fail($sformatf("idle return: sender %0d not parked, link 0x%03h valid %0b", ids[i], word[62:53], word[63]));
      parked.push_back(word);
    end

    // IDLE THROUGH A RECOMPUTE
    clear_senders(ids);
    reg_write(REG_CAP_BASE, 4096);
    wait_recompute_end(ended);
    read_field(REG_EPOCH_COUNT, epoch_back);
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word != parked[i])
        fail($sformatf("idle return: idle sender %0d reads 0x%016h, expected its parked word 0x%016h", ids[i], word,
                       parked[i]));
    end
    read_field(REG_IN_WHEEL, value);
    if (value != 0)
      fail($sformatf("idle return: IN_WHEEL %0d with no sender listed", value));

    // BACK IN THE SAME EPOCH
    // The descriptors are taken two cycles apart, so the last of the four can wait for three insertions.
    while (cycle < ended + RETURN_IDLE_SLOTS * slot_cycles())
      @(posedge clk);
    foreach (ids[i])
      send(ids[i], 64);
    read_field(REG_EPOCH_COUNT, epoch_now);
    if (epoch_now != epoch_back)
      fail($sformatf("idle return: epoch %0d ended before the senders came back", epoch_back));
    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA + (ids.size() - 1) * INSERT_CYCLES;
    worst = 0;
    foreach (ids[i]) begin
      wait_first_grant(ids[i], sh_epoch, latency);
      if (latency > worst)
        worst = latency;
      if (!granted_since_active(ids[i]) || latency > bound)
        fail($sformatf("idle return: sender %0d %s %0d cycles after its descriptor, bound %0d", ids[i],
                       first_grant_state(ids[i]), latency, bound));
    end
    $display("FIGURE idle_return_first_grant_cycles %0d", worst);
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word[19:0] != sh_default_interval || word[31:20] != 0)
        fail($sformatf("idle return: sender %0d back with interval 0x%05h per_slot 0x%03h, expected 0x%05h",
                       ids[i], word[19:0], word[31:20], sh_default_interval));
    end
    walk_wheel("idle return");
    clear_senders(ids);
    check_counters();
  endtask

  // IDLE RETURN WITHOUT THE SHARE ENGINE
  // With SHARE_EN = 0 only a window write releases a parked sender, so one that goes idle has to leave the
  // wheel by itself. The check of its fall leaves the parked word as it was, so only the return shows that the
  // sender left: it is granted as a new sender, at DEFAULT_INTERVAL.
  localparam int DEFAULT_SENDER = 617;

  // Sends demand, then checks the first grant against the new-sender bound and the grants after it against
  // DEFAULT_INTERVAL (4 slots).
  task automatic default_return(input string what, output bit granted);
    share_result_t expected;
    int          ids[$];
    int unsigned counts[$];
    logic [63:0] word;
    longint      latency, bound;

    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA;
    send(DEFAULT_SENDER, 100);
    wait_first_grant(DEFAULT_SENDER, 20000, latency);
    granted = granted_since_active(DEFAULT_SENDER) && latency <= bound;
    $display("idle default, %s: first grant %0d cycles after the descriptor", what, latency);
    if (!granted) begin
      fail($sformatf("idle default, %s: sender %0d %s %0d cycles after its descriptor, bound %0d", what,
                     DEFAULT_SENDER, first_grant_state(DEFAULT_SENDER), latency, bound));
      return;
    end
    win_read(TARGET_GRANT, DEFAULT_SENDER, word);
    if (word[31:0] != 32'h100)
      fail($sformatf("idle default, %s: sender %0d has interval 0x%05h per_slot 0x%03h, expected 0x00100", what,
                     DEFAULT_SENDER, word[19:0], word[31:20]));

    ids = '{DEFAULT_SENDER};
    expected.allocation[DEFAULT_SENDER] = QUANTUM;
    expected.interval[DEFAULT_SENDER] = 32'h100;
    expected.per_slot[DEFAULT_SENDER] = 0;
    track_senders(ids, expected, 24);
    snapshot_counts(ids, counts);
    wait_cycles(40 * slot_cycles());
    check_rates(ids, expected, counts, 40 * slot_cycles(), 1, {"idle default, ", what});
    untrack();
  endtask

  task automatic test_idle_default();
    int          ids[$];
    int unsigned idle_slots[$], value;
    logic [63:0] word, parked;
    bit          granted;

    boot();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CAP_BASE, 262143);
    reg_write(REG_DEFAULT_INTERVAL, 32'h100);
    wait_epochs(1);
    default_return("first activation", granted);

    idle_slots = '{300, 20};
    foreach (idle_slots[i]) begin
      if (!granted)
        break;

      // PARKED BY A WINDOW WRITE
      win_write(TARGET_INTERVAL, DEFAULT_SENDER, 64'h0);
      wait_cycles(12 * slot_cycles());
      win_read(TARGET_GRANT, DEFAULT_SENDER, word);
      if (word[63:53] != {1'b0, 10'h3FF})
        fail($sformatf("idle default: sender %0d not parked 12 slots after a write of no allocation, link 0x%03h valid %0b",
                       DEFAULT_SENDER, word[62:53], word[63]));
      read_field(REG_IN_WHEEL, value);
      if (value != 0)
        fail($sformatf("idle default: IN_WHEEL %0d with the only sender parked", value));

      // IDLE
      parked = word;
      send(DEFAULT_SENDER, 0);
      drain_descriptors();
      wait_cycles(2 * slot_cycles());
      win_read(TARGET_GRANT, DEFAULT_SENDER, word);
      if (word != parked)
        fail($sformatf("idle default: sender %0d reads 0x%016h %0d cycles after its idle descriptor, expected its parked word 0x%016h",
                       DEFAULT_SENDER, word, apb_done_cycle - inact_at[DEFAULT_SENDER], parked));
      read_field(REG_IN_WHEEL, value);
      if (value != 0)
        fail($sformatf("idle default: IN_WHEEL %0d after the parked sender went idle", value));
      while (cycle < inact_at[DEFAULT_SENDER] + idle_slots[i] * slot_cycles())
        @(posedge clk);
      default_return($sformatf("after %0d idle slots", idle_slots[i]), granted);
    end
    walk_wheel("idle default");
    ids = '{DEFAULT_SENDER};
    clear_senders(ids);
    check_counters();
  endtask

  // WAIT ON A SPENT BUDGET
  // 80 senders share 16 quanta an epoch, a fifth of a quantum each, so each is due once in five epochs. The
  // budget is spent early in most epochs. A wait that stopped counting down on a spent budget would bunch the
  // senders and leave whole epochs without a grant.
  localparam int WAIT_SENDERS  = 80;
  localparam int WAIT_GAIN     = 51;
  localparam int WAIT_CAPACITY = 4096 - WAIT_SENDERS * WAIT_GAIN;
  localparam int WAIT_EPOCHS   = 32;
  localparam int WAIT_PERCENT  = 90;

  task automatic test_budget_wait();
    int          ids[$];
    int unsigned value, epoch0, got, total, empty;
    share_result_t expected;
    string       line;

    boot();
    reg_write(REG_INCAST_FREE, 0);
    reg_write(REG_INCAST_GAIN, WAIT_GAIN);
    spread_ids(ids, WAIT_SENDERS, 6, 37);
    wait_quiet();
    foreach (ids[i])
      send(ids[i], 4095);
    drain_descriptors();
    cap_poll_on = 1;
    fork
      cap_poller();
    join_none
    wait_recompute();
    read_field(REG_EPOCH_COUNT, epoch0);
    check_incast();
    read_field(REG_CAPACITY, value);
    if (value != WAIT_CAPACITY)
      fail($sformatf("budget wait: CAPACITY %0d, expected %0d", value, WAIT_CAPACITY));
    expected = expected_share(WAIT_CAPACITY);
    check_share(ids, expected, "budget wait");
    if (expected.level != 3276)
      fail($sformatf("budget wait: reference gives level 0x%07h", expected.level));
    foreach (ids[i])
      if (expected.interval[ids[i]] != 1280 * 64 || expected.per_slot[ids[i]] != 0)
        fail($sformatf("budget wait: reference gives sender %0d interval 0x%05h per_slot 0x%03h", ids[i],
                       expected.interval[ids[i]], expected.per_slot[ids[i]]));

    // WINDOW FROM THE SECOND EPOCH AFTER THE RECOMPUTE
    do begin
      wait_cycles(128);
      read_field(REG_EPOCH_COUNT, value);
    end while (((value - epoch0) & 16'hFFFF) < WAIT_EPOCHS + 2);
    cap_poll_on = 0;

    // A wait that counts down gives all 512 grants here, over APB phases and seeds. One held on a spent budget
    // gives 376 to 387 and leaves three to six epochs empty, so the bound of 90% has margin on both sides.
    total = 0;
    empty = 0;
    line = "";
    for (int e = int'(epoch0) + 2; e < int'(epoch0) + 2 + WAIT_EPOCHS; e++) begin
      got = epoch_hist.exists(e & 16'hFFFF) ? epoch_hist[e & 16'hFFFF] : 0;
      line = {line, $sformatf(" %0d", got)};
      if (got == 0)
        empty++;
      if (got > WAIT_CAPACITY)
        fail($sformatf("budget wait: epoch %0d carried %0d grants, capacity %0d", e, got, WAIT_CAPACITY));
      total += got;
    end
    $display("budget wait: grants in epochs %0d to %0d:%s", epoch0 + 2, epoch0 + 1 + WAIT_EPOCHS, line);
    $display("budget wait: %0d grants of %0d that the budget allows", total, WAIT_EPOCHS * WAIT_CAPACITY);
    $display("FIGURE budget_wait_grants %0d", total);
    if (empty != 0)
      fail($sformatf("budget wait: %0d of %0d epochs without a grant, %0d senders backlogged", empty, WAIT_EPOCHS,
                     WAIT_SENDERS));
    if (total * 100 < WAIT_PERCENT * WAIT_EPOCHS * WAIT_CAPACITY)
      fail($sformatf("budget wait: %0d grants in %0d epochs of %0d quanta, bound %0d%%", total, WAIT_EPOCHS,
                     WAIT_CAPACITY, WAIT_PERCENT));
    clear_senders(ids);
    check_counters();
  endtask

  // RELEASE OF A SENDER OFF THE WHEEL
  // A window write can put the parked mark in the word of a sender that is neither listed nor parked. The
  // interval write that clears it again is a release that the scheduler must ignore.
  localparam int OFFWHEEL_SENDER = 345;

  task automatic test_offwheel_release();
    int          ids[$];
    int unsigned in_wheel0, in_wheel1;
    logic [63:0] word;
    longint      latency, bound;

    boot();
    reg_write(REG_CTRL, 32'h1);
    wait_epochs(1);
    stop_scheduler();
    read_field(REG_IN_WHEEL, in_wheel0);

    // FORGED MARK AND RELEASE
    win_write(TARGET_GRANT, OFFWHEEL_SENDER, 64'h7FE0_0000_0000_0000);
    win_read(TARGET_GRANT, OFFWHEEL_SENDER, word);
    if (word != 64'h7FE0_0000_0000_0000)
      fail($sformatf("offwheel release: sender %0d reads 0x%016h after a write of the parked mark", OFFWHEEL_SENDER,
                     word));
    win_write(TARGET_INTERVAL, OFFWHEEL_SENDER, 64'h80);
    win_read(TARGET_GRANT, OFFWHEEL_SENDER, word);
    if (word != 64'h80)
      fail($sformatf("offwheel release: sender %0d reads 0x%016h after the interval write, expected 0x%016h",
                     OFFWHEEL_SENDER, word, 64'h80));
    read_field(REG_IN_WHEEL, in_wheel1);
    if (in_wheel1 != in_wheel0)
      fail($sformatf("offwheel release: IN_WHEEL moved from %0d to %0d", in_wheel0, in_wheel1));

    // FIRST GRANT AS A NEW SENDER
    reg_write(REG_CTRL, 32'h1);
    send(OFFWHEEL_SENDER, 50);
    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA;
    wait_first_grant(OFFWHEEL_SENDER, 8 * slot_cycles(), latency);
    if (!granted_since_active(OFFWHEEL_SENDER) || latency > bound)
      fail($sformatf("offwheel release: sender %0d %s %0d cycles after its descriptor, bound %0d", OFFWHEEL_SENDER,
                     first_grant_state(OFFWHEEL_SENDER), latency, bound));
    win_read(TARGET_GRANT, OFFWHEEL_SENDER, word);
    if (word[31:0] != 32'h80)
      fail($sformatf("offwheel release: sender %0d inserted with interval 0x%05h per_slot 0x%03h, expected 0x00080",
                     OFFWHEEL_SENDER, word[19:0], word[31:20]));
    walk_wheel("offwheel release");
    ids = '{OFFWHEEL_SENDER};
    clear_senders(ids);
    check_counters();
  endtask

  // CHECKS WHILE STOPPED
  // Two parked senders half the ID space apart go idle while the scheduler is stopped, and a third sender's fall
  // follows theirs. Both come back while it is still stopped. Each fall is checked at once, whatever SCHED_EN is,
  // so both are off the wheel when it is set again and are inserted as new senders. Had the third fall replaced
  // the requests of the first two, both would stay parked, because they are active again.
  localparam int STOPPED_LOW   = 300;
  localparam int STOPPED_HIGH  = STOPPED_LOW + 512;
  localparam int STOPPED_OTHER = 100;

  task automatic test_stopped_check();
    int          ids[$];
    int unsigned in_wheel;
    logic [63:0] word;
    logic [63:0] parked [$];
    longint      restart, latency, worst, bound;
    bit          all;

    boot();
    reg_write(REG_CTRL, 32'h1);
    wait_epochs(1);
    ids = '{STOPPED_LOW, STOPPED_HIGH};

    // PARKED BY A WINDOW WRITE
    foreach (ids[i])
      send(ids[i], 100);
    drain_descriptors();
    wait_cycles(4 * slot_cycles());
    foreach (ids[i])
      win_write(TARGET_INTERVAL, ids[i], 64'h0);
    wait_cycles(12 * slot_cycles());
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word[63:53] != {1'b0, 10'h3FF})
        fail($sformatf("stopped check: sender %0d not parked 12 slots after a write of no allocation, link 0x%03h valid %0b",
                       ids[i], word[62:53], word[63]));
      parked.push_back(word);
    end

    // FALLS WHILE STOPPED
    stop_scheduler();
    send(STOPPED_OTHER, 10);
    drain_descriptors();
    send(STOPPED_LOW, 0);
    send(STOPPED_HIGH, 0);
    send(STOPPED_OTHER, 0);
    drain_descriptors();
    wait_cycles(4 * slot_cycles());
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word != parked[i])
        fail($sformatf("stopped check: idle parked sender %0d reads 0x%016h with SCHED_EN = 0, expected its parked word 0x%016h",
                       ids[i], word, parked[i]));
    end

    // BACK WHILE STOPPED
    foreach (ids[i])
      send(ids[i], 100);
    drain_descriptors();
    wait_cycles(4 * slot_cycles());
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word != parked[i])
        fail($sformatf("stopped check: sender %0d reads 0x%016h, active again with SCHED_EN = 0, expected 0x%016h",
                       ids[i], word, parked[i]));
      if (granted_since_active(ids[i]))
        fail($sformatf("stopped check: sender %0d granted with SCHED_EN = 0", ids[i]));
    end
    read_field(REG_IN_WHEEL, in_wheel);
    if (in_wheel != 0)
      fail($sformatf("stopped check: IN_WHEEL %0d with no sender listed", in_wheel));

    // RESTART
    // The bound runs from the end of the CTRL write, since neither sender can be inserted before it.
    reg_write(REG_CTRL, 32'h1);
    restart = apb_done_cycle;
    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA + (ids.size() - 1) * SINGLE_BOUND_AHEAD;
    do begin
      @(posedge clk);
      all = 1;
      foreach (ids[i])
        all &= granted_since_active(ids[i]);
    end while (!all && cycle < restart + bound + 8 * slot_cycles());
    worst = 0;
    foreach (ids[i]) begin
      latency = granted_since_active(ids[i]) ? first_pick[ids[i]] - restart : cycle - restart;
      if (latency > worst)
        worst = latency;
      if (!granted_since_active(ids[i]) || latency > bound)
        fail($sformatf("stopped check: sender %0d %s %0d cycles after SCHED_EN was set, bound %0d", ids[i],
                       first_grant_state(ids[i]), latency, bound));
    end
    $display("stopped check: first grants at most %0d cycles after SCHED_EN was set, bound %0d", worst, bound);
    foreach (ids[i]) begin
      if (!granted_since_active(ids[i]))
        continue;
      win_read(TARGET_GRANT, ids[i], word);
      if (word[19:0] != sh_default_interval || word[31:20] != 0)
        fail($sformatf("stopped check: sender %0d back with interval 0x%05h per_slot 0x%03h, expected 0x%05h",
                       ids[i], word[19:0], word[31:20], sh_default_interval));
    end
    read_field(REG_IN_WHEEL, in_wheel);
    if (in_wheel != ids.size())
      fail($sformatf("stopped check: IN_WHEEL %0d with %0d senders back", in_wheel, ids.size()));
    walk_wheel("stopped check");
    clear_senders(ids);
    check_counters();
  endtask

  // FALLS OF PARKED SENDERS
  // Parked senders go idle back to back, one descriptor every two cycles, and send again later. Every fall is
  // checked, whatever its spacing, SCHED_EN or the insertions that wait, so each sender comes back as a new one:
  // inserted at DEFAULT_INTERVAL, since its word has no allocation, and granted within the new-sender bound. The
  // check leaves the parked word as it was and IN_WHEEL where it was.
  localparam int FALL_LATENCY = 3;    // transfer edge to the fall at the scheduler
  localparam int FALL_PHASE   = 24;   // slot cycle of the first fall at the four senders
  localparam int FALL_DRAWS   = 4;
  localparam int FALL_OTHERS  = 200;

  // The slot timer starts in the cycle in which desc_ready first rises after a core reset and stops while
  // SCHED_EN is 0, so this holds only until the scheduler is first stopped.
  function automatic int fall_phase(longint transfer);
    return int'((transfer + FALL_LATENCY - run_cycle) % slot_cycles());
  endfunction

  // Each part takes senders that no other part uses, so every word starts at DEFAULT_INTERVAL of that part.
  bit fall_taken [SENDERS];

  function automatic void take_ids(output int ids[$], input int count, input int first, input int step);
    int s;
    ids.delete();
    s = first;
    while (ids.size() < count) begin
      if (!fall_taken[s]) begin
        fall_taken[s] = 1;
        ids.push_back(s);
      end
      s = (s + step) % SENDERS;
    end
  endfunction

  // Random senders of those that no part takes, distinct within a draw.
  function automatic void draw_ids(output int ids[$], input int count);
    bit drawn [SENDERS];
    ids.delete();
    while (ids.size() < count) begin
      int s;
      s = $urandom_range(SENDERS - 1);
      if (!fall_taken[s] && !drawn[s]) begin
        drawn[s] = 1;
        ids.push_back(s);
      end
    end
  endfunction

  // Checks the first grant of each sender since it became active against the new-sender bound, with up to
  // ahead insertions of other senders and those of the rest of the list before it. Each fall that comes while
  // they wait can take two cycles from the insertions.
  task automatic first_grants(input int ids[$], input int ahead, input string what, input int falls = 0);
    longint latest, bound, latency, worst;
    int     late;
    bit     all;

    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA + (ahead + ids.size() - 1) * SINGLE_BOUND_AHEAD
          + 2 * falls;
    latest = 0;
    foreach (ids[i]) begin
      while (!act_m[ids[i]])
        @(posedge clk);
      if (act_at[ids[i]] > latest)
        latest = act_at[ids[i]];
    end
    do begin
      @(posedge clk);
      all = 1;
      foreach (ids[i])
        all &= granted_since_active(ids[i]);
    end while (!all && cycle < latest + bound + 8 * slot_cycles());

    worst = 0;
    late = 0;
    foreach (ids[i]) begin
      latency = first_grant_latency(ids[i]);
      if (latency > worst)
        worst = latency;
      if (!granted_since_active(ids[i]) || latency > bound) begin
        late++;
        fail($sformatf("%s: sender %0d %s %0d cycles after its descriptor, bound %0d", what, ids[i],
                       first_grant_state(ids[i]), latency, bound));
      end
    end
    $display("%s: %0d senders, worst first grant %0d cycles, bound %0d, %0d late", what, ids.size(), worst, bound,
             late);
  endtask

  // Inserts the senders, waits for their first grants and parks them with a window write of no allocation.
  task automatic park_senders(input int ids[$], input string what);
    logic [63:0] word;
    foreach (ids[i])
      send(ids[i], 1000);
    first_grants(ids, 0, {what, ", first activation"});
    foreach (ids[i])
      win_write(TARGET_INTERVAL, ids[i], 64'h0);
    wait_cycles(12 * slot_cycles());
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word != PARKED_WORD)
        fail($sformatf("%s: sender %0d reads 0x%016h 12 slots after a write of no allocation, expected 0x%016h", what,
                       ids[i], word, PARKED_WORD));
    end
  endtask

  // Sends pending 0 to every sender, back to back, and returns once all are idle. With phase >= 0 the first fall
  // reaches the scheduler in that cycle of a slot. A descriptor queued at a falling edge is driven at the next
  // rising edge and taken at the one after.
  task automatic fall_burst(input int ids[$], input int phase, input string what);
    if (phase >= 0)
      do
        @(negedge clk);
      while (fall_phase(cycle + 1) != phase);
    foreach (ids[i])
      send(ids[i], 0);
    foreach (ids[i])
      while (act_m[ids[i]])
        @(posedge clk);
    for (int i = 1; i < ids.size(); i++)
      if (inact_at[ids[i]] != inact_at[ids[i - 1]] + 2)
        fail($sformatf("%s: idle descriptor of sender %0d taken %0d cycles after the one before", what, ids[i],
                       inact_at[ids[i]] - inact_at[ids[i - 1]]));
  endtask

  task automatic expect_parked(input int ids[$], input string what);
    logic [63:0] word;
    foreach (ids[i]) begin
      win_read(TARGET_GRANT, ids[i], word);
      if (word != PARKED_WORD)
        fail($sformatf("%s: idle sender %0d reads 0x%016h %0d cycles after its idle descriptor, expected the parked word 0x%016h",
                       what, ids[i], word, apb_done_cycle - inact_at[ids[i]], PARKED_WORD));
    end
  endtask

  task automatic expect_in_wheel(input int unsigned expected, input string what);
    int unsigned value;
    read_field(REG_IN_WHEEL, value);
    if (value != expected)
      fail($sformatf("%s: IN_WHEEL %0d, expected %0d", what, value, expected));
  endtask

  task automatic return_senders(input int ids[$], input longint after, input string what);
    if (cycle > after + 1)
      fail($sformatf("%s: return due in cycle %0d comes %0d cycles late", what, after, cycle - after));
    while (cycle < after)
      @(posedge clk);
    foreach (ids[i])
      send(ids[i], 100);
  endtask

  // A sender that came back without an allocation is listed at DEFAULT_INTERVAL.
  task automatic expect_default(input int ids[$], input string what);
    logic [63:0] word;
    foreach (ids[i]) begin
      if (!granted_since_active(ids[i]))
        continue;
      win_read(TARGET_GRANT, ids[i], word);
      if (word[63:53] == {1'b0, 10'h3FF} || word[19:0] != sh_default_interval || word[31:20] != 0)
        fail($sformatf("%s: sender %0d back with word 0x%016h, expected interval 0x%05h and no parked mark", what,
                       ids[i], word, sh_default_interval));
    end
  endtask

  // Sends pending 0 and waits for every sender to leave the wheel.
  task automatic retire_senders(input int ids[$], input string what);
    int unsigned value;
    longint      start;
    clear_senders(ids);
    start = cycle;
    do begin
      wait_cycles(64);
      read_field(REG_IN_WHEEL, value);
    end while (value != 0 && cycle - start < 80 * slot_cycles());
    if (value != 0)
      fail($sformatf("%s: IN_WHEEL %0d 80 slots after the senders went idle", what, value));
  endtask

  task automatic test_idle_burst();
    int          four[$], bank[$], busy[$], waiting[$], others[$], stopped[$], ids[$], all_ids[$];
    int unsigned counts[$], value, epoch0, epoch1, status;
    longint      boundary, ended;
    string       what;

    four = '{731, 146, 702, 229};
    foreach (fall_taken[s])
      fall_taken[s] = 0;
    foreach (four[i])
      fall_taken[four[i]] = 1;
    take_ids(bank, 40, 6, 20);
    take_ids(busy, 12, 810, 16);
    take_ids(waiting, 32, 17, 32);
    take_ids(others, FALL_OTHERS, 0, 1);
    take_ids(stopped, 32, 500, 17);

    boot();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CAP_BASE, 262143);
    reg_write(REG_DEFAULT_INTERVAL, 32'h100);
    wait_epochs(2);

    // FOUR FALLS AT THE END OF A SLOT
    // No check could start in the last three cycles of a slot, so a fall there was once replaced by the next.
    // An earlier scheduler also scanned one sender every 16 cycles, from sender 0 after the sweep, and would have
    // reached sender 702 within the 20 slots had the falls come about 11,000 cycles after the sweep. The second
    // epoch keeps them clear of that. Only the last two idle words are read, as four take longer than 20 slots.
    what = "idle burst, four senders";
    park_senders(four, what);
    expect_in_wheel(0, what);
    fall_burst(four, FALL_PHASE, what);
    foreach (four[i])
      if (fall_phase(inact_at[four[i]]) != FALL_PHASE + 2 * i)
        fail($sformatf("%s: fall of sender %0d in slot cycle %0d, expected %0d", what, four[i],
                       fall_phase(inact_at[four[i]]), FALL_PHASE + 2 * i));
    expect_parked(four[2:3], what);
    expect_in_wheel(0, what);
    return_senders(four, inact_at[four[0]] + 20 * slot_cycles(), what);
    first_grants(four, 0, what);
    expect_default(four, what);
    expect_in_wheel(four.size(), what);
    retire_senders(four, what);

    // RANDOM DRAWS
    for (int draw = 0; draw < FALL_DRAWS; draw++) begin
      what = $sformatf("idle burst, draw %0d", draw);
      draw_ids(ids, 32);
      park_senders(ids, what);
      fall_burst(ids, FALL_PHASE, what);
      return_senders(ids, inact_at[ids[$]] + 4 * slot_cycles(), what);
      first_grants(ids, 0, what);
      expect_default(ids, what);
      expect_in_wheel(ids.size(), what);
      retire_senders(ids, what);
    end

    // ONE BANK FULL OF PICKS
    // Twelve senders of bank 2 are picked every slot while 40 parked senders of that bank go idle.
    what = "idle burst, one bank";
    park_senders(bank, what);
    reg_write(REG_DEFAULT_INTERVAL, 32'h40);
    foreach (busy[i])
      send(busy[i], 4095);
    first_grants(busy, 0, {what, ", busy senders"});
    wait_cycles(4 * slot_cycles());
    snapshot_counts(busy, counts);
    fall_burst(bank, -1, what);
    expect_in_wheel(busy.size(), what);
    reg_write(REG_DEFAULT_INTERVAL, 32'h800);
    while (cycle < inact_at[bank[$]] + 4 * slot_cycles())
      @(posedge clk);
    foreach (busy[i])
      if (gcnt[busy[i]] < counts[i] + 2)
        fail($sformatf("%s: busy sender %0d granted %0d times from the falls to 4 slots after them", what, busy[i],
                       gcnt[busy[i]] - counts[i]));
    return_senders(bank, inact_at[bank[$]] + 8 * slot_cycles(), what);
    first_grants(bank, 0, what);
    expect_default(bank, what);
    expect_in_wheel(bank.size() + busy.size(), what);
    all_ids = {bank, busy};
    retire_senders(all_ids, what);

    // INSERTIONS WAITING
    // 200 senders become active just ahead of the falls, so the falls meet waiting insertions.
    what = "idle burst, insertions waiting";
    reg_write(REG_DEFAULT_INTERVAL, 32'h100);
    park_senders(waiting, what);
    reg_write(REG_DEFAULT_INTERVAL, 32'h1000);
    foreach (others[i])
      send(others[i], 100);
    fall_burst(waiting, -1, what);
    if (inact_at[waiting[0]] != act_at[others[$]] + 2)
      fail($sformatf("%s: first fall %0d cycles after the last activation", what,
                     inact_at[waiting[0]] - act_at[others[$]]));
    return_senders(waiting, inact_at[waiting[$]] + 20 * slot_cycles(), what);
    first_grants(waiting, FALL_OTHERS, what);
    first_grants(others, waiting.size(), {what, ", other senders"}, waiting.size());
    // The falls must meet waiting insertions, so the last of the others is first granted after the first fall.
    ended = 0;
    foreach (others[i])
      if (first_pick[others[i]] > ended)
        ended = first_pick[others[i]];
    if (ended <= inact_at[waiting[0]])
      fail($sformatf("%s: the last other sender was first granted at %0d, before the first fall at %0d", what,
                     ended, inact_at[waiting[0]]));
    expect_default(waiting, what);
    expect_in_wheel(waiting.size() + others.size(), what);
    all_ids = {waiting, others};
    retire_senders(all_ids, what);

    // FALLS WHILE STOPPED
    what = "idle burst, SCHED_EN = 0";
    reg_write(REG_DEFAULT_INTERVAL, 32'h100);
    park_senders(stopped, what);
    stop_scheduler();
    fall_burst(stopped, -1, what);
    wait_cycles(4 * slot_cycles());
    expect_parked(stopped, what);
    expect_in_wheel(0, what);
    reg_write(REG_CTRL, 32'h1);
    return_senders(stopped, cycle, what);
    first_grants(stopped, 0, what);
    expect_default(stopped, what);
    expect_in_wheel(stopped.size(), what);
    walk_wheel(what);
    retire_senders(stopped, what);
    check_counters();

    // SHARE ENGINE
    // Parked by an epoch of no capacity, the senders go idle 2,000 cycles before an epoch starts and send again
    // once its recompute has ended. Its update finds them idle, and the next one is a whole epoch later.
    boot();
    what = "idle burst, share engine";
    reg_write(REG_DEFAULT_INTERVAL, 32'h100);
    wait_epochs(1);
    reg_write(REG_EPOCH, 65536);
    spread_ids(ids, 32, 40, 29);
    foreach (ids[i])
      send(ids[i], 64);
    first_grants(ids, 0, {what, ", first activation"});
    reg_write(REG_CAP_BASE, 0);
    read_field(REG_EPOCH_COUNT, epoch0);
    do begin
      wait_cycles(32);
      read_field(REG_EPOCH_COUNT, epoch1);
    end while (epoch1 == epoch0);
    boundary = apb_done_cycle;
    do begin
      wait_cycles(32);
      read_field(REG_STATUS, status);
    end while (status[1]);
    wait_cycles(40 * slot_cycles());
    foreach (ids[i]) begin
      logic [63:0] word;
      win_read(TARGET_GRANT, ids[i], word);
      if (word != PARKED_WORD)
        fail($sformatf("%s: sender %0d reads 0x%016h after an epoch of no capacity, expected 0x%016h", what, ids[i],
                       word, PARKED_WORD));
    end
    expect_in_wheel(0, what);
    reg_write(REG_CAP_BASE, 4096);
    while (cycle < boundary + sh_epoch - 2000)
      @(posedge clk);
    fall_burst(ids, -1, what);
    expect_parked(ids[0:3], what);
    wait_recompute_end(ended);
    expect_in_wheel(0, what);
    return_senders(ids, cycle, what);
    first_grants(ids, 0, what);
    expect_default(ids, what);
    expect_in_wheel(ids.size(), what);
    clear_senders(ids);
    check_counters();
  endtask

  // FALLS OF LISTED SENDERS
  // Listed senders go idle and come back two cycles later, one fall every four cycles, while picks fill one grant
  // bank or all four. Then a new sender's descriptor is followed by falls of listed senders at one every two
  // cycles, and the new sender must still be granted within the new-sender bound.
  localparam int  CHURN_SETTLE   = 4000;
  localparam int  CHURN_WINDOW   = 16384;
  localparam int  CHURN_DEMAND   = 100;
  localparam int  CHURN_LISTED   = 400;
  localparam int  CHURN_FALLS    = 200;
  localparam int  CHURN_TRIES    = 8;
  localparam real ONE_BANK_GBPS  = 806.0;   // picks keep 7 of every 8 starts of the bank
  localparam real ALL_BANKS_GBPS = 800.0;

  bit churn_pairs_on = 0;

  // Distinct random senders of the banks set in the mask
  function automatic void draw_senders(output int ids[$], input int count, input bit [3:0] banks);
    bit drawn [SENDERS];
    ids.delete();
    while (ids.size() < count) begin
      int s;
      s = $urandom_range(SENDERS - 1);
      if (banks[s % 4] && !drawn[s]) begin
        drawn[s] = 1;
        ids.push_back(s);
      end
    end
  endfunction

  task automatic churn_pairs(input int ids[$]);
    while (churn_pairs_on) begin
      if (desc_q.size() < 2) begin
        int s;
        s = ids[$urandom_range(ids.size() - 1)];
        send(s, 0);
        send(s, CHURN_DEMAND);
      end
      @(posedge clk);
    end
  endtask

  task automatic churn_rate(input int ids[$], input real bound, input string what);
    real    quiet_gbps, churn_gbps;
    longint falls;

    boot();
    reg_write(REG_CTRL, 32'h3);
    reg_write(REG_CAP_BASE, 262143);
    foreach (ids[i])
      send(ids[i], CHURN_DEMAND);
    drain_descriptors();
    wait_recompute();
    wait_cycles(CHURN_SETTLE);
    measure_grants(CHURN_WINDOW, quiet_gbps);

    // CHURN
    churn_pairs_on = 1;
    fork
      churn_pairs(ids);
    join_none
    dm_count = 0;
    dm_on = 1;
    measure_grants(CHURN_WINDOW, churn_gbps);
    dm_on = 0;
    churn_pairs_on = 0;
    drain_descriptors();

    falls = dm_count / 2;
    $display("%s: %0d senders, %0.1f Gb/s without falls, %0.1f Gb/s with %0d falls in %0d cycles, bound %0.0f",
             what, ids.size(), quiet_gbps, churn_gbps, falls, CHURN_WINDOW, bound);
    if (quiet_gbps < bound)
      fail($sformatf("%s: %0.1f Gb/s without falls, below %0.0f", what, quiet_gbps, bound));
    if (falls < CHURN_WINDOW / 4 - 2)
      fail($sformatf("%s: only %0d falls in %0d cycles", what, falls, CHURN_WINDOW));
    if (churn_gbps < bound)
      fail($sformatf("%s: %0.1f Gb/s with a fall every four cycles, below %0.0f", what, churn_gbps, bound));
  endtask

  // Each try picks a new sender and CHURN_FALLS listed ones, whose demand comes back before the next try. The
  // try waits until every sender dropped while idle has been inserted again, so that none waits for insertion.
  // Try k starts k * (96S + 4) cycles after the first, which walks the descriptor over the slot in steps of four.
  task automatic churn_first_grants();
    int          ids[$], listed[$], fresh[$], falls[$];
    int unsigned value;
    longint      latency, worst, bound, first, spacing, start;
    int          late;
    string       what;

    what = "fall churn, first grant";
    boot();
    reg_write(REG_CTRL, 32'h1);
    reg_write(REG_CAP_BASE, 262143);
    reg_write(REG_DEFAULT_INTERVAL, 32'h3FC0);
    wait_epochs(1);
    draw_senders(ids, CHURN_LISTED + CHURN_TRIES, 4'hF);
    listed = ids[0:CHURN_LISTED - 1];
    fresh = ids[CHURN_LISTED:$];
    foreach (listed[i])
      send(listed[i], 4095);
    first_grants(listed, 0, {what, ", listed senders"});

    bound = SINGLE_BOUND_SLOTS * slot_cycles() + SINGLE_BOUND_EXTRA;
    worst = 0;
    late = 0;
    spacing = 96 * slot_cycles() + 4;
    first = cycle;
    for (int k = 0; k < CHURN_TRIES; k++) begin
      falls = listed;
      for (int i = 0; i < CHURN_FALLS; i++) begin
        int j, s;
        j = $urandom_range(falls.size() - 1, i);
        s = falls[i];
        falls[i] = falls[j];
        falls[j] = s;
      end
      falls = falls[0:CHURN_FALLS - 1];
      if (cycle > first + k * spacing)
        fail($sformatf("%s: try %0d due in cycle %0d starts %0d cycles late", what, k, first + k * spacing,
                       cycle - first - k * spacing));
      while (cycle < first + k * spacing)
        @(posedge clk);

      // NEW SENDER AND FALLS
      send(fresh[k], CHURN_DEMAND);
      foreach (falls[i])
        send(falls[i], 0);
      wait_first_grant(fresh[k], 20 * slot_cycles(), latency);
      if (latency > worst)
        worst = latency;
      if (!granted_since_active(fresh[k]) || latency > bound) begin
        late++;
        fail($sformatf("%s: try %0d, sender %0d %s %0d cycles after its descriptor, bound %0d", what, k, fresh[k],
                       first_grant_state(fresh[k]), latency, bound));
      end

      // DEMAND BACK
      drain_descriptors();
      foreach (falls[i])
        send(falls[i], 4095);
      drain_descriptors();
      start = cycle;
      do begin
        wait_cycles(64);
        read_field(REG_IN_WHEEL, value);
      end while (value != act_count && cycle - start < 40 * slot_cycles());
      if (value != act_count)
        fail($sformatf("%s: IN_WHEEL %0d with %0d senders active, 40 slots after try %0d", what, value,
                       act_count, k));
    end
    $display("%s: worst %0d cycles in %0d tries with %0d falls each, bound %0d, %0d late", what, worst,
             CHURN_TRIES, CHURN_FALLS, bound, late);
  endtask

  task automatic test_fall_churn();
    int ids[$], part[$];
    int bank;

    // ONE GRANT BANK
    bank = $urandom_range(3);
    draw_senders(ids, 128, 4'(1 << bank));
    churn_rate(ids, ONE_BANK_GBPS, $sformatf("fall churn, bank %0d", bank));

    // ALL GRANT BANKS
    ids.delete();
    for (int b = 0; b < 4; b++) begin
      draw_senders(part, 64, 4'(1 << b));
      ids = {ids, part};
    end
    churn_rate(ids, ALL_BANKS_GBPS, "fall churn, all banks");

    churn_first_grants();
    check_counters();
  endtask

  task automatic finish_run();
    close_epoch();
    wait_cycles(20);
    $display("credit_pacer_tb: %0d grants, %0d descriptors, %0d core resets, %0d errors",
             grant_total, desc_total, core_resets, errors);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  initial begin
    wait (tests_go);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "resets") begin
      test_resets();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "wheel") begin
      test_wheel();
      if ($test$plusargs("update_pairs"))
        test_update_pairs();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "share") begin
      test_share();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "onebank") begin
      test_onebank();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "ports") begin
      test_ports();
      if ($test$plusargs("park"))
        test_park();
      if ($test$plusargs("unique_mark"))
        test_unique_mark();
      if ($test$plusargs("idle_return"))
        test_idle_return();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "regs") begin
      test_regs();
      if ($test$plusargs("skipseen"))
        test_skipseen();
      if ($test$plusargs("offwheel_release"))
        test_offwheel_release();
      if ($test$plusargs("stopped_check"))
        test_stopped_check();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "skipseen") begin
      test_skipseen();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "incast") begin
      test_incast();
      if ($test$plusargs("floor"))
        test_floor();
      if ($test$plusargs("budget_wait"))
        test_budget_wait();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "weights") begin
      test_weights();
      if ($test$plusargs("carry"))
        test_carry();
      if ($test$plusargs("debt_cut"))
        test_debt_cut();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "rates") begin
      test_rates();
      if ($test$plusargs("insertion"))
        test_insertion();
      if ($test$plusargs("idle_default"))
        test_idle_default();
      if ($test$plusargs("idle_burst"))
        test_idle_burst();
      if ($test$plusargs("fall_churn"))
        test_fall_churn();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "park") begin
      test_park();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "floor") begin
      test_floor();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "carry") begin
      test_carry();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "insertion") begin
      test_insertion();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "debt_cut") begin
      test_debt_cut();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "update_pairs") begin
      test_update_pairs();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "unique_mark") begin
      test_unique_mark();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "idle_return") begin
      test_idle_return();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "idle_default") begin
      test_idle_default();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "budget_wait") begin
      test_budget_wait();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "offwheel_release") begin
      test_offwheel_release();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "stopped_check") begin
      test_stopped_check();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "idle_burst") begin
      test_idle_burst();
      finish_run();
    end
  end

  initial begin
    wait (tests_go);
    if (test_name == "fall_churn") begin
      test_fall_churn();
      finish_run();
    end
  end

  // VECTORS
  // Recompute cases of the reference model, from tests/cases/share_cases.memh.
  logic [63:0] vectors [1024];

  task automatic test_vectors();
    int          index, count, cases;
    logic [63:0] header, trailer, word;
    int          ids[$];
    int unsigned pending[$], weights[$];
    logic [63:0] results[$];
    int unsigned capacity, epoch, level, recompute_value;
    bit          slot64;
    share_result_t expected;

    foreach (vectors[i])
      vectors[i] = 64'hFF00_0000_0000_0000;
    $readmemh("tests/cases/share_cases.memh", vectors);
    boot();
    reg_write(REG_CTRL, 32'h2);
    index = 0;
    cases = 0;
    while (vectors[index][63:56] == 8'hCA) begin
      header = vectors[index];
      count = int'(header[55:45]);
      slot64 = header[44];
      epoch = header[43:26];
      capacity = header[25:8];
      ids.delete();
      pending.delete();
      weights.delete();
      results.delete();
      for (int i = 0; i < count; i++) begin
        word = vectors[index + 1 + i];
        ids.push_back(int'(word[9:0]));
        weights.push_back(word[13:10]);
        pending.push_back(word[45:14]);
        results.push_back(vectors[index + 1 + count + i]);
      end
      trailer = vectors[index + 1 + 2 * count];
      if (trailer[63:56] != 8'hCE) begin
        fail($sformatf("vector case %0d has no trailer", header[7:0]));
        return;
      end

      // SET-UP
      wait_quiet();
      for (int s = 0; s < SENDERS; s++)
        if (act_m[s] && !(s inside {ids}))
          send(s, 0);
      foreach (ids[i]) begin
        if (weights[i] != wt_m[ids[i]])
          set_weight(ids[i], weights[i]);
        desc_q.push_back(make_desc(ids[i], 0, pending[i]));
      end
      reg_write(REG_CAP_BASE, capacity);
      reg_write(REG_EPOCH, epoch);
      reg_write(REG_CTRL, slot64 ? 32'h6 : 32'h2);
      drain_descriptors();
      wait_recompute();

      // RESULTS
      read_field(REG_LEVEL, level);
      read_field(REG_RECOMPUTE, recompute_value);
      if (level != trailer[25:0] || recompute_value[18:16] != trailer[28:26])
        fail($sformatf("vector case %0d: level 0x%07h in %0d passes, expected 0x%07h in %0d",
                       header[7:0], level, recompute_value[18:16], trailer[25:0], trailer[28:26]));
      expected = expected_share(capacity);
      if (expected.level != trailer[25:0] || expected.passes != trailer[28:26])
        fail($sformatf("vector case %0d: bench reference gives level 0x%07h in %0d passes",
                       header[7:0], expected.level, expected.passes));
      foreach (ids[i]) begin
        if (results[i][42]) begin
          win_read(TARGET_GRANT, ids[i], word);
          if (word[19:0] != results[i][29:10] || word[31:20] != results[i][41:30])
            fail($sformatf("vector case %0d: sender %0d has interval 0x%05h per_slot 0x%03h, expected 0x%05h 0x%03h",
                           header[7:0], ids[i], word[19:0], word[31:20], results[i][29:10], results[i][41:30]));
          if (expected.interval[ids[i]] != results[i][29:10] || expected.per_slot[ids[i]] != results[i][41:30])
            fail($sformatf("vector case %0d: bench reference disagrees for sender %0d", header[7:0], ids[i]));
        end
      end
      cases++;
      index += 2 * count + 2;
    end
    $display("%0d vector cases checked", cases);
    if (cases == 0)
      fail("no vector cases read");
  endtask

  initial begin
    wait (tests_go);
    if (test_name == "vectors") begin
      test_vectors();
      finish_run();
    end
  end

  //==========================================================================
  // MAIN
  //==========================================================================
  bit tests_go = 0;

  initial begin
    rst_n = 1'b1;
    apb_rst_n = 1'b1;
    desc_valid = 1'b0;
    desc_data = '0;
    grant_ready = 1'b0;
    queue_depth = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
    scan_enable = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    desc_gap_pct = 0;
    stream_on = 0;
    stream_idx = 0;
    stream_bytes_max = 1000;
    ready_mode = 0;
    stall_pct = 0;
    depth_mode = 0;
    depth_value = '0;
    gm_on = 0;
    dm_on = 0;
    gm_count = 0;
    dm_count = 0;
    live_on = 0;
    stall_total = 0;
    last_grant_cycle = 0;
    prev_desc_taken = 0;
    prev_grant_taken = 0;
    prev_grant_valid = 0;
    prev_grant_data = '0;
    clear_models(0);
    foreach (stream_pending[s])
      stream_pending[s] = 0;

    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    apb_trace = $test$plusargs("apb_trace");
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    void'($urandom(seed));
    $display("credit_pacer_tb: test %s seed %0d clk %0.3f ns", test_name, seed, period_ns);

    if (!(test_name inside {"workload", "resets", "wheel", "share", "onebank", "ports", "regs",
                            "incast", "weights", "rates", "vectors", "skipseen", "park", "floor",
                            "carry", "insertion", "debt_cut", "unique_mark", "update_pairs", "idle_return",
                            "idle_default", "budget_wait", "offwheel_release",
                            "stopped_check", "idle_burst", "fall_churn"})) begin
      fail($sformatf("unknown test %s", test_name));
      finish_run();
    end
    tests_go = 1;
  end

endmodule
