module etu_schedule (
  input         clk,
  input         reset,
  input         shift_enable,
  input         record_valid,
  input  [63:0] record_data,
  input  [31:0] record_number,
  output        record_ready,
  output        prefetch_valid,
  output [63:0] prefetch_record,
  input         prefetch_take,
  input         bist_active,
  input         bist_write,
  input         bist_read,
  input  [7:0]  bist_address,
  input         bist_pattern,
  input         bist_compare,
  output [1:0]  bist_fail
);

  reg         buffer_valid;
  reg  [63:0] buffer_data;
  reg  [8:0]  buffer_number;
  reg  [9:0]  filled;
  reg         taken;
  reg  [9:0]  stored;
  reg  [8:0]  fetch;
  reg  [1:0]  bank_enable;
  reg  [1:0]  bank_write;
  reg  [7:0]  bank0_address;
  reg  [7:0]  bank1_address;
  reg         read_sent;
  reg         read_sent_bank;
  reg         read_return;
  reg         read_return_bank;
  reg         head_valid;
  reg  [63:0] head_data;
  reg         next_valid;
  reg  [63:0] next_data;

  wire [63:0] read_data0;
  wire [63:0] read_data1;

  wire        accept = record_valid & record_ready;
  wire [2:0]  queued = {2'b00, head_valid} + {2'b00, next_valid} + {2'b00, read_sent} + {2'b00, read_return};

  // bank commands for the next cycle, prefetch first
  wire        read_go = (stored != 10'd0) & (queued < 3'd2);
  wire        write_go = buffer_valid & ~(read_go & (fetch[0] == buffer_number[0]));
  wire        read0 = read_go & ~fetch[0];
  wire        read1 = read_go & fetch[0];
  wire        write0 = write_go & ~buffer_number[0];
  wire        write1 = write_go & buffer_number[0];

  // queue loads
  wire        pop = prefetch_take;
  wire        push = read_return;
  wire [63:0] incoming = read_return_bank ? read_data1 : read_data0;
  wire        head_load = pop | (push & ~head_valid);
  wire        next_load = push & (pop ? next_valid : head_valid);

  wire        clk_buffer;
  wire        clk_filled;
  wire        clk_stored;
  wire        clk_fetch;
  wire        clk_address0;
  wire        clk_address1;
  wire        clk_head;
  wire        clk_next;

  etu_clock_gate u_gate_buffer (
    .clk         (clk),
    .enable      (accept),
    .test_enable (shift_enable),
    .clk_gated   (clk_buffer)
  );

  etu_clock_gate u_gate_filled (
    .clk         (clk),
    .enable      (accept | taken | reset),
    .test_enable (shift_enable),
    .clk_gated   (clk_filled)
  );

  etu_clock_gate u_gate_stored (
    .clk         (clk),
    .enable      (write_go | read_go | reset),
    .test_enable (shift_enable),
    .clk_gated   (clk_stored)
  );

  etu_clock_gate u_gate_fetch (
    .clk         (clk),
    .enable      (read_go | reset),
    .test_enable (shift_enable),
    .clk_gated   (clk_fetch)
  );

  etu_clock_gate u_gate_address0 (
    .clk         (clk),
    .enable      (read0 | write0),
    .test_enable (shift_enable),
    .clk_gated   (clk_address0)
  );

  etu_clock_gate u_gate_address1 (
    .clk         (clk),
    .enable      (read1 | write1),
    .test_enable (shift_enable),
    .clk_gated   (clk_address1)
  );

  etu_clock_gate u_gate_head (
    .clk         (clk),
    .enable      (head_load),
    .test_enable (shift_enable),
    .clk_gated   (clk_head)
  );

  etu_clock_gate u_gate_next (
    .clk         (clk),
    .enable      (next_load),
    .test_enable (shift_enable),
    .clk_gated   (clk_next)
  );

  // write buffer
  always @(posedge clk) begin
    if (reset) begin
      buffer_valid <= 1'b0;
    end else if (accept) begin
      buffer_valid <= 1'b1;
    end else if (write_go) begin
      buffer_valid <= 1'b0;
    end
  end

  always @(posedge clk_buffer) begin
    buffer_data <= record_data;
    buffer_number <= record_number[8:0];
  end

  // ring occupancy, one cycle late on a take
  always @(posedge clk) begin
    if (reset) begin
      taken <= 1'b0;
    end else begin
      taken <= prefetch_take;
    end
  end

  always @(posedge clk_filled) begin
    if (reset) begin
      filled <= 10'd0;
    end else begin
      filled <= filled + {9'd0, accept} - {9'd0, taken};
    end
  end

  // records in the banks and not yet read
  always @(posedge clk_stored) begin
    if (reset) begin
      stored <= 10'd0;
    end else begin
      stored <= stored + {9'd0, write_go} - {9'd0, read_go};
    end
  end

  always @(posedge clk_fetch) begin
    if (reset) begin
      fetch <= 9'd0;
    end else begin
      fetch <= fetch + 9'd1;
    end
  end

  // bank pins
  always @(posedge clk) begin
    if (reset) begin
      bank_enable <= 2'b00;
      bank_write <= 2'b00;
      read_sent <= 1'b0;
      read_return <= 1'b0;
    end else begin
      bank_enable <= {read1 | write1, read0 | write0};
      bank_write <= {write1, write0};
      read_sent <= read_go;
      read_return <= read_sent;
    end
  end

  always @(posedge clk) begin
    read_sent_bank <= fetch[0];
    read_return_bank <= read_sent_bank;
  end

  always @(posedge clk_address0) begin
    bank0_address <= read0 ? fetch[8:1] : buffer_number[8:1];
  end

  always @(posedge clk_address1) begin
    bank1_address <= read1 ? fetch[8:1] : buffer_number[8:1];
  end

  etu_sram_schedule u_bank0 (
    .clk          (clk),
    .reset        (reset),
    .shift_enable (shift_enable),
    .enable       (bank_enable[0]),
    .write        (bank_write[0]),
    .address      (bank0_address),
    .write_data   (buffer_data),
    .read_data    (read_data0),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[0])
  );

  etu_sram_schedule u_bank1 (
    .clk          (clk),
    .reset        (reset),
    .shift_enable (shift_enable),
    .enable       (bank_enable[1]),
    .write        (bank_write[1]),
    .address      (bank1_address),
    .write_data   (buffer_data),
    .read_data    (read_data1),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    (bist_fail[1])
  );

  // prefetch queue, head first
  always @(posedge clk) begin
    if (reset) begin
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else if (pop) begin
      head_valid <= next_valid | push;
      next_valid <= next_valid & push;
    end else begin
      head_valid <= head_valid | push;
      next_valid <= next_valid | (head_valid & push);
    end
  end

  always @(posedge clk_head) begin
    head_data <= (pop & next_valid) ? next_data : incoming;
  end

  always @(posedge clk_next) begin
    next_data <= incoming;
  end

`ifndef SYNTHESIS
  // every flop starts random at power-on, the reset flop among them, so the
  // checks wait for a reset to act. Only a reset sets the guard, and the
  // guard alone has a start value.
  reg reset_seen = 1'b0;

  always @(posedge clk) begin
    if (reset) begin
      reset_seen <= 1'b1;
    end
  end

  always @(posedge clk) begin
    if (reset_seen & !reset) begin
      assert (!(read_go & write_go & (fetch[0] == buffer_number[0])));
      assert (!(push & head_valid & next_valid & ~pop));
      assert (!(prefetch_take & ~head_valid));
    end
  end
`endif

  assign record_ready = ~buffer_valid & ~filled[9];
  assign prefetch_valid = head_valid;
  assign prefetch_record = head_data;

endmodule
