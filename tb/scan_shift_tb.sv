`timescale 1ps / 1ps

module scan_shift_tb;

  // CHAINS, SEED, and LENGTHS, FIRST_PHASES and LAST_PHASES packed with chain 0 lowest
  `include "scan_chains.svh"

  localparam int PERIOD = 5000;
  localparam int PHASE_STEP = 1250;
  localparam int PORT_DELAY = 2250;
  localparam int MIN_CHECKED = 64;
  localparam int CYCLES = cycles();

  function automatic int cycles();
    int longest = 0;
    for (int chain = 0; chain < CHAINS; chain++)
      if (LENGTHS[16 * chain +: 16] > longest)
        longest = LENGTHS[16 * chain +: 16];
    return longest + 2 * (longest < MIN_CHECKED ? MIN_CHECKED : longest) + 3;
  endfunction

  logic [3:0] scan_clk = '0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  etu dut (
    .clk_core(1'b0),
    .clk_cfg(1'b0),
    .scan_clk0(scan_clk[0]),
    .scan_clk1(scan_clk[1]),
    .scan_clk2(scan_clk[2]),
    .scan_clk3(scan_clk[3]),
    .rst_core_n(1'b1),
    .rst_cfg_n(1'b1),
    .scan_en(1'b1),
    .test_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // shift clocks
  // The first rising edges come one period in, after scan_en and test_mode
  // have settled through the clock muxes and gates.
  for (genvar phase = 0; phase < 4; phase++) begin : shift_clock
    initial begin
      #(PERIOD + phase * PHASE_STEP);
      forever begin
        scan_clk[phase] = 1'b1;
        #(PERIOD / 2);
        scan_clk[phase] = 1'b0;
        #(PERIOD / 2);
      end
    end
  end

  int checked = 0;
  int unknown = 0;
  int mismatched = 0;
  int flush_wrong = 0;
  int random_wrong = 0;
  int finished = 0;

  // Bit n goes on scan_in 2.25 ns after edge n of the first flop's phase and
  // reaches scan_out after edge n + LENGTH of the last flop's phase. Every SDFH
  // stage inverts, so an odd chain returns the complement. A short chain is
  // checked over at least MIN_CHECKED bits. The random pattern follows
  // CHECKED bits of 0011 flush without a gap and unloads them.
  for (genvar chain = 0; chain < CHAINS; chain++) begin : shift_chain
    localparam int LENGTH = LENGTHS[16 * chain +: 16];
    localparam int APPLY = FIRST_PHASES[4 * chain +: 4] * PHASE_STEP + PORT_DELAY;
    localparam int STROBE = LAST_PHASES[4 * chain +: 4] * PHASE_STEP + PORT_DELAY;
    localparam int CHECKED = LENGTH < MIN_CHECKED ? MIN_CHECKED : LENGTH;
    logic flush [0:CHECKED - 1];
    logic pattern [0:LENGTH + CHECKED - 1];
    int seed = SEED + chain;
    int flush_errors = 0;
    int random_errors = 0;

    task automatic check(input string name, input int bit_index, input logic expected,
                         inout int errors);
      checked++;
      if (scan_out[chain] !== expected) begin
        if ($isunknown(scan_out[chain]))
          unknown++;
        else
          mismatched++;
        if (errors < 4)
          $display("scan_shift: chain %0d %s bit %0d: scan_out %b, expected %b",
                   chain, name, bit_index, scan_out[chain], expected);
        errors++;
      end
    endtask

    initial begin
      for (int bit_index = 0; bit_index < CHECKED; bit_index++)
        flush[bit_index] = bit_index % 4 >= 2;
      for (int bit_index = 0; bit_index < LENGTH + CHECKED; bit_index++)
        pattern[bit_index] = $random(seed);
      fork
        begin
          #APPLY;
          for (int bit_index = 0; bit_index < CHECKED; bit_index++) begin
            scan_in[chain] = flush[bit_index];
            #PERIOD;
          end
          for (int bit_index = 0; bit_index < LENGTH + CHECKED; bit_index++) begin
            scan_in[chain] = pattern[bit_index];
            #PERIOD;
          end
        end
        begin
          #(LENGTH * PERIOD + STROBE);
          for (int bit_index = 0; bit_index < CHECKED; bit_index++) begin
            check("flush", bit_index, flush[bit_index] ^ LENGTH % 2, flush_errors);
            #PERIOD;
          end
          for (int bit_index = 0; bit_index < CHECKED; bit_index++) begin
            check("random", bit_index, pattern[bit_index] ^ LENGTH % 2, random_errors);
            #PERIOD;
          end
          if (flush_errors > 0)
            $display("scan_shift: chain %0d length %0d failed %0d of %0d flush bits",
                     chain, LENGTH, flush_errors, CHECKED);
          if (random_errors > 0)
            $display("scan_shift: chain %0d length %0d failed %0d of %0d random bits",
                     chain, LENGTH, random_errors, CHECKED);
          flush_wrong += flush_errors;
          random_wrong += random_errors;
          finished++;
        end
      join
    end
  end

  initial begin
    #(CYCLES * PERIOD);
    if (finished != CHAINS)
      $display("scan_shift: FAIL, %0d of %0d chains finished", finished, CHAINS);
    else if (unknown + mismatched > 0)
      $display("scan_shift: FAIL, %0d of %0d bits wrong (%0d unknown, %0d mismatched), ",
               unknown + mismatched, checked, unknown, mismatched,
               "%0d in the flush and %0d in the random pattern", flush_wrong, random_wrong);
    else
      $display("scan_shift: PASS, %0d chains, flush and random pattern, ", CHAINS,
               "%0d bits unloaded, %0d cycles", checked, CYCLES);
    $finish;
  end

endmodule
