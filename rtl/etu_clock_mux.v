module etu_clock_mux (
  input  clk_function,
  input  clk_shift,
  input  select_shift,
  output clk_out
);

  wire select_function;

  INVx2_ASAP7_75t_L u_invert (
    .A (select_shift),
    .Y (select_function)
  );

  AO22x2_ASAP7_75t_L u_cell (
    .A1 (clk_function),
    .A2 (select_function),
    .B1 (clk_shift),
    .B2 (select_shift),
    .Y  (clk_out)
  );

endmodule
