module etu_config #(
  parameter N = 16
) (
  input               clk,
  input               reset,
  input               shift_enable,

  // requests from the axi4-lite slave
  input               request,
  input               request_write,
  input  [11:2]       request_address,
  input  [31:0]       request_data,
  output              acknowledge,
  output              response_error,
  output [31:0]       response_data,
  output              core_ready,

  // merge engine
  output reg          start,
  output [N*39-1:0]   shadow_high,
  output [N*39-1:0]   shadow_low,
  output [N*40-1:0]   shadow_phase,
  output [N-1:0]      shadow_enable,
  output reg [31:0]   commit_target,
  output reg          commit_arm,
  output reg          commit_go,
  output reg          commit_cancel,
  input               commit_armed,
  input               commit_waiting,
  input  [31:0]       write_pointer,
  input               commit_passed,
  input               commit_refused,

  // barrier
  output reg          run,
  output reg [8:0]    enable_shadow,
  output reg [31:0]   enable_target,
  output reg          enable_arm,
  output reg          enable_go,
  output reg          enable_cancel,
  input               running,
  input               enable_armed,
  input               enable_waiting,
  input  [8:0]        enable_active,
  input  [31:0]       step,
  input  [39:0]       step_time,
  input               enable_passed,
  input               enable_refused,
  input  [7:0]        token_step_error,

  // link and lane errors
  input  [7:0]        ingress_limit_error,
  input  [7:0]        overrun_error,
  input  [7:0]        inactive_frame_error,
  input               local_inactive_link_error,
  input               egress_limit_error,

  // drain state
  input  [7:0]        link_drained,
  input  [7:0]        buffer_drained,
  input               local_in_drained,
  input               local_out_drained,
  output reg          drained,

  // test
  output reg          bist_start,
  input               bist_busy,
  input               bist_done,
  input               bist_fail,
  input  [9:0]        bist_fail_mask,
  input               bist_refused,
  output reg [2:0]    capture_pulses
);

  localparam [31:0] IDENTITY = 32'h4554_0100 | N;

  // register word addresses
  localparam [9:0] ADDRESS_ID = 10'h000;
  localparam [9:0] ADDRESS_CONTROL = 10'h001;
  localparam [9:0] ADDRESS_STATUS = 10'h002;
  localparam [9:0] ADDRESS_ERROR = 10'h003;
  localparam [9:0] ADDRESS_LINK_ERROR = 10'h004;
  localparam [9:0] ADDRESS_STEP = 10'h005;
  localparam [9:0] ADDRESS_WRITE_POINTER = 10'h006;
  localparam [9:0] ADDRESS_CAPTURE = 10'h007;
  localparam [9:0] ADDRESS_ENABLE_SHADOW = 10'h008;
  localparam [9:0] ADDRESS_ENABLE_TARGET = 10'h009;
  localparam [9:0] ADDRESS_ENABLE_CONTROL = 10'h00A;
  localparam [9:0] ADDRESS_ENABLE_ACTIVE = 10'h00B;
  localparam [9:0] ADDRESS_COMMIT_TARGET = 10'h00C;
  localparam [9:0] ADDRESS_COMMIT_CONTROL = 10'h00D;
  localparam [9:0] ADDRESS_TIME_LO = 10'h00E;
  localparam [9:0] ADDRESS_TIME_HI = 10'h00F;
  localparam [9:0] ADDRESS_BIST_CONTROL = 10'h010;
  localparam [9:0] ADDRESS_BIST_STATUS = 10'h011;

  // words within a clock's block of eight
  localparam [2:0] WORD_HIGH_LO = 3'd0;
  localparam [2:0] WORD_HIGH_HI = 3'd1;
  localparam [2:0] WORD_LOW_LO = 3'd2;
  localparam [2:0] WORD_LOW_HI = 3'd3;
  localparam [2:0] WORD_PHASE_LO = 3'd4;
  localparam [2:0] WORD_PHASE_HI = 3'd5;
  localparam [2:0] WORD_ENABLE = 3'd6;

  // request handshake
  // armed is cleared by reset and set again only once the request has been
  // seen low, so a request raised before or during a reset is never taken.
  // core_ready tells the slave that a request raised now will be taken.
  reg        armed;
  reg        access;
  reg        respond;
  reg        acknowledge_reg;
  reg [11:2] access_address;
  reg        access_write;

  wire take = request & armed & ~access & ~respond & ~acknowledge_reg;

  always @(posedge clk) begin
    if (reset) begin
      armed <= 1'b0;
      access <= 1'b0;
      respond <= 1'b0;
      acknowledge_reg <= 1'b0;
    end else begin
      armed <= armed | ~request;
      access <= take;
      respond <= access;
      acknowledge_reg <= request & (acknowledge_reg | respond);
    end
  end

  assign acknowledge = acknowledge_reg;
  assign core_ready = ~reset & (armed | ~request);

  // the address crosses into the core with the request, so the decode below
  // starts from core registers
  wire address_clock;

  etu_clock_gate u_gate_address (
    .clk         (clk),
    .enable      (take),
    .test_enable (shift_enable),
    .clk_gated   (address_clock)
  );

  always @(posedge address_clock) begin
    access_address <= request_address;
    access_write <= request_write;
  end

  // address decode
  wire [9:0] word = access_address;
  wire       write_access = access & access_write;
  wire       read_access = respond & ~access_write;
  wire       fixed_range = word[9:5] == 5'd0;
  wire       fixed_mapped = fixed_range && word[4:0] <= ADDRESS_BIST_STATUS[4:0];
  wire [2:0] clock_word = word[2:0];
  wire [N-1:0] clock_select;
  wire       clock_mapped = |clock_select && clock_word != 3'd7;

  wire write_control = write_access && word == ADDRESS_CONTROL;
  wire write_error = write_access && word == ADDRESS_ERROR;
  wire write_link_error = write_access && word == ADDRESS_LINK_ERROR;
  wire write_capture = write_access && word == ADDRESS_CAPTURE;
  wire write_enable_shadow = write_access && word == ADDRESS_ENABLE_SHADOW;
  wire write_enable_target = write_access && word == ADDRESS_ENABLE_TARGET;
  wire write_enable_control = write_access && word == ADDRESS_ENABLE_CONTROL;
  wire write_commit_target = write_access && word == ADDRESS_COMMIT_TARGET;
  wire write_commit_control = write_access && word == ADDRESS_COMMIT_CONTROL;
  wire write_bist_control = write_access && word == ADDRESS_BIST_CONTROL;
  wire read_time_lo = read_access && word == ADDRESS_TIME_LO;
  wire write_clock = write_access & clock_mapped;
  wire write_shadow = write_clock & ~commit_armed;

  // shadow clock table
  wire [N*7-1:0]  high_upper;
  wire [N*7-1:0]  low_upper;
  reg  [N-1:0]    zero_time;
  reg             table_zero;

  genvar i;
  generate
    for (i = 0; i < N; i = i + 1) begin : gen_clock
      wire select = word[9:3] == (8 + i);
      wire write_select = write_shadow & select;

      reg [31:0] high_lo;
      reg [6:0]  high_hi;
      reg [31:0] low_lo;
      reg [6:0]  low_hi;
      reg [31:0] phase_lo;
      reg [7:0]  phase_hi;
      reg        enable;

      wire clock_high_lo;
      wire clock_low_lo;
      wire clock_phase_lo;
      wire clock_phase_hi;

      etu_clock_gate u_gate_high_lo (
        .clk         (clk),
        .enable      ((write_select && clock_word == WORD_HIGH_LO) | reset),
        .test_enable (shift_enable),
        .clk_gated   (clock_high_lo)
      );

      etu_clock_gate u_gate_low_lo (
        .clk         (clk),
        .enable      ((write_select && clock_word == WORD_LOW_LO) | reset),
        .test_enable (shift_enable),
        .clk_gated   (clock_low_lo)
      );

      etu_clock_gate u_gate_phase_lo (
        .clk         (clk),
        .enable      ((write_select && clock_word == WORD_PHASE_LO) | reset),
        .test_enable (shift_enable),
        .clk_gated   (clock_phase_lo)
      );

      etu_clock_gate u_gate_phase_hi (
        .clk         (clk),
        .enable      ((write_select && clock_word == WORD_PHASE_HI) | reset),
        .test_enable (shift_enable),
        .clk_gated   (clock_phase_hi)
      );

      always @(posedge clock_high_lo) begin
        high_lo <= reset ? 32'd0 : request_data;
      end

      always @(posedge clock_low_lo) begin
        low_lo <= reset ? 32'd0 : request_data;
      end

      always @(posedge clock_phase_lo) begin
        phase_lo <= reset ? 32'd0 : request_data;
      end

      always @(posedge clock_phase_hi) begin
        phase_hi <= reset ? 8'd0 : request_data[7:0];
      end

      always @(posedge clk) begin
        if (reset) begin
          high_hi <= 7'd0;
          low_hi <= 7'd0;
          enable <= 1'b0;
        end else if (write_select) begin
          if (clock_word == WORD_HIGH_HI)
            high_hi <= request_data[6:0];
          if (clock_word == WORD_LOW_HI)
            low_hi <= request_data[6:0];
          if (clock_word == WORD_ENABLE)
            enable <= request_data[0];
        end
      end

      assign clock_select[i] = select;
      assign shadow_high[i*39 +: 39] = {high_hi, high_lo};
      assign shadow_low[i*39 +: 39] = {low_hi, low_lo};
      assign shadow_phase[i*40 +: 40] = {phase_hi, phase_lo};
      assign shadow_enable[i] = enable;
      assign high_upper[i*7 +: 7] = high_hi;
      assign low_upper[i*7 +: 7] = low_hi;

      always @(posedge clk) begin
        zero_time[i] <= enable & (~|{high_hi, high_lo} | ~|{low_hi, low_lo});
      end
    end
  endgenerate

  // an enabled clock with a zero time, registered once
  always @(posedge clk) begin
    table_zero <= |zero_time;
  end

  // clock table read, an and-or over the clock selected in the access cycle.
  // The read is answered one cycle after the access, which the slave cannot
  // see because it samples the acknowledgement on even core edges only.
  reg  [N-1:0] row_select;
  wire         row_clock;

  etu_clock_gate u_gate_row (
    .clk         (clk),
    .enable      (access),
    .test_enable (shift_enable),
    .clk_gated   (row_clock)
  );

  always @(posedge row_clock) begin
    row_select <= clock_select;
  end

  wire row_mapped = |row_select && clock_word != 3'd7;
  wire read_mapped = fixed_mapped | row_mapped;

  reg [31:0] clock_high_lo;
  reg [31:0] clock_low_lo;
  reg [31:0] clock_phase_lo;
  reg [6:0]  clock_high_hi;
  reg [6:0]  clock_low_hi;
  reg [7:0]  clock_phase_hi;
  reg        clock_enable;
  integer    index;

  always @* begin
    clock_high_lo = 32'd0;
    clock_low_lo = 32'd0;
    clock_phase_lo = 32'd0;
    clock_high_hi = 7'd0;
    clock_low_hi = 7'd0;
    clock_phase_hi = 8'd0;
    clock_enable = 1'b0;
    for (index = 0; index < N; index = index + 1) begin
      clock_high_lo = clock_high_lo | ({32{row_select[index]}} & shadow_high[index*39 +: 32]);
      clock_low_lo = clock_low_lo | ({32{row_select[index]}} & shadow_low[index*39 +: 32]);
      clock_phase_lo = clock_phase_lo | ({32{row_select[index]}} & shadow_phase[index*40 +: 32]);
      clock_high_hi = clock_high_hi | ({7{row_select[index]}} & high_upper[index*7 +: 7]);
      clock_low_hi = clock_low_hi | ({7{row_select[index]}} & low_upper[index*7 +: 7]);
      clock_phase_hi = clock_phase_hi | ({8{row_select[index]}} & shadow_phase[index*40 + 32 +: 8]);
      clock_enable = clock_enable | (row_select[index] & shadow_enable[index]);
    end
  end

  // snapshot of the upper bits, taken by a low word read
  reg  [7:0] snapshot;
  reg  [7:0] snapshot_value;
  wire       snapshot_load = read_time_lo | (read_access & row_mapped & (clock_word == WORD_HIGH_LO || clock_word == WORD_LOW_LO || clock_word == WORD_PHASE_LO));
  wire       snapshot_clock;

  always @* begin
    if (read_time_lo)
      snapshot_value = step_time[39:32];
    else case (clock_word)
      WORD_HIGH_LO: snapshot_value = {1'b0, clock_high_hi};
      WORD_LOW_LO: snapshot_value = {1'b0, clock_low_hi};
      WORD_PHASE_LO: snapshot_value = clock_phase_hi;
      default: snapshot_value = 8'd0;
    endcase
  end

  etu_clock_gate u_gate_snapshot (
    .clk         (clk),
    .enable      (snapshot_load | reset),
    .test_enable (shift_enable),
    .clk_gated   (snapshot_clock)
  );

  always @(posedge snapshot_clock) begin
    snapshot <= reset ? 8'd0 : snapshot_value;
  end

  // control commands, one bit per write
  wire command_arm = request_data[2:0] == 3'b001;
  wire command_go = request_data[2:0] == 3'b010;
  wire command_cancel = request_data[2:0] == 3'b100;
  wire command_none = request_data[2:0] == 3'b000;

  wire commit_arm_legal = command_arm & ~commit_armed;
  wire commit_arm_taken = write_commit_control & commit_arm_legal & ~table_zero;
  wire commit_change_taken = write_commit_control & (command_go | command_cancel) & commit_armed;
  wire commit_command_refused = write_commit_control & ~command_none & ~commit_arm_legal & ~((command_go | command_cancel) & commit_armed);

  wire enable_arm_legal = command_arm & ~enable_armed;
  wire enable_change_taken = write_enable_control & (command_go | command_cancel) & enable_armed;
  wire enable_command_refused = write_enable_control & ~command_none & ~enable_arm_legal & ~((command_go | command_cancel) & enable_armed);

  wire run_set = write_control & request_data[0] & ~run;
  wire run_taken = run_set & ~table_zero;
  wire time_zero_event = (run_set | (write_commit_control & commit_arm_legal)) & table_zero;

  // control registers
  reg started;

  always @(posedge clk) begin
    if (reset) begin
      run <= 1'b0;
      started <= 1'b0;
      start <= 1'b0;
      capture_pulses <= 3'd2;
      commit_arm <= 1'b0;
      commit_go <= 1'b0;
      commit_cancel <= 1'b0;
      enable_arm <= 1'b0;
      enable_go <= 1'b0;
      enable_cancel <= 1'b0;
      bist_start <= 1'b0;
    end else begin
      if (write_control)
        run <= request_data[0] & (run | ~table_zero);
      if (run_taken)
        started <= 1'b1;
      start <= run_taken & ~started;
      if (write_capture)
        capture_pulses <= request_data[2:0];
      commit_arm <= commit_arm_taken;
      commit_go <= commit_change_taken & command_go;
      commit_cancel <= commit_change_taken & command_cancel;
      enable_arm <= write_enable_control & enable_arm_legal;
      enable_go <= enable_change_taken & command_go;
      enable_cancel <= enable_change_taken & command_cancel;
      bist_start <= write_bist_control & request_data[0];
    end
  end

  // target and enable registers
  wire clock_commit_target;
  wire clock_enable_target;
  wire clock_enable_shadow;

  etu_clock_gate u_gate_commit_target (
    .clk         (clk),
    .enable      (write_commit_target | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_commit_target)
  );

  etu_clock_gate u_gate_enable_target (
    .clk         (clk),
    .enable      (write_enable_target | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_enable_target)
  );

  etu_clock_gate u_gate_enable_shadow (
    .clk         (clk),
    .enable      (write_enable_shadow | reset),
    .test_enable (shift_enable),
    .clk_gated   (clock_enable_shadow)
  );

  always @(posedge clock_commit_target) begin
    commit_target <= reset ? 32'd0 : request_data;
  end

  always @(posedge clock_enable_target) begin
    enable_target <= reset ? 32'd0 : request_data;
  end

  always @(posedge clock_enable_shadow) begin
    enable_shadow <= reset ? 9'd0 : request_data[8:0];
  end

  // error flags, a set in the same cycle as a clear wins
  reg  [7:0]  error_flags;
  reg  [31:0] link_error_flags;
  wire [7:0]  error_set;
  wire [31:0] link_error_set;
  wire [7:0]  error_clear = write_error ? request_data[7:0] : 8'd0;
  wire [31:0] link_error_clear = write_link_error ? request_data : 32'd0;

  assign error_set[0] = time_zero_event;
  assign error_set[1] = commit_passed;
  assign error_set[2] = write_clock & commit_armed;
  assign error_set[3] = enable_passed;
  assign error_set[4] = local_inactive_link_error;
  assign error_set[5] = egress_limit_error;
  assign error_set[6] = bist_refused;
  assign error_set[7] = commit_command_refused | enable_command_refused | commit_refused | enable_refused;
  assign link_error_set = {overrun_error, inactive_frame_error, ingress_limit_error, token_step_error};

  always @(posedge clk) begin
    if (reset) begin
      error_flags <= 8'd0;
      link_error_flags <= 32'd0;
    end else begin
      error_flags <= (error_flags & ~error_clear) | error_set;
      link_error_flags <= (link_error_flags & ~link_error_clear) | link_error_set;
    end
  end

  // drain state
  always @(posedge clk) begin
    drained <= &{link_drained, buffer_drained, local_in_drained, local_out_drained};
  end

  // read data
  wire [31:0] status = {25'd0, bist_busy, drained, enable_waiting, enable_armed, commit_waiting, commit_armed, running};
  wire [31:0] bist_status = {14'd0, bist_fail_mask, 5'd0, bist_fail, bist_done, bist_busy};
  reg  [31:0] fixed_value;
  reg  [31:0] clock_value;

  always @* begin
    case (word[4:0])
      ADDRESS_ID[4:0]: fixed_value = IDENTITY;
      ADDRESS_CONTROL[4:0]: fixed_value = {31'd0, run};
      ADDRESS_STATUS[4:0]: fixed_value = status;
      ADDRESS_ERROR[4:0]: fixed_value = {24'd0, error_flags};
      ADDRESS_LINK_ERROR[4:0]: fixed_value = link_error_flags;
      ADDRESS_STEP[4:0]: fixed_value = step;
      ADDRESS_WRITE_POINTER[4:0]: fixed_value = write_pointer;
      ADDRESS_CAPTURE[4:0]: fixed_value = {29'd0, capture_pulses};
      ADDRESS_ENABLE_SHADOW[4:0]: fixed_value = {23'd0, enable_shadow};
      ADDRESS_ENABLE_TARGET[4:0]: fixed_value = enable_target;
      ADDRESS_ENABLE_ACTIVE[4:0]: fixed_value = {23'd0, enable_active};
      ADDRESS_COMMIT_TARGET[4:0]: fixed_value = commit_target;
      ADDRESS_TIME_LO[4:0]: fixed_value = step_time[31:0];
      ADDRESS_TIME_HI[4:0]: fixed_value = {24'd0, snapshot};
      ADDRESS_BIST_STATUS[4:0]: fixed_value = bist_status;
      default: fixed_value = 32'd0;
    endcase
  end

  always @* begin
    case (clock_word)
      WORD_HIGH_LO: clock_value = clock_high_lo;
      WORD_LOW_LO: clock_value = clock_low_lo;
      WORD_PHASE_LO: clock_value = clock_phase_lo;
      WORD_ENABLE: clock_value = {31'd0, clock_enable};
      WORD_HIGH_HI: clock_value = {24'd0, snapshot};
      WORD_LOW_HI: clock_value = {24'd0, snapshot};
      WORD_PHASE_HI: clock_value = {24'd0, snapshot};
      default: clock_value = 32'd0;
    endcase
  end

  // response, held until the next access
  reg [31:0] response_value;
  reg        response_unmapped;
  wire       response_clock;

  etu_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (respond | reset),
    .test_enable (shift_enable),
    .clk_gated   (response_clock)
  );

  always @(posedge response_clock) begin
    if (reset) begin
      response_value <= 32'd0;
      response_unmapped <= 1'b0;
    end else begin
      response_unmapped <= ~read_mapped;
      if (access_write | ~read_mapped)
        response_value <= 32'd0;
      else if (fixed_range)
        response_value <= fixed_value;
      else
        response_value <= clock_value;
    end
  end

  assign response_error = response_unmapped;
  assign response_data = response_value;

endmodule
