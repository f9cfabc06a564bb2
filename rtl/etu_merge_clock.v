module etu_merge_clock (
  input             clk,
  input             shift_enable,
  input             table_load,
  input             restart,
  input             step,
  input             refresh,
  input      [38:0] shadow_high,
  input      [38:0] shadow_low,
  input      [39:0] shadow_phase,
  input             shadow_enable,
  output reg        enable,
  output reg [39:0] edge_time
);

  reg  [38:0] high;
  reg  [38:0] low;
  reg         level;
  reg  [39:0] edge_sum;

  wire        joining = restart | (shadow_enable & ~enable);
  wire        state_load = step | (table_load & joining);
  wire        clk_table;
  wire        clk_state;
  wire        clk_sum;

  etu_clock_gate u_gate_table (
    .clk         (clk),
    .enable      (table_load),
    .test_enable (shift_enable),
    .clk_gated   (clk_table)
  );

  etu_clock_gate u_gate_state (
    .clk         (clk),
    .enable      (state_load),
    .test_enable (shift_enable),
    .clk_gated   (clk_state)
  );

  etu_clock_gate u_gate_sum (
    .clk         (clk),
    .enable      (refresh),
    .test_enable (shift_enable),
    .clk_gated   (clk_sum)
  );

  // active table
  always @(posedge clk_table) begin
    high <= shadow_high;
    low <= shadow_low;
    enable <= shadow_enable;
  end

  // a clock that joins starts low at its phase
  always @(posedge clk_state) begin
    edge_time <= step ? edge_sum : shadow_phase;
    level <= step & ~level;
  end

  // time of the edge after next
  always @(posedge clk_sum) begin
    edge_sum <= edge_time + {1'b0, level ? low : high};
  end

endmodule
