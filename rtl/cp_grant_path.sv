// Grant cluster: scheduler, insertion find-first, four grant banks, wheel and grant generator.
module cp_grant_path (
  input  logic              clk,
  input  logic              rst,
  input  logic              port_rst,       // synchronizer output, for grant_valid
  input  logic              init_active,
  input  logic [7:0]        init_word,
  input  logic              init_done,
  input  logic              run,
  input  logic              slot64,
  input  logic [1023:0]     active,
  input  logic              idle_valid,
  input  logic [9:0]        idle_sender,
  input  logic              epoch_start,
  input  logic [17:0]       capacity,
  input  logic [15:0]       epoch_count,
  input  logic [19:0]       default_interval,
  input  logic [3:0]        upd_valid,
  output logic [3:0]        upd_ready,
  input  logic [3:0][7:0]   upd_word,
  input  logic [3:0][19:0]  upd_interval,
  input  logic [3:0][11:0]  upd_per_slot,
  input  logic              win_start,
  input  logic [2:0]        win_target,
  input  logic              win_write,
  input  logic [9:0]        win_index,
  input  logic [63:0]       win_wdata,
  output logic              win_done,
  output logic [63:0]       win_rdata,
  output logic              grant_valid,
  input  logic              grant_ready,
  output logic [63:0]       grant_data,
  output logic [7:0]        slot,
  output logic [9:0]        head,
  output logic              head_valid,
  output logic [10:0]       in_wheel_count,
  output logic [17:0]       budget,
  output logic [31:0]       grant_count,
  output logic              pick_busy
);

  import cp_pkg::*;

  // RESET COPIES
  // Kept, so that synthesis does not merge them back into one net.
  logic       sched_rst;
  logic       find_rst;
  logic [3:0] bank_rst;
  logic       wheel_rst;
  logic       gen_rst;

  (* keep *) always_ff @(posedge clk) begin
    sched_rst <= rst;
    find_rst  <= rst;
    bank_rst  <= {4{rst}};
    wheel_rst <= rst;
    gen_rst   <= rst;
  end

  // SWEEP DONE
  // A local copy keeps the register block off the bank arbitration paths. One cycle of delay costs nothing.
  logic swept;

  always_ff @(posedge clk) begin
    if (rst)
      swept <= 1'b0;
    else
      swept <= init_done;
  end

  // WINDOW REQUEST
  // The request fields are held until the next win_start, which the register block sends only after win_done.
  // The target is decoded as it is held, so the bank arbitration sees flops.
  logic        win_pending;
  logic [3:0]  win_held_banks;     // one-hot bank of a grant target
  logic        win_held_fields;
  logic        win_held_wheel;
  logic        win_held_write;
  logic [9:0]  win_held_index;
  logic [63:0] win_held_wdata;
  logic [3:0]  bank_win_taken;
  logic [3:0]  bank_win_done;
  logic [3:0][63:0] bank_win_rdata;
  logic        wheel_win_taken;
  logic        wheel_win_done;
  logic [63:0] wheel_win_rdata;
  logic        win_open;
  logic        win_wheel_target;

  always_ff @(posedge clk) begin
    if (rst)
      win_pending <= 1'b0;
    else if (win_start)
      win_pending <= 1'b1;
    else if (|bank_win_taken || wheel_win_taken)
      win_pending <= 1'b0;
  end

  always_ff @(posedge clk) begin
    if (win_start) begin
      win_held_banks  <= (win_target == WIN_GRANT || win_target == WIN_GRANT_INTERVAL) ? 4'(1 << win_index[1:0]) : 4'd0;
      win_held_fields <= win_target == WIN_GRANT_INTERVAL;
      win_held_wheel  <= win_target == WIN_WHEEL;
      win_held_write  <= win_write;
      win_held_index  <= win_index;
      win_held_wdata  <= win_wdata;
    end
  end

  assign win_open = win_pending && swept;
  assign win_wheel_target = win_pending && swept && win_held_wheel;

  assign win_done  = |bank_win_done || wheel_win_done;
  assign win_rdata = win_held_wheel ? wheel_win_rdata : bank_win_rdata[win_held_index[1:0]];

  // SCHEDULER
  logic [1023:0]    candidates;
  logic [5:0]       group_pointer;
  logic             group_found;
  logic [5:0]       group;
  logic [3:0]       pick_request;
  logic [7:0]       pick_word;
  logic [3:0]       insert_request;
  logic [7:0]       insert_word;
  logic [3:0]       pick_ok;
  logic [3:0]       insert_ok;
  logic [3:0]       pick_start;
  logic [3:0]       insert_start;
  logic             pick_phase;
  logic [3:0]       bank_write;
  logic [63:0]      bank_write_data;
  logic [3:0][63:0] bank_read_data;
  logic [3:0]       splice_valid;
  logic [7:0]       splice_word;
  logic [9:0]       splice_link;
  logic [3:0]       splice_taken;
  logic [3:0]       unpark_request;
  logic [3:0][7:0]  unpark_word;
  logic [3:0]       unpark_taken;
  logic             period_start;
  logic             first_period;
  logic             wheel_read;
  logic [6:0]       wheel_read_word;
  logic [63:0]      wheel_read_data;
  logic             wheel_write;
  logic [6:0]       wheel_write_word;
  logic [1:0]       wheel_write_half;
  logic [63:0]      wheel_write_data;
  logic             gen_push;
  logic [9:0]       gen_sender;
  logic [5:0]       gen_count;
  logic [15:0]      gen_epoch;
  logic [2:0]       gen_used;
  logic [2:0]       gen_used_next;
  logic             gen_holding;
  logic             picking;

  cp_grant_sched u_sched (
    .clk               (clk),
    .rst               (sched_rst),
    .sched_run         (run),
    .slot_long         (slot64),
    .active            (active),
    .idle_valid        (idle_valid),
    .idle_sender       (idle_sender),
    .epoch_start       (epoch_start),
    .capacity          (capacity),
    .epoch_count       (epoch_count),
    .default_interval  (default_interval),
    .candidates        (candidates),
    .group_pointer     (group_pointer),
    .group_found       (group_found),
    .group             (group),
    .pick_request      (pick_request),
    .pick_word         (pick_word),
    .insert_request    (insert_request),
    .insert_word       (insert_word),
    .pick_ok           (pick_ok),
    .insert_ok         (insert_ok),
    .pick_start        (pick_start),
    .insert_start      (insert_start),
    .pick_phase        (pick_phase),
    .bank_write        (bank_write),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .splice_valid      (splice_valid),
    .splice_word       (splice_word),
    .splice_link       (splice_link),
    .splice_taken      (splice_taken),
    .unpark_request    (unpark_request),
    .unpark_word       (unpark_word),
    .unpark_taken      (unpark_taken),
    .period_start      (period_start),
    .first_period      (first_period),
    .wheel_read        (wheel_read),
    .wheel_read_word   (wheel_read_word),
    .wheel_read_data   (wheel_read_data),
    .wheel_write       (wheel_write),
    .wheel_write_word  (wheel_write_word),
    .wheel_write_half  (wheel_write_half),
    .wheel_write_data  (wheel_write_data),
    .wheel_window_wait (win_wheel_target),
    .gen_push          (gen_push),
    .gen_sender        (gen_sender),
    .gen_count         (gen_count),
    .gen_epoch         (gen_epoch),
    .gen_used          (gen_used),
    .gen_used_next     (gen_used_next),
    .slot              (slot),
    .head              (head),
    .head_valid        (head_valid),
    .in_wheel_count    (in_wheel_count),
    .budget            (budget),
    .picking           (picking)
  );

  cp_find_first u_find_first (
    .clk        (clk),
    .rst        (find_rst),
    .candidates (candidates),
    .pointer    (group_pointer),
    .found      (group_found),
    .group      (group)
  );

  // GRANT BANKS
  logic [3:0] win_bank_valid;
  assign win_bank_valid = win_open ? win_held_banks : 4'd0;
  for (genvar b = 0; b < 4; b++) begin : u_grant_bank
    cp_grant_bank u_ctrl (
      .clk              (clk),
      .rst              (bank_rst[b]),
      .init_active      (init_active),
      .init_word        (init_word),
      .init_done        (swept),
      .period_start     (period_start),
      .first_period     (first_period),
      .pick_phase       (pick_phase),
      .pick_request     (pick_request[b]),
      .pick_word        (pick_word),
      .insert_request   (insert_request[b]),
      .insert_word      (insert_word),
      .pick_ok          (pick_ok[b]),
      .insert_ok        (insert_ok[b]),
      .pick_start       (pick_start[b]),
      .insert_start     (insert_start[b]),
      .sched_write      (bank_write[b]),
      .sched_write_data (bank_write_data),
      .read_data        (bank_read_data[b]),
      .splice_valid     (splice_valid[b]),
      .splice_word      (splice_word),
      .splice_link      (splice_link),
      .splice_taken     (splice_taken[b]),
      .unpark_request   (unpark_request[b]),
      .unpark_word      (unpark_word[b]),
      .unpark_taken     (unpark_taken[b]),
      .upd_valid        (upd_valid[b]),
      .upd_ready        (upd_ready[b]),
      .upd_word         (upd_word[b]),
      .upd_interval     (upd_interval[b]),
      .upd_per_slot     (upd_per_slot[b]),
      .win_valid        (win_bank_valid[b]),
      .win_write        (win_held_write),
      .win_fields       (win_held_fields),
      .win_word         (win_held_index[9:2]),
      .win_wdata        (win_held_wdata),
      .win_taken        (bank_win_taken[b]),
      .win_done         (bank_win_done[b]),
      .win_rdata        (bank_win_rdata[b])
    );
  end

  // WHEEL
  cp_wheel_ctrl u_wheel (
    .clk         (clk),
    .rst         (wheel_rst),
    .init_active (init_active),
    .init_word   (init_word[6:0]),
    .read        (wheel_read),
    .read_word   (wheel_read_word),
    .read_data   (wheel_read_data),
    .write       (wheel_write),
    .write_word  (wheel_write_word),
    .write_half  (wheel_write_half),
    .write_data  (wheel_write_data),
    .win_valid   (win_wheel_target),
    .win_write   (win_held_write),
    .win_word    (win_held_index[6:0]),
    .win_wdata   (win_held_wdata),
    .win_taken   (wheel_win_taken),
    .win_done    (wheel_win_done),
    .win_rdata   (wheel_win_rdata)
  );

  // GRANT GENERATOR
  cp_grant_gen u_grant_gen (
    .clk         (clk),
    .rst         (gen_rst),
    .port_rst    (port_rst),
    .push        (gen_push),
    .push_sender (gen_sender),
    .push_count  (gen_count),
    .push_epoch  (gen_epoch),
    .used        (gen_used),
    .used_next   (gen_used_next),
    .holding     (gen_holding),
    .grant_valid (grant_valid),
    .grant_ready (grant_ready),
    .grant_data  (grant_data),
    .grant_count (grant_count)
  );

  assign pick_busy = picking || gen_holding;

endmodule
