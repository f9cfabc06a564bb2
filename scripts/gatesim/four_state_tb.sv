`timescale 1ps / 1ps

module four_state_tb;

  // port variables, CONTROLS, DATA_BITS, unknown_control() and unknown_data()
  `include "four_state_ports.svh"
  `include "clocks.svh"
  `include "axi.svh"

  localparam int RESET_CYCLES = 24;
  localparam int MINIMUM_RESET = 16;
  localparam int AFTER_CYCLES = 64;

  etu dut (.*);

  int errors = 0;
  int checked = 0;
  int first_checked = 0;
  int unknown_at_start = -1;
  bit checking = 0;
  string last_found = "";

  // Every input is held at 0 from time zero. The control outputs are checked
  // at each falling edge of clk_core from the end of the minimum core reset
  // to the end of the run.
  always @(negedge clk_core) begin
    if (unknown_at_start < 0)
      unknown_at_start = unknown_controls();
    if (checking) begin
      string found;
      found = unknown_control();
      if (checked == 0)
        first_checked = core_edge;
      checked++;
      if (found != "" && found != last_found) begin
        errors++;
        if (errors <= 10)
          $display("four_state: error in clk_core cycle %0d:%s", core_edge, found);
      end
      last_found = found;
    end
  end

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    int unknown_at_end;

    fork
      functional_clocks(RESET_CYCLES + AFTER_CYCLES + 200);
      begin
        repeat (MINIMUM_RESET) @(negedge clk_core);
        #1 checking = 1;
        repeat (RESET_CYCLES - MINIMUM_RESET) @(negedge clk_core);
        rst_core_n = 1;
        rst_cfg_n = 1;
        repeat (AFTER_CYCLES / 2) @(negedge clk_core);
        axi_access(0, ID, 0, response, data, answered);
        if (!answered || response !== OKAY || $isunknown(data) || data[31:8] !== 24'h4554_01)
          begin
            errors++;
            $display("four_state: error ID reads %h with response %b", data, response);
          end
        repeat (AFTER_CYCLES / 2) @(negedge clk_core);
        #1 checking = 0;
        unknown_at_end = unknown_data();
        clocks_stop = 1;
      end
    join
    $display("four_state: result %0d control outputs (%0d unknown in the first cycle) known at %0d falling edges of clk_core from cycle %0d of reset to %0d cycles after it, ID %h, %0d of %0d data output bits unknown at the end",
             CONTROLS, unknown_at_start, checked, first_checked, AFTER_CYCLES, data, unknown_at_end, DATA_BITS);
    $display("four_state: end, %0d errors", errors);
    $finish;
  end

endmodule
