// Grant scheduler: slot timer, head register, pick and insertion pipeline, splices, in-wheel bitmap, budget.
module cp_grant_sched
  import cp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                sched_run,
  input  logic                slot_long,
  input  logic [1023:0]       active,
  input  logic                idle_valid,
  input  logic [9:0]          idle_sender,
  input  logic                epoch_start,
  input  logic [17:0]         capacity,
  input  logic [15:0]         epoch_count,
  input  logic [19:0]         default_interval,
  output logic [1023:0]       candidates,
  output logic [5:0]          group_pointer,
  input  logic                group_found,
  input  logic [5:0]          group,
  output logic [3:0]          pick_request,
  output logic [7:0]          pick_word,
  output logic [3:0]          insert_request,
  output logic [7:0]          insert_word,
  input  logic [3:0]          pick_ok,
  input  logic [3:0]          insert_ok,
  output logic [3:0]          pick_start,
  output logic [3:0]          insert_start,
  output logic                pick_phase,
  output logic [3:0]          bank_write,
  output logic [63:0]         bank_write_data,
  input  logic [3:0][63:0]    bank_read_data,
  output logic [3:0]          splice_valid,
  output logic [7:0]          splice_word,
  output logic [9:0]          splice_link,
  input  logic [3:0]          splice_taken,
  input  logic [3:0]          unpark_request,
  input  logic [3:0][7:0]     unpark_word,
  output logic [3:0]          unpark_taken,
  output logic                period_start,
  output logic                first_period,
  output logic                wheel_read,
  output logic [6:0]          wheel_read_word,
  input  logic [63:0]         wheel_read_data,
  output logic                wheel_write,
  output logic [6:0]          wheel_write_word,
  output logic [1:0]          wheel_write_half,
  output logic [63:0]         wheel_write_data,
  input  logic                wheel_window_wait,
  output logic                gen_push,
  output logic [9:0]          gen_sender,
  output logic [5:0]          gen_count,
  output logic [15:0]         gen_epoch,
  input  logic [2:0]          gen_used,
  input  logic [2:0]          gen_used_next,
  output logic [7:0]          slot,
  output logic [9:0]          head,
  output logic                head_valid,
  output logic [10:0]         in_wheel_count,
  output logic [17:0]         budget,
  output logic                picking
);

  // SETTINGS
  // Both are static settings, so the scheduler works from local copies and keeps the register block off its paths.
  logic run;
  logic slot64;

  always_ff @(posedge clk) begin
    if (rst) begin
      run    <= 1'b0;
      slot64 <= 1'b0;
    end else begin
      run    <= sched_run;
      slot64 <= slot_long;
    end
  end

  // SLOT TIMER
  logic [5:0] timer;
  logic       slot_end;
  logic       near_end;
  logic       advance_pending;
  logic       advance_issue;
  logic       stage3_read;

  assign slot_end = run && timer[4:0] == 5'd31 && (timer[5] || !slot64);
  assign near_end = timer[4:0] >= 5'd29 && (timer[5] || !slot64);

  always_ff @(posedge clk) begin
    if (rst) begin
      timer <= '0;
    end else if (run) begin
      timer <= slot_end ? 6'd0 : timer + 6'd1;
    end
  end

  assign period_start = run && timer[3:0] == 4'd0;
  assign first_period = slot64 ? timer[5:4] == 2'd0 : !timer[4];

  // The advance takes the first cycle in which no pick or insertion reads the wheel.
  assign advance_issue = advance_pending && !stage3_read;

  always_ff @(posedge clk) begin
    if (rst) begin
      advance_pending <= 1'b0;
      slot            <= '0;
    end else begin
      if (slot_end)
        advance_pending <= 1'b1;
      else if (advance_issue)
        advance_pending <= 1'b0;
      if (advance_issue)
        slot <= slot + 8'd1;
    end
  end

  // PIPELINE STAGE REGISTERS
  logic             stage1_valid;
  logic             stage1_pick;
  logic [9:0]       stage1_sender;
  logic             stage2_valid;
  logic             stage2_pick;
  logic [9:0]       stage2_sender;
  logic             stage2_active;
  logic [31:0]      stage2_active_row;
  logic [20:0]      stage2_debt;
  logic [11:0]      stage2_per_slot;
  logic [19:0]      stage2_interval;
  logic             stage3_valid;
  logic             stage3_pick;
  logic             stage3_reinsert;
  logic             stage3_park;
  logic [9:0]       stage3_sender;
  logic [5:0]       stage3_count;
  logic             stage3_charge;
  logic [15:0]      stage3_epoch;
  logic [7:0]       stage3_slot;
  logic [20:0]      stage3_debt;
  logic [31:0]      stage3_fields;
  logic             stage4_valid;
  logic             stage4_pick;
  logic             stage4_race;
  logic [9:0]       stage4_sender;
  logic [7:0]       stage4_slot;
  logic [20:0]      stage4_debt;
  logic [31:0]      stage4_fields;
  logic             stage4_park;
  logic             stage5_pick;
  logic             stage5_write;
  logic [1:0]       stage5_bank;
  logic [63:0]      stage5_data;

  // INSERTION BATCH
  // The batch holds the candidates of one group, sampled from the live vector when it is loaded. The candidate
  // register takes the lowest of them at each insertion start, so insertions in a batch need no find-first answer.
  logic        candidate_valid;
  logic [9:0]  candidate_sender;
  logic [9:0]  insert_sender;
  logic        any_insert_start;
  logic        insertion_start;
  logic        candidate_take;
  logic [5:0]  batch_group;
  logic [15:0] batch_mask;
  logic [3:0]  batch_low;
  logic        batch_load;
  logic [15:0] batch_sample;
  logic [15:0] batch_flight;
  logic [1:0]  pointer_moved;

  always_comb begin
    batch_low = '0;
    for (int i = 15; i >= 0; i--) begin
      if (batch_mask[i])
        batch_low = 4'(i);
    end
  end

  assign candidate_take = batch_mask != '0 && (!candidate_valid || insertion_start);

  always_ff @(posedge clk) begin
    if (rst)
      candidate_valid <= 1'b0;
    else if (candidate_take)
      candidate_valid <= 1'b1;
    else if (insertion_start)
      candidate_valid <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (candidate_take)
      candidate_sender <= {batch_group, batch_low};
  end

  // An answer is used only when it was formed with the current pointer, which takes two cycles after a move.
  // A stale answer could name a group behind the pointer and so break the round robin.
  assign batch_load = batch_mask == '0 && group_found && pointer_moved == '0;

  always_ff @(posedge clk) begin
    if (rst)
      pointer_moved <= '0;
    else
      pointer_moved <= {pointer_moved[0], batch_load};
  end

  // Only the held candidate and an insertion in stage 1 can still have a clear in-wheel bit. Later stages have
  // set theirs, so the live vector already leaves them out.
  always_comb begin
    batch_flight = '0;
    if (candidate_valid && candidate_sender[9:4] == group)
      batch_flight[candidate_sender[3:0]] = 1'b1;
    if (stage1_valid && !stage1_pick && stage1_sender[9:4] == group)
      batch_flight[stage1_sender[3:0]] = 1'b1;
  end

  assign batch_sample = candidates[group*16 +: 16] & ~batch_flight;

  always_ff @(posedge clk) begin
    if (rst) begin
      batch_mask    <= '0;
      batch_group   <= '0;
      group_pointer <= '0;
    end else if (batch_load) begin
      batch_mask    <= batch_sample;
      batch_group   <= group;
      group_pointer <= group + 6'd1;
    end else if (candidate_take) begin
      batch_mask    <= batch_mask & (batch_mask - 16'd1);
    end
  end

  // UNPARK
  // An unpark uses the clear port in a cycle that no pick can claim at stage 2, which stage 1 shows a cycle
  // ahead. The banks are served in turn, one request per cycle.
  logic [1:0] unpark_turn;
  logic [1:0] unpark_bank;
  logic       unpark_take;
  logic [9:0] unpark_sender;
  logic       unpark_clear;

  always_comb begin
    unpark_bank = unpark_turn;
    for (int i = 3; i >= 0; i--) begin
      if (unpark_request[2'(unpark_turn + 2'(i))])
        unpark_bank = 2'(unpark_turn + 2'(i));
    end
  end

  assign unpark_take   = unpark_request != '0 && !(stage1_valid && stage1_pick);
  assign unpark_sender = {unpark_word[unpark_bank], unpark_bank};

  always_comb begin
    unpark_taken              = '0;
    unpark_taken[unpark_bank] = unpark_take;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      unpark_turn  <= '0;
      unpark_clear <= 1'b0;
    end else begin
      unpark_clear <= unpark_take;
      if (unpark_take)
        unpark_turn <= unpark_bank + 2'd1;
    end
  end

  // FALLS
  // The arrival monitor sits across the die, so its fall is registered here before it reaches the bitmaps.
  logic        fall_now;
  logic [9:0]  fall_now_sender;
  logic [31:0] fall_row;
  logic [31:0] fall_column;

  always_ff @(posedge clk) begin
    if (rst)
      fall_now <= 1'b0;
    else
      fall_now <= idle_valid;
  end

  always_ff @(posedge clk) begin
    fall_now_sender <= idle_sender;
  end

  assign fall_row    = fall_now ? 32'd1 << fall_now_sender[9:5] : 32'd0;
  assign fall_column = 32'd1 << fall_now_sender[4:0];

  // IN-WHEEL AND PARKED BITMAPS
  // The in-wheel bit marks a listed sender and the parked bit a parked one, and the candidates have neither.
  // The set and clear addresses are decoded into row and column selects one cycle ahead, from the insertion
  // candidate and from the stage 1 sender or an unpark, so the 2,048 flops see only an AND of two registered
  // selects. A park clears the in-wheel bit and sets the parked bit in the same cycle, and a release clears the
  // parked bit.
  //
  // A fall clears the parked bit of its sender, whatever it holds. It reaches this register three cycles after
  // the monitor's bitmap write. A pick samples the active bit in its cycle 1 and parks at the end of cycle 2, so
  // a fall that its sample missed always finds the parked bit set, and no fall meets a park of its sender.
  logic [1023:0] in_wheel;
  logic [1023:0] parked;
  logic          wheel_set;
  logic [9:0]    wheel_set_sender;
  logic          wheel_clear;
  logic [9:0]    wheel_clear_sender;
  logic          park_set;
  logic [31:0]   set_row;
  logic [31:0]   set_column;
  logic [31:0]   clear_row;
  logic [31:0]   clear_column;
  logic [31:0]   row_write;
  logic [31:0]   park_write;
  logic [9:0]    clear_next;

  assign clear_next = unpark_take ? unpark_sender : stage1_sender;

  always_ff @(posedge clk) begin
    set_row      <= 32'd1 << candidate_sender[9:5];
    set_column   <= 32'd1 << candidate_sender[4:0];
    clear_row    <= 32'd1 << clear_next[9:5];
    clear_column <= 32'd1 << clear_next[4:0];
  end

  assign row_write = ({32{wheel_set}} & set_row) | ({32{wheel_clear}} & clear_row);

  // The park decision comes late in cycle 2, so the row enable takes every pick in stage 2.
  assign park_write = ({32{(stage2_valid && stage2_pick) || unpark_clear}} & clear_row) | fall_row;

  for (genvar row = 0; row < 32; row++) begin : g_in_wheel_row
    logic [31:0] row_set;
    logic [31:0] row_clear;
    logic [31:0] row_park;
    logic [31:0] row_release;
    logic [31:0] row_fall;

    assign row_set     = (wheel_set && set_row[row]) ? set_column : 32'd0;
    assign row_clear   = (wheel_clear && clear_row[row]) ? clear_column : 32'd0;
    assign row_park    = (park_set && clear_row[row]) ? clear_column : 32'd0;
    assign row_release = (unpark_clear && clear_row[row]) ? clear_column : 32'd0;
    assign row_fall    = fall_row[row] ? fall_column : 32'd0;

    always_ff @(posedge clk) begin
      if (rst || row_write[row])
        in_wheel[row*32 +: 32] <= rst ? 32'd0 : (in_wheel[row*32 +: 32] | row_set) & ~row_clear;
    end

    always_ff @(posedge clk) begin
      if (rst || park_write[row])
        parked[row*32 +: 32] <= rst ? 32'd0 : (parked[row*32 +: 32] | row_park) & ~row_release & ~row_fall;
    end
  end

  // The count is of listed senders. It drops when a pick leaves a sender off the lists, idle or parked, and a
  // release or a fall leaves it alone, so a window write that forges the parked mark cannot move it.
  // The leave comes late in cycle 2, so both counts are formed ahead of it and the leave only selects.
  logic [10:0] count_after_set;
  logic        list_leave;

  assign count_after_set = in_wheel_count + 11'(wheel_set);

  always_ff @(posedge clk) begin
    if (rst)
      in_wheel_count <= '0;
    else if (list_leave)
      in_wheel_count <= count_after_set - 11'd1;
    else
      in_wheel_count <= count_after_set;
  end

  assign candidates = active & ~(in_wheel | parked);

  // OPERATION START
  logic [2:0] in_flight;
  logic       credit;
  logic       push_now;
  logic       pick_go;
  logic       insert_go;
  logic       any_pick_start;

  // The credit is formed a cycle ahead from the FIFO count of the next cycle. It leaves out a pick in cycle 1,
  // which blocks a start anyway.
  assign in_flight = 3'(stage1_valid && stage1_pick) + 3'(stage2_valid && stage2_pick);

  always_ff @(posedge clk) begin
    if (rst)
      credit <= 1'b0;
    else
      credit <= (gen_used_next + in_flight) < 3'd4;
  end
  assign push_now  = stage4_valid && stage4_race;

  // A pick never starts in the cycle of a push, because the push changes the head it would read.
  assign pick_go   = run && head_valid && !(stage1_valid && stage1_pick) && credit && !push_now;
  assign insert_go = run && candidate_valid && !advance_pending && !near_end && !wheel_window_wait;

  assign insert_sender = candidate_sender;

  assign pick_word   = head[9:2];
  assign insert_word = insert_sender[9:2];

  always_comb begin
    pick_request   = '0;
    insert_request = '0;
    pick_request[head[1:0]]           = pick_go;
    insert_request[insert_sender[1:0]] = insert_go;
  end

  assign any_pick_start   = pick_go && pick_ok[head[1:0]];
  assign any_insert_start = insert_go && !any_pick_start && insert_ok[insert_sender[1:0]];
  assign insertion_start  = any_insert_start;

  always_comb begin
    pick_start   = '0;
    insert_start = '0;
    pick_start[head[1:0]]           = any_pick_start;
    insert_start[insert_sender[1:0]] = any_insert_start;
  end

  // The in-wheel bit of an insertion is set one cycle after its start, which keeps the 1,024 flops off the start
  // decision. The candidate check covers that cycle by comparing with stage 1.
  assign wheel_set        = stage1_valid && !stage1_pick;
  assign wheel_set_sender = stage1_sender;
  assign pick_phase       = stage1_valid && stage1_pick;

  // STAGE 1: GRANT WORD ARRIVES, POP
  always_ff @(posedge clk) begin
    if (rst) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= any_pick_start || any_insert_start;
    end
  end

  always_ff @(posedge clk) begin
    stage1_pick   <= any_pick_start;
    stage1_sender <= any_pick_start ? head : insert_sender;
  end

  grant_word_t read_word;

  assign read_word = bank_read_data[stage1_sender[1:0]];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage2_pick   <= stage1_pick;
    stage2_sender <= stage1_sender;
    stage2_debt     <= read_word.debt;
    stage2_per_slot <= read_word.per_slot;
    stage2_interval <= read_word.interval;
    stage2_active_row <= active[{stage1_sender[9:5], 5'd0} +: 32];
  end

  // The active bit is sampled in cycle 1 as a row of 32 and picked from the row in cycle 2.
  assign stage2_active = stage2_active_row[stage2_sender[4:0]];

  // STAGE 2: DEBT AND NEXT SLOT
  logic        epoch_load;
  logic [15:0] budget_epoch;
  logic [5:0]  half_slot;
  logic        whole_per_slot;
  logic        no_allocation;
  logic        due;
  logic [12:0] burst_sum;
  logic [6:0]  burst_whole;
  logic [5:0]  burst_count;
  logic [20:0] interval_sum;
  logic [14:0] interval_whole;
  logic [7:0]  due_advance;
  logic [20:0] due_debt;
  logic [14:0] debt_whole;
  logic [7:0]  wait_advance;
  logic [5:0]  next_count;
  logic [7:0]  next_advance;
  logic [20:0] next_debt;
  logic [19:0] next_interval;

  assign half_slot      = slot64 ? 6'd32 : 6'd16;
  assign whole_per_slot = stage2_per_slot[11:6] != '0;
  assign no_allocation  = stage2_interval == '0 && !whole_per_slot;
  assign due            = stage2_debt[20:6] == '0;

  // A wait carried from interval mode must not turn into credit, so burst mode adds only the fraction of the debt.
  assign burst_sum   = {7'd0, stage2_debt[5:0]} + {1'b0, stage2_per_slot};
  assign burst_whole = burst_sum[12:6];

  always_comb begin
    burst_count = half_slot;
    if (burst_whole < 7'(half_slot))
      burst_count = burst_whole[5:0];
    if (budget < 18'(burst_count))
      burst_count = budget[5:0];
  end

  assign interval_sum   = {1'b0, stage2_interval} + {15'd0, stage2_debt[5:0]};
  assign interval_whole = interval_sum[20:6];

  always_comb begin
    if (interval_whole == '0) begin
      due_advance = 8'd1;
      due_debt    = '0;
    end else if (interval_whole > 15'd255) begin
      due_advance = 8'd255;
      due_debt    = {interval_whole - 15'd255, interval_sum[5:0]};
    end else begin
      due_advance = interval_whole[7:0];
      due_debt    = {15'd0, interval_sum[5:0]};
    end
  end

  assign debt_whole   = stage2_debt[20:6];
  assign wait_advance = (debt_whole > 15'd255) ? 8'd255 : debt_whole[7:0];

  always_comb begin
    next_count    = '0;
    next_advance  = 8'd1;
    next_debt     = stage2_debt;
    next_interval = stage2_interval;
    if (!stage2_pick) begin
      next_advance = 8'd2;
      next_debt    = '0;
      if (no_allocation)
        next_interval = default_interval;
    end else if (no_allocation) begin
      // parked, no wheel access
    end else if (budget == '0 && (whole_per_slot || due)) begin
      // A pick that would grant waits for the next budget. One that is not due grants nothing, so its wait
      // counts down whatever the budget.
      next_advance = 8'd1;
    end else if (whole_per_slot) begin
      next_count = burst_count;
      next_debt  = {15'd0, burst_sum[5:0]};
    end else if (due) begin
      next_count   = 6'd1;
      next_advance = due_advance;
      next_debt    = due_debt;
    end else begin
      next_advance = wait_advance;
      next_debt    = {debt_whole - 15'(wait_advance), stage2_debt[5:0]};
    end
  end

  assign list_leave         = stage2_valid && stage2_pick && (!stage2_active || no_allocation);
  assign wheel_clear        = list_leave;
  assign wheel_clear_sender = stage2_sender;
  assign park_set           = stage2_valid && stage2_pick && stage2_active && no_allocation;

  always_ff @(posedge clk) begin
    if (rst) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage3_pick     <= stage2_pick;
    stage3_reinsert <= !stage2_pick || (stage2_active && !no_allocation);
    stage3_park     <= park_set;
    stage3_sender   <= stage2_sender;
    stage3_count    <= stage2_pick && stage2_active ? next_count : 6'd0;
    stage3_charge   <= stage2_pick && stage2_active && next_count != '0 && !epoch_load;
    stage3_epoch    <= budget_epoch;
    stage3_slot     <= slot + next_advance;
    stage3_debt     <= next_debt;
    stage3_fields   <= {stage2_per_slot, next_interval};
  end

  // BUDGET
  // A pick is charged one cycle after its arithmetic. A charge that would cross a budget load is dropped,
  // because the pick belongs to the epoch whose budget it saw.
  always_ff @(posedge clk) begin
    if (rst) begin
      epoch_load   <= 1'b0;
      budget       <= '0;
      budget_epoch <= '0;
    end else begin
      epoch_load <= epoch_start;
      if (epoch_load) begin
        budget       <= capacity;
        budget_epoch <= epoch_count;
      end else if (stage3_valid && stage3_charge) begin
        budget <= budget - 18'(stage3_count);
      end
    end
  end

  // STAGE 3: GRANTS OUT, WHEEL READ
  logic race;

  assign stage3_read = stage3_valid && stage3_reinsert;
  assign race        = stage3_slot == slot;

  assign gen_push   = stage3_valid && stage3_count != '0;
  assign gen_sender = stage3_sender;
  assign gen_count  = stage3_count;
  assign gen_epoch  = stage3_epoch;

  logic [7:0] advance_slot;

  assign advance_slot    = slot + 8'd1;
  assign wheel_read      = stage3_read || advance_issue;
  assign wheel_read_word = stage3_read ? stage3_slot[7:1] : advance_slot[7:1];

  always_ff @(posedge clk) begin
    if (rst) begin
      stage4_valid <= 1'b0;
      stage4_park  <= 1'b0;
    end else begin
      stage4_valid <= stage3_read;
      stage4_park  <= stage3_valid && stage3_park;
    end
  end

  always_ff @(posedge clk) begin
    stage4_pick   <= stage3_pick;
    stage4_race   <= race;
    stage4_sender <= stage3_sender;
    stage4_slot   <= stage3_slot;
    stage4_debt   <= stage3_debt;
    stage4_fields <= stage3_fields;
  end

  // ADVANCE
  logic advance_load;
  logic advance_half;

  always_ff @(posedge clk) begin
    if (rst)
      advance_load <= 1'b0;
    else
      advance_load <= advance_issue;
  end

  always_ff @(posedge clk) begin
    if (advance_issue)
      advance_half <= advance_slot[0];
  end

  // STAGE 4 AND ADVANCE: WHEEL ENTRY ARRIVES
  slot_entry_t wheel_entry;

  always_comb begin
    if (advance_load ? advance_half : stage4_slot[0])
      wheel_entry = wheel_read_data[63:32];
    else
      wheel_entry = wheel_read_data[31:0];
  end

  // HEAD REGISTER
  // The pop, the advance and the push are applied in that order. The advance and the push never meet, because
  // both need the wheel read of the same cycle.
  logic [9:0]  tail;
  logic        pop;
  logic        tail_hit;
  logic [1:0]  queue_hit;
  logic [1:0]  queue_valid;
  logic [1:0][9:0] queue_tail;
  logic [1:0][9:0] queue_link;
  logic        popped_valid;
  logic [9:0]  popped;
  logic        advanced_valid;
  logic [9:0]  advanced;
  logic        splice_new;
  logic        splice_direct;

  assign pop      = stage1_valid && stage1_pick;
  assign tail_hit = stage1_sender == tail;

  always_comb begin
    for (int i = 0; i < 2; i++)
      queue_hit[i] = pop && queue_valid[i] && queue_tail[i] == stage1_sender;
  end

  assign splice_direct = pop && advance_load && wheel_entry.listed && tail_hit;

  always_comb begin
    popped_valid = head_valid;
    popped       = head;
    if (pop) begin
      popped_valid = read_word.link_valid;
      popped       = read_word.link;
      if (queue_hit[0]) begin
        popped_valid = 1'b1;
        popped       = queue_link[0];
      end else if (queue_hit[1]) begin
        popped_valid = 1'b1;
        popped       = queue_link[1];
      end else if (splice_direct) begin
        popped_valid = 1'b1;
        popped       = wheel_entry.head;
      end
    end
  end

  always_comb begin
    advanced_valid = popped_valid;
    advanced       = popped;
    if (advance_load && wheel_entry.listed && !pop && !head_valid) begin
      advanced_valid = 1'b1;
      advanced       = wheel_entry.head;
    end
  end

  assign splice_new = advance_load && wheel_entry.listed && (pop ? !tail_hit : head_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      head_valid <= 1'b0;
      head       <= '0;
    end else if (push_now) begin
      head_valid <= 1'b1;
      head       <= stage4_sender;
    end else begin
      head_valid <= advanced_valid;
      head       <= advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (advance_load && wheel_entry.listed)
      tail <= wheel_entry.tail;
    else if (push_now && !advanced_valid)
      tail <= stage4_sender;
  end

  // SPLICE QUEUE
  // Only the older entry is offered to its bank. A pick that pops a queued tail takes the link itself and retires
  // the entry, since its own write of that word carries a new link.
  logic [1:0] queue_keep;
  logic       queue_issue;

  assign queue_issue   = |splice_taken;
  assign queue_keep[0] = queue_valid[0] && !queue_hit[0] && !queue_issue;
  assign queue_keep[1] = queue_valid[1] && !queue_hit[1];

  always_ff @(posedge clk) begin
    if (rst) begin
      queue_valid <= '0;
    end else begin
      case ({splice_new, queue_keep})
        3'b001, 3'b010, 3'b100: queue_valid <= 2'b01;
        3'b000:                 queue_valid <= 2'b00;
        default:                queue_valid <= 2'b11;
      endcase
    end
  end

  // Kept entries move to the front and a new splice goes behind them.
  always_ff @(posedge clk) begin
    if (!queue_keep[0]) begin
      queue_tail[0] <= queue_keep[1] ? queue_tail[1] : tail;
      queue_link[0] <= queue_keep[1] ? queue_link[1] : wheel_entry.head;
    end
    if (!(queue_keep[0] && queue_keep[1])) begin
      queue_tail[1] <= tail;
      queue_link[1] <= wheel_entry.head;
    end
  end

  always_comb begin
    splice_valid                     = '0;
    splice_valid[queue_tail[0][1:0]] = queue_valid[0];
  end

  assign splice_word = queue_tail[0][9:2];
  assign splice_link = queue_link[0];

  // STAGE 4: LINK AND NEW WHEEL ENTRY
  slot_entry_t inserted_entry;
  logic        stage4_wheel;

  always_comb begin
    inserted_entry.head   = stage4_sender;
    inserted_entry.listed = 1'b1;
    inserted_entry.tail   = wheel_entry.listed ? wheel_entry.tail : stage4_sender;
    inserted_entry.count  = wheel_entry.listed ? wheel_entry.count + 11'd1 : 11'd1;
  end

  // WHEEL WRITE REQUEST
  // The wheel controller registers the request and writes at the next edge, which is cycle 5 of an access and
  // a+2 of an advance clear.
  assign stage4_wheel = stage4_valid && !stage4_race;

  always_comb begin
    wheel_write      = stage4_wheel || advance_load;
    wheel_write_word = stage4_wheel ? stage4_slot[7:1] : slot[7:1];
    wheel_write_half = 2'b01;
    wheel_write_data = {inserted_entry, inserted_entry};
    if (stage4_wheel) begin
      if (stage4_slot[0])
        wheel_write_half = 2'b10;
    end else begin
      wheel_write_data = '0;
      if (slot[0])
        wheel_write_half = 2'b10;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      stage5_write <= 1'b0;
      stage5_pick  <= 1'b0;
    end else begin
      stage5_write <= stage4_valid || stage4_park;
      stage5_pick  <= (stage4_valid && stage4_pick) || stage4_park;
    end
  end

  always_ff @(posedge clk) begin
    stage5_bank  <= stage4_sender[1:0];
    stage5_data[52:0] <= {stage4_debt, stage4_fields};
    if (stage4_park)
      stage5_data[63:53] <= PARKED_LINK;
    else if (stage4_race)
      stage5_data[63:53] <= {advanced_valid, advanced_valid ? advanced : 10'd0};
    else
      stage5_data[63:53] <= {wheel_entry.listed, wheel_entry.listed ? wheel_entry.head : 10'd0};
  end

  // STAGE 5: WRITES
  always_comb begin
    bank_write              = '0;
    bank_write[stage5_bank] = stage5_write;
  end

  assign bank_write_data = stage5_data;


  // STATUS
  logic stage4_pick_valid;

  assign stage4_pick_valid = stage4_valid && stage4_pick;
  assign picking = (stage1_valid && stage1_pick) || (stage2_valid && stage2_pick) || (stage3_valid && stage3_pick)
                || stage4_pick_valid || stage4_park || stage5_pick;

  // INVARIANTS
  always_ff @(posedge clk) begin
    if (!rst) begin
      assert (!(splice_new && queue_keep == 2'b11));
      assert (!(queue_issue && queue_hit[0]));
      assert (!(advance_load && push_now));
      assert (!(stage4_wheel && advance_load));
      assert (!(slot_end && advance_pending));
      assert (!(wheel_set && in_wheel[wheel_set_sender]));
      assert (!(stage2_valid && stage2_pick && !stage2_active && !in_wheel[stage2_sender]));
      assert (!(candidate_take && in_wheel[{batch_group, batch_low}]));
      assert (!(insertion_start && in_wheel[candidate_sender]));
      assert (!(park_set && !in_wheel[stage2_sender]));
      assert (!(stage2_valid && stage2_pick && parked[stage2_sender]));
      assert (!(wheel_set && parked[wheel_set_sender]));
      assert ((parked & in_wheel) == '0);
      assert (!(park_set && fall_now && fall_now_sender == stage2_sender));
      assert (!(wheel_set && wheel_clear && wheel_set_sender == wheel_clear_sender));
      assert (!(unpark_clear && stage2_valid && stage2_pick));
      assert (!(stage4_park && (stage4_fields[19:0] != '0 || stage4_fields[31:26] != '0)));
      assert (!(pick_go && gen_used + 3'(stage2_valid && stage2_pick) + 3'(stage3_valid && stage3_pick) >= 3'd4));
    end
  end

endmodule
