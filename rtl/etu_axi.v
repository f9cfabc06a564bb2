module etu_axi (
  input             clk,
  input             reset,
  input             shift_enable,

  // axi4-lite slave
  input             cfg_awvalid,
  output reg        cfg_awready,
  input      [11:0] cfg_awaddr,
  input             cfg_wvalid,
  output reg        cfg_wready,
  input      [31:0] cfg_wdata,
  input      [3:0]  cfg_wstrb,
  output reg        cfg_bvalid,
  input             cfg_bready,
  output     [1:0]  cfg_bresp,
  input             cfg_arvalid,
  output reg        cfg_arready,
  input      [11:0] cfg_araddr,
  output reg        cfg_rvalid,
  input             cfg_rready,
  output     [31:0] cfg_rdata,
  output     [1:0]  cfg_rresp,

  // request to the core, a level held until the acknowledgement
  output reg        request,
  output reg        request_write,
  output reg [11:2] request_address,
  output     [31:0] request_data,
  input             acknowledge,
  input             response_error,
  input      [31:0] response_data,
  input             core_ready
);

  localparam RESPONSE_OKAY = 2'd0;
  localparam RESPONSE_SLVERR = 2'd2;
  localparam RESPONSE_DECERR = 2'd3;

  localparam STATE_IDLE = 3'd0;
  localparam STATE_WRITE = 3'd1;
  localparam STATE_READ = 3'd2;
  localparam STATE_PENDING = 3'd3;
  localparam STATE_REQUEST = 3'd4;
  localparam STATE_RESPONSE = 3'd5;

  // last stage of the configuration reset tree
  reg reset_stage;

  always @(posedge clk) begin
    reset_stage <= reset;
  end

  reg [2:0]  state;
  reg        address_taken;
  reg        data_taken;
  reg        unaligned;
  reg        strobe_error;
  reg [1:0]  response;
  reg [31:0] data;

  // handshakes
  wire address_handshake = cfg_awvalid & cfg_awready;
  wire data_handshake = cfg_wvalid & cfg_wready;
  wire read_handshake = cfg_arvalid & cfg_arready;
  wire write_complete = (address_taken | address_handshake) & (data_taken | data_handshake);
  wire response_taken = (cfg_bvalid & cfg_bready) | (cfg_rvalid & cfg_rready);

  // answers, a core reset seen at the core overrides everything else
  wire       local_error = ~core_ready | (request_write & strobe_error) | unaligned;
  wire       core_answer = state == STATE_REQUEST && core_ready && acknowledge;
  wire       local_answer = (state == STATE_PENDING && local_error) || (state == STATE_REQUEST && ~core_ready);
  wire [1:0] local_response = (~core_ready | (request_write & strobe_error)) ? RESPONSE_SLVERR : RESPONSE_DECERR;

  // access control
  always @(posedge clk) begin
    if (reset_stage) begin
      state <= STATE_IDLE;
      cfg_awready <= 1'b0;
      cfg_wready <= 1'b0;
      cfg_arready <= 1'b0;
      cfg_bvalid <= 1'b0;
      cfg_rvalid <= 1'b0;
      address_taken <= 1'b0;
      data_taken <= 1'b0;
      request <= 1'b0;
    end else begin
      case (state)
        STATE_IDLE: begin
          address_taken <= 1'b0;
          data_taken <= 1'b0;
          if (cfg_awvalid | cfg_wvalid) begin
            state <= STATE_WRITE;
            cfg_awready <= 1'b1;
            cfg_wready <= 1'b1;
          end else if (cfg_arvalid) begin
            state <= STATE_READ;
            cfg_arready <= 1'b1;
          end
        end
        STATE_WRITE: begin
          if (address_handshake) begin
            address_taken <= 1'b1;
            cfg_awready <= 1'b0;
          end
          if (data_handshake) begin
            data_taken <= 1'b1;
            cfg_wready <= 1'b0;
          end
          if (write_complete)
            state <= STATE_PENDING;
        end
        STATE_READ: begin
          if (read_handshake) begin
            cfg_arready <= 1'b0;
            state <= STATE_PENDING;
          end
        end
        STATE_PENDING: begin
          if (local_error) begin
            state <= STATE_RESPONSE;
            cfg_bvalid <= request_write;
            cfg_rvalid <= ~request_write;
          end else begin
            state <= STATE_REQUEST;
            request <= 1'b1;
          end
        end
        STATE_REQUEST: begin
          if (~core_ready | acknowledge) begin
            state <= STATE_RESPONSE;
            request <= 1'b0;
            cfg_bvalid <= request_write;
            cfg_rvalid <= ~request_write;
          end
        end
        default: begin
          if (response_taken) begin
            state <= STATE_IDLE;
            cfg_bvalid <= 1'b0;
            cfg_rvalid <= 1'b0;
          end
        end
      endcase
    end
  end

  // access registers
  wire access_clock;

  etu_clock_gate u_gate_access (
    .clk         (clk),
    .enable      (address_handshake | read_handshake),
    .test_enable (shift_enable),
    .clk_gated   (access_clock)
  );

  always @(posedge access_clock) begin
    if (address_handshake) begin
      request_write <= 1'b1;
      request_address <= cfg_awaddr[11:2];
      unaligned <= |cfg_awaddr[1:0];
    end else begin
      request_write <= 1'b0;
      request_address <= cfg_araddr[11:2];
      unaligned <= |cfg_araddr[1:0];
    end
  end

  always @(posedge clk) begin
    if (data_handshake)
      strobe_error <= cfg_wstrb != 4'hF;
  end

  // response
  always @(posedge clk) begin
    if (reset_stage)
      response <= RESPONSE_OKAY;
    else if (core_answer)
      response <= response_error ? RESPONSE_DECERR : RESPONSE_OKAY;
    else if (local_answer)
      response <= local_response;
  end

  // shared data register, write data towards the core and read data back
  wire data_clock;
  wire data_load = data_handshake | ((core_answer | local_answer) & ~request_write);

  etu_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (data_load | reset_stage),
    .test_enable (shift_enable),
    .clk_gated   (data_clock)
  );

  always @(posedge data_clock) begin
    if (reset_stage)
      data <= 32'd0;
    else if (data_handshake)
      data <= cfg_wdata;
    else if (core_answer)
      data <= response_data;
    else
      data <= 32'd0;
  end

  assign request_data = data;
  assign cfg_bresp = response;
  assign cfg_rresp = response;
  assign cfg_rdata = data;

endmodule
