// Lowest set bit of the 1,024 insertion candidates, found over three register stages.
module cp_find_first (
  input  logic          clk,
  input  logic          rst,
  input  logic [1023:0] candidates,
  output logic          found,
  output logic [9:0]    index
);

  // GROUPS OF 16 BITS
  logic [63:0]      group_any;
  logic [63:0][3:0] group_low;

  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      if (rst)
        group_any[g] <= 1'b0;
      else
        group_any[g] <= |candidates[g*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int g = 0; g < 64; g++) begin
      group_low[g] <= '0;
      for (int i = 15; i >= 0; i--) begin
        if (candidates[g*16 + i])
          group_low[g] <= 4'(i);
      end
    end
  end

  // BLOCKS OF 256 BITS
  logic [3:0]      block_any;
  logic [3:0][7:0] block_low;

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      if (rst)
        block_any[b] <= 1'b0;
      else
        block_any[b] <= |group_any[b*16 +: 16];
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 4; b++) begin
      block_low[b] <= '0;
      for (int i = 15; i >= 0; i--) begin
        if (group_any[b*16 + i])
          block_low[b] <= {4'(i), group_low[b*16 + i]};
      end
    end
  end

  // WHOLE VECTOR
  always_ff @(posedge clk) begin
    if (rst)
      found <= 1'b0;
    else
      found <= |block_any;
  end

  always_ff @(posedge clk) begin
    index <= '0;
    for (int i = 3; i >= 0; i--) begin
      if (block_any[i])
        index <= {2'(i), block_low[i]};
    end
  end

endmodule
