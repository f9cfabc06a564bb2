module etu_frame_buffer (
  input         clk,
  input         reset,
  input         shift_enable,

  // link
  input         frame_write,
  input  [63:0] frame_data,
  input  [1:0]  frame_tag,
  input         token_boundary,
  input  [1:0]  token_tag,
  input         frames_ahead,
  output        buffer_full,
  output        frame_freed,

  // output lane
  input         read_request,
  input         discard,
  input         step_done,
  output [63:0] read_data,
  output        head_valid,
  output [1:0]  head_tag,
  output [3:0]  step_closed,
  output        drained,

  // bist
  input         bist_active,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_address,
  input         bist_pattern,
  input         bist_compare,
  output        bist_fail
);

  reg [6:0] write_pointer;
  reg [6:0] read_pointer;
  reg [7:0] fill;
  reg [27:0] tag_count;
  reg [1:0] head_tag_reg;
  reg [3:0] closed;
  reg [1:0] lane_tag;
  reg       freed_reg;
  reg [7:0] newest;

  wire pop = read_request | discard;

  // ring
  always @(posedge clk) begin
    if (reset) begin
      write_pointer <= 7'd0;
      read_pointer <= 7'd0;
      fill <= 8'd0;
      freed_reg <= 1'b0;
    end else begin
      write_pointer <= write_pointer + {6'd0, frame_write};
      read_pointer <= read_pointer + {6'd0, pop};
      fill <= fill + {7'd0, frame_write} - {7'd0, pop};
      freed_reg <= pop;
    end
  end

  // frames after the last token, hidden from the lane while that token is
  // ahead of every token sent on the link. Only the first token after the
  // link is enabled again can be that far ahead, and its frames may share a
  // tag with a step that the lane still streams.
  wire head_newest = fill == newest;
  wire hidden = frames_ahead & head_newest;

  always @(posedge clk) begin
    if (reset | token_boundary) begin
      newest <= 8'd0;
    end else begin
      newest <= newest + {7'd0, frame_write} - {7'd0, pop & head_newest};
    end
  end

  // frames held per step tag
  reg [3:0] increment;
  reg [3:0] decrement;
  reg [3:0] holds_next;
  integer t;

  always @(*) begin
    for (t = 0; t < 4; t = t + 1) begin
      increment[t] = frame_write & (frame_tag == t[1:0]);
      decrement[t] = pop & (head_tag_reg == t[1:0]);
      holds_next[t] = increment[t] | ((tag_count[7*t +: 7] != 7'd0) & ~((tag_count[7*t +: 7] == 7'd1) & decrement[t]));
    end
  end

  always @(posedge clk) begin
    for (t = 0; t < 4; t = t + 1) begin
      if (reset) begin
        tag_count[7*t +: 7] <= 7'd0;
      end else begin
        tag_count[7*t +: 7] <= tag_count[7*t +: 7] + {6'd0, increment[t]} - {6'd0, decrement[t]};
      end
    end
  end

  // the head moves to the next tag in step order that still holds frames
  wire [1:0] tag_after_1 = head_tag_reg + 2'd1;
  wire [1:0] tag_after_2 = head_tag_reg + 2'd2;
  wire [1:0] tag_after_3 = head_tag_reg + 2'd3;

  reg [1:0] head_tag_next;

  always @(*) begin
    if (holds_next[head_tag_reg]) begin
      head_tag_next = head_tag_reg;
    end else if (holds_next[tag_after_1]) begin
      head_tag_next = tag_after_1;
    end else if (holds_next[tag_after_2]) begin
      head_tag_next = tag_after_2;
    end else if (holds_next[tag_after_3]) begin
      head_tag_next = tag_after_3;
    end else begin
      head_tag_next = head_tag_reg;
    end
  end

  // a token closes the step before it. A token that arrives after the lane
  // has passed that step, the first one after a disable, must not close it,
  // or the flag would still stand when the tag comes round again.
  wire [1:0] closing_tag = token_tag - 2'd1;
  wire [1:0] closing_distance = closing_tag - lane_tag;
  wire       closing = token_boundary & (closing_distance != 2'd3);

  reg [3:0] closed_next;

  always @(*) begin
    closed_next = closed;
    if (closing) begin
      closed_next[closing_tag] = 1'b1;
    end
    if (step_done) begin
      closed_next[lane_tag] = 1'b0;
    end
  end

  always @(posedge clk) begin
    if (reset) begin
      head_tag_reg <= 2'd0;
      closed <= 4'd0;
      lane_tag <= 2'd0;
    end else begin
      head_tag_reg <= head_tag_next;
      closed <= closed_next;
      lane_tag <= lane_tag + {1'b0, step_done};
    end
  end

  etu_sram_frame u_sram (
    .clk           (clk),
    .reset         (reset),
    .shift_enable  (shift_enable),
    .write_enable  (frame_write),
    .write_address (write_pointer),
    .write_data    (frame_data),
    .read_enable   (read_request),
    .read_address  (read_pointer),
    .read_data     (read_data),
    .bist_active   (bist_active),
    .bist_write    (bist_write),
    .bist_read     (bist_read),
    .bist_address  (bist_address),
    .bist_pattern  (bist_pattern),
    .bist_compare  (bist_compare),
    .bist_fail     (bist_fail)
  );

  assign buffer_full = fill[7];
  assign frame_freed = freed_reg;
  assign head_valid = (|fill) & ~hidden;
  assign head_tag = head_tag_reg;
  assign step_closed = closed;
  assign drained = ~|fill;

endmodule
