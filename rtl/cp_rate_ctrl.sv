// Epoch timer and the capacity of the next epoch from queue depth and incast.
module cp_rate_ctrl (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic [19:0] queue_depth,
  input  logic [10:0] incast,
  input  logic [17:0] epoch_len,
  input  logic [17:0] cap_base,
  input  logic [19:0] depth_target,
  input  logic [7:0]  depth_gain,
  input  logic [10:0] incast_free,
  input  logic [7:0]  incast_gain,
  output logic        epoch_start,
  output logic [17:0] capacity,
  output logic [15:0] epoch_count
);

  // EPOCH TIMER
  // The wrap test is >= so that a shorter EPOCH written mid-epoch ends that epoch at once.
  logic [17:0] epoch_timer;
  logic        epoch_wrap;

  assign epoch_wrap = (epoch_timer >= epoch_len - 18'd1);

  always_ff @(posedge clk) begin
    if (rst || !run) begin
      epoch_timer <= '0;
      epoch_start <= 1'b0;
    end else begin
      epoch_timer <= epoch_wrap ? '0 : epoch_timer + 18'd1;
      epoch_start <= epoch_wrap;
    end
  end

  // CAPACITY PIPELINE
  logic [19:0] depth_q;
  logic [19:0] excess;
  logic [10:0] over;
  logic [23:0] depth_cut;
  logic [18:0] incast_cut;
  logic [24:0] cut;
  logic [17:0] next_capacity;

  always_ff @(posedge clk) begin
    depth_q <= queue_depth;
  end

  always_ff @(posedge clk) begin
    excess <= (depth_q > depth_target) ? depth_q - depth_target : '0;
    over   <= (incast > incast_free) ? incast - incast_free : '0;
  end

  always_ff @(posedge clk) begin
    depth_cut  <= 24'((28'(excess) * 28'(depth_gain)) >> 4);
    incast_cut <= 19'(over) * 19'(incast_gain);
  end

  assign cut = 25'(depth_cut) + 25'(incast_cut);

  always_ff @(posedge clk) begin
    next_capacity <= (cut < 25'(cap_base)) ? cap_base - cut[17:0] : '0;
  end

  // EPOCH VALUES
  always_ff @(posedge clk) begin
    if (rst) begin
      capacity    <= '0;
      epoch_count <= '0;
    end else if (epoch_start) begin
      capacity    <= next_capacity;
      epoch_count <= epoch_count + 16'd1;
    end
  end

endmodule
