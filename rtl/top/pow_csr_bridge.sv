// ----------------------------------------------------------------------------
// pow_csr_bridge.sv  Register bridge, core clock half
// ----------------------------------------------------------------------------
module pow_csr_bridge
  import pow_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // Request from the CSR clock half, held until its response
  input  logic                  request_toggle,
  input  logic                  request_write,
  input  logic [AXI_ADDR_W-1:2] request_addr,
  input  logic [CSR_DATA_W-1:0] request_wdata,
  input  logic                  request_strobe_full,

  // Response to the CSR clock half
  output logic                  response_toggle,
  output logic [CSR_DATA_W-1:0] response_data,
  output logic [1:0]            response_code,
  output logic                  bridge_up,

  // Top registers
  output logic                  reg_access,
  output logic                  reg_write,
  output logic [CSR_ADDR_W-1:0] reg_index,
  output logic [CSR_DATA_W-1:0] reg_wdata,
  input  logic [CSR_DATA_W-1:0] reg_rdata,

  // Slice register bus
  output logic                  bus_valid,
  output logic                  bus_write,
  output logic [SLICE_W-1:0]    bus_slice,
  output logic [CSR_ADDR_W-1:0] bus_addr,
  output logic [CSR_DATA_W-1:0] bus_wdata,
  input  logic                  bus_ack,
  input  logic [CSR_DATA_W-1:0] bus_rdata
);

  localparam logic [1:0] RESPONSE_OKAY   = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  logic       request_seen;
  logic       request_new;
  logic       waiting;
  logic       top_read;
  logic [3:0] region;
  logic       region_top;
  logic       region_slice;
  logic       strobe_error;

  // A request is new while its toggle differs from the last one taken. Each
  // half clears its own toggle at its own edge, so the two can differ from
  // the bridge's reset until bridge_up rises, and nothing is taken then.
  // The request held by the slave would otherwise be issued a second time.
  assign request_new = rst_n & bridge_up & ~waiting & (request_toggle != request_seen);

  assign region = request_addr[11:8];

  assign region_top = (region == 4'd0);

  assign region_slice = (region >= 4'd1) & (region <= 4'd8);

  assign strobe_error = request_write & ~request_strobe_full;

  // Top register access in the cycle the request is taken
  assign reg_access = request_new & region_top & ~strobe_error;

  assign reg_write = request_write;

  assign reg_index = request_addr[7:2];

  assign reg_wdata = request_wdata;

  // Request and response handshake
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      request_seen    <= 1'b0;
      response_toggle <= 1'b0;
      waiting         <= 1'b0;
      top_read        <= 1'b0;
      bus_valid       <= 1'b0;
      bridge_up       <= 1'b0;
    end else begin
      bridge_up <= 1'b1;

      bus_valid <= 1'b0;

      top_read <= 1'b0;

      // A top register read answers one cycle later, from the held request address
      if (request_new) begin
        request_seen <= request_toggle;

        if (region_slice & ~strobe_error) begin
          bus_valid <= 1'b1;
          waiting   <= 1'b1;
        end else if (region_top & ~request_write) begin
          top_read <= 1'b1;
          waiting  <= 1'b1;
        end else begin
          response_toggle <= ~response_toggle;
        end
      end

      if (top_read) begin
        waiting         <= 1'b0;
        response_toggle <= ~response_toggle;
      end

      if (waiting & bus_ack) begin
        waiting         <= 1'b0;
        response_toggle <= ~response_toggle;
      end
    end
  end

  // Response data and code, held until the next response
  always_ff @(posedge clk) begin
    if (request_new) begin
      if (~region_top & ~region_slice) begin
        response_code <= RESPONSE_DECERR;
        response_data <= '0;
      end else if (strobe_error) begin
        response_code <= RESPONSE_SLVERR;
        response_data <= '0;
      end else if (region_top) begin
        response_code <= RESPONSE_OKAY;
        response_data <= '0;
      end
    end

    if (top_read) begin
      response_data <= reg_rdata;
    end

    if (waiting & bus_ack) begin
      response_code <= RESPONSE_OKAY;
      response_data <= request_write ? '0 : bus_rdata;
    end
  end

  // Slice request payload
  always_ff @(posedge clk) begin
    if (request_new) begin
      bus_write <= request_write;
      bus_slice <= SLICE_W'(region - 4'd1);
      bus_addr  <= request_addr[7:2];
      bus_wdata <= request_wdata;
    end
  end

endmodule
