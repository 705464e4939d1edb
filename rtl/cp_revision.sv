// Metal revision, one kit tie cell per bit, so that a change of metal alone can set it.
module cp_revision #(
  parameter logic [3:0] VALUE = 4'h1
) (
  output logic [3:0] revision
);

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
