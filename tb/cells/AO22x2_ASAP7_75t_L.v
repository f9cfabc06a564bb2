// Stands in for the kit's cell in the project's own simulations only; sign-off uses the kit's Liberty.
module AO22x2_ASAP7_75t_L (
  output Y,
  input  A1,
  input  A2,
  input  B1,
  input  B2
);

  assign Y = (A1 & A2) | (B1 & B2);

endmodule
