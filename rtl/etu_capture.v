module etu_capture (
  input       clk,
  input       clk_core,
  input       clk_cfg,
  input       test_mode,
  input       scan_en,
  input [2:0] capture_pulses,
  output      clk_core_gated,
  output      clk_cfg_gated
);

  // none of these flops has a reset: each returns to idle while scan_en is
  // high or test_mode is low, so a scan load or power-up state cannot leave
  // a gate open
  wire idle = scan_en | ~test_mode;

  reg [2:0] count;
  reg [6:0] wait_chain;
  reg       window;
  reg       closed;
  reg [2:0] remaining;

  // pulse count, taken from CAPTURE in function and frozen in test mode
  always @(posedge clk) begin
    if (~test_mode)
      count <= capture_pulses;
  end

  wire [2:0] pulses_less_one = (count == 3'd0) ? 3'd0 : count - 3'd1;

  // settling wait, a chain that fills with ones, so that a short edge from the
  // clock mux switching can only move the window by one cycle
  always @(posedge clk) begin
    if (idle)
      wait_chain <= 7'd0;
    else
      wait_chain <= {wait_chain[5:0], 1'b1};
  end

  // capture window
  always @(posedge clk) begin
    if (idle) begin
      window <= 1'b0;
      closed <= 1'b0;
      remaining <= 3'd0;
    end else if (window) begin
      remaining <= remaining - 3'd1;
      if (remaining == 3'd0) begin
        window <= 1'b0;
        closed <= 1'b1;
      end
    end else if (wait_chain[6] & ~closed) begin
      window <= 1'b1;
      remaining <= pulses_less_one;
    end
  end

  // gates, their latches follow the enable while the clock is low
  wire gate_enable = ~test_mode | window;

  etu_clock_gate u_gate_core (
    .clk         (clk_core),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_core_gated)
  );

  etu_clock_gate u_gate_cfg (
    .clk         (clk_cfg),
    .enable      (gate_enable),
    .test_enable (1'b0),
    .clk_gated   (clk_cfg_gated)
  );

endmodule
