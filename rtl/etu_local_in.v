module etu_local_in (
  input          clk,
  input          reset,
  input          shift_enable,

  // local input bus
  input          local_in_valid,
  output         local_in_ready,
  input  [255:0] local_in_data,
  input  [3:0]   local_in_lane_valid,
  input  [3:0]   local_in_lane_link,
  input          local_in_last,

  // barrier
  input  [31:0]  current_step,
  input  [35:0]  step_active,
  output         local_mark,

  // local output
  input          edge_sent,

  // egress queues, link k in bits 64k+63 to 64k
  output [7:0]   queue_write,
  output [511:0] queue_data,
  input  [7:0]   queue_space,

  output         local_inactive_link_error,
  output         egress_limit_error,
  output         drained
);

  reg         ready_reg;
  reg         open_reg;
  reg         take_reg;
  reg [3:0]   lane_valid_reg;
  reg         last_reg;
  reg [3:0]   lane_link_reg;
  reg [1:0]   tag_reg;
  reg [255:0] data_reg;
  reg         mark_reg;
  reg         inactive_reg;
  reg         limit_reg;

  wire take = local_in_valid & ready_reg;

  // ready opens with the edge beat and closes after the mark. It also waits
  // for room in every egress queue, counting the beats already taken.
  wire open_next = edge_sent | (open_reg & ~(take & local_in_last));

  always @(posedge clk) begin
    if (reset) begin
      open_reg <= 1'b0;
      ready_reg <= 1'b0;
    end else begin
      open_reg <= open_next;
      ready_reg <= open_next & (&queue_space);
    end
  end

  // input register, filed under the step of the last edge beat
  always @(posedge clk) begin
    if (reset) begin
      take_reg <= 1'b0;
      lane_valid_reg <= 4'd0;
      last_reg <= 1'b0;
    end else begin
      take_reg <= take;
      lane_valid_reg <= local_in_lane_valid & {4{take}};
      last_reg <= local_in_last & take;
    end
  end

  wire clock_input;

  etu_clock_gate u_gate_input (
    .clk         (clk),
    .enable      (take),
    .test_enable (shift_enable),
    .clk_gated   (clock_input)
  );

  always @(posedge clock_input) begin
    data_reg <= local_in_data;
    lane_link_reg <= local_in_lane_link;
    tag_reg <= current_step[1:0];
  end

  // lanes
  wire [8:0] active = step_active[9*tag_reg +: 9];
  wire [3:0] inactive_drop;
  wire [3:0] limit_drop;
  wire [255:0] lane_queue_data;

  genvar j;

  generate
    for (j = 0; j < 4; j = j + 1) begin : gen_lane
      etu_local_in_lane u_lane (
        .clk           (clk),
        .reset         (reset),
        .shift_enable  (shift_enable),
        .take          (take_reg),
        .lane_valid    (lane_valid_reg[j]),
        .lane_link     (lane_link_reg[j]),
        .lane_data     (data_reg[64*j +: 64]),
        .even_active   (active[2*j]),
        .odd_active    (active[2*j+1]),
        .local_active  (active[8]),
        .restart       (edge_sent),
        .queue_write   (queue_write[2*j +: 2]),
        .queue_data    (lane_queue_data[64*j +: 64]),
        .inactive_drop (inactive_drop[j]),
        .limit_drop    (limit_drop[j])
      );

      assign queue_data[128*j +: 128] = {2{lane_queue_data[64*j +: 64]}};
    end
  endgenerate

  // the mark counts once the lane registers hold every flit ahead of it
  always @(posedge clk) begin
    if (reset) begin
      mark_reg <= 1'b0;
      inactive_reg <= 1'b0;
      limit_reg <= 1'b0;
    end else begin
      mark_reg <= last_reg & active[8];
      inactive_reg <= |inactive_drop;
      limit_reg <= |limit_drop;
    end
  end

  assign local_in_ready = ready_reg;
  assign local_mark = mark_reg;
  assign local_inactive_link_error = inactive_reg;
  assign egress_limit_error = limit_reg;
  assign drained = ~take_reg & ~|queue_write;

endmodule
