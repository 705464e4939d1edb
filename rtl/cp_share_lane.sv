// One water-filling lane: reads its share of the arrival words and sums demand and weight.
module cp_share_lane
  import cp_pkg::*;
#(
  parameter int LANES = 4,
  parameter int INDEX = 0
) (
  input  logic          clk,
  input  logic          rst,
  input  logic          start,
  input  logic          advance,    // low holds the capture and test stages
  input  logic [25:0]   level,
  output logic          request,
  output logic [1:0]    bank,
  output logic [7:0]    word,
  input  logic          grant,
  output logic          done,
  input  logic          read_valid,
  input  arrival_word_t read_data,
  output logic [21:0]   demand_sum,
  output logic [13:0]   weight_sum,
  output logic [10:0]   satisfied,
  output logic [29:0]   limit,
  output logic          fits,
  output logic [11:0]   demand
);

  // WORD ORDER
  // At L = 2 and 3 a lane visits the four banks in turn and takes one row of
  // four words every four steps. At L = 3 the 256 rows do not split evenly, so
  // lanes 0 and 2 each end on one half of row 85 and lane 1 runs two steps short.
  localparam int STEPS     = (LANES == 4) ? 256 :
                             (LANES == 2) ? 512 :
                             (INDEX == 1) ? 340 : 342;
  localparam int FIRST_ROW = (LANES == 2) ? INDEX * 128 :
                             (LANES == 3) ? ((INDEX == 0) ? 0 : (INDEX == 1) ? 86 : 171) : 0;
  localparam bit LAST_ROW_85 = (LANES == 3) && (INDEX == 2);

  logic [9:0] step;

  assign done    = (step == 10'(STEPS));
  assign request = !done;

  always_ff @(posedge clk) begin
    if (rst)
      step <= 10'(STEPS);
    else if (start)
      step <= '0;
    else if (grant)
      step <= step + 10'd1;
  end

  if (LANES == 4) begin : g_own_bank
    assign bank = 2'(INDEX);
    assign word = step[7:0];
  end else begin : g_rotate
    logic [7:0] row;
    logic [7:0] next_row;

    assign bank = 2'(INDEX) + step[1:0];
    assign word = row;

    if (LAST_ROW_85) begin : g_wrap
      assign next_row = (row == 8'd255) ? 8'd85 : row + 8'd1;
    end else begin : g_plain
      assign next_row = row + 8'd1;
    end

    always_ff @(posedge clk) begin
      if (start)
        row <= 8'(FIRST_ROW);
      else if (grant && step[1:0] == 2'd3)
        row <= next_row;
    end
  end

  // READ CAPTURE
  logic        valid_a;
  logic [11:0] demand_a;
  logic [3:0]  weight_a;

  always_ff @(posedge clk) begin
    if (rst)
      valid_a <= 1'b0;
    else
      valid_a <= read_valid && (read_data.demand != '0);
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      demand_a <= read_data.demand;
      weight_a <= effective_weight(read_data.weight);
    end
  end

  // SATISFIED TEST
  logic        valid_b;
  logic        fits_b;
  logic [11:0] demand_b;
  logic [3:0]  weight_b;

  assign limit = level * weight_a;

  always_ff @(posedge clk) begin
    if (rst)
      valid_b <= 1'b0;
    else
      valid_b <= valid_a;
  end

  // The demand is in whole quanta, so only the integer bits of the limit are compared.
  always_ff @(posedge clk) begin
    if (advance) begin
      fits_b   <= (16'(demand_a) <= limit[29:14]);
      demand_b <= demand_a;
      weight_b <= weight_a;
    end
  end

  assign fits   = fits_b;
  assign demand = demand_b;

  // SUMS
  always_ff @(posedge clk) begin
    if (start) begin
      demand_sum <= '0;
      weight_sum <= '0;
      satisfied  <= '0;
    end else if (valid_b) begin
      if (fits_b) begin
        demand_sum <= demand_sum + 22'(demand_b);
        satisfied  <= satisfied + 11'd1;
      end else begin
        weight_sum <= weight_sum + 14'(weight_b);
      end
    end
  end

endmodule
