  localparam logic [11:0] ID = 12'h000;
  localparam logic [11:0] STATUS = 12'h008;
  localparam logic [11:0] CAPTURE = 12'h01C;
  localparam logic [11:0] BIST_CONTROL = 12'h040;
  localparam logic [11:0] BIST_STATUS = 12'h044;
  localparam logic [1:0] OKAY = 2'd0;

  // One access at a time. The inputs change 250 ps after a falling edge of
  // clk_cfg, where the outputs are also sampled, and a handshake seen there
  // completes at the next rising edge.
  task automatic axi_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                            output logic [1:0] response, output logic [31:0] read_data, output bit answered);
    bit address_done;
    bit data_done;
    bit done;
    int waited;
    response = 'x;
    read_data = 'x;
    answered = 0;
    @(negedge clk_cfg);
    #250;
    if (write) begin
      cfg_awaddr = address;
      cfg_awvalid = 1;
      cfg_wdata = data;
      cfg_wstrb = 4'hF;
      cfg_wvalid = 1;
    end else begin
      cfg_araddr = address;
      cfg_arvalid = 1;
    end
    cfg_bready = 1;
    cfg_rready = 1;
    address_done = 0;
    data_done = !write;
    done = 0;
    waited = 0;
    while (!done && waited < 64) begin
      bit address_now;
      bit data_now;
      bit response_now;
      address_now = write ? (cfg_awvalid && cfg_awready === 1'b1) : (cfg_arvalid && cfg_arready === 1'b1);
      data_now = cfg_wvalid && cfg_wready === 1'b1;
      response_now = write ? cfg_bvalid === 1'b1 : cfg_rvalid === 1'b1;
      if (response_now) begin
        response = write ? cfg_bresp : cfg_rresp;
        read_data = write ? '0 : cfg_rdata;
      end
      @(negedge clk_cfg);
      #250;
      if (address_now) begin
        address_done = 1;
        cfg_awvalid = 0;
        cfg_arvalid = 0;
      end
      if (data_now) begin
        data_done = 1;
        cfg_wvalid = 0;
      end
      done = response_now && address_done && data_done;
      answered = done;
      waited++;
    end
    cfg_awvalid = 0;
    cfg_wvalid = 0;
    cfg_arvalid = 0;
    cfg_bready = 0;
    cfg_rready = 0;
  endtask
