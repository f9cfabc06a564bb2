module etu_link_egress (
  input         clk,
  input         reset,
  input         shift_enable,

  input         token_send,
  input  [31:0] token_send_step,

  input         queue_write,
  input  [63:0] queue_data,
  output        queue_space,

  output        out_valid,
  output        out_token,
  output [63:0] out_flit,
  input         out_credit,

  output        idle
);

  localparam ENTRIES = 6;
  localparam [7:0] CREDITS = 8'd128;
  localparam [7:0] RESERVED = 8'd2;

  reg        repeater_valid;
  reg [31:0] repeater_step;
  reg [2:0]  head_pointer;
  reg [2:0]  tail_pointer;
  reg [2:0]  fill;
  wire [65*ENTRIES-1:0] entries;
  wire [64:0]           head = entries[65*head_pointer +: 65];
  reg        select_valid;
  reg        select_token;
  reg [63:0] select_data;
  reg        out_valid_reg;
  reg        out_token_reg;
  reg [63:0] out_flit_reg;
  reg        credit_in;
  reg [7:0]  credits;
  reg        space_reg;

  // repeater in the link column, holding the step of the last token sent
  always @(posedge clk) begin
    if (reset) begin
      repeater_valid <= 1'b0;
    end else begin
      repeater_valid <= token_send;
    end
  end

  wire clock_repeater;

  etu_clock_gate u_gate_repeater (
    .clk         (clk),
    .enable      (token_send | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_repeater)
  );

  // before the first token the last step sent is taken as one below step 0
  always @(posedge clock_repeater) begin
    if (reset) begin
      repeater_step <= 32'hffff_ffff;
    end else begin
      repeater_step <= token_send_step;
    end
  end

  // a token and a frame never reach the queue in one cycle, since frames of
  // the next step wait for its edge beat, which follows the release.
  wire        write = repeater_valid | queue_write;
  wire [64:0] write_flit = repeater_valid ? {1'b1, 32'd0, repeater_step} : {1'b0, queue_data};

  // send: tokens take any credit, frames leave the last two
  wire send = select_valid & (select_token ? (credits != 8'd0) : (credits > RESERVED));
  wire select_load = ~select_valid | send;
  wire queued = fill != 3'd0;
  wire pop = select_load & queued;
  wire bypass = select_load & ~queued & write;
  wire push = write & ~bypass;

  wire [2:0] head_after = (head_pointer == ENTRIES - 1) ? 3'd0 : head_pointer + 3'd1;
  wire [2:0] tail_after = (tail_pointer == ENTRIES - 1) ? 3'd0 : tail_pointer + 3'd1;
  wire [2:0] fill_next = fill + {2'd0, push} - {2'd0, pop};
  wire       select_valid_next = select_load ? (queued | write) : select_valid;

  always @(posedge clk) begin
    if (reset) begin
      head_pointer <= 3'd0;
      tail_pointer <= 3'd0;
      fill <= 3'd0;
      select_valid <= 1'b0;
      select_token <= 1'b0;
      space_reg <= 1'b0;
    end else begin
      if (pop) begin
        head_pointer <= head_after;
      end
      if (push) begin
        tail_pointer <= tail_after;
      end
      fill <= fill_next;
      select_valid <= select_valid_next;
      if (select_load) begin
        select_token <= queued ? head[64] : (write & write_flit[64]);
      end
      space_reg <= ({1'b0, fill_next} + {3'd0, select_valid_next}) <= 4'd1;
    end
  end

  // queue entries
  genvar i;

  generate
    for (i = 0; i < ENTRIES; i = i + 1) begin : gen_entry
      wire clock_entry;

      etu_clock_gate u_gate_entry (
        .clk         (clk),
        .enable      (push & (tail_pointer == i)),
        .test_enable (shift_enable),
        .clk_gated   (clock_entry)
      );

      reg [64:0] data;

      always @(posedge clock_entry) begin
        data <= write_flit;
      end

      assign entries[65*i +: 65] = data;
    end
  endgenerate


  // egress select
  wire clock_select;

  etu_clock_gate u_gate_select (
    .clk         (clk),
    .enable      (select_load & (queued | write)),
    .test_enable (shift_enable),
    .clk_gated   (clock_select)
  );

  always @(posedge clock_select) begin
    select_data <= queued ? head[63:0] : write_flit[63:0];
  end

  // egress register, zero while not valid
  always @(posedge clk) begin
    if (reset) begin
      out_valid_reg <= 1'b0;
      out_token_reg <= 1'b0;
      credit_in <= 1'b0;
      credits <= CREDITS;
    end else begin
      out_valid_reg <= send;
      out_token_reg <= send & select_token;
      credit_in <= out_credit;
      credits <= credits - {7'd0, send} + {7'd0, credit_in};
    end
  end

  wire clock_out;

  etu_clock_gate u_gate_out (
    .clk         (clk),
    .enable      (send | out_valid_reg | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_out)
  );

  always @(posedge clock_out) begin
    if (reset | ~send) begin
      out_flit_reg <= 64'd0;
    end else begin
      out_flit_reg <= select_data;
    end
  end

  assign queue_space = space_reg;
  assign out_valid = out_valid_reg;
  assign out_token = out_token_reg;
  assign out_flit = out_flit_reg;
  assign idle = ~repeater_valid & ~queued & ~select_valid & ~out_valid_reg;

endmodule
