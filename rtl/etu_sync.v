module etu_sync (
  input  clk,
  input  data_in,
  output data_out
);

  reg stage1_reg;
  reg stage2_reg;

  always @(posedge clk) begin
    stage1_reg <= data_in;
    stage2_reg <= stage1_reg;
  end

  assign data_out = stage2_reg;

endmodule
