`timescale 1ps / 1ps

module bist_tb;

  `include "bist_ports.svh"
  `include "clocks.svh"
  `include "axi.svh"

  localparam int TAKE_LIMIT = 64;
  localparam int RUN_LIMIT = 20000;

  etu dut (.*);

  int errors = 0;

  task automatic error(string text);
    errors++;
    $display("bist: error %s", text);
  endtask

  task automatic read_register(logic [11:0] address, string name, output logic [31:0] data);
    logic [1:0] response;
    bit answered;
    axi_access(0, address, 0, response, data, answered);
    if (!answered || response !== OKAY)
      error($sformatf("read of %s answered %0d with response %b", name, answered, response));
  endtask

  initial begin
    logic [31:0] data;
    logic [1:0] response;
    bit answered;
    string start;
    int cycles;

    if (!$value$plusargs("start=%s", start))
      start = "axi";
    fork
      functional_clocks(RUN_LIMIT + 2000);
      begin
        // resets
        repeat (24) @(negedge clk_core);
        rst_core_n = 1;
        rst_cfg_n = 1;
        repeat (32) @(negedge clk_core);
        read_register(STATUS, "STATUS", data);
        if (data[5] !== 1'b1 || data[0] !== 1'b0)
          error($sformatf("STATUS reads %h before BIST, not drained and stopped", data));
        if (test_bist_done !== 1'b0 || test_bist_fail !== 1'b0)
          error($sformatf("test_bist_done %b and test_bist_fail %b after reset", test_bist_done, test_bist_fail));

        // start
        if (start == "pin") begin
          @(negedge clk_core);
          test_bist_start = 1;
          repeat (8) @(negedge clk_core);
          test_bist_start = 0;
        end else begin
          axi_access(1, BIST_CONTROL, 1, response, data, answered);
          if (!answered || response !== OKAY)
            error($sformatf("write of BIST_CONTROL answered %0d with response %b", answered, response));
        end
        cycles = 0;
        while (link_in_reset !== 1'b1 && cycles < TAKE_LIMIT) begin
          @(negedge clk_core);
          cycles++;
        end
        if (link_in_reset !== 1'b1)
          error($sformatf("the BIST start from %s is not taken, link_in_reset stays %b", start, link_in_reset));

        // run
        cycles = 0;
        while (link_in_reset === 1'b1 && test_bist_done !== 1'b1 && cycles < RUN_LIMIT) begin
          @(negedge clk_core);
          cycles++;
        end
        if (test_bist_done !== 1'b1)
          error($sformatf("BIST does not end within %0d cycles, test_bist_done %b", RUN_LIMIT, test_bist_done));
        repeat (8) @(negedge clk_core);
        if (link_in_reset !== 1'b0)
          error($sformatf("link_in_reset is %b after BIST", link_in_reset));
        read_register(BIST_STATUS, "BIST_STATUS", data);
        if (test_bist_fail !== 1'b0 || data[2] !== 1'b0 || data[17:8] !== '0)
          error($sformatf("BIST reports a fault, test_bist_done %b, test_bist_fail %b, BIST_STATUS %h (failing macros %h)",
                          test_bist_done, test_bist_fail, data, data[17:8]));
        else if (data !== 32'h2)
          error($sformatf("BIST_STATUS reads %h after BIST, expected 00000002", data));
        $display("bist: result start from %s, done after %0d cycles, test_bist_done %b, test_bist_fail %b, BIST_STATUS %h",
                 start, cycles, test_bist_done, test_bist_fail, data);
        clocks_stop = 1;
      end
    join
    $display("bist: end, %0d errors", errors);
    $finish;
  end

endmodule
