module etu_link (
  input         clk,
  input         reset,
  input         shift_enable,

  // link ports
  input         in_valid,
  input         in_token,
  input  [63:0] in_flit,
  output        in_credit,
  output        out_valid,
  output        out_token,
  output [63:0] out_flit,
  input         out_credit,

  // barrier
  output        token_arrived,
  output [31:0] token_step,
  input         token_accepted,
  input         token_released,
  input         token_send,
  input  [31:0] token_send_step,

  // local input
  input         queue_write,
  input  [63:0] queue_data,
  output        queue_space,

  // frame buffer
  output        frame_write,
  output [63:0] frame_data,
  output [1:0]  frame_tag,
  output        token_boundary,
  output [1:0]  token_tag,
  output        frames_ahead,
  input         buffer_full,
  input         frame_freed,

  output        ingress_limit_error,
  output        overrun_error,
  output        drained
);

  wire        ingress_idle;
  wire        egress_idle;

  etu_link_ingress u_ingress (
    .clk                 (clk),
    .reset               (reset),
    .shift_enable        (shift_enable),
    .in_valid            (in_valid),
    .in_token            (in_token),
    .in_flit             (in_flit),
    .in_credit           (in_credit),
    .buffer_full         (buffer_full),
    .frame_freed         (frame_freed),
    .token_arrived       (token_arrived),
    .token_step          (token_step),
    .token_accepted      (token_accepted),
    .frame_write         (frame_write),
    .frame_data          (frame_data),
    .frame_tag           (frame_tag),
    .ingress_limit_error (ingress_limit_error),
    .overrun_error       (overrun_error),
    .idle                (ingress_idle)
  );

  etu_link_egress u_egress (
    .clk             (clk),
    .reset           (reset),
    .shift_enable    (shift_enable),
    .token_send      (token_send),
    .token_send_step (token_send_step),
    .queue_write     (queue_write),
    .queue_data      (queue_data),
    .queue_space     (queue_space),
    .out_valid       (out_valid),
    .out_token       (out_token),
    .out_flit        (out_flit),
    .out_credit      (out_credit),
    .idle            (egress_idle)
  );

  // the partner's last token is ahead while its step is not yet released
  // here, and its frames stay hidden from the lane until the barrier has
  // released it, whether or not the link carries that token. The last token
  // build stands for the last release, so the flag can also rise for a
  // token of the step just released.
  reg         ahead;
  wire [31:0] lead = token_send_step - token_step;

  always @(posedge clk) begin
    if (reset) begin
      ahead <= 1'b0;
    end else if (token_accepted) begin
      ahead <= lead[31];
    end else if (token_released) begin
      ahead <= 1'b0;
    end
  end

  assign token_boundary = token_accepted;
  assign token_tag = token_step[1:0];
  assign frames_ahead = ahead;
  assign drained = ingress_idle & egress_idle;

endmodule
