// Receive-side credit pacing engine: reset synchronizers and the wiring of its units.
module credit_pacer #(
  parameter int LANES = 4   // share lanes, 2 to 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        desc_valid,
  output logic        desc_ready,
  input  logic [63:0] desc_data,
  input  logic [19:0] queue_depth,

  output logic        grant_valid,
  input  logic        grant_ready,
  output logic [63:0] grant_data,

  input  logic        apb_clk,
  input  logic        apb_rst_n,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,

  input  logic        scan_enable,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // RESETS
  logic rst;
  logic apb_rst;
  logic arrival_rst;
  logic rate_rst;
  logic share_rst;
  logic grant_rst;
  logic regs_rst;

  // INITIALIZATION AND CONFIGURATION
  logic        init_active;
  logic [7:0]  init_word;
  logic        init_done;
  logic        sched_run;
  logic        share_enable;
  logic        slot64;
  logic [17:0] epoch_len;
  logic [17:0] cap_base;
  logic [19:0] depth_target;
  logic [7:0]  depth_gain;
  logic [10:0] incast_free;
  logic [7:0]  incast_gain;
  logic [3:0]  default_weight;
  logic [19:0] default_interval;

  // ARRIVAL
  logic [3:0]        share_req;
  logic [3:0][7:0]   share_word;
  logic [3:0]        share_grant;
  logic [3:0]        share_rvalid;
  logic [3:0][31:0]  share_rdata;
  logic [1023:0]     active;
  logic              idle_valid;
  logic [9:0]        idle_sender;
  logic [10:0]       incast;
  logic [31:0]       desc_count;

  // RATE
  logic        epoch_start;
  logic [17:0] capacity;
  logic [15:0] epoch_count;

  // SHARE
  logic [3:0]        upd_valid;
  logic [3:0]        upd_ready;
  logic [3:0][7:0]   upd_word;
  logic [3:0][19:0]  upd_interval;
  logic [3:0][11:0]  upd_per_slot;
  logic              recompute_busy;
  logic [25:0]       level;
  logic [15:0]       recompute_cycles;
  logic [2:0]        passes;
  logic [15:0]       skipped;
  logic              skip_event;

  // GRANT
  logic [7:0]  slot;
  logic [9:0]  head;
  logic        head_valid;
  logic [10:0] in_wheel_count;
  logic [17:0] budget;
  logic [31:0] grant_count;
  logic        pick_busy;

  // WINDOW
  logic        arrival_win_start;
  logic        grant_win_start;
  logic        win_write;
  logic        win_weight_only;
  logic [2:0]  win_target;
  logic [9:0]  win_sender;
  logic [63:0] win_wdata;
  logic        arrival_win_done;
  logic [31:0] arrival_win_rdata;
  logic        grant_win_done;
  logic [63:0] grant_win_rdata;

  // CROSSING
  logic        req;
  logic [11:0] held_addr;
  logic        held_write;
  logic [31:0] held_wdata;
  logic        ack;
  logic [31:0] resp_rdata;
  logic        resp_error;

  // Scan chains are stitched by the flow, which also takes scan_in and scan_enable.
  assign scan_out = '0;

  // RESET SYNCHRONIZERS
  cp_reset_sync u_core_reset (
    .clk       (clk),
    .reset_n   (rst_n),
    .test_mode (test_mode),
    .reset     (rst)
  );

  // Every unit takes the core reset from its own flop, so the synchronizer drives few loads and each unit
  // buffers its copy locally. Synthesis would merge the identical copies, so the block is kept. Only the
  // desc_ready and grant_valid flops take the synchronizer output itself, which keeps both ports low from the
  // first edge of the reset.
  (* keep *) always_ff @(posedge clk) begin
    arrival_rst <= rst;
    rate_rst    <= rst;
    share_rst   <= rst;
    grant_rst   <= rst;
    regs_rst    <= rst;
  end

  cp_reset_sync u_apb_reset (
    .clk       (apb_clk),
    .reset_n   (apb_rst_n),
    .test_mode (test_mode),
    .reset     (apb_rst)
  );

  // UNITS
  cp_arrival_path u_arrival (
    .clk             (clk),
    .rst             (arrival_rst),
    .port_rst        (rst),
    .init_active     (init_active),
    .init_word       (init_word),
    .init_done       (init_done),
    .default_weight  (default_weight),
    .desc_valid      (desc_valid),
    .desc_ready      (desc_ready),
    .desc_data       (desc_data),
    .share_req       (share_req),
    .share_word      (share_word),
    .share_grant     (share_grant),
    .share_rvalid    (share_rvalid),
    .share_rdata     (share_rdata),
    .win_start       (arrival_win_start),
    .win_write       (win_write),
    .win_weight_only (win_weight_only),
    .win_sender      (win_sender),
    .win_wdata       (win_wdata[31:0]),
    .win_done        (arrival_win_done),
    .win_rdata       (arrival_win_rdata),
    .active          (active),
    .idle_valid      (idle_valid),
    .idle_sender     (idle_sender),
    .incast          (incast),
    .desc_count      (desc_count)
  );

  cp_rate_ctrl u_rate (
    .clk          (clk),
    .rst          (rate_rst),
    .run          (init_done),
    .queue_depth  (queue_depth),
    .incast       (incast),
    .epoch_len    (epoch_len),
    .cap_base     (cap_base),
    .depth_target (depth_target),
    .depth_gain   (depth_gain),
    .incast_free  (incast_free),
    .incast_gain  (incast_gain),
    .epoch_start  (epoch_start),
    .capacity     (capacity),
    .epoch_count  (epoch_count)
  );

  cp_share_engine #(
    .LANES (LANES)
  ) u_share (
    .clk              (clk),
    .rst              (share_rst),
    .enable           (share_enable),
    .epoch_start      (epoch_start),
    .capacity         (capacity),
    .epoch_len        (epoch_len),
    .slot64           (slot64),
    .share_req        (share_req),
    .share_word       (share_word),
    .share_grant      (share_grant),
    .share_rvalid     (share_rvalid),
    .share_rdata      (share_rdata),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_word         (upd_word),
    .upd_interval     (upd_interval),
    .upd_per_slot     (upd_per_slot),
    .busy             (recompute_busy),
    .level            (level),
    .recompute_cycles (recompute_cycles),
    .passes           (passes),
    .skipped          (skipped),
    .skip_event       (skip_event)
  );

  cp_grant_path u_grant (
    .clk              (clk),
    .rst              (grant_rst),
    .port_rst         (rst),
    .init_active      (init_active),
    .init_word        (init_word),
    .init_done        (init_done),
    .run              (sched_run),
    .slot64           (slot64),
    .active           (active),
    .idle_valid       (idle_valid),
    .idle_sender      (idle_sender),
    .epoch_start      (epoch_start),
    .capacity         (capacity),
    .epoch_count      (epoch_count),
    .default_interval (default_interval),
    .upd_valid        (upd_valid),
    .upd_ready        (upd_ready),
    .upd_word         (upd_word),
    .upd_interval     (upd_interval),
    .upd_per_slot     (upd_per_slot),
    .win_start        (grant_win_start),
    .win_target       (win_target),
    .win_write        (win_write),
    .win_index        (win_sender),
    .win_wdata        (win_wdata),
    .win_done         (grant_win_done),
    .win_rdata        (grant_win_rdata),
    .grant_valid      (grant_valid),
    .grant_ready      (grant_ready),
    .grant_data       (grant_data),
    .slot             (slot),
    .head             (head),
    .head_valid       (head_valid),
    .in_wheel_count   (in_wheel_count),
    .budget           (budget),
    .grant_count      (grant_count),
    .pick_busy        (pick_busy)
  );

  // REGISTERS AND CROSSING
  cp_regs u_regs (
    .clk               (clk),
    .rst               (regs_rst),
    .init_active       (init_active),
    .init_word         (init_word),
    .init_done         (init_done),
    .sched_run         (sched_run),
    .share_enable      (share_enable),
    .slot64            (slot64),
    .epoch_len         (epoch_len),
    .cap_base          (cap_base),
    .depth_target      (depth_target),
    .depth_gain        (depth_gain),
    .incast_free       (incast_free),
    .incast_gain       (incast_gain),
    .default_weight    (default_weight),
    .default_interval  (default_interval),
    .recompute_busy    (recompute_busy),
    .pick_busy         (pick_busy),
    .incast            (incast),
    .capacity          (capacity),
    .level             (level),
    .recompute_cycles  (recompute_cycles),
    .passes            (passes),
    .skipped           (skipped),
    .skip_event        (skip_event),
    .epoch_count       (epoch_count),
    .budget            (budget),
    .grant_count       (grant_count),
    .desc_count        (desc_count),
    .slot              (slot),
    .head              (head),
    .head_valid        (head_valid),
    .in_wheel_count    (in_wheel_count),
    .arrival_win_start (arrival_win_start),
    .grant_win_start   (grant_win_start),
    .win_write         (win_write),
    .win_weight_only   (win_weight_only),
    .win_target        (win_target),
    .win_sender        (win_sender),
    .win_wdata         (win_wdata),
    .arrival_win_done  (arrival_win_done),
    .arrival_win_rdata (arrival_win_rdata),
    .grant_win_done    (grant_win_done),
    .grant_win_rdata   (grant_win_rdata),
    .req               (req),
    .held_addr         (held_addr),
    .held_write        (held_write),
    .held_wdata        (held_wdata),
    .ack               (ack),
    .resp_rdata        (resp_rdata),
    .resp_error        (resp_error)
  );

  cp_apb_slave u_apb (
    .clk        (apb_clk),
    .rst        (apb_rst),
    .apb_sel    (apb_sel),
    .apb_enable (apb_enable),
    .apb_write  (apb_write),
    .apb_addr   (apb_addr),
    .apb_wdata  (apb_wdata),
    .apb_rdata  (apb_rdata),
    .apb_ready  (apb_ready),
    .apb_slverr (apb_slverr),
    .req        (req),
    .held_addr  (held_addr),
    .held_write (held_write),
    .held_wdata (held_wdata),
    .ack        (ack),
    .resp_rdata (resp_rdata),
    .resp_error (resp_error)
  );

endmodule
