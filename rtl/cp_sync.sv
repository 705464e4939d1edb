// Two-flop synchronizer for one bit from another clock domain.
module cp_sync (
  input  logic clk,
  input  logic async_in,
  output logic sync_out
);

  logic stage1;

  // No reset, so the synchronizer shows the source's level as soon as a reset ends.
  always_ff @(posedge clk) begin
    stage1   <= async_in;
    sync_out <= stage1;
  end

endmodule
