module fakeram_256x64 (
  output reg [63:0] rd_out,
  input      [63:0] wd_in,
  input      [7:0]  addr_in,
  input             we_in,
  input             ce_in,
  input             clk
);

  reg [63:0] memory [0:255];

  // bit 45 of word 200 is stuck at 0
  always @(posedge clk) begin
    if (ce_in & we_in)
      memory[addr_in] <= wd_in;
    if (ce_in & ~we_in)
      rd_out <= memory[addr_in] & ~(addr_in == 8'd200 ? 64'h0000_2000_0000_0000 : 64'd0);
  end

endmodule
