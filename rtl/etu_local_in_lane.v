module etu_local_in_lane (
  input         clk,
  input         reset,
  input         shift_enable,

  input         take,
  input         lane_valid,
  input         lane_link,
  input  [63:0] lane_data,
  input         even_active,
  input         odd_active,
  input         local_active,
  input         restart,

  output [1:0]  queue_write,
  output [63:0] queue_data,
  output        inactive_drop,
  output        limit_drop
);

  localparam FRAME_LIMIT = 6'd60;

  reg [5:0]  even_count;
  reg [5:0]  odd_count;
  reg [1:0]  write_reg;
  reg [63:0] data_reg;

  wire flit = take & lane_valid;
  wire link_active = local_active & (lane_link ? odd_active : even_active);
  wire below_limit = lane_link ? (odd_count != FRAME_LIMIT) : (even_count != FRAME_LIMIT);
  wire write = flit & link_active & below_limit;
  wire write_even = write & ~lane_link;
  wire write_odd = write & lane_link;

  // frames of the step per link
  always @(posedge clk) begin
    if (reset | restart) begin
      even_count <= 6'd0;
      odd_count <= 6'd0;
    end else begin
      even_count <= even_count + {5'd0, write_even};
      odd_count <= odd_count + {5'd0, write_odd};
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      write_reg <= 2'd0;
    end else begin
      write_reg <= {write_odd, write_even};
    end
  end

  wire clock_data;

  etu_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (write),
    .test_enable (shift_enable),
    .clk_gated   (clock_data)
  );

  always @(posedge clock_data) begin
    data_reg <= lane_data;
  end

  assign queue_write = write_reg;
  assign queue_data = data_reg;
  assign inactive_drop = flit & ~link_active;
  assign limit_drop = flit & link_active & ~below_limit;

endmodule
