module etu_mbist (
  input            clk,
  input            reset,
  input            shift_enable,

  input            start,
  output reg       done,
  output reg [9:0] fail_mask,

  output           bist_active,
  output           bist_write,
  output           bist_read,
  output     [7:0] bist_address,
  output           bist_pattern,
  output           bist_compare,
  input      [9:0] bist_fail
);

  // march c- elements: w0, up(r0 w1), up(r1 w0), down(r0 w1), down(r1 w0), up(r0)
  // each read is followed by a compare cycle, so bist_pattern holds the
  // expected value until the data is checked and only then turns for the write
  localparam PHASE_READ = 2'd0;
  localparam PHASE_COMPARE = 2'd1;
  localparam PHASE_WRITE = 2'd2;

  reg       running;
  reg [2:0] element;
  reg [1:0] phase;
  reg [7:0] address;

  // element decode
  wire first_element = element == 3'd0;
  wire last_element = element == 3'd5;
  wire descending = element == 3'd3 || element == 3'd4;
  wire next_descending = element == 3'd2 || element == 3'd3;
  wire read_pattern = element == 3'd2 || element == 3'd4;

  wire phase_end = first_element ? 1'b1 : (last_element ? phase == PHASE_COMPARE : phase == PHASE_WRITE);
  wire address_end = descending ? address == 8'd0 : address == 8'd255;
  wire finish = running & phase_end & address_end & last_element;
  wire address_step = running & phase_end;

  // sequence
  always @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      element <= 3'd0;
      phase <= PHASE_READ;
    end else if (start & ~running) begin
      running <= 1'b1;
      element <= 3'd0;
      phase <= PHASE_READ;
    end else if (running) begin
      if (phase_end) begin
        phase <= PHASE_READ;
        if (address_end) begin
          element <= element + 3'd1;
          running <= ~last_element;
        end
      end else begin
        phase <= phase + 2'd1;
      end
    end
  end

  // address counter
  wire address_clock;

  etu_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (address_step | start | reset),
    .test_enable (shift_enable),
    .clk_gated   (address_clock)
  );

  always @(posedge address_clock) begin
    if (reset | ~running)
      address <= 8'd0;
    else if (address_end)
      address <= next_descending ? 8'd255 : 8'd0;
    else if (descending)
      address <= address - 8'd1;
    else
      address <= address + 8'd1;
  end

  // result
  // the wrappers flag the last compare at the finish edge, so the mask is
  // taken one cycle later, while their flags still hold
  reg finishing;

  always @(posedge clk) begin
    if (reset) begin
      finishing <= 1'b0;
      done <= 1'b0;
    end else begin
      finishing <= finish;
      done <= finishing;
    end
  end

  wire result_clock;

  etu_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (finishing | reset),
    .test_enable (shift_enable),
    .clk_gated   (result_clock)
  );

  always @(posedge result_clock) begin
    if (reset)
      fail_mask <= 10'd0;
    else
      fail_mask <= bist_fail;
  end

  // collar broadcast
  assign bist_active = running;
  assign bist_address = address;
  assign bist_write = running & (first_element | phase == PHASE_WRITE);
  assign bist_read = running & ~first_element & phase == PHASE_READ;
  assign bist_compare = running & phase == PHASE_COMPARE;
  assign bist_pattern = read_pattern ^ (phase == PHASE_WRITE);

endmodule
