module etu_local_out_lane (
  input          clk,
  input          reset,
  input          shift_enable,

  // frame buffers of the lane's even and odd link
  input  [1:0]   head_valid,
  input  [3:0]   head_tag,
  input  [7:0]   step_closed,
  input  [127:0] read_data,
  output [1:0]   read_request,
  output [1:0]   discard,
  output         step_done,

  // bit t: the link is active in the live step with tag t
  input  [3:0]   even_active,
  input  [3:0]   odd_active,
  input          released,
  input  [1:0]   released_tag,

  // east end
  input          credit_return,
  input          moved,
  input  [1:0]   edge_tag,
  output         half_valid,
  output         half_link,
  output [1:0]   half_tag,
  output [63:0]  half_data,
  output         edge_clear,

  output [1:0]   inactive_frame,
  output         idle
);

  localparam CREDITS = 3'd4;

  reg [1:0]  tag;
  reg        phase;
  reg [2:0]  credits;
  reg [2:0]  drain;
  reg        waiting;
  reg        fetch_valid;
  reg        fetch_link;
  reg [1:0]  fetch_tag;
  reg        half_valid_reg;
  reg        half_link_reg;
  reg [1:0]  half_tag_reg;
  reg [63:0] half_data_reg;
  reg [1:0]  inactive_reg;

  // a step is streamed once it is released, since its enables are set then.
  // The lane is never more than two steps behind the last release.
  wire [1:0] release_distance = released_tag - tag;
  wire       lane_released = released & (release_distance != 2'd3);

  wire [1:0] tag_before = tag - 2'd1;

  // even link
  wire even_act = even_active[tag];
  wire even_match = head_valid[0] & (head_tag[1:0] == tag);
  wire even_stale = head_valid[0] & (head_tag[1:0] == tag_before);
  wire even_done = ~even_match & ~even_stale & (~even_act | step_closed[{1'b0, tag}]);
  wire even_read = even_act & even_match;

  // odd link
  wire odd_act = odd_active[tag];
  wire odd_match = head_valid[1] & (head_tag[3:2] == tag);
  wire odd_stale = head_valid[1] & (head_tag[3:2] == tag_before);
  wire odd_done = ~odd_match & ~odd_stale & (~odd_act | step_closed[{1'b1, tag}]);
  wire odd_read = odd_act & odd_match;

  // link order, the odd link served in the cycle that the even one is done
  wire serve_even = lane_released & ~phase & ~even_done;
  wire serve_odd = lane_released & ~serve_even & ~odd_done;
  wire finish = lane_released & odd_done & (phase | even_done);
  wire finish_step = finish & ~waiting;
  wire have_credit = credits != 3'd0;

  wire read_even = serve_even & even_read & have_credit;
  wire read_odd = serve_odd & odd_read & have_credit;
  wire discard_even = serve_even & ~even_read & (even_stale | even_match);
  wire discard_odd = serve_odd & ~odd_read & (odd_stale | odd_match);
  wire read_any = read_even | read_odd;

  wire [2:0] credits_next = credits + {2'd0, credit_return} - {2'd0, read_any};

  always @(posedge clk) begin
    if (reset) begin
      tag <= 2'd0;
      phase <= 1'b0;
      credits <= CREDITS;
    end else begin
      tag <= tag + {1'b0, finish_step};
      credits <= credits_next;
      if (serve_odd) begin
        phase <= 1'b1;
      end else if (finish_step) begin
        phase <= 1'b0;
      end else if (finish) begin
        phase <= 1'b1;
      end
    end
  end

  // a finished step is delivered once every flit read before the finish
  // has left the east end queue, which the returned credits count.
  wire [2:0] drain_left = drain - {2'd0, credit_return & (drain != 3'd0)};

  always @(posedge clk) begin
    if (reset) begin
      drain <= 3'd0;
      waiting <= 1'b0;
    end else if (finish_step) begin
      drain <= CREDITS - credits_next;
      waiting <= 1'b1;
    end else begin
      drain <= drain_left;
      waiting <= waiting & (drain != 3'd0);
    end
  end

  // the step of the last edge beat sent is delivered next cycle once the
  // lane has left it and its last flit moves now or has moved. Credits come
  // back a cycle after the move, so drain_left is the count still to move.
  // A finish in this cycle counts from the next.
  wire [1:0] edge_distance = tag - edge_tag;
  wire       settled = ~waiting | (drain_left == 3'd0) | (drain_left == 3'd1) & moved;

  // fetch and halfway register
  always @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
      fetch_link <= 1'b0;
      fetch_tag <= 2'd0;
      half_valid_reg <= 1'b0;
      half_link_reg <= 1'b0;
      half_tag_reg <= 2'd0;
      inactive_reg <= 2'd0;
    end else begin
      fetch_valid <= read_any;
      fetch_link <= read_odd;
      fetch_tag <= tag;
      half_valid_reg <= fetch_valid;
      half_link_reg <= fetch_link;
      half_tag_reg <= fetch_tag;
      inactive_reg <= {discard_odd, discard_even};
    end
  end

  wire clock_half;

  etu_clock_gate u_gate_half (
    .clk         (clk),
    .enable      (fetch_valid),
    .test_enable (shift_enable),
    .clk_gated   (clock_half)
  );

  always @(posedge clock_half) begin
    half_data_reg <= fetch_link ? read_data[127:64] : read_data[63:0];
  end

  assign read_request = {read_odd, read_even};
  assign discard = {discard_odd, discard_even};
  assign step_done = finish_step;
  assign half_valid = half_valid_reg;
  assign half_link = half_link_reg;
  assign half_tag = half_tag_reg;
  assign half_data = half_data_reg;
  assign edge_clear = edge_distance[1] | (edge_distance == 2'd1) & settled;
  assign inactive_frame = inactive_reg;
  assign idle = ~fetch_valid & ~half_valid_reg & ~waiting & (credits == CREDITS);

endmodule
