// Descriptor intake, active bitmap and incast count of the arrival path.
module cp_arrival_monitor
  import cp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                port_rst,
  input  logic                init_done,
  input  logic                desc_valid,
  output logic                desc_ready,
  input  logic [63:0]         desc_data,
  output logic [3:0]          update_valid,   // one bit per bank
  output logic [3:0]          update_next,    // update_valid of the next cycle
  output logic [WORD_W-1:0]   update_word,
  output logic [DEMAND_W-1:0] update_demand,
  output logic [15:0]         update_bytes,
  output logic [SENDERS-1:0]  active,
  output logic                idle_valid,     // a sender's active bit fell
  output logic [SENDER_W-1:0] idle_sender,
  output logic [INCAST_W-1:0] incast,
  output logic [31:0]         desc_count
);

  logic                 desc_accept;
  logic                 desc_held;
  logic [SENDER_W-1:0]  desc_sender;
  logic [15:0]          desc_bytes;
  logic [PENDING_W-1:0] desc_pending;
  logic [31:0]          desc_row;       // one-hot row of the sender in the bitmap
  logic [31:0]          desc_column;    // one-hot bit of the sender in its row
  logic                 active_new;
  logic                 active_old;
  logic                 active_rise;
  logic                 active_fall;
  logic                 incast_step;
  logic [31:0]          row_read;
  logic [31:0]          old_row;

  // PORT
  assign desc_accept = desc_valid && desc_ready;

  // desc_ready resets from the synchronizer itself, ahead of the rest of the monitor, so that the port is low
  // by the third edge of a reset.
  always_ff @(posedge clk) begin
    if (port_rst)
      desc_ready <= 1'b0;
    else
      desc_ready <= init_done && !desc_accept;
  end

  always_ff @(posedge clk) begin
    if (rst)
      desc_held <= 1'b0;
    else
      desc_held <= desc_accept;
  end

  // The byte count wraps at 16 bits, so bytes [31:26] of the descriptor are dropped.
  always_ff @(posedge clk) begin
    if (desc_accept) begin
      desc_sender  <= desc_data[9:0];
      desc_bytes   <= desc_data[25:10];
      desc_pending <= desc_data[63:32];
      desc_row     <= 32'd1 << desc_data[9:5];
      desc_column  <= 32'd1 << desc_data[4:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      desc_count <= '0;
    else if (desc_held)
      desc_count <= desc_count + 32'd1;
  end

  // BANK UPDATE
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_select
    assign update_next[bank] = desc_held && desc_sender[1:0] == bank;
  end

  always_ff @(posedge clk) begin
    if (rst)
      update_valid <= '0;
    else
      update_valid <= update_next;
  end

  always_ff @(posedge clk) begin
    if (desc_held) begin
      update_word   <= desc_sender[9:2];
      update_demand <= demand_quanta(desc_pending);
      update_bytes  <= desc_bytes;
    end
  end

  // ACTIVE BITMAP
  // A nonzero pending count always rounds up to a nonzero demand.
  assign active_new = |desc_pending;

  for (genvar row = 0; row < SENDERS / 32; row++) begin : g_active_row
    // The reset shares the row enable, so one clock gate serves both.
    always_ff @(posedge clk) begin
      if (rst || (desc_held && desc_row[row]))
        active[row*32 +: 32] <= rst ? 32'd0 : (active[row*32 +: 32] & ~desc_column) | (desc_column & {32{active_new}});
    end
  end

  // INCAST COUNT
  // The old bit is read in two steps: the sender's row is registered at the bitmap write, and the bit is taken
  // from it in the next cycle, in time for the count.
  always_comb begin
    row_read = '0;
    for (int row = 0; row < SENDERS / 32; row++)
      row_read = row_read | (active[row*32 +: 32] & {32{desc_row[row]}});
  end

  always_ff @(posedge clk) begin
    if (desc_held)
      old_row <= row_read;
  end

  always_ff @(posedge clk) begin
    if (rst)
      incast_step <= 1'b0;
    else
      incast_step <= desc_held;
  end

  assign active_old  = |(old_row & desc_column);
  assign active_rise = incast_step && active_new && !active_old;
  assign active_fall = incast_step && !active_new && active_old;

  // The change is registered before the count moves, so the read of the old bit, whose column select reaches
  // every row of the bitmap, and the 11-bit add sit in cycles of their own.
  logic count_up;
  logic count_down;

  always_ff @(posedge clk) begin
    if (rst) begin
      count_up   <= 1'b0;
      count_down <= 1'b0;
    end else begin
      count_up   <= active_rise;
      count_down <= active_fall;
    end
  end

  assign idle_valid = count_down;

  always_ff @(posedge clk) begin
    if (active_fall)
      idle_sender <= desc_sender;
  end

  always_ff @(posedge clk) begin
    if (rst)
      incast <= '0;
    else if (count_up)
      incast <= incast + INCAST_W'(1);
    else if (count_down)
      incast <= incast - INCAST_W'(1);
  end

  // CHECKS
  a_desc_spacing: assert property (@(posedge clk) disable iff (rst) !(desc_held && |update_valid));
  a_incast_range: assert property (@(posedge clk) disable iff (rst) incast <= INCAST_W'(SENDERS));

endmodule
