// ----------------------------------------------------------------------------
// pow_csr_axi.sv  AXI4-Lite slave, CSR clock half
// ----------------------------------------------------------------------------
module pow_csr_axi
  import pow_pkg::*;
(
  input  logic                  csr_clk,
  input  logic                  rst_n,

  // AXI4-Lite
  input  logic                  axi_awvalid,
  output logic                  axi_awready,
  input  logic [AXI_ADDR_W-1:0] axi_awaddr,
  input  logic                  axi_wvalid,
  output logic                  axi_wready,
  input  logic [31:0]           axi_wdata,
  input  logic [3:0]            axi_wstrb,
  output logic                  axi_bvalid,
  input  logic                  axi_bready,
  output logic [1:0]            axi_bresp,
  input  logic                  axi_arvalid,
  output logic                  axi_arready,
  input  logic [AXI_ADDR_W-1:0] axi_araddr,
  output logic                  axi_rvalid,
  input  logic                  axi_rready,
  output logic [31:0]           axi_rdata,
  output logic [1:0]            axi_rresp,

  // Request to the core clock half
  output logic                  request_toggle,
  output logic                  request_write,
  output logic [AXI_ADDR_W-1:2] request_addr,
  output logic [CSR_DATA_W-1:0] request_wdata,
  output logic                  request_strobe_full,

  // Response from the core clock half
  input  logic                  response_toggle,
  input  logic [CSR_DATA_W-1:0] response_data,
  input  logic [1:0]            response_code,
  input  logic                  bridge_up
);

  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;

  typedef enum logic [2:0] {
    STATE_IDLE,
    STATE_ACCEPT_READ,
    STATE_ACCEPT_WRITE,
    STATE_WAIT,
    STATE_RESPOND
  } state_t;

  state_t                state;
  logic                  response_seen;
  logic                  pending_write;
  logic                  core_up;

  logic                  awvalid_in;
  logic [AXI_ADDR_W-1:2] awaddr_in;
  logic                  wvalid_in;
  logic [31:0]           wdata_in;
  logic [3:0]            wstrb_in;
  logic                  arvalid_in;
  logic [AXI_ADDR_W-1:2] araddr_in;

  // Pin registers
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      awvalid_in <= 1'b0;
      wvalid_in  <= 1'b0;
      arvalid_in <= 1'b0;
    end else begin
      awvalid_in <= axi_awvalid;
      wvalid_in  <= axi_wvalid;
      arvalid_in <= axi_arvalid;
    end
  end

  always_ff @(posedge csr_clk) begin
    awaddr_in <= axi_awaddr[AXI_ADDR_W-1:2];
    wdata_in  <= axi_wdata;
    wstrb_in  <= axi_wstrb;
    araddr_in <= axi_araddr[AXI_ADDR_W-1:2];
  end

  // The core reset reaches this half only through bridge_up, a clk register
  // that the bridge's synchronous reset clears, so every flip-flop here sees
  // its assertion at the same edge
  assign core_up = bridge_up;

  // Ready is raised for one cycle after a valid is seen, and the valid cannot drop before it
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      state          <= STATE_IDLE;
      axi_awready    <= 1'b0;
      axi_wready     <= 1'b0;
      axi_arready    <= 1'b0;
      axi_bvalid     <= 1'b0;
      axi_rvalid     <= 1'b0;
      pending_write  <= 1'b0;
    end else begin
      axi_awready <= 1'b0;
      axi_wready  <= 1'b0;
      axi_arready <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (core_up & arvalid_in) begin
            axi_arready <= 1'b1;
            state       <= STATE_ACCEPT_READ;
          end else if (core_up & awvalid_in & wvalid_in) begin
            axi_awready <= 1'b1;
            axi_wready  <= 1'b1;
            state       <= STATE_ACCEPT_WRITE;
          end
        end

        STATE_ACCEPT_READ,
        STATE_ACCEPT_WRITE: begin
          pending_write <= (state == STATE_ACCEPT_WRITE);

          if (core_up) begin
            state <= STATE_WAIT;
          end else if (state == STATE_ACCEPT_WRITE) begin
            axi_bvalid <= 1'b1;
            state      <= STATE_RESPOND;
          end else begin
            axi_rvalid <= 1'b1;
            state      <= STATE_RESPOND;
          end
        end

        STATE_WAIT: begin
          if (~core_up | (response_toggle != response_seen)) begin
            axi_bvalid <= pending_write;
            axi_rvalid <= ~pending_write;
            state      <= STATE_RESPOND;
          end
        end

        STATE_RESPOND: begin
          if ((axi_bvalid & axi_bready) | (axi_rvalid & axi_rready)) begin
            axi_bvalid <= 1'b0;
            axi_rvalid <= 1'b0;
            state      <= STATE_IDLE;
          end
        end

        default: begin
          state <= STATE_IDLE;
        end
      endcase
    end
  end

  // Handshake toggles. Only bridge_up low clears them, while the bridge holds
  // its own side cleared, so the halves agree after either reset. csr_rst_n
  // leaves them, because the bridge can still be running when the slave takes
  // that reset and would read a cleared toggle as a new request.
  always_ff @(posedge csr_clk) begin
    if (~core_up) begin
      request_toggle <= 1'b0;
      response_seen  <= 1'b0;
    end else begin
      if ((state == STATE_ACCEPT_READ) | (state == STATE_ACCEPT_WRITE)) begin
        request_toggle <= ~request_toggle;
      end

      if ((state == STATE_WAIT) & (response_toggle != response_seen)) begin
        response_seen <= response_toggle;
      end
    end
  end

  // Response payload; a transfer cut off by a core reset ends with SLVERR
  always_ff @(posedge csr_clk) begin
    if (!rst_n) begin
      axi_bresp <= '0;
      axi_rresp <= '0;
      axi_rdata <= '0;
    end else if ((state == STATE_ACCEPT_READ) | (state == STATE_ACCEPT_WRITE)) begin
      axi_bresp <= RESPONSE_SLVERR;
      axi_rresp <= RESPONSE_SLVERR;
      axi_rdata <= '0;
    end else if ((state == STATE_WAIT) & core_up & (response_toggle != response_seen)) begin
      axi_bresp <= response_code;
      axi_rresp <= response_code;
      axi_rdata <= pending_write ? '0 : response_data;
    end
  end

  // Request payload, held until the response
  always_ff @(posedge csr_clk) begin
    if (state == STATE_ACCEPT_READ) begin
      request_write       <= 1'b0;
      request_addr        <= araddr_in;
      request_wdata       <= '0;
      request_strobe_full <= 1'b1;
    end

    if (state == STATE_ACCEPT_WRITE) begin
      request_write       <= 1'b1;
      request_addr        <= awaddr_in;
      request_wdata       <= wdata_in;
      request_strobe_full <= (wstrb_in == 4'hF);
    end
  end

endmodule
