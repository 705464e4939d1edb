// Share engine with the water-filling passes, the level updates and the final sweep of interval updates.
module cp_share_engine
  import cp_pkg::*;
#(
  parameter int LANES = 4
) (
  input  logic              clk,
  input  logic              rst,
  input  logic              enable,
  input  logic              epoch_start,
  input  logic [17:0]       capacity,
  input  logic [17:0]       epoch_len,
  input  logic              slot64,
  output logic [3:0]        share_req,
  output logic [3:0][7:0]   share_word,
  input  logic [3:0]        share_grant,
  input  logic [3:0]        share_rvalid,
  input  logic [3:0][31:0]  share_rdata,
  output logic [3:0]        upd_valid,
  input  logic [3:0]        upd_ready,
  output logic [3:0][7:0]   upd_word,
  output logic [3:0][19:0]  upd_interval,
  output logic [3:0][11:0]  upd_per_slot,
  output logic              busy,
  output logic [25:0]       level,
  output logic [15:0]       recompute_cycles,
  output logic [2:0]        passes,
  output logic [15:0]       skipped,
  output logic              skip_event
);

  localparam logic [10:0] RECIP_CUT = 11'b101_0101_0000;

  function automatic int count_cuts(input logic [10:0] cut);
    int count;
    count = 0;
    for (int s = 0; s < 11; s++)
      count += int'(cut[s]);
    return count;
  endfunction

  // The next pass starts early enough that its first reads meet the new level
  // at the test stage and no later.
  localparam int LAUNCH_STEP = count_cuts(RECIP_CUT) + 3;

  // Each job carries the other factor of its product, so the multiplier takes
  // both operands straight from flops.
  typedef struct packed {
    logic        sweep;       // sweep sender, else level update
    logic        unlimited;   // level update with W = 0
    logic        active;      // sweep sender with demand
    logic        burst;       // sweep allocation of at least Es
    logic [3:0]  shift;       // normalization of an interval sender
    logic [17:0] factor;      // C - D, the allocation, or Es
  } job_tag_t;

  // START AND SKIP
  logic        start;
  logic        capture_capacity;
  logic [17:0] capacity_held;
  logic [12:0] epoch_slots_in;
  logic [12:0] epoch_slots;
  logic [15:0] cycle_count;
  logic        finish;

  assign start          = epoch_start && enable && !busy;
  assign skip_event     = epoch_start && enable && busy;
  assign epoch_slots_in = slot64 ? 13'(epoch_len[17:6]) : epoch_len[17:5];

  always_ff @(posedge clk) begin
    if (rst) begin
      busy             <= 1'b0;
      skipped          <= '0;
      capture_capacity <= 1'b0;
      cycle_count      <= '0;
    end else begin
      capture_capacity <= start;
      if (start)
        busy <= 1'b1;
      else if (finish)
        busy <= 1'b0;
      if (epoch_start && enable && busy)
        skipped <= skipped + 16'd1;
      if (start)
        cycle_count <= 16'd1;
      else if (busy && cycle_count != '1)
        cycle_count <= cycle_count + 16'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (capture_capacity)
      capacity_held <= capacity;
    if (start)
      epoch_slots <= epoch_slots_in;
  end

  // PASS SEQUENCE
  logic             passing;
  logic             updating;
  logic [3:0]       update_step;
  logic [2:0]       pass_number;
  logic             last_pass;
  logic             sweeping;
  logic             sweep_launch;
  logic             lanes_start;
  logic             total_step;
  logic [10:0]      satisfied_before;
  logic [10:0]      satisfied_total;
  logic             no_weight;
  logic [LANES-1:0] lane_done;

  assign total_step   = updating && update_step == 4'd4;
  assign sweep_launch = updating && update_step == 4'(LAUNCH_STEP) && last_pass;
  assign lanes_start  = start || (updating && update_step == 4'(LAUNCH_STEP) && !last_pass);

  always_ff @(posedge clk) begin
    if (rst) begin
      passing     <= 1'b0;
      updating    <= 1'b0;
      update_step <= '0;
      sweeping    <= 1'b0;
    end else begin
      if (start)
        passing <= 1'b1;
      else if (sweep_launch)
        passing <= 1'b0;

      if (passing && !updating && &lane_done) begin
        updating    <= 1'b1;
        update_step <= 4'd1;
      end else if (updating && update_step == 4'(LAUNCH_STEP)) begin
        updating <= 1'b0;
      end else if (updating) begin
        update_step <= update_step + 4'd1;
      end

      if (sweep_launch)
        sweeping <= 1'b1;
      else if (finish)
        sweeping <= 1'b0;
    end
  end

  // The stop test reads the totals that the total step registered.
  always_ff @(posedge clk) begin
    if (start) begin
      pass_number      <= 3'd1;
      satisfied_before <= '0;
    end else if (lanes_start) begin
      pass_number <= pass_number + 3'd1;
    end
    if (updating && update_step == 4'd5) begin
      last_pass        <= no_weight || pass_number == 3'd4 ||
                          (pass_number != 3'd1 && satisfied_total <= satisfied_before);
      satisfied_before <= satisfied_total;
    end
  end

  // LANES
  // The sweep borrows lane 0's capture and test stages, which are idle once the
  // passes have ended.
  logic                      advance;
  arrival_word_t             taken;
  logic [25:0]               lambda;
  logic [LANES-1:0]          lane_request;
  logic [LANES-1:0][1:0]     lane_bank;
  logic [LANES-1:0][7:0]     lane_word;
  logic [LANES-1:0]          lane_grant;
  logic [LANES-1:0]          lane_read_valid;
  arrival_word_t [LANES-1:0] lane_read_data;
  logic [LANES-1:0][21:0]    lane_demand_sum;
  logic [LANES-1:0][13:0]    lane_weight_sum;
  logic [LANES-1:0][10:0]    lane_satisfied;
  logic [LANES-1:0][29:0]    lane_limit;
  logic [LANES-1:0]          lane_fits;
  logic [LANES-1:0][11:0]    lane_demand;

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    logic          lane_advance;
    arrival_word_t lane_input;

    if (k == 0) begin : g_sweep_lane
      assign lane_advance = advance;
      assign lane_input   = sweeping ? taken : lane_read_data[k];
    end else begin : g_pass_lane
      assign lane_advance = 1'b1;
      assign lane_input   = lane_read_data[k];
    end

    cp_share_lane #(
      .LANES (LANES),
      .INDEX (k)
    ) u_lane (
      .clk        (clk),
      .rst        (rst),
      .start      (lanes_start),
      .advance    (lane_advance),
      .level      (lambda),
      .request    (lane_request[k]),
      .bank       (lane_bank[k]),
      .word       (lane_word[k]),
      .grant      (lane_grant[k]),
      .done       (lane_done[k]),
      .read_valid (lane_read_valid[k]),
      .read_data  (lane_input),
      .demand_sum (lane_demand_sum[k]),
      .weight_sum (lane_weight_sum[k]),
      .satisfied  (lane_satisfied[k]),
      .limit      (lane_limit[k]),
      .fits       (lane_fits[k]),
      .demand     (lane_demand[k])
    );
  end

  // LANE TO BANK ROUTING
  logic [3:0]      pass_req;
  logic [3:0][7:0] pass_word;

  if (LANES == 4) begin : g_fixed_banks
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        pass_req[k]        = lane_request[k];
        pass_word[k]       = lane_word[k];
        lane_grant[k]      = share_grant[k] && lane_request[k];
        lane_read_valid[k] = share_rvalid[k] && !sweeping;
        lane_read_data[k]  = share_rdata[k];
      end
    end
  end else begin : g_rotating_banks
    // Lanes that meet on one bank after a stall are served lowest index first.
    // The owner of each grant is kept for the two cycles of the read.
    logic [3:0][1:0] owner;
    logic [3:0][1:0] owner_1;
    logic [3:0][1:0] owner_2;

    always_comb begin
      pass_req   = '0;
      pass_word  = '0;
      owner      = '0;
      lane_grant = '0;
      for (int b = 0; b < 4; b++) begin
        for (int k = LANES - 1; k >= 0; k--) begin
          if (lane_request[k] && lane_bank[k] == 2'(b)) begin
            pass_req[b]  = 1'b1;
            pass_word[b] = lane_word[k];
            owner[b]     = 2'(k);
          end
        end
      end
      for (int k = 0; k < LANES; k++)
        lane_grant[k] = lane_request[k] && share_grant[lane_bank[k]] && owner[lane_bank[k]] == 2'(k);
    end

    always_ff @(posedge clk) begin
      owner_1 <= owner;
      owner_2 <= owner_1;
    end

    always_comb begin
      lane_read_valid = '0;
      lane_read_data  = '0;
      for (int k = 0; k < LANES; k++) begin
        for (int b = 0; b < 4; b++) begin
          if (share_rvalid[b] && owner_2[b] == 2'(k) && !sweeping) begin
            lane_read_valid[k] = 1'b1;
            lane_read_data[k]  = lane_read_data[k] | arrival_word_t'(share_rdata[b]);
          end
        end
      end
    end
  end

  // TOTALS
  logic [23:0] residual;
  logic [13:0] weight_total;
  logic [10:0] satisfied_sum;
  logic [17:0] headroom;
  logic [15:0] level_divisor;
  job_tag_t    level_tag;

  always_comb begin
    residual      = 24'(capacity_held);
    weight_total  = '0;
    satisfied_sum = '0;
    for (int k = 0; k < LANES; k++) begin
      residual      = residual - 24'(lane_demand_sum[k]);
      weight_total  = weight_total + lane_weight_sum[k];
      satisfied_sum = satisfied_sum + lane_satisfied[k];
    end
  end

  // One subtraction from the lane sums, without the compare in series. The sums stay
  // below 2^22 (1,024 senders of at most 4,095 quanta), so 24 bits hold the residual.
  assign headroom = residual[23] ? '0 : residual[17:0];

  always_ff @(posedge clk) begin
    if (total_step) begin
      satisfied_total <= satisfied_sum;
      no_weight       <= (weight_total == '0);
    end
  end

  always_comb begin
    level_divisor       = 16'(weight_total);
    level_tag           = '0;
    level_tag.unlimited = (weight_total == '0);
    level_tag.factor    = headroom;
  end

  // SWEEP READS
  // The sweep pipeline can freeze on a full update port, but reads in flight
  // cannot. At most three reads are owed to the capture stage, and a returned
  // read that finds the pipeline frozen waits in a three-entry queue.
  logic [10:0]   sweep_next;
  logic [1:0]    owed;
  logic          sweep_request;
  logic          sweep_granted;
  logic          returned;
  arrival_word_t returned_data;
  arrival_word_t [2:0] queue;
  logic [1:0]    queue_count;
  logic          take;
  logic          pop;
  logic          push;
  logic [1:0]    push_slot;

  assign sweep_request = sweeping && !sweep_next[10] && owed != 2'd3;
  assign sweep_granted = sweep_request && share_grant[sweep_next[1:0]];
  assign returned      = sweeping && |share_rvalid;

  always_comb begin
    returned_data = '0;
    for (int b = 0; b < 4; b++)
      if (share_rvalid[b])
        returned_data = returned_data | arrival_word_t'(share_rdata[b]);
  end

  assign pop       = advance && queue_count != 2'd0;
  assign take      = advance && (queue_count != 2'd0 || returned);
  assign push      = returned && !(advance && queue_count == 2'd0);
  assign push_slot = queue_count - 2'(pop);
  assign taken     = (queue_count != 2'd0) ? queue[0] : returned_data;

  always_ff @(posedge clk) begin
    if (rst) begin
      sweep_next  <= '0;
      owed        <= '0;
      queue_count <= '0;
    end else begin
      if (sweep_launch)
        sweep_next <= '0;
      else if (sweep_granted)
        sweep_next <= sweep_next + 11'd1;
      owed        <= owed + 2'(sweep_granted) - 2'(take);
      queue_count <= queue_count + 2'(push) - 2'(pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      queue[0] <= queue[1];
      queue[1] <= queue[2];
    end
    if (push)
      queue[push_slot] <= returned_data;
  end

  // BANK REQUESTS
  always_comb begin
    share_req  = pass_req;
    share_word = pass_word;
    if (sweeping) begin
      share_req  = '0;
      share_word = '0;
      share_req[sweep_next[1:0]]  = sweep_request;
      share_word[sweep_next[1:0]] = sweep_next[9:2];
    end
  end

  // SWEEP ALLOCATION
  // Amounts and left count 2^-14 quantum, so a share below one whole quantum
  // is still allocated.
  logic        valid_a;
  logic        valid_b;
  logic [25:0] limit_b;
  logic [25:0] amount_b;
  logic [31:0] left;
  logic [31:0] left_after;
  logic        left_short;
  logic        valid_c;
  logic        active_c;
  logic        burst_c;
  logic [25:0] amount_c;

  always_ff @(posedge clk) begin
    if (rst) begin
      valid_a <= 1'b0;
      valid_b <= 1'b0;
      valid_c <= 1'b0;
    end else if (advance) begin
      valid_a <= take;
      valid_b <= valid_a;
      valid_c <= valid_b;
    end
  end

  // A limit below the demand is below 4,095 quanta, so its low 26 bits hold it.
  always_ff @(posedge clk) begin
    if (advance)
      limit_b <= lane_limit[0][25:0];
  end

  // The allocation is min(amount, left), so the burst test splits into two compares
  // that run beside the subtraction.
  assign amount_b   = lane_fits[0] ? {lane_demand[0], 14'd0} : limit_b;
  assign left_after = left - 32'(amount_b);
  assign left_short = (32'(amount_b) > left);

  always_ff @(posedge clk) begin
    if (sweep_launch)
      left <= {capacity_held, 14'd0};
    else if (advance && valid_b)
      left <= left_short ? '0 : left_after;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      active_c <= (lane_demand[0] != '0);
      amount_c <= left_short ? left[25:0] : amount_b;
      burst_c  <= (13'(amount_b[25:14]) >= epoch_slots) && (left[31:14] >= 18'(epoch_slots));
    end
  end

  // NORMALIZATION
  // An interval sender divides by A >> k, below 2^12, which keeps recip in range.
  // The exit stage shifts the product back by the same k.
  logic [3:0]  shift_c;
  logic [11:0] mantissa_c;

  always_comb begin
    shift_c = '0;
    for (int i = 12; i < 26; i++)
      if (amount_c[i])
        shift_c = 4'(i - 11);
  end

  assign mantissa_c = 12'(amount_c >> shift_c);

  // RECIPROCAL
  // A burst sender needs recip(Es) rather than recip(A), so Es goes in and A >> 8
  // rides along as the factor.
  logic        recip_valid;
  logic [15:0] recip_divisor;
  job_tag_t    recip_tag;
  logic        recip_out_valid;
  logic [20:0] recip_quotient;
  job_tag_t    recip_out_tag;

  always_ff @(posedge clk) begin
    if (rst)
      recip_valid <= 1'b0;
    else if (advance)
      recip_valid <= total_step || valid_c;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      if (total_step) begin
        recip_divisor <= level_divisor;
        recip_tag     <= level_tag;
      end else begin
        recip_divisor    <= burst_c ? 16'(epoch_slots) : 16'(mantissa_c);
        recip_tag        <= '0;
        recip_tag.sweep  <= 1'b1;
        recip_tag.active <= active_c;
        recip_tag.burst  <= burst_c;
        recip_tag.shift  <= shift_c;
        recip_tag.factor <= burst_c ? amount_c[25:8] : 18'(epoch_slots);
      end
    end
  end

  cp_recip #(
    .TAG_W ($bits(job_tag_t)),
    .CUT   (RECIP_CUT)
  ) u_recip (
    .clk       (clk),
    .rst       (rst),
    .advance   (advance),
    .in_valid  (recip_valid),
    .divisor   (recip_divisor),
    .in_tag    (recip_tag),
    .out_valid (recip_out_valid),
    .quotient  (recip_quotient),
    .out_tag   (recip_out_tag)
  );

  // MULTIPLIER
  logic [38:0] product;
  logic        mult_valid;
  job_tag_t    mult_tag;

  cp_multiplier u_multiplier (
    .clk          (clk),
    .advance      (advance),
    .multiplicand (recip_out_tag.factor),
    .multiplier   (recip_quotient),
    .product      (product)
  );

  always_ff @(posedge clk) begin
    if (rst)
      mult_valid <= 1'b0;
    else if (advance)
      mult_valid <= recip_out_valid;
  end

  always_ff @(posedge clk) begin
    if (advance)
      mult_tag <= recip_out_tag;
  end

  // LEVEL
  always_ff @(posedge clk) begin
    if (start)
      lambda <= '0;
    else if (mult_valid && !mult_tag.sweep)
      lambda <= (mult_tag.unlimited || product[38:32] != '0) ? '1 : product[31:6];
  end

  // EXIT STAGE
  // The sweep registers the product before the shift by k, which would otherwise
  // follow the multiplier's final addition in one cycle.
  logic        exit_valid;
  logic        exit_active;
  logic        exit_burst;
  logic [3:0]  exit_shift;
  logic [38:0] exit_product;
  logic [38:0] exit_scaled;

  always_ff @(posedge clk) begin
    if (rst)
      exit_valid <= 1'b0;
    else if (advance)
      exit_valid <= mult_valid && mult_tag.sweep;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      exit_active  <= mult_tag.active;
      exit_burst   <= mult_tag.burst;
      exit_shift   <= mult_tag.shift;
      exit_product <= product;
    end
  end

  // UPDATE OUTPUT
  // An update that finds its port full goes to the spill register, and the
  // pipeline holds until the spill has moved on. The spill is a flop, so the
  // hold never depends on upd_ready in the same cycle.
  logic [10:0] exit_count;
  logic        exit_update;
  logic [1:0]  exit_bank;
  logic [19:0] exit_interval;
  logic [11:0] exit_per_slot;
  logic [3:0]  bank_free;
  logic [3:0]  from_spill;
  logic [3:0]  from_exit;
  logic        to_spill;
  logic        spill_valid;
  logic [1:0]  spill_bank;
  logic [7:0]  spill_word;
  logic [19:0] spill_interval;
  logic [11:0] spill_per_slot;

  assign advance     = !spill_valid;
  assign exit_update = advance && exit_valid && exit_active;
  assign exit_scaled = exit_product >> exit_shift;
  assign exit_bank   = exit_count[1:0];

  always_comb begin
    exit_interval = '0;
    exit_per_slot = '0;
    // The truncated reciprocal can leave A = Es at 63/64 per slot, which
    // would read as no allocation, so burst mode never goes below one quantum.
    if (exit_burst && exit_product[38:32] != '0)
      exit_per_slot = '1;
    else if (exit_burst && exit_product[31:26] == '0)
      exit_per_slot = 12'd64;
    else if (exit_burst)
      exit_per_slot = exit_product[31:20];
    else
      exit_interval = (exit_scaled[38:20] != '0) ? '1 : exit_scaled[19:0];
  end

  assign bank_free = ~upd_valid | upd_ready;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      from_spill[b] = spill_valid && spill_bank == 2'(b) && bank_free[b];
      from_exit[b]  = exit_update && exit_bank == 2'(b) && bank_free[b];
    end
    to_spill = exit_update && !bank_free[exit_bank];
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_valid   <= '0;
      spill_valid <= 1'b0;
      exit_count  <= '0;
    end else begin
      upd_valid   <= from_spill | from_exit | (upd_valid & ~upd_ready);
      spill_valid <= to_spill || (spill_valid && !bank_free[spill_bank]);
      if (sweep_launch)
        exit_count <= '0;
      else if (advance && exit_valid)
        exit_count <= exit_count + 11'd1;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (from_spill[b]) begin
        upd_word[b]     <= spill_word;
        upd_interval[b] <= spill_interval;
        upd_per_slot[b] <= spill_per_slot;
      end else if (from_exit[b]) begin
        upd_word[b]     <= exit_count[9:2];
        upd_interval[b] <= exit_interval;
        upd_per_slot[b] <= exit_per_slot;
      end
    end
    if (to_spill) begin
      spill_bank     <= exit_bank;
      spill_word     <= exit_count[9:2];
      spill_interval <= exit_interval;
      spill_per_slot <= exit_per_slot;
    end
  end

  // COMPLETION
  assign finish = sweeping && exit_count[10] && !spill_valid && (upd_valid & ~upd_ready) == '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      level            <= '0;
      recompute_cycles <= '0;
      passes           <= '0;
    end else if (finish) begin
      level            <= lambda;
      recompute_cycles <= cycle_count;
      passes           <= pass_number;
    end
  end

endmodule
