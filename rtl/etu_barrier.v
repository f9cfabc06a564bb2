module etu_barrier (
  input          clk,
  input          reset,
  input          shift_enable,

  // configuration
  input          run,
  input  [8:0]   enable_shadow,
  input  [31:0]  enable_target,
  input          enable_arm,
  input          enable_go,
  input          enable_cancel,
  output         running,
  output         idle,
  output         enable_armed,
  output         enable_waiting,
  output [8:0]   enable_active,
  output [31:0]  step,
  output [39:0]  step_time,
  output         enable_passed,
  output         enable_refused,
  output [7:0]   token_step_error,

  // schedule
  input          prefetch_valid,
  input  [63:0]  prefetch_record,
  output         prefetch_take,

  // links, link k in bit k and bits 32k+31 to 32k
  input  [7:0]   token_arrived,
  input  [255:0] token_step,
  output [7:0]   token_accepted,
  output [7:0]   token_released,
  output [7:0]   token_send,
  output [31:0]  token_send_step,

  // local output
  output         edge_request,
  output [63:0]  edge_record,
  output [31:0]  edge_step,
  output [35:0]  step_active,
  output         release_valid,
  output [31:0]  release_step,
  input          edge_sent,

  // local input
  input          local_mark,
  output [31:0]  current_step
);

  reg         run_reg;
  reg         started;
  reg  [31:0] step_last;
  reg  [31:0] step_next;
  wire [35:0] active;
  reg         marked;
  reg         release_reg;
  reg  [7:0]  token_send_reg;
  reg  [31:0] token_send_step_reg;
  reg         edge_pending;
  reg         edge_newer;
  reg         edge_request_reg;
  reg  [31:0] edge_step_reg;
  reg  [63:0] edge_record_reg;
  reg  [63:0] newer_record;
  reg  [31:0] current;
  reg         armed;
  reg         go_seen;
  reg  [31:0] target;
  reg  [8:0]  shadow;
  reg         passed_reg;
  reg         refused_reg;

  always @(posedge clk) begin
    if (reset) begin
      run_reg <= 1'b0;
    end else begin
      run_reg <= run;
    end
  end

  // active sets of the last released step and the one before
  wire [1:0] tag_last = step_last[1:0];
  wire [1:0] tag_before = tag_last - 2'd1;
  wire [8:0] active_last = active[9*tag_last +: 9];
  wire [8:0] active_before = active[9*tag_before +: 9];
  wire [7:0] carries = active_last[7:0] | active_before[7:0];

  // enable change held at its target until go
  wire target_match = step_next == target;
  wire hold = armed & ~go_seen & target_match;
  wire apply = armed & go_seen & target_match;

  // all-arrived test and advance, in one cycle from registers
  wire [7:0] delivered;
  wire       tokens_ok = &(~carries | delivered);
  wire       mark_ok = ~active_last[8] | marked;
  wire       advance = run_reg & prefetch_valid & ~release_reg & ~edge_newer & ~hold & (~started | tokens_ok & mark_ok);
  wire [8:0] active_new = apply ? shadow : (started ? active_last : enable_shadow);

  genvar k;

  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_link
      etu_barrier_link u_link (
        .clk           (clk),
        .reset         (reset),
        .shift_enable  (shift_enable),
        .token_arrived (token_arrived[k]),
        .token_step    (token_step[32*k +: 32]),
        .step_last     (step_last),
        .step_next     (step_next),
        .active_last   (active_last[k]),
        .active_before (active_before[k]),
        .active_new    (active_new[k]),
        .advance       (advance),
        .release_pulse (release_reg),
        .delivered     (delivered[k]),
        .accepted      (token_accepted[k]),
        .released      (token_released[k]),
        .token_error   (token_step_error[k])
      );
    end
  endgenerate

  always @(posedge clk) begin
    if (reset) begin
      started <= 1'b0;
      marked <= 1'b0;
      release_reg <= 1'b0;
    end else begin
      started <= started | advance;
      release_reg <= advance;
      if (advance) begin
        marked <= 1'b0;
      end else if (local_mark) begin
        marked <= 1'b1;
      end
    end
  end

  wire clock_step;

  etu_clock_gate u_gate_step (
    .clk         (clk),
    .enable      (advance | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_step)
  );

  always @(posedge clock_step) begin
    if (reset) begin
      step_last <= 32'd0;
      step_next <= 32'd0;
    end else begin
      step_last <= step_next;
      step_next <= step_next + 32'd1;
    end
  end

  // active set history, one entry per step tag
  genvar t;

  generate
    for (t = 0; t < 4; t = t + 1) begin : gen_active
      wire clock_active;

      etu_clock_gate u_gate_active (
        .clk         (clk),
        .enable      (advance & (step_next[1:0] == t) | reset),
        .test_enable (shift_enable),
        .clk_gated   (clock_active)
      );

      reg [8:0] entry;

      always @(posedge clock_active) begin
        if (reset) begin
          entry <= 9'd0;
        end else begin
          entry <= active_new;
        end
      end

      assign active[9*t +: 9] = entry;
    end
  endgenerate

  // token build
  always @(posedge clk) begin
    if (reset) begin
      token_send_reg <= 8'd0;
    end else begin
      token_send_reg <= carries & {8{release_reg}};
    end
  end

  wire clock_token;

  etu_clock_gate u_gate_token (
    .clk         (clk),
    .enable      (release_reg | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_token)
  );

  always @(posedge clock_token) begin
    if (reset) begin
      token_send_step_reg <= 32'd0;
    end else begin
      token_send_step_reg <= step_last;
    end
  end

  // edge beats of at most two released steps wait, oldest first. A release
  // needs the edge beat of the step before the last one, which bounds the
  // live steps to the four that the tags cover. The local output holds the
  // older one until the lanes have delivered the step before it, and the
  // request rests for a cycle after a transfer while that test turns to the
  // next step.
  wire pop_newer = edge_sent & edge_newer;
  wire push_older = advance & ~(edge_pending & ~edge_sent);
  wire push_newer = advance & edge_pending & ~edge_sent;

  always @(posedge clk) begin
    if (reset) begin
      edge_pending <= 1'b0;
      edge_newer <= 1'b0;
      edge_request_reg <= 1'b0;
    end else begin
      if (push_older) begin
        edge_pending <= 1'b1;
        edge_request_reg <= ~edge_sent;
      end else if (edge_sent) begin
        edge_pending <= edge_newer;
        edge_request_reg <= 1'b0;
      end else if (edge_pending) begin
        edge_request_reg <= 1'b1;
      end
      if (push_newer) begin
        edge_newer <= 1'b1;
      end else if (edge_sent) begin
        edge_newer <= 1'b0;
      end
    end
  end

  wire clock_older;
  wire clock_newer;
  wire clock_current;

  // the gates below open without edge_sent, which carries the late
  // local_out_ready, and the registers hold in the cycles that load nothing.
  // An edge beat on the local output stays pending here until it is sent, so
  // edge_sent implies edge_pending. A newer record written in the cycle of a
  // send is never read, because edge_newer falls with the send.
  etu_clock_gate u_gate_older (
    .clk         (clk),
    .enable      (advance | edge_newer | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_older)
  );

  etu_clock_gate u_gate_newer (
    .clk         (clk),
    .enable      (advance & edge_pending),
    .test_enable (shift_enable),
    .clk_gated   (clock_newer)
  );

  etu_clock_gate u_gate_current (
    .clk         (clk),
    .enable      (edge_pending | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_current)
  );

  always @(posedge clock_older) begin
    if (reset) begin
      edge_step_reg <= 32'd0;
      edge_record_reg <= 64'd0;
    end else if (push_older) begin
      edge_step_reg <= step_next;
      edge_record_reg <= prefetch_record;
    end else if (pop_newer) begin
      edge_step_reg <= step_last;
      edge_record_reg <= newer_record;
    end
  end

  always @(posedge clock_newer) begin
    newer_record <= prefetch_record;
  end

  // step of the last edge beat sent, the step that the local cores are in
  always @(posedge clock_current) begin
    if (reset) begin
      current <= 32'd0;
    end else if (edge_sent) begin
      current <= edge_step_reg;
    end
  end

  // enable change commands
  // an arm that meets the release of its own target is refused, since the
  // target would pass before the hold could act
  wire [31:0] target_distance = enable_target - step_next;
  wire        target_passed = started & target_distance[31] | advance & ~|target_distance;
  wire        arm_taken = enable_arm & ~armed & ~target_passed;
  wire        consumed = advance & apply;

  always @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      go_seen <= 1'b0;
      passed_reg <= 1'b0;
      refused_reg <= 1'b0;
    end else begin
      if (arm_taken) begin
        armed <= 1'b1;
        go_seen <= 1'b0;
      end else if (enable_cancel | consumed) begin
        armed <= 1'b0;
        go_seen <= 1'b0;
      end else if (enable_go & armed) begin
        go_seen <= 1'b1;
      end
      passed_reg <= enable_arm & ~armed & target_passed;
      refused_reg <= enable_arm & armed | (enable_go | enable_cancel) & ~armed;
    end
  end

  wire clock_change;

  etu_clock_gate u_gate_change (
    .clk         (clk),
    .enable      (arm_taken | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_change)
  );

  always @(posedge clock_change) begin
    if (reset) begin
      target <= 32'd0;
      shadow <= 9'd0;
    end else begin
      target <= enable_target;
      shadow <= enable_shadow;
    end
  end

  assign running = run_reg;
  assign idle = ~run_reg & ~edge_pending & ~release_reg & ~|token_send_reg;
  assign enable_armed = armed;
  assign enable_waiting = hold;
  assign enable_active = active_last;
  assign step = step_last;
  assign step_time = edge_newer ? newer_record[39:0] : edge_record_reg[39:0];
  assign enable_passed = passed_reg;
  assign enable_refused = refused_reg;
  assign prefetch_take = release_reg;
  assign token_send = token_send_reg;
  assign token_send_step = token_send_step_reg;
  assign edge_request = edge_request_reg;
  assign edge_record = edge_record_reg;
  assign edge_step = edge_step_reg;
  assign step_active = active;
  assign release_valid = release_reg;
  assign release_step = step_last;
  assign current_step = current;

endmodule
