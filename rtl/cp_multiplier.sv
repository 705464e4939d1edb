// Shared 18 x 21 multiplier in two stages, for the level update and the sweep.
module cp_multiplier (
  input  logic        clk,
  input  logic        advance,
  input  logic [17:0] multiplicand,
  input  logic [20:0] multiplier,
  output logic [38:0] product
);

  logic [28:0] low_part;
  logic [27:0] high_part;

  // The halves are added in the second stage, so each stage holds one short carry chain.
  always_ff @(posedge clk) begin
    if (advance) begin
      low_part  <= multiplicand * multiplier[10:0];
      high_part <= multiplicand * multiplier[20:11];
    end
  end

  assign product = {high_part, 11'd0} + 39'(low_part);

endmodule
