// One grant bank: in-order read-to-write access pipeline, lower clients, windows.
module cp_grant_bank
  import cp_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        init_active,
  input  logic [7:0]  init_word,
  input  logic        init_done,
  input  logic        period_start,
  input  logic        first_period,
  input  logic        pick_phase,
  input  logic        pick_request,
  input  logic [7:0]  pick_word,
  input  logic        insert_request,
  input  logic [7:0]  insert_word,
  output logic        pick_ok,
  output logic        insert_ok,
  input  logic        pick_start,
  input  logic        insert_start,
  input  logic        sched_write,
  input  logic [63:0] sched_write_data,
  output logic [63:0] read_data,
  input  logic        splice_valid,
  input  logic [7:0]  splice_word,
  input  logic [9:0]  splice_link,
  output logic        splice_taken,
  output logic        unpark_request,
  output logic [7:0]  unpark_word,
  input  logic        unpark_taken,
  input  logic        upd_valid,
  output logic        upd_ready,
  input  logic [7:0]  upd_word,
  input  logic [19:0] upd_interval,
  input  logic [11:0] upd_per_slot,
  input  logic        win_valid,
  input  logic        win_write,
  input  logic        win_fields,
  input  logic [7:0]  win_word,
  input  logic [63:0] win_wdata,
  output logic        win_taken,
  output logic        win_done,
  output logic [63:0] win_rdata
);

  typedef enum logic [1:0] {
    LOWER_SPLICE,
    LOWER_UPDATE,
    LOWER_WINDOW
  } lower_t;

  // ACCESSES IN FLIGHT, stage i is the access started i cycles ago
  logic [5:1]      stage_valid;
  logic [5:1]      stage_write;
  logic [5:1]      stage_lower;
  logic [5:1][7:0] stage_word;
  logic [5:1][1:0] stage_op;        // lower_t of a lower access
  logic [5:1]      stage_slot;      // context slot of a splice or update
  logic            edge_free;

  assign edge_free = !init_active && !(stage_valid[5] && stage_write[5]);

  function automatic logic word_busy(input logic [7:0] word);
    logic busy;
    busy = 1'b0;
    for (int i = 1; i <= 4; i++) begin
      if (stage_valid[i] && stage_write[i] && stage_word[i] == word)
        busy = 1'b1;
    end
    return busy;
  endfunction

  // The word rule of the next cycle for a lower client. A scheduler request stands in for its start, so a
  // refused request blocks the word for one cycle. A lower start of this cycle needs no term, because no lower
  // access starts in the cycle after another.
  function automatic logic word_busy_next(input logic [7:0] word);
    logic busy;
    busy = (pick_request && pick_word == word) || (insert_request && insert_word == word);
    for (int i = 1; i <= 3; i++) begin
      if (stage_valid[i] && stage_write[i] && stage_word[i] == word)
        busy = 1'b1;
    end
    return busy;
  endfunction

  // UPDATE QUEUE
  // A shift queue, so the start decision sees the oldest update in its own registers.
  logic        upd_head_valid;
  logic [7:0]  upd_head_word;
  logic [31:0] upd_head_fields;
  logic        upd_head_busy;
  logic        upd_back_valid;
  logic [7:0]  upd_back_word;
  logic [31:0] upd_back_fields;
  logic        upd_push;
  logic        upd_pop;

  assign upd_ready = !upd_back_valid;
  assign upd_push  = upd_valid && upd_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_head_valid <= 1'b0;
      upd_back_valid <= 1'b0;
    end else begin
      upd_head_valid <= (upd_head_valid && !upd_pop) || upd_back_valid || upd_push;
      upd_back_valid <= upd_back_valid ? !upd_pop : (upd_push && upd_head_valid && !upd_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (upd_pop && upd_back_valid) begin
      upd_head_word   <= upd_back_word;
      upd_head_fields <= upd_back_fields;
    end else if (upd_push && (upd_pop || !upd_head_valid)) begin
      upd_head_word   <= upd_word;
      upd_head_fields <= {upd_per_slot, upd_interval};
    end
    if (upd_push && upd_head_valid && !upd_pop) begin
      upd_back_word   <= upd_word;
      upd_back_fields <= {upd_per_slot, upd_interval};
    end
  end

  always_ff @(posedge clk) begin
    if (upd_pop && upd_back_valid)
      upd_head_busy <= word_busy_next(upd_back_word);
    else if (upd_head_valid && !upd_pop)
      upd_head_busy <= word_busy_next(upd_head_word);
    else
      upd_head_busy <= word_busy_next(upd_word);
  end

  // LOWER WORD RULE, formed a cycle ahead
  // The splice queue can move its front entry at any edge, so the registered check holds only while the offered
  // word stays the same. The window request is held from win_start, so its word is known from the second cycle.
  logic [7:0] splice_word_seen;
  logic       splice_busy;
  logic       win_seen;
  logic       win_busy;

  always_ff @(posedge clk) begin
    splice_word_seen <= splice_word;
    splice_busy      <= word_busy_next(splice_word);
    win_busy         <= word_busy_next(win_word);
  end

  always_ff @(posedge clk) begin
    if (rst)
      win_seen <= 1'b0;
    else
      win_seen <= win_valid;
  end

  // CLIENT READINESS
  logic lower_recent;
  logic splice_ready;
  logic update_ready;
  logic window_ready;
  logic insert_ready;
  logic sched_here;

  assign lower_recent = stage_valid[1] && stage_lower[1];
  assign splice_ready = splice_valid && splice_word == splice_word_seen && !splice_busy && !lower_recent;
  assign update_ready = upd_head_valid && !upd_head_busy && !lower_recent && !unpark_request;
  assign window_ready = win_valid && win_seen && !win_busy && !lower_recent
                     && !(unpark_request && win_write && win_fields);
  assign insert_ready = insert_request && !word_busy(insert_word);
  assign sched_here   = pick_request || insert_request;

  // WINDOWS
  // Once the insertion is out of the choice, the lower client of a window follows from registered readiness
  // alone, so only the insertion's word compare is left on the start decision.
  logic       window_owed;
  logic [1:0] round_robin;      // 0 insertion, 1 update, 2 APB
  logic       lower_ready;
  lower_t     window_op;
  logic       window_insert;
  logic       window_lower;
  logic       window_take;

  assign lower_ready = splice_ready || update_ready || window_ready;

  always_comb begin
    window_op = LOWER_SPLICE;
    if (!(first_period && splice_ready)) begin
      if (round_robin[1]) begin
        if (window_ready)      window_op = LOWER_WINDOW;
        else if (update_ready) window_op = LOWER_UPDATE;
      end else begin
        if (update_ready)      window_op = LOWER_UPDATE;
        else if (window_ready) window_op = LOWER_WINDOW;
      end
    end
  end

  always_comb begin
    window_insert = 1'b0;
    if (insert_ready && !(first_period && splice_ready)) begin
      case (round_robin)
        2'd0:    window_insert = 1'b1;
        2'd1:    window_insert = !update_ready && !window_ready;
        default: window_insert = !window_ready;
      endcase
    end
  end

  assign window_lower = lower_ready && !window_insert;
  assign window_take  = window_owed && edge_free
                     && ((window_lower && sched_here) || (window_insert && pick_request));

  // SCHEDULER ACCESSES
  assign pick_ok   = edge_free && !word_busy(pick_word) && !window_take;
  assign insert_ok = edge_free && !word_busy(insert_word) && !(window_take && window_lower);

  // LOWER CLIENTS
  // A lower client takes a free edge only in a cycle where a pick could also start, so that its write does not
  // land on the read edge of a later pick in this bank.
  logic   lower_go;
  lower_t lower_op;
  lower_t free_op;
  logic   lower_slot;     // context slot of the next splice or update
  logic   free_start;

  assign free_start = edge_free && init_done && !sched_here && !pick_phase;

  always_comb begin
    free_op = LOWER_WINDOW;
    if (splice_ready)
      free_op = LOWER_SPLICE;
    else if (update_ready)
      free_op = LOWER_UPDATE;
  end

  assign lower_go = (window_take && window_lower) || (free_start && lower_ready);

  always_comb begin
    if (sched_here)
      lower_op = window_op;
    else
      lower_op = free_op;
  end

  logic [7:0] lower_word;

  always_comb begin
    case (lower_op)
      LOWER_SPLICE: lower_word = splice_word;
      LOWER_UPDATE: lower_word = upd_head_word;
      default:      lower_word = win_word;
    endcase
  end

  assign splice_taken = lower_go && lower_op == LOWER_SPLICE;
  assign upd_pop      = lower_go && lower_op == LOWER_UPDATE;
  assign win_taken    = lower_go && lower_op == LOWER_WINDOW;

  always_ff @(posedge clk) begin
    if (rst) begin
      window_owed <= 1'b0;
      round_robin <= '0;
    end else begin
      if (period_start)
        window_owed <= 1'b1;
      else if (window_take && (window_lower || insert_start))
        window_owed <= 1'b0;
      if (window_take && window_lower && lower_op == LOWER_UPDATE)
        round_robin <= 2'd2;
      else if (window_take && window_lower && lower_op == LOWER_WINDOW)
        round_robin <= 2'd0;
      else if (window_take && !window_lower && insert_start)
        round_robin <= 2'd1;
    end
  end

  // READ ADDRESS
  // The bank's own view of the choice, which needs neither the scheduler's decision nor the insertion's word
  // compare except through the window. The stage record takes its word from here for the same reason.
  logic       pick_here;
  logic [7:0] read_address;

  assign pick_here = pick_request && !word_busy(pick_word);

  always_comb begin
    if (window_take && window_lower)
      read_address = lower_word;
    else if (window_take || (!pick_here && insert_request))
      read_address = insert_word;
    else if (pick_here)
      read_address = pick_word;
    else
      read_address = lower_word;
  end

  // ACCESS PIPELINE
  logic       start;
  logic       start_write;
  logic [7:0] start_word;

  assign start       = pick_start || insert_start || lower_go;
  assign start_write = !lower_go || lower_op != LOWER_WINDOW || win_write;

  always_comb begin
    start_word = lower_word;
    if (pick_start)
      start_word = pick_word;
    else if (insert_start)
      start_word = insert_word;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[4:1], start};
    end
  end

  always_ff @(posedge clk) begin
    stage_write <= {stage_write[4:1], start_write};
    stage_lower <= {stage_lower[4:1], lower_go};
    stage_word  <= {stage_word[4:1], read_address};
    stage_op    <= {stage_op[4:1], lower_op};
    stage_slot  <= {stage_slot[4:1], lower_slot};
  end

  // LOWER CONTEXTS
  // Lower accesses start at least two cycles apart, so two slots hold the modified words of splices and updates
  // from cycle 1 to the write. A slot is reloaded at the write edge of the access two starts earlier, which reads
  // it before the edge. The window access has its own register, which also gives win_rdata after win_done.
  // The payload registers sample the splice link and the oldest update in every cycle, so the copy taken in
  // cycle 0 is there in cycle 1 without an enable from the start decision.
  logic [9:0]       context_link;
  logic [31:0]      context_fields;
  logic             context_refill;   // the update gives an allocation
  logic [63:0]      merged_word;
  logic [1:0][63:0] context_data;
  logic [63:0]      window_data;

  always_ff @(posedge clk) begin
    if (rst)
      lower_slot <= 1'b0;
    else if (lower_go && lower_op != LOWER_WINDOW)
      lower_slot <= !lower_slot;
  end

  always_ff @(posedge clk) begin
    context_link   <= splice_link;
    context_fields <= upd_head_fields;
    context_refill <= upd_head_fields[19:0] != '0 || upd_head_fields[31:26] != '0;
  end

  // UNPARK
  // A parked word carries link_valid = 0 and link = 10'h3FF. The scheduler writes link = 0 with every other
  // clear link_valid, so only a whole-word window write can forge the mark. An update or a field write that gives
  // a parked word an allocation clears the mark and asks the scheduler to clear the in-wheel bit. Further updates
  // and field writes wait while the request is pending, so the bank never holds two.
  logic window_refill;
  logic parked;
  logic unpark_found;

  assign window_refill = win_wdata[19:0] != '0 || win_wdata[31:26] != '0;
  assign parked        = read_data[63:53] == PARKED_LINK;
  assign unpark_found  = stage_valid[1] && stage_lower[1] && parked
                      && ((stage_op[1] == LOWER_UPDATE && context_refill)
                       || (stage_op[1] == LOWER_WINDOW && win_write && win_fields && window_refill));

  always_ff @(posedge clk) begin
    if (rst)
      unpark_request <= 1'b0;
    else if (unpark_found)
      unpark_request <= 1'b1;
    else if (unpark_taken)
      unpark_request <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (unpark_found)
      unpark_word <= stage_word[1];
  end

  always_comb begin
    merged_word = read_data;
    if (stage_op[1] == LOWER_SPLICE)
      merged_word[63:53] = {1'b1, context_link};
    else if (stage_op[1] == LOWER_UPDATE)
      merged_word[31:0] = context_fields;
    else if (win_write && win_fields)
      merged_word[31:0] = win_wdata[31:0];
    else if (win_write)
      merged_word = win_wdata;
    if (unpark_found)
      merged_word[62:53] = '0;
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_lower[1]) begin
      if (stage_op[1] == LOWER_WINDOW)
        window_data <= merged_word;
      else
        context_data[stage_slot[1]] <= merged_word;
    end
  end

  assign win_rdata = window_data;

  always_ff @(posedge clk) begin
    if (rst)
      win_done <= 1'b0;
    else
      win_done <= stage_valid[5] && stage_lower[5] && stage_op[5] == LOWER_WINDOW;
  end

  // DEBT CLAMP
  // An update or a field write cuts a carried wait to the new interval. The cut is made on the way to the
  // macro's write pins, so the word is held without it.
  logic [63:0] written_word;
  logic        clamp_here;
  logic [63:0] clamped_word;

  assign written_word = (stage_op[5] == LOWER_WINDOW) ? window_data : context_data[stage_slot[5]];
  assign clamp_here   = stage_op[5] == LOWER_UPDATE || (stage_op[5] == LOWER_WINDOW && win_write && win_fields);

  always_comb begin
    clamped_word = written_word;
    if (clamp_here && written_word[52:32] > {1'b0, written_word[19:0]})
      clamped_word[52:32] = {1'b0, written_word[19:0]};
  end

  // MACRO PINS
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;

  // The pins follow the bank's own view of the scheduler's choice, and a read is enabled for every request. A
  // refused request, or an insertion that loses to a pick in another bank, reads a word that no access owns.
  always_comb begin
    ram_enable     = sched_here || (free_start && lower_ready);
    ram_write      = 1'b0;
    ram_address    = read_address;
    ram_write_data = sched_write_data;
    if (init_active) begin
      ram_enable     = 1'b1;
      ram_write      = 1'b1;
      ram_address    = init_word;
      ram_write_data = '0;
    end else if (stage_valid[5] && stage_write[5]) begin
      ram_enable  = stage_lower[5] || sched_write;
      ram_write   = 1'b1;
      ram_address = stage_word[5];
      if (stage_lower[5])
        ram_write_data = clamped_word;
    end
  end

  cp_ram_grant u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (read_data)
  );

  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(start && !edge_free));
      assert (!(start && !(ram_enable && !ram_write && ram_address == start_word)));
      assert (!(pick_start && insert_start));
      assert (!((pick_start || insert_start) && lower_go));
      assert (!(sched_write && !(stage_valid[5] && stage_write[5] && !stage_lower[5])));
      assert (!(unpark_found && unpark_request));
      assert (!(unpark_taken && !unpark_request));
      assert (!(upd_pop && unpark_request));
      assert (!(win_taken && win_write && win_fields && unpark_request));
    end
  end

endmodule
