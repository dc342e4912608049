// ----------------------------------------------------------------------------
// pow_slice.sv  Flow-lock and reorder slice
// ----------------------------------------------------------------------------
module pow_slice
  import pow_pkg::*;
#(
  parameter int IN_FLIGHT = 48
) (
  input  logic                  clk,
  input  logic                  rst_n,

  // Scan
  input  logic                  scan_en,
  input  logic [7:0]            scan_in,
  output logic [7:0]            scan_out,

  // Arrivals
  input  logic                  req_valid,
  input  logic [KEY_W-1:0]      req_key,
  input  logic [DESC_W-1:0]     req_desc,
  output logic                  req_credit,

  // Lock releases and ordered completions
  input  logic                  cpl_valid,
  input  logic                  cpl_release,
  input  logic [ENTRY_W-1:0]    cpl_entry,
  input  logic [SLOT_W-1:0]     cpl_slot,
  input  logic [DESC_W-1:0]     cpl_desc,
  output logic                  cpl_credit,

  // Core assignments
  input  logic                  asg_valid,
  input  logic [ENTRY_W-1:0]    asg_entry,
  input  logic [CORE_W-1:0]     asg_core,

  // Dispatch
  output logic                  dsp_valid,
  output logic [DESC_W-1:0]     dsp_desc,
  output logic [ENTRY_W-1:0]    dsp_entry,
  output logic [SEQ_W-1:0]      dsp_seq,
  output logic [SLOT_W-1:0]     dsp_slot,
  input  logic                  dsp_credit,

  // Egress
  output logic                  egr_valid,
  output logic                  egr_link,
  output logic [DESC_W-1:0]     egr_desc,
  input  logic                  egr_credit,

  // Register bus
  input  logic                  csr_valid,
  input  logic                  csr_write,
  input  logic [CSR_ADDR_W-1:0] csr_addr,
  input  logic [CSR_DATA_W-1:0] csr_wdata,
  output logic                  csr_ack,
  output logic [CSR_DATA_W-1:0] csr_rdata
);

  localparam int TAGS      = 256;
  localparam int PENDING_W = 9;

  // ==========================================================================
  // Phase: high in even cycles, which carry arrival lookups and write-backs
  // ==========================================================================
  logic even_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      even_cycle <= 1'b0;
    end else begin
      even_cycle <= !even_cycle;
    end
  end

  // ==========================================================================
  // West-edge core assignment registers
  // ==========================================================================
  logic               asg_valid_q;
  logic [ENTRY_W-1:0] asg_entry_q;
  logic [CORE_W-1:0]  asg_core_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      asg_valid_q <= 1'b0;
    end else begin
      asg_valid_q <= asg_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (asg_valid) begin
      asg_entry_q <= asg_entry;
      asg_core_q  <= asg_core;
    end
  end

  logic unused_inputs;

  assign unused_inputs = ^scan_in;
  assign scan_out      = '0;

  // ==========================================================================
  // Interconnect
  // ==========================================================================
  logic               issue;
  logic [KEY_W-1:0]   issue_key;
  logic [DESC_W-1:0]  issue_desc;
  logic               arrival_accepted;
  logic               cam_free;
  logic               tag_free_any;
  logic [WQ_W-1:0]    lookup_tag;

  logic               ready_empty;
  logic               credit_available;
  logic               arrival_dispatch;
  logic               arrival_ready;
  logic               link_wait;
  logic               link_order;
  logic [WQ_W-1:0]    link_address;
  logic               head_set;

  logic               decide_valid;
  logic               decide_kind;
  logic               decide_dispatch;
  logic               decide_queue;
  logic [ENTRY_W-1:0] decide_entry;
  logic [SEQ_W-1:0]   decide_seq;

  logic               cpl_go;
  logic               cpl_head_release;
  logic [ENTRY_W-1:0] cpl_head_entry;
  logic [SLOT_W-1:0]  cpl_head_slot;
  logic [DESC_W-1:0]  cpl_last_desc;
  logic               slot_outstanding;
  logic [WQ_W-1:0]    wait_head;
  logic [WQ_W-1:0]    wait_head_next;
  logic               wake_direct;
  logic               wake_ready;
  logic [SEQ_W-1:0]   wake_seq;
  logic               release_accept;
  logic               release_error;
  logic               completion_accept;
  logic               completion_error;
  logic               rob_write;

  logic               sent_valid;
  logic               sent_ordered;
  logic [ENTRY_W-1:0] sent_entry;
  logic [SLOT_W-1:0]  sent_slot;

  logic               ready_go;
  logic               queue_read;
  logic [WQ_W-1:0]    queue_read_tag;
  logic               ready_read;
  logic [WQ_W-1:0]    ready_tag;
  logic [ENTRY_W-1:0] ready_entry;
  logic [SEQ_W-1:0]   ready_seq;
  logic               ready_kind;

  logic               egress_credit_available;
  logic               egress_pick;
  logic               egress_pop;
  logic [ENTRY_W-1:0] egress_entry;
  logic [SLOT_W-1:0]  egress_slot;
  logic               egress_last;
  logic               egress_link;

  logic               asg_error;
  logic               cam_allocate;
  logic               cam_retire;

  logic [ENTRY_W-1:0] holder_entry;
  logic               holder_held;
  logic               holder_recorded;
  logic [CORE_W-1:0]  holder_core;

  // ==========================================================================
  // Units
  // ==========================================================================
  pow_slice_input u_input (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .even_cycle  (even_cycle),
    .req_valid   (req_valid),
    .req_key     (req_key),
    .req_desc    (req_desc),
    .req_credit  (req_credit),
    .cam_free    (cam_free),
    .tag_free    (tag_free_any),
    .issue       (issue),
    .issue_key   (issue_key),
    .issue_desc  (issue_desc),
    .accepted    (arrival_accepted)
  );

  pow_slice_completion u_completion (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (scan_en),
    .even_cycle   (even_cycle),
    .cpl_valid    (cpl_valid),
    .cpl_release  (cpl_release),
    .cpl_entry    (cpl_entry),
    .cpl_slot     (cpl_slot),
    .cpl_desc     (cpl_desc),
    .cpl_credit   (cpl_credit),
    .head_go      (cpl_go),
    .head_release (cpl_head_release),
    .head_entry   (cpl_head_entry),
    .head_slot    (cpl_head_slot),
    .last_desc    (cpl_last_desc)
  );

  pow_slice_lookup #(
    .IN_FLIGHT (IN_FLIGHT),
    .PENDING_W (PENDING_W)
  ) u_lookup (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .even_cycle        (even_cycle),
    .issue             (issue),
    .issue_key         (issue_key),
    .cam_free          (cam_free),
    .lookup_tag        (lookup_tag),
    .ready_empty       (ready_empty),
    .credit_available  (credit_available),
    .arrival_dispatch  (arrival_dispatch),
    .arrival_ready     (arrival_ready),
    .link_wait         (link_wait),
    .link_order        (link_order),
    .link_address      (link_address),
    .head_set          (head_set),
    .decide_valid      (decide_valid),
    .decide_kind       (decide_kind),
    .decide_dispatch   (decide_dispatch),
    .decide_queue      (decide_queue),
    .decide_entry      (decide_entry),
    .decide_seq        (decide_seq),
    .cpl_go            (cpl_go),
    .cpl_release       (cpl_head_release),
    .cpl_entry         (cpl_head_entry),
    .slot_outstanding  (slot_outstanding),
    .sent_valid        (sent_valid),
    .sent_ordered      (sent_ordered),
    .sent_entry        (sent_entry),
    .wait_head         (wait_head),
    .wait_head_next    (wait_head_next),
    .wake_direct       (wake_direct),
    .wake_ready        (wake_ready),
    .wake_seq          (wake_seq),
    .release_accept    (release_accept),
    .release_error     (release_error),
    .completion_accept (completion_accept),
    .completion_error  (completion_error),
    .ready_read        (ready_read),
    .ready_entry       (ready_entry),
    .ready_seq         (ready_seq),
    .ready_kind        (ready_kind),
    .egress_pop        (egress_pop),
    .egress_entry      (egress_entry),
    .egress_slot       (egress_slot),
    .egress_last       (egress_last),
    .egress_link       (egress_link),
    .asg_valid         (asg_valid_q),
    .asg_entry         (asg_entry_q),
    .asg_core          (asg_core_q),
    .asg_error         (asg_error),
    .holder_entry      (holder_entry),
    .holder_held       (holder_held),
    .holder_recorded   (holder_recorded),
    .holder_core_read  (holder_core),
    .cam_allocate      (cam_allocate),
    .cam_retire        (cam_retire)
  );

  pow_slice_lists #(
    .TAGS (TAGS)
  ) u_lists (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .even_cycle              (even_cycle),
    .issue                   (issue),
    .tag_free_any            (tag_free_any),
    .lookup_tag              (lookup_tag),
    .arrival_ready           (arrival_ready),
    .link_wait               (link_wait),
    .link_order              (link_order),
    .link_address            (link_address),
    .head_set                (head_set),
    .decide_valid            (decide_valid),
    .decide_kind             (decide_kind),
    .decide_dispatch         (decide_dispatch),
    .decide_queue            (decide_queue),
    .decide_entry            (decide_entry),
    .wake_direct             (wake_direct),
    .wake_ready              (wake_ready),
    .wait_head               (wait_head),
    .wait_head_next          (wait_head_next),
    .cpl_go                  (cpl_go),
    .cpl_release             (cpl_head_release),
    .cpl_entry               (cpl_head_entry),
    .cpl_slot                (cpl_head_slot),
    .completion_accept       (completion_accept),
    .slot_outstanding        (slot_outstanding),
    .rob_write               (rob_write),
    .sent_valid              (sent_valid),
    .sent_ordered            (sent_ordered),
    .sent_slot               (sent_slot),
    .credit_available        (credit_available),
    .ready_empty             (ready_empty),
    .ready_go                (ready_go),
    .queue_read              (queue_read),
    .queue_read_tag          (queue_read_tag),
    .ready_read              (ready_read),
    .ready_tag               (ready_tag),
    .ready_entry             (ready_entry),
    .ready_kind              (ready_kind),
    .egress_credit_available (egress_credit_available),
    .egress_pick             (egress_pick),
    .egress_pop              (egress_pop),
    .egress_entry            (egress_entry),
    .egress_slot             (egress_slot),
    .egress_last             (egress_last)
  );

  pow_slice_dispatch u_dispatch (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .even_cycle       (even_cycle),
    .issue            (issue),
    .issue_desc       (issue_desc),
    .arrival_dispatch (arrival_dispatch),
    .decide_valid     (decide_valid),
    .decide_kind      (decide_kind),
    .decide_dispatch  (decide_dispatch),
    .decide_queue     (decide_queue),
    .decide_entry     (decide_entry),
    .decide_seq       (decide_seq),
    .lookup_tag       (lookup_tag),
    .wake_direct      (wake_direct),
    .wake_entry       (cpl_head_entry),
    .wake_seq         (wake_seq),
    .ready_go         (ready_go),
    .queue_read       (queue_read),
    .queue_read_tag   (queue_read_tag),
    .ready_tag        (ready_tag),
    .ready_entry      (ready_entry),
    .ready_seq        (ready_seq),
    .ready_kind       (ready_kind),
    .dsp_credit       (dsp_credit),
    .credit_available (credit_available),
    .dsp_valid        (dsp_valid),
    .dsp_desc         (dsp_desc),
    .dsp_entry        (dsp_entry),
    .dsp_seq          (dsp_seq),
    .dsp_slot         (dsp_slot),
    .sent_valid       (sent_valid),
    .sent_ordered     (sent_ordered),
    .sent_entry       (sent_entry),
    .sent_slot        (sent_slot)
  );

  pow_slice_egress u_egress (
    .clk                     (clk),
    .rst_n                   (rst_n),
    .scan_en                 (scan_en),
    .completion_accept       (completion_accept),
    .cpl_slot                (cpl_head_slot),
    .cpl_desc                (cpl_last_desc),
    .rob_write               (rob_write),
    .egress_pick             (egress_pick),
    .egress_pop              (egress_pop),
    .egress_slot             (egress_slot),
    .egress_link             (egress_link),
    .egress_credit_available (egress_credit_available),
    .egr_valid               (egr_valid),
    .egr_link                (egr_link),
    .egr_desc                (egr_desc),
    .egr_credit              (egr_credit)
  );

  pow_slice_csr u_csr (
    .clk               (clk),
    .rst_n             (rst_n),
    .arrival           (arrival_accepted),
    .dispatch          (dsp_valid),
    .release_accept    (release_accept),
    .completion_accept (completion_accept),
    .egress            (egr_valid),
    .cam_allocate      (cam_allocate),
    .cam_retire        (cam_retire),
    .queue_write       (decide_valid && decide_queue),
    .queue_read        (queue_read),
    .rob_take          (decide_valid && decide_kind),
    .rob_free          (egress_pop),
    .release_error     (release_error),
    .completion_error  (completion_error),
    .asg_error         (asg_error),
    .holder_entry      (holder_entry),
    .holder_held       (holder_held),
    .holder_recorded   (holder_recorded),
    .holder_core       (holder_core),
    .csr_valid         (csr_valid),
    .csr_write         (csr_write),
    .csr_addr          (csr_addr),
    .csr_wdata         (csr_wdata),
    .csr_ack           (csr_ack),
    .csr_rdata         (csr_rdata)
  );

endmodule
