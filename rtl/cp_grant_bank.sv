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

  // UPDATE QUEUE
  logic [1:0][7:0]  upd_q_word;
  logic [1:0][31:0] upd_q_fields;
  logic [1:0]       upd_used;
  logic             upd_write_pointer;
  logic             upd_read_pointer;
  logic             upd_push;
  logic             upd_pop;

  assign upd_ready = (upd_used != 2'd2);
  assign upd_push  = upd_valid && upd_ready;

  always_ff @(posedge clk) begin
    if (upd_push) begin
      upd_q_word[upd_write_pointer]   <= upd_word;
      upd_q_fields[upd_write_pointer] <= {upd_per_slot, upd_interval};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      upd_used          <= '0;
      upd_write_pointer <= 1'b0;
      upd_read_pointer  <= 1'b0;
    end else begin
      if (upd_push)
        upd_write_pointer <= !upd_write_pointer;
      if (upd_pop)
        upd_read_pointer <= !upd_read_pointer;
      upd_used <= upd_used + 2'(upd_push) - 2'(upd_pop);
    end
  end

  // CLIENT READINESS
  logic lower_busy;
  logic splice_ready;
  logic update_ready;
  logic window_ready;
  logic insert_ready;
  logic sched_here;

  assign lower_busy   = |(stage_valid[4:1] & stage_lower[4:1]);
  assign splice_ready = splice_valid && !lower_busy && !word_busy(splice_word);
  assign update_ready = (upd_used != 2'd0) && !lower_busy && !word_busy(upd_q_word[upd_read_pointer]);
  assign window_ready = win_valid && !lower_busy && !word_busy(win_word);
  assign insert_ready = insert_request && !word_busy(insert_word);
  assign sched_here   = pick_request || insert_request;

  // WINDOWS
  typedef enum logic [2:0] {
    WINDOW_NONE,
    WINDOW_SPLICE,
    WINDOW_INSERT,
    WINDOW_UPDATE,
    WINDOW_APB
  } window_t;

  logic       window_owed;
  logic [1:0] round_robin;      // 0 insertion, 1 update, 2 APB
  window_t    window_client;
  logic       window_lower;
  logic       window_take;

  always_comb begin
    window_client = WINDOW_NONE;
    if (first_period && splice_ready)
      window_client = WINDOW_SPLICE;
    else begin
      case (round_robin)
        2'd0: begin
          if (insert_ready)      window_client = WINDOW_INSERT;
          else if (update_ready) window_client = WINDOW_UPDATE;
          else if (window_ready) window_client = WINDOW_APB;
        end
        2'd1: begin
          if (update_ready)      window_client = WINDOW_UPDATE;
          else if (window_ready) window_client = WINDOW_APB;
          else if (insert_ready) window_client = WINDOW_INSERT;
        end
        default: begin
          if (window_ready)      window_client = WINDOW_APB;
          else if (insert_ready) window_client = WINDOW_INSERT;
          else if (update_ready) window_client = WINDOW_UPDATE;
        end
      endcase
      if (window_client == WINDOW_NONE && splice_ready)
        window_client = WINDOW_SPLICE;
    end
  end

  assign window_lower = (window_client == WINDOW_SPLICE) || (window_client == WINDOW_UPDATE)
                     || (window_client == WINDOW_APB);
  assign window_take  = window_owed && edge_free
                     && ((window_lower && sched_here) || (window_client == WINDOW_INSERT && pick_request));

  // SCHEDULER ACCESSES
  assign pick_ok   = edge_free && !word_busy(pick_word) && !window_take;
  assign insert_ok = edge_free && !word_busy(insert_word) && !(window_take && window_lower);

  // LOWER CLIENTS
  // A lower client takes a free edge only in a cycle where a pick could also start, so that its write does not
  // land on the read edge of a later pick in this bank.
  logic   lower_go;
  lower_t lower_op;
  logic   free_start;

  assign free_start = edge_free && init_done && !sched_here && !pick_phase;

  always_comb begin
    lower_go = 1'b0;
    lower_op = LOWER_SPLICE;
    if (window_take && window_lower) begin
      lower_go = 1'b1;
      if (window_client == WINDOW_UPDATE)
        lower_op = LOWER_UPDATE;
      else if (window_client == WINDOW_APB)
        lower_op = LOWER_WINDOW;
    end else if (free_start) begin
      if (splice_ready)
        lower_go = 1'b1;
      else if (update_ready) begin
        lower_go = 1'b1;
        lower_op = LOWER_UPDATE;
      end else if (window_ready) begin
        lower_go = 1'b1;
        lower_op = LOWER_WINDOW;
      end
    end
  end

  logic [7:0] lower_word;

  always_comb begin
    case (lower_op)
      LOWER_SPLICE: lower_word = splice_word;
      LOWER_UPDATE: lower_word = upd_q_word[upd_read_pointer];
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
      if (window_take && (window_lower || insert_start)) begin
        case (window_client)
          WINDOW_INSERT: round_robin <= 2'd1;
          WINDOW_UPDATE: round_robin <= 2'd2;
          WINDOW_APB:    round_robin <= 2'd0;
          default: ;
        endcase
      end
    end
  end

  // ACCESS PIPELINE
  logic       start;
  logic       start_write;
  logic [7:0] start_word;

  assign start       = pick_start || insert_start || lower_go;
  assign start_write = pick_start || insert_start || lower_op != LOWER_WINDOW || win_write;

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
    stage_word  <= {stage_word[4:1], start_word};
  end

  // LOWER CONTEXT, one lower access in flight
  // The splice link and the update fields are sampled in every cycle, so the copy taken in cycle 0 of a lower
  // access is there in its cycle 1 without an enable from the start decision. The window data is held anyway.
  lower_t      context_op;
  logic [9:0]  context_link;
  logic [31:0] context_fields;
  logic [63:0] context_data;

  always_ff @(posedge clk) begin
    if (lower_go)
      context_op <= lower_op;
  end

  always_ff @(posedge clk) begin
    context_link   <= splice_link;
    context_fields <= upd_q_fields[upd_read_pointer];
  end

  always_ff @(posedge clk) begin
    if (stage_valid[1] && stage_lower[1]) begin
      context_data <= read_data;
      case (context_op)
        LOWER_SPLICE: context_data[63:53] <= {1'b1, context_link};
        LOWER_UPDATE: context_data[31:0] <= context_fields;
        default: begin
          if (win_write && win_fields)
            context_data[31:0] <= win_wdata[31:0];
          else if (win_write)
            context_data <= win_wdata;
        end
      endcase
    end
  end

  assign win_rdata = context_data;

  always_ff @(posedge clk) begin
    if (rst)
      win_done <= 1'b0;
    else
      win_done <= stage_valid[5] && stage_lower[5] && context_op == LOWER_WINDOW;
  end

  // MACRO PINS
  logic        ram_enable;
  logic        ram_write;
  logic [7:0]  ram_address;
  logic [63:0] ram_write_data;

  // The pins follow the bank's own view of the scheduler's choice. When a pick in another bank wins, the read
  // of the insertion word is spurious, which is harmless because no access owns the read data of that edge.
  logic local_pick;
  logic local_insert;

  assign local_pick   = pick_request && pick_ok;
  assign local_insert = insert_request && insert_ok && !local_pick;

  always_comb begin
    ram_enable     = local_pick || local_insert || lower_go;
    ram_write      = 1'b0;
    ram_address    = local_pick ? pick_word : (local_insert ? insert_word : lower_word);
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
        ram_write_data = context_data;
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
    end
  end

endmodule
