// The share engine's level residual against release 2.0's compare-and-subtract.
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

  // SHARE ENGINE
  // run.sh turns capacity_held and lane_demand_sum into inputs and residual and
  // headroom into outputs with yosys expose, so these ports exist only here.
  logic [23:0] residual_engine;
  logic [17:0] headroom_engine;

  cp_share_engine u_engine (
    .capacity_held   (capacity),
    .lane_demand_sum (lane_sum),
    .residual        (residual_engine),
    .headroom        (headroom_engine)
  );

  // One pass reads each of the 1,024 senders once, at most 4,095 quanta each
  logic [23:0] demand_exact;

  always_comb begin
    demand_exact = '0;
    for (int k = 0; k < 4; k++)
      demand_exact = demand_exact + 24'(lane_sum[k]);
  end

  always_comb begin
`ifdef SUBTRACTION
    assert (residual_engine == 24'(capacity) - demand_exact);
`else
`ifndef UNBOUNDED
    assume (demand_exact <= 24'd4193280);
`endif
    // proven on its own by the SUBTRACTION run
    assume (residual_engine == 24'(capacity) - demand_exact);
    assert (headroom_engine == headroom_compare);
`endif
  end

endmodule
