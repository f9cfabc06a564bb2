// The testbench with a value dump of the design, for power analysis only.
// Sign-off runs the testbench alone, which writes no file.
module etu_tb_vcd;

  etu_tb bench ();

  string vcd_file;

  initial begin
    if (!$value$plusargs("vcd=%s", vcd_file)) begin
      vcd_file = "etu_workload.vcd";
    end
    $dumpfile(vcd_file);
    $dumpvars(0, bench.dut);
  end

endmodule
