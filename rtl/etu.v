module etu #(
  parameter DESIGN_CLOCKS = 12
) (
  // clocks and resets
  input          clk_core,
  input          clk_cfg,
  input          scan_clk0,
  input          scan_clk1,
  input          scan_clk2,
  input          scan_clk3,
  input          rst_core_n,
  input          rst_cfg_n,
  output         link_in_reset,

  // link 0
  input          link0_in_valid,
  input          link0_in_token,
  input  [63:0]  link0_in_flit,
  output         link0_in_credit,
  output         link0_out_valid,
  output         link0_out_token,
  output [63:0]  link0_out_flit,
  input          link0_out_credit,

  // link 1
  input          link1_in_valid,
  input          link1_in_token,
  input  [63:0]  link1_in_flit,
  output         link1_in_credit,
  output         link1_out_valid,
  output         link1_out_token,
  output [63:0]  link1_out_flit,
  input          link1_out_credit,

  // link 2
  input          link2_in_valid,
  input          link2_in_token,
  input  [63:0]  link2_in_flit,
  output         link2_in_credit,
  output         link2_out_valid,
  output         link2_out_token,
  output [63:0]  link2_out_flit,
  input          link2_out_credit,

  // link 3
  input          link3_in_valid,
  input          link3_in_token,
  input  [63:0]  link3_in_flit,
  output         link3_in_credit,
  output         link3_out_valid,
  output         link3_out_token,
  output [63:0]  link3_out_flit,
  input          link3_out_credit,

  // link 4
  input          link4_in_valid,
  input          link4_in_token,
  input  [63:0]  link4_in_flit,
  output         link4_in_credit,
  output         link4_out_valid,
  output         link4_out_token,
  output [63:0]  link4_out_flit,
  input          link4_out_credit,

  // link 5
  input          link5_in_valid,
  input          link5_in_token,
  input  [63:0]  link5_in_flit,
  output         link5_in_credit,
  output         link5_out_valid,
  output         link5_out_token,
  output [63:0]  link5_out_flit,
  input          link5_out_credit,

  // link 6
  input          link6_in_valid,
  input          link6_in_token,
  input  [63:0]  link6_in_flit,
  output         link6_in_credit,
  output         link6_out_valid,
  output         link6_out_token,
  output [63:0]  link6_out_flit,
  input          link6_out_credit,

  // link 7
  input          link7_in_valid,
  input          link7_in_token,
  input  [63:0]  link7_in_flit,
  output         link7_in_credit,
  output         link7_out_valid,
  output         link7_out_token,
  output [63:0]  link7_out_flit,
  input          link7_out_credit,

  // local input bus
  input          local_in_valid,
  output         local_in_ready,
  input  [255:0] local_in_data,
  input  [3:0]   local_in_lane_valid,
  input  [3:0]   local_in_lane_link,
  input          local_in_last,

  // local output bus
  output         local_out_valid,
  input          local_out_ready,
  output         local_out_kind,
  output [255:0] local_out_data,
  output [3:0]   local_out_lane_valid,
  output [3:0]   local_out_lane_link,
  output [7:0]   local_out_lane_tag,

  // configuration bus
  input          cfg_awvalid,
  output         cfg_awready,
  input  [11:0]  cfg_awaddr,
  input          cfg_wvalid,
  output         cfg_wready,
  input  [31:0]  cfg_wdata,
  input  [3:0]   cfg_wstrb,
  output         cfg_bvalid,
  input          cfg_bready,
  output [1:0]   cfg_bresp,
  input          cfg_arvalid,
  output         cfg_arready,
  input  [11:0]  cfg_araddr,
  output         cfg_rvalid,
  input          cfg_rready,
  output [31:0]  cfg_rdata,
  output [1:0]   cfg_rresp,

  // test
  input          scan_en,
  input          test_mode,
  input  [15:0]  scan_in,
  output [15:0]  scan_out,
  input          test_bist_start,
  output         test_bist_done,
  output         test_bist_fail
);

  localparam N = DESIGN_CLOCKS;

  // shift enable, qualified once for every flop, gate and mux
  wire shift_enable = test_mode & scan_en;

  // capture gates and clock muxes
  wire clk_core_gated;
  wire clk_cfg_gated;
  wire clk_capture;
  // Phase groups of about a quarter of the flops each: links 0 to 3 with the
  // schedule, links 4 to 7 with reset and test control, the merge engine with
  // the barrier and local input, and the configuration with the local output.
  wire clk_group0;
  wire clk_group1;
  wire clk_group2;
  wire clk_group3;
  wire clk_cfg_tree;
  wire [2:0] capture_pulses;

  etu_clock_mux u_clock_mux_capture (
    .clk_function (clk_core),
    .clk_shift    (scan_clk3),
    .select_shift (shift_enable),
    .clk_out      (clk_capture)
  );

  etu_capture u_capture (
    .clk            (clk_capture),
    .clk_core       (clk_core),
    .clk_cfg        (clk_cfg),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .capture_pulses (capture_pulses),
    .clk_core_gated (clk_core_gated),
    .clk_cfg_gated  (clk_cfg_gated)
  );

  etu_clock_mux u_clock_mux_core0 (
    .clk_function (clk_core_gated),
    .clk_shift    (scan_clk0),
    .select_shift (shift_enable),
    .clk_out      (clk_group0)
  );

  etu_clock_mux u_clock_mux_core1 (
    .clk_function (clk_core_gated),
    .clk_shift    (scan_clk1),
    .select_shift (shift_enable),
    .clk_out      (clk_group1)
  );

  etu_clock_mux u_clock_mux_core2 (
    .clk_function (clk_core_gated),
    .clk_shift    (scan_clk2),
    .select_shift (shift_enable),
    .clk_out      (clk_group2)
  );

  etu_clock_mux u_clock_mux_core3 (
    .clk_function (clk_core_gated),
    .clk_shift    (scan_clk3),
    .select_shift (shift_enable),
    .clk_out      (clk_group3)
  );

  etu_clock_mux u_clock_mux_cfg (
    .clk_function (clk_cfg_gated),
    .clk_shift    (scan_clk3),
    .select_shift (shift_enable),
    .clk_out      (clk_cfg_tree)
  );

  // reset synchronizers and first distribution stage
  wire core_sync_n;
  wire cfg_sync_n;
  wire bist_pin;
  reg  core_reset;
  reg  cfg_reset;

  etu_sync u_sync_core (
    .clk      (clk_group1),
    .data_in  (rst_core_n),
    .data_out (core_sync_n)
  );

  etu_sync u_sync_cfg (
    .clk      (clk_cfg_tree),
    .data_in  (rst_cfg_n),
    .data_out (cfg_sync_n)
  );

  etu_sync u_sync_bist (
    .clk      (clk_group1),
    .data_in  (test_bist_start),
    .data_out (bist_pin)
  );

  always @(posedge clk_group1) begin
    core_reset <= ~core_sync_n;
  end

  always @(posedge clk_cfg_tree) begin
    cfg_reset <= ~cfg_sync_n;
  end

  // scan is inserted after synthesis
  assign scan_out = 16'd0;

  // reset tree and test control
  wire       unit_reset;
  wire       config_reset;
  wire       run;
  wire       barrier_idle;
  wire       drained;
  wire       bist_start;
  wire       bist_busy;
  wire       bist_done;
  wire       bist_fail;
  wire [9:0] bist_fail_mask;
  wire       bist_refused;
  wire       mbist_start;
  wire       mbist_done;
  wire [9:0] mbist_fail_mask;

  etu_tac u_tac (
    .clk             (clk_group1),
    .reset           (core_reset),
    .shift_enable    (shift_enable),
    .bist_start      (bist_start),
    .pin_start       (bist_pin),
    .run             (run),
    .barrier_idle    (barrier_idle),
    .drained         (drained),
    .mbist_start     (mbist_start),
    .mbist_done      (mbist_done),
    .mbist_fail_mask (mbist_fail_mask),
    .unit_reset      (unit_reset),
    .config_reset    (config_reset),
    .link_reset      (link_in_reset),
    .bist_busy       (bist_busy),
    .bist_done       (bist_done),
    .bist_fail       (bist_fail),
    .bist_fail_mask  (bist_fail_mask),
    .bist_refused    (bist_refused)
  );

  assign test_bist_done = bist_done;
  assign test_bist_fail = bist_fail;

  // memory bist, broadcast to the collars of all ten macros
  wire       bist_active;
  wire       bist_write;
  wire       bist_read;
  wire [7:0] bist_address;
  wire       bist_pattern;
  wire       bist_compare;
  wire [7:0] buffer_bist_fail;
  wire [1:0] bank_bist_fail;

  // the test runs while the units are held in reset, so it resets with the register file
  etu_mbist u_mbist (
    .clk          (clk_group1),
    .reset        (config_reset),
    .shift_enable (shift_enable),
    .start        (mbist_start),
    .done         (mbist_done),
    .fail_mask    (mbist_fail_mask),
    .bist_active  (bist_active),
    .bist_write   (bist_write),
    .bist_read    (bist_read),
    .bist_address (bist_address),
    .bist_pattern (bist_pattern),
    .bist_compare (bist_compare),
    .bist_fail    ({bank_bist_fail, buffer_bist_fail})
  );

  // configuration slave
  wire        request;
  wire        request_write;
  wire [11:2] request_address;
  wire [31:0] request_data;
  wire        acknowledge;
  wire        response_error;
  wire [31:0] response_data;
  wire        core_ready;

  etu_axi u_axi (
    .clk             (clk_cfg_tree),
    .reset           (cfg_reset),
    .shift_enable    (shift_enable),
    .cfg_awvalid     (cfg_awvalid),
    .cfg_awready     (cfg_awready),
    .cfg_awaddr      (cfg_awaddr),
    .cfg_wvalid      (cfg_wvalid),
    .cfg_wready      (cfg_wready),
    .cfg_wdata       (cfg_wdata),
    .cfg_wstrb       (cfg_wstrb),
    .cfg_bvalid      (cfg_bvalid),
    .cfg_bready      (cfg_bready),
    .cfg_bresp       (cfg_bresp),
    .cfg_arvalid     (cfg_arvalid),
    .cfg_arready     (cfg_arready),
    .cfg_araddr      (cfg_araddr),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rready      (cfg_rready),
    .cfg_rdata       (cfg_rdata),
    .cfg_rresp       (cfg_rresp),
    .request         (request),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .acknowledge     (acknowledge),
    .response_error  (response_error),
    .response_data   (response_data),
    .core_ready      (core_ready)
  );

  // register file
  wire              start;
  wire [N*39-1:0]   shadow_high;
  wire [N*39-1:0]   shadow_low;
  wire [N*40-1:0]   shadow_phase;
  wire [N-1:0]      shadow_enable;
  wire [31:0]       commit_target;
  wire              commit_arm;
  wire              commit_go;
  wire              commit_cancel;
  wire              commit_armed;
  wire              commit_waiting;
  wire [31:0]       write_pointer;
  wire              commit_passed;
  wire              commit_refused;
  wire [8:0]        enable_shadow;
  wire [31:0]       enable_target;
  wire              enable_arm;
  wire              enable_go;
  wire              enable_cancel;
  wire              running;
  wire              enable_armed;
  wire              enable_waiting;
  wire [8:0]        enable_active;
  wire [31:0]       step;
  wire [39:0]       step_time;
  wire              enable_passed;
  wire              enable_refused;
  wire [7:0]        token_step_error;
  wire [7:0]        ingress_limit_error;
  wire [7:0]        overrun_error;
  wire [7:0]        inactive_frame_error;
  wire              local_inactive_link_error;
  wire              egress_limit_error;
  wire [7:0]        link_drained;
  wire [7:0]        buffer_drained;
  wire              local_in_drained;
  wire              local_out_drained;

  etu_config #(
    .N (N)
  ) u_config (
    .clk                       (clk_group3),
    .reset                     (config_reset),
    .shift_enable              (shift_enable),
    .request                   (request),
    .request_write             (request_write),
    .request_address           (request_address),
    .request_data              (request_data),
    .acknowledge               (acknowledge),
    .response_error            (response_error),
    .response_data             (response_data),
    .core_ready                (core_ready),
    .start                     (start),
    .shadow_high               (shadow_high),
    .shadow_low                (shadow_low),
    .shadow_phase              (shadow_phase),
    .shadow_enable             (shadow_enable),
    .commit_target             (commit_target),
    .commit_arm                (commit_arm),
    .commit_go                 (commit_go),
    .commit_cancel             (commit_cancel),
    .commit_armed              (commit_armed),
    .commit_waiting            (commit_waiting),
    .write_pointer             (write_pointer),
    .commit_passed             (commit_passed),
    .commit_refused            (commit_refused),
    .run                       (run),
    .enable_shadow             (enable_shadow),
    .enable_target             (enable_target),
    .enable_arm                (enable_arm),
    .enable_go                 (enable_go),
    .enable_cancel             (enable_cancel),
    .running                   (running),
    .enable_armed              (enable_armed),
    .enable_waiting            (enable_waiting),
    .enable_active             (enable_active),
    .step                      (step),
    .step_time                 (step_time),
    .enable_passed             (enable_passed),
    .enable_refused            (enable_refused),
    .token_step_error          (token_step_error),
    .ingress_limit_error       (ingress_limit_error),
    .overrun_error             (overrun_error),
    .inactive_frame_error      (inactive_frame_error),
    .local_inactive_link_error (local_inactive_link_error),
    .egress_limit_error        (egress_limit_error),
    .link_drained              (link_drained),
    .buffer_drained            (buffer_drained),
    .local_in_drained          (local_in_drained),
    .local_out_drained         (local_out_drained),
    .drained                   (drained),
    .bist_start                (bist_start),
    .bist_busy                 (bist_busy),
    .bist_done                 (bist_done),
    .bist_fail                 (bist_fail),
    .bist_fail_mask            (bist_fail_mask),
    .bist_refused              (bist_refused),
    .capture_pulses            (capture_pulses)
  );

  // edge merge engine and schedule
  wire        record_valid;
  wire [63:0] record_data;
  wire [31:0] record_number;
  wire        record_ready;
  wire        prefetch_valid;
  wire [63:0] prefetch_record;
  wire        prefetch_take;

  etu_merge #(
    .N (N)
  ) u_merge (
    .clk            (clk_group2),
    .reset          (unit_reset),
    .shift_enable   (shift_enable),
    .start          (start),
    .shadow_high    (shadow_high),
    .shadow_low     (shadow_low),
    .shadow_phase   (shadow_phase),
    .shadow_enable  (shadow_enable),
    .commit_target  (commit_target),
    .commit_arm     (commit_arm),
    .commit_go      (commit_go),
    .commit_cancel  (commit_cancel),
    .commit_armed   (commit_armed),
    .commit_waiting (commit_waiting),
    .write_pointer  (write_pointer),
    .commit_passed  (commit_passed),
    .commit_refused (commit_refused),
    .record_valid   (record_valid),
    .record_data    (record_data),
    .record_number  (record_number),
    .record_ready   (record_ready)
  );

  etu_schedule u_schedule (
    .clk             (clk_group0),
    .reset           (unit_reset),
    .shift_enable    (shift_enable),
    .record_valid    (record_valid),
    .record_data     (record_data),
    .record_number   (record_number),
    .record_ready    (record_ready),
    .prefetch_valid  (prefetch_valid),
    .prefetch_record (prefetch_record),
    .prefetch_take   (prefetch_take),
    .bist_active     (bist_active),
    .bist_write      (bist_write),
    .bist_read       (bist_read),
    .bist_address    (bist_address),
    .bist_pattern    (bist_pattern),
    .bist_compare    (bist_compare),
    .bist_fail       (bank_bist_fail)
  );

  // barrier
  wire [7:0]   token_arrived;
  wire [255:0] token_step;
  wire [7:0]   token_accepted;
  wire [7:0]   token_released;
  wire [7:0]   token_send;
  wire [31:0]  token_send_step;
  wire         edge_request;
  wire [63:0]  edge_record;
  wire [31:0]  edge_step;
  wire [35:0]  step_active;
  wire         release_valid;
  wire [31:0]  release_step;
  wire         edge_sent;
  wire         local_mark;
  wire [31:0]  current_step;

  etu_barrier u_barrier (
    .clk              (clk_group2),
    .reset            (unit_reset),
    .shift_enable     (shift_enable),
    .run              (run),
    .enable_shadow    (enable_shadow),
    .enable_target    (enable_target),
    .enable_arm       (enable_arm),
    .enable_go        (enable_go),
    .enable_cancel    (enable_cancel),
    .running          (running),
    .idle             (barrier_idle),
    .enable_armed     (enable_armed),
    .enable_waiting   (enable_waiting),
    .enable_active    (enable_active),
    .step             (step),
    .step_time        (step_time),
    .enable_passed    (enable_passed),
    .enable_refused   (enable_refused),
    .token_step_error (token_step_error),
    .token_arrived    (token_arrived),
    .token_step       (token_step),
    .token_accepted   (token_accepted),
    .token_released   (token_released),
    .token_send       (token_send),
    .token_send_step  (token_send_step),
    .prefetch_valid   (prefetch_valid),
    .prefetch_record  (prefetch_record),
    .prefetch_take    (prefetch_take),
    .edge_request     (edge_request),
    .edge_record      (edge_record),
    .edge_step        (edge_step),
    .step_active      (step_active),
    .release_valid    (release_valid),
    .release_step     (release_step),
    .edge_sent        (edge_sent),
    .local_mark       (local_mark),
    .current_step     (current_step)
  );

  // link buses
  wire [7:0]   link_in_valid;
  wire [7:0]   link_in_token;
  wire [511:0] link_in_flit;
  wire [7:0]   link_in_credit;
  wire [7:0]   link_out_valid;
  wire [7:0]   link_out_token;
  wire [511:0] link_out_flit;
  wire [7:0]   link_out_credit;

  assign link_in_valid[0] = link0_in_valid;
  assign link_in_token[0] = link0_in_token;
  assign link_in_flit[63:0] = link0_in_flit;
  assign link_out_credit[0] = link0_out_credit;
  assign link0_in_credit = link_in_credit[0];
  assign link0_out_valid = link_out_valid[0];
  assign link0_out_token = link_out_token[0];
  assign link0_out_flit = link_out_flit[63:0];

  assign link_in_valid[1] = link1_in_valid;
  assign link_in_token[1] = link1_in_token;
  assign link_in_flit[127:64] = link1_in_flit;
  assign link_out_credit[1] = link1_out_credit;
  assign link1_in_credit = link_in_credit[1];
  assign link1_out_valid = link_out_valid[1];
  assign link1_out_token = link_out_token[1];
  assign link1_out_flit = link_out_flit[127:64];

  assign link_in_valid[2] = link2_in_valid;
  assign link_in_token[2] = link2_in_token;
  assign link_in_flit[191:128] = link2_in_flit;
  assign link_out_credit[2] = link2_out_credit;
  assign link2_in_credit = link_in_credit[2];
  assign link2_out_valid = link_out_valid[2];
  assign link2_out_token = link_out_token[2];
  assign link2_out_flit = link_out_flit[191:128];

  assign link_in_valid[3] = link3_in_valid;
  assign link_in_token[3] = link3_in_token;
  assign link_in_flit[255:192] = link3_in_flit;
  assign link_out_credit[3] = link3_out_credit;
  assign link3_in_credit = link_in_credit[3];
  assign link3_out_valid = link_out_valid[3];
  assign link3_out_token = link_out_token[3];
  assign link3_out_flit = link_out_flit[255:192];

  assign link_in_valid[4] = link4_in_valid;
  assign link_in_token[4] = link4_in_token;
  assign link_in_flit[319:256] = link4_in_flit;
  assign link_out_credit[4] = link4_out_credit;
  assign link4_in_credit = link_in_credit[4];
  assign link4_out_valid = link_out_valid[4];
  assign link4_out_token = link_out_token[4];
  assign link4_out_flit = link_out_flit[319:256];

  assign link_in_valid[5] = link5_in_valid;
  assign link_in_token[5] = link5_in_token;
  assign link_in_flit[383:320] = link5_in_flit;
  assign link_out_credit[5] = link5_out_credit;
  assign link5_in_credit = link_in_credit[5];
  assign link5_out_valid = link_out_valid[5];
  assign link5_out_token = link_out_token[5];
  assign link5_out_flit = link_out_flit[383:320];

  assign link_in_valid[6] = link6_in_valid;
  assign link_in_token[6] = link6_in_token;
  assign link_in_flit[447:384] = link6_in_flit;
  assign link_out_credit[6] = link6_out_credit;
  assign link6_in_credit = link_in_credit[6];
  assign link6_out_valid = link_out_valid[6];
  assign link6_out_token = link_out_token[6];
  assign link6_out_flit = link_out_flit[447:384];

  assign link_in_valid[7] = link7_in_valid;
  assign link_in_token[7] = link7_in_token;
  assign link_in_flit[511:448] = link7_in_flit;
  assign link_out_credit[7] = link7_out_credit;
  assign link7_in_credit = link_in_credit[7];
  assign link7_out_valid = link_out_valid[7];
  assign link7_out_token = link_out_token[7];
  assign link7_out_flit = link_out_flit[511:448];

  // links and frame buffers, links 0 to 3 on clock group 0 and 4 to 7 on group 1
  wire [7:0]   queue_write;
  wire [511:0] queue_data;
  wire [7:0]   queue_space;
  wire [7:0]   read_request;
  wire [511:0] read_data;
  wire [7:0]   head_valid;
  wire [15:0]  head_tag;
  wire [31:0]  step_closed;
  wire [7:0]   discard;
  wire [7:0]   step_done;

  genvar k;
  generate
    for (k = 0; k < 8; k = k + 1) begin : gen_link
      wire        clk_link = (k < 4) ? clk_group0 : clk_group1;
      wire        frame_write;
      wire [63:0] frame_data;
      wire [1:0]  frame_tag;
      wire        token_boundary;
      wire [1:0]  token_tag;
      wire        frames_ahead;
      wire        buffer_full;
      wire        frame_freed;

      etu_link u_link (
        .clk                 (clk_link),
        .reset               (unit_reset),
        .shift_enable        (shift_enable),
        .in_valid            (link_in_valid[k]),
        .in_token            (link_in_token[k]),
        .in_flit             (link_in_flit[k*64 +: 64]),
        .in_credit           (link_in_credit[k]),
        .out_valid           (link_out_valid[k]),
        .out_token           (link_out_token[k]),
        .out_flit            (link_out_flit[k*64 +: 64]),
        .out_credit          (link_out_credit[k]),
        .token_arrived       (token_arrived[k]),
        .token_step          (token_step[k*32 +: 32]),
        .token_accepted      (token_accepted[k]),
        .token_released      (token_released[k]),
        .token_send          (token_send[k]),
        .token_send_step     (token_send_step),
        .queue_write         (queue_write[k]),
        .queue_data          (queue_data[k*64 +: 64]),
        .queue_space         (queue_space[k]),
        .frame_write         (frame_write),
        .frame_data          (frame_data),
        .frame_tag           (frame_tag),
        .token_boundary      (token_boundary),
        .token_tag           (token_tag),
        .frames_ahead        (frames_ahead),
        .buffer_full         (buffer_full),
        .frame_freed         (frame_freed),
        .ingress_limit_error (ingress_limit_error[k]),
        .overrun_error       (overrun_error[k]),
        .drained             (link_drained[k])
      );

      etu_frame_buffer u_frame_buffer (
        .clk            (clk_link),
        .reset          (unit_reset),
        .shift_enable   (shift_enable),
        .frame_write    (frame_write),
        .frame_data     (frame_data),
        .frame_tag      (frame_tag),
        .token_boundary (token_boundary),
        .token_tag      (token_tag),
        .frames_ahead   (frames_ahead),
        .buffer_full    (buffer_full),
        .frame_freed    (frame_freed),
        .read_request   (read_request[k]),
        .read_data      (read_data[k*64 +: 64]),
        .head_valid     (head_valid[k]),
        .head_tag       (head_tag[k*2 +: 2]),
        .step_closed    (step_closed[k*4 +: 4]),
        .discard        (discard[k]),
        .step_done      (step_done[k]),
        .bist_active    (bist_active),
        .bist_write     (bist_write),
        .bist_read      (bist_read),
        .bist_address   (bist_address),
        .bist_pattern   (bist_pattern),
        .bist_compare   (bist_compare),
        .bist_fail      (buffer_bist_fail[k]),
        .drained        (buffer_drained[k])
      );
    end
  endgenerate

  // local buses
  etu_local_in u_local_in (
    .clk                       (clk_group2),
    .reset                     (unit_reset),
    .shift_enable              (shift_enable),
    .local_in_valid            (local_in_valid),
    .local_in_ready            (local_in_ready),
    .local_in_data             (local_in_data),
    .local_in_lane_valid       (local_in_lane_valid),
    .local_in_lane_link        (local_in_lane_link),
    .local_in_last             (local_in_last),
    .queue_write               (queue_write),
    .queue_data                (queue_data),
    .queue_space               (queue_space),
    .local_mark                (local_mark),
    .current_step              (current_step),
    .step_active               (step_active),
    .edge_sent                 (edge_sent),
    .local_inactive_link_error (local_inactive_link_error),
    .egress_limit_error        (egress_limit_error),
    .drained                   (local_in_drained)
  );

  etu_local_out u_local_out (
    .clk                  (clk_group3),
    .reset                (unit_reset),
    .shift_enable         (shift_enable),
    .local_out_valid      (local_out_valid),
    .local_out_ready      (local_out_ready),
    .local_out_kind       (local_out_kind),
    .local_out_data       (local_out_data),
    .local_out_lane_valid (local_out_lane_valid),
    .local_out_lane_link  (local_out_lane_link),
    .local_out_lane_tag   (local_out_lane_tag),
    .edge_request         (edge_request),
    .edge_record          (edge_record),
    .edge_step            (edge_step),
    .step_active          (step_active),
    .release_valid        (release_valid),
    .release_step         (release_step),
    .edge_sent            (edge_sent),
    .read_request         (read_request),
    .read_data            (read_data),
    .head_valid           (head_valid),
    .head_tag             (head_tag),
    .step_closed          (step_closed),
    .discard              (discard),
    .step_done            (step_done),
    .inactive_frame_error (inactive_frame_error),
    .drained              (local_out_drained)
  );

endmodule
