// Round-robin choice of a group of 16 insertion candidates, over three register stages.
module cp_find_first (
  input  logic          clk,
  input  logic          rst,
  input  logic [1023:0] candidates,
  input  logic [5:0]    pointer,       // first group to look at
  output logic          found,
  output logic [5:0]    group
);

  // GROUPS OF 16 SENDERS
  logic [63:0] group_any;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      if (rst)
        group_any[g] <= 1'b0;
      else
        group_any[g] <= |candidates[g*16 +: 16];
    end
  end

  // BLOCKS OF 16 GROUPS
  // Each block gives its lowest non-empty group twice, of all its groups and of those at or after the pointer.
  logic [15:0]      from_pointer;
  logic [3:0]       block_any;
  logic [3:0][3:0]  block_low;
  logic [3:0]       ahead_any;
  logic [3:0][3:0]  ahead_low;

  assign from_pointer = 16'hFFFF << pointer[3:0];

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst) begin
        block_any[b] <= 1'b0;
        ahead_any[b] <= 1'b0;
      end else begin
        block_any[b] <= |group_any[b*16 +: 16];
        if (2'(b) == pointer[5:4])
          ahead_any[b] <= |(group_any[b*16 +: 16] & from_pointer);
        else
          ahead_any[b] <= 2'(b) > pointer[5:4] && |group_any[b*16 +: 16];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      block_low[b] <= '0;
      ahead_low[b] <= '0;
      for (int i = 15; i >= 0; i--) begin
        if (group_any[b*16 + i])
          block_low[b] <= 4'(i);
        if (group_any[b*16 + i] && (2'(b) != pointer[5:4] || from_pointer[i]))
          ahead_low[b] <= 4'(i);
      end
    end
  end

  // WHOLE VECTOR
  // The lowest group at or after the pointer, else the lowest group.
  always_ff @(posedge clk) begin
    if (rst)
      found <= 1'b0;
    else
      found <= |block_any;
  end

  always_ff @(posedge clk) begin
    group <= '0;
    for (int i = 3; i >= 0; i--) begin
      if (block_any[i])
        group <= {2'(i), block_low[i]};
    end
    if (|ahead_any) begin
      for (int i = 3; i >= 0; i--) begin
        if (ahead_any[i])
          group <= {2'(i), ahead_low[i]};
      end
    end
  end

endmodule
