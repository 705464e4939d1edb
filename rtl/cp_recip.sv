// Pipelined reciprocal floor(2^20 / x) by radix-4 restoring division, one result per cycle.
module cp_recip #(
  parameter int          TAG_W = 1,
  parameter logic [10:0] CUT   = 11'b101_0101_0000   // bit s: register after step s
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             advance,
  input  logic             in_valid,
  input  logic [15:0]      divisor,
  input  logic [TAG_W-1:0] in_tag,
  output logic             out_valid,
  output logic [20:0]      quotient,
  output logic [TAG_W-1:0] out_tag
);

  localparam int STEPS = 11;

  // STEP CHAIN
  // Step 0 finds quotient bit 20. Step s >= 1 finds bits 21-2s and 20-2s from the
  // partial dividend 4 * rest, which is at most 2^(2s+1), so the early steps
  // compare only a few low bits of x, 2x and 3x.
  for (genvar s = 0; s < STEPS; s++) begin : g_step
    localparam int PW = (2 * s + 1 < 18) ? 2 * s + 1 : 18;   // partial dividend width
    localparam int RW = (2 * s + 1 < 16) ? 2 * s + 1 : 16;   // remainder width

    logic             valid_in;
    logic             zero_in;
    logic [15:0]      divisor_in;
    logic [17:0]      triple_in;
    logic [15:0]      rest_in;
    logic [20:0]      bits_in;
    logic [TAG_W-1:0] tag_in;

    logic             valid_out;
    logic             zero_out;
    logic [15:0]      divisor_out;
    logic [17:0]      triple_out;
    logic [15:0]      rest_out;
    logic [20:0]      bits_out;
    logic [TAG_W-1:0] tag_out;

    logic [15:0]      rest;
    logic [20:0]      bits;

    if (s == 0) begin : g_first
      assign valid_in   = in_valid;
      assign zero_in    = (divisor == '0);
      assign divisor_in = divisor;
      assign triple_in  = {2'b00, divisor} + {1'b0, divisor, 1'b0};
      assign rest_in    = '0;
      assign bits_in    = '0;
      assign tag_in     = in_tag;
    end else begin : g_next
      assign valid_in   = g_step[s-1].valid_out;
      assign zero_in    = g_step[s-1].zero_out;
      assign divisor_in = g_step[s-1].divisor_out;
      assign triple_in  = g_step[s-1].triple_out;
      assign rest_in    = g_step[s-1].rest_out;
      assign bits_in    = g_step[s-1].bits_out;
      assign tag_in     = g_step[s-1].tag_out;
    end

    if (s == 0) begin : g_radix2
      // The partial dividend is 1, so bit 20 is set only for x = 1.
      logic one;

      assign one  = (divisor_in == 16'd1);
      assign rest = {15'd0, !one};

      always_comb begin
        bits     = bits_in;
        bits[20] = one;
      end
    end else begin : g_radix4
      logic [17:0]   single;
      logic [17:0]   double;
      logic [PW-1:0] partial;
      logic [PW:0]   minus_1;
      logic [PW:0]   minus_2;
      logic [PW:0]   minus_3;
      logic          fits_1;
      logic          fits_2;
      logic          fits_3;
      logic          ge_1;
      logic          ge_2;
      logic          ge_3;

      assign single  = {2'b00, divisor_in};
      assign double  = {1'b0, divisor_in, 1'b0};
      assign partial = {rest_in[PW-3:0], 2'b00};

      // k * x above the partial dividend's width never fits, a test on x alone.
      localparam int LIMIT_1 = ((1 << PW) - 1) / 1;
      localparam int LIMIT_2 = ((1 << PW) - 1) / 2;
      localparam int LIMIT_3 = ((1 << PW) - 1) / 3;

      if (LIMIT_1 < 65535) begin : g_fits_1
        assign fits_1 = (divisor_in <= 16'(LIMIT_1));
      end else begin : g_all_1
        assign fits_1 = 1'b1;
      end

      if (LIMIT_2 < 65535) begin : g_fits_2
        assign fits_2 = (divisor_in <= 16'(LIMIT_2));
      end else begin : g_all_2
        assign fits_2 = 1'b1;
      end

      if (LIMIT_3 < 65535) begin : g_fits_3
        assign fits_3 = (divisor_in <= 16'(LIMIT_3));
      end else begin : g_all_3
        assign fits_3 = 1'b1;
      end

      assign minus_1 = {1'b0, partial} - {1'b0, single[PW-1:0]};
      assign minus_2 = {1'b0, partial} - {1'b0, double[PW-1:0]};
      assign minus_3 = {1'b0, partial} - {1'b0, triple_in[PW-1:0]};

      assign ge_1 = fits_1 && !minus_1[PW];
      assign ge_2 = fits_2 && !minus_2[PW];
      assign ge_3 = fits_3 && !minus_3[PW];

      always_comb begin
        rest = '0;
        if (ge_3)
          rest[RW-1:0] = minus_3[RW-1:0];
        else if (ge_2)
          rest[RW-1:0] = minus_2[RW-1:0];
        else if (ge_1)
          rest[RW-1:0] = minus_1[RW-1:0];
        else
          rest[RW-1:0] = partial[RW-1:0];
      end

      // A zero divisor would set every bit, so its quotient is cleared at the last step.
      always_comb begin
        bits = bits_in;
        bits[21-2*s] = ge_2;
        bits[20-2*s] = ge_3 || (ge_1 && !ge_2);
        if (s == STEPS - 1 && zero_in)
          bits = '0;
      end
    end

    if (CUT[s]) begin : g_cut
      always_ff @(posedge clk) begin
        if (rst)
          valid_out <= 1'b0;
        else if (advance)
          valid_out <= valid_in;
      end

      always_ff @(posedge clk) begin
        if (advance) begin
          zero_out    <= zero_in;
          divisor_out <= divisor_in;
          triple_out  <= triple_in;
          rest_out    <= rest;
          bits_out    <= bits;
          tag_out     <= tag_in;
        end
      end
    end else begin : g_pass
      assign valid_out   = valid_in;
      assign zero_out    = zero_in;
      assign divisor_out = divisor_in;
      assign triple_out  = triple_in;
      assign rest_out    = rest;
      assign bits_out    = bits;
      assign tag_out     = tag_in;
    end
  end

  // OUTPUT
  assign out_valid = g_step[STEPS-1].valid_out;
  assign quotient  = g_step[STEPS-1].bits_out;
  assign out_tag   = g_step[STEPS-1].tag_out;

endmodule
