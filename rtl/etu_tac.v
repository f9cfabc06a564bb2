module etu_tac (
  input            clk,
  input            reset,
  input            shift_enable,

  // start requests
  input            bist_start,
  input            pin_start,
  input            run,
  input            barrier_idle,
  input            drained,

  // memory bist
  output reg       mbist_start,
  input            mbist_done,
  input      [9:0] mbist_fail_mask,

  // reset tree
  output reg       unit_reset,
  output reg       config_reset,
  output reg       link_reset,

  // status
  output           bist_busy,
  output reg       bist_done,
  output reg       bist_fail,
  output reg [9:0] bist_fail_mask,
  output reg       bist_refused
);

  localparam STATE_IDLE = 2'd0;
  localparam STATE_TEST = 2'd1;
  localparam STATE_END = 2'd2;

  reg [1:0] state;
  reg [3:0] end_count;
  reg       pin_previous;

  // start
  wire pin_rise = pin_start & ~pin_previous;
  wire start_request = bist_start | pin_rise;
  wire start_allowed = state == STATE_IDLE && ~run && barrier_idle && drained;
  wire accept = start_request & start_allowed;
  wire end_done = state == STATE_END && end_count == 4'd15;

  // the pin is tracked through reset, so a level held high across it is no edge
  always @(posedge clk) begin
    pin_previous <= pin_start;
  end

  // sequence
  always @(posedge clk) begin
    if (reset) begin
      state <= STATE_IDLE;
      end_count <= 4'd0;
      mbist_start <= 1'b0;
      bist_refused <= 1'b0;
      bist_done <= 1'b0;
      bist_fail <= 1'b0;
    end else begin
      mbist_start <= accept;
      bist_refused <= start_request & ~start_allowed;
      case (state)
        STATE_IDLE: begin
          if (accept) begin
            state <= STATE_TEST;
            bist_done <= 1'b0;
            bist_fail <= 1'b0;
          end
        end
        STATE_TEST: begin
          end_count <= 4'd0;
          if (mbist_done)
            state <= STATE_END;
        end
        default: begin
          end_count <= end_count + 4'd1;
          if (end_done) begin
            state <= STATE_IDLE;
            bist_done <= 1'b1;
            bist_fail <= |bist_fail_mask;
          end
        end
      endcase
    end
  end

  // result
  wire mask_clock;

  etu_clock_gate u_gate_mask (
    .clk         (clk),
    .enable      (mbist_done | accept | reset),
    .test_enable (shift_enable),
    .clk_gated   (mask_clock)
  );

  always @(posedge mask_clock) begin
    if (reset | accept)
      bist_fail_mask <= 10'd0;
    else
      bist_fail_mask <= mbist_fail_mask;
  end

  // reset tree, the functional units stay in reset for the whole test and
  // the register file joins them for the closing reset. The link pin follows
  // the units a cycle late, once their credit and valid registers are clear.
  always @(posedge clk) begin
    unit_reset <= reset | state != STATE_IDLE;
    link_reset <= unit_reset;
    config_reset <= reset | state == STATE_END;
  end

  assign bist_busy = state != STATE_IDLE;

endmodule
