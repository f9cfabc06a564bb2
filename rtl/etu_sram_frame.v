module etu_sram_frame (
  input         clk,
  input         reset,
  input         shift_enable,

  input         write_enable,
  input  [6:0]  write_address,
  input  [63:0] write_data,
  input         read_enable,
  input  [6:0]  read_address,
  output [63:0] read_data,

  input         bist_active,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_address,
  input         bist_pattern,
  input         bist_compare,
  output        bist_fail
);

  // bist collar, addresses 128 and up belong to the schedule banks only
  wire        bist_in_range = ~bist_address[7];
  wire        collar_write = bist_active ? (bist_write & bist_in_range) : write_enable;
  wire        collar_read = bist_active ? (bist_read & bist_in_range) : read_enable;
  wire [6:0]  collar_write_address = bist_active ? bist_address[6:0] : write_address;
  wire [6:0]  collar_read_address = bist_active ? bist_address[6:0] : read_address;
  wire [63:0] collar_write_data = bist_active ? {64{bist_pattern}} : write_data;

  // shift hold
  wire macro_write = collar_write & ~shift_enable;
  wire macro_read = collar_read & ~shift_enable;

  // macro clocks
  wire write_clock;
  wire read_clock;

  etu_clock_gate u_gate_write (
    .clk         (clk),
    .enable      (write_enable | bist_active | reset),
    .test_enable (shift_enable),
    .clk_gated   (write_clock)
  );

  etu_clock_gate u_gate_read (
    .clk         (clk),
    .enable      (read_enable | bist_active | reset),
    .test_enable (shift_enable),
    .clk_gated   (read_clock)
  );

  fakeregfile_128x64 u_macro (
    .rdata_out (read_data),
    .wdata_in  (collar_write_data),
    .raddr_in  (collar_read_address),
    .waddr_in  (collar_write_address),
    .wmask_in  ({64{1'b1}}),
    .wen_in    (macro_write),
    .ren_in    (macro_read),
    .wclk      (write_clock),
    .rclk      (read_clock)
  );

  // compare
  wire mismatch = |(read_data ^ {64{bist_pattern}});

  reg fail_reg;

  always @(posedge clk) begin
    fail_reg <= bist_active & (fail_reg | (bist_compare & bist_in_range & mismatch));
  end

  assign bist_fail = fail_reg;

endmodule
