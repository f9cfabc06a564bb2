`timescale 1ps / 1ps

module capture_tb;

  // CHAINS, LONGEST, SEED, PULSES, and LENGTHS, FIRST_PHASES and LAST_PHASES packed with chain 0 lowest
  `include "capture_chains.svh"
  `include "capture_ports.svh"
  `include "clocks.svh"
  `include "axi.svh"

  localparam int SHIFT_PERIOD = 5000;
  localparam int PHASE_STEP = 1250;
  localparam int BIT_LEAD = 1000;
  localparam int SETTLE = 8;
  localparam int WINDOW = SETTLE + PULSES + 6;
  localparam int FLOPS = CHAINS * LONGEST;

  etu dut (.*);

  // scan_state(), deposit_state(), fill_memories() and the five mux outputs
  `include "capture_state.svh"

  bit reference;
  string unload_path;
  int errors = 0;

  task automatic error(string text);
    errors++;
    if (errors <= 40)
      $display("capture: error %s", text);
  endtask

  // shift clocks
  task automatic shift(int cycles);
    fork
      repeat (cycles) begin
        scan_clk0 = 1;
        #(SHIFT_PERIOD / 2) scan_clk0 = 0;
        #(SHIFT_PERIOD / 2);
      end
      begin
        #(PHASE_STEP);
        repeat (cycles) begin
          scan_clk1 = 1;
          #(SHIFT_PERIOD / 2) scan_clk1 = 0;
          #(SHIFT_PERIOD / 2);
        end
      end
      begin
        #(2 * PHASE_STEP);
        repeat (cycles) begin
          scan_clk2 = 1;
          #(SHIFT_PERIOD / 2) scan_clk2 = 0;
          #(SHIFT_PERIOD / 2);
        end
      end
      begin
        #(3 * PHASE_STEP);
        repeat (cycles) begin
          scan_clk3 = 1;
          #(SHIFT_PERIOD / 2) scan_clk3 = 0;
          #(SHIFT_PERIOD / 2);
        end
      end
    join
  endtask

  // chain ends
  // Bit k goes on scan_in 1 ns before edge k of the first flop's phase. The
  // flop at position p ends the load holding the bit given at edge
  // LONGEST-1-p, inverted p+1 times. Before edge k of the last flop's phase
  // scan_out shows position L-1-k of the state, inverted k times.
  logic [FLOPS-1:0] load_bits;
  logic [FLOPS-1:0] unload_bits;
  bit loading;
  longint shift_origin;
  event shift_start;

  for (genvar chain = 0; chain < CHAINS; chain++) begin : chain_end
    localparam int LENGTH = LENGTHS[16 * chain +: 16];
    localparam int FIRST = FIRST_PHASES[4 * chain +: 4];
    localparam int LAST = LAST_PHASES[4 * chain +: 4];

    always @(shift_start) begin
      for (int cycle = 0; cycle < LONGEST; cycle++) begin
        int position;
        position = LONGEST - 1 - cycle;
        #(shift_origin + cycle * SHIFT_PERIOD + FIRST * PHASE_STEP - BIT_LEAD - $time);
        if (loading && position < LENGTH)
          scan_in[chain] = load_bits[chain * LONGEST + position] ^ ((position + 1) % 2);
        else
          scan_in[chain] = 1'b0;
      end
    end

    always @(shift_start) begin
      for (int cycle = 0; cycle < LENGTH; cycle++) begin
        #(shift_origin + cycle * SHIFT_PERIOD + LAST * PHASE_STEP - BIT_LEAD - $time);
        unload_bits[chain * LONGEST + LENGTH - 1 - cycle] = scan_out[chain] ^ (cycle % 2);
      end
    end
  end

  task automatic shift_chains(bit load);
    loading = load;
    shift_origin = $time + 2 * SHIFT_PERIOD;
    -> shift_start;
    #(2 * SHIFT_PERIOD);
    shift(LONGEST);
    #(SHIFT_PERIOD);
  endtask

  // capture pulses at the mux outputs
  bit watching = 0;
  int pulses [5];
  int first_edge [5];
  int unknown_clock [5];
  wire [4:0] mux_out = {u_clock_mux_cfg_out, u_clock_mux_core3_out, u_clock_mux_core2_out,
                        u_clock_mux_core1_out, u_clock_mux_core0_out};
  string mux_name [5] = '{"u_clock_mux_core0", "u_clock_mux_core1", "u_clock_mux_core2",
                          "u_clock_mux_core3", "u_clock_mux_cfg"};

  for (genvar mux = 0; mux < 5; mux++) begin : pulse_count
    always @(mux_out[mux]) begin
      if (watching && mux_out[mux] === 1'b1) begin
        pulses[mux]++;
        if (pulses[mux] == 1)
          first_edge[mux] = core_edge;
      end
      if (watching && $isunknown(mux_out[mux]))
        unknown_clock[mux]++;
    end
  end

  // The window opens SETTLE edges after scan_en falls, and clk_cfg passes on
  // the odd core edges within it.
  function automatic int cfg_pulses();
    int count = 0;
    for (int edge_index = SETTLE + 1; edge_index <= SETTLE + PULSES; edge_index++)
      count += edge_index % 2;
    return count;
  endfunction

  function automatic int cfg_first();
    return (SETTLE + 1) % 2 ? SETTLE + 1 : SETTLE + 2;
  endfunction

  task automatic check_pulses();
    for (int mux = 0; mux < 5; mux++) begin
      int expected = mux < 4 ? PULSES : cfg_pulses();
      int first = mux < 4 ? SETTLE + 1 : cfg_first();
      if (unknown_clock[mux] > 0)
        error($sformatf("%s went to X %0d times", mux_name[mux], unknown_clock[mux]));
      if (pulses[mux] == 0 && expected > 0)
        error($sformatf("%s gave no capture pulse, expected %0d", mux_name[mux], expected));
      else if (pulses[mux] != expected)
        error($sformatf("%s gave %0d capture pulses, expected %0d", mux_name[mux], pulses[mux], expected));
      if (pulses[mux] > 0 && first_edge[mux] <= SETTLE)
        error($sformatf("%s gave its first capture pulse on clk_core edge %0d after scan_en fell, before scan_en had been low for %0d cycles",
                        mux_name[mux], first_edge[mux], SETTLE));
      else if (pulses[mux] > 0 && first_edge[mux] != first)
        error($sformatf("%s gave its first capture pulse on clk_core edge %0d after scan_en fell, expected edge %0d",
                        mux_name[mux], first_edge[mux], first));
      $display("capture: %s %0d pulses from clk_core edge %0d after scan_en fell", mux_name[mux], pulses[mux],
               pulses[mux] > 0 ? first_edge[mux] : 0);
    end
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    logic [FLOPS-1:0] loaded;
    logic [FLOPS-1:0] captured;
    bit answered;
    int seed;
    int wrong;
    int changed;
    int file;
    string mode;
    string how;

    if (!$value$plusargs("mode=%s", mode))
      mode = "capture";
    reference = mode == "reference";
    how = $sformatf("in %0d shift cycles", LONGEST);
    if (reference)
      how = "by deposit";
    if (!$value$plusargs("unload=%s", unload_path))
      unload_path = "capture.unload";
    seed = SEED;
    for (int bit_index = 0; bit_index < FLOPS; bit_index++)
      load_bits[bit_index] = $random(seed);
    fill_memories();

    // function mode, resets and CAPTURE
    fork
      functional_clocks(4000);
      begin
        repeat (24) @(negedge clk_core);
        rst_core_n = 1;
        rst_cfg_n = 1;
        repeat (24) @(negedge clk_core);
        axi_access(1, CAPTURE, PULSES, response, data, answered);
        if (!answered || response !== OKAY)
          error($sformatf("write of CAPTURE answered %0d with response %b", answered, response));
        axi_access(0, CAPTURE, 0, response, data, answered);
        if (!answered || response !== OKAY || data !== PULSES)
          error($sformatf("CAPTURE reads %h with response %b", data, response));
        repeat (8) @(negedge clk_core);
        clocks_stop = 1;
      end
    join

    // load
    #(SHIFT_PERIOD);
    test_mode = 1;
    scan_en = 1;
    #(SHIFT_PERIOD);
    if (reference) begin
      deposit_state(load_bits);
      #(SHIFT_PERIOD);
    end else begin
      shift_chains(1);
    end
    loaded = scan_state();
    wrong = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTHS[16 * chain +: 16]; position++)
        if (loaded[chain * LONGEST + position] !== load_bits[chain * LONGEST + position]) begin
          wrong++;
          if (wrong <= 8)
            error($sformatf("load chain %0d position %0d holds %b, expected %b", chain, position,
                            loaded[chain * LONGEST + position], load_bits[chain * LONGEST + position]));
        end
    if (wrong > 0)
      error($sformatf("load left %0d flops wrong", wrong));
    $display("capture: load %s, %0d flops wrong", how, wrong);

    // capture
    // The shift clocks are low from here until scan_en rises again, and any
    // edge on a mux output in that time is counted. The reference run opens
    // the capture gates with test_mode low and gives the ports only the edges
    // of the window, a plain functional capture.
    watching = 1;
    #(SHIFT_PERIOD);
    scan_en = 0;
    #(CORE_PERIOD / 2);
    if (reference)
      test_mode = 0;
    #(CORE_PERIOD / 2);
    if (reference)
      functional_clocks(WINDOW, SETTLE + 1, SETTLE + PULSES);
    else
      functional_clocks(WINDOW);
    #(CORE_PERIOD);
    test_mode = 1;
    #(CORE_PERIOD);
    scan_en = 1;
    #(SHIFT_PERIOD);
    watching = 0;
    check_pulses();

    // unload
    captured = scan_state();
    if (reference)
      unload_bits = captured;
    else
      shift_chains(0);
    wrong = 0;
    changed = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      for (int position = 0; position < LENGTHS[16 * chain +: 16]; position++) begin
        int index;
        index = chain * LONGEST + position;
        changed += captured[index] !== loaded[index];
        if (unload_bits[index] !== captured[index]) begin
          wrong++;
          if (wrong <= 8)
            error($sformatf("unload chain %0d position %0d gave %b, the flop held %b", chain, position,
                            unload_bits[index], captured[index]));
        end
      end
    if (wrong > 0)
      error($sformatf("unload gave %0d bits other than the captured state", wrong));
    if (reference)
      how = "read from the flops";
    $display("capture: unload %s, %0d bits other than the flops held", how, wrong);

    file = $fopen(unload_path, "w");
    for (int chain = 0; chain < CHAINS; chain++) begin
      $fwrite(file, "%0d ", chain);
      for (int position = 0; position < LENGTHS[16 * chain +: 16]; position++)
        $fwrite(file, "%b", unload_bits[chain * LONGEST + position]);
      $fwrite(file, "\n");
    end
    $fclose(file);
    $display("capture: changed %0d of the loaded flops", changed);
    $display("capture: end of the %s run, %0d errors", mode, errors);
    $finish;
  end

endmodule
