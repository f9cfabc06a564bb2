module etu_barrier_link (
  input         clk,
  input         reset,
  input         shift_enable,

  input         token_arrived,
  input  [31:0] token_step,

  input  [31:0] step_last,
  input  [31:0] step_next,
  input         active_last,
  input         active_before,
  input         active_new,
  input         advance,
  input         release_pulse,

  output        delivered,
  output        accepted,
  output        released,
  output        token_error
);

  reg [31:0] expected;
  reg        fresh;
  reg        error_reg;
  reg        released_reg;

  // a token is checked against the step after the previous token. The first
  // token after reset, and the one after the closing token of a disable, is
  // taken with any step.
  wire match = token_step == expected;
  wire accept = token_arrived & (fresh | match);
  wire closing = active_before & ~active_last;

  // a link enabled again with no token since its disable expects that step
  wire preset = advance & active_new & ~active_last & fresh & ~accept;

  assign delivered = expected != step_last;

  wire clock_expected;

  etu_clock_gate u_gate_expected (
    .clk         (clk),
    .enable      (accept | preset | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_expected)
  );

  always @(posedge clock_expected) begin
    if (reset) begin
      expected <= 32'd0;
    end else if (accept) begin
      expected <= token_step + 32'd1;
    end else begin
      expected <= step_next;
    end
  end

  // the closing token arrives while the step that disabled the link is the last released
  always @(posedge clk) begin
    if (reset) begin
      fresh <= 1'b1;
      error_reg <= 1'b0;
    end else begin
      if (accept) begin
        fresh <= match & closing;
      end else if (release_pulse & closing & delivered) begin
        fresh <= 1'b1;
      end
      error_reg <= token_arrived & ~accept;
    end
  end

  // the step of the last token is released here. A token taken in this
  // cycle is left out, so that the link does not clear its new ahead flag
  // with the test of the token before.
  always @(posedge clk) begin
    if (reset) begin
      released_reg <= 1'b0;
    end else begin
      released_reg <= ~accept & (expected == step_next);
    end
  end

  assign accepted = accept;
  assign released = released_reg;
  assign token_error = error_reg;

endmodule
