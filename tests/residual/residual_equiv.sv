// Release 2.1's level residual against release 2.0's compare-and-subtract.
module residual_equiv (
  input logic [17:0]      capacity,
  input logic [3:0][21:0] lane_sum
);

  // RELEASE 2.0
  logic [21:0] demand_total;
  logic [17:0] headroom_compare;

  always_comb begin
    demand_total = '0;
    for (int k = 0; k < 4; k++)
      demand_total = demand_total + lane_sum[k];
  end

  assign headroom_compare = (demand_total < 22'(capacity)) ? capacity - demand_total[17:0] : '0;

  // RELEASE 2.1
  logic [23:0] residual;
  logic [17:0] headroom_residual;

  always_comb begin
    residual = 24'(capacity);
    for (int k = 0; k < 4; k++)
      residual = residual - 24'(lane_sum[k]);
  end

  assign headroom_residual = residual[23] ? '0 : residual[17:0];

  // One pass reads each of the 1,024 senders once, at most 4,095 quanta each
  logic [23:0] demand_exact;

  always_comb begin
    demand_exact = '0;
    for (int k = 0; k < 4; k++)
      demand_exact = demand_exact + 24'(lane_sum[k]);
  end

  always_comb begin
`ifndef UNBOUNDED
    assume (demand_exact <= 24'd4193280);
`endif
    assert (headroom_residual == headroom_compare);
  end

endmodule
