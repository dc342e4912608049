// ----------------------------------------------------------------------------
// pow_slice_egress.sv  Egress port with egr_link left out of reset
// ----------------------------------------------------------------------------
module pow_slice_egress
  import pow_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,
  input  logic              scan_en,

  // Completed ordered descriptors
  input  logic              completion_accept,
  input  logic [SLOT_W-1:0] cpl_slot,
  input  logic [DESC_W-1:0] cpl_desc,
  output logic              rob_write,

  // Release order
  input  logic              egress_pick,
  input  logic              egress_pop,
  input  logic [SLOT_W-1:0] egress_slot,
  input  logic              egress_link,
  output logic              egress_credit_available,

  // Egress port
  output logic              egr_valid,
  output logic              egr_link,
  output logic [DESC_W-1:0] egr_desc,
  input  logic              egr_credit
);

  // ==========================================================================
  // Reorder SRAM: a completion write or an egress read in each cycle
  // ==========================================================================
  logic [SLOT_W-1:0] write_slot;
  logic [DESC_W-1:0] rob_rdata;

  // A completion is written in the even cycle after its slot, so that a pop
  // that ends its flow can read in the slot itself
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rob_write <= 1'b0;
    end else begin
      rob_write <= completion_accept;
    end
  end

  always_ff @(posedge clk) begin
    if (completion_accept) begin
      write_slot <= cpl_slot;
    end
  end

  pow_sram_256x128 u_reorder (
    .clk    (clk),
    .enable (rob_write || egress_pop),
    .write  (rob_write),
    .addr   (rob_write ? write_slot : egress_slot),
    .wdata  (cpl_desc),
    .rdata  (rob_rdata)
  );

  // ==========================================================================
  // East-edge output registers
  // ==========================================================================
  logic read_valid;
  logic read_link;
  logic output_clk;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      read_link  <= 1'b0;
      egr_valid  <= 1'b0;
    end else begin
      read_valid <= egress_pop;
      if (egress_pop) begin
        read_link <= egress_link;
      end
      egr_valid <= read_valid;
      if (read_valid) begin
        egr_link <= read_link;
      end
    end
  end

  pow_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (read_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    egr_desc <= rob_rdata;
  end

  // ==========================================================================
  // Egress credits, taken when a head is picked
  // ==========================================================================
  logic       credit_return;
  logic [2:0] credits;

  assign egress_credit_available = (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 3'(EGR_CREDITS);
    end else begin
      credit_return <= egr_credit;
      credits       <= credits + 3'(credit_return) - 3'(egress_pick);
    end
  end

endmodule
