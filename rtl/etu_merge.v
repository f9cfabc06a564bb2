module etu_merge #(
  parameter N = 16
) (
  input                 clk,
  input                 reset,
  input                 shift_enable,
  input                 start,
  input  [N*39-1:0]     shadow_high,
  input  [N*39-1:0]     shadow_low,
  input  [N*40-1:0]     shadow_phase,
  input  [N-1:0]        shadow_enable,
  input  [31:0]         commit_target,
  input                 commit_arm,
  input                 commit_go,
  input                 commit_cancel,
  output reg            commit_armed,
  output reg            commit_waiting,
  output [31:0]         write_pointer,
  output reg            commit_passed,
  output reg            commit_refused,
  output reg            record_valid,
  output [63:0]         record_data,
  output reg [31:0]     record_number,
  input                 record_ready
);

  localparam GROUP = (N > 16) ? 5 : 4;
  localparam GROUPS = (N + GROUP - 1) / GROUP;

  reg                   running;
  reg                   stage1;
  reg                   stage2;
  reg                   stage3;
  reg                   stage4;
  reg                   advanced;
  reg                   checking;
  reg                   switching;
  reg                   reload;
  reg                   go_seen;
  reg                   at_target;
  reg  [31:0]           pointer;
  reg  [31:0]           target;
  reg  [GROUPS*40-1:0]  group_least;
  reg  [GROUPS-1:0]     group_found;
  reg  [39:0]           least;
  reg  [N-1:0]          mask;

  wire [N-1:0]          enable;
  wire [N*40-1:0]       edge_times;
  wire [N-1:0]          matched;
  wire [GROUPS*40-1:0]  group_result;
  wire [GROUPS-1:0]     group_any;
  wire [39:0]           final_least;
  wire [31:0]           margin = target - pointer;

  // loop control
  wire arm_accept = commit_arm & ~commit_armed & ~checking;
  wire quiet = running & ~start & ~arm_accept & ~checking & ~switching & ~reload;
  wire point = quiet & ~stage1 & ~stage2 & ~stage3;
  wire hit = commit_armed & at_target;
  wire launch = point & ~hit & (|enable);
  wire switch_now = point & hit & go_seen & ~commit_cancel;
  wire output_free = ~record_valid | record_ready;
  wire table_load = start | switching;

  wire clk_pointer;
  wire clk_target;
  wire clk_group;
  wire clk_least;
  wire clk_record;

  etu_clock_gate u_gate_pointer (
    .clk         (clk),
    .enable      (launch | start | reset),
    .test_enable (shift_enable),
    .clk_gated   (clk_pointer)
  );

  etu_clock_gate u_gate_target (
    .clk         (clk),
    .enable      (arm_accept),
    .test_enable (shift_enable),
    .clk_gated   (clk_target)
  );

  etu_clock_gate u_gate_group (
    .clk         (clk),
    .enable      (stage1),
    .test_enable (shift_enable),
    .clk_gated   (clk_group)
  );

  etu_clock_gate u_gate_least (
    .clk         (clk),
    .enable      (stage2 & output_free),
    .test_enable (shift_enable),
    .clk_gated   (clk_least)
  );

  etu_clock_gate u_gate_record (
    .clk         (clk),
    .enable      (stage3),
    .test_enable (shift_enable),
    .clk_gated   (clk_record)
  );

  // design clocks
  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : gen_clock
      etu_merge_clock u_clock (
        .clk           (clk),
        .shift_enable  (shift_enable),
        .table_load    (table_load),
        .restart       (start),
        .step          (stage4 & mask[i]),
        .refresh       (reload | (advanced & mask[i])),
        .shadow_high   (shadow_high[i*39 +: 39]),
        .shadow_low    (shadow_low[i*39 +: 39]),
        .shadow_phase  (shadow_phase[i*40 +: 40]),
        .shadow_enable (shadow_enable[i]),
        .enable        (enable[i]),
        .edge_time     (edge_times[i*40 +: 40])
      );

      assign matched[i] = enable[i] & (edge_times[i*40 +: 40] == least);
    end
  endgenerate

  // stage 1, minimum within each group
  genvar g;
  generate
    for (g = 0; g < GROUPS; g = g + 1) begin : gen_group
      localparam FIRST = g * GROUP;
      localparam COUNT = (N - FIRST < GROUP) ? N - FIRST : GROUP;

      etu_merge_select #(
        .COUNT (COUNT)
      ) u_select (
        .times (edge_times[FIRST*40 +: COUNT*40]),
        .valid (enable[FIRST +: COUNT]),
        .least (group_result[g*40 +: 40]),
        .found (group_any[g])
      );
    end
  endgenerate

  // stage 2, minimum of the group minima
  etu_merge_select #(
    .COUNT (GROUPS)
  ) u_final (
    .times (group_least),
    .valid (group_found),
    .least (final_least),
    .found ()
  );

  // run and loop stages
  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      stage1 <= 1'b0;
      stage2 <= 1'b0;
      stage3 <= 1'b0;
      stage4 <= 1'b0;
      advanced <= 1'b0;
      reload <= 1'b0;
      switching <= 1'b0;
      checking <= 1'b0;
    end else begin
      running <= running | start;
      stage1 <= launch;
      stage2 <= stage1 | (stage2 & ~output_free);
      stage3 <= stage2 & output_free;
      stage4 <= stage3;
      advanced <= stage4;
      reload <= table_load;
      switching <= switch_now;
      checking <= arm_accept;
    end
  end

  // commit state
  always @(posedge clk) begin
    if (reset) begin
      commit_armed <= 1'b0;
      go_seen <= 1'b0;
      commit_waiting <= 1'b0;
      commit_passed <= 1'b0;
      commit_refused <= 1'b0;
    end else begin
      if (checking) begin
        commit_armed <= ~margin[31];
      end else if (commit_cancel | switch_now) begin
        commit_armed <= 1'b0;
      end

      if (commit_cancel | switch_now) begin
        go_seen <= 1'b0;
      end else if (commit_go & commit_armed) begin
        go_seen <= 1'b1;
      end

      commit_waiting <= point & hit & ~go_seen;
      commit_passed <= checking & margin[31];
      commit_refused <= (commit_arm & (commit_armed | checking)) | ((commit_go | commit_cancel) & ~commit_armed);
    end
  end

  // compared a cycle late, so the loop launches nothing in the two cycles
  // after an accepted arm or a start
  always @(posedge clk) begin
    at_target <= target == pointer;
  end

  always @(posedge clk_pointer) begin
    if (reset | start) begin
      pointer <= 32'd0;
    end else begin
      pointer <= pointer + 32'd1;
    end
  end

  always @(posedge clk_target) begin
    target <= commit_target;
  end

  always @(posedge clk_group) begin
    group_least <= group_result;
    group_found <= group_any;
  end

  always @(posedge clk_least) begin
    least <= final_least;
  end

  // stage 3, mask and record
  always @(posedge clk_record) begin
    mask <= matched;
    record_number <= pointer - 32'd1;
  end

  always @(posedge clk) begin
    if (reset) begin
      record_valid <= 1'b0;
    end else if (stage3) begin
      record_valid <= 1'b1;
    end else if (record_ready) begin
      record_valid <= 1'b0;
    end
  end

  assign write_pointer = pointer;
  assign record_data = {{(24-N){1'b0}}, mask, least};

endmodule
