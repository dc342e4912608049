// ----------------------------------------------------------------------------
// pow_top_reset.sv  Reset synchronizers and equal-depth reset tree
// ----------------------------------------------------------------------------
module pow_top_reset
  import pow_pkg::*;
#(
  parameter int RESET_DEPTH = 3
) (
  input  logic              clk,
  input  logic              csr_clk,
  input  logic              rst_n,
  input  logic              csr_rst_n,

  // Core domain
  output logic [SLICES-1:0] slice_rst_n,
  output logic              west_rst_n,
  output logic              east_rst_n,
  output logic              bridge_rst_n,
  output logic              regs_rst_n,
  output logic              bus_rst_n,

  // CSR domain
  output logic              csr_sync_n
);

  logic core_sync_n;
  logic csr_in_core_n;
  logic core_hold_n;
  logic csr_hold_n;

  // Synchronizers
  pow_reset_sync u_core_sync (
    .clk         (clk),
    .rst_async_n (rst_n),
    .rst_sync_n  (core_sync_n)
  );

  pow_reset_sync u_csr_in_core_sync (
    .clk         (clk),
    .rst_async_n (csr_rst_n),
    .rst_sync_n  (csr_in_core_n)
  );

  pow_reset_sync u_csr_sync (
    .clk         (csr_clk),
    .rst_async_n (csr_rst_n),
    .rst_sync_n  (csr_sync_n)
  );

  // The clk synchronizers' outputs fall at any point of the cycle, so each is
  // sampled by one plain register and only that register feeds the logic.
  // Flip-flops that took the fall apart could otherwise enter reset in
  // different cycles.
  always_ff @(posedge clk) begin
    core_hold_n <= core_sync_n;
    csr_hold_n  <= csr_in_core_n;
  end

  // One chain per slice and per sending unit, RESET_DEPTH registers deep with core_hold_n
  for (genvar s = 0; s < SLICES; s++) begin : g_slice_chain
    logic [RESET_DEPTH-2:0] stage;

    always_ff @(posedge clk) begin
      stage <= {stage[RESET_DEPTH-3:0], core_hold_n};
    end

    assign slice_rst_n[s] = stage[RESET_DEPTH-2];
  end

  logic [RESET_DEPTH-2:0] west_stage;
  logic [RESET_DEPTH-2:0] east_stage;
  logic [RESET_DEPTH-2:0] bridge_stage;

  always_ff @(posedge clk) begin
    west_stage   <= {west_stage[RESET_DEPTH-3:0], core_hold_n};
    east_stage   <= {east_stage[RESET_DEPTH-3:0], core_hold_n};
    bridge_stage <= {bridge_stage[RESET_DEPTH-3:0], core_hold_n};
  end

  assign west_rst_n = west_stage[RESET_DEPTH-2];

  assign east_rst_n = east_stage[RESET_DEPTH-2];

  assign regs_rst_n = bridge_stage[RESET_DEPTH-2];

  // The bridge's clk half enters reset one cycle after either synchronizer and leaves it with the slices
  assign bridge_rst_n = regs_rst_n & core_hold_n & csr_hold_n;

  // The register bus runs the length of the column, so its reset leaves a
  // register of its own and reaches the bus one cycle after the bridge's
  always_ff @(posedge clk) begin
    bus_rst_n <= bridge_rst_n;
  end

endmodule
