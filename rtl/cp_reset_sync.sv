// Reset synchronizer giving an active-high synchronous reset, bypassed in test mode.
module cp_reset_sync (
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic stage1;
  logic stage2;

  always_ff @(posedge clk) begin
    stage1 <= reset_n;
    stage2 <= stage1;
  end

  // Test mode takes the pin directly, so scan capture controls the reset.
  assign reset = test_mode ? !reset_n : !stage2;

endmodule
