// ----------------------------------------------------------------------------
// pow_top.sv  Packet scheduler top with eight slices
// ----------------------------------------------------------------------------
module pow_top
  import pow_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,
  input  logic                  csr_clk,
  input  logic                  csr_rst_n,

  // Scan
  input  logic                  scan_en,
  input  logic [15:0]           scan_in,
  output logic [15:0]           scan_out,

  // Parser links
  input  logic                  prs0_valid,
  output logic                  prs0_ready,
  input  logic [DESC_W-1:0]     prs0_desc,
  input  logic                  prs1_valid,
  output logic                  prs1_ready,
  input  logic [DESC_W-1:0]     prs1_desc,

  // Egress links
  output logic                  egr0_valid,
  input  logic                  egr0_ready,
  output logic [DESC_W-1:0]     egr0_desc,
  output logic                  egr1_valid,
  input  logic                  egr1_ready,
  output logic [DESC_W-1:0]     egr1_desc,

  // Cluster link 0
  output logic                  clu0_tx_valid,
  output logic [BEAT_W-1:0]     clu0_tx_data,
  output logic [TX_SIDE_W-1:0]  clu0_tx_side,
  input  logic                  clu0_rx_valid,
  input  logic [BEAT_W-1:0]     clu0_rx_data,
  input  logic [RX_SIDE_W-1:0]  clu0_rx_side,
  output logic                  clu0_rx_credit,
  input  logic                  clu0_rx_free,
  input  logic [CORE_IDX_W-1:0] clu0_rx_free_core,

  // Cluster link 1
  output logic                  clu1_tx_valid,
  output logic [BEAT_W-1:0]     clu1_tx_data,
  output logic [TX_SIDE_W-1:0]  clu1_tx_side,
  input  logic                  clu1_rx_valid,
  input  logic [BEAT_W-1:0]     clu1_rx_data,
  input  logic [RX_SIDE_W-1:0]  clu1_rx_side,
  output logic                  clu1_rx_credit,
  input  logic                  clu1_rx_free,
  input  logic [CORE_IDX_W-1:0] clu1_rx_free_core,

  // Cluster link 2
  output logic                  clu2_tx_valid,
  output logic [BEAT_W-1:0]     clu2_tx_data,
  output logic [TX_SIDE_W-1:0]  clu2_tx_side,
  input  logic                  clu2_rx_valid,
  input  logic [BEAT_W-1:0]     clu2_rx_data,
  input  logic [RX_SIDE_W-1:0]  clu2_rx_side,
  output logic                  clu2_rx_credit,
  input  logic                  clu2_rx_free,
  input  logic [CORE_IDX_W-1:0] clu2_rx_free_core,

  // Cluster link 3
  output logic                  clu3_tx_valid,
  output logic [BEAT_W-1:0]     clu3_tx_data,
  output logic [TX_SIDE_W-1:0]  clu3_tx_side,
  input  logic                  clu3_rx_valid,
  input  logic [BEAT_W-1:0]     clu3_rx_data,
  input  logic [RX_SIDE_W-1:0]  clu3_rx_side,
  output logic                  clu3_rx_credit,
  input  logic                  clu3_rx_free,
  input  logic [CORE_IDX_W-1:0] clu3_rx_free_core,

  // AXI4-Lite, csr_clk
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
  output logic [1:0]            axi_rresp
);

  localparam int LANE_DEPTH = 2;

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0] slice_rst_n;
  logic              west_rst_n;
  logic              east_rst_n;
  logic              bridge_rst_n;
  logic              regs_rst_n;
  logic              bus_rst_n;
  logic              csr_sync_n;

  pow_top_reset u_reset (
    .clk           (clk),
    .csr_clk       (csr_clk),
    .rst_n         (rst_n),
    .csr_rst_n     (csr_rst_n),
    .slice_rst_n   (slice_rst_n),
    .west_rst_n    (west_rst_n),
    .east_rst_n    (east_rst_n),
    .bridge_rst_n  (bridge_rst_n),
    .regs_rst_n    (regs_rst_n),
    .bus_rst_n     (bus_rst_n),
    .csr_sync_n    (csr_sync_n)
  );

  // Scan chains are stitched after placement
  assign scan_out = '0;

  // ---------------------------------------------------------------------------
  // Slice port nets
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]                   req_valid;
  logic [SLICES-1:0][KEY_W-1:0]        req_key;
  logic [SLICES-1:0][DESC_W-1:0]       req_desc;
  logic [SLICES-1:0]                   req_credit;

  logic [SLICES-1:0]                   cpl_valid;
  logic [SLICES-1:0]                   cpl_release;
  logic [SLICES-1:0][ENTRY_W-1:0]      cpl_entry;
  logic [SLICES-1:0][SLOT_W-1:0]       cpl_slot;
  logic [SLICES-1:0][DESC_W-1:0]       cpl_desc;
  logic [SLICES-1:0]                   cpl_credit;

  logic [SLICES-1:0]                   asg_valid;
  logic [SLICES-1:0][ENTRY_W-1:0]      asg_entry;
  logic [SLICES-1:0][CORE_W-1:0]       asg_core;

  logic [SLICES-1:0]                   dsp_valid;
  logic [SLICES-1:0][DESC_W-1:0]       dsp_desc;
  logic [SLICES-1:0][ENTRY_W-1:0]      dsp_entry;
  logic [SLICES-1:0][SLOT_W-1:0]       dsp_slot;
  logic [SLICES-1:0]                   dsp_credit;

  logic [SLICES-1:0]                   egr_valid;
  logic [SLICES-1:0]                   egr_link;
  logic [SLICES-1:0][DESC_W-1:0]       egr_desc;
  logic [SLICES-1:0]                   egr_credit;

  logic [SLICES-1:0]                   csr_valid;
  logic [SLICES-1:0]                   csr_write;
  logic [SLICES-1:0][CSR_ADDR_W-1:0]   csr_addr;
  logic [SLICES-1:0][CSR_DATA_W-1:0]   csr_wdata;
  logic [SLICES-1:0]                   csr_ack;
  logic [SLICES-1:0][CSR_DATA_W-1:0]   csr_rdata;

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------
  logic [31:0]                                hash_seed;
  logic [CLUSTERS-1:0]                        cluster_enable;
  logic [1:0]                                 accept_count;
  logic [1:0]                                 send_count;
  logic [CLUSTERS-1:0]                        error_framing;
  logic [CLUSTERS-1:0]                        error_credit;
  logic                                       error_free_report;
  logic [CLUSTERS-1:0][CORES_PER_CLUSTER-1:0] free_cores;

  // ---------------------------------------------------------------------------
  // Ingress, west strip
  // ---------------------------------------------------------------------------
  pow_ingress #(
    .LANE_DEPTH (LANE_DEPTH)
  ) u_ingress (
    .clk           (clk),
    .rst_n         (west_rst_n),
    .scan_en       (scan_en),
    .hash_seed     (hash_seed),
    .prs0_valid    (prs0_valid),
    .prs0_ready    (prs0_ready),
    .prs0_desc     (prs0_desc),
    .prs1_valid    (prs1_valid),
    .prs1_ready    (prs1_ready),
    .prs1_desc     (prs1_desc),
    .credit_return (req_credit),
    .req_valid     (req_valid),
    .req_key       (req_key),
    .req_desc      (req_desc),
    .accept_count  (accept_count)
  );

  // ---------------------------------------------------------------------------
  // Dispatch queues, link scheduler and crossbar, east strip
  // ---------------------------------------------------------------------------
  logic                                 read_high;
  logic [SLICES-1:0]                    read_done;
  logic [SLICES-1:0]                    asg_pick;
  logic [SLICES-1:0][CORE_W-1:0]        asg_pick_core;
  logic [SLICES-1:0][BEAT_W-1:0]        head_beat;
  logic [SLICES-1:0][ENTRY_W-1:0]       head_entry;
  logic [SLICES-1:0][SLOT_W-1:0]        head_slot;

  logic [CLUSTERS-1:0]                  select_valid;
  logic [CLUSTERS-1:0][SLICES-1:0]      select_onehot;
  logic [CLUSTERS-1:0][SLICE_W-1:0]     select_slice;
  logic [CLUSTERS-1:0][CORE_IDX_W-1:0]  select_core;

  logic [CLUSTERS-1:0]                  tx_valid;
  logic [CLUSTERS-1:0][BEAT_W-1:0]      tx_data;
  logic [CLUSTERS-1:0][TX_SIDE_W-1:0]   tx_side;
  logic [CLUSTERS-1:0]                  rx_free;
  logic [CLUSTERS-1:0][CORE_IDX_W-1:0]  rx_free_core;

  for (genvar s = 0; s < SLICES; s++) begin : g_dispatch
    pow_dispatch_queue u_queue (
      .clk           (clk),
      .rst_n         (east_rst_n),
      .scan_en       (scan_en),
      .dsp_valid     (dsp_valid[s]),
      .dsp_desc      (dsp_desc[s]),
      .dsp_entry     (dsp_entry[s]),
      .dsp_slot      (dsp_slot[s]),
      .dsp_credit    (dsp_credit[s]),
      .read_done     (read_done[s]),
      .head_beat     (head_beat[s]),
      .head_entry    (head_entry[s]),
      .head_slot     (head_slot[s]),
      .asg_pick      (asg_pick[s]),
      .asg_pick_core (asg_pick_core[s]),
      .asg_valid     (asg_valid[s]),
      .asg_entry     (asg_entry[s]),
      .asg_core      (asg_core[s])
    );
  end

  assign rx_free = {clu3_rx_free, clu2_rx_free, clu1_rx_free, clu0_rx_free};

  assign rx_free_core = {clu3_rx_free_core, clu2_rx_free_core, clu1_rx_free_core, clu0_rx_free_core};

  pow_link_scheduler u_link_scheduler (
    .clk               (clk),
    .rst_n             (east_rst_n),
    .dsp_valid         (dsp_valid),
    .rx_free           (rx_free),
    .rx_free_core      (rx_free_core),
    .cluster_enable    (cluster_enable),
    .select_valid      (select_valid),
    .select_onehot     (select_onehot),
    .select_slice      (select_slice),
    .select_core       (select_core),
    .read_high         (read_high),
    .read_done         (read_done),
    .asg_pick          (asg_pick),
    .asg_pick_core     (asg_pick_core),
    .free_cores        (free_cores),
    .error_free_report (error_free_report)
  );

  pow_dispatch_xbar u_dispatch_xbar (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .read_high     (read_high),
    .head_beat     (head_beat),
    .head_entry    (head_entry),
    .head_slot     (head_slot),
    .select_valid  (select_valid),
    .select_onehot (select_onehot),
    .select_slice  (select_slice),
    .select_core   (select_core),
    .tx_valid      (tx_valid),
    .tx_data       (tx_data),
    .tx_side       (tx_side)
  );

  assign clu0_tx_valid = tx_valid[0];
  assign clu0_tx_data  = tx_data[0];
  assign clu0_tx_side  = tx_side[0];

  assign clu1_tx_valid = tx_valid[1];
  assign clu1_tx_data  = tx_data[1];
  assign clu1_tx_side  = tx_side[1];

  assign clu2_tx_valid = tx_valid[2];
  assign clu2_tx_data  = tx_data[2];
  assign clu2_tx_side  = tx_side[2];

  assign clu3_tx_valid = tx_valid[3];
  assign clu3_tx_data  = tx_data[3];
  assign clu3_tx_side  = tx_side[3];

  // ---------------------------------------------------------------------------
  // Receive links and completion router, east strip and channels
  // ---------------------------------------------------------------------------
  logic [CLUSTERS-1:0]                  rx_valid;
  logic [CLUSTERS-1:0][BEAT_W-1:0]      rx_data;
  logic [CLUSTERS-1:0][RX_SIDE_W-1:0]   rx_side;
  logic [CLUSTERS-1:0]                  rx_credit;
  logic [CLUSTERS-1:0]                  link_valid;
  logic [CLUSTERS-1:0]                  link_release;
  logic [CLUSTERS-1:0]                  link_complete;
  logic [CLUSTERS-1:0][SLICE_W-1:0]     link_slice;
  logic [CLUSTERS-1:0][ENTRY_W-1:0]     link_entry;
  logic [CLUSTERS-1:0][SLOT_W-1:0]      link_slot;
  logic [CLUSTERS-1:0][BEAT_W-1:0]      link_data;
  logic [CLUSTERS-1:0]                  link_pop;

  assign rx_valid = {clu3_rx_valid, clu2_rx_valid, clu1_rx_valid, clu0_rx_valid};

  assign rx_data = {clu3_rx_data, clu2_rx_data, clu1_rx_data, clu0_rx_data};

  assign rx_side = {clu3_rx_side, clu2_rx_side, clu1_rx_side, clu0_rx_side};

  assign clu0_rx_credit = rx_credit[0];
  assign clu1_rx_credit = rx_credit[1];
  assign clu2_rx_credit = rx_credit[2];
  assign clu3_rx_credit = rx_credit[3];

  for (genvar c = 0; c < CLUSTERS; c++) begin : g_rx
    pow_rx_link u_rx_link (
      .clk           (clk),
      .rst_n         (east_rst_n),
      .scan_en       (scan_en),
      .rx_valid      (rx_valid[c]),
      .rx_data       (rx_data[c]),
      .rx_side       (rx_side[c]),
      .rx_credit     (rx_credit[c]),
      .head_valid    (link_valid[c]),
      .head_release  (link_release[c]),
      .head_complete (link_complete[c]),
      .head_slice    (link_slice[c]),
      .head_entry    (link_entry[c]),
      .head_slot     (link_slot[c]),
      .head_data     (link_data[c]),
      .pop           (link_pop[c]),
      .error_framing (error_framing[c]),
      .error_credit  (error_credit[c])
    );
  end

  pow_completion_router u_completion_router (
    .clk           (clk),
    .rst_n         (east_rst_n),
    .scan_en       (scan_en),
    .head_valid    (link_valid),
    .head_release  (link_release),
    .head_complete (link_complete),
    .head_slice    (link_slice),
    .head_entry    (link_entry),
    .head_slot     (link_slot),
    .head_data     (link_data),
    .pop           (link_pop),
    .cpl_credit    (cpl_credit),
    .cpl_valid     (cpl_valid),
    .cpl_release   (cpl_release),
    .cpl_entry     (cpl_entry),
    .cpl_slot      (cpl_slot),
    .cpl_desc      (cpl_desc)
  );

  // ---------------------------------------------------------------------------
  // Egress queues and merge, east strip
  // ---------------------------------------------------------------------------
  logic [SLICES-1:0]              egress_head_valid;
  logic [SLICES-1:0]              egress_head_link;
  logic [SLICES-1:0][DESC_W-1:0]  egress_head_desc;
  logic [SLICES-1:0]              egress_pop;

  for (genvar s = 0; s < SLICES; s++) begin : g_egress
    pow_egress_queue u_queue (
      .clk        (clk),
      .rst_n      (east_rst_n),
      .scan_en    (scan_en),
      .egr_valid  (egr_valid[s]),
      .egr_link   (egr_link[s]),
      .egr_desc   (egr_desc[s]),
      .egr_credit (egr_credit[s]),
      .pop        (egress_pop[s]),
      .head_valid (egress_head_valid[s]),
      .head_link  (egress_head_link[s]),
      .head_desc  (egress_head_desc[s])
    );
  end

  pow_egress_merge u_egress_merge (
    .clk        (clk),
    .rst_n      (east_rst_n),
    .scan_en    (scan_en),
    .head_valid (egress_head_valid),
    .head_link  (egress_head_link),
    .head_desc  (egress_head_desc),
    .pop        (egress_pop),
    .egr0_valid (egr0_valid),
    .egr0_ready (egr0_ready),
    .egr0_desc  (egr0_desc),
    .egr1_valid (egr1_valid),
    .egr1_ready (egr1_ready),
    .egr1_desc  (egr1_desc),
    .send_count (send_count)
  );

  // ---------------------------------------------------------------------------
  // CSR, south-west
  // ---------------------------------------------------------------------------
  logic                  request_toggle;
  logic                  request_write;
  logic [AXI_ADDR_W-1:2] request_addr;
  logic [CSR_DATA_W-1:0] request_wdata;
  logic                  request_strobe_full;
  logic                  response_toggle;
  logic [CSR_DATA_W-1:0] response_data;
  logic [1:0]            response_code;
  logic                  bridge_up;

  logic                  reg_access;
  logic                  reg_write;
  logic [CSR_ADDR_W-1:0] reg_index;
  logic [CSR_DATA_W-1:0] reg_wdata;
  logic [CSR_DATA_W-1:0] reg_rdata;

  logic                  bus_valid;
  logic                  bus_write;
  logic [SLICE_W-1:0]    bus_slice;
  logic [CSR_ADDR_W-1:0] bus_addr;
  logic [CSR_DATA_W-1:0] bus_wdata;
  logic                  bus_ack;
  logic [CSR_DATA_W-1:0] bus_rdata;

  pow_csr_axi u_csr_axi (
    .csr_clk             (csr_clk),
    .rst_n               (csr_sync_n),
    .axi_awvalid         (axi_awvalid),
    .axi_awready         (axi_awready),
    .axi_awaddr          (axi_awaddr),
    .axi_wvalid          (axi_wvalid),
    .axi_wready          (axi_wready),
    .axi_wdata           (axi_wdata),
    .axi_wstrb           (axi_wstrb),
    .axi_bvalid          (axi_bvalid),
    .axi_bready          (axi_bready),
    .axi_bresp           (axi_bresp),
    .axi_arvalid         (axi_arvalid),
    .axi_arready         (axi_arready),
    .axi_araddr          (axi_araddr),
    .axi_rvalid          (axi_rvalid),
    .axi_rready          (axi_rready),
    .axi_rdata           (axi_rdata),
    .axi_rresp           (axi_rresp),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_strobe_full (request_strobe_full),
    .response_toggle     (response_toggle),
    .response_data       (response_data),
    .response_code       (response_code),
    .bridge_up           (bridge_up)
  );

  pow_csr_bridge u_csr_bridge (
    .clk                 (clk),
    .rst_n               (bridge_rst_n),
    .request_toggle      (request_toggle),
    .request_write       (request_write),
    .request_addr        (request_addr),
    .request_wdata       (request_wdata),
    .request_strobe_full (request_strobe_full),
    .response_toggle     (response_toggle),
    .response_data       (response_data),
    .response_code       (response_code),
    .bridge_up           (bridge_up),
    .reg_access          (reg_access),
    .reg_write           (reg_write),
    .reg_index           (reg_index),
    .reg_wdata           (reg_wdata),
    .reg_rdata           (reg_rdata),
    .bus_valid           (bus_valid),
    .bus_write           (bus_write),
    .bus_slice           (bus_slice),
    .bus_addr            (bus_addr),
    .bus_wdata           (bus_wdata),
    .bus_ack             (bus_ack),
    .bus_rdata           (bus_rdata)
  );

  pow_top_regs u_top_regs (
    .clk               (clk),
    .rst_n             (regs_rst_n),
    .access            (reg_access),
    .access_write      (reg_write),
    .access_index      (reg_index),
    .access_wdata      (reg_wdata),
    .access_rdata      (reg_rdata),
    .hash_seed         (hash_seed),
    .cluster_enable    (cluster_enable),
    .accept_count      (accept_count),
    .send_count        (send_count),
    .error_framing     (|error_framing),
    .error_free_report (error_free_report),
    .error_credit      (|error_credit),
    .free_cores        (free_cores)
  );

  pow_csr_bus u_csr_bus (
    .clk       (clk),
    .rst_n     (bus_rst_n),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_slice (bus_slice),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .csr_valid (csr_valid),
    .csr_write (csr_write),
    .csr_addr  (csr_addr),
    .csr_wdata (csr_wdata),
    .csr_ack   (csr_ack),
    .csr_rdata (csr_rdata)
  );

  // ---------------------------------------------------------------------------
  // Slices, u_slice0 at the south
  // ---------------------------------------------------------------------------
  pow_slice u_slice0 (
    .clk         (clk),
    .rst_n       (slice_rst_n[0]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[0]),
    .req_key     (req_key[0]),
    .req_desc    (req_desc[0]),
    .req_credit  (req_credit[0]),
    .cpl_valid   (cpl_valid[0]),
    .cpl_release (cpl_release[0]),
    .cpl_entry   (cpl_entry[0]),
    .cpl_slot    (cpl_slot[0]),
    .cpl_desc    (cpl_desc[0]),
    .cpl_credit  (cpl_credit[0]),
    .asg_valid   (asg_valid[0]),
    .asg_entry   (asg_entry[0]),
    .asg_core    (asg_core[0]),
    .dsp_valid   (dsp_valid[0]),
    .dsp_desc    (dsp_desc[0]),
    .dsp_entry   (dsp_entry[0]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[0]),
    .dsp_credit  (dsp_credit[0]),
    .egr_valid   (egr_valid[0]),
    .egr_link    (egr_link[0]),
    .egr_desc    (egr_desc[0]),
    .egr_credit  (egr_credit[0]),
    .csr_valid   (csr_valid[0]),
    .csr_write   (csr_write[0]),
    .csr_addr    (csr_addr[0]),
    .csr_wdata   (csr_wdata[0]),
    .csr_ack     (csr_ack[0]),
    .csr_rdata   (csr_rdata[0])
  );

  pow_slice u_slice1 (
    .clk         (clk),
    .rst_n       (slice_rst_n[1]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[1]),
    .req_key     (req_key[1]),
    .req_desc    (req_desc[1]),
    .req_credit  (req_credit[1]),
    .cpl_valid   (cpl_valid[1]),
    .cpl_release (cpl_release[1]),
    .cpl_entry   (cpl_entry[1]),
    .cpl_slot    (cpl_slot[1]),
    .cpl_desc    (cpl_desc[1]),
    .cpl_credit  (cpl_credit[1]),
    .asg_valid   (asg_valid[1]),
    .asg_entry   (asg_entry[1]),
    .asg_core    (asg_core[1]),
    .dsp_valid   (dsp_valid[1]),
    .dsp_desc    (dsp_desc[1]),
    .dsp_entry   (dsp_entry[1]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[1]),
    .dsp_credit  (dsp_credit[1]),
    .egr_valid   (egr_valid[1]),
    .egr_link    (egr_link[1]),
    .egr_desc    (egr_desc[1]),
    .egr_credit  (egr_credit[1]),
    .csr_valid   (csr_valid[1]),
    .csr_write   (csr_write[1]),
    .csr_addr    (csr_addr[1]),
    .csr_wdata   (csr_wdata[1]),
    .csr_ack     (csr_ack[1]),
    .csr_rdata   (csr_rdata[1])
  );

  pow_slice u_slice2 (
    .clk         (clk),
    .rst_n       (slice_rst_n[2]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[2]),
    .req_key     (req_key[2]),
    .req_desc    (req_desc[2]),
    .req_credit  (req_credit[2]),
    .cpl_valid   (cpl_valid[2]),
    .cpl_release (cpl_release[2]),
    .cpl_entry   (cpl_entry[2]),
    .cpl_slot    (cpl_slot[2]),
    .cpl_desc    (cpl_desc[2]),
    .cpl_credit  (cpl_credit[2]),
    .asg_valid   (asg_valid[2]),
    .asg_entry   (asg_entry[2]),
    .asg_core    (asg_core[2]),
    .dsp_valid   (dsp_valid[2]),
    .dsp_desc    (dsp_desc[2]),
    .dsp_entry   (dsp_entry[2]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[2]),
    .dsp_credit  (dsp_credit[2]),
    .egr_valid   (egr_valid[2]),
    .egr_link    (egr_link[2]),
    .egr_desc    (egr_desc[2]),
    .egr_credit  (egr_credit[2]),
    .csr_valid   (csr_valid[2]),
    .csr_write   (csr_write[2]),
    .csr_addr    (csr_addr[2]),
    .csr_wdata   (csr_wdata[2]),
    .csr_ack     (csr_ack[2]),
    .csr_rdata   (csr_rdata[2])
  );

  pow_slice u_slice3 (
    .clk         (clk),
    .rst_n       (slice_rst_n[3]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[3]),
    .req_key     (req_key[3]),
    .req_desc    (req_desc[3]),
    .req_credit  (req_credit[3]),
    .cpl_valid   (cpl_valid[3]),
    .cpl_release (cpl_release[3]),
    .cpl_entry   (cpl_entry[3]),
    .cpl_slot    (cpl_slot[3]),
    .cpl_desc    (cpl_desc[3]),
    .cpl_credit  (cpl_credit[3]),
    .asg_valid   (asg_valid[3]),
    .asg_entry   (asg_entry[3]),
    .asg_core    (asg_core[3]),
    .dsp_valid   (dsp_valid[3]),
    .dsp_desc    (dsp_desc[3]),
    .dsp_entry   (dsp_entry[3]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[3]),
    .dsp_credit  (dsp_credit[3]),
    .egr_valid   (egr_valid[3]),
    .egr_link    (egr_link[3]),
    .egr_desc    (egr_desc[3]),
    .egr_credit  (egr_credit[3]),
    .csr_valid   (csr_valid[3]),
    .csr_write   (csr_write[3]),
    .csr_addr    (csr_addr[3]),
    .csr_wdata   (csr_wdata[3]),
    .csr_ack     (csr_ack[3]),
    .csr_rdata   (csr_rdata[3])
  );

  pow_slice u_slice4 (
    .clk         (clk),
    .rst_n       (slice_rst_n[4]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[4]),
    .req_key     (req_key[4]),
    .req_desc    (req_desc[4]),
    .req_credit  (req_credit[4]),
    .cpl_valid   (cpl_valid[4]),
    .cpl_release (cpl_release[4]),
    .cpl_entry   (cpl_entry[4]),
    .cpl_slot    (cpl_slot[4]),
    .cpl_desc    (cpl_desc[4]),
    .cpl_credit  (cpl_credit[4]),
    .asg_valid   (asg_valid[4]),
    .asg_entry   (asg_entry[4]),
    .asg_core    (asg_core[4]),
    .dsp_valid   (dsp_valid[4]),
    .dsp_desc    (dsp_desc[4]),
    .dsp_entry   (dsp_entry[4]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[4]),
    .dsp_credit  (dsp_credit[4]),
    .egr_valid   (egr_valid[4]),
    .egr_link    (egr_link[4]),
    .egr_desc    (egr_desc[4]),
    .egr_credit  (egr_credit[4]),
    .csr_valid   (csr_valid[4]),
    .csr_write   (csr_write[4]),
    .csr_addr    (csr_addr[4]),
    .csr_wdata   (csr_wdata[4]),
    .csr_ack     (csr_ack[4]),
    .csr_rdata   (csr_rdata[4])
  );

  pow_slice u_slice5 (
    .clk         (clk),
    .rst_n       (slice_rst_n[5]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[5]),
    .req_key     (req_key[5]),
    .req_desc    (req_desc[5]),
    .req_credit  (req_credit[5]),
    .cpl_valid   (cpl_valid[5]),
    .cpl_release (cpl_release[5]),
    .cpl_entry   (cpl_entry[5]),
    .cpl_slot    (cpl_slot[5]),
    .cpl_desc    (cpl_desc[5]),
    .cpl_credit  (cpl_credit[5]),
    .asg_valid   (asg_valid[5]),
    .asg_entry   (asg_entry[5]),
    .asg_core    (asg_core[5]),
    .dsp_valid   (dsp_valid[5]),
    .dsp_desc    (dsp_desc[5]),
    .dsp_entry   (dsp_entry[5]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[5]),
    .dsp_credit  (dsp_credit[5]),
    .egr_valid   (egr_valid[5]),
    .egr_link    (egr_link[5]),
    .egr_desc    (egr_desc[5]),
    .egr_credit  (egr_credit[5]),
    .csr_valid   (csr_valid[5]),
    .csr_write   (csr_write[5]),
    .csr_addr    (csr_addr[5]),
    .csr_wdata   (csr_wdata[5]),
    .csr_ack     (csr_ack[5]),
    .csr_rdata   (csr_rdata[5])
  );

  pow_slice u_slice6 (
    .clk         (clk),
    .rst_n       (slice_rst_n[6]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[6]),
    .req_key     (req_key[6]),
    .req_desc    (req_desc[6]),
    .req_credit  (req_credit[6]),
    .cpl_valid   (cpl_valid[6]),
    .cpl_release (cpl_release[6]),
    .cpl_entry   (cpl_entry[6]),
    .cpl_slot    (cpl_slot[6]),
    .cpl_desc    (cpl_desc[6]),
    .cpl_credit  (cpl_credit[6]),
    .asg_valid   (asg_valid[6]),
    .asg_entry   (asg_entry[6]),
    .asg_core    (asg_core[6]),
    .dsp_valid   (dsp_valid[6]),
    .dsp_desc    (dsp_desc[6]),
    .dsp_entry   (dsp_entry[6]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[6]),
    .dsp_credit  (dsp_credit[6]),
    .egr_valid   (egr_valid[6]),
    .egr_link    (egr_link[6]),
    .egr_desc    (egr_desc[6]),
    .egr_credit  (egr_credit[6]),
    .csr_valid   (csr_valid[6]),
    .csr_write   (csr_write[6]),
    .csr_addr    (csr_addr[6]),
    .csr_wdata   (csr_wdata[6]),
    .csr_ack     (csr_ack[6]),
    .csr_rdata   (csr_rdata[6])
  );

  pow_slice u_slice7 (
    .clk         (clk),
    .rst_n       (slice_rst_n[7]),
    .scan_en     (scan_en),
    .scan_in     (8'b0),
    .scan_out    (),
    .req_valid   (req_valid[7]),
    .req_key     (req_key[7]),
    .req_desc    (req_desc[7]),
    .req_credit  (req_credit[7]),
    .cpl_valid   (cpl_valid[7]),
    .cpl_release (cpl_release[7]),
    .cpl_entry   (cpl_entry[7]),
    .cpl_slot    (cpl_slot[7]),
    .cpl_desc    (cpl_desc[7]),
    .cpl_credit  (cpl_credit[7]),
    .asg_valid   (asg_valid[7]),
    .asg_entry   (asg_entry[7]),
    .asg_core    (asg_core[7]),
    .dsp_valid   (dsp_valid[7]),
    .dsp_desc    (dsp_desc[7]),
    .dsp_entry   (dsp_entry[7]),
    .dsp_seq     (),
    .dsp_slot    (dsp_slot[7]),
    .dsp_credit  (dsp_credit[7]),
    .egr_valid   (egr_valid[7]),
    .egr_link    (egr_link[7]),
    .egr_desc    (egr_desc[7]),
    .egr_credit  (egr_credit[7]),
    .csr_valid   (csr_valid[7]),
    .csr_write   (csr_write[7]),
    .csr_addr    (csr_addr[7]),
    .csr_wdata   (csr_wdata[7]),
    .csr_ack     (csr_ack[7]),
    .csr_rdata   (csr_rdata[7])
  );

endmodule
