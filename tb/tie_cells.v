// Kit tie cell models for the simulation builds that run outside sign-off.

// Sign-off's bench brings the kit's own models, so this file stays out of design.json.
module TIEHIx1_ASAP7_75t_L (output H);
  assign H = 1'b1;
endmodule

module TIELOx1_ASAP7_75t_L (output L);
  assign L = 1'b0;
endmodule
