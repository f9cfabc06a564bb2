module etu_sram_schedule (
  input         clk,
  input         reset,
  input         shift_enable,

  input         enable,
  input         write,
  input  [7:0]  address,
  input  [63:0] write_data,
  output [63:0] read_data,

  input         bist_active,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_address,
  input         bist_pattern,
  input         bist_compare,
  output        bist_fail
);

  // bist collar
  wire        collar_enable = bist_active ? (bist_write | bist_read) : enable;
  wire        collar_write = bist_active ? bist_write : write;
  wire [7:0]  collar_address = bist_active ? bist_address : address;
  wire [63:0] collar_write_data = bist_active ? {64{bist_pattern}} : write_data;

  // shift hold
  wire macro_enable = collar_enable & ~shift_enable;
  wire macro_write = collar_write & ~shift_enable;

  // macro clock
  wire macro_clock;

  etu_clock_gate u_gate (
    .clk         (clk),
    .enable      (enable | bist_active | reset),
    .test_enable (shift_enable),
    .clk_gated   (macro_clock)
  );

  fakeram_256x64 u_macro (
    .rd_out  (read_data),
    .wd_in   (collar_write_data),
    .addr_in (collar_address),
    .we_in   (macro_write),
    .ce_in   (macro_enable),
    .clk     (macro_clock)
  );

  // compare
  wire mismatch = |(read_data ^ {64{bist_pattern}});

  reg fail_reg;

  always @(posedge clk) begin
    fail_reg <= bist_active & (fail_reg | (bist_compare & mismatch));
  end

  assign bist_fail = fail_reg;

endmodule
