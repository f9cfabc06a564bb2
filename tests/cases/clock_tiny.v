module clock_tiny_mux (
  input  clk_function,
  input  clk_shift,
  input  select_shift,
  output clk_out
);

  wire select_function;

  INVx2_ASAP7_75t_R u_invert (
    .A (select_shift),
    .Y (select_function)
  );

  AO22x2_ASAP7_75t_R u_cell (
    .A1 (clk_function),
    .A2 (select_function),
    .B1 (clk_shift),
    .B2 (select_shift),
    .Y  (clk_out)
  );

endmodule

module clock_tiny_group #(
  parameter WIDTH = 16,
  parameter DEPTH = 3
) (
  input              clk,
  input  [WIDTH-1:0] data_in,
  output [WIDTH-1:0] data_out
);

  reg [WIDTH-1:0] stage_reg [0:DEPTH-1];
  integer index;

  always @(posedge clk) begin
    stage_reg[0] <= data_in;
    for (index = 1; index < DEPTH; index = index + 1) begin
      stage_reg[index] <= stage_reg[index-1] ^ {stage_reg[index-1][WIDTH-2:0], stage_reg[index-1][WIDTH-1]};
    end
  end

  assign data_out = stage_reg[DEPTH-1];

endmodule

module clock_tiny (
  input         clk_core,
  input         clk_cfg,
  input         scan_clk0,
  input         scan_clk1,
  input         scan_clk2,
  input         scan_clk3,
  input         test_mode,
  input         scan_en,
  input  [15:0] link0_in_flit,
  output [15:0] link0_out_flit,
  input  [15:0] local_in_data,
  output [15:0] local_out_data,
  input  [7:0]  cfg_wdata,
  output [7:0]  cfg_rdata
);

  wire shift_enable = test_mode & scan_en;
  wire clk_group0;
  wire clk_group1;
  wire clk_group2;
  wire clk_group3;
  wire clk_cfg_tree;

  clock_tiny_mux u_clock_mux_core0 (.clk_function(clk_core), .clk_shift(scan_clk0), .select_shift(shift_enable), .clk_out(clk_group0));
  clock_tiny_mux u_clock_mux_core1 (.clk_function(clk_core), .clk_shift(scan_clk1), .select_shift(shift_enable), .clk_out(clk_group1));
  clock_tiny_mux u_clock_mux_core2 (.clk_function(clk_core), .clk_shift(scan_clk2), .select_shift(shift_enable), .clk_out(clk_group2));
  clock_tiny_mux u_clock_mux_core3 (.clk_function(clk_core), .clk_shift(scan_clk3), .select_shift(shift_enable), .clk_out(clk_group3));
  clock_tiny_mux u_clock_mux_cfg (.clk_function(clk_cfg), .clk_shift(scan_clk3), .select_shift(shift_enable), .clk_out(clk_cfg_tree));

  wire [15:0] ingress;
  wire [15:0] egress;
  wire [15:0] local_ingress;
  wire [15:0] local_egress;
  wire [7:0]  cfg_stage;

  // each group hands its data to the next, so every crossing is a short hold path
  clock_tiny_group u_link_in (.clk(clk_group0), .data_in(link0_in_flit), .data_out(ingress));
  clock_tiny_group u_link_out (.clk(clk_group1), .data_in(ingress ^ local_egress), .data_out(egress));
  clock_tiny_group u_local_in (.clk(clk_group2), .data_in(local_in_data), .data_out(local_ingress));
  clock_tiny_group u_local_out (.clk(clk_group3), .data_in(local_ingress ^ {cfg_stage, cfg_stage}), .data_out(local_egress));
  clock_tiny_group #(.WIDTH(8)) u_cfg (.clk(clk_cfg_tree), .data_in(cfg_wdata), .data_out(cfg_stage));

  assign link0_out_flit = egress;
  assign local_out_data = local_egress;
  assign cfg_rdata = cfg_stage;

endmodule
