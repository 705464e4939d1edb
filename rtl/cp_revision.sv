// Metal revision bits, each driven by its own kit tie cell.
module cp_revision #(
  parameter logic [3:0] VALUE = 4'h0
) (
  output logic [3:0] revision
);

  // Instantiate the cells rather than assign the constant. A metal-only change flips a bit by moving
  // its net to a tie cell of the other kind, which a constant folded by synthesis would not allow.
  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_bit
    if (VALUE[bit_index]) begin : gen_high
      TIEHIx1_ASAP7_75t_L u_tie (
        .H (revision[bit_index])
      );
    end else begin : gen_low
      TIELOx1_ASAP7_75t_L u_tie (
        .L (revision[bit_index])
      );
    end
  end

endmodule
