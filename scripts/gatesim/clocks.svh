  localparam int CORE_PERIOD = 1000;

  // core edges numbered from 1, clk_cfg rising with the odd ones
  int core_edge = 0;
  bit clocks_stop = 0;

  // Only the edges from first_pass to last_pass are given, so that a window
  // of pulses can be cut out of the free-running waveform. clk_cfg still
  // falls on every even edge time, and both clocks end low.
  task automatic functional_clocks(int cycles, int first_pass = 1, int last_pass = 1 << 30);
    clocks_stop = 0;
    for (int edge_index = 1; edge_index <= cycles && !clocks_stop; edge_index++) begin
      core_edge = edge_index;
      if (edge_index % 2 == 0)
        clk_cfg = 0;
      if (edge_index >= first_pass && edge_index <= last_pass) begin
        clk_core = 1;
        if (edge_index % 2 == 1)
          clk_cfg = 1;
      end
      #(CORE_PERIOD / 2);
      clk_core = 0;
      #(CORE_PERIOD / 2);
    end
    clk_cfg = 0;
  endtask
