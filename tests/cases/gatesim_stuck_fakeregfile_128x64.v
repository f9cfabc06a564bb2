module fakeregfile_128x64 (
  output reg [63:0] rdata_out,
  input      [63:0] wdata_in,
  input      [6:0]  raddr_in,
  input      [6:0]  waddr_in,
  input      [63:0] wmask_in,
  input             wen_in,
  input             ren_in,
  input             wclk,
  input             rclk
);

  reg [63:0] memory [0:127];

  always @(posedge wclk) begin
    if (wen_in)
      memory[waddr_in] <= (wdata_in & wmask_in) | (memory[waddr_in] & ~wmask_in);
  end

  // bit 21 of word 37 is stuck at 1
  always @(posedge rclk) begin
    if (ren_in)
      rdata_out <= memory[raddr_in] | (raddr_in == 7'd37 ? 64'h0000_0000_0020_0000 : 64'd0);
  end

endmodule
