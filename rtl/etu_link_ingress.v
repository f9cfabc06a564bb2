module etu_link_ingress (
  input         clk,
  input         reset,
  input         shift_enable,

  input         in_valid,
  input         in_token,
  input  [63:0] in_flit,
  output        in_credit,

  input         buffer_full,
  input         frame_freed,
  output        token_arrived,
  output [31:0] token_step,
  input         token_accepted,
  output        frame_write,
  output [63:0] frame_data,
  output [1:0]  frame_tag,

  output        ingress_limit_error,
  output        overrun_error,
  output        idle
);

  localparam FRAME_LIMIT = 6'd60;

  reg        valid_reg;
  reg        token_reg;
  reg [63:0] flit_reg;
  reg        decode_token;
  reg        decode_frame;
  reg        decode_over;
  reg [1:0]  decode_tag;
  reg [63:0] decode_data;
  reg [1:0]  tag;
  reg [5:0]  count;
  reg [7:0]  owed;
  reg        credit_reg;
  reg        limit_reg;
  reg        overrun_reg;

  // ingress register
  always @(posedge clk) begin
    if (reset) begin
      valid_reg <= 1'b0;
      token_reg <= 1'b0;
    end else begin
      valid_reg <= in_valid;
      token_reg <= in_valid & in_token;
    end
  end

  wire clock_flit;

  etu_clock_gate u_gate_flit (
    .clk         (clk),
    .enable      (in_valid),
    .test_enable (shift_enable),
    .clk_gated   (clock_flit)
  );

  always @(posedge clock_flit) begin
    flit_reg <= in_flit;
  end

  // decode: kind, step tag of the last token, frames of the step so far
  wire ingress_token = valid_reg & token_reg;
  wire ingress_frame = valid_reg & ~token_reg;

  // the tag and count move only with a token that passes the barrier's step
  // check in the decode stage. The flit behind it takes them by bypass.
  wire [1:0] tag_now = token_accepted ? decode_data[1:0] : tag;
  wire [5:0] count_now = token_accepted ? 6'd0 : count;
  wire       over = ~token_accepted & (count == FRAME_LIMIT);

  always @(posedge clk) begin
    if (reset) begin
      decode_token <= 1'b0;
      decode_frame <= 1'b0;
      decode_over <= 1'b0;
      decode_tag <= 2'd0;
      tag <= 2'd0;
      count <= 6'd0;
    end else begin
      decode_token <= ingress_token;
      decode_frame <= ingress_frame & ~over;
      decode_over <= ingress_frame & over;
      decode_tag <= tag_now;
      tag <= tag_now;
      count <= count_now + {5'd0, ingress_frame & ~over};
    end
  end

  wire clock_decode;

  etu_clock_gate u_gate_decode (
    .clk         (clk),
    .enable      (valid_reg),
    .test_enable (shift_enable),
    .clk_gated   (clock_decode)
  );

  always @(posedge clock_decode) begin
    decode_data <= flit_reg;
  end

  // a full buffer means that the router sent without a credit. Every flit
  // is then dropped and no credit goes back for it.
  wire limit = decode_over & ~buffer_full;
  wire any = decode_token | decode_frame | decode_over;

  assign token_arrived = decode_token & ~buffer_full;
  assign token_step = decode_data[31:0];
  assign frame_write = decode_frame & ~buffer_full;
  assign frame_data = decode_data;
  assign frame_tag = decode_tag;

  // credits owed, returned one a cycle
  wire [7:0] owed_total = owed + {7'd0, token_arrived | limit} + {7'd0, frame_freed};
  wire       credit_next = owed_total != 8'd0;

  always @(posedge clk) begin
    if (reset) begin
      owed <= 8'd0;
      credit_reg <= 1'b0;
      limit_reg <= 1'b0;
      overrun_reg <= 1'b0;
    end else begin
      owed <= owed_total - {7'd0, credit_next};
      credit_reg <= credit_next;
      limit_reg <= limit;
      overrun_reg <= any & buffer_full;
    end
  end

  assign in_credit = credit_reg;
  assign ingress_limit_error = limit_reg;
  assign overrun_error = overrun_reg;
  assign idle = ~valid_reg & ~any & ~credit_reg & (owed == 8'd0);

endmodule
