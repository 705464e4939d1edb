// Arrival cluster: descriptor monitor, four arrival banks and the window port.
module cp_arrival_path
  import cp_pkg::*;
(
  input  logic              clk,
  input  logic              rst,
  input  logic              port_rst,       // synchronizer output, for desc_ready
  input  logic              init_active,
  input  logic [7:0]        init_word,
  input  logic              init_done,
  input  logic [3:0]        default_weight,
  input  logic              desc_valid,
  output logic              desc_ready,
  input  logic [63:0]       desc_data,
  input  logic [3:0]        share_req,
  input  logic [3:0][7:0]   share_word,
  output logic [3:0]        share_grant,
  output logic [3:0]        share_rvalid,
  output logic [3:0][31:0]  share_rdata,
  input  logic              win_start,
  input  logic              win_write,
  input  logic              win_weight_only,
  input  logic [9:0]        win_sender,
  input  logic [31:0]       win_wdata,
  output logic              win_done,
  output logic [31:0]       win_rdata,
  output logic [1023:0]     active,
  output logic              idle_valid,
  output logic [9:0]        idle_sender,
  output logic [10:0]       incast,
  output logic [31:0]       desc_count
);

  logic [BANKS-1:0]    update_valid;
  logic [BANKS-1:0]    update_next;
  logic [WORD_W-1:0]   update_word;
  logic [DEMAND_W-1:0] update_demand;
  logic [15:0]         update_bytes;
  logic [WEIGHT_W-1:0] init_weight;

  logic                win_pending;
  logic                win_write_held;
  logic                win_weight_held;
  logic [SENDER_W-1:0] win_sender_held;
  logic [31:0]         win_wdata_held;
  logic [BANKS-1:0]    win_take;
  logic [BANKS-1:0]    bank_win_done;

  // RESET COPIES
  // Kept, so that synthesis does not merge them back into one net.
  logic             monitor_rst;
  logic [BANKS-1:0] bank_rst;

  (* keep *) always_ff @(posedge clk) begin
    monitor_rst <= rst;
    bank_rst    <= {BANKS{rst}};
  end

  // MONITOR
  cp_arrival_monitor u_arrival_monitor (
    .clk           (clk),
    .rst           (monitor_rst),
    .port_rst      (port_rst),
    .init_done     (init_done),
    .desc_valid    (desc_valid),
    .desc_ready    (desc_ready),
    .desc_data     (desc_data),
    .update_valid  (update_valid),
    .update_next   (update_next),
    .update_word   (update_word),
    .update_demand (update_demand),
    .update_bytes  (update_bytes),
    .active        (active),
    .idle_valid    (idle_valid),
    .idle_sender   (idle_sender),
    .incast        (incast),
    .desc_count    (desc_count)
  );

  // WINDOW REQUEST
  always_ff @(posedge clk) begin
    if (rst)
      win_pending <= 1'b0;
    else if (win_start)
      win_pending <= 1'b1;
    else if (|win_take)
      win_pending <= 1'b0;
  end

  // The held request stays until the next start, so the second edge of a
  // weight write and the read data mux still see it after the take.
  always_ff @(posedge clk) begin
    if (win_start) begin
      win_write_held  <= win_write;
      win_weight_held <= win_weight_only;
      win_sender_held <= win_sender;
      win_wdata_held  <= win_wdata;
    end
  end

  assign win_done  = |bank_win_done;
  assign win_rdata = share_rdata[win_sender_held[1:0]];

  // BANKS
  logic [BANKS-1:0] win_bank_req;
  assign win_bank_req = (win_pending && init_done) ? BANKS'(1 << win_sender_held[1:0]) : '0;
  assign init_weight = effective_weight(default_weight);

  for (genvar bank = 0; bank < BANKS; bank++) begin : u_arrival_bank
    cp_arrival_bank u_ctrl (
      .clk             (clk),
      .rst             (bank_rst[bank]),
      .init_active     (init_active),
      .init_word       (init_word),
      .init_weight     (init_weight),
      .init_done       (init_done),
      .update_valid    (update_valid[bank]),
      .update_next     (update_next[bank]),
      .update_word     (update_word),
      .update_demand   (update_demand),
      .update_bytes    (update_bytes),
      .share_req       (share_req[bank]),
      .share_word      (share_word[bank]),
      .share_grant     (share_grant[bank]),
      .share_rvalid    (share_rvalid[bank]),
      .win_req         (win_bank_req[bank]),
      .win_write       (win_write_held),
      .win_weight_only (win_weight_held),
      .win_word        (win_sender_held[9:2]),
      .win_wdata       (win_wdata_held),
      .win_take        (win_take[bank]),
      .win_done        (bank_win_done[bank]),
      .read_data       (share_rdata[bank])
    );
  end

  // CHECKS
  a_win_single: assert property (@(posedge clk) disable iff (rst) !(win_start && win_pending));

endmodule
