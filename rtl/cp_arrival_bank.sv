// Access controller of one arrival bank with its write-back entry.
module cp_arrival_bank
  import cp_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                init_active,
  input  logic [WORD_W-1:0]   init_word,
  input  logic [WEIGHT_W-1:0] init_weight,
  input  logic                init_done,
  input  logic                update_valid,
  input  logic                update_next,
  input  logic [WORD_W-1:0]   update_word,
  input  logic [DEMAND_W-1:0] update_demand,
  input  logic [15:0]         update_bytes,
  input  logic                share_req,
  input  logic [WORD_W-1:0]   share_word,
  output logic                share_grant,
  output logic                share_rvalid,
  input  logic                win_req,
  input  logic                win_write,
  input  logic                win_weight_only,
  input  logic [WORD_W-1:0]   win_word,
  input  logic [31:0]         win_wdata,
  output logic                win_take,
  output logic                win_done,
  output arrival_word_t       read_data
);

  // WRITE-BACK ENTRY
  logic                tag_valid;     // entry holds, or is being filled with, word tag
  logic [WORD_W-1:0]   tag;
  logic                entry_valid;   // every merge changes the entry, so valid also means dirty
  logic [WORD_W-1:0]   entry_word;
  arrival_word_t       entry;

  // DESCRIPTOR PIPELINE
  logic                stage1_valid;
  logic                stage1_fill;
  logic                stage2_valid;
  logic                stage2_fill;
  logic [DEMAND_W-1:0] merge_demand;
  logic [15:0]         merge_bytes;

  // READS
  logic                read_pending;
  logic [WORD_W-1:0]   read_word;
  logic                share_pending;
  logic                win_read_pending;
  logic                rmw_pending;

  // MEMORY PINS
  logic                ram_enable;
  logic                ram_write;
  logic [WORD_W-1:0]   ram_address;
  arrival_word_t       ram_write_data;
  arrival_word_t       ram_read_data;

  logic                update_hit;
  logic                desc_read;
  logic                writeback;
  logic                monitor_edge;
  logic                lower_free;
  logic                win_free;
  logic                win_hit;
  logic                win_entry_take;
  logic                win_read_take;
  logic                win_word_take;
  logic                win_rmw_take;
  arrival_word_t       merge_base;
  arrival_word_t       entry_base;
  arrival_word_t       merged;
  logic [15:0]         byte_count;

  // EDGE OWNERSHIP
  // A miss reads its word at the decision edge and owns the next edge for the
  // write-back, even when the entry is empty, so no other client touches the
  // word between the fill read and the merge.
  assign update_hit   = tag_valid && tag == update_word;
  assign desc_read    = update_valid && !update_hit;
  assign writeback    = stage1_valid && stage1_fill;
  assign monitor_edge = init_active || desc_read || writeback || rmw_pending;
  assign lower_free   = init_done && !monitor_edge;

  assign share_grant  = share_req && lower_free;
  assign win_free     = lower_free && !share_req;

  // A weight read-modify-write needs two adjacent edges, so it does not start
  // when a descriptor for this bank arrives in the next cycle.
  assign win_hit        = tag_valid && tag == win_word;
  assign win_entry_take = win_req && win_write && win_hit && !writeback;
  assign win_read_take  = win_req && !win_write && win_free;
  assign win_word_take  = win_req && win_write && !win_weight_only && !win_hit && win_free;
  assign win_rmw_take   = win_req && win_write && win_weight_only && !win_hit && win_free && !update_next;
  assign win_take       = win_entry_take || win_read_take || win_word_take || win_rmw_take;

  // DESCRIPTOR DECISION
  always_ff @(posedge clk) begin
    if (rst) begin
      tag_valid    <= 1'b0;
      stage1_valid <= 1'b0;
      stage1_fill  <= 1'b0;
      stage2_valid <= 1'b0;
      stage2_fill  <= 1'b0;
    end else begin
      if (desc_read)
        tag_valid <= 1'b1;
      stage1_valid <= update_valid;
      stage1_fill  <= desc_read;
      stage2_valid <= stage1_valid;
      stage2_fill  <= stage1_fill;
    end
  end

  // Descriptors of one bank are two cycles apart at least, so these hold
  // until the merge.
  always_ff @(posedge clk) begin
    if (desc_read)
      tag <= update_word;
    if (update_valid) begin
      merge_demand <= update_demand;
      merge_bytes  <= update_bytes;
    end
  end

  // MERGE
  // A window write that meets a merge is ordered before the descriptor.
  always_comb begin
    merge_base = (stage2_valid && stage2_fill) ? read_data : entry;
    entry_base = merge_base;
    if (win_entry_take) begin
      if (win_weight_only)
        entry_base.weight = win_wdata[31:28];
      else
        entry_base = win_wdata;
    end
  end

  assign byte_count = {entry_base.received, entry_base.remainder} + merge_bytes;

  always_comb begin
    merged           = entry_base;
    merged.demand    = merge_demand;
    merged.received  = byte_count[15:8];
    merged.remainder = byte_count[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst)
      entry_valid <= 1'b0;
    else if (stage2_valid)
      entry_valid <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (stage2_valid) begin
      entry_word <= tag;
      entry      <= merged;
    end else if (win_entry_take) begin
      entry      <= entry_base;
    end
  end

  // MEMORY
  assign ram_enable = init_active || desc_read || (writeback && entry_valid) || share_grant ||
                      win_read_take || win_word_take || win_rmw_take || rmw_pending;
  assign ram_write  = init_active || writeback || win_word_take || rmw_pending;

  always_comb begin
    if (init_active)
      ram_address = init_word;
    else if (desc_read)
      ram_address = update_word;
    else if (writeback)
      ram_address = entry_word;
    else if (share_grant)
      ram_address = share_word;
    else
      ram_address = win_word;
  end

  // The weight write takes bits [27:0] straight from the macro output. A
  // registered copy would need a third edge, and only two adjacent edges can be
  // kept free of descriptors.
  always_comb begin
    if (init_active)
      ram_write_data = {init_weight, 28'd0};
    else if (writeback)
      ram_write_data = entry;
    else if (rmw_pending)
      ram_write_data = {win_wdata[31:28], ram_read_data[27:0]};
    else
      ram_write_data = win_wdata;
  end

  cp_ram_arrival u_ram (
    .clk        (clk),
    .enable     (ram_enable),
    .write      (ram_write),
    .address    (ram_address),
    .write_data (ram_write_data),
    .read_data  (ram_read_data)
  );

  // READ DATA AND FORWARDING
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pending     <= 1'b0;
      share_pending    <= 1'b0;
      share_rvalid     <= 1'b0;
      win_read_pending <= 1'b0;
      rmw_pending      <= 1'b0;
      win_done         <= 1'b0;
    end else begin
      read_pending     <= ram_enable && !ram_write;
      share_pending    <= share_grant;
      share_rvalid     <= share_pending;
      win_read_pending <= win_read_take;
      rmw_pending      <= win_rmw_take;
      win_done         <= win_read_pending || rmw_pending || win_entry_take || win_word_take;
    end
  end

  always_ff @(posedge clk) begin
    if (ram_enable && !ram_write)
      read_word <= ram_address;
  end

  // The entry is checked after the read edge, so a merge at that edge is seen.
  always_ff @(posedge clk) begin
    if (read_pending) begin
      if (entry_valid && entry_word == read_word)
        read_data <= entry;
      else
        read_data <= ram_read_data;
    end
  end

  // CHECKS
  a_update_spacing: assert property (@(posedge clk) disable iff (rst) !(update_valid && stage1_valid));
  a_fill_edge:      assert property (@(posedge clk) disable iff (rst) !(desc_read && writeback));
  a_init_edge:      assert property (@(posedge clk) disable iff (rst) !(init_active && (update_valid || stage1_valid)));
  a_rmw_edge:       assert property (@(posedge clk) disable iff (rst) !(rmw_pending && (desc_read || writeback)));
  a_fill_tag:       assert property (@(posedge clk) disable iff (rst) !(stage2_valid && !tag_valid));

endmodule
