// Stands in for the kit's cell in the project's own simulations only; sign-off uses the kit's Liberty.
module INVx2_ASAP7_75t_L (
  output Y,
  input  A
);

  assign Y = ~A;

endmodule
