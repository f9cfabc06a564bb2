`timescale 1ns/1ps

package etu_tb_pkg;

  localparam int CLOCKS = 12;
  localparam int LINKS = 8;
  localparam int LANES = 4;
  localparam int LOCAL = 8;
  localparam int FRAME_LIMIT = 60;
  localparam int CREDITS = 128;

  typedef struct packed {
    bit        enable;
    bit [38:0] high;
    bit [38:0] low;
    bit [39:0] phase;
  } clock_setting_t;

  // register map
  localparam bit [11:0] ID             = 12'h000;
  localparam bit [11:0] CONTROL        = 12'h004;
  localparam bit [11:0] STATUS         = 12'h008;
  localparam bit [11:0] ERROR          = 12'h00C;
  localparam bit [11:0] LINK_ERROR     = 12'h010;
  localparam bit [11:0] STEP           = 12'h014;
  localparam bit [11:0] WRITE_POINTER  = 12'h018;
  localparam bit [11:0] CAPTURE        = 12'h01C;
  localparam bit [11:0] ENABLE_SHADOW  = 12'h020;
  localparam bit [11:0] ENABLE_TARGET  = 12'h024;
  localparam bit [11:0] ENABLE_CONTROL = 12'h028;
  localparam bit [11:0] ENABLE_ACTIVE  = 12'h02C;
  localparam bit [11:0] COMMIT_TARGET  = 12'h030;
  localparam bit [11:0] COMMIT_CONTROL = 12'h034;
  localparam bit [11:0] TIME_LO        = 12'h038;
  localparam bit [11:0] TIME_HI        = 12'h03C;
  localparam bit [11:0] BIST_CONTROL   = 12'h040;
  localparam bit [11:0] BIST_STATUS    = 12'h044;
  localparam bit [11:0] CLOCK_BASE     = 12'h100;

  // offsets within a clock's block of 32 bytes
  localparam int HIGH_LO = 0;
  localparam int HIGH_HI = 1;
  localparam int LOW_LO = 2;
  localparam int LOW_HI = 3;
  localparam int PHASE_LO = 4;
  localparam int PHASE_HI = 5;
  localparam int CLOCK_ENABLE = 6;

  localparam bit [1:0] OKAY = 2'd0;
  localparam bit [1:0] SLVERR = 2'd2;
  localparam bit [1:0] DECERR = 2'd3;

  // STATUS and ERROR bits
  localparam int RUNNING = 0;
  localparam int COMMIT_ARMED = 1;
  localparam int COMMIT_WAITING = 2;
  localparam int ENABLE_ARMED = 3;
  localparam int ENABLE_WAITING = 4;
  localparam int DRAINED = 5;
  localparam int BIST_BUSY = 6;

  localparam int TIME_ZERO = 0;
  localparam int COMMIT_PASSED = 1;
  localparam int SHADOW_REFUSED = 2;
  localparam int ENABLE_PASSED = 3;
  localparam int LOCAL_INACTIVE_LINK = 4;
  localparam int EGRESS_LIMIT = 5;
  localparam int BIST_REFUSED = 6;
  localparam int CONTROL_REFUSED = 7;

  function automatic bit [11:0] clock_address(int clock, int offset);
    return CLOCK_BASE + 12'(32 * clock + 4 * offset);
  endfunction

  function automatic bit [31:0] clock_word(clock_setting_t setting, int offset);
    case (offset)
      HIGH_LO: return setting.high[31:0];
      HIGH_HI: return {25'd0, setting.high[38:32]};
      LOW_LO: return setting.low[31:0];
      LOW_HI: return {25'd0, setting.low[38:32]};
      PHASE_LO: return setting.phase[31:0];
      PHASE_HI: return {24'd0, setting.phase[39:32]};
      default: return {31'd0, setting.enable};
    endcase
  endfunction

  function automatic bit earlier(bit [39:0] a, bit [39:0] b);
    bit [39:0] difference;
    difference = a - b;
    return difference[39];
  endfunction

  class merge_model;
    bit        enabled[CLOCKS];
    bit        level[CLOCKS];
    bit [39:0] next_time[CLOCKS];
    bit [38:0] high[CLOCKS];
    bit [38:0] low[CLOCKS];

    function new();
      clear();
    endfunction

    function void clear();
      for (int i = 0; i < CLOCKS; i++) begin
        enabled[i] = 0;
        level[i] = 0;
        next_time[i] = 0;
        high[i] = 0;
        low[i] = 0;
      end
    endfunction

    // new clocks start low at their phase, kept clocks keep level and next edge
    function void switch_clock(int i, clock_setting_t setting);
      if (setting.enable && !enabled[i]) begin
        next_time[i] = setting.phase;
        level[i] = 0;
      end
      enabled[i] = setting.enable;
      high[i] = setting.high;
      low[i] = setting.low;
    endfunction

    function bit next_record(output bit [63:0] record);
      bit found;
      bit [39:0] time_now;
      found = 0;
      time_now = 0;
      record = 0;
      for (int i = 0; i < CLOCKS; i++) begin
        if (enabled[i] && (!found || earlier(next_time[i], time_now))) begin
          time_now = next_time[i];
          found = 1;
        end
      end
      if (!found) return 0;
      record[39:0] = time_now;
      for (int i = 0; i < CLOCKS; i++) begin
        if (enabled[i] && next_time[i] == time_now) begin
          record[40 + i] = 1;
          next_time[i] = next_time[i] + (level[i] ? {1'b0, low[i]} : {1'b0, high[i]});
          level[i] = !level[i];
        end
      end
      return 1;
    endfunction
  endclass

endpackage

module etu_tb;
  import etu_tb_pkg::*;

  logic clk_core;
  logic clk_cfg;
  logic scan_clk0;
  logic scan_clk1;
  logic scan_clk2;
  logic scan_clk3;
  logic rst_core_n;
  logic rst_cfg_n;
  wire  link_in_reset;

  logic        link_in_valid[LINKS];
  logic        link_in_token[LINKS];
  logic [63:0] link_in_flit[LINKS];
  wire         link_in_credit[LINKS];
  wire         link_out_valid[LINKS];
  wire         link_out_token[LINKS];
  wire  [63:0] link_out_flit[LINKS];
  logic        link_out_credit[LINKS];

  logic         local_in_valid;
  wire          local_in_ready;
  logic [255:0] local_in_data;
  logic [3:0]   local_in_lane_valid;
  logic [3:0]   local_in_lane_link;
  logic         local_in_last;

  wire          local_out_valid;
  logic         local_out_ready;
  wire          local_out_kind;
  wire  [255:0] local_out_data;
  wire  [3:0]   local_out_lane_valid;
  wire  [3:0]   local_out_lane_link;
  wire  [7:0]   local_out_lane_tag;

  logic        cfg_awvalid;
  wire         cfg_awready;
  logic [11:0] cfg_awaddr;
  logic        cfg_wvalid;
  wire         cfg_wready;
  logic [31:0] cfg_wdata;
  logic [3:0]  cfg_wstrb;
  wire         cfg_bvalid;
  logic        cfg_bready;
  wire  [1:0]  cfg_bresp;
  logic        cfg_arvalid;
  wire         cfg_arready;
  logic [11:0] cfg_araddr;
  wire         cfg_rvalid;
  logic        cfg_rready;
  wire  [31:0] cfg_rdata;
  wire  [1:0]  cfg_rresp;

  logic        scan_en;
  logic        test_mode;
  logic [15:0] scan_in;
  wire  [15:0] scan_out;
  logic        test_bist_start;
  wire         test_bist_done;
  wire         test_bist_fail;

  etu dut (
    .clk_core(clk_core),
    .clk_cfg(clk_cfg),
    .scan_clk0(scan_clk0),
    .scan_clk1(scan_clk1),
    .scan_clk2(scan_clk2),
    .scan_clk3(scan_clk3),
    .rst_core_n(rst_core_n),
    .rst_cfg_n(rst_cfg_n),
    .link_in_reset(link_in_reset),
    .link0_in_valid(link_in_valid[0]),
    .link0_in_token(link_in_token[0]),
    .link0_in_flit(link_in_flit[0]),
    .link0_in_credit(link_in_credit[0]),
    .link0_out_valid(link_out_valid[0]),
    .link0_out_token(link_out_token[0]),
    .link0_out_flit(link_out_flit[0]),
    .link0_out_credit(link_out_credit[0]),
    .link1_in_valid(link_in_valid[1]),
    .link1_in_token(link_in_token[1]),
    .link1_in_flit(link_in_flit[1]),
    .link1_in_credit(link_in_credit[1]),
    .link1_out_valid(link_out_valid[1]),
    .link1_out_token(link_out_token[1]),
    .link1_out_flit(link_out_flit[1]),
    .link1_out_credit(link_out_credit[1]),
    .link2_in_valid(link_in_valid[2]),
    .link2_in_token(link_in_token[2]),
    .link2_in_flit(link_in_flit[2]),
    .link2_in_credit(link_in_credit[2]),
    .link2_out_valid(link_out_valid[2]),
    .link2_out_token(link_out_token[2]),
    .link2_out_flit(link_out_flit[2]),
    .link2_out_credit(link_out_credit[2]),
    .link3_in_valid(link_in_valid[3]),
    .link3_in_token(link_in_token[3]),
    .link3_in_flit(link_in_flit[3]),
    .link3_in_credit(link_in_credit[3]),
    .link3_out_valid(link_out_valid[3]),
    .link3_out_token(link_out_token[3]),
    .link3_out_flit(link_out_flit[3]),
    .link3_out_credit(link_out_credit[3]),
    .link4_in_valid(link_in_valid[4]),
    .link4_in_token(link_in_token[4]),
    .link4_in_flit(link_in_flit[4]),
    .link4_in_credit(link_in_credit[4]),
    .link4_out_valid(link_out_valid[4]),
    .link4_out_token(link_out_token[4]),
    .link4_out_flit(link_out_flit[4]),
    .link4_out_credit(link_out_credit[4]),
    .link5_in_valid(link_in_valid[5]),
    .link5_in_token(link_in_token[5]),
    .link5_in_flit(link_in_flit[5]),
    .link5_in_credit(link_in_credit[5]),
    .link5_out_valid(link_out_valid[5]),
    .link5_out_token(link_out_token[5]),
    .link5_out_flit(link_out_flit[5]),
    .link5_out_credit(link_out_credit[5]),
    .link6_in_valid(link_in_valid[6]),
    .link6_in_token(link_in_token[6]),
    .link6_in_flit(link_in_flit[6]),
    .link6_in_credit(link_in_credit[6]),
    .link6_out_valid(link_out_valid[6]),
    .link6_out_token(link_out_token[6]),
    .link6_out_flit(link_out_flit[6]),
    .link6_out_credit(link_out_credit[6]),
    .link7_in_valid(link_in_valid[7]),
    .link7_in_token(link_in_token[7]),
    .link7_in_flit(link_in_flit[7]),
    .link7_in_credit(link_in_credit[7]),
    .link7_out_valid(link_out_valid[7]),
    .link7_out_token(link_out_token[7]),
    .link7_out_flit(link_out_flit[7]),
    .link7_out_credit(link_out_credit[7]),
    .local_in_valid(local_in_valid),
    .local_in_ready(local_in_ready),
    .local_in_data(local_in_data),
    .local_in_lane_valid(local_in_lane_valid),
    .local_in_lane_link(local_in_lane_link),
    .local_in_last(local_in_last),
    .local_out_valid(local_out_valid),
    .local_out_ready(local_out_ready),
    .local_out_kind(local_out_kind),
    .local_out_data(local_out_data),
    .local_out_lane_valid(local_out_lane_valid),
    .local_out_lane_link(local_out_lane_link),
    .local_out_lane_tag(local_out_lane_tag),
    .cfg_awvalid(cfg_awvalid),
    .cfg_awready(cfg_awready),
    .cfg_awaddr(cfg_awaddr),
    .cfg_wvalid(cfg_wvalid),
    .cfg_wready(cfg_wready),
    .cfg_wdata(cfg_wdata),
    .cfg_wstrb(cfg_wstrb),
    .cfg_bvalid(cfg_bvalid),
    .cfg_bready(cfg_bready),
    .cfg_bresp(cfg_bresp),
    .cfg_arvalid(cfg_arvalid),
    .cfg_arready(cfg_arready),
    .cfg_araddr(cfg_araddr),
    .cfg_rvalid(cfg_rvalid),
    .cfg_rready(cfg_rready),
    .cfg_rdata(cfg_rdata),
    .cfg_rresp(cfg_rresp),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .test_bist_start(test_bist_start),
    .test_bist_done(test_bist_done),
    .test_bist_fail(test_bist_fail)
  );

  // loop bounds carry zero so that Verilator keeps the loops instead of unrolling them into the caller
  int     zero;

  // run options
  real    period_ns;
  string  test_name;
  int     seed;
  longint cycle;
  // declared with values, since the clocks may make an edge at time zero before any initial block has run
  bit     failed = 0;
  bit     bench_ready = 0;

  // clocks
  initial begin
    period_ns = 1.0;
    void'($value$plusargs("period_ns=%f", period_ns));
    clk_core = 0;
    clk_cfg = 0;
    scan_clk0 = 0;
    scan_clk1 = 0;
    scan_clk2 = 0;
    scan_clk3 = 0;
    forever begin
      #(period_ns / 2.0);
      clk_core = 1;
      clk_cfg = !clk_cfg;
      #(period_ns / 2.0);
      clk_core = 0;
    end
  end

  function automatic void fail(string message);
    if (!failed) begin
      failed = 1;
      $display("error: cycle %0d: %s", cycle, message);
      $display("BENCH FAIL %s", message);
      $finish;
    end
  endfunction

  // random numbers
  int unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic int below(int limit);
    if (limit <= 1) return 0;
    return int'(random32() % limit);
  endfunction

  function automatic bit chance(int percent);
    return below(100) < percent;
  endfunction

  function automatic int unsigned mix(int unsigned a, int unsigned b);
    int unsigned value;
    value = a * 32'h9E3779B1 + b * 32'h85EBCA6B + seed;
    value ^= value >> 15;
    value *= 32'h2C1B3C6D;
    value ^= value >> 12;
    return value;
  endfunction

  // reset state of the bench
  int  core_low;
  int  core_high;
  int  cfg_low;
  bit  reset_seen;
  bit  observing;
  bit  bist_hold;
  int  bist_reset_cycles;
  int  bist_done_early;
  bit  capture_hold;
  bit  garbage_in_reset;

  // link pins around link_in_reset
  bit  link_reset_last;
  int  link_quiet_cycles;
  int  resets_in_traffic;

  // active sets
  bit       run_started;
  bit [8:0] run_enables;
  int       change_step[$];
  bit [8:0] change_set[$];
  bit       change_armed;
  int       change_target;
  bit [8:0] change_enables;

  // records
  merge_model     live;
  bit [63:0]      expected_records[$];
  clock_setting_t shadow[CLOCKS];
  bit [31:0]      shadow_word[CLOCKS][7];
  bit [8:0]       shadow_enables;
  bit             commit_armed;
  bit             commit_go;
  int             commit_target;
  clock_setting_t commit_table[CLOCKS];
  bit [63:0]      vector[0:4095];
  bit [63:0]      vector_records[$];
  bit             vector_check;

  // edge beats and releases
  int     edge_next;
  longint edge_cycle;
  int     release_seen;
  longint release_cycle;

  // partners
  bit        partner_started[LINKS];
  int        partner_start_on_token[LINKS];
  int        partner_ahead_step[LINKS];
  int        partner_credit[LINKS];
  int        partner_owed[LINKS];
  int        partner_return_every[LINKS];
  int        partner_return_percent[LINKS];
  int        partner_delay_max[LINKS];
  int        partner_lag[LINKS];
  int        partner_rx_step[LINKS];
  int        partner_tx_step[LINKS];
  int        partner_sent_step[LINKS];
  int        partner_resp_step[LINKS];
  longint    partner_resp_at[LINKS];
  longint    partner_token_cycle[LINKS];
  bit        partner_ignore_credit[LINKS];
  int        partner_lost[LINKS];
  longint    partner_flits[LINKS];
  longint    partner_returned[LINKS];
  bit        out_token_q[LINKS][$];
  bit [63:0] out_data_q[LINKS][$];
  int        out_kind_q[LINKS][$];
  int        out_step_q[LINKS][$];

  localparam int FRAME_KEPT = 0;
  localparam int FRAME_DROPPED = 1;
  localparam int TOKEN_GOOD = 2;
  localparam int TOKEN_BAD = 3;

  // egress scoreboard
  int        egress_last_token[LINKS];
  int        etu_credit[LINKS];
  bit [63:0] egress_expect_data[LINKS][$];
  int        egress_expect_step[LINKS][$];

  // local output scoreboard
  int        group_step[LINKS][$];
  int        group_count[LINKS][$];
  bit        group_closed[LINKS][$];
  bit [63:0] deliver_data[LINKS][$];
  longint    delivered_cycle[LINKS];
  int        delivered_step[LINKS];
  longint    first_frame_cycle[LINKS];
  int        first_frame_step[LINKS];
  int        lane_step[LANES];
  int        lane_side[LANES];
  int        out_ready_percent;
  bit        out_held;
  bit [272:0] out_held_beat;

  // local cores
  bit         core_on;
  int         core_step;
  int         core_mark_step;
  longint     core_mark_cycle;
  bit         core_mark_hold;
  int         core_gap_max;
  int         core_gap;
  bit         core_interleave;
  bit         core_pending;
  longint     core_start;
  bit [3:0]   beat_lanes_q[$];
  bit [3:0]   beat_links_q[$];
  bit [255:0] beat_data_q[$];
  bit         beat_last_q[$];
  bit         ready_low_required;
  bit         ready_sampled;
  int         held_back;
  int         core_extra_count[LINKS];
  int         core_extra_step[LINKS];

  // traffic patterns
  localparam int PATTERN_NONE = 0;
  localparam int PATTERN_RANDOM = 1;
  localparam int PATTERN_WORKLOAD = 2;
  localparam int PATTERN_ORDER = 3;
  localparam int PATTERN_JUMP = 4;
  int  traffic_pattern;
  int  frames_min;
  int  frames_max;
  int  frames_none_percent;
  int  inject_bad_token_link;
  int  inject_repeat_link;
  int  inject_over_link;
  int  token_like_percent;
  bit  traffic_quiet;
  int  jump_step;

  // figures
  bit     measure;
  int     measure_from;
  longint in_bits;
  longint in_cycles;
  longint in_first;
  bit     in_open;
  longint out_first[int];
  longint out_last[int];
  longint out_frames[int];
  longint turnaround_sum;
  int     turnaround_count;
  bit     latency_mode;
  int     latency_count;
  int     latency_max;
  int     latency_step;

  // axi
  longint    axi_address_cycle;
  longint    axi_write_cycle;
  bit        axi_bready_hold;
  bit        axi_request;
  bit        axi_request_write;
  bit [11:0] axi_request_address;
  bit [31:0] axi_request_data;
  bit [3:0]  axi_request_strobe;
  int        axi_request_expect;
  bit        axi_request_compare;
  bit [31:0] axi_request_value;
  bit [31:0] axi_request_mask;
  bit [1:0]  axi_response;
  bit [31:0] axi_read_data;
  bit        axi_lost;
  int        axi_served;

  function automatic bit [8:0] active_set(int step);
    bit [8:0] set;
    if (step < 0 || !run_started) return 0;
    set = run_enables;
    foreach (change_step[i])
      if (change_step[i] <= step) set = change_set[i];
    return set;
  endfunction

  function automatic bit active(int member, int step);
    bit [8:0] set;
    set = active_set(step);
    return set[member];
  endfunction

  function automatic bit carries(int link, int step);
    return active(link, step - 1) || active(link, step);
  endfunction

  function automatic bit [63:0] record_for(int step);
    bit [63:0] record;
    while (expected_records.size() <= step) begin
      int index;
      index = expected_records.size();
      if (commit_armed && index == commit_target) begin
        if (!commit_go) fail($sformatf("record %0d was released before the commit was released with go", index));
        for (int i = 0; i < CLOCKS + zero; i++) live.switch_clock(i, commit_table[i]);
        commit_armed = 0;
      end
      if (!live.next_record(record)) begin
        fail($sformatf("step %0d was released although no clock is enabled", index));
        return 0;
      end
      expected_records.push_back(record);
    end
    return expected_records[step];
  endfunction

  // bench state that follows the dut's core
  function automatic void clear_partner(int k);
    partner_started[k] = 0;
    partner_start_on_token[k] = -1;
    partner_ahead_step[k] = -1;
    partner_credit[k] = CREDITS;
    partner_owed[k] = 0;
    partner_rx_step[k] = -1;
    partner_tx_step[k] = -1;
    partner_sent_step[k] = -1;
    partner_resp_step[k] = -1;
    partner_resp_at[k] = -1;
    partner_token_cycle[k] = 0;
    partner_ignore_credit[k] = 0;
    partner_lost[k] = 0;
    partner_flits[k] = 0;
    partner_returned[k] = 0;
    out_token_q[k].delete();
    out_data_q[k].delete();
    out_kind_q[k].delete();
    out_step_q[k].delete();
    egress_last_token[k] = -1;
    etu_credit[k] = CREDITS;
    egress_expect_data[k].delete();
    egress_expect_step[k].delete();
    group_step[k].delete();
    group_count[k].delete();
    group_closed[k].delete();
    deliver_data[k].delete();
    delivered_cycle[k] = 0;
    delivered_step[k] = -1;
    first_frame_cycle[k] = 0;
    first_frame_step[k] = -1;
  endfunction

  function automatic void clear_core_state();
    run_started = 0;
    run_enables = 0;
    change_step.delete();
    change_set.delete();
    change_armed = 0;
    live.clear();
    expected_records.delete();
    commit_armed = 0;
    commit_go = 0;
    commit_target = 0;
    shadow_enables = 0;
    for (int i = 0; i < CLOCKS + zero; i++) begin
      shadow[i] = '0;
      for (int j = 0; j < 7 + zero; j++) shadow_word[i][j] = 0;
    end
    vector_check = 0;
    edge_next = 0;
    edge_cycle = 0;
    release_seen = -1;
    release_cycle = 0;
    for (int k = 0; k < LINKS + zero; k++) clear_partner(k);
    for (int j = 0; j < LANES + zero; j++) begin
      lane_step[j] = 0;
      lane_side[j] = 0;
    end
    out_held = 0;
    core_step = -1;
    core_mark_step = -1;
    core_mark_cycle = 0;
    core_pending = 0;
    core_gap = 0;
    core_start = 0;
    beat_lanes_q.delete();
    beat_links_q.delete();
    beat_data_q.delete();
    beat_last_q.delete();
    ready_low_required = 1;
    in_open = 0;
  endfunction

  // partners
  function automatic void queue_flit(int k, bit token, bit [63:0] data, int kind, int step);
    out_token_q[k].push_back(token);
    out_data_q[k].push_back(data);
    out_kind_q[k].push_back(kind);
    out_step_q[k].push_back(step);
  endfunction

  function automatic void partner_start(int k, int step);
    partner_started[k] = 1;
    partner_start_on_token[k] = -1;
    partner_tx_step[k] = step;
    partner_resp_step[k] = step - 1;
    partner_resp_at[k] = -1;
    queue_flit(k, 1, {32'd0, 32'(step)}, TOKEN_GOOD, step);
  endfunction

  // a partner whose chip released step T without a token of this chip, as it may when the link is
  // enabled at T: it sends token T and its frames of step T at once, and later answers this chip's
  // token T with token T+1 alone
  function automatic void partner_start_ahead(int k, int step, int count);
    partner_start(k, step);
    partner_ahead_step[k] = step;
    group_step[k].push_back(step);
    group_count[k].push_back(0);
    group_closed[k].push_back(0);
    for (int i = 0; i < count; i++) queue_flit(k, 0, frame_data(k, step, i, 0), FRAME_KEPT, step);
  endfunction

  function automatic int pattern_count(int k, int step, int salt);
    int unsigned hash;
    int even;
    int odd;
    case (traffic_pattern)
      PATTERN_NONE: return 0;
      PATTERN_WORKLOAD: begin
        hash = mix(step, salt);
        if (step % 4 == 0) begin
          even = FRAME_LIMIT;
          odd = 0;
        end else if (step % 4 == 1) begin
          even = 0;
          odd = FRAME_LIMIT;
        end else begin
          even = int'(hash % (FRAME_LIMIT + 1));
          odd = int'((hash >> 8) % (FRAME_LIMIT + 1));
          if (even + odd == 0) even = 1;
        end
        return (k % 2 == 0) ? even : odd;
      end
      PATTERN_JUMP: begin
        if (k % 2 == 0) return step == jump_step ? FRAME_LIMIT : 0;
        return (step == jump_step - 1 || step == jump_step + 2) ? 2 : 0;
      end
      PATTERN_ORDER: begin
        if (k < 2) return FRAME_LIMIT;
        if (k == 2) return (salt == 1 && step % 2 == 0) ? FRAME_LIMIT : below(4);
        return below(frames_max + 1);
      end
      default: begin
        if (chance(frames_none_percent)) return 0;
        return frames_min + below(frames_max - frames_min + 1);
      end
    endcase
  endfunction

  function automatic bit [63:0] frame_data(int k, int step, int index, bit from_core);
    if (chance(token_like_percent)) return {32'd0, 32'(step + below(2))};
    return {from_core ? 4'hC : 4'hA, 4'(k), 8'(step), 16'(index), random32()};
  endfunction

  function automatic void partner_respond(int k, int step);
    int count;
    partner_resp_step[k] = step;
    if (active(k, step) && step != partner_ahead_step[k]) begin
      group_step[k].push_back(step);
      group_count[k].push_back(0);
      group_closed[k].push_back(0);
      count = traffic_quiet ? 0 : pattern_count(k, step, 2);
      if (inject_over_link == k) begin
        count = FRAME_LIMIT + 4;
        inject_over_link = -1;
      end
      if (inject_bad_token_link == k) begin
        queue_flit(k, 1, {32'd0, 32'(step + 7)}, TOKEN_BAD, step);
        inject_bad_token_link = -1;
      end
      if (inject_repeat_link == k) begin
        queue_flit(k, 1, {32'd0, 32'(step)}, TOKEN_BAD, step);
        inject_repeat_link = -1;
      end
      for (int i = 0; i < count; i++)
        queue_flit(k, 0, frame_data(k, step, i, 0), i < FRAME_LIMIT ? FRAME_KEPT : FRAME_DROPPED, step);
    end
    if (carries(k, step + 1)) begin
      queue_flit(k, 1, {32'd0, 32'(step + 1)}, TOKEN_GOOD, step + 1);
      partner_tx_step[k] = step + 1;
    end
  endfunction

  function automatic int group_of(int k, int step);
    for (int i = group_step[k].size() - 1; i >= 0; i--)
      if (group_step[k][i] == step) return i;
    return -1;
  endfunction

  function automatic void partner_sent(int k, bit token, bit [63:0] data, int kind, int step);
    int group;
    partner_flits[k]++;
    if (kind == TOKEN_GOOD) begin
      partner_sent_step[k] = step;
      partner_token_cycle[k] = cycle;
      group = group_of(k, step - 1);
      if (group >= 0) group_closed[k][group] = 1;
    end else if (kind == FRAME_KEPT) begin
      group = group_of(k, step);
      if (group < 0) begin
        fail($sformatf("bench: partner %0d sends a frame of step %0d outside its group", k, step));
        return;
      end
      group_count[k][group] = group_count[k][group] + 1;
      deliver_data[k].push_back(data);
      if (group_count[k][group] == 1) begin
        first_frame_cycle[k] = cycle;
        first_frame_step[k] = step;
      end
    end
  endfunction

  function automatic void drive_partners();
    for (int k = 0; k < LINKS + zero; k++) begin
      bit in_reset;
      in_reset = !rst_core_n || link_in_reset || !reset_seen || bist_hold;
      link_out_credit[k] = 0;
      if (capture_hold) continue;
      if (in_reset) begin
        clear_partner(k);
        if (garbage_in_reset && !rst_core_n) begin
          link_in_valid[k] = random32() % 2;
          link_in_token[k] = random32() % 2;
          link_in_flit[k] = {random32(), random32()};
        end else begin
          link_in_valid[k] = 0;
          link_in_token[k] = 0;
          link_in_flit[k] = 0;
        end
        continue;
      end

      if (partner_start_on_token[k] >= 0 && partner_rx_step[k] >= partner_start_on_token[k])
        partner_start(k, partner_start_on_token[k]);

      // answer the etu's tokens
      if (partner_started[k] && partner_resp_step[k] + partner_lag[k] < partner_rx_step[k] && partner_resp_step[k] < partner_tx_step[k]) begin
        if (partner_resp_at[k] < 0) partner_resp_at[k] = cycle + below(partner_delay_max[k] + 1);
        if (cycle >= partner_resp_at[k]) begin
          partner_resp_at[k] = -1;
          partner_respond(k, partner_resp_step[k] + 1);
        end
      end

      // one flit a cycle, with a credit
      if (out_token_q[k].size() > 0 && (partner_credit[k] > 0 || partner_ignore_credit[k])) begin
        bit token;
        bit [63:0] data;
        int kind;
        int step;
        token = out_token_q[k].pop_front();
        data = out_data_q[k].pop_front();
        kind = out_kind_q[k].pop_front();
        step = out_step_q[k].pop_front();
        link_in_valid[k] = 1;
        link_in_token[k] = token;
        link_in_flit[k] = data;
        partner_credit[k]--;
        partner_sent(k, token, data, kind, step);
      end else begin
        link_in_valid[k] = 0;
        link_in_token[k] = random32() % 2;
        link_in_flit[k] = {random32(), random32()};
      end

      // egress credits back to the etu
      if (partner_owed[k] > 0 && (partner_return_every[k] <= 1 || cycle % partner_return_every[k] == 0)
          && chance(partner_return_percent[k])) begin
        link_out_credit[k] = 1;
        partner_owed[k]--;
        etu_credit[k]++;
      end
    end
  endfunction

  // egress scoreboard
  function automatic void release_check(int step, string what);
    if (!run_started) fail($sformatf("%s of step %0d before the run was set", what, step));
    if (step == 0) return;
    for (int j = 0; j < LINKS + zero; j++)
      if (carries(j, step - 1) && partner_sent_step[j] < step - 1)
        fail($sformatf("%s of step %0d before token %0d arrived on link %0d", what, step, step - 1, j));
    if (active(LOCAL, step - 1) && core_mark_step < step - 1)
      fail($sformatf("%s of step %0d before the local mark of step %0d", what, step, step - 1));
  endfunction

  function automatic void egress_token(int k, bit [63:0] flit);
    int step;
    step = int'(flit[31:0]);
    if (flit[63:32] != 0) fail($sformatf("token on link %0d has upper bits %h", k, flit[63:32]));
    if (!carries(k, step)) fail($sformatf("token %0d on link %0d, which does not carry it", step, k));
    if (step <= egress_last_token[k]) fail($sformatf("token %0d on link %0d after token %0d", step, k, egress_last_token[k]));
    if (step > 0 && carries(k, step - 1) && egress_last_token[k] != step - 1)
      fail($sformatf("token %0d on link %0d skips token %0d", step, k, step - 1));
    if (egress_expect_step[k].size() > 0 && egress_expect_step[k][0] < step)
      fail($sformatf("token %0d on link %0d overtakes %0d frames of step %0d", step, k, egress_expect_step[k].size(), egress_expect_step[k][0]));
    if (step > release_seen) begin
      release_check(step, "token");
      release_seen = step;
      release_cycle = cycle;
    end
    egress_last_token[k] = step;
    if (step > partner_rx_step[k]) partner_rx_step[k] = step;
  endfunction

  function automatic void egress_frame(int k, bit [63:0] flit);
    if (egress_last_token[k] < 0) fail($sformatf("frame %h on link %0d before its first token", flit, k));
    else if (egress_expect_data[k].size() == 0) fail($sformatf("frame %h on link %0d that no core sent", flit, k));
    else if (egress_expect_step[k][0] != egress_last_token[k])
      fail($sformatf("frame of step %0d on link %0d after token %0d", egress_expect_step[k][0], k, egress_last_token[k]));
    else if (egress_expect_data[k][0] != flit)
      fail($sformatf("frame %h on link %0d, the core sent %h", flit, k, egress_expect_data[k][0]));
    else begin
      void'(egress_expect_data[k].pop_front());
      void'(egress_expect_step[k].pop_front());
    end
  endfunction

  function automatic void watch_links();
    int tokens_now;
    int links_now;
    tokens_now = -1;
    links_now = 0;
    for (int k = 0; k < LINKS + zero; k++) begin
      if (link_in_credit[k]) begin
        partner_credit[k]++;
        partner_returned[k]++;
        if (partner_credit[k] > CREDITS) fail($sformatf("link %0d returns a credit that it does not owe", k));
      end
      if (!link_out_valid[k]) begin
        if (link_out_token[k] || link_out_flit[k] != 0) fail($sformatf("link %0d egress fields are not zero while valid is low", k));
        continue;
      end
      if (etu_credit[k] < (link_out_token[k] ? 1 : 3))
        fail($sformatf("link %0d sends a %s with %0d credits", k, link_out_token[k] ? "token" : "frame", etu_credit[k]));
      etu_credit[k]--;
      partner_owed[k]++;
      if (link_out_token[k]) begin
        egress_token(k, link_out_flit[k]);
        if (tokens_now < 0 || int'(link_out_flit[k][31:0]) == tokens_now) begin
          tokens_now = int'(link_out_flit[k][31:0]);
          links_now++;
        end
      end else egress_frame(k, link_out_flit[k]);
    end
    if (latency_mode && tokens_now > latency_step) latency_check(tokens_now, links_now);
  endfunction

  // token latency, uncontended
  function automatic void latency_check(int step, int links_now);
    longint last_in;
    int carrying;
    latency_step = step;
    if (step < 4) return;
    last_in = 0;
    carrying = 0;
    for (int j = 0; j < LINKS + zero; j++) begin
      if (carries(j, step)) carrying++;
      if (carries(j, step - 1)) begin
        if (partner_sent_step[j] != step - 1) return;
        if (partner_token_cycle[j] > last_in) last_in = partner_token_cycle[j];
      end
    end
    if (links_now != carrying) fail($sformatf("token %0d leaves on %0d of %0d links in its first cycle", step, links_now, carrying));
    if (cycle - last_in != 8) fail($sformatf("token latency of step %0d is %0d cycles", step, cycle - last_in));
    latency_count++;
    if (int'(cycle - last_in) > latency_max) latency_max = int'(cycle - last_in);
  endfunction

  // local output scoreboard
  function automatic void lane_advance(int j);
    if (lane_side[j] == 0) lane_side[j] = 1;
    else begin
      lane_side[j] = 0;
      lane_step[j]++;
    end
  endfunction

  function automatic int lane_frame(int j, int side, int tag, bit [63:0] data);
    for (int guard = 0; guard < 64 + zero; guard++) begin
      int k;
      k = 2 * j + lane_side[j];
      if (!active(k, lane_step[j])) begin
        lane_advance(j);
        continue;
      end
      if (group_step[k].size() == 0 || group_step[k][0] != lane_step[j]) begin
        fail($sformatf("lane %0d delivers %h of link %0d while link %0d has not closed step %0d",
                       j, data, 2 * j + side, k, lane_step[j]));
        return -1;
      end
      if (group_count[k][0] > 0) begin
        if (side != lane_side[j] || tag != lane_step[j] % 4 || data != deliver_data[k][0])
          fail($sformatf("lane %0d delivers %h of link %0d tag %0d, expected %h of link %0d step %0d",
                         j, data, 2 * j + side, tag, deliver_data[k][0], k, lane_step[j]));
        void'(deliver_data[k].pop_front());
        group_count[k][0] = group_count[k][0] - 1;
        return lane_step[j];
      end
      if (!group_closed[k][0]) begin
        fail($sformatf("lane %0d delivers %h of link %0d beyond the frames of link %0d step %0d",
                       j, data, 2 * j + side, k, lane_step[j]));
        return -1;
      end
      void'(group_step[k].pop_front());
      void'(group_count[k].pop_front());
      void'(group_closed[k].pop_front());
      lane_advance(j);
    end
    fail("bench: lane search does not end");
    return -1;
  endfunction

  // every lane must have delivered every frame below step
  function automatic void lanes_complete(int step);
    for (int j = 0; j < LANES + zero; j++) begin
      for (int guard = 0; guard < 4096 + zero && lane_step[j] < step; guard++) begin
        int k;
        k = 2 * j + lane_side[j];
        if (!active(k, lane_step[j])) begin
          lane_advance(j);
          continue;
        end
        if (group_step[k].size() == 0 || group_step[k][0] != lane_step[j] || group_count[k][0] > 0 || !group_closed[k][0]) begin
          fail($sformatf("edge beat %0d before lane %0d delivered the frames of link %0d step %0d (groups %0d, first step %0d, frames %0d, closed %0d)", step, j, k, lane_step[j], group_step[k].size(), group_step[k].size() ? group_step[k][0] : -1, group_count[k].size() ? group_count[k][0] : -1, group_closed[k].size() ? group_closed[k][0] : -1));
          return;
        end
        void'(group_step[k].pop_front());
        void'(group_count[k].pop_front());
        void'(group_closed[k].pop_front());
        lane_advance(j);
      end
    end
  endfunction

  function automatic void edge_beat(bit [255:0] data);
    int step;
    bit [63:0] record;
    step = int'(data[95:64]);
    if (local_out_lane_valid != 0 || local_out_lane_link != 0 || local_out_lane_tag != 0 || data[255:96] != 0)
      fail($sformatf("edge beat %0d has lane fields or upper bits set", step));
    if (step != edge_next) begin
      fail($sformatf("edge beat of step %0d, expected step %0d", step, edge_next));
      return;
    end
    release_check(step, "edge beat");
    for (int j = 0; j < LINKS + zero; j++)
      if (step > 0 && active(j, step - 1) && partner_sent_step[j] < step)
        fail($sformatf("edge beat %0d before token %0d arrived on link %0d", step, step, j));
    lanes_complete(step);
    record = record_for(step);
    if (data[63:0] != record)
      fail($sformatf("edge beat %0d carries time %h mask %h, the model gives time %h mask %h",
                     step, data[39:0], data[63:40], record[39:0], record[63:40]));
    if (vector_check && step < vector_records.size() && data[63:0] != vector_records[step])
      fail($sformatf("edge beat %0d carries %h, the vector gives %h", step, data[63:0], vector_records[step]));
    if (measure && step > measure_from && core_mark_step == step - 1 && active(LOCAL, step - 1)) begin
      turnaround_sum += cycle - core_mark_cycle;
      turnaround_count++;
    end
    edge_next = step + 1;
    edge_cycle = cycle;
    ready_low_required = 0;
    core_edge(step);
  endfunction

  function automatic void frame_beat();
    if (local_out_lane_valid == 0) fail("frame beat with no frame");
    for (int j = 0; j < LANES + zero; j++) begin
      bit [63:0] data;
      data = local_out_data[64 * j +: 64];
      if (local_out_lane_valid[j]) begin
        int step;
        step = lane_frame(j, local_out_lane_link[j], local_out_lane_tag[2 * j +: 2], data);
        delivered_cycle[2 * j + local_out_lane_link[j]] = cycle;
        delivered_step[2 * j + local_out_lane_link[j]] = step;
        if (measure && step > measure_from) begin
          if (!out_first.exists(step)) begin
            out_first[step] = cycle;
            out_frames[step] = 0;
          end
          out_last[step] = cycle;
          out_frames[step]++;
        end
      end else if (local_out_lane_link[j] || local_out_lane_tag[2 * j +: 2] != 0 || data != 0)
        fail($sformatf("idle lane %0d of a frame beat is not zero", j));
    end
  endfunction

  function automatic void watch_local_out();
    bit [272:0] beat;
    local_out_ready = chance(out_ready_percent);
    beat = {local_out_kind, local_out_lane_valid, local_out_lane_link, local_out_lane_tag, local_out_data};
    if (!local_out_valid) begin
      if (beat != 0) fail("local output fields are not zero while valid is low");
      if (out_held) fail("local output drops valid while ready is low");
      out_held = 0;
      return;
    end
    if (out_held && beat != out_held_beat) fail("local output beat changes while ready is low");
    if (!local_out_ready) begin
      out_held = 1;
      out_held_beat = beat;
      return;
    end
    out_held = 0;
    if (local_out_kind) edge_beat(local_out_data);
    else frame_beat();
  endfunction

  // local cores
  function automatic void core_edge(int step);
    bit        lane_link_q[LANES][$];
    bit [63:0] lane_data_q[LANES][$];
    int        count[LINKS];
    int        beats;
    if (!core_on || !active(LOCAL, step)) return;
    core_step = step;
    core_start = cycle + 1;
    for (int k = 0; k < LINKS + zero; k++) begin
      count[k] = (traffic_quiet || !active(k, step)) ? 0 : pattern_count(k, step, 1);
      if (core_extra_step[k] == step) count[k] += core_extra_count[k];
    end
    for (int j = 0; j < LANES + zero; j++) begin
      int sent[2];
      sent[0] = 0;
      sent[1] = 0;
      while (sent[0] < count[2 * j] || sent[1] < count[2 * j + 1]) begin
        int side;
        int k;
        bit [63:0] data;
        if (sent[0] == count[2 * j]) side = 1;
        else if (sent[1] == count[2 * j + 1]) side = 0;
        else side = core_interleave ? below(2) : 0;
        k = 2 * j + side;
        data = frame_data(k, step, sent[side], 1);
        lane_link_q[j].push_back(side[0]);
        lane_data_q[j].push_back(data);
        if (active(k, step) && sent[side] < FRAME_LIMIT) begin
          egress_expect_step[k].push_back(step);
          egress_expect_data[k].push_back(data);
        end
        sent[side]++;
      end
    end
    beats = 1;
    for (int j = 0; j < LANES + zero; j++)
      if (lane_data_q[j].size() > beats) beats = lane_data_q[j].size();
    for (int b = 0; b < beats; b++) begin
      bit [3:0] lanes;
      bit [3:0] links;
      bit [255:0] data;
      lanes = 0;
      links = 0;
      data = 0;
      for (int j = 0; j < LANES + zero; j++) begin
        if (lane_data_q[j].size() > 0) begin
          lanes[j] = 1;
          links[j] = lane_link_q[j].pop_front();
          data[64 * j +: 64] = lane_data_q[j].pop_front();
        end
      end
      beat_lanes_q.push_back(lanes);
      beat_links_q.push_back(links);
      beat_data_q.push_back(data);
      beat_last_q.push_back(b == beats - 1);
    end
  endfunction

  function automatic void drive_cores();
    bit ready;
    ready = local_in_ready;
    ready_sampled = ready;
    if (!core_on || !rst_core_n || bist_hold) begin
      core_pending = 0;
      if (garbage_in_reset && !rst_core_n) begin
        local_in_valid = random32() % 2;
        local_in_data = {8{random32()}};
        local_in_lane_valid = 4'(random32());
        local_in_lane_link = 4'(random32());
        local_in_last = random32() % 2;
      end else local_in_valid = 0;
      return;
    end

    if (!core_pending) begin
      local_in_valid = 0;
      local_in_data = {8{random32()}};
      local_in_lane_valid = 4'(random32());
      local_in_lane_link = 4'(random32());
      local_in_last = random32() % 2;
      if (beat_lanes_q.size() == 0 || cycle < core_start) return;
      if (core_gap > 0) begin
        core_gap--;
        return;
      end
      if (beat_last_q[0] && core_mark_hold) return;
      local_in_valid = 1;
      local_in_lane_valid = beat_lanes_q[0];
      local_in_lane_link = beat_links_q[0];
      local_in_data = beat_data_q[0];
      local_in_last = beat_last_q[0];
      for (int j = 0; j < LANES + zero; j++) begin
        if (!local_in_lane_valid[j]) begin
          local_in_lane_link[j] = random32() % 2;
          local_in_data[64 * j +: 64] = {random32(), random32()};
        end
      end
      core_pending = 1;
    end

    if (!ready && !ready_low_required) held_back++;
    if (ready) begin
      int frames;
      frames = $countones(beat_lanes_q[0]);
      if (measure && core_step > measure_from) begin
        if (!in_open) begin
          in_open = 1;
          in_first = cycle;
        end
        in_bits += 64 * frames;
      end
      if (beat_last_q[0]) begin
        core_mark_step = core_step;
        core_mark_cycle = cycle;
        ready_low_required = 1;
        if (in_open) begin
          in_cycles += cycle - in_first + 1;
          in_open = 0;
        end
      end
      void'(beat_lanes_q.pop_front());
      void'(beat_links_q.pop_front());
      void'(beat_data_q.pop_front());
      void'(beat_last_q.pop_front());
      core_pending = 0;
      core_gap = below(core_gap_max + 1);
    end
  endfunction

  // reset outputs
  function automatic void reset_outputs_check();
    bit core_in_reset;
    core_in_reset = (!rst_core_n && core_low >= 7) || (bist_hold && link_in_reset);
    if (core_in_reset) begin
      for (int k = 0; k < LINKS + zero; k++)
        if (link_in_credit[k] || link_out_valid[k]) fail($sformatf("link %0d credit or valid is high in reset", k));
      if (local_in_ready || local_out_valid) fail("a local bus ready or valid is high in reset");
      if (!link_in_reset) fail("link_in_reset is low while the core is in reset");
    end
    if (!rst_core_n && core_low >= 7 && (test_bist_done || test_bist_fail)) fail("test_bist_done or test_bist_fail is high in reset");
    if (rst_core_n && core_high >= 10 && !bist_hold && reset_seen && link_in_reset) fail("link_in_reset is high outside reset");
    if (!rst_cfg_n && cfg_low >= 12 && (cfg_awready || cfg_wready || cfg_arready || cfg_bvalid || cfg_rvalid))
      fail("configuration handshake outputs are high in reset");
  endfunction

  // outside test mode no link credit or valid may be high while link_in_reset is, not even in its first cycle
  function automatic void link_reset_check();
    bit busy;
    busy = 0;
    for (int k = 0; k < LINKS + zero; k++) begin
      if (link_in_reset && link_in_credit[k]) fail($sformatf("link%0d_in_credit is high while link_in_reset is high", k));
      if (link_in_reset && link_out_valid[k]) fail($sformatf("link%0d_out_valid is high while link_in_reset is high", k));
      busy |= link_in_credit[k] || link_out_valid[k];
    end
    if (link_in_reset && !link_reset_last && link_quiet_cycles < 2) resets_in_traffic++;
    link_quiet_cycles = busy ? 0 : link_quiet_cycles + 1;
    link_reset_last = link_in_reset;
  endfunction

  function automatic void tick();
    if (rst_core_n) begin
      core_high++;
      core_low = 0;
    end else begin
      core_low++;
      core_high = 0;
      if (core_low >= 6) reset_seen = 1;
    end
    cfg_low = rst_cfg_n ? 0 : cfg_low + 1;
    if (reset_seen && !capture_hold && !test_mode) link_reset_check();
    if (reset_seen) reset_outputs_check();
    if (!bist_hold) begin
      bist_reset_cycles = 0;
      bist_done_early = 0;
    end else if (link_in_reset) begin
      bist_reset_cycles++;
      if (test_bist_done) bist_done_early++;
    end
    observing = reset_seen && rst_core_n && !bist_hold && !capture_hold;
    // ready stays low through the cycle in which the edge beat is transferred
    if (observing && core_on && ready_low_required && local_in_ready)
      fail("local_in_ready is high before the edge beat that follows a mark has been transferred");
    if (observing) begin
      watch_local_out();
      watch_links();
    end else begin
      local_out_ready = chance(50);
      out_held = 0;
    end
    drive_partners();
    drive_cores();
  endfunction

  always @(posedge clk_core) cycle <= cycle + 1;

  always @(negedge clk_core) if (bench_ready && !failed) tick();

  // local_in_ready must not follow the inputs of its own cycle
  always @(negedge clk_core) begin
    #(period_ns / 4.0);
    if (bench_ready && observing && core_on && local_in_ready !== ready_sampled) fail("local_in_ready changes with the inputs of its cycle");
  end

  // axi master, reset with rst_cfg_n
  task automatic cfg_tick();
    do @(negedge clk_core); while (clk_cfg !== 1'b1);
  endtask

  task automatic axi_access(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                            output bit [1:0] response, output bit [31:0] read_data, output bit lost);
    bit address_done;
    bit data_done;
    bit done;
    int waited;
    response = 0;
    read_data = 0;
    lost = 0;
    cfg_tick();
    if (!rst_cfg_n) begin
      lost = 1;
      return;
    end
    if (write) begin
      cfg_awaddr = address;
      cfg_awvalid = 1;
      cfg_wdata = data;
      cfg_wstrb = strobe;
      cfg_wvalid = 1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1;
    end
    cfg_bready = !axi_bready_hold;
    cfg_rready = 1;
    address_done = 0;
    data_done = !write;
    done = 0;
    waited = 0;
    axi_address_cycle = 0;
    while (!done) begin
      bit address_now;
      bit data_now;
      bit response_now;
      #(period_ns / 4.0);
      address_now = write ? (cfg_awvalid && cfg_awready) : (cfg_arvalid && cfg_arready);
      data_now = cfg_wvalid && cfg_wready;
      response_now = write ? (cfg_bvalid && cfg_bready) : (cfg_rvalid && cfg_rready);
      if (write ? cfg_rvalid : cfg_bvalid) fail("configuration slave answers on the wrong channel");
      if (response_now) begin
        response = write ? cfg_bresp : cfg_rresp;
        read_data = write ? 0 : cfg_rdata;
      end
      if (address_now) axi_address_cycle = cycle + 1;
      if (write && (address_now || data_now) && (address_done || address_now) && (data_done || data_now))
        axi_write_cycle = cycle + 1;
      cfg_tick();
      if (!rst_cfg_n) begin
        cfg_awvalid = 0;
        cfg_wvalid = 0;
        cfg_arvalid = 0;
        lost = 1;
        return;
      end
      if (address_now) begin
        address_done = 1;
        cfg_awvalid = 0;
        cfg_arvalid = 0;
        cfg_awaddr = 12'(random32());
        cfg_araddr = 12'(random32());
      end
      if (data_now) begin
        data_done = 1;
        cfg_wvalid = 0;
        cfg_wdata = random32();
      end
      if (response_now) begin
        if (!address_done || !data_done) fail("configuration response before the access was accepted");
        done = 1;
      end
      cfg_bready = !axi_bready_hold;
      waited++;
      if (waited > 300) begin
        fail($sformatf("configuration access to %h gets no response", address));
        return;
      end
    end
  endtask

  // every register access goes through one server process, so that each call stays small
  task automatic axi_call(input bit write, input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe,
                          input int expect_response, input bit compare = 0, input bit [31:0] value = 0,
                          input bit [31:0] mask = 32'hFFFF_FFFF);
    int ticket;
    ticket = axi_served + 1;
    axi_request_write = write;
    axi_request_address = address;
    axi_request_data = data;
    axi_request_strobe = strobe;
    axi_request_expect = expect_response;
    axi_request_compare = compare;
    axi_request_value = value;
    axi_request_mask = mask;
    axi_request = 1;
    wait (axi_served == ticket);
  endtask

  function automatic void axi_judge();
    string what;
    what = $sformatf("%s %h", axi_request_write ? "write to" : "read of", axi_request_address);
    if (axi_request_expect < 0) return;
    if (axi_lost) fail($sformatf("%s is lost", what));
    else if (axi_response != 2'(axi_request_expect))
      fail($sformatf("%s answers %0d, expected %0d", what, axi_response, axi_request_expect));
    else if (!axi_request_write && axi_response != OKAY && axi_read_data != 0)
      fail($sformatf("%s answers %0d with data %h", what, axi_response, axi_read_data));
    else if (axi_request_compare && (axi_read_data & axi_request_mask) != (axi_request_value & axi_request_mask))
      fail($sformatf("register %h reads %h, expected %h under mask %h", axi_request_address, axi_read_data,
                     axi_request_value, axi_request_mask));
    if (axi_request_write) shadow_follow(axi_request_address, axi_request_data, axi_request_strobe, axi_response);
  endfunction

  initial begin
    axi_request = 0;
    axi_served = 0;
    forever begin
      wait (axi_request);
      axi_request = 0;
      axi_access(axi_request_write, axi_request_address, axi_request_data, axi_request_strobe, axi_response, axi_read_data, axi_lost);
      axi_judge();
      axi_served++;
    end
  end

  task automatic cfg_write_response(input bit [11:0] address, input bit [31:0] data, input bit [3:0] strobe, input bit [1:0] expected);
    axi_call(1, address, data, strobe, expected);
  endtask

  task automatic cfg_write(input bit [11:0] address, input bit [31:0] data);
    axi_call(1, address, data, 4'hF, OKAY);
  endtask

  task automatic cfg_read_response(input bit [11:0] address, input bit [1:0] expected, output bit [31:0] data);
    axi_call(0, address, 0, 0, expected);
    data = axi_read_data;
  endtask

  task automatic cfg_read(input bit [11:0] address, output bit [31:0] data);
    axi_call(0, address, 0, 0, OKAY);
    data = axi_read_data;
  endtask

  task automatic cfg_expect(input bit [11:0] address, input bit [31:0] expected, input bit [31:0] mask = 32'hFFFF_FFFF);
    axi_call(0, address, 0, 0, OKAY, 1, expected, mask);
  endtask

  // the bench's copy of the shadow registers follows every accepted write
  function automatic void shadow_follow(bit [11:0] address, bit [31:0] data, bit [3:0] strobe, bit [1:0] response);
    int clock;
    int offset;
    if (response != OKAY || strobe != 4'hF) return;
    if (address == ENABLE_SHADOW) shadow_enables = data[8:0];
    if (address < CLOCK_BASE || address >= CLOCK_BASE + 32 * CLOCKS || address[1:0] != 0) return;
    clock = (address - CLOCK_BASE) / 32;
    offset = ((address - CLOCK_BASE) % 32) / 4;
    if (offset > CLOCK_ENABLE || commit_armed) return;
    shadow_word[clock][offset] = data;
    case (offset)
      HIGH_LO: shadow[clock].high[31:0] = data;
      HIGH_HI: shadow[clock].high[38:32] = data[6:0];
      LOW_LO: shadow[clock].low[31:0] = data;
      LOW_HI: shadow[clock].low[38:32] = data[6:0];
      PHASE_LO: shadow[clock].phase[31:0] = data;
      PHASE_HI: shadow[clock].phase[39:32] = data[7:0];
      default: shadow[clock].enable = data[0];
    endcase
  endfunction

  // state of the bench at a time-out
  function automatic void show_state();
    $display("state: next edge %0d, last token out %0d, mark %0d, core step %0d, beats queued %0d, ready %0d, enables %h",
             edge_next, release_seen, core_mark_step, core_step, beat_lanes_q.size(), local_in_ready, active_set(edge_next - 1));
    for (int k = 0; k < LINKS + zero; k++)
      $display("link %0d: sent token %0d, received token %0d, answered %0d, queued %0d, credits %0d, etu credits %0d, owed %0d, egress expected %0d, groups %0d, to deliver %0d",
               k, partner_sent_step[k], partner_rx_step[k], partner_resp_step[k], out_token_q[k].size(), partner_credit[k],
               etu_credit[k], partner_owed[k], egress_expect_data[k].size(), group_step[k].size(), deliver_data[k].size());
    for (int j = 0; j < LANES + zero; j++) $display("lane %0d: step %0d side %0d", j, lane_step[j], lane_side[j]);
  endfunction

  // sequences
  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_edge(int step, int limit = 20000);
    longint start;
    start = cycle;
    while (edge_next <= step) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        show_state();
        fail($sformatf("no edge beat of step %0d after %0d cycles (next edge %0d)", step, limit, edge_next));
        return;
      end
    end
  endtask

  function automatic bit traffic_idle();
    for (int k = 0; k < LINKS + zero; k++) begin
      if (out_token_q[k].size() > 0 || partner_owed[k] > 0 || egress_expect_data[k].size() > 0 || deliver_data[k].size() > 0)
        return 0;
      if (partner_started[k] && partner_resp_step[k] + partner_lag[k] < partner_rx_step[k] && partner_resp_step[k] < partner_tx_step[k]) return 0;
    end
    return beat_lanes_q.size() == 0;
  endfunction

  task automatic wait_idle(int limit = 20000);
    longint start;
    start = cycle;
    while (!traffic_idle()) begin
      @(negedge clk_core);
      if (cycle - start > limit) begin
        show_state();
        fail($sformatf("traffic does not drain within %0d cycles (next edge %0d)", limit, edge_next));
        return;
      end
    end
    wait_cycles(40);
  endtask

  task automatic program_clock(int i, clock_setting_t setting);
    for (int offset = 0; offset <= CLOCK_ENABLE + zero; offset++) begin
      bit [31:0] word;
      word = clock_word(setting, offset);
      if (word != shadow_word[i][offset]) cfg_write(clock_address(i, offset), word);
    end
  endtask

  task automatic program_table(clock_setting_t settings[CLOCKS]);
    for (int i = 0; i < CLOCKS + zero; i++) program_clock(i, settings[i]);
  endtask

  function automatic clock_setting_t random_clock(int high_max, int phase_max);
    clock_setting_t setting;
    setting.enable = 1;
    setting.high = 39'(4 + below(high_max));
    setting.low = 39'(4 + below(high_max));
    setting.phase = 40'(below(phase_max));
    return setting;
  endfunction

  task automatic program_random_table();
    clock_setting_t settings[CLOCKS];
    for (int i = 0; i < CLOCKS + zero; i++) settings[i] = random_clock(200, 1000);
    program_table(settings);
  endtask

  task automatic load_vector(string name);
    int count;
    clock_setting_t settings[CLOCKS];
    for (int i = 0; i < 4096 + zero; i++) vector[i] = 0;
    $readmemh({"tests/cases/", name, ".hex"}, vector);
    count = int'(vector[0]);
    if (count == 0) fail($sformatf("vector file %s is empty", name));
    vector_records.delete();
    for (int r = 0; r < count; r++) vector_records.push_back(vector[2 + 6 * CLOCKS + r]);
  endtask

  function automatic clock_setting_t vector_clock(int table_index, int i);
    clock_setting_t setting;
    int base;
    base = 2 + 3 * CLOCKS * table_index + 3 * i;
    setting.enable = vector[base][63];
    setting.phase = vector[base][39:0];
    setting.high = vector[base + 1][38:0];
    setting.low = vector[base + 2][38:0];
    return setting;
  endfunction

  task automatic program_vector(int table_index);
    for (int i = 0; i < CLOCKS + zero; i++) program_clock(i, vector_clock(table_index, i));
  endtask

  // the model's vectors check the bench's own copy of the merge engine
  function automatic void check_model_against(string name);
    merge_model engine;
    int count;
    int target;
    bit [63:0] record;
    for (int i = 0; i < 4096 + zero; i++) vector[i] = 0;
    $readmemh({"tests/cases/", name, ".hex"}, vector);
    count = int'(vector[0]);
    target = (vector[1] == '1) ? -1 : int'(vector[1]);
    if (count == 0) fail($sformatf("vector file %s is empty", name));
    engine = new();
    for (int i = 0; i < CLOCKS + zero; i++) engine.switch_clock(i, vector_clock(0, i));
    for (int r = 0; r < count; r++) begin
      if (r == target)
        for (int i = 0; i < CLOCKS + zero; i++) engine.switch_clock(i, vector_clock(1, i));
      if (!engine.next_record(record) || record != vector[2 + 6 * CLOCKS + r]) begin
        fail($sformatf("bench merge model differs from %s at record %0d: %h against %h", name, r, record, vector[2 + 6 * CLOCKS + r]));
        return;
      end
    end
  endfunction

  // run control; the bench takes the new state before the write, since the dut may act on it before the response returns
  task automatic start_run();
    bit [31:0] control;
    run_enables = shadow_enables;
    live.clear();
    for (int i = 0; i < CLOCKS + zero; i++) live.switch_clock(i, shadow[i]);
    expected_records.delete();
    change_step.delete();
    change_set.delete();
    run_started = 1;
    cfg_write(CONTROL, 1);
    cfg_read(CONTROL, control);
    if (control[0] != 1) fail("CONTROL.run is refused");
  endtask

  task automatic set_run(bit run);
    cfg_write(CONTROL, {31'd0, run});
  endtask

  task automatic enable_change(int target, bit [8:0] enables, bit go);
    cfg_write(ENABLE_SHADOW, {23'd0, enables});
    cfg_write(ENABLE_TARGET, target);
    change_armed = 1;
    change_target = target;
    change_enables = enables;
    cfg_write(ENABLE_CONTROL, 1);
    cfg_expect(STATUS, 1 << ENABLE_ARMED, 1 << ENABLE_ARMED);
    if (go) enable_go();
  endtask

  task automatic enable_go();
    change_step.push_back(change_target);
    change_set.push_back(change_enables);
    change_armed = 0;
    cfg_write(ENABLE_CONTROL, 2);
  endtask

  task automatic commit_arm(int target);
    for (int i = 0; i < CLOCKS + zero; i++) commit_table[i] = shadow[i];
    cfg_write(COMMIT_TARGET, target);
    commit_target = target;
    commit_armed = 1;
    commit_go = 0;
    cfg_write(COMMIT_CONTROL, 1);
    cfg_expect(STATUS, 1 << COMMIT_ARMED, 1 << COMMIT_ARMED);
  endtask

  task automatic commit_release();
    commit_go = 1;
    cfg_write(COMMIT_CONTROL, 2);
  endtask

  task automatic core_reset();
    observing = 0;
    rst_core_n = 0;
    clear_core_state();
    core_on = 0;
    wait_cycles(16);
    rst_core_n = 1;
    clear_core_state();
    wait_cycles(12);
    core_on = 1;
  endtask

  task automatic cfg_reset();
    rst_cfg_n = 0;
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    wait_cycles(16);
    rst_cfg_n = 1;
  endtask

  task automatic start_partners(bit [8:0] enables);
    for (int k = 0; k < LINKS + zero; k++)
      if (enables[k]) partner_start(k, 0);
  endtask

  // figures and the end of a run
  task automatic print_figures();
    real in_rate;
    real out_rate;
    longint bits;
    longint cycles;
    in_rate = in_cycles > 0 ? real'(in_bits) / real'(in_cycles) : 0.0;
    bits = 0;
    cycles = 0;
    foreach (out_first[step]) begin
      bits += 64 * out_frames[step];
      cycles += out_last[step] - out_first[step] + 1;
    end
    out_rate = cycles > 0 ? real'(bits) / real'(cycles) : 0.0;
    $display("FIGURE local_in_bits_per_cycle %0.1f", in_rate);
    $display("FIGURE local_out_bits_per_cycle %0.1f", out_rate);
    $display("FIGURE local_turnaround_cycles %0.1f", turnaround_count > 0 ? real'(turnaround_sum) / real'(turnaround_count) : 0.0);

    // both local buses must move 256 bits a cycle
    if (in_cycles == 0 || in_bits < 256 * in_cycles)
      fail($sformatf("local input moves %0d bits in %0d cycles, below 256 bits a cycle", in_bits, in_cycles));
    if (cycles == 0 || bits < 256 * cycles)
      fail($sformatf("local output moves %0d bits in %0d cycles, below 256 bits a cycle", bits, cycles));
  endtask

  task automatic finish_run(bit [31:0] errors_expected = 0, bit [31:0] link_errors_expected = 0);
    bit [31:0] step;
    bit [31:0] time_low;
    bit [63:0] record;
    set_run(0);
    wait_idle();
    for (int k = 0; k < LINKS + zero; k++)
      if (partner_credit[k] != CREDITS - partner_lost[k])
        fail($sformatf("link %0d holds %0d ingress credits after the traffic drained, expected %0d",
                       k, partner_credit[k], CREDITS - partner_lost[k]));
    cfg_expect(STATUS, 1 << DRAINED, (1 << DRAINED) | (1 << RUNNING));
    cfg_expect(ERROR, errors_expected);
    cfg_expect(LINK_ERROR, link_errors_expected);
    if (edge_next > 0) begin
      record = record_for(edge_next - 1);
      cfg_expect(STEP, edge_next - 1);
      cfg_expect(TIME_LO, record[31:0]);
      cfg_expect(TIME_HI, {24'd0, record[39:32]});
      cfg_expect(ENABLE_ACTIVE, {23'd0, active_set(edge_next - 1)});
    end
    $display("steps %0d, cycles %0d", edge_next, cycle);
    $display("BENCH PASS");
    $finish;
  endtask

  string model_cases[5] = '{"records_basic", "records_wrap", "records_commit", "records_ties", "records_carry"};

  task automatic bring_up(bit [8:0] enables);
    program_random_table();
    cfg_write(ENABLE_SHADOW, {23'd0, enables});
    start_partners(enables);
    start_run();
  endtask

  task automatic wait_status(int bit_index, int limit = 20000);
    bit [31:0] status;
    longint start;
    start = cycle;
    status = 0;
    while (!status[bit_index]) begin
      cfg_read(STATUS, status);
      if (cycle - start > limit) begin
        fail($sformatf("STATUS bit %0d does not rise within %0d cycles", bit_index, limit));
        return;
      end
    end
  endtask

  task automatic clear_errors(bit [31:0] errors);
    cfg_expect(ERROR, errors);
    cfg_write(ERROR, errors);
    cfg_expect(ERROR, 0);
  endtask

  task automatic test_workload();
    bit [31:0] first_pointer;
    bit [31:0] second_pointer;
    longint first_cycle;
    traffic_pattern = PATTERN_WORKLOAD;
    core_mark_hold = 1;
    bring_up(9'h1FF);

    // ring fill, read twice at the same clk_cfg phase with the barrier held at step 0
    wait_edge(0);
    first_cycle = cycle;
    cfg_read(WRITE_POINTER, first_pointer);
    wait_cycles(int'(first_cycle + 1600 - cycle));
    cfg_read(WRITE_POINTER, second_pointer);
    if (second_pointer <= first_pointer) fail($sformatf("WRITE_POINTER goes from %0d to %0d", first_pointer, second_pointer));
    else $display("FIGURE cycles_per_record %0.3f", 1600.0 / real'(second_pointer - first_pointer));
    if (4 * (second_pointer - first_pointer) < 1600)
      fail($sformatf("the ring fills by %0d records in 1600 cycles, fewer than one in 4 cycles", second_pointer - first_pointer));
    if (second_pointer > 520) fail($sformatf("WRITE_POINTER %0d is more than 512 records ahead of step 0", second_pointer));

    // steady traffic on every link and both local buses
    measure = 1;
    measure_from = 1;
    core_mark_hold = 0;
    wait_edge(42, 60000);
    measure = 0;
    print_figures();
    finish_run();
  endtask

  task automatic test_latency();
    // each partner answers token s with its own token s, so the last ingress token always starts the release
    traffic_pattern = PATTERN_NONE;
    for (int k = 0; k < LINKS + zero; k++) begin
      partner_delay_max[k] = 3;
      partner_lag[k] = 1;
    end
    bring_up(9'h0FF);
    latency_mode = 1;
    wait_edge(120);
    latency_mode = 0;
    if (latency_count < 100) fail($sformatf("token latency measured on %0d steps only", latency_count));
    $display("FIGURE token_latency_cycles %0d", latency_max);
    finish_run();
  endtask

  task automatic test_order();
    traffic_pattern = PATTERN_ORDER;
    frames_max = 30;
    core_gap_max = 2;
    core_interleave = 1;
    partner_delay_max[3] = 40;
    for (int k = 4; k < LINKS + zero; k++) begin
      partner_return_percent[k] = 60;
      partner_delay_max[k] = 5;
    end
    bring_up(9'h1FF);
    wait_edge(4);

    // link 2 returns no egress credit for a while, then one in four cycles, so its queue fills under the mark
    partner_return_percent[2] = 0;
    wait_cycles(900);
    for (int wait_count = 0; wait_count < 40 && held_back == 0; wait_count++) wait_cycles(100);
    partner_return_percent[2] = 100;
    partner_return_every[2] = 4;
    wait_edge(edge_next + 6);
    partner_return_every[2] = 1;

    $display("local input held back by the egress queues for %0d cycles", held_back);
    if (held_back == 0) fail("the egress queue of link 2 never fills");

    // the cores hold the local output now and then
    out_ready_percent = 70;
    wait_edge(edge_next + 8);
    out_ready_percent = 100;
    wait_edge(edge_next + 4);
    finish_run();
  endtask

  task automatic test_schedule();
    bit [31:0] pointer;
    bit [31:0] time_low;
    bit [63:0] record;
    int stopped;
    traffic_pattern = PATTERN_NONE;

    // local marks at random delays, so releases meet every phase of the record writes while the ring fills
    load_vector("records_basic");
    program_vector(0);
    cfg_write(ENABLE_SHADOW, 9'h100);
    core_gap_max = 6;
    start_run();
    vector_check = 1;
    wait_edge(300);

    // run cleared stops the barrier after the current release, and set again continues
    set_run(0);
    wait_cycles(60);
    stopped = edge_next;
    wait_cycles(200);
    if (edge_next != stopped) fail("steps are released after CONTROL.run was cleared");
    record = record_for(edge_next - 1);
    cfg_expect(STEP, edge_next - 1);
    cfg_expect(TIME_LO, record[31:0]);
    cfg_expect(TIME_HI, {24'd0, record[39:32]});
    cfg_expect(STATUS, 0, 1 << RUNNING);
    set_run(1);
    wait_edge(stopped + 120);

    // a commit target below the write pointer is refused, and a cancelled commit leaves the old table
    cfg_read(WRITE_POINTER, pointer);
    if (pointer <= edge_next - 1 || pointer > edge_next + 520) fail($sformatf("WRITE_POINTER %0d at step %0d", pointer, edge_next - 1));
    cfg_write(COMMIT_TARGET, pointer - 5);
    cfg_write(COMMIT_CONTROL, 1);
    cfg_expect(STATUS, 0, 1 << COMMIT_ARMED);
    clear_errors(1 << COMMIT_PASSED);
    commit_arm(pointer + 300);
    cfg_write(COMMIT_CONTROL, 4);
    commit_armed = 0;
    cfg_expect(STATUS, 0, 1 << COMMIT_ARMED);
    wait_edge(edge_next + 30);

    // commit at record 530, armed while the barrier holds at step 0; no link or local bit from step 1
    core_reset();
    load_vector("records_commit");
    program_vector(0);
    cfg_write(ENABLE_SHADOW, 9'h100);
    core_mark_hold = 1;
    core_gap_max = 0;
    start_run();
    vector_check = 1;
    wait_edge(0);
    enable_change(1, 9'h000, 1);
    program_vector(1);
    commit_arm(int'(vector[1]));
    cfg_write(clock_address(0, HIGH_LO), 32'h1234);
    clear_errors(1 << SHADOW_REFUSED);
    cfg_expect(clock_address(0, HIGH_LO), commit_table[0].high[31:0]);
    cfg_write(COMMIT_CONTROL, 1);
    clear_errors(1 << CONTROL_REFUSED);
    core_mark_hold = 0;
    wait_edge(commit_target - 1);
    wait_cycles(200);
    if (edge_next != commit_target) fail($sformatf("step %0d released before the commit target was released with go", edge_next - 1));
    cfg_expect(STATUS, (1 << COMMIT_ARMED) | (1 << COMMIT_WAITING), (1 << COMMIT_ARMED) | (1 << COMMIT_WAITING));
    cfg_expect(WRITE_POINTER, commit_target);
    commit_release();
    wait_edge(vector_records.size() - 1);
    cfg_expect(STATUS, 0, (1 << COMMIT_ARMED) | (1 << COMMIT_WAITING));

    // wrap of virtual time, with no link and no local bit, so every release waits for its record
    core_reset();
    load_vector("records_wrap");
    program_vector(0);
    start_run();
    vector_check = 1;
    wait_edge(vector_records.size() - 1);

    // no clock enabled at the start: nothing is released until a commit at record 0
    core_reset();
    load_vector("records_ties");
    start_run();
    wait_cycles(300);
    if (edge_next != 0) fail("a step is released with no clock enabled");
    cfg_expect(WRITE_POINTER, 0);
    program_vector(0);
    commit_arm(0);
    commit_release();
    vector_check = 1;
    wait_edge(vector_records.size() - 1);

    // TIME_HI keeps the snapshot of the TIME_LO read while the time carries into bit 32
    core_reset();
    load_vector("records_carry");
    program_vector(0);
    start_run();
    vector_check = 1;
    wait_edge(240);
    set_run(0);
    wait_cycles(40);
    if (edge_next >= 283) fail("bench: the run does not stop ahead of the carry");
    record = record_for(edge_next - 1);
    cfg_read(TIME_LO, time_low);
    if (time_low != record[31:0]) fail($sformatf("TIME_LO reads %h at step %0d, expected %h", time_low, edge_next - 1, record[31:0]));
    set_run(1);
    wait_edge(300);
    cfg_expect(TIME_HI, {24'd0, record[39:32]});
    finish_run();
  endtask

  task automatic test_enables();
    int target;
    bit [31:0] status;
    traffic_pattern = PATTERN_RANDOM;
    frames_max = 12;
    core_gap_max = 1;
    core_interleave = 1;
    for (int k = 0; k < LINKS + zero; k++) partner_delay_max[k] = 8;

    // staggered start: the partners release step 0 long before this chip is programmed
    start_partners(9'h03F);
    wait_cycles(50);
    program_random_table();
    cfg_write(ENABLE_SHADOW, 9'h13F);
    start_run();
    wait_edge(8);

    // link 1 off and link 6 on at one target; link 6's partner sends that token before the change is even armed
    target = edge_next + 6;
    partner_start(6, target);
    enable_change(target, 9'h17D, 0);
    wait_status(ENABLE_WAITING);
    cfg_expect(STEP, target - 1);
    wait_edge(target - 1);
    wait_cycles(100);
    if (edge_next != target) fail($sformatf("edge beat %0d with an enable change armed at step %0d", edge_next - 1, target));
    cfg_expect(ENABLE_ACTIVE, 9'h13F);
    enable_go();
    wait_edge(target + 2);
    cfg_expect(ENABLE_ACTIVE, 9'h17D);

    // the cores' frames for the disabled link are dropped
    core_extra_step[1] = edge_next + 1;
    core_extra_count[1] = 3;
    wait_edge(edge_next + 3);
    clear_errors(1 << LOCAL_INACTIVE_LINK);

    // link 1 back and link 7 on, with go ahead of the barrier; link 1's partner answers only after this chip's token
    target = edge_next + 8;
    partner_start_on_token[1] = target;
    partner_start(7, target);
    enable_change(target, 9'h1FF, 1);
    wait_edge(target + 3);
    cfg_expect(ENABLE_ACTIVE, 9'h1FF);

    // the local bit off for a few steps
    target = edge_next + 4;
    enable_change(target, 9'h0FF, 1);
    wait_edge(target + 2);
    cfg_expect(ENABLE_ACTIVE, 9'h0FF);
    target = edge_next + 15;
    enable_change(target, 9'h1FF, 1);
    wait_edge(target + 3);

    // a target at or below the last released step is refused
    cfg_write(ENABLE_TARGET, edge_next - 2);
    cfg_write(ENABLE_CONTROL, 1);
    cfg_expect(STATUS, 0, 1 << ENABLE_ARMED);
    clear_errors(1 << ENABLE_PASSED);

    // a cancelled change never takes effect
    cfg_write(ENABLE_SHADOW, 9'h1F0);
    cfg_write(ENABLE_TARGET, edge_next + 5);
    cfg_write(ENABLE_CONTROL, 1);
    cfg_expect(STATUS, 1 << ENABLE_ARMED, 1 << ENABLE_ARMED);
    cfg_write(ENABLE_CONTROL, 4);
    cfg_expect(STATUS, 0, 1 << ENABLE_ARMED);
    wait_edge(edge_next + 8);
    cfg_expect(ENABLE_ACTIVE, 9'h1FF);
    cfg_write(ENABLE_CONTROL, 4);
    clear_errors(1 << CONTROL_REFUSED);
    cfg_write(ENABLE_CONTROL, 2);
    clear_errors(1 << CONTROL_REFUSED);

    // link 2 off, then on again at a target that its partner's chip releases first, since that chip waits
    // for no token of this one before it. The partner sends token T and its frames of step T while this
    // chip has not yet released T-4, so the lane of link 2 streams T-4 and T-3, whose tags are those of
    // T and the step before it, with the link inactive and the frames in its buffer. Every frame must
    // still arrive in step T.
    target = edge_next + 4;
    enable_change(target, 9'h1FB, 1);
    wait_edge(target + 2);
    cfg_expect(ENABLE_ACTIVE, 9'h1FB);
    target = edge_next + 10;
    enable_change(target, 9'h1FF, 1);
    partner_start_ahead(2, target, 12);
    for (int waited = 0; out_token_q[2].size() > 0; waited++) begin
      if (waited > 1000) fail("bench: the partner of link 2 does not send its frames ahead");
      wait_cycles(1);
    end
    if (release_seen > target - 5)
      fail($sformatf("bench: the partner of link 2 sent its frames of step %0d after the release of step %0d", target, release_seen));
    $display("partner of link 2 sent token %0d and its frames by cycle %0d, with step %0d released", target, cycle, release_seen);
    wait_edge(target + 3);
    cfg_expect(ENABLE_ACTIVE, 9'h1FF);
    finish_run();
  endtask

  task automatic test_errors();
    // overrun: a partner that ignores credits while the cores hold the local output
    out_ready_percent = 0;
    partner_ignore_credit[0] = 1;
    for (int step = 0; step < 3 + zero; step++) begin
      queue_flit(0, 1, {32'd0, 32'(step)}, TOKEN_BAD, step);
      for (int i = 0; i < (step < 2 ? FRAME_LIMIT : 40); i++) queue_flit(0, 0, frame_data(0, step, i, 0), FRAME_DROPPED, step);
    end
    wait_cycles(400);
    if (out_token_q[0].size() != 0) fail("bench: the overrun partner did not send");
    cfg_expect(LINK_ERROR, 1 << 24, 1 << 24);
    core_reset();
    out_ready_percent = 100;

    // ordinary traffic with faults injected; link 7 stays disabled
    traffic_pattern = PATTERN_RANDOM;
    frames_max = 10;
    token_like_percent = 10;
    core_interleave = 1;
    for (int k = 0; k < LINKS + zero; k++) partner_delay_max[k] = 12;
    queue_flit(7, 1, 0, TOKEN_BAD, 0);
    for (int i = 0; i < 3 + zero; i++) queue_flit(7, 0, frame_data(7, 0, i, 0), FRAME_DROPPED, 0);
    bring_up(9'h17F);
    wait_edge(4);
    inject_bad_token_link = 2;
    wait_edge(edge_next + 2);
    inject_repeat_link = 3;
    wait_edge(edge_next + 2);
    inject_over_link = 4;
    wait_edge(edge_next + 2);
    core_extra_step[5] = edge_next + 1;
    core_extra_count[5] = 63;
    core_extra_step[7] = edge_next + 2;
    core_extra_count[7] = 2;
    wait_edge(edge_next + 8);
    set_run(0);
    wait_idle();
    cfg_expect(ERROR, (1 << EGRESS_LIMIT) | (1 << LOCAL_INACTIVE_LINK));
    cfg_expect(LINK_ERROR, (1 << 2) | (1 << 3) | (1 << 12) | (1 << 23));

    // flags clear by writing ones, never by zeros
    cfg_write(ERROR, 0);
    cfg_write(LINK_ERROR, 0);
    cfg_expect(ERROR, (1 << EGRESS_LIMIT) | (1 << LOCAL_INACTIVE_LINK));
    cfg_expect(LINK_ERROR, (1 << 2) | (1 << 3) | (1 << 12) | (1 << 23));
    cfg_write(ERROR, 1 << EGRESS_LIMIT);
    cfg_expect(ERROR, 1 << LOCAL_INACTIVE_LINK);
    cfg_write(ERROR, 32'hFFFF_FFFF);
    cfg_write(LINK_ERROR, 32'hFFFF_FFFF);
    set_run(1);
    wait_edge(edge_next + 4);
    finish_run();
  endtask

  task automatic bist_wait(bit [31:0] status_expected);
    longint start;
    start = cycle;
    while (!link_in_reset) begin
      @(negedge clk_core);
      if (cycle - start > 20) begin
        fail("BIST start is not taken: link_in_reset stays low");
        return;
      end
    end
    wait_cycles(4);
    if (test_bist_done) fail("test_bist_done is high while BIST runs");
    axi_call(0, BIST_STATUS, 0, 0, -1);
    if (!(axi_response == SLVERR && axi_read_data == 0) && !(axi_response == OKAY && axi_read_data[0]))
      fail($sformatf("BIST_STATUS reads %h with response %0d while BIST runs", axi_read_data, axi_response));
    axi_call(0, STATUS, 0, 0, -1);
    if (!(axi_response == SLVERR && axi_read_data == 0) && !(axi_response == OKAY && axi_read_data[BIST_BUSY]))
      fail($sformatf("STATUS reads %h with response %0d while BIST runs", axi_read_data, axi_response));
    while (!test_bist_done) begin
      @(negedge clk_core);
      if (cycle - start > 200000) begin
        fail("BIST does not end");
        return;
      end
    end
    if (test_bist_fail) fail("BIST reports a fault in the macro models");
    while (link_in_reset) begin
      @(negedge clk_core);
      if (cycle - start > 200000) begin
        fail("link_in_reset stays high after BIST");
        return;
      end
    end
    clear_core_state();
    $display("BIST took %0d cycles, link_in_reset high for %0d", cycle - start, bist_reset_cycles);
    // link_in_reset follows unit_reset one cycle later at both ends, so it is high for 3840 + 2 + 16 + 1 cycles
    // and falls two cycles after done is set
    if (bist_reset_cycles != 3859) fail($sformatf("BIST holds link_in_reset for %0d cycles, expected 3859", bist_reset_cycles));
    if (bist_done_early != 2) fail($sformatf("test_bist_done is high in %0d cycles of the BIST reset, expected the last two only", bist_done_early));
    bist_hold = 0;
    wait_cycles(12);
    cfg_expect(BIST_STATUS, status_expected);
    if (!test_bist_done || test_bist_fail) fail("test_bist_done or test_bist_fail is wrong after BIST");
  endtask

  // In capture, link 0 is offered a new token in every cycle, so the step of the last token it took counts the
  // capture pulses. The link comes fresh from a core reset, so its first token may carry any step.
  task automatic capture_window(int pulses, output int last_token);
    bit [31:0] data;
    core_reset();
    cfg_write(CAPTURE, pulses);
    capture_hold = 1;
    core_on = 0;
    wait_cycles(4);
    test_mode = 1;
    scan_en = 1;
    wait_cycles(6);
    scan_en = 0;
    for (int i = 0; i < 24 + zero; i++) begin
      link_in_valid[0] = 1;
      link_in_token[0] = 1;
      link_in_flit[0] = 64'(1000 + i);
      @(negedge clk_core);
    end
    link_in_valid[0] = 0;
    wait_cycles(8);
    test_mode = 0;
    wait_cycles(12);
    last_token = -1;
    for (int candidate = 1000; candidate < 1024 + zero && last_token < 0; candidate++) begin
      link_in_valid[0] = 1;
      link_in_flit[0] = 64'(candidate + 1);
      @(negedge clk_core);
      link_in_valid[0] = 0;
      wait_cycles(10);
      cfg_read(LINK_ERROR, data);
      if (data == 0) last_token = candidate;
      else cfg_write(LINK_ERROR, data);
    end
    capture_hold = 0;
    core_on = 1;
  endtask

  task automatic test_capture();
    int first;
    int second;
    capture_window(2, first);
    capture_window(6, second);
    $display("capture: last token %0d after 2 pulses, %0d after 6 pulses", first, second);
    if (first < 0 || second - first != 4)
      fail($sformatf("capture passes other than CAPTURE pulses: last token %0d after 2, %0d after 6", first, second));
    else if (first - 1 - 1000 < 7 || first - 1 - 1000 > 9)
      fail($sformatf("the first capture pulse takes the token offered %0d cycles after scan_en falls", first - 1 - 1000));
    core_reset();
  endtask

  task automatic test_bist();
    traffic_pattern = PATTERN_RANDOM;
    frames_min = 1;
    frames_max = 8;
    bring_up(9'h1FF);
    wait_edge(5);

    // refused while running, from the register and from the pin
    cfg_write(BIST_CONTROL, 1);
    clear_errors(1 << BIST_REFUSED);
    test_bist_start = 1;
    wait_cycles(20);
    test_bist_start = 0;
    clear_errors(1 << BIST_REFUSED);
    wait_edge(edge_next + 3);

    // refused while frames wait for the local output
    out_ready_percent = 0;
    set_run(0);
    wait_cycles(300);
    cfg_expect(STATUS, 0, 1 << DRAINED);
    cfg_write(BIST_CONTROL, 1);
    clear_errors(1 << BIST_REFUSED);
    out_ready_percent = 100;
    wait_idle();
    cfg_expect(STATUS, 1 << DRAINED, (1 << DRAINED) | (1 << RUNNING));

    // accepted from the register; every register but BIST_STATUS is back at reset after it
    bist_hold = 1;
    cfg_write(BIST_CONTROL, 1);
    bist_wait(32'h2);
    cfg_expect(CONTROL, 0);
    cfg_expect(ERROR, 0);
    cfg_expect(STEP, 0);
    cfg_expect(WRITE_POINTER, 0);
    cfg_expect(CAPTURE, 2);
    cfg_expect(ENABLE_SHADOW, 0);
    cfg_expect(ENABLE_ACTIVE, 0);
    for (int i = 0; i < CLOCKS + zero; i += 5) begin
      cfg_expect(clock_address(i, HIGH_LO), 0);
      cfg_expect(clock_address(i, CLOCK_ENABLE), 0);
    end

    // traffic again, then BIST from the pin
    bring_up(9'h1FF);
    wait_edge(4);
    set_run(0);
    wait_idle();
    bist_hold = 1;
    test_bist_start = 1;
    wait_cycles(10);
    test_bist_start = 0;
    bist_wait(32'h2);

    // a core reset clears the result
    core_reset();
    if (test_bist_done || test_bist_fail) fail("test_bist_done or test_bist_fail survives a core reset");
    cfg_expect(BIST_STATUS, 0);

    // capture in test mode passes exactly CAPTURE pulses
    test_capture();
    bring_up(9'h1FF);
    wait_edge(4);
    finish_run();
  endtask

  // a write and a read presented together; the write goes first, and the read waits for its response
  task automatic axi_pair(bit [11:0] address, bit [31:0] data, int hold_response);
    bit write_answered;
    bit read_answered;
    bit [31:0] read_data;
    int waited;
    cfg_tick();
    cfg_awaddr = address;
    cfg_awvalid = 1;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_wvalid = 1;
    cfg_araddr = address;
    cfg_arvalid = 1;
    cfg_bready = 0;
    cfg_rready = 1;
    write_answered = 0;
    read_answered = 0;
    read_data = 0;
    waited = 0;
    while (!read_answered) begin
      bit aw;
      bit w;
      bit ar;
      bit b;
      bit r;
      if (cfg_bvalid && !write_answered) hold_response--;
      cfg_bready = hold_response <= 0;
      #(period_ns / 4.0);
      aw = cfg_awvalid && cfg_awready;
      w = cfg_wvalid && cfg_wready;
      ar = cfg_arvalid && cfg_arready;
      b = cfg_bvalid && cfg_bready;
      r = cfg_rvalid && cfg_rready;
      if (ar && !write_answered && !b) fail("the read is accepted before the write's response is taken");
      if (r) begin
        if (!write_answered) fail("the read is answered ahead of the write");
        if (cfg_rresp != OKAY) fail("the read of the pair is not OKAY");
        read_data = cfg_rdata;
      end
      if (b && cfg_bresp != OKAY) fail("the write of the pair is not OKAY");
      cfg_tick();
      if (aw) cfg_awvalid = 0;
      if (w) cfg_wvalid = 0;
      if (ar) cfg_arvalid = 0;
      if (b) write_answered = 1;
      if (r) read_answered = 1;
      if (++waited > 300) begin
        fail("the write and read pair gets no response");
        return;
      end
    end
    cfg_bready = 1;
    if (read_data != data) fail($sformatf("the read of the pair returns %h, the write gave %h", read_data, data));
  endtask

  // a write whose address and data arrive apart; it starts only once both are in
  task automatic axi_split(bit [11:0] address, bit [31:0] data, bit data_first, int gap);
    bit address_done;
    bit data_done;
    bit answered;
    int waited;
    cfg_tick();
    cfg_awvalid = !data_first;
    cfg_awaddr = address;
    cfg_wvalid = data_first;
    cfg_wdata = data;
    cfg_wstrb = 4'hF;
    cfg_bready = 1;
    address_done = 0;
    data_done = 0;
    answered = 0;
    waited = 0;
    while (!answered) begin
      bit aw;
      bit w;
      bit b;
      if (waited == gap) begin
        if (data_first) cfg_awvalid = !address_done;
        else cfg_wvalid = !data_done;
      end
      #(period_ns / 4.0);
      aw = cfg_awvalid && cfg_awready;
      w = cfg_wvalid && cfg_wready;
      b = cfg_bvalid && cfg_bready;
      if (b && !(address_done && data_done)) fail("a write is answered before its address and data were both taken");
      if (b && cfg_bresp != OKAY) fail("a write with its address and data apart is not OKAY");
      cfg_tick();
      if (aw) begin
        cfg_awvalid = 0;
        address_done = 1;
      end
      if (w) begin
        cfg_wvalid = 0;
        data_done = 1;
      end
      if (b) answered = 1;
      if (++waited > 300) begin
        fail("a write with its address and data apart gets no response");
        return;
      end
    end
  endtask

  task automatic test_axi();
    bit [31:0] data;
    bit [31:0] values[7];
    bit [11:0] unmapped[9] = '{12'h048, 12'h0FC, 12'h11C, 12'h2FC, 12'h300, 12'hFFC, 12'h021, 12'h102, 12'h003};
    int stopped;

    // reset values
    cfg_expect(ID, {24'h4554_01, 8'(CLOCKS)});
    cfg_expect(CONTROL, 0);
    cfg_expect(STATUS, 1 << DRAINED);
    cfg_expect(ERROR, 0);
    cfg_expect(LINK_ERROR, 0);
    cfg_expect(STEP, 0);
    cfg_expect(WRITE_POINTER, 0);
    cfg_expect(CAPTURE, 2);
    cfg_expect(ENABLE_SHADOW, 0);
    cfg_expect(ENABLE_TARGET, 0);
    cfg_expect(ENABLE_CONTROL, 0);
    cfg_expect(ENABLE_ACTIVE, 0);
    cfg_expect(COMMIT_TARGET, 0);
    cfg_expect(COMMIT_CONTROL, 0);
    cfg_expect(TIME_LO, 0);
    cfg_expect(TIME_HI, 0);
    cfg_expect(BIST_CONTROL, 0);
    cfg_expect(BIST_STATUS, 0);
    for (int i = 0; i < CLOCKS + zero; i++)
      for (int offset = 0; offset <= CLOCK_ENABLE + zero; offset++) cfg_expect(clock_address(i, offset), 0);

    // widths of the read-write registers
    cfg_write(CAPTURE, 32'hFFFF_FFFF);
    cfg_expect(CAPTURE, 7);
    cfg_write(CAPTURE, 0);
    cfg_expect(CAPTURE, 0);
    cfg_write(CAPTURE, 2);
    cfg_write(ENABLE_SHADOW, 32'hFFFF_FFFF);
    cfg_expect(ENABLE_SHADOW, 32'h1FF);
    cfg_write(ENABLE_TARGET, 32'hDEAD_BEEF);
    cfg_expect(ENABLE_TARGET, 32'hDEAD_BEEF);
    cfg_write(COMMIT_TARGET, 32'h0BAD_F00D);
    cfg_expect(COMMIT_TARGET, 32'h0BAD_F00D);
    cfg_write(CONTROL, 32'hFFFF_FFFE);
    cfg_expect(CONTROL, 0);

    // clock registers; every _HI read returns the snapshot of the last _LO read
    for (int i = 0; i < CLOCKS + zero; i += 5) begin
      values[HIGH_LO] = random32();
      values[HIGH_HI] = 32'hFFFF_FFFF;
      values[LOW_LO] = random32();
      values[LOW_HI] = 32'h0000_0055;
      values[PHASE_LO] = random32();
      values[PHASE_HI] = 32'hFFFF_FFFF;
      values[CLOCK_ENABLE] = 32'hFFFF_FFFF;
      for (int offset = 0; offset <= CLOCK_ENABLE + zero; offset++) cfg_write(clock_address(i, offset), values[offset]);
      cfg_expect(clock_address(i, HIGH_LO), values[HIGH_LO]);
      cfg_expect(clock_address(i, HIGH_HI), 32'h7F);
      cfg_expect(clock_address(i, LOW_LO), values[LOW_LO]);
      cfg_expect(clock_address(i, LOW_HI), 32'h55);
      cfg_expect(clock_address(i, PHASE_LO), values[PHASE_LO]);
      cfg_expect(clock_address(i, PHASE_HI), 32'hFF);
      cfg_expect(clock_address(i, CLOCK_ENABLE), 1);
    end
    cfg_read(clock_address(0, HIGH_LO), data);
    cfg_expect(clock_address(5, LOW_HI), 32'h7F);
    cfg_expect(TIME_HI, 32'h7F);
    cfg_read(clock_address(10, LOW_LO), data);
    cfg_expect(clock_address(0, PHASE_HI), 32'h55);
    cfg_read(TIME_LO, data);
    cfg_expect(clock_address(CLOCKS - 1, HIGH_HI), 0);
    cfg_expect(clock_address(1, HIGH_HI), 0);

    // read-only registers keep their value, write-only ones read zero
    cfg_write(ID, 0);
    cfg_expect(ID, {24'h4554_01, 8'(CLOCKS)});
    cfg_write(STATUS, 32'hFFFF_FFFF);
    cfg_write(STEP, 32'hFFFF_FFFF);
    cfg_write(WRITE_POINTER, 32'hFFFF_FFFF);
    cfg_write(ENABLE_ACTIVE, 32'hFFFF_FFFF);
    cfg_write(TIME_LO, 32'hFFFF_FFFF);
    cfg_write(TIME_HI, 32'hFFFF_FFFF);
    cfg_write(BIST_STATUS, 32'hFFFF_FFFF);
    cfg_expect(STATUS, 1 << DRAINED);
    cfg_expect(STEP, 0);
    cfg_expect(WRITE_POINTER, 0);
    cfg_expect(ENABLE_ACTIVE, 0);
    cfg_expect(TIME_LO, 0);
    cfg_expect(TIME_HI, 0);
    cfg_expect(BIST_STATUS, 0);

    // error responses have no effect
    cfg_write_response(ENABLE_TARGET, 32'h1, 4'h3, SLVERR);
    cfg_write_response(ENABLE_TARGET, 32'h1, 4'h0, SLVERR);
    cfg_write_response(ENABLE_TARGET, 32'h1, 4'hE, SLVERR);
    cfg_expect(ENABLE_TARGET, 32'hDEAD_BEEF);
    for (int i = 0; i < 9 + zero; i++) begin
      cfg_read_response(unmapped[i], DECERR, data);
      cfg_write_response(unmapped[i], 32'h0, 4'hF, DECERR);
    end
    cfg_expect(ENABLE_SHADOW, 32'h1FF);
    cfg_expect(clock_address(0, CLOCK_ENABLE), 1);
    cfg_expect(clock_address(0, LOW_LO), shadow_word[0][LOW_LO]);

    // a waiting write goes ahead of a waiting read, and the read waits for the write's response
    axi_pair(ENABLE_TARGET, 32'h2222_0001, 0);
    axi_pair(ENABLE_TARGET, 32'h3333_0002, 6);
    axi_split(ENABLE_TARGET, 32'h4444_0003, 0, 5);
    cfg_expect(ENABLE_TARGET, 32'h4444_0003);
    axi_split(ENABLE_TARGET, 32'h5555_0004, 1, 5);
    cfg_expect(ENABLE_TARGET, 32'h5555_0004);

    // control_refused on both control registers, cleared by writing one
    cfg_write(ENABLE_CONTROL, 2);
    cfg_expect(ERROR, 1 << CONTROL_REFUSED);
    cfg_write(ERROR, 0);
    clear_errors(1 << CONTROL_REFUSED);
    cfg_write(ENABLE_CONTROL, 4);
    clear_errors(1 << CONTROL_REFUSED);
    cfg_write(COMMIT_CONTROL, 2);
    clear_errors(1 << CONTROL_REFUSED);
    cfg_write(COMMIT_CONTROL, 4);
    clear_errors(1 << CONTROL_REFUSED);

    // a legal table, then clock 3 with a zero high time and then a zero low time
    program_random_table();
    cfg_write(clock_address(3, HIGH_LO), 0);
    cfg_write(CONTROL, 1);
    cfg_expect(CONTROL, 0);
    cfg_expect(STATUS, 0, 1 << RUNNING);
    clear_errors(1 << TIME_ZERO);
    cfg_write(COMMIT_TARGET, 0);
    cfg_write(COMMIT_CONTROL, 1);
    cfg_expect(STATUS, 0, 1 << COMMIT_ARMED);
    clear_errors(1 << TIME_ZERO);
    cfg_write(clock_address(3, HIGH_LO), 9);
    cfg_write(clock_address(3, LOW_LO), 0);
    cfg_write(CONTROL, 1);
    cfg_expect(CONTROL, 0);
    clear_errors(1 << TIME_ZERO);
    cfg_write(clock_address(3, LOW_LO), 11);

    // shadow writes are refused while a commit is armed, and so is a second arm
    cfg_write(COMMIT_CONTROL, 1);
    cfg_expect(STATUS, 1 << COMMIT_ARMED, 1 << COMMIT_ARMED);
    commit_armed = 1;
    cfg_write(clock_address(3, HIGH_LO), 77);
    clear_errors(1 << SHADOW_REFUSED);
    cfg_expect(clock_address(3, HIGH_LO), 9);
    cfg_write(COMMIT_CONTROL, 1);
    clear_errors(1 << CONTROL_REFUSED);
    cfg_write(COMMIT_CONTROL, 4);
    commit_armed = 0;
    cfg_expect(STATUS, 0, 1 << COMMIT_ARMED);

    // run, stop after the current release, continue from the next step
    cfg_write(ENABLE_SHADOW, 9'h100);
    core_gap_max = 3;
    start_run();
    wait_edge(20);
    cfg_expect(STATUS, 1 << RUNNING, 1 << RUNNING);
    set_run(0);
    wait_cycles(50);
    stopped = edge_next;
    wait_cycles(100);
    if (edge_next != stopped) fail("steps are released after CONTROL.run was cleared");
    cfg_expect(CONTROL, 0);
    cfg_expect(STATUS, 0, 1 << RUNNING);
    cfg_expect(STEP, stopped - 1);
    set_run(1);
    wait_edge(stopped + 10);
    finish_run();
  endtask

  task automatic test_traffic();
    int held;
    int target;
    bit [8:0] jump_leads[LANES][4];
    traffic_pattern = PATTERN_RANDOM;
    frames_min = 1;
    frames_max = FRAME_LIMIT;
    frames_none_percent = 50;
    core_gap_max = 2;
    core_interleave = 1;
    for (int k = 0; k < LINKS + zero; k++) partner_delay_max[k] = 6;
    bring_up(9'h1FF);

    // half the steps carry no frame on a link, so a buffer's next step can be up to three tags on
    wait_edge(40);

    // each link in turn returns no egress credit until its queue fills, then one in four cycles
    frames_min = 40;
    frames_none_percent = 0;
    for (int k = 0; k < LINKS + zero; k++) begin
      held = held_back;
      partner_return_percent[k] = 0;
      for (int waited = 0; waited < 3000 && (held_back == held || etu_credit[k] > 2); waited += 10) wait_cycles(10);
      if (held_back == held || etu_credit[k] > 2) fail($sformatf("the egress queue of link %0d never fills", k));
      partner_return_percent[k] = 100;
      partner_return_every[k] = 4;
      wait_edge(edge_next + 2);
      partner_return_every[k] = 1;
    end

    // sparse steps again under back-pressure on the local output
    frames_min = 1;
    frames_none_percent = 50;
    out_ready_percent = 50;
    wait_edge(edge_next + 20);
    out_ready_percent = 100;
    wait_edge(edge_next + 4);

    // the local bit off, so that a lane can fall two steps behind the release. In each round the even link
    // of every lane sends 60 frames in step s while the local output stalls, and the odd link sends frames
    // in s-1 and s+2 only, so that its first frame of s+2 comes into an empty buffer three tags on at about
    // the time that the lane leaves the even link.
    traffic_pattern = PATTERN_JUMP;
    for (int k = 0; k < LINKS + zero; k++) partner_delay_max[k] = 0;
    target = edge_next + 4;
    enable_change(target, 9'h0FF, 1);
    wait_edge(target + 4);
    foreach (jump_leads[j, tag]) jump_leads[j][tag] = 0;
    for (int tag = 0; tag < 4 + zero; tag++) begin
      for (int stall = 0; stall < 16 + zero; stall++) begin
        jump_step = edge_next + 2;
        for (int k = 0; k < LINKS + zero; k++)
          if (partner_resp_step[k] + 3 > jump_step) jump_step = partner_resp_step[k] + 3;
        while (jump_step % 4 != tag) jump_step++;
        wait_edge(jump_step);
        out_ready_percent = 0;
        wait_cycles(stall);
        out_ready_percent = 100;
        wait_edge(jump_step + 4);
        for (int j = 0; j < LANES + zero; j++) begin
          int lead;
          if (delivered_step[2 * j] != jump_step || first_frame_step[2 * j + 1] != jump_step + 2)
            fail($sformatf("bench: lane %0d is not given frames of steps %0d and %0d", j, jump_step, jump_step + 2));
          lead = int'(delivered_cycle[2 * j] - first_frame_cycle[2 * j + 1]);
          if (lead >= 0 && lead < 9) jump_leads[j][tag][lead] = 1;
        end
      end
    end

    // the last even frame of s must leave 0 to 8 cycles after the first odd frame of s+2 comes in
    for (int j = 0; j < LANES + zero; j++)
      for (int tag = 0; tag < 4 + zero; tag++)
        if (jump_leads[j][tag] != 9'h1FF)
          fail($sformatf("bench: the stalls give lane %0d only the leads %b at tag %0d", j, jump_leads[j][tag], tag));
    finish_run();
  endtask

  // resets
  task automatic core_reset_during(int delay, output longint asserted);
    wait_cycles(delay);
    asserted = cycle;
    core_reset();
  endtask

  task automatic test_resets();
    bit [31:0] data;
    bit [31:0] old_target;
    bit lost;
    longint asserted;
    longint released;
    int first;
    traffic_pattern = PATTERN_RANDOM;
    frames_max = 10;
    core_interleave = 1;
    core_gap_max = 1;
    for (int k = 0; k < LINKS + zero; k++) partner_delay_max[k] = 4;
    bring_up(9'h1FF);
    wait_edge(6);

    // core reset alone in mid-traffic, with a read while it lasts
    wait_cycles(below(40));
    fork
      core_reset();
      begin
        wait_cycles(5);
        cfg_read_response(ID, SLVERR, data);
      end
    join
    cfg_expect(CONTROL, 0);
    cfg_expect(STEP, 0);
    cfg_expect(WRITE_POINTER, 0);
    cfg_expect(ENABLE_SHADOW, 0);
    cfg_expect(ENABLE_ACTIVE, 0);
    cfg_expect(ERROR, 0);
    cfg_expect(LINK_ERROR, 0);
    cfg_expect(CAPTURE, 2);
    cfg_expect(clock_address(0, HIGH_LO), 0);
    bring_up(9'h1FF);
    wait_edge(6);

    // configuration reset alone in mid-traffic; the core goes on, and an access right after it is served
    wait_cycles(below(40));
    first = edge_next;
    cfg_reset();
    cfg_write(ENABLE_TARGET, 32'h77);
    cfg_expect(ENABLE_TARGET, 32'h77);
    wait_edge(first + 4);

    // both together
    fork
      core_reset();
      cfg_reset();
    join
    cfg_expect(CONTROL, 0);
    cfg_expect(ENABLE_TARGET, 0);

    // core reset in each cycle of an access
    for (int delay = 0; delay < 30 + zero; delay++) begin
      bit write;
      write = delay % 2 == 0;
      cfg_tick();
      fork
        axi_call(write, write ? CAPTURE : ID, 5, 4'hF, -1);
        core_reset_during(delay, asserted);
      join
      released = asserted + 16;
      if (axi_lost) fail("bench: access lost without a configuration reset");
      if (axi_address_cycle >= asserted + 7 && axi_address_cycle < released && axi_response != SLVERR)
        fail($sformatf("access accepted %0d cycles into a core reset answers %0d", axi_address_cycle - asserted, axi_response));
      if (axi_response != OKAY && axi_response != SLVERR) fail($sformatf("access cut by a core reset answers %0d", axi_response));
      if (!write && axi_response == OKAY && axi_read_data != {24'h4554_01, 8'(CLOCKS)}) fail($sformatf("ID reads %h around a core reset", axi_read_data));
      if (!write && axi_response == SLVERR && axi_read_data != 0) fail("a read answered SLVERR returns data");
      cfg_expect(CAPTURE, 2);
    end

    // accesses in each of the first cycles after a core reset ends
    for (int delay = 0; delay < 10 + zero; delay++) begin
      observing = 0;
      rst_core_n = 0;
      clear_core_state();
      core_on = 0;
      wait_cycles(16);
      rst_core_n = 1;
      released = cycle;
      clear_core_state();
      wait_cycles(delay);
      axi_call(1, CAPTURE, 6, 4'hF, -1);
      if (axi_address_cycle >= released + 8 && axi_response != OKAY)
        fail($sformatf("write accepted %0d cycles after a core reset ends answers %0d", axi_address_cycle - released, axi_response));
      if (axi_response == OKAY) cfg_expect(CAPTURE, 6);
      else if (axi_response == SLVERR) cfg_expect(CAPTURE, 2);
      else fail($sformatf("write after a core reset answers %0d", axi_response));
      cfg_write(CAPTURE, 2);
      core_on = 1;
    end

    // configuration reset in each cycle of an access; the next access starts as soon as it ends
    old_target = 0;
    for (int delay = 0; delay < 24 + zero; delay++) begin
      bit [31:0] target_value;
      target_value = 32'h100 + delay;
      cfg_tick();
      fork
        axi_call(1, ENABLE_TARGET, target_value, 4'hF, -1);
        begin
          wait_cycles(delay);
          cfg_reset();
        end
      join
      lost = axi_lost;
      if (!lost && axi_response != OKAY) fail($sformatf("write around a configuration reset answers %0d", axi_response));
      cfg_read(ENABLE_TARGET, data);
      if (!lost && data != target_value) fail("a write answered OKAY before a configuration reset has no effect");
      if (data != target_value && data != old_target)
        fail($sformatf("ENABLE_TARGET reads %h after a configuration reset, expected %h or %h", data, old_target, target_value));
      old_target = data;
    end

    // the same for reads, whose address the master withdraws when the reset comes
    for (int delay = 0; delay < 8 + zero; delay++) begin
      cfg_tick();
      fork
        axi_call(0, ID, 0, 0, -1);
        begin
          wait_cycles(delay);
          cfg_reset();
        end
      join
      if (!axi_lost && (axi_response != OKAY || axi_read_data != {24'h4554_01, 8'(CLOCKS)}))
        fail($sformatf("read of ID around a configuration reset answers %0d with %h", axi_response, axi_read_data));
      cfg_expect(ID, {24'h4554_01, 8'(CLOCKS)});
    end

    bring_up(9'h1FF);
    wait_edge(6);
    finish_run();
  endtask

  // the cores keep back the mark of the last released step, so the barrier waits for it
  task automatic hold_mark(output int step);
    longint start;
    core_mark_hold = 1;
    start = cycle;
    do begin
      @(negedge clk_core);
      if (cycle - start > 2000) begin
        fail("bench: the barrier does not come to rest at a held mark");
        return;
      end
    end while (core_pending || beat_last_q.size() == 0 || !beat_last_q[0] || core_step != edge_next - 1);
    step = edge_next - 1;
    wait_cycles(20);
    if (edge_next != step + 1) fail($sformatf("step %0d is released while the mark of step %0d is held", edge_next - 1, step));
  endtask

  // link 0 on from the step after a held mark
  task automatic link_join();
    int held;
    hold_mark(held);
    partner_start_on_token[0] = held + 1;
    enable_change(held + 1, 9'h101, 1);
    core_mark_hold = 0;
    wait_edge(held + 4);
    cfg_expect(ENABLE_ACTIVE, 9'h101);
  endtask

  function automatic int cancel_rank(string outcome);
    return outcome == "refused" ? 0 : outcome == "made" ? 1 : 2;
  endfunction

  task automatic test_arm_release();
    bit [31:0] status;
    bit [31:0] errors;
    bit [31:0] step;
    bit [31:0] enables;
    int held;
    int target;
    int taken;
    int refused;
    int made;
    int shortest;
    int longest;
    string cancel_outcome[int];
    string outcomes;
    traffic_pattern = PATTERN_NONE;
    bring_up(9'h100);
    wait_edge(4);

    // arm of the step after a held mark, with the mark given from well before the arm to well after it
    taken = 0;
    refused = 0;
    outcomes = "";
    for (int delay = 0; delay < 40 + zero; delay++) begin
      hold_mark(held);
      target = held + 1;
      cfg_write(ENABLE_SHADOW, 0);
      cfg_write(ENABLE_TARGET, target);
      cfg_tick();
      fork
        begin
          wait_cycles(12);
          cfg_write(ENABLE_CONTROL, 1);
        end
        begin
          wait_cycles(delay);
          core_mark_hold = 0;
        end
      join
      wait_cycles(40);
      cfg_read(STATUS, status);
      cfg_read(ERROR, errors);
      cfg_read(STEP, step);
      if (status[ENABLE_ARMED]) begin
        if (edge_next > target || step != target - 1)
          fail($sformatf("enable change to step %0d is armed (STATUS %h, ERROR %h) while steps up to %0d are released without go",
                         target, status, errors, step));
        if (!status[ENABLE_WAITING] || errors != 0)
          fail($sformatf("enable change to step %0d is held with STATUS %h, ERROR %h", target, status, errors));
        taken++;
        outcomes = {outcomes, "h"};
        cfg_expect(ENABLE_ACTIVE, 9'h100);

        // every other held change goes ahead, the rest are cancelled
        if (taken % 2 == 1) begin
          change_target = target;
          change_enables = 0;
          enable_go();
          wait_edge(target + 3);
          cfg_expect(STATUS, 0, 1 << ENABLE_ARMED);
          cfg_expect(ENABLE_ACTIVE, 0);

          // the local bit back from the step after a stop, since the barrier runs free without it
          set_run(0);
          wait_cycles(40);
          cfg_expect(STEP, edge_next - 1);
          enable_change(edge_next, 9'h100, 1);
          set_run(1);
        end else begin
          cfg_write(ENABLE_CONTROL, 4);
          cfg_expect(STATUS, 0, 1 << ENABLE_ARMED);
        end
      end else if (errors == (1 << ENABLE_PASSED)) begin
        if (edge_next <= target) fail($sformatf("arm of step %0d is refused before the step is released", target));
        clear_errors(1 << ENABLE_PASSED);
        refused++;
        outcomes = {outcomes, "p"};
      end else begin
        fail($sformatf("arm of step %0d is neither held nor refused: STATUS %h, ERROR %h", target, status, errors));
      end
      wait_edge(edge_next + 2);
      cfg_expect(ENABLE_ACTIVE, 9'h100);
    end
    $display("arm against the release of its target, mark delayed 0 to 39 cycles: %s", outcomes);
    if (taken == 0 || refused == 0) fail("bench: the arm sweep does not cross the release of its target");

    // link 0 joins with a partner one step behind, which answers token s only once token s+1 is out
    partner_lag[0] = 1;
    link_join();

    // cancel of a change with go seen, against the release of its target. Both outcomes give the same
    // pins up to the next mark, which the cores keep back until the registers have told which one it is.
    outcomes = "";
    shortest = 1 << 30;
    longest = -(1 << 30);
    for (int delay = 0; delay < 40 + zero; delay++) begin
      longint cancel_cycle;
      int lead;
      string outcome;
      hold_mark(held);
      target = held + 1;
      if (partner_sent_step[0] < held) fail($sformatf("bench: link 0 has not sent token %0d", held));
      cfg_write(ENABLE_SHADOW, 9'h100);
      cfg_write(ENABLE_TARGET, target);
      cfg_write(ENABLE_CONTROL, 1);
      cfg_write(ENABLE_CONTROL, 2);
      cfg_expect(STATUS, 1 << ENABLE_ARMED, (1 << ENABLE_ARMED) | (1 << ENABLE_WAITING));
      cfg_tick();
      fork
        begin
          wait_cycles(12);
          cfg_write(ENABLE_CONTROL, 4);
          cancel_cycle = axi_write_cycle;
        end
        begin
          wait_cycles(delay);
          core_mark_hold = 0;
          wait (core_mark_step >= held);
          core_mark_hold = 1;
        end
      join
      wait_cycles(40);
      if (edge_next != target + 1) fail($sformatf("the barrier is at step %0d with the mark of step %0d held", edge_next - 1, target));
      lead = int'(edge_cycle - cancel_cycle);
      cfg_read(STATUS, status);
      cfg_read(ERROR, errors);
      cfg_read(ENABLE_ACTIVE, enables);
      if (status[ENABLE_ARMED]) fail($sformatf("enable change to step %0d stays armed after its cancel: STATUS %h", target, status));
      if (enables == 9'h100) begin
        if (errors != 0 && errors != (1 << CONTROL_REFUSED))
          fail($sformatf("enable change to step %0d is made and its cancel sets ERROR %h", target, errors));
        change_step.push_back(target);
        change_set.push_back(9'h100);
        outcome = errors != 0 ? "refused" : "made";
        if (errors != 0) clear_errors(errors);
      end else if (enables == 9'h101) begin
        if (errors != 0) fail($sformatf("cancel of the change to step %0d wins and sets ERROR %h", target, errors));
        outcome = "cancelled";
      end else begin
        fail($sformatf("ENABLE_ACTIVE reads %h after a cancel that met step %0d", enables, target));
      end
      if (cancel_outcome.exists(lead) && cancel_outcome[lead] != outcome)
        fail($sformatf("cancels written %0d cycles before the edge beat of their target end %s and then %s",
                       lead, cancel_outcome[lead], outcome));
      cancel_outcome[lead] = outcome;
      if (lead < shortest) shortest = lead;
      if (lead > longest) longest = lead;
      outcomes = {outcomes, outcome.substr(0, 0)};

      // token target+1 on link 0 follows the outcome that the registers gave
      core_mark_hold = 0;
      wait_edge(target + 4);
      if (enables == 9'h100) link_join();
    end
    $display("cancel against the release of its target, mark delayed 0 to 39 cycles: %s", outcomes);

    // from the latest cancel to the earliest: refused, then at most one lead that makes the change
    // without a flag, then cancelled
    made = 0;
    for (int lead = shortest; lead <= longest; lead++) begin
      if (!cancel_outcome.exists(lead)) begin
        fail($sformatf("bench: the cancel sweep misses a cancel %0d cycles before the edge beat of its target", lead));
        break;
      end
      if (lead > shortest && cancel_rank(cancel_outcome[lead]) < cancel_rank(cancel_outcome[lead - 1]))
        fail($sformatf("a cancel written %0d cycles before the edge beat of its target ends %s, one written %0d cycles before ends %s",
                       lead, cancel_outcome[lead], lead - 1, cancel_outcome[lead - 1]));
      if (cancel_outcome[lead] == "made") made++;
      if (made > 1) begin
        fail($sformatf("cancels written %0d and %0d cycles before the edge beat of their target both let the change through without a flag",
                       lead - 1, lead));
        break;
      end
    end
    if (cancel_outcome[shortest] != "refused" || cancel_outcome[longest] != "cancelled")
      fail("bench: the cancel sweep does not cross the release of its target");
    finish_run();
  endtask

  task automatic test_reset_pins();
    int core_resets_met;
    traffic_pattern = PATTERN_RANDOM;
    frames_min = FRAME_LIMIT;
    frames_max = FRAME_LIMIT;
    core_interleave = 1;

    // core resets at varied cycles with every link at full rate both ways
    for (int round = 0; round < 8 + zero; round++) begin
      bring_up(9'h1FF);
      wait_edge(2);
      wait_cycles(below(400));
      core_reset();
    end
    core_resets_met = resets_in_traffic;
    $display("%0d of 8 core resets came within two cycles of a link credit or valid", core_resets_met);
    if (core_resets_met < 4) fail($sformatf("bench: only %0d of 8 core resets met link traffic", core_resets_met));

    bring_up(9'h1FF);
    wait_edge(4);
    finish_run();
  endtask

  task automatic run_test();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "resets": test_resets();
      "order": test_order();
      "schedule": test_schedule();
      "enables": test_enables();
      "errors": test_errors();
      "bist": test_bist();
      "axi": test_axi();
      "traffic": test_traffic();
      "arm_release": test_arm_release();
      "reset_pins": test_reset_pins();
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase
  endtask

  // watchdog
  initial begin
    longint limit;
    limit = 400000;
    void'($value$plusargs("cycles=%d", limit));
    wait (period_ns > 0.0);
    #(period_ns * limit);
    show_state();
    fail($sformatf("watchdog: no verdict after %0d cycles (next edge %0d)", limit, edge_next));
  end

  initial begin
    zero = 0;
    failed = 0;
    cycle = 0;
    seed = 1;
    test_name = "";
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (seed * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    live = new();
    core_low = 0;
    core_high = 0;
    cfg_low = 0;
    reset_seen = 0;
    observing = 0;
    bist_hold = 0;
    capture_hold = 0;
    garbage_in_reset = 0;
    link_reset_last = 1;
    link_quiet_cycles = 0;
    resets_in_traffic = 0;
    core_on = 0;
    clear_core_state();
    out_ready_percent = 100;
    core_mark_hold = 0;
    core_gap_max = 0;
    core_interleave = 0;
    frames_min = 0;
    frames_none_percent = 0;
    inject_bad_token_link = -1;
    inject_repeat_link = -1;
    inject_over_link = -1;
    traffic_pattern = PATTERN_NONE;
    frames_max = 0;
    token_like_percent = 0;
    traffic_quiet = 0;
    jump_step = -10;
    measure = 0;
    measure_from = 0;
    in_bits = 0;
    in_cycles = 0;
    in_first = 0;
    in_open = 0;
    turnaround_sum = 0;
    turnaround_count = 0;
    latency_mode = 0;
    latency_count = 0;
    latency_max = 0;
    latency_step = -1;
    held_back = 0;
    axi_address_cycle = 0;
    axi_write_cycle = 0;
    axi_bready_hold = 0;
    for (int k = 0; k < LINKS + zero; k++) begin
      partner_return_every[k] = 1;
      partner_return_percent[k] = 100;
      partner_delay_max[k] = 0;
      partner_lag[k] = 0;
      core_extra_count[k] = 0;
      core_extra_step[k] = -1;
      link_in_valid[k] = 0;
      link_in_token[k] = 0;
      link_in_flit[k] = 0;
      link_out_credit[k] = 0;
    end
    local_in_valid = 0;
    local_in_data = 0;
    local_in_lane_valid = 0;
    local_in_lane_link = 0;
    local_in_last = 0;
    local_out_ready = 0;
    cfg_awvalid = 0;
    cfg_awaddr = 0;
    cfg_wvalid = 0;
    cfg_wdata = 0;
    cfg_wstrb = 0;
    cfg_bready = 0;
    cfg_arvalid = 0;
    cfg_araddr = 0;
    cfg_rready = 0;
    scan_en = 0;
    test_mode = 0;
    scan_in = 0;
    test_bist_start = 0;
    rst_core_n = 0;
    rst_cfg_n = 0;
    if (test_name == "resets") garbage_in_reset = 1;
    bench_ready = 1;

    for (int i = 0; i < 5 + zero; i++) check_model_against(model_cases[i]);

    // both resets at their minimum length: 16 clk_core cycles, which is 8 clk_cfg cycles
    wait_cycles(16);
    rst_core_n = 1;
    rst_cfg_n = 1;
    wait_cycles(12);
    core_on = 1;
    run_test();
  end

endmodule
