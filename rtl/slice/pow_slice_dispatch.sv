// ----------------------------------------------------------------------------
// pow_slice_dispatch.sv  Work queue, descriptor path and dispatch port
// ----------------------------------------------------------------------------
module pow_slice_dispatch
  import pow_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               even_cycle,

  // Arrival descriptor
  input  logic               issue,
  input  logic [DESC_W-1:0]  issue_desc,

  // Arrival decision
  input  logic               arrival_dispatch,
  input  logic               decide_valid,
  input  logic               decide_kind,
  input  logic               decide_dispatch,
  input  logic               decide_queue,
  input  logic [ENTRY_W-1:0] decide_entry,
  input  logic [SEQ_W-1:0]   decide_seq,
  input  logic [WQ_W-1:0]    lookup_tag,

  // Direct wake
  input  logic               wake_direct,
  input  logic [ENTRY_W-1:0] wake_entry,
  input  logic [SEQ_W-1:0]   wake_seq,

  // Work-queue reads
  input  logic               ready_go,
  input  logic               queue_read,
  input  logic [WQ_W-1:0]    queue_read_tag,
  input  logic [WQ_W-1:0]    ready_tag,
  input  logic [ENTRY_W-1:0] ready_entry,
  input  logic [SEQ_W-1:0]   ready_seq,
  input  logic               ready_kind,

  // Credits
  input  logic               dsp_credit,
  output logic               credit_available,

  // Dispatch port
  output logic               dsp_valid,
  output logic [DESC_W-1:0]  dsp_desc,
  output logic [ENTRY_W-1:0] dsp_entry,
  output logic [SEQ_W-1:0]   dsp_seq,
  output logic [SLOT_W-1:0]  dsp_slot,

  // Transfer that dsp_ carries in the next cycle
  output logic               sent_valid,
  output logic               sent_ordered,
  output logic [ENTRY_W-1:0] sent_entry,
  output logic [SLOT_W-1:0]  sent_slot
);

  localparam int META_W = 1 + ENTRY_W + SEQ_W + SLOT_W;

  // ==========================================================================
  // Descriptor held through lookup and decide
  // ==========================================================================
  logic              held_clk;
  logic [DESC_W-1:0] held_desc;

  pow_clock_gate u_held_gate (
    .clk         (clk),
    .enable      (issue),
    .test_enable (scan_en),
    .gated_clk   (held_clk)
  );

  always_ff @(posedge held_clk) begin
    held_desc <= issue_desc;
  end

  // ==========================================================================
  // Work-queue SRAM: writes at decide (odd), reads for dispatch (even)
  // ==========================================================================
  logic              queue_write;
  logic [DESC_W-1:0] queue_rdata;

  assign queue_write = decide_valid && decide_queue;

  pow_sram_256x128 u_work_queue (
    .clk    (clk),
    .enable (queue_write || queue_read),
    .write  (queue_write),
    .addr   (queue_write ? lookup_tag : queue_read_tag),
    .wdata  (held_desc),
    .rdata  (queue_rdata)
  );

  // ==========================================================================
  // Dispatch stage for new grants (even cycles)
  // ==========================================================================
  logic              grant_clk;
  logic              grant_valid;
  logic [DESC_W-1:0] grant_desc;
  logic [META_W-1:0] grant_meta;
  logic              grant_load;

  assign grant_load = decide_valid && decide_dispatch;

  pow_clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_load),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk) begin
    grant_desc <= held_desc;
    grant_meta <= {decide_kind, decide_entry, decide_seq, decide_kind ? lookup_tag : SLOT_W'(0)};
  end

  // ==========================================================================
  // Work-queue read tracking
  // ==========================================================================
  logic              wake_meta_clk;
  logic [META_W-1:0] wake_meta;
  logic              queue_data_valid;
  logic              queue_data_ready;

  pow_clock_gate u_wake_gate (
    .clk         (clk),
    .enable      (wake_direct),
    .test_enable (scan_en),
    .gated_clk   (wake_meta_clk)
  );

  always_ff @(posedge wake_meta_clk) begin
    wake_meta <= {1'b0, wake_entry, wake_seq, SLOT_W'(0)};
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_valid      <= 1'b0;
      queue_data_valid <= 1'b0;
      queue_data_ready <= 1'b0;
    end else begin
      grant_valid      <= grant_load;
      queue_data_valid <= queue_read;
      queue_data_ready <= ready_go;
    end
  end

  // ==========================================================================
  // Transport: grants in odd cycles, work-queue data in even cycles
  // ==========================================================================
  logic              transport_clk;
  logic              transport_load;
  logic              transport_valid;
  logic [DESC_W-1:0] transport_desc;
  logic [META_W-1:0] transport_meta;
  logic [META_W-1:0] queue_meta;

  // Ready-list entries take their sequence number as they leave the queue
  assign queue_meta     = queue_data_ready
                        ? {ready_kind, ready_entry, ready_seq, ready_kind ? ready_tag : SLOT_W'(0)}
                        : wake_meta;
  assign transport_load = even_cycle ? grant_valid : queue_data_valid;

  pow_clock_gate u_transport_gate (
    .clk         (clk),
    .enable      (transport_load),
    .test_enable (scan_en),
    .gated_clk   (transport_clk)
  );

  always_ff @(posedge transport_clk) begin
    transport_desc <= even_cycle ? grant_desc : queue_rdata;
    transport_meta <= even_cycle ? grant_meta : queue_meta;
  end

  // ==========================================================================
  // East-edge output registers
  // ==========================================================================
  logic output_clk;

  pow_clock_gate u_output_gate (
    .clk         (clk),
    .enable      (transport_valid),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge output_clk) begin
    dsp_desc <= transport_desc;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      transport_valid <= 1'b0;
      dsp_valid       <= 1'b0;
      dsp_entry       <= '0;
      dsp_seq         <= '0;
      dsp_slot        <= '0;
    end else begin
      transport_valid <= transport_load;
      dsp_valid       <= transport_valid;
      if (transport_valid) begin
        {dsp_entry, dsp_seq, dsp_slot} <= transport_meta[META_W-2:0];
      end
    end
  end

  // The lists mark a slot or holder as sent at the edge that raises dsp_valid
  assign sent_valid = transport_valid;
  assign {sent_ordered, sent_entry} = transport_meta[META_W-1:SEQ_W+SLOT_W];
  assign sent_slot  = transport_meta[SLOT_W-1:0];

  // ==========================================================================
  // Dispatch credits
  // ==========================================================================
  logic       credit_return;
  logic [2:0] credits;
  logic       credit_take;

  assign credit_take      = arrival_dispatch || wake_direct || ready_go;
  assign credit_available = (credits != 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
      credits       <= 3'(DSP_CREDITS);
    end else begin
      credit_return <= dsp_credit;
      credits       <= credits + 3'(credit_return) - 3'(credit_take);
    end
  end

endmodule
