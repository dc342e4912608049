// ----------------------------------------------------------------------------
// pow_top_tb.sv  Self-checking testbench of the scheduler top
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pow_top_tb;

  import pow_pkg::*;
  import pow_ref_pkg::*;

  // ==========================================================================
  // Bench limits
  // ==========================================================================
  localparam int MAX_ITEMS      = 1 << 16;
  localparam int CAM_ENTRIES    = 48;      // IN_FLIGHT as built
  localparam int RST_CYCLES     = 16;      // rst_n minimum, clk cycles
  localparam int CSR_RST_CYCLES = 8;       // csr_rst_n minimum, csr_clk cycles
  localparam int QUIET_EDGES    = 4;       // clk edges from rst_n low to outputs in reset state
  localparam int CSR_QUIET      = 1;       // csr_clk edges from csr_rst_n low to quiet AXI
  localparam int CORE_CSR_QUIET = 2;       // csr_clk edges from rst_n low to AXI ready low
  localparam int READY_BOUND    = 11;      // edges after release by which prs ready is 1
  localparam int CREDIT_FIRST   = 11;      // edges after release by which the first rx credit comes
  localparam int CREDIT_ALL     = 21;      // edges after release by which all eight have come
  localparam int AXI_READY_BOUND = 8;      // csr_clk edges after release by which AXI accepts
  localparam int AXI_RESP_BOUND = 16;      // csr_clk edges from acceptance to the response
  localparam int FREE_LATENCY   = 8;       // edges for a free report to reach the link choice
  localparam int STALL_LIMIT    = 3000;    // clk cycles without progress while work is open
  localparam int AXI_LIMIT      = 2000;    // csr_clk cycles for one AXI handshake

  localparam logic [31:0] ID_VALUE    = 32'h504F5701;
  localparam logic [11:0] A_ID        = 12'h000;
  localparam logic [11:0] A_SEED      = 12'h004;
  localparam logic [11:0] A_ENABLE    = 12'h008;
  localparam logic [11:0] A_FREE      = 12'h00C;
  localparam logic [11:0] A_ERROR     = 12'h010;
  localparam logic [11:0] A_DESC_IN   = 12'h014;
  localparam logic [11:0] A_DESC_OUT  = 12'h018;

  localparam int W_ARRIVALS    = 0;
  localparam int W_DISPATCHES  = 1;
  localparam int W_RELEASES    = 2;
  localparam int W_COMPLETIONS = 3;
  localparam int W_EGRESS      = 4;
  localparam int W_CAM         = 5;
  localparam int W_WQ          = 6;
  localparam int W_ROB         = 7;
  localparam int W_ERROR       = 8;
  localparam int W_CLEAR       = 9;
  localparam int W_HOLDER      = 10;
  localparam int W_UNUSED      = 11;

  localparam logic [1:0] OKAY   = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [1:0] DECERR = 2'b11;

  // Descriptor states
  localparam byte ST_NEW  = 0;
  localparam byte ST_ACC  = 1;
  localparam byte ST_DSP  = 2;
  localparam byte ST_RET  = 3;
  localparam byte ST_DONE = 4;
  localparam byte ST_DEAD = 5;

  // Receive beat events
  localparam logic [3:0] EV_NONE     = 0;
  localparam logic [3:0] EV_RELEASE  = 1;
  localparam logic [3:0] EV_CPL_HEAD = 2;
  localparam logic [3:0] EV_CPL_LAST = 3;
  localparam logic [3:0] EV_BAD_REL  = 4;
  localparam logic [3:0] EV_BAD_CPL  = 5;
  localparam logic [3:0] EV_FRAMING  = 6;

  // Traffic shapes
  localparam int GEN_STORM = 0;
  localparam int GEN_HOT   = 1;
  localparam int GEN_MIXED = 2;
  localparam int GEN_SLICE = 3;

  // ==========================================================================
  // Clocks
  // ==========================================================================
  logic clk;
  logic csr_clk;
  logic rst_n;
  logic csr_rst_n;
  real  period_ns;
  int   period_ps;
  int   high_ps;

  initial begin
    clk     = 1'b0;
    csr_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps   = period_ps / 2;
    forever begin
      #((period_ps - high_ps) / 1000.0);
      clk     = 1'b1;
      csr_clk = ~csr_clk;
      #(high_ps / 1000.0);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Design under test
  // ==========================================================================
  logic                  scan_en;
  logic [15:0]           scan_in;
  logic [15:0]           scan_out;

  logic                  prs_valid [2];
  logic                  prs_ready [2];
  logic [DESC_W-1:0]     prs_desc  [2];

  logic                  egr_valid [2];
  logic                  egr_ready [2];
  logic [DESC_W-1:0]     egr_desc  [2];

  logic                  tx_valid  [CLUSTERS];
  logic [BEAT_W-1:0]     tx_data   [CLUSTERS];
  logic [TX_SIDE_W-1:0]  tx_side   [CLUSTERS];
  logic                  rx_valid  [CLUSTERS];
  logic [BEAT_W-1:0]     rx_data   [CLUSTERS];
  logic [RX_SIDE_W-1:0]  rx_side   [CLUSTERS];
  logic                  rx_credit [CLUSTERS];
  logic                  rx_free   [CLUSTERS];
  logic [CORE_IDX_W-1:0] rx_free_core [CLUSTERS];

  logic                  axi_awvalid;
  logic                  axi_awready;
  logic [AXI_ADDR_W-1:0] axi_awaddr;
  logic                  axi_wvalid;
  logic                  axi_wready;
  logic [31:0]           axi_wdata;
  logic [3:0]            axi_wstrb;
  logic                  axi_bvalid;
  logic                  axi_bready;
  logic [1:0]            axi_bresp;
  logic                  axi_arvalid;
  logic                  axi_arready;
  logic [AXI_ADDR_W-1:0] axi_araddr;
  logic                  axi_rvalid;
  logic                  axi_rready;
  logic [31:0]           axi_rdata;
  logic [1:0]            axi_rresp;

  pow_top dut (
    .clk               (clk),
    .rst_n             (rst_n),
    .csr_clk           (csr_clk),
    .csr_rst_n         (csr_rst_n),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .prs0_valid        (prs_valid[0]),
    .prs0_ready        (prs_ready[0]),
    .prs0_desc         (prs_desc[0]),
    .prs1_valid        (prs_valid[1]),
    .prs1_ready        (prs_ready[1]),
    .prs1_desc         (prs_desc[1]),
    .egr0_valid        (egr_valid[0]),
    .egr0_ready        (egr_ready[0]),
    .egr0_desc         (egr_desc[0]),
    .egr1_valid        (egr_valid[1]),
    .egr1_ready        (egr_ready[1]),
    .egr1_desc         (egr_desc[1]),
    .clu0_tx_valid     (tx_valid[0]),
    .clu0_tx_data      (tx_data[0]),
    .clu0_tx_side      (tx_side[0]),
    .clu0_rx_valid     (rx_valid[0]),
    .clu0_rx_data      (rx_data[0]),
    .clu0_rx_side      (rx_side[0]),
    .clu0_rx_credit    (rx_credit[0]),
    .clu0_rx_free      (rx_free[0]),
    .clu0_rx_free_core (rx_free_core[0]),
    .clu1_tx_valid     (tx_valid[1]),
    .clu1_tx_data      (tx_data[1]),
    .clu1_tx_side      (tx_side[1]),
    .clu1_rx_valid     (rx_valid[1]),
    .clu1_rx_data      (rx_data[1]),
    .clu1_rx_side      (rx_side[1]),
    .clu1_rx_credit    (rx_credit[1]),
    .clu1_rx_free      (rx_free[1]),
    .clu1_rx_free_core (rx_free_core[1]),
    .clu2_tx_valid     (tx_valid[2]),
    .clu2_tx_data      (tx_data[2]),
    .clu2_tx_side      (tx_side[2]),
    .clu2_rx_valid     (rx_valid[2]),
    .clu2_rx_data      (rx_data[2]),
    .clu2_rx_side      (rx_side[2]),
    .clu2_rx_credit    (rx_credit[2]),
    .clu2_rx_free      (rx_free[2]),
    .clu2_rx_free_core (rx_free_core[2]),
    .clu3_tx_valid     (tx_valid[3]),
    .clu3_tx_data      (tx_data[3]),
    .clu3_tx_side      (tx_side[3]),
    .clu3_rx_valid     (rx_valid[3]),
    .clu3_rx_data      (rx_data[3]),
    .clu3_rx_side      (rx_side[3]),
    .clu3_rx_credit    (rx_credit[3]),
    .clu3_rx_free      (rx_free[3]),
    .clu3_rx_free_core (rx_free_core[3]),
    .axi_awvalid       (axi_awvalid),
    .axi_awready       (axi_awready),
    .axi_awaddr        (axi_awaddr),
    .axi_wvalid        (axi_wvalid),
    .axi_wready        (axi_wready),
    .axi_wdata         (axi_wdata),
    .axi_wstrb         (axi_wstrb),
    .axi_bvalid        (axi_bvalid),
    .axi_bready        (axi_bready),
    .axi_bresp         (axi_bresp),
    .axi_arvalid       (axi_arvalid),
    .axi_arready       (axi_arready),
    .axi_araddr        (axi_araddr),
    .axi_rvalid        (axi_rvalid),
    .axi_rready        (axi_rready),
    .axi_rdata         (axi_rdata),
    .axi_rresp         (axi_rresp)
  );

  // ==========================================================================
  // Run state
  // ==========================================================================
  string           test_name;
  int              errors;
  longint          cycle;
  longint          csr_cycle;
  longint          max_cycles;
  bit              judge;            // outputs are judged only after a reset has acted
  longint unsigned rng_state;

  pow_ref_slice    model [SLICES];

  function automatic int unsigned rnd();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[47:16];
  endfunction

  function automatic int rnd_range(int lo, int hi);
    return lo + int'(rnd() % (hi - lo + 1));
  endfunction

  function automatic bit chance(int percent);
    return int'(rnd() % 100) < percent;
  endfunction

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL [%0s] cycle %0d: %0s", test_name, cycle, text);
    $error("%0s", text);
    if (errors >= 20) begin
      $display("BENCH FAIL too many errors");
      $finish;
    end
  endfunction

  // ==========================================================================
  // Hash, as the specification gives it
  // ==========================================================================
  logic [31:0] cur_seed;

  function automatic logic [26:0] spec_route(logic [31:0] tag, logic kind, logic [31:0] seed);
    logic [31:0] x;
    logic [26:0] h;
    x = tag ^ seed;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    h = x[26:0] ^ {22'b0, x[31:27]};
    return {h[26:24], kind, h[22:0]};
  endfunction

  // ==========================================================================
  // Descriptor records, indexed by the serial in desc[127:104]
  // ==========================================================================
  logic [DESC_W-1:0] item_desc  [MAX_ITEMS];
  logic [DESC_W-1:0] item_done  [MAX_ITEMS];
  byte               item_state [MAX_ITEMS];
  byte               item_slice [MAX_ITEMS];
  int                item_key   [MAX_ITEMS];
  int                item_order [MAX_ITEMS];
  longint            item_accept [MAX_ITEMS];
  int                last_ordered [SLICES];
  int                next_serial;

  // Dispatch order of each slice while the ready-list test logs it
  bit                ready_log_on;
  int                ready_log [SLICES][$];

  // Sideband entries and slots live from dispatch to the returned beat
  int                flow_live  [int];
  int                flow_entry [int];
  int                entry_flow [SLICES][128];
  int                entry_live [SLICES][128];
  bit                slot_live  [SLICES][256];
  int                live_flows [SLICES];
  int                peak_bound [SLICES];
  int                open_items;
  int                flow_open [int];
  int                atomic_arrivals;
  int                atomic_contended;

  // Counts since the last core reset
  int                accepted_total;
  int                egressed_total;
  int                window_count;
  longint            window_start;
  longint            window_end;
  longint            last_progress;

  // Slice counter bases left by CLEAR
  int                clear_base [SLICES][5];
  bit                cores_used [CLUSTERS][CORES_PER_CLUSTER];

  // Traffic configuration
  bit                offer;
  int                gen_mode;
  int                gen_limit;
  int                gen_count;
  int                gen_slice;
  bit [SLICES-1:0]   gen_mask;             // slices that GEN_STORM visits
  int                ordered_pct;
  int                prs_gap_pct;
  int                egr_ready_pct;
  int                egr_stall_pct;
  int                rx_gap_pct;
  int                free_gap_pct;
  int                svc_atomic_min;
  int                svc_atomic_max;
  int                svc_ordered_min;
  int                svc_ordered_max;
  int                free_delay;
  int                early_free_pct;
  bit [CLUSTERS-1:0] cluster_off;
  // A disabling CLUSTER_ENABLE write binds from this many clk cycles after
  // its response (interface, section 8.10)
  localparam int ENABLE_LAG = 8;
  int unsigned       pool [2][SLICES][$];
  bit                distinct_tags;        // each tag of the pool in order
  int                distinct_repeat;      // descriptors for each tag in a row
  int                pool_next [2][SLICES];
  int                perm [SLICES];
  int                perm_pos;

  // ==========================================================================
  // Cluster model
  // ==========================================================================
  typedef struct packed {
    logic [BEAT_W-1:0]    data;
    logic [RX_SIDE_W-1:0] side;
    logic [3:0]           ev;
    logic [23:0]          item;
    logic [4:0]           free_core;   // 5'h1F: none
  } beat_t;

  // Core states: 0 not reported since reset, 1 free, 2 running, 3 finished
  int                core_state [CLUSTERS][CORES_PER_CLUSTER];
  int                core_item  [CLUSTERS][CORES_PER_CLUSTER];
  longint            core_end   [CLUSTERS][CORES_PER_CLUSTER];
  logic [TX_SIDE_W-1:0] core_side [CLUSTERS][CORES_PER_CLUSTER];

  bit                tx_half    [CLUSTERS];
  logic [BEAT_W-1:0] tx_beat0   [CLUSTERS];
  logic [TX_SIDE_W-1:0] tx_side0 [CLUSTERS];

  beat_t             rxq        [CLUSTERS][$];
  int                freeq      [CLUSTERS][$];
  beat_t             wire_beat  [CLUSTERS];
  bit                wire_beat_on [CLUSTERS];
  int                wire_free  [CLUSTERS];
  bit                wire_free_dup [CLUSTERS];
  int                credits    [CLUSTERS];
  int                nocredit_allow [CLUSTERS];
  int                dup_free   [CLUSTERS][$];
  bit                started    [CLUSTERS];
  longint            start_at   [CLUSTERS];
  bit                credit_seen [CLUSTERS];
  bit                any_free_report;

  // Beats sent without a credit: a flood until the first credit, or one
  // stray beat in a cycle with a credit pulse and none held
  localparam logic [RX_SIDE_W-1:0] FLOOD_SIDE = {1'b1, 1'b1, 3'd0, 7'd3, 8'd0, 4'd0};
  localparam logic [RX_SIDE_W-1:0] STRAY_SIDE = {1'b1, 1'b1, 3'd5, 7'd90, 8'd0, 4'd0};
  bit                rx_flood;
  int                flood_beats [CLUSTERS];
  bit                stray_armed [CLUSTERS];
  longint            stray_cycle [CLUSTERS];

  // Directed parser offers, each with its planned acceptance cycle
  int                plan_serial [2][$];
  longint            plan_cycle  [2][$];

  // Descriptor starts on the cluster links
  bit                link_log_on;
  longint            tx_start [CLUSTERS];
  longint            link_log_cycle  [$];
  int                link_log_link   [$];
  int                link_log_serial [$];

  // Egress sink state
  bit                egr_hold   [2];
  logic [DESC_W-1:0] egr_last   [2];
  bit                egr_stall  [2];

  // Reset tracking
  int                rst_edges;
  bit                ready_armed;
  int                credits_since_reset [CLUSTERS];
  longint            free_since [CLUSTERS][CORES_PER_CLUSTER];
  longint            released_at;
  bit                rx_cpl_head_seen;
  bit                tx_head_seen;

  // ==========================================================================
  // Bench state reset
  // ==========================================================================
  function automatic void clear_flows();
    flow_live.delete();
    flow_open.delete();
    flow_entry.delete();
    for (int s = 0; s < SLICES; s++) begin
      for (int e = 0; e < 128; e++) begin
        entry_flow[s][e] = -1;
        entry_live[s][e] = 0;
      end
      for (int k = 0; k < 256; k++) slot_live[s][k] = 1'b0;
      last_ordered[s] = -1;
      live_flows[s] = 0;
      peak_bound[s] = 0;
      for (int w = 0; w < 5; w++) clear_base[s][w] = 0;
    end
    open_items = 0;
  endfunction

  function automatic void clear_clusters();
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < CORES_PER_CLUSTER; i++) begin
        core_state[c][i] = 0;
        core_item[c][i]  = -1;
        core_end[c][i]   = 0;
        core_side[c][i]  = '0;
      end
      tx_half[c]        = 1'b0;
      tx_beat0[c]       = '0;
      tx_side0[c]       = '0;
      rxq[c].delete();
      freeq[c].delete();
      dup_free[c].delete();
      wire_beat[c]      = '0;
      wire_beat_on[c]   = 1'b0;
      wire_free[c]      = -1;
      wire_free_dup[c]  = 1'b0;
      credits[c]        = 0;
      nocredit_allow[c] = 0;
      started[c]        = 1'b0;
      start_at[c]       = 0;
      credit_seen[c]    = 1'b0;
    end
    any_free_report = 1'b0;
  endfunction

  // Everything accepted before a core reset is gone with it
  function automatic void core_reset_bench();
    cur_seed = '0;
    for (int n = 0; n < next_serial; n++) begin
      if (item_state[n] != ST_NEW && item_state[n] != ST_DONE) begin
        item_state[n] = ST_DEAD;
      end
    end
    foreach (model[s]) model[s].reset();
    clear_flows();
    clear_clusters();
    accepted_total = 0;
    egressed_total = 0;
    egr_hold[0]    = 1'b0;
    egr_hold[1]    = 1'b0;
  endfunction

  // ==========================================================================
  // Traffic generation
  // ==========================================================================
  function automatic void fill_pools(int atomic_per_slice, int ordered_per_slice, int only_slice);
    int unsigned tag;
    logic [26:0] route;
    int          need_a;
    int          need_o [2];
    int          guard;
    for (int k = 0; k < 2; k++) begin
      for (int s = 0; s < SLICES; s++) pool[k][s].delete();
    end
    for (int s = 0; s < SLICES; s++) begin
      if (only_slice >= 0 && s != only_slice) continue;
      need_a    = atomic_per_slice;
      need_o[0] = ordered_per_slice / 2;
      need_o[1] = ordered_per_slice - need_o[0];
      guard     = 0;
      while ((need_a > 0 || need_o[0] > 0 || need_o[1] > 0) && guard < 100000) begin
        guard++;
        tag   = rnd();
        route = spec_route(tag, 1'b0, cur_seed);
        if (int'(route[26:24]) != s) continue;
        if (need_a > 0) begin
          pool[0][s].push_back(tag);
          need_a--;
        end else if (need_o[route[0]] > 0) begin
          pool[1][s].push_back(tag);
          need_o[route[0]]--;
        end
      end
    end
  endfunction

  function automatic void shuffle_perm();
    int j;
    int t;
    for (int s = 0; s < SLICES; s++) perm[s] = s;
    for (int s = SLICES - 1; s > 0; s--) begin
      j       = rnd_range(0, s);
      t       = perm[s];
      perm[s] = perm[j];
      perm[j] = t;
    end
    perm_pos = 0;
  endfunction

  function automatic int new_descriptor();
    int          s;
    bit          kind;
    int unsigned tag;

    kind = chance(ordered_pct);
    case (gen_mode)
      GEN_STORM: begin
        do begin
          if (perm_pos == SLICES) shuffle_perm();
          s = perm[perm_pos];
          perm_pos++;
        end while (!gen_mask[s]);
      end
      GEN_HOT, GEN_SLICE: s = gen_slice;
      default: begin
        do s = rnd_range(0, SLICES - 1); while (pool[kind][s].size() == 0);
      end
    endcase
    if (pool[kind][s].size() == 0) kind = !kind;
    if (distinct_tags) begin
      tag = pool[kind][s][(pool_next[kind][s] / distinct_repeat) % pool[kind][s].size()];
      pool_next[kind][s]++;
    end
    else tag = pool[kind][s][rnd_range(0, pool[kind][s].size() - 1)];
    gen_count++;
    return record_descriptor(tag, kind);
  endfunction

  function automatic int record_descriptor(int unsigned tag, bit kind);
    int                serial;
    logic [DESC_W-1:0] d;
    serial = next_serial;
    next_serial++;
    if (next_serial >= MAX_ITEMS) begin
      fail("bench ran out of descriptor records");
      next_serial = MAX_ITEMS - 1;
    end
    d[31:0]    = tag;
    d[32]      = kind;
    d[63:33]   = rnd();
    d[95:64]   = rnd();
    d[103:96]  = rnd();
    d[127:104] = serial;
    item_desc[serial]  = d;
    item_done[serial]  = '0;
    item_state[serial] = ST_NEW;
    return serial;
  endfunction

  // ==========================================================================
  // Events seen at the ports
  // ==========================================================================
  function automatic void on_accept(int link, logic [DESC_W-1:0] d);
    int          serial;
    logic [26:0] route;
    logic [26:0] model_route;
    int          s;
    int          fid;
    serial = int'(d[127:104]);
    if (serial >= next_serial || item_state[serial] != ST_NEW || item_desc[serial] !== d) begin
      fail($sformatf("prs%0d accepted an unknown descriptor %h", link, d));
      return;
    end
    route       = spec_route(d[31:0], d[32], cur_seed);
    model_route = ref_route(d, cur_seed);
    if (route !== model_route) begin
      fail($sformatf("reference model hash %h differs from the specification's %h", model_route, route));
    end
    s   = int'(route[26:24]);
    fid = int'(route);
    item_state[serial] = ST_ACC;
    item_slice[serial] = s;
    item_key[serial]   = int'(route[23:0]);
    item_order[serial] = accepted_total;
    item_accept[serial] = cycle;
    if (!flow_open.exists(fid)) flow_open[fid] = 0;
    if (!d[32]) begin
      atomic_arrivals++;
      if (flow_open[fid] > 0) atomic_contended++;
    end
    flow_open[fid]++;
    model[s].arrival(route[23:0], d);
    accepted_total++;
    open_items++;
    if (cycle >= window_start && cycle < window_end) window_count++;
    last_progress = cycle;
  endfunction

  function automatic void sideband_up(int serial, int s, int entry, int slot);
    int fid = (s << 24) | item_key[serial];
    if (!flow_live.exists(fid)) flow_live[fid] = 0;
    if (flow_live[fid] > 0 && flow_entry[fid] != entry) begin
      fail($sformatf("slice %0d flow %h moved from entry %0d to %0d while a descriptor is on a core",
                     s, item_key[serial], flow_entry[fid], entry));
    end
    if (entry_live[s][entry] > 0 && entry_flow[s][entry] != fid) begin
      fail($sformatf("slice %0d entry %0d names flows %h and %h at once", s, entry,
                     entry_flow[s][entry] & 24'hFFFFFF, item_key[serial]));
    end
    if (item_desc[serial][32]) begin
      if (slot_live[s][slot]) fail($sformatf("slice %0d reorder slot %0d given to two outstanding descriptors", s, slot));
      slot_live[s][slot] = 1'b1;
    end
    if (flow_live[fid] == 0) begin
      live_flows[s]++;
      if (live_flows[s] > peak_bound[s]) peak_bound[s] = live_flows[s];
    end
    flow_live[fid]++;
    flow_entry[fid] = entry;
    entry_flow[s][entry] = fid;
    entry_live[s][entry]++;
  endfunction

  function automatic void sideband_down(int serial, int s, int entry, int slot);
    int fid = (s << 24) | item_key[serial];
    flow_live[fid]--;
    if (flow_live[fid] == 0) live_flows[s]--;
    entry_live[s][entry]--;
    if (item_desc[serial][32]) slot_live[s][slot] = 1'b0;
  endfunction

  function automatic void on_dispatch(int c, logic [DESC_W-1:0] d, logic [TX_SIDE_W-1:0] side);
    int serial;
    int s;
    int entry;
    int slot;
    int core;
    int service;
    serial = int'(d[127:104]);
    s      = int'(side[21:19]);
    entry  = int'(side[18:12]);
    slot   = int'(side[11:4]);
    core   = int'(side[3:0]);
    last_progress = cycle;
    if (serial >= next_serial || item_desc[serial] !== d) begin
      fail($sformatf("cluster %0d received a descriptor that no parser sent: %h", c, d));
      return;
    end
    if (item_state[serial] == ST_DEAD) begin
      fail($sformatf("cluster %0d received descriptor %0d accepted before the last core reset", c, serial));
      return;
    end
    if (item_state[serial] != ST_ACC) begin
      fail($sformatf("descriptor %0d dispatched twice or before acceptance (cluster %0d core %0d)", serial, c, core));
      return;
    end
    if (s != item_slice[serial]) begin
      fail($sformatf("descriptor %0d carries slice %0d in its sideband, hash gives %0d", serial, s, item_slice[serial]));
    end
    // Ordered descriptors become ready in arrival order, and the ready list
    // and the dispatch queues are first in, first out
    if (d[32]) begin
      if (item_order[serial] < last_ordered[s]) begin
        fail($sformatf("slice %0d dispatched ordered descriptor %0d after a younger ordered descriptor", s, serial));
      end
      last_ordered[s] = item_order[serial];
    end
    model[item_slice[serial]].check_dispatch(d, entry, -1, slot);
    if (ready_log_on) ready_log[item_slice[serial]].push_back(serial);
    if (link_log_on) begin
      link_log_cycle.push_back(tx_start[c]);
      link_log_link.push_back(c);
      link_log_serial.push_back(serial);
    end
    item_state[serial] = ST_DSP;
    sideband_up(serial, item_slice[serial], entry, slot);
    service = d[32] ? rnd_range(svc_ordered_min, svc_ordered_max) : rnd_range(svc_atomic_min, svc_atomic_max);
    core_item[c][core] = serial;
    core_side[c][core] = side;
    core_end[c][core]  = cycle + service;
    cores_used[c][core] = 1'b1;
  endfunction

  function automatic void finish_item(int serial);
    flow_open[(item_slice[serial] << 24) | item_key[serial]]--;
    item_state[serial] = ST_DONE;
    open_items--;
  endfunction

  function automatic void on_beat_taken(int c, beat_t b);
    int s;
    int entry;
    int slot;
    int serial;
    s      = int'(b.side[21:19]);
    entry  = int'(b.side[18:12]);
    slot   = int'(b.side[11:4]);
    serial = int'(b.item);
    last_progress = cycle;
    case (b.ev)
      EV_RELEASE: begin
        sideband_down(serial, s, entry, slot);
        if (!model[s].lock_release(entry)) begin
          fail($sformatf("model refuses the release of descriptor %0d (slice %0d entry %0d)", serial, s, entry));
        end
        finish_item(serial);
      end
      EV_CPL_LAST: begin
        sideband_down(serial, s, entry, slot);
        if (!model[s].completion(entry, slot, item_done[serial])) begin
          fail($sformatf("model refuses the completion of descriptor %0d (slice %0d entry %0d slot %0d)",
                         serial, s, entry, slot));
        end
        item_state[serial] = ST_RET;
      end
      EV_BAD_REL: begin
        if (model[s].lock_release(entry)) begin
          fail($sformatf("bench error: injected release to slice %0d entry %0d has a holder", s, entry));
        end
      end
      EV_BAD_CPL: begin
        if (model[s].completion(entry, slot, {b.data, b.data})) begin
          fail($sformatf("bench error: injected completion to slice %0d entry %0d is outstanding", s, entry));
        end
      end
      default: ;
    endcase
  endfunction

  function automatic void on_egress(int link, logic [DESC_W-1:0] d);
    int serial;
    serial = int'(d[127:104]);
    last_progress = cycle;
    if (serial >= next_serial || item_state[serial] == ST_NEW) begin
      fail($sformatf("egr%0d sent a descriptor that no cluster completed: %h", link, d));
      return;
    end
    if (item_state[serial] == ST_DEAD) begin
      fail($sformatf("egr%0d sent descriptor %0d accepted before the last core reset", link, serial));
      return;
    end
    if (item_state[serial] != ST_RET) begin
      fail($sformatf("egr%0d sent descriptor %0d in state %0d (not a completed ordered descriptor)",
                     link, serial, item_state[serial]));
      return;
    end
    if (d !== item_done[serial]) begin
      fail($sformatf("egr%0d descriptor %0d is %h, the cluster completed it as %h", link, serial, d, item_done[serial]));
    end
    if (link != (item_key[serial] & 1)) begin
      fail($sformatf("egr%0d sent descriptor %0d of a flow tied to egr%0d", link, serial, item_key[serial] & 1));
    end
    model[item_slice[serial]].check_egress(d, link[0]);
    egressed_total++;
    finish_item(serial);
  endfunction

  // ==========================================================================
  // Cluster side of one link for one cycle
  // ==========================================================================
  function automatic void cluster_receive(int c);
    logic [TX_SIDE_W-1:0] side;
    int core;
    if (tx_valid[c] !== 1'b1) begin
      if (tx_valid[c] !== 1'b0) fail($sformatf("clu%0d_tx_valid is unknown", c));
      if (tx_half[c]) begin
        fail($sformatf("clu%0d: beat 1 did not follow beat 0 in the next cycle", c));
        tx_half[c] = 1'b0;
      end
      return;
    end
    side = tx_side[c];
    core = int'(side[3:0]);
    if (!tx_half[c]) begin
      if (!side[22]) begin
        fail($sformatf("clu%0d: beat without the first-beat bit outside a descriptor (side %h)", c, side));
        return;
      end
      if (core >= CORES_PER_CLUSTER) begin
        fail($sformatf("clu%0d: descriptor for core %0d, the cluster has 12", c, core));
        return;
      end
      if (core_state[c][core] != 1) begin
        fail($sformatf("clu%0d: descriptor for core %0d, which is %0s", c, core,
                       core_state[c][core] == 0 ? "not reported free since reset" : "busy"));
      end
      if (!any_free_report) begin
        fail($sformatf("clu%0d: descriptor sent before any cluster reported a free core", c));
      end
      if (accepted_total == 0) begin
        fail($sformatf("clu%0d: descriptor sent after a core reset before any descriptor was accepted", c));
      end
      for (int j = 0; j < core; j++) begin
        if (core_state[c][j] == 1 && cycle - free_since[c][j] > FREE_LATENCY) begin
          fail($sformatf("clu%0d: descriptor for core %0d while core %0d has been free for %0d cycles",
                         c, core, j, cycle - free_since[c][j]));
        end
      end
      if (cluster_off[c]) begin
        fail($sformatf("clu%0d: descriptor started while CLUSTER_ENABLE turns the cluster off", c));
      end
      core_state[c][core] = 2;
      core_end[c][core]   = -1;
      tx_start[c] = cycle;
      tx_half[c]  = 1'b1;
      tx_beat0[c] = tx_data[c];
      tx_side0[c] = side;
    end else begin
      tx_half[c] = 1'b0;
      if (side[22]) begin
        fail($sformatf("clu%0d: second beat carries the first-beat bit (side %h)", c, side));
        return;
      end
      if (side[21:0] !== tx_side0[c][21:0]) begin
        fail($sformatf("clu%0d: sideband changed between beats, %h then %h", c, tx_side0[c], side));
        return;
      end
      on_dispatch(c, {tx_data[c], tx_beat0[c]}, side);
    end
  endfunction

  function automatic void cluster_finish_jobs(int c);
    logic [DESC_W-1:0]    d;
    logic [DESC_W-1:0]    done;
    logic [TX_SIDE_W-1:0] ts;
    beat_t                b;
    int                   serial;
    logic [4:0]           report;
    for (int i = 0; i < CORES_PER_CLUSTER; i++) begin
      if (core_state[c][i] != 2 || core_end[c][i] < 0 || core_end[c][i] > cycle) continue;
      serial = core_item[c][i];
      d      = item_desc[serial];
      ts     = core_side[c][i];
      core_state[c][i] = 3;

      // The free report may come before or after the core's message
      report = 5'(i);
      if (chance(early_free_pct)) begin
        freeq[c].push_back(i);
        report = 5'h1F;
      end
      if (!d[32]) begin
        b.data      = '0;
        b.side      = {1'b1, 1'b1, ts[21:0]};
        b.ev        = EV_RELEASE;
        b.item      = serial;
        b.free_core = report;
        rxq[c].push_back(b);
      end else begin
        done          = d;
        done[63:33]   = rnd();
        done[95:64]   = rnd();
        done[103:96]  = rnd();
        item_done[serial] = done;
        b.data      = done[63:0];
        b.side      = {1'b1, 1'b0, ts[21:0]};
        b.ev        = EV_CPL_HEAD;
        b.item      = serial;
        b.free_core = 5'h1F;
        rxq[c].push_back(b);
        b.data      = done[127:64];
        b.side      = {1'b0, 1'b0, ts[21:0]};
        b.ev        = EV_CPL_LAST;
        b.free_core = report;
        rxq[c].push_back(b);
      end
    end
  endfunction

  task automatic cluster_drive(int c);
    beat_t b;
    bit    go;
    int    k;

    // Receive beats toward the top
    go = rxq[c].size() != 0 && !chance(rx_gap_pct);
    if (go && credits[c] == 0 && nocredit_allow[c] == 0) go = 1'b0;
    if (rx_flood && !credit_seen[c]) begin
      rx_valid[c]     <= 1'b1;
      rx_data[c]      <= '0;
      rx_side[c]      <= FLOOD_SIDE;
      wire_beat_on[c]  = 1'b0;
      flood_beats[c]++;
    end else if (go) begin
      b = rxq[c].pop_front();
      if (credits[c] > 0) begin
        credits[c]--;
      end else begin
        nocredit_allow[c]--;
      end
      rx_valid[c]     <= 1'b1;
      rx_data[c]      <= b.data;
      rx_side[c]      <= b.side;
      wire_beat[c]     = b;
      wire_beat_on[c]  = 1'b1;
      if (b.free_core != 5'h1F) freeq[c].push_back(int'(b.free_core));
    end else begin
      rx_valid[c]     <= 1'b0;
      rx_data[c]      <= '0;
      rx_side[c]      <= '0;
      wire_beat_on[c]  = 1'b0;
    end

    // Free-core reports
    if (dup_free[c].size() != 0) begin
      k = dup_free[c].pop_front();
      rx_free[c]       <= 1'b1;
      rx_free_core[c]  <= 4'(k);
      wire_free[c]      = k;
      wire_free_dup[c]  = 1'b1;
    end else if (freeq[c].size() != 0 && !chance(free_gap_pct)) begin
      k = freeq[c].pop_front();
      rx_free[c]       <= 1'b1;
      rx_free_core[c]  <= 4'(k);
      wire_free[c]      = k;
      wire_free_dup[c]  = 1'b0;
    end else begin
      rx_free[c]       <= 1'b0;
      rx_free_core[c]  <= '0;
      wire_free[c]      = -1;
    end
  endtask

  // Cores are reported in a random order after the first returned credit
  function automatic void cluster_start(int c);
    int order [CORES_PER_CLUSTER];
    int j;
    int t;
    for (int i = 0; i < CORES_PER_CLUSTER; i++) order[i] = i;
    for (int i = CORES_PER_CLUSTER - 1; i > 0; i--) begin
      j        = rnd_range(0, i);
      t        = order[i];
      order[i] = order[j];
      order[j] = t;
    end
    for (int i = 0; i < CORES_PER_CLUSTER; i++) begin
      core_state[c][order[i]] = 3;
      freeq[c].push_back(order[i]);
    end
    started[c] = 1'b1;
  endfunction

  // ==========================================================================
  // Core clock: parsers, clusters and egress
  // ==========================================================================
  always @(posedge clk) begin
    bit acc [2];
    cycle++;
    foreach (model[s]) model[s].tick();
    if (cycle > max_cycles) begin
      fail($sformatf("watchdog: %0d cycles", max_cycles));
      $display("BENCH FAIL");
      $finish;
    end

    if (!judge) begin
      prs_valid[0] <= 1'b0;
      prs_valid[1] <= 1'b0;
      egr_ready[0] <= 1'b0;
      egr_ready[1] <= 1'b0;
      for (int c = 0; c < CLUSTERS; c++) begin
        rx_valid[c] <= 1'b0;
        rx_free[c]  <= 1'b0;
      end
    end else if (!rst_n) begin
      // Core reset: clusters are reset with it, parsers keep offering
      rst_edges++;
      if (rst_edges == 1) core_reset_bench();
      for (int l = 0; l < 2; l++) begin
        if (prs_valid[l] && prs_ready[l] !== 1'b0) begin
          if (rst_edges > QUIET_EDGES) begin
            fail($sformatf("prs%0d_ready is %b in reset", l, prs_ready[l]));
          end
          item_state[int'(prs_desc[l][127:104])] = ST_DEAD;
          if (offer) prs_desc[l] <= item_desc[new_descriptor()];
          else prs_valid[l] <= 1'b0;
        end
        if (rst_edges > QUIET_EDGES && egr_valid[l] !== 1'b0) begin
          fail($sformatf("egr%0d_valid is %b in reset", l, egr_valid[l]));
        end
        egr_ready[l] <= chance(50);
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (rst_edges > QUIET_EDGES && tx_valid[c] !== 1'b0) begin
          fail($sformatf("clu%0d_tx_valid is %b in reset", c, tx_valid[c]));
        end
        if (rst_edges > QUIET_EDGES && rx_credit[c] !== 1'b0) begin
          fail($sformatf("clu%0d_rx_credit is %b in reset", c, rx_credit[c]));
        end
        rx_valid[c] <= 1'b0;
        rx_free[c]  <= 1'b0;
      end
    end else begin
      if (rst_edges != 0) begin
        rst_edges   = 0;
        released_at = cycle;
        ready_armed = 1'b1;
        for (int c = 0; c < CLUSTERS; c++) credits_since_reset[c] = 0;
      end

      // Bounds after the release of rst_n
      if (prs_ready[0] !== prs_ready[1]) fail($sformatf("prs0_ready %b and prs1_ready %b differ", prs_ready[0], prs_ready[1]));
      if (ready_armed && prs_ready[0] === 1'b1) ready_armed = 1'b0;
      if (ready_armed && cycle - released_at > READY_BOUND) begin
        fail($sformatf("prs ready still 0 %0d edges after rst_n was released", cycle - released_at));
        ready_armed = 1'b0;
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (released_at > 0 && cycle - released_at == CREDIT_FIRST + 1 && credits_since_reset[c] == 0) begin
          fail($sformatf("clu%0d got no rx credit within %0d edges of rst_n release", c, CREDIT_FIRST));
        end
        if (released_at > 0 && cycle - released_at == CREDIT_ALL + 1 && credits_since_reset[c] < RX_CREDITS) begin
          fail($sformatf("clu%0d got %0d of its %0d rx credits within %0d edges of rst_n release", c,
                         credits_since_reset[c], RX_CREDITS, CREDIT_ALL));
        end
      end

      // Parser handshakes, prs0 older
      for (int l = 0; l < 2; l++) begin
        acc[l] = prs_valid[l] === 1'b1 && prs_ready[l] === 1'b1;
        if (prs_ready[l] !== 1'b0 && prs_ready[l] !== 1'b1) fail($sformatf("prs%0d_ready is unknown", l));
        if (acc[l]) on_accept(l, prs_desc[l]);
      end

      // Cluster links
      tx_head_seen     = 1'b0;
      rx_cpl_head_seen = 1'b0;
      for (int c = 0; c < CLUSTERS; c++) begin
        if (tx_valid[c] === 1'b1 && tx_side[c][22] === 1'b1 && !tx_half[c]) tx_head_seen = 1'b1;
        cluster_receive(c);
      end
      for (int c = 0; c < CLUSTERS; c++) begin
        if (wire_beat_on[c]) begin
          if (wire_beat[c].ev == EV_CPL_HEAD) rx_cpl_head_seen = 1'b1;
          on_beat_taken(c, wire_beat[c]);
        end
        if (wire_free[c] >= 0) begin
          if (!wire_free_dup[c] && wire_free[c] < CORES_PER_CLUSTER) begin
            core_state[c][wire_free[c]] = 1;
            free_since[c][wire_free[c]] = cycle;
          end
          any_free_report = 1'b1;
        end
        if (rx_credit[c] === 1'b1) begin
          credits[c]++;
          credits_since_reset[c]++;
          if (!credit_seen[c]) begin
            credit_seen[c] = 1'b1;
            start_at[c]    = cycle + free_delay;
          end
          if (credits[c] > RX_CREDITS) begin
            fail($sformatf("clu%0d holds %0d rx credits, the top has %0d beat buffers", c, credits[c], RX_CREDITS));
          end
        end else if (rx_credit[c] !== 1'b0) begin
          fail($sformatf("clu%0d_rx_credit is unknown", c));
        end
        if (!started[c] && credit_seen[c] && cycle >= start_at[c]) cluster_start(c);
        cluster_finish_jobs(c);
        cluster_drive(c);
      end

      // Egress sinks
      for (int l = 0; l < 2; l++) begin
        if (egr_valid[l] !== 1'b0 && egr_valid[l] !== 1'b1) fail($sformatf("egr%0d_valid is unknown", l));
        if (egr_hold[l] && (egr_valid[l] !== 1'b1 || egr_desc[l] !== egr_last[l])) begin
          fail($sformatf("egr%0d dropped or changed a descriptor before ready (%h)", l, egr_last[l]));
        end
        if (egr_valid[l] === 1'b1 && egr_ready[l]) on_egress(l, egr_desc[l]);
        egr_hold[l] = egr_valid[l] === 1'b1 && !egr_ready[l];
        egr_last[l] = egr_desc[l];
        if (chance(egr_stall_pct)) egr_stall[l] = !egr_stall[l];
        egr_ready[l] <= !egr_stall[l] && chance(egr_ready_pct);
      end

      // Parser offers for the next cycle
      for (int l = 0; l < 2; l++) begin
        if (prs_valid[l] !== 1'b1 || acc[l]) begin
          if (plan_serial[l].size() != 0 && plan_cycle[l][0] <= cycle + 1) begin
            prs_valid[l] <= 1'b1;
            prs_desc[l]  <= item_desc[plan_serial[l].pop_front()];
            void'(plan_cycle[l].pop_front());
          end else if (plan_serial[l].size() != 0) begin
            prs_valid[l] <= 1'b0;
          end else if (offer && (gen_limit < 0 || gen_count < gen_limit) && !chance(prs_gap_pct)) begin
            prs_valid[l] <= 1'b1;
            prs_desc[l]  <= item_desc[new_descriptor()];
          end else begin
            prs_valid[l] <= 1'b0;
          end
        end
      end

      // Progress watchdog
      if (open_items > 0 && cycle - last_progress > STALL_LIMIT) begin
        fail($sformatf("no progress for %0d cycles with %0d descriptors open", STALL_LIMIT, open_items));
        last_progress = cycle;
      end
    end
  end

  // A stray beat goes out at the falling edge, where the credit pulse of the
  // current cycle can already be seen, so that it shares the pulse's cycle
  always @(negedge clk) begin
    for (int c = 0; c < CLUSTERS; c++) begin
      if (stray_armed[c] && judge && rst_n && credits[c] == 0 && rxq[c].size() != 0 &&
          rx_valid[c] === 1'b0 && rx_credit[c] === 1'b1) begin
        rx_valid[c]    <= 1'b1;
        rx_data[c]     <= '0;
        rx_side[c]     <= STRAY_SIDE;
        stray_armed[c]  = 1'b0;
        stray_cycle[c]  = cycle;
      end
    end
  end

  // ==========================================================================
  // AXI4-Lite master and protocol monitor (csr_clk)
  // ==========================================================================
  int     aw_taken;
  int     w_taken;
  int     b_taken;
  int     ar_taken;
  int     r_taken;
  bit     b_hold;
  bit     r_hold;
  logic [1:0]  b_last;
  logic [33:0] r_last;
  int     csr_rst_edges;
  int     core_rst_csr_edges;
  bit     axi_armed;
  longint axi_release_edge;
  longint axi_accept_edge;
  bit     axi_resp_armed;
  bit     reset_seen_since_accept;
  int     bready_gap_pct;
  bit     axi_req_taken;
  longint axi_resp_cycle;
  longint core_reset_at;
  bit     powerup_phase;
  int     sweep_outcome [3][3];   // per reset kind: OKAY, SLVERR, no response

  always @(posedge csr_clk) begin
    csr_cycle++;
    if (!judge) begin
      // nothing is judged before the first reset
    end else if (!csr_rst_n) begin
      csr_rst_edges++;
      axi_resp_armed = 1'b0;
      aw_taken = 0;
      w_taken  = 0;
      b_taken  = 0;
      ar_taken = 0;
      r_taken  = 0;
      b_hold   = 1'b0;
      r_hold   = 1'b0;
      if (csr_rst_edges > CSR_QUIET) begin
        if (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0) begin
          fail($sformatf("AXI ready high in csr_rst_n reset (aw %b w %b ar %b)", axi_awready, axi_wready, axi_arready));
        end
        if (axi_bvalid !== 1'b0 || axi_rvalid !== 1'b0) begin
          fail($sformatf("AXI response valid in csr_rst_n reset (b %b r %b)", axi_bvalid, axi_rvalid));
        end
      end
    end else begin
      if (csr_rst_edges != 0 || (core_rst_csr_edges != 0 && rst_n)) begin
        axi_armed        = 1'b1;
        axi_release_edge = csr_cycle;
      end
      csr_rst_edges = 0;
      if (!rst_n) begin
        core_rst_csr_edges++;
        reset_seen_since_accept = 1'b1;
      end else begin
        core_rst_csr_edges = 0;
      end

      // Bounds after a release, response time and one access at a time
      if (axi_armed && rst_n) begin
        if (!(axi_arvalid || (axi_awvalid && axi_wvalid))) begin
          if (csr_cycle != axi_release_edge) axi_armed = 1'b0;
        end else if (axi_arready === 1'b1 || axi_awready === 1'b1) begin
          axi_armed = 1'b0;
        end else if (csr_cycle - axi_release_edge > AXI_READY_BOUND) begin
          fail($sformatf("AXI request not accepted %0d csr_clk edges after the resets were released",
                         csr_cycle - axi_release_edge));
          axi_armed = 1'b0;
        end
      end
      if (axi_awready !== axi_wready) fail($sformatf("axi_awready %b and axi_wready %b differ", axi_awready, axi_wready));
      if (axi_rvalid === 1'b1 && axi_rresp !== OKAY && axi_rdata !== 0) begin
        fail($sformatf("read response %b carries data %h", axi_rresp, axi_rdata));
      end
      if (axi_resp_armed && (axi_bvalid === 1'b1 || axi_rvalid === 1'b1)) axi_resp_armed = 1'b0;
      if (axi_resp_armed && !reset_seen_since_accept && csr_cycle - axi_accept_edge > AXI_RESP_BOUND) begin
        fail($sformatf("no AXI response %0d csr_clk cycles after the access was accepted", csr_cycle - axi_accept_edge));
        axi_resp_armed = 1'b0;
      end
      if ((axi_arvalid && axi_arready === 1'b1) || (axi_awvalid && axi_awready === 1'b1)) begin
        if (aw_taken + ar_taken > b_taken + r_taken) fail("AXI accepted an access before the previous response was taken");
        axi_accept_edge         = csr_cycle;
        axi_resp_armed          = 1'b1;
        reset_seen_since_accept = !rst_n;
      end
      if (core_rst_csr_edges > CORE_CSR_QUIET &&
          ((axi_awvalid && axi_awready !== 1'b0) || (axi_wvalid && axi_wready !== 1'b0) ||
           (axi_arvalid && axi_arready !== 1'b0))) begin
        fail("AXI accepted a request while rst_n holds the core domain in reset");
      end
      if (core_rst_csr_edges > CORE_CSR_QUIET &&
          (axi_awready !== 1'b0 || axi_wready !== 1'b0 || axi_arready !== 1'b0)) begin
        fail($sformatf("AXI ready high while rst_n holds the core domain in reset (aw %b w %b ar %b)",
                       axi_awready, axi_wready, axi_arready));
      end
      if ($isunknown({axi_awready, axi_wready, axi_arready, axi_bvalid, axi_rvalid})) begin
        fail("AXI handshake output unknown");
      end
      if (b_hold && (axi_bvalid !== 1'b1 || axi_bresp !== b_last)) fail("bvalid or bresp changed before bready");
      if (r_hold && (axi_rvalid !== 1'b1 || {axi_rresp, axi_rdata} !== r_last)) fail("rvalid or read data changed before rready");
      if (axi_awvalid && axi_awready) aw_taken++;
      if (axi_wvalid && axi_wready) w_taken++;
      if (axi_arvalid && axi_arready) ar_taken++;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        b_taken++;
        if (b_taken > aw_taken || b_taken > w_taken) fail("write response without a write");
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        r_taken++;
        if (r_taken > ar_taken) fail("read response without a read");
      end
      b_hold = axi_bvalid === 1'b1 && !axi_bready;
      b_last = axi_bresp;
      r_hold = axi_rvalid === 1'b1 && !axi_rready;
      r_last = {axi_rresp, axi_rdata};
    end
  end

  // The master samples at the csr_clk edge and drives half a clk cycle
  // later, because drives from a resumed task could otherwise reach the
  // design before its own edge has sampled. Requests drop at csr_rst_n.
  int     aw_lag;
  int     w_lag;

  task automatic axi_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                           output logic [1:0] resp, output bit done);
    bit aw_ok;
    bit w_ok;
    bit b_ok;
    int wait_n;
    done = 1'b0;
    resp = 2'bxx;
    @(posedge csr_clk);
    if (!csr_rst_n) return;
    @(negedge clk);
    axi_awvalid = aw_lag == 0;
    axi_awaddr  = addr;
    axi_wvalid  = w_lag == 0;
    axi_wdata   = data;
    axi_wstrb   = strb;
    aw_ok  = 1'b0;
    w_ok   = 1'b0;
    wait_n = 0;
    while (!(aw_ok && w_ok)) begin
      @(posedge csr_clk);
      if ((axi_awready === 1'b1 && !axi_awvalid) || (axi_wready === 1'b1 && !axi_wvalid)) begin
        fail("AXI write address or data accepted without the other");
      end
      if (!csr_rst_n) begin
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      if (axi_awvalid && axi_awready === 1'b1) aw_ok = 1'b1;
      if (axi_wvalid && axi_wready === 1'b1) w_ok = 1'b1;
      if (++wait_n > AXI_LIMIT) begin
        fail($sformatf("AXI write to %h never accepted", addr));
        @(negedge clk);
        axi_awvalid = 1'b0;
        axi_wvalid  = 1'b0;
        return;
      end
      @(negedge clk);
      if (aw_ok) axi_awvalid = 1'b0;
      else if (wait_n >= aw_lag) axi_awvalid = 1'b1;
      if (w_ok) axi_wvalid = 1'b0;
      else if (wait_n >= w_lag) axi_wvalid = 1'b1;
    end
    axi_req_taken  = 1'b1;
    axi_resp_cycle = -1;
    axi_bready = !chance(bready_gap_pct);
    wait_n = 0;
    b_ok   = 1'b0;
    while (!b_ok) begin
      @(posedge csr_clk);
      if (!csr_rst_n) begin
        @(negedge clk);
        axi_bready = 1'b0;
        return;
      end
      if (axi_bvalid === 1'b1 && axi_resp_cycle < 0) axi_resp_cycle = cycle;
      if (axi_bvalid === 1'b1 && axi_bready) begin
        b_ok = 1'b1;
        resp = axi_bresp;
      end
      if (++wait_n > AXI_LIMIT) begin
        fail($sformatf("AXI write to %h never answered", addr));
        @(negedge clk);
        axi_bready = 1'b0;
        return;
      end
      @(negedge clk);
      axi_bready = b_ok ? 1'b0 : !chance(bready_gap_pct);
    end
    done = 1'b1;
  endtask

  task automatic axi_read(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                          output bit done);
    bit ar_ok;
    bit r_ok;
    int wait_n;
    done = 1'b0;
    resp = 2'bxx;
    data = 'x;
    @(posedge csr_clk);
    if (!csr_rst_n) return;
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr  = addr;
    wait_n = 0;
    ar_ok  = 1'b0;
    while (!ar_ok) begin
      @(posedge csr_clk);
      if (!csr_rst_n) begin
        @(negedge clk);
        axi_arvalid = 1'b0;
        return;
      end
      if (axi_arready === 1'b1) ar_ok = 1'b1;
      if (++wait_n > AXI_LIMIT) begin
        fail($sformatf("AXI read of %h never accepted", addr));
        @(negedge clk);
        axi_arvalid = 1'b0;
        return;
      end
      @(negedge clk);
      if (ar_ok) axi_arvalid = 1'b0;
    end
    axi_req_taken  = 1'b1;
    axi_resp_cycle = -1;
    axi_rready = !chance(bready_gap_pct);
    wait_n = 0;
    r_ok   = 1'b0;
    while (!r_ok) begin
      @(posedge csr_clk);
      if (!csr_rst_n) begin
        @(negedge clk);
        axi_rready = 1'b0;
        return;
      end
      if (axi_rvalid === 1'b1 && axi_resp_cycle < 0) axi_resp_cycle = cycle;
      if (axi_rvalid === 1'b1 && axi_rready) begin
        r_ok = 1'b1;
        data = axi_rdata;
        resp = axi_rresp;
      end
      if (++wait_n > AXI_LIMIT) begin
        fail($sformatf("AXI read of %h never answered", addr));
        @(negedge clk);
        axi_rready = 1'b0;
        return;
      end
      @(negedge clk);
      axi_rready = r_ok ? 1'b0 : !chance(bready_gap_pct);
    end
    done = 1'b1;
  endtask

  // A second read presented at once behind the first, which must wait until
  // the first response has been taken. That response is held back for a
  // few cycles to widen the window.
  task automatic read_behind_read(input logic [11:0] first_addr, input logic [31:0] first_data,
                                  input logic [11:0] second_addr, input logic [31:0] second_data);
    logic [11:0] addr [2];
    logic [31:0] want [2];
    int          accepted;
    int          answered;
    int          held;
    int          wait_n;
    addr[0]  = first_addr;
    addr[1]  = second_addr;
    want[0]  = first_data;
    want[1]  = second_data;
    accepted = 0;
    answered = 0;
    held     = 0;
    wait_n   = 0;
    @(posedge csr_clk);
    @(negedge clk);
    axi_arvalid = 1'b1;
    axi_araddr  = addr[0];
    axi_rready  = 1'b0;
    while (answered < 2 && wait_n < AXI_LIMIT) begin
      @(posedge csr_clk);
      wait_n++;
      if (axi_arvalid && axi_arready === 1'b1) begin
        if (accepted > answered) fail($sformatf("read of %h accepted before the response to %h was taken", addr[1], addr[0]));
        accepted++;
      end
      if (axi_rvalid === 1'b1 && axi_rready) begin
        if (answered >= accepted) begin
          fail("read response before its read was accepted");
        end else if (axi_rresp !== OKAY || axi_rdata !== want[answered]) begin
          fail($sformatf("read of %h behind another: response %b data %h, expected %h", addr[answered], axi_rresp,
                         axi_rdata, want[answered]));
        end
        answered++;
        held = 0;
      end else if (axi_rvalid === 1'b1) begin
        held++;
      end
      @(negedge clk);
      if (accepted == 1) axi_araddr = addr[1];
      if (accepted == 2) axi_arvalid = 1'b0;
      axi_rready = held >= 4;
    end
    if (answered < 2) fail($sformatf("reads of %h and %h back to back: %0d accepted, %0d answered", addr[0], addr[1],
                                     accepted, answered));
    @(negedge clk);
    axi_arvalid = 1'b0;
    axi_rready  = 1'b0;
  endtask

  task automatic expect_read(input logic [11:0] addr, input logic [31:0] expect_data, input logic [31:0] mask,
                             input logic [1:0] expect_resp, input string what);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    axi_read(addr, data, resp, done);
    if (!done) begin
      fail($sformatf("read of %0s (%h) did not complete", what, addr));
    end else if (resp !== expect_resp) begin
      fail($sformatf("read of %0s (%h): response %b, expected %b", what, addr, resp, expect_resp));
    end else if (expect_resp == OKAY && (data & mask) !== (expect_data & mask)) begin
      fail($sformatf("read of %0s (%h): %h, expected %h (mask %h)", what, addr, data, expect_data, mask));
    end
  endtask

  task automatic expect_write(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strb,
                              input logic [1:0] expect_resp, input string what);
    logic [1:0] resp;
    bit         done;
    axi_write(addr, data, strb, resp, done);
    if (!done) begin
      fail($sformatf("write of %0s (%h) did not complete", what, addr));
    end else if (resp !== expect_resp) begin
      fail($sformatf("write of %0s (%h): response %b, expected %b", what, addr, resp, expect_resp));
    end
  endtask

  function automatic logic [11:0] slice_addr(int s, int word);
    return 12'((s + 1) << 8) | 12'(word << 2);
  endfunction

  // ==========================================================================
  // Run control
  // ==========================================================================
  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic core_reset_pulse(int length);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_at = cycle;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Releases rst_n while csr_clk is at the given level, which sets how
  // csr_clk edges fall against the slices' even and odd cycles
  task automatic core_reset_on_phase(bit phase);
    @(negedge clk);
    rst_n = 1'b0;
    core_reset_at = cycle;
    repeat (RST_CYCLES) @(negedge clk);
    if (csr_clk != phase) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic csr_reset_pulse(int csr_length);
    @(negedge clk);
    csr_rst_n = 1'b0;
    repeat (2 * csr_length) @(negedge clk);
    csr_rst_n = 1'b1;
  endtask

  task automatic both_reset_pulse();
    @(negedge clk);
    rst_n     = 1'b0;
    csr_rst_n = 1'b0;
    core_reset_at = cycle;
    repeat (RST_CYCLES) @(negedge clk);
    rst_n     = 1'b1;
    if (2 * CSR_RST_CYCLES > RST_CYCLES) repeat (2 * CSR_RST_CYCLES - RST_CYCLES) @(negedge clk);
    csr_rst_n = 1'b1;
  endtask

  task automatic wait_clusters_ready();
    int n = 0;
    while (n < 400) begin
      @(posedge clk);
      n++;
      if (started[0] && started[1] && started[2] && started[3] &&
          freeq[0].size() == 0 && freeq[1].size() == 0 && freeq[2].size() == 0 && freeq[3].size() == 0) begin
        return;
      end
    end
    fail("clusters never got their first rx credit and reported their cores");
  endtask

  function automatic bit all_quiet();
    if (open_items != 0) return 1'b0;
    if (prs_valid[0] === 1'b1 || prs_valid[1] === 1'b1) return 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      if (rxq[c].size() != 0 || freeq[c].size() != 0 || wire_beat_on[c] || wire_free[c] >= 0) return 1'b0;
      for (int i = 0; i < CORES_PER_CLUSTER; i++) begin
        if (started[c] && core_state[c][i] != 1) return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Stop offering, wait for every accepted descriptor to finish, then check
  task automatic drain(int limit);
    int n;
    offer = 1'b0;
    n = 0;
    while (!all_quiet() && n < limit) begin
      @(posedge clk);
      n++;
    end
    wait_cycles(30);
    if (!all_quiet()) begin
      fail($sformatf("drain: %0d descriptors still open after %0d cycles", open_items, limit));
      for (int s = 0; s < SLICES; s++) begin
        if (!model[s].idle()) begin
          $display("  slice %0d: %0d pending, %0d outstanding in the model", s, model[s].pending_count(),
                   model[s].outstanding_count());
        end
      end
    end
    foreach (model[s]) model[s].final_check();
    for (int c = 0; c < CLUSTERS; c++) begin
      if (started[c] && credits[c] != RX_CREDITS) begin
        fail($sformatf("clu%0d holds %0d rx credits at idle, expected %0d", c, credits[c], RX_CREDITS));
      end
    end
  endtask

  task automatic drain_quick(int limit);
    int n = 0;
    offer = 1'b0;
    while (!all_quiet() && n < limit) begin
      @(posedge clk);
      n++;
    end
    if (!all_quiet()) fail($sformatf("drain: %0d descriptors still open after %0d cycles", open_items, limit));
  endtask

  task automatic check_idle_registers();
    expect_read(A_FREE, 32'h0000CCCC, 32'h0000FFFF, OKAY, "FREE_CORES at idle");
    expect_read(A_DESC_IN, accepted_total, 32'hFFFFFFFF, OKAY, "DESC_IN");
    expect_read(A_DESC_OUT, egressed_total, 32'hFFFFFFFF, OKAY, "DESC_OUT");
  endtask

  task automatic check_slice_registers(int s, logic [31:0] expect_error);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    expect_read(slice_addr(s, W_ARRIVALS), model[s].arrivals - clear_base[s][0], 32'hFFFFFFFF, OKAY, $sformatf("slice %0d ARRIVALS", s));
    expect_read(slice_addr(s, W_DISPATCHES), model[s].dispatches - clear_base[s][1], 32'hFFFFFFFF, OKAY, $sformatf("slice %0d DISPATCHES", s));
    expect_read(slice_addr(s, W_RELEASES), model[s].releases - clear_base[s][2], 32'hFFFFFFFF, OKAY, $sformatf("slice %0d RELEASES", s));
    expect_read(slice_addr(s, W_COMPLETIONS), model[s].completions - clear_base[s][3], 32'hFFFFFFFF, OKAY, $sformatf("slice %0d COMPLETIONS", s));
    expect_read(slice_addr(s, W_EGRESS), model[s].egresses - clear_base[s][4], 32'hFFFFFFFF, OKAY, $sformatf("slice %0d EGRESS", s));
    axi_read(slice_addr(s, W_CAM), data, resp, done);
    if (!done || resp !== OKAY) begin
      fail($sformatf("slice %0d CAM read failed", s));
    end else begin
      if (data[6:0] != 0) fail($sformatf("slice %0d CAM shows %0d entries in use at idle", s, data[6:0]));
      if (data[22:16] < peak_bound[s] || data[22:16] > CAM_ENTRIES) begin
        fail($sformatf("slice %0d CAM peak %0d, at least %0d flows were in flight at once", s, data[22:16], peak_bound[s]));
      end
    end
    expect_read(slice_addr(s, W_WQ), 0, 32'h000001FF, OKAY, $sformatf("slice %0d WQ at idle", s));
    expect_read(slice_addr(s, W_ROB), 0, 32'h000001FF, OKAY, $sformatf("slice %0d ROB at idle", s));
    expect_read(slice_addr(s, W_ERROR), expect_error, 32'h00000007, OKAY, $sformatf("slice %0d ERROR", s));
  endtask

  task automatic set_traffic(int mode, int limit, int ord_pct, int prs_gap, int egr_pct, int stall_pct,
                             int rx_gap, int free_gap);
    gen_mode      = mode;
    gen_limit     = limit;
    gen_count     = 0;
    gen_mask      = '1;
    ordered_pct   = ord_pct;
    prs_gap_pct   = prs_gap;
    egr_ready_pct = egr_pct;
    egr_stall_pct = stall_pct;
    egr_stall[0]  = 1'b0;
    egr_stall[1]  = 1'b0;
    rx_gap_pct    = rx_gap;
    free_gap_pct  = free_gap;
    for (int k = 0; k < 2; k++) begin
      for (int t = 0; t < SLICES; t++) pool_next[k][t] = 0;
    end
    shuffle_perm();
  endtask

  task automatic set_service(int amin, int amax, int omin, int omax);
    svc_atomic_min  = amin;
    svc_atomic_max  = amax;
    svc_ordered_min = omin;
    svc_ordered_max = omax;
  endtask

  task automatic run_until_generated(int limit);
    int n = 0;
    offer = 1'b1;
    while (gen_count < gen_limit && n < limit) begin
      @(posedge clk);
      n++;
    end
  endtask

  // Offer until every descriptor is out or the parsers have seen no
  // acceptance for a while, as when a full table stalls admission
  task automatic run_until_stalled(int limit);
    int     n    = 0;
    int     last = accepted_total;
    longint seen = cycle;
    offer = 1'b1;
    while (gen_count < gen_limit && n < limit && cycle - seen < 60) begin
      @(posedge clk);
      n++;
      if (accepted_total != last) begin
        last = accepted_total;
        seen = cycle;
      end
    end
  endtask

  // ==========================================================================
  // lock_storm: two descriptors a cycle, half on hot atomic flows
  // ==========================================================================
  localparam int STORM_WARM   = 400;
  localparam int STORM_WINDOW = 3000;

  task automatic run_lock_storm();
    real rate;
    int  hot;
    if (!$value$plusargs("hot_per_slice=%d", hot)) hot = 4;
    fill_pools(hot, 8, -1);
    atomic_arrivals  = 0;
    atomic_contended = 0;
    set_traffic(GEN_STORM, -1, 50, 0, 100, 0, 0, 0);
    set_service(1, 11, 1, 11);
    offer = 1'b1;
    @(posedge clk);
    window_start = cycle + STORM_WARM;
    window_end   = window_start + STORM_WINDOW;
    $display("FIGURE storm_window_start_ns %0.1f", $realtime + STORM_WARM * period_ps / 1000.0);
    while (cycle < window_end) @(posedge clk);
    $display("FIGURE storm_window_end_ns %0.1f", $realtime);
    drain(4000);
    rate = real'(window_count) / real'(STORM_WINDOW);
    $display("lock_storm: %0d descriptors accepted in %0d cycles, %0d in all, %0d left on egress",
             window_count, STORM_WINDOW, accepted_total, egressed_total);
    $display("lock_storm: %0d hot atomic flows, %0d of %0d atomic descriptors found their flow busy",
             hot * SLICES, atomic_contended, atomic_arrivals);
    check_idle_registers();
    for (int s = 0; s < SLICES; s++) check_slice_registers(s, 0);
    if (errors == 0) $display("FIGURE descriptors_per_cycle %0.3f", rate);
  endtask

  // ==========================================================================
  // hot_slice: every descriptor on one slice, long ordered service
  // ==========================================================================
  task automatic run_hot_slice();
    int used;
    gen_slice = 5;
    fill_pools(6, 1, gen_slice);
    set_traffic(GEN_HOT, 700, 70, 0, 100, 0, 0, 0);
    set_service(1, 8, 100, 300);
    fork
      begin
        run_until_generated(20000);
        drain(6000);
        $display("hot_slice: traffic drained in cycle %0d", cycle);
      end
      begin
        holder_scan(CAM_ENTRIES - 1, CAM_ENTRIES - 8, ~(SLICES'(1) << gen_slice));
        $display("hot_slice: HOLDER of entries %0d to %0d read by cycle %0d", CAM_ENTRIES - 1, CAM_ENTRIES - 8, cycle);
      end
    join
    used = 0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < CORES_PER_CLUSTER; i++) used += cores_used[c][i];
    end
    $display("hot_slice: %0d descriptors, %0d cores used", accepted_total, used);
    if (used != CLUSTERS * CORES_PER_CLUSTER) fail($sformatf("only %0d of 48 cores were used", used));
    if (model[gen_slice].arrivals != accepted_total) fail("hot_slice traffic reached other slices");
    check_idle_registers();
    check_slice_registers(gen_slice, 0);
  endtask

  // ==========================================================================
  // egress_backpressure: random egress ready on both links
  // ==========================================================================
  task automatic run_egress_backpressure();
    // Register reads meet the slices' even and odd cycles the other way
    // round from the power-up reset
    core_reset_on_phase(!powerup_phase);
    fill_pools(2, 2, -1);
    set_traffic(GEN_MIXED, 1200, 80, 30, 40, 3, 30, 20);
    set_service(1, 20, 1, 40);
    fork
      begin
        run_until_generated(20000);
        drain(8000);
        $display("egress_backpressure: traffic drained in cycle %0d", cycle);
      end
      begin
        holder_scan(CAM_ENTRIES - 9, CAM_ENTRIES - 16, '0);
        $display("egress_backpressure: HOLDER of entries %0d to %0d read by cycle %0d", CAM_ENTRIES - 9, CAM_ENTRIES - 16, cycle);
      end
    join
    $display("egress_backpressure: %0d descriptors, %0d left on egress", accepted_total, egressed_total);
    check_idle_registers();
  endtask

  // ==========================================================================
  // full_tables: a full work queue and a full CAM stall admission only
  // ==========================================================================
  task automatic clusters_off();
    expect_write(A_ENABLE, 32'h0, 4'hF, OKAY, "CLUSTER_ENABLE off");
    wait_cycles(ENABLE_LAG);
    cluster_off = 4'hF;
  endtask

  task automatic clusters_on();
    cluster_off = 4'h0;
    expect_write(A_ENABLE, 32'hF, 4'hF, OKAY, "CLUSTER_ENABLE on");
  endtask

  task automatic run_full_tables();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          base [SLICES];

    // With every cluster off nothing dispatches, so the tables fill
    wait_clusters_ready();

    // Forty-seven atomic flows fill the work queues of slices 0, 2, 3 and 7.
    // Their tags come in turn, so every flow in the CAM takes a waiter into
    // an empty wait list. One CAM entry stays free, because admission
    // reserves an entry even for an arrival that will hit.
    clusters_off();
    fill_pools(CAM_ENTRIES - 1, 0, -1);
    set_traffic(GEN_STORM, 4 * 300, 0, 0, 100, 0, 0, 0);
    gen_mask        = 8'b1000_1101;
    distinct_tags   = 1'b1;
    distinct_repeat = 1;
    set_service(1, 24, 1, 3);
    run_until_stalled(1000);
    wait_cycles(100);
    for (int t = 0; t < SLICES; t++) begin
      if (!gen_mask[t]) continue;
      axi_read(slice_addr(t, W_WQ), data, resp, done);
      $display("full_tables: slice %0d work queue holds %0d descriptors", t, data[8:0]);
      if (!done || resp !== OKAY || data[8:0] != 256) fail($sformatf("slice %0d work queue at %0d, expected it full at 256", t, data[8:0]));
    end
    clusters_on();
    drain(3000);
    distinct_tags = 1'b0;
    set_service(1, 3, 1, 3);
    check_slice_registers(2, 0);

    // 256 ordered descriptors in each slice hold every reorder slot. Their
    // service times spread widely, so completed successors wait behind slow
    // heads and the egress pick wraps around the top of the slot range.
    for (int t = 0; t < SLICES; t++) base[t] = model[t].arrivals;
    clusters_off();
    fill_pools(0, 8, -1);
    set_traffic(GEN_STORM, 256 * SLICES, 100, 0, 100, 0, 0, 0);
    run_until_generated(3000);
    wait_cycles(60);
    for (int t = 0; t < SLICES; t++) begin
      expect_read(slice_addr(t, W_ROB), model[t].arrivals - base[t], 32'h1FF, OKAY, $sformatf("slice %0d ROB with the clusters off", t));
      expect_read(slice_addr(t, W_WQ), model[t].arrivals - base[t] - DSP_CREDITS, 32'h1FF, OKAY,
                  $sformatf("slice %0d WQ with the clusters off", t));
    end
    set_service(1, 3, 1, 40);
    clusters_on();
    drain(3000);
    set_service(1, 3, 1, 3);

    // Fifty-six flows of two descriptors each in every slice fill every
    // CAM, so that each entry also appends to an empty wait or reorder list
    clusters_off();
    fill_pools(28, 28, -1);
    set_traffic(GEN_STORM, 112 * SLICES, 50, 0, 100, 0, 0, 0);
    distinct_tags   = 1'b1;
    distinct_repeat = 2;
    run_until_stalled(500);
    wait_cycles(60);
    for (int t = 0; t < SLICES; t++) begin
      expect_read(slice_addr(t, W_CAM), CAM_ENTRIES, 32'h7F, OKAY, $sformatf("slice %0d CAM entries with the clusters off", t));
    end
    clusters_on();
    run_until_generated(2000);
    drain(3000);
    distinct_tags   = 1'b0;
    distinct_repeat = 1;
    for (int t = 0; t < SLICES; t++) begin
      expect_read(slice_addr(t, W_CAM), CAM_ENTRIES << 16, 32'h007F007F, OKAY, $sformatf("slice %0d CAM peak", t));
    end
    check_ready_order();
    check_idle_registers();
  endtask

  // ==========================================================================
  // Ready-list order of every slice behind a full dispatch queue
  // ==========================================================================
  function automatic int unsigned flow_tag(int s, bit kind, ref bit taken [int]);
    int unsigned tag;
    logic [26:0] route;
    for (int guard = 0; guard < 100000; guard++) begin
      tag   = rnd();
      route = spec_route(tag, kind, cur_seed);
      if (int'(route[26:24]) == s && !taken.exists(int'(route))) begin
        taken[int'(route)] = 1'b1;
        return tag;
      end
    end
    fail($sformatf("bench: no free tag for slice %0d", s));
    return 0;
  endfunction

  // One descriptor of the given flow in every slice
  task automatic offer_each(int unsigned tags [SLICES], bit kind, output int serials [SLICES]);
    int first;
    logic [26:0] route;
    for (int t = 0; t < SLICES; t++) begin
      pool[0][t].delete();
      pool[1][t].delete();
      pool[kind][t].push_back(tags[t]);
      serials[t] = -1;
    end
    set_traffic(GEN_STORM, SLICES, kind ? 100 : 0, 0, 100, 0, 0, 0);
    first = next_serial;
    run_until_generated(200);
    for (int n = first; n < next_serial; n++) begin
      route = spec_route(item_desc[n][31:0], item_desc[n][32], cur_seed);
      serials[int'(route[26:24])] = n;
    end
    for (int t = 0; t < SLICES; t++) begin
      if (serials[t] < 0) fail($sformatf("bench: no descriptor offered to slice %0d", t));
    end
  endtask

  task automatic release_core(int serials [SLICES]);
    int c;
    int k;
    for (int t = 0; t < SLICES; t++) begin
      if (on_core(serials[t], c, k)) core_end[c][k] = cycle;
      else fail($sformatf("bench: holder %0d of slice %0d is not on a core", serials[t], t));
    end
  endtask

  // Every slice gets two held atomic flows A and B with a waiter each, and
  // ordered fillers P that take its four dispatch credits while the clusters
  // are off. X1, the waiter of A, a free atomic Y, the waiter of B, X2 and a
  // free atomic Z then become ready in that order, 80 cycles apart, and a
  // free atomic W arrives once the clusters are back on. Each slice must dispatch them in
  // that order after its fillers.
  localparam int READY_GAP = 80;

  task automatic check_ready_order();
    bit          taken [int];
    int unsigned tag_a [SLICES];
    int unsigned tag_b [SLICES];
    int unsigned tag_p [SLICES];
    int unsigned tag_x [SLICES];
    int unsigned tag_y [SLICES];
    int unsigned tag_z [SLICES];
    int unsigned tag_w [SLICES];
    int          a1 [SLICES];
    int          b1 [SLICES];
    int          a2 [SLICES];
    int          b2 [SLICES];
    int          one [SLICES];
    int          expect_order [SLICES][$];
    int          n;
    bit          all_in;

    for (int t = 0; t < SLICES; t++) begin
      tag_a[t] = flow_tag(t, 1'b0, taken);
      tag_b[t] = flow_tag(t, 1'b0, taken);
      tag_y[t] = flow_tag(t, 1'b0, taken);
      tag_z[t] = flow_tag(t, 1'b0, taken);
      tag_p[t] = flow_tag(t, 1'b1, taken);
      tag_x[t] = flow_tag(t, 1'b1, taken);
      tag_w[t] = flow_tag(t, 1'b0, taken);
    end

    // Holders on cores, waiters behind them
    set_service(100000, 100000, 1, 3);
    offer_each(tag_a, 1'b0, a1);
    offer_each(tag_b, 1'b0, b1);
    n = 0;
    all_in = 1'b0;
    while (n < 300 && !all_in) begin
      @(posedge clk);
      n++;
      all_in = 1'b1;
      for (int t = 0; t < SLICES; t++) if (item_state[a1[t]] != ST_DSP || item_state[b1[t]] != ST_DSP) all_in = 1'b0;
    end
    if (!all_in) fail("bench: the holders of the ready-list test did not reach their cores");
    set_service(1, 3, 1, 3);
    offer_each(tag_a, 1'b0, a2);
    offer_each(tag_b, 1'b0, b2);
    wait_cycles(40);

    // Fillers take every dispatch credit
    for (int t = 0; t < SLICES; t++) begin
      ready_log[t].delete();
      expect_order[t].delete();
    end
    ready_log_on = 1'b1;
    clusters_off();
    repeat (DSP_CREDITS) begin
      offer_each(tag_p, 1'b1, one);
      for (int t = 0; t < SLICES; t++) expect_order[t].push_back(one[t]);
    end
    wait_cycles(READY_GAP);

    // The ready list fills in a known order
    offer_each(tag_x, 1'b1, one);
    for (int t = 0; t < SLICES; t++) expect_order[t].push_back(one[t]);
    wait_cycles(READY_GAP);
    release_core(a1);
    for (int t = 0; t < SLICES; t++) expect_order[t].push_back(a2[t]);
    wait_cycles(READY_GAP);
    offer_each(tag_y, 1'b0, one);
    for (int t = 0; t < SLICES; t++) expect_order[t].push_back(one[t]);
    wait_cycles(READY_GAP);
    release_core(b1);
    for (int t = 0; t < SLICES; t++) expect_order[t].push_back(b2[t]);
    wait_cycles(READY_GAP);
    offer_each(tag_x, 1'b1, one);
    for (int t = 0; t < SLICES; t++) expect_order[t].push_back(one[t]);
    wait_cycles(READY_GAP);
    offer_each(tag_z, 1'b0, one);
    for (int t = 0; t < SLICES; t++) expect_order[t].push_back(one[t]);
    wait_cycles(READY_GAP);
    for (int t = 0; t < SLICES; t++) begin
      if (ready_log[t].size() != 0) fail($sformatf("slice %0d dispatched %0d descriptors with every cluster off", t, ready_log[t].size()));
    end

    // Returned credits serve the ready list ahead of a new arrival
    clusters_on();
    offer_each(tag_w, 1'b0, one);
    for (int t = 0; t < SLICES; t++) expect_order[t].push_back(one[t]);
    drain(3000);
    ready_log_on = 1'b0;

    for (int t = 0; t < SLICES; t++) begin
      if (ready_log[t] != expect_order[t]) begin
        fail($sformatf("slice %0d dispatched %p, expected the ready-list order %p", t,
                       ready_log[t], expect_order[t]));
      end
    end
    $display("full_tables: ready-list order checked in %0d slices, %0d descriptors each", SLICES, expect_order[0].size());
  endtask

  // ==========================================================================
  // HOLDER of a slice, read while one atomic descriptor runs on its core
  // ==========================================================================
  function automatic bit on_core(int serial, output int cluster, output int core);
    cluster = -1;
    core    = -1;
    for (int i = 0; i < CLUSTERS; i++) begin
      for (int j = 0; j < CORES_PER_CLUSTER; j++) begin
        if (core_state[i][j] == 2 && core_item[i][j] == serial) begin
          cluster = i;
          core    = j;
        end
      end
    end
    return cluster >= 0;
  endfunction

  task automatic check_holder();
    int          serial [SLICES];
    int          c;
    int          k;
    int          entry [SLICES];
    int          n;
    bit          all_in;
    logic [31:0] want;
    expect_write(A_SEED, cur_seed, 4'hF, OKAY, "HASH_SEED");
    for (int t = 0; t < SLICES; t++) begin
      expect_read(slice_addr(t, W_HOLDER), 0, 32'hFFFFFFFF, OKAY, $sformatf("slice %0d HOLDER after reset", t));
    end
    expect_write(slice_addr(3, W_HOLDER), 32'hFFFF_FF85, 4'hF, OKAY, "slice 3 HOLDER selector");
    expect_read(slice_addr(3, W_HOLDER), 32'h05, 32'hFFFFFFFF, OKAY, "slice 3 HOLDER of a free entry");
    expect_write(slice_addr(3, W_HOLDER), 100, 4'hF, OKAY, "slice 3 HOLDER selector beyond the CAM");
    expect_read(slice_addr(3, W_HOLDER), 100, 32'hFFFFFFFF, OKAY, "slice 3 HOLDER beyond the CAM");

    // One long atomic descriptor in each slice, and a second one of its
    // flow waiting for the lock
    set_service(600, 600, 1, 3);
    for (int t = 0; t < SLICES; t++) begin
      gen_slice = t;
      fill_pools(1, 0, t);
      set_traffic(GEN_SLICE, 2, 0, 0, 100, 0, 0, 0);
      serial[t] = next_serial;
      run_until_generated(100);
    end
    n = 0;
    all_in = 1'b0;
    while (n < 200 && !all_in) begin
      @(posedge clk);
      n++;
      all_in = 1'b1;
      for (int t = 0; t < SLICES; t++) if (item_state[serial[t]] != ST_DSP) all_in = 1'b0;
    end
    set_service(300, 300, 1, 3);
    clusters_off();
    for (int t = 0; t < SLICES; t++) begin
      if (!on_core(serial[t], c, k)) begin
        fail($sformatf("bench: the atomic descriptor of slice %0d for the HOLDER test is not on a core", t));
        entry[t] = -1;
      end else begin
        entry[t] = int'(core_side[c][k][18:12]);
        want     = (32'h3 << 16) | 32'(((c << 4) | k) << 8) | 32'(entry[t]);
        expect_write(slice_addr(t, W_HOLDER), entry[t], 4'hF, OKAY, "HOLDER selector");
        expect_read(slice_addr(t, W_HOLDER), want, 32'hFFFFFFFF, OKAY,
                    $sformatf("slice %0d HOLDER of entry %0d held on clu%0d core %0d", t, entry[t], c, k));
      end
    end
    expect_write(slice_addr(3, W_HOLDER), (entry[3] + 1) % CAM_ENTRIES, 4'hF, OKAY, "slice 3 HOLDER selector");
    expect_read(slice_addr(3, W_HOLDER), (entry[3] + 1) % CAM_ENTRIES, 32'hFFFFFFFF, OKAY,
                "slice 3 HOLDER of an entry without holder");
    if (entry[3] >= 0) expect_write(slice_addr(3, W_HOLDER), entry[3], 4'hF, OKAY, "slice 3 HOLDER selector");

    // The lock passes to the waiter, which stays in the top's dispatch
    // queue with every cluster off, so no asg_ has recorded its core yet
    n = 0;
    all_in = 1'b0;
    while (n < 1000 && !all_in) begin
      @(posedge clk);
      n++;
      all_in = 1'b1;
      for (int t = 0; t < SLICES; t++) if (item_state[serial[t]] != ST_DONE) all_in = 1'b0;
    end
    if (!all_in) fail("bench: the first holders of the HOLDER test were never released");
    wait_cycles(60);
    for (int t = 0; t < SLICES; t++) begin
      if (item_state[serial[t] + 1] != ST_ACC) begin
        fail($sformatf("slice %0d: the waiter of the HOLDER test left while every cluster is off", t));
      end
      if (entry[t] >= 0) begin
        expect_read(slice_addr(t, W_HOLDER), (32'h1 << 16) | 32'(entry[t]), 32'hFFFFFFFF, OKAY,
                    $sformatf("slice %0d HOLDER of entry %0d passed to a waiter not yet assigned", t, entry[t]));
      end
    end

    // The waiter's asg_ records its own core
    clusters_on();
    n = 0;
    all_in = 1'b0;
    while (n < 200 && !all_in) begin
      @(posedge clk);
      n++;
      all_in = 1'b1;
      for (int t = 0; t < SLICES; t++) if (item_state[serial[t] + 1] != ST_DSP) all_in = 1'b0;
    end
    wait_cycles(4);
    for (int t = 0; t < SLICES; t++) begin
      if (!on_core(serial[t] + 1, c, k)) begin
        fail($sformatf("bench: the second holder of slice %0d for the HOLDER test is not on a core", t));
      end else if (entry[t] >= 0) begin
        if (int'(core_side[c][k][18:12]) != entry[t]) begin
          fail($sformatf("slice %0d: the second holder came with entry %0d, the flow is in entry %0d", t,
                         core_side[c][k][18:12], entry[t]));
        end
        want = (32'h3 << 16) | 32'(((c << 4) | k) << 8) | 32'(entry[t]);
        expect_read(slice_addr(t, W_HOLDER), want, 32'hFFFFFFFF, OKAY,
                    $sformatf("slice %0d HOLDER of entry %0d passed to clu%0d core %0d", t, entry[t], c, k));
      end
    end
    drain(1500);
    for (int t = 0; t < SLICES; t++) begin
      if (entry[t] >= 0) begin
        expect_write(slice_addr(t, W_HOLDER), entry[t], 4'hF, OKAY, "HOLDER selector");
        expect_read(slice_addr(t, W_HOLDER), entry[t], 32'hFFFFFFFF, OKAY, $sformatf("slice %0d HOLDER after the release", t));
      end
    end
    set_service(1, 10, 1, 20);
  endtask

  // HOLDER fields that hold in every state of an entry
  function automatic void check_holder_fields(int s, int entry, logic [31:0] data, bit idle);
    string what = $sformatf("slice %0d HOLDER of entry %0d reads %h", s, entry, data);
    if (data[6:0] !== 7'(entry)) fail($sformatf("%0s, not its selector", what));
    if ({data[31:18], data[15:14], data[7]} !== '0) fail($sformatf("%0s, with bits set outside its fields", what));
    if (data[17] && !data[16]) fail($sformatf("%0s, a core recorded without a holder", what));
    if (!data[17] && data[13:8] !== '0) fail($sformatf("%0s, a core without bit 17", what));
    if (data[17] && data[11:8] >= 4'(CORES_PER_CLUSTER)) fail($sformatf("%0s, a core above 11", what));
    if (idle && data !== 32'(entry)) fail($sformatf("%0s in a slice without arrivals since reset", what));
  endfunction

  // Selects and reads entries top down in every slice while traffic runs.
  // Traffic seldom reaches the upper entries, so there the state left by
  // reset still shows. A scan of one entry in eight slices takes about 380
  // clk cycles, so each run scans its own band.
  task automatic holder_scan(int top, int bottom, bit [SLICES-1:0] idle);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    for (int e = top; e >= bottom; e--) begin
      for (int s = 0; s < SLICES; s++) begin
        expect_write(slice_addr(s, W_HOLDER), e, 4'hF, OKAY, "HOLDER selector");
        axi_read(slice_addr(s, W_HOLDER), data, resp, done);
        if (!done || resp !== OKAY) fail($sformatf("slice %0d HOLDER read: done %b resp %b", s, done, resp));
        else check_holder_fields(s, e, data, idle[s]);
      end
    end
  endtask

  // ==========================================================================
  // core_recorded: HOLDER of every entry from reset, and of slice 2 after its
  // atomic flows have held, been assigned and freed their entries
  // ==========================================================================
  localparam int RECORDED_SLICE = 2;
  localparam int RECORDED_COUNT = 120;

  task automatic slice_holder_scan(int s);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    for (int e = 0; e < CAM_ENTRIES; e++) begin
      expect_write(slice_addr(s, W_HOLDER), e, 4'hF, OKAY, "HOLDER selector");
      axi_read(slice_addr(s, W_HOLDER), data, resp, done);
      if (!done || resp !== OKAY) fail($sformatf("slice %0d HOLDER read: done %b resp %b", s, done, resp));
      else check_holder_fields(s, e, data, 1'b1);
    end
  endtask

  task automatic run_core_recorded();
    holder_scan(CAM_ENTRIES - 1, 0, '1);
    $display("core_recorded: HOLDER of every entry read from reset by cycle %0d", cycle);

    // Atomic flows only, all in one slice
    gen_slice = RECORDED_SLICE;
    fill_pools(12, 0, gen_slice);
    distinct_tags = 1'b1;
    set_traffic(GEN_SLICE, RECORDED_COUNT, 0, 0, 100, 0, 0, 0);
    set_service(1, 20, 1, 20);
    run_until_generated(4000);
    drain(3000);
    distinct_tags = 1'b0;
    if (accepted_total != RECORDED_COUNT || model[gen_slice].arrivals != RECORDED_COUNT ||
        model[gen_slice].releases != RECORDED_COUNT) begin
      fail($sformatf("slice %0d took %0d arrivals and %0d releases, %0d of %0d descriptors accepted", gen_slice,
                     model[gen_slice].arrivals, model[gen_slice].releases, accepted_total, RECORDED_COUNT));
    end
    check_idle_registers();
    check_slice_registers(gen_slice, 0);
    slice_holder_scan(gen_slice);
    $display("core_recorded: %0d atomic descriptors through slice %0d, HOLDER read again by cycle %0d",
             accepted_total, gen_slice, cycle);
  endtask

  // ==========================================================================
  // csr: registers, windows, decode and error bits
  // ==========================================================================
  task automatic run_csr();
    logic [11:0] unused_words [4] = '{12'h01C, 12'h020, 12'h07C, 12'h0FC};
    logic [11:0] decode_words [5] = '{12'h900, 12'hA04, 12'hC24, 12'hF00, 12'hFFC};
    logic [31:0] rdata;
    logic [1:0]  resp;
    logic [1:0]  wresp;
    bit          done;
    bit          wdone;
    beat_t       b;

    // Reset values
    bready_gap_pct = 40;
    expect_read(A_ID, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID");
    expect_read(A_ID | 12'h003, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID with addr[1:0] set");
    expect_read(A_SEED, 0, 32'hFFFFFFFF, OKAY, "HASH_SEED after reset");
    expect_read(A_ENABLE, 32'hF, 32'h0000000F, OKAY, "CLUSTER_ENABLE after reset");
    expect_read(A_ERROR, 0, 32'h00000007, OKAY, "ERROR after reset");
    expect_read(A_DESC_IN, 0, 32'hFFFFFFFF, OKAY, "DESC_IN after reset");
    expect_read(A_DESC_OUT, 0, 32'hFFFFFFFF, OKAY, "DESC_OUT after reset");
    wait_clusters_ready();
    wait_cycles(10);
    expect_read(A_FREE, 32'h0000CCCC, 32'h0000FFFF, OKAY, "FREE_CORES with every core reported");

    // Unused words, read-only words and the write-strobe rule
    foreach (unused_words[i]) begin
      expect_write(unused_words[i], 32'hFFFFFFFF, 4'hF, OKAY, "unused top word");
      expect_read(unused_words[i], 0, 32'hFFFFFFFF, OKAY, "unused top word");
    end
    expect_write(A_ID, 32'h12345678, 4'hF, OKAY, "ID (read only)");
    expect_read(A_ID, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID after a write");
    expect_write(A_FREE, 32'h0, 4'hF, OKAY, "FREE_CORES (read only)");
    expect_read(slice_addr(0, W_CLEAR), 0, 32'hFFFFFFFF, OKAY, "slice CLEAR reads 0");

    // Address and data of a write apart, in both orders
    aw_lag = 0;
    w_lag  = 5;
    expect_write(A_SEED, 32'h0BAD_F00D, 4'hF, OKAY, "HASH_SEED with the data late");
    expect_read(A_SEED, 32'h0BAD_F00D, 32'hFFFFFFFF, OKAY, "HASH_SEED");
    aw_lag = 4;
    w_lag  = 0;
    expect_write(A_SEED, 32'h0, 4'hF, OKAY, "HASH_SEED with the address late");
    expect_read(A_SEED, 32'h0, 32'hFFFFFFFF, OKAY, "HASH_SEED");
    aw_lag = 0;
    w_lag  = 0;
    expect_write(A_SEED, 32'hA5A5_0F0F, 4'hF, OKAY, "HASH_SEED");
    expect_read(A_SEED, 32'hA5A5_0F0F, 32'hFFFFFFFF, OKAY, "HASH_SEED");
    expect_write(A_SEED, 32'h1111_2222, 4'h7, SLVERR, "HASH_SEED with wstrb 7");
    expect_write(A_SEED, 32'h3333_4444, 4'h0, SLVERR, "HASH_SEED with wstrb 0");
    expect_write(A_SEED, 32'h5555_6666, 4'h8, SLVERR, "HASH_SEED with wstrb 8");
    expect_read(A_SEED, 32'hA5A5_0F0F, 32'hFFFFFFFF, OKAY, "HASH_SEED after refused writes");
    expect_write(slice_addr(2, W_CLEAR), 1, 4'h1, SLVERR, "slice CLEAR with wstrb 1");

    // Decode errors
    foreach (decode_words[i]) begin
      expect_read(decode_words[i], 0, 32'h0, DECERR, "address above the slice windows");
      expect_write(decode_words[i], 32'hFFFFFFFF, 4'hF, DECERR, "address above the slice windows");
    end

    // HOLDER: selector, and the core that asg_ recorded for a holder
    check_holder();

    // Traffic under a non-zero seed
    cur_seed = 32'h1234_5678;
    expect_write(A_SEED, cur_seed, 4'hF, OKAY, "HASH_SEED");
    fill_pools(4, 4, -1);
    set_traffic(GEN_MIXED, 400, 50, 20, 80, 0, 10, 10);
    set_service(1, 10, 1, 20);
    run_until_generated(5000);
    drain(4000);
    check_idle_registers();
    for (int s = 0; s < SLICES; s++) begin
      check_slice_registers(s, 0);
      expect_read(slice_addr(s, W_UNUSED), 0, 32'hFFFFFFFF, OKAY, "unused slice word");
      expect_read(slice_addr(s, 63), 0, 32'hFFFFFFFF, OKAY, "unused slice word");
    end

    // Read-only counter, CLEAR and its reach
    expect_write(slice_addr(3, W_ARRIVALS), 32'h0, 4'hF, OKAY, "slice ARRIVALS (read only)");
    expect_write(slice_addr(3, W_UNUSED), 32'hFFFFFFFF, 4'hF, OKAY, "unused slice word");
    expect_read(slice_addr(3, W_UNUSED), 0, 32'hFFFFFFFF, OKAY, "unused slice word after a write");
    expect_write(slice_addr(2, W_CLEAR), 1, 4'hF, OKAY, "slice 2 CLEAR");
    clear_base[2][0] = model[2].arrivals;
    clear_base[2][1] = model[2].dispatches;
    clear_base[2][2] = model[2].releases;
    clear_base[2][3] = model[2].completions;
    clear_base[2][4] = model[2].egresses;
    peak_bound[2]    = 0;
    check_slice_registers(2, 0);
    expect_read(slice_addr(2, W_CAM), 0, 32'h007F0000, OKAY, "slice 2 CAM peak after CLEAR");
    check_slice_registers(3, 0);

    // A read waits behind the response of the one before it
    read_behind_read(slice_addr(1, W_ARRIVALS), model[1].arrivals - clear_base[1][0], A_ID, ID_VALUE);
    read_behind_read(A_ID, ID_VALUE, A_SEED, cur_seed);

    // A read and a write that meet: the read goes first
    fork
      axi_write(A_SEED, 32'hCAFE_0001, 4'hF, wresp, wdone);
      axi_read(A_SEED, rdata, resp, done);
    join
    if (!done || !wdone || resp !== OKAY || wresp !== OKAY) fail("simultaneous read and write did not both complete");
    else if (rdata !== cur_seed) fail($sformatf("simultaneous read returned %h, expected the old seed %h", rdata, cur_seed));
    expect_read(A_SEED, 32'hCAFE_0001, 32'hFFFFFFFF, OKAY, "HASH_SEED after the simultaneous write");
    fork
      axi_write(slice_addr(4, W_CLEAR), 1, 4'hF, wresp, wdone);
      axi_read(slice_addr(4, W_ARRIVALS), rdata, resp, done);
    join
    if (!done || !wdone || resp !== OKAY || wresp !== OKAY) fail("simultaneous slice read and CLEAR did not both complete");
    else if (rdata !== model[4].arrivals) fail($sformatf("slice 4 ARRIVALS read with CLEAR gave %h, expected %h",
                                                         rdata, model[4].arrivals));
    clear_base[4][0] = model[4].arrivals;
    clear_base[4][1] = model[4].dispatches;
    clear_base[4][2] = model[4].releases;
    clear_base[4][3] = model[4].completions;
    clear_base[4][4] = model[4].egresses;
    peak_bound[4]    = 0;
    expect_read(slice_addr(4, W_ARRIVALS), 0, 32'hFFFFFFFF, OKAY, "slice 4 ARRIVALS after CLEAR");
    cur_seed = 32'h0;
    expect_write(A_SEED, cur_seed, 4'hF, OKAY, "HASH_SEED back to 0");

    // A disabled cluster gets no new descriptor, also when disabled in
    // traffic. The bench's mask loses a cluster before the write that enables
    // it and gains one after the response of the write that disables it.
    fill_pools(4, 4, -1);
    set_traffic(GEN_MIXED, 400, 50, 0, 100, 0, 0, 0);
    set_service(4, 30, 4, 30);
    offer = 1'b1;
    wait_cycles(60);
    expect_write(A_ENABLE, 32'hB, 4'hF, OKAY, "CLUSTER_ENABLE without cluster 2");
    wait_cycles(ENABLE_LAG);
    cluster_off = 4'b0100;
    expect_read(A_ENABLE, 32'hB, 32'h0000000F, OKAY, "CLUSTER_ENABLE");
    wait_cycles(120);
    cluster_off = 4'b0000;
    expect_write(A_ENABLE, 32'h6, 4'hF, OKAY, "CLUSTER_ENABLE with clusters 1 and 2");
    wait_cycles(ENABLE_LAG);
    cluster_off = 4'b1001;
    wait_cycles(120);
    cluster_off = 4'b0000;
    expect_write(A_ENABLE, 32'hF, 4'hF, OKAY, "CLUSTER_ENABLE");
    run_until_generated(3000);
    drain(3000);

    // Framing errors: a stray beat 1, and a beat with first 0 and release 1
    b.data      = 64'hDEAD_BEEF;
    b.side      = {1'b0, 1'b0, 3'd1, 7'd3, 8'd0, 4'd0};
    b.ev        = EV_FRAMING;
    b.item      = 0;
    b.free_core = 5'h1F;
    rxq[1].push_back(b);
    wait_cycles(40);
    expect_read(A_ERROR, 32'h1, 32'h7, OKAY, "ERROR after a stray second beat");
    expect_write(A_ERROR, 32'h6, 4'hF, OKAY, "ERROR write of 0 to bit 0");
    expect_read(A_ERROR, 32'h1, 32'h7, OKAY, "ERROR bit 0 after writing 0 to it");
    expect_write(A_ERROR, 32'h1, 4'hF, OKAY, "ERROR clear");
    expect_read(A_ERROR, 32'h0, 32'h7, OKAY, "ERROR after W1C");
    b.side      = {1'b0, 1'b1, 3'd1, 7'd3, 8'd0, 4'd0};
    rxq[1].push_back(b);
    wait_cycles(40);
    expect_read(A_ERROR, 32'h1, 32'h7, OKAY, "ERROR after a beat with first 0 and release 1");
    expect_write(A_ERROR, 32'h1, 4'hF, OKAY, "ERROR clear");

    // A release inside a half-received completion is dropped, and the
    // completion then takes its beat 1 (to a free entry of slice 6)
    b.data      = 64'h0123_4567_89AB_CDEF;
    b.side      = {1'b1, 1'b0, 3'd6, 7'd9, 8'd17, 4'd0};
    b.ev        = EV_NONE;
    rxq[2].push_back(b);
    b.data      = '0;
    b.side      = {1'b1, 1'b1, 3'd4, 7'd5, 8'd0, 4'd0};
    b.ev        = EV_FRAMING;
    rxq[2].push_back(b);
    b.data      = 64'h0123_4567_89AB_CDEF;
    b.side      = {1'b0, 1'b0, 3'd6, 7'd9, 8'd17, 4'd0};
    b.ev        = EV_BAD_CPL;
    rxq[2].push_back(b);
    wait_cycles(60);
    expect_read(A_ERROR, 32'h1, 32'h7, OKAY, "ERROR after a release inside a completion");
    for (int s = 0; s < SLICES; s++) begin
      expect_read(slice_addr(s, W_ERROR), s == 6 ? 2 : 0, 32'h7, OKAY, $sformatf("slice %0d ERROR", s));
    end
    expect_write(A_ERROR, 32'h1, 4'hF, OKAY, "ERROR clear");
    expect_write(slice_addr(6, W_ERROR), 32'h2, 4'hF, OKAY, "slice 6 ERROR clear");
    expect_read(slice_addr(6, W_ERROR), 0, 32'h7, OKAY, "slice 6 ERROR after W1C");
    expect_read(A_ERROR, 32'h0, 32'h7, OKAY, "ERROR after W1C");

    // Free reports for a free core and for an index above 11
    dup_free[0].push_back(3);
    wait_cycles(40);
    expect_read(A_ERROR, 32'h2, 32'h7, OKAY, "ERROR after a duplicate free report");
    expect_read(A_FREE, 32'h0000CCCC, 32'h0000FFFF, OKAY, "FREE_CORES after a duplicate free report");
    expect_write(A_ERROR, 32'h2, 4'hF, OKAY, "ERROR clear");
    expect_read(A_ERROR, 32'h0, 32'h7, OKAY, "ERROR after W1C");
    dup_free[3].push_back(13);
    $display("csr: free report for core 13 on clu3 driven in cycle %0d", cycle + 1);
    wait_cycles(40);
    expect_read(A_ERROR, 32'h2, 32'h7, OKAY, "ERROR after a free report for core 13");
    expect_read(A_FREE, 32'h0000CCCC, 32'h0000FFFF, OKAY, "FREE_CORES after a report for core 13");
    expect_write(A_ERROR, 32'h2, 4'hF, OKAY, "ERROR clear");

    // A flood of stray releases to slice 4 holds back the rx credits, and
    // cluster 3 then sends one beat without a credit
    b.data      = '0;
    b.side      = {1'b1, 1'b1, 3'd4, 7'd5, 8'd0, 4'd0};
    b.ev        = EV_BAD_REL;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int k = 0; k < 2 * RX_CREDITS; k++) rxq[c].push_back(b);
    end
    nocredit_allow[3] = 1;
    wait_cycles(200);
    if (nocredit_allow[3] != 0) fail("bench: the rx credits of cluster 3 never ran out, no beat without credit sent");
    expect_read(A_ERROR, 32'h4, 32'h7, OKAY, "ERROR after a beat without credit");
    expect_write(A_ERROR, 32'h7, 4'hF, OKAY, "ERROR clear");
    expect_read(A_ERROR, 32'h0, 32'h7, OKAY, "ERROR after W1C");
    for (int s = 0; s < SLICES; s++) begin
      expect_read(slice_addr(s, W_ERROR), s == 4 ? 1 : 0, 32'h7, OKAY, $sformatf("slice %0d ERROR", s));
    end
    expect_write(slice_addr(4, W_ERROR), 32'h1, 4'hF, OKAY, "slice 4 ERROR clear");
    expect_read(slice_addr(4, W_ERROR), 0, 32'h7, OKAY, "slice 4 ERROR after W1C");

    // Traffic still flows after the injected faults
    fill_pools(4, 4, -1);
    set_traffic(GEN_MIXED, 200, 50, 0, 100, 0, 0, 0);
    run_until_generated(3000);
    drain(3000);
    check_idle_registers();
  endtask

  // ==========================================================================
  // resets: each reset alone and together, in traffic and in CSR transfers
  // ==========================================================================
  task automatic start_mixed_traffic(int limit);
    fill_pools(4, 4, -1);
    set_traffic(GEN_MIXED, limit, 50, 30, 70, 2, 20, 10);
    set_service(1, 12, 1, 24);
    offer = 1'b1;
  endtask

  // A read that starts while rst_n still holds the core domain
  task automatic read_across_core_reset();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    axi_read(A_ID, data, resp, done);
    if (!done || resp !== OKAY || data !== ID_VALUE) begin
      fail($sformatf("ID read held across rst_n: done %b resp %b data %h", done, resp, data));
    end
  endtask

  // rst_n while the top's dispatch queues hold descriptors for cores that
  // were never reported. Descriptors are sent after the reset only once the
  // parsers offer new ones.
  task automatic reset_with_queued_dispatch();
    int  n;
    bit  full;
    free_delay = 100000;
    core_reset_pulse(RST_CYCLES);
    start_mixed_traffic(-1);
    n    = 0;
    full = 1'b0;
    while (n < 600 && !full) begin
      @(posedge clk);
      n++;
      full = 1'b1;
      for (int s = 0; s < SLICES; s++) if (model[s].arrivals < 2 * DSP_CREDITS) full = 1'b0;
    end
    if (!full) fail("bench: the slices never held enough descriptors to fill the dispatch queues");
    wait_cycles(40);
    if (any_free_report) fail("bench: free reports came before the dispatch queues were full");
    offer = 1'b0;
    n = 0;
    while (n < 100 && (prs_valid[0] === 1'b1 || prs_valid[1] === 1'b1)) begin
      @(posedge clk);
      n++;
    end
    free_delay = 0;
    core_reset_pulse(RST_CYCLES);
    wait_clusters_ready();
    wait_cycles(100);
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < CORES_PER_CLUSTER; i++) begin
        if (core_state[c][i] != 1) fail($sformatf("clu%0d core %0d is busy with nothing accepted since the reset", c, i));
      end
    end
  endtask

  task automatic run_resets();
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    longint      t0;
    int          latency;

    bready_gap_pct = 40;

    // rst_n between the two beats of a descriptor to a cluster, with the
    // free reports held back to show that the top holds no core credit
    start_mixed_traffic(-1);
    wait_cycles(200);
    free_delay = 60;
    do @(negedge clk); while (!tx_head_seen);
    rst_n = 1'b0;
    fork
      begin
        repeat (RST_CYCLES) @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        repeat (RST_CYCLES - 4) @(negedge clk);
        read_across_core_reset();
      end
    join

    wait_cycles(30);
    if (any_free_report) fail("bench: free reports started early");
    for (int c = 0; c < CLUSTERS; c++) begin
      if (!credit_seen[c]) fail($sformatf("clu%0d got no rx credit within 30 cycles of rst_n", c));
    end
    expect_read(A_FREE, 0, 32'h0000FFFF, OKAY, "FREE_CORES before any report");
    wait_cycles(150);
    free_delay = 0;
    wait_cycles(200);

    // rst_n between the two beats of a completion
    rx_gap_pct = 60;
    do @(negedge clk); while (!rx_cpl_head_seen);
    core_reset_pulse(RST_CYCLES);
    rx_gap_pct = 20;
    wait_cycles(200);

    // rst_n with full dispatch queues
    reset_with_queued_dispatch();
    start_mixed_traffic(-1);
    wait_cycles(100);

    // csr_rst_n alone in traffic and in an AXI read
    fork
      axi_read(slice_addr(1, W_ARRIVALS), data, resp, done);
      begin
        wait_cycles(3);
        csr_reset_pulse(CSR_RST_CYCLES);
      end
    join
    expect_read(A_ID, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID in the first cycle after csr_rst_n");
    wait_cycles(200);

    // Both resets together in traffic
    fork
      axi_read(slice_addr(2, W_DISPATCHES), data, resp, done);
      begin
        wait_cycles(4);
        both_reset_pulse();
      end
    join
    expect_read(A_ID, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID in the first cycle after both resets");
    expect_read(A_SEED, 0, 32'hFFFFFFFF, OKAY, "HASH_SEED after both resets");
    expect_read(A_ENABLE, 32'hF, 32'hF, OKAY, "CLUSTER_ENABLE after both resets");
    wait_cycles(200);
    drain(4000);
    check_idle_registers();

    // Every clk cycle of a CSR transfer: measure one first
    bready_gap_pct = 0;
    axi_req_taken = 1'b0;
    t0 = 0;
    fork
      axi_read(slice_addr(1, W_ARRIVALS), data, resp, done);
      begin
        wait (axi_req_taken);
        t0 = cycle;
      end
    join
    latency = int'(cycle - t0);
    bready_gap_pct = 40;
    for (int kind = 0; kind < 3; kind++) begin
      for (int k = 0; k < 3; k++) sweep_outcome[kind][k] = 0;
    end
    $display("resets: slice register read takes %0d clk cycles after AR", latency);
    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int offset = 0; offset <= latency + 1; offset++) begin
          reset_in_transfer(kind, write, offset);
        end
      end
    end

    for (int kind = 0; kind < 3; kind++) begin
      $display("resets: %0s in transfers: %0d OKAY, %0d SLVERR, %0d ended by the reset",
               kind == 0 ? "rst_n" : (kind == 1 ? "csr_rst_n" : "both resets"),
               sweep_outcome[kind][0], sweep_outcome[kind][1], sweep_outcome[kind][2]);
    end

    // Traffic after the sweep
    start_mixed_traffic(300);
    run_until_generated(6000);
    drain(4000);
    check_idle_registers();
  endtask

  // kind 0: rst_n alone, 1: csr_rst_n alone, 2: both. The read goes through
  // the register bus to slice 1, the write to HASH_SEED in the clk domain.
  task automatic reset_in_transfer(int kind, int write, int offset);
    logic [31:0] data;
    logic [1:0]  resp;
    bit          done;
    int          arrivals_before;
    logic [31:0] seed_new;
    string       what;
    what = $sformatf("%0s during a %0s, %0d clk cycles after the request",
                     kind == 0 ? "rst_n" : (kind == 1 ? "csr_rst_n" : "both resets"),
                     write ? "HASH_SEED write" : "slice read", offset);

    // One descriptor to slice 1 gives ARRIVALS a known non-zero value
    if (!write && model[1].arrivals - clear_base[1][0] == 0) begin
      fill_pools(1, 1, 1);
      gen_slice = 1;
      set_traffic(GEN_SLICE, 1, 50, 0, 100, 0, 0, 0);
      run_until_generated(200);
      drain_quick(300);
    end
    arrivals_before = model[1].arrivals - clear_base[1][0];
    seed_new        = 32'h5EED_0000 | 32'(offset << 4) | 32'(kind);

    axi_req_taken = 1'b0;
    fork
      begin
        if (write) axi_write(A_SEED, seed_new, 4'hF, resp, done);
        else axi_read(slice_addr(1, W_ARRIVALS), data, resp, done);
      end
      begin
        wait (axi_req_taken);
        repeat (offset) @(posedge clk);
        case (kind)
          0: core_reset_pulse(RST_CYCLES);
          1: csr_reset_pulse(CSR_RST_CYCLES);
          default: both_reset_pulse();
        endcase
      end
    join

    sweep_outcome[kind][!done ? 2 : (resp === OKAY ? 0 : 1)]++;

    // The master keeps its transfer through rst_n alone. A response
    // presented before the reset stands, and one presented after the slave
    // has seen the reset (two csr_clk edges) is SLVERR.
    if (kind == 0) begin
      if (!done) fail($sformatf("%0s: transfer never completed", what));
      else if (resp !== OKAY && resp !== SLVERR) fail($sformatf("%0s: response %b", what, resp));
      else if (!write && resp === OKAY && data !== arrivals_before) begin
        fail($sformatf("%0s: OKAY with %h, expected %h", what, data, arrivals_before));
      end else if (resp === SLVERR && axi_resp_cycle <= core_reset_at) begin
        fail($sformatf("%0s: SLVERR presented in cycle %0d, before rst_n fell in cycle %0d", what,
                       axi_resp_cycle, core_reset_at));
      end else if (resp === OKAY && axi_resp_cycle > core_reset_at + 2 * CORE_CSR_QUIET + 1) begin
        fail($sformatf("%0s: OKAY presented in cycle %0d, after rst_n fell in cycle %0d", what,
                       axi_resp_cycle, core_reset_at));
      end
    end

    // An access in the first cycle after the reset
    if (write) begin
      axi_read(A_SEED, data, resp, done);
      if (!done || resp !== OKAY) begin
        fail($sformatf("%0s: first read after the reset: done %b resp %b", what, done, resp));
      end else if (kind != 1 && data !== 0) begin
        fail($sformatf("%0s: HASH_SEED %h after the core reset", what, data));
      end else if (kind == 1 && data !== cur_seed && data !== seed_new) begin
        fail($sformatf("%0s: HASH_SEED %h, neither the old %h nor the new %h", what, data, cur_seed, seed_new));
      end
      if (kind == 1 && done) cur_seed = data;
    end else begin
      axi_read(slice_addr(1, W_ARRIVALS), data, resp, done);
      if (!done || resp !== OKAY) begin
        fail($sformatf("%0s: first read after the reset: done %b resp %b", what, done, resp));
      end else if (kind != 1 && data !== 0) begin
        fail($sformatf("%0s: ARRIVALS %h after the core reset", what, data));
      end else if (kind == 1 && data !== arrivals_before) begin
        fail($sformatf("%0s: ARRIVALS %h, expected %h", what, data, arrivals_before));
      end
      expect_read(A_SEED, cur_seed, 32'hFFFFFFFF, OKAY, $sformatf("HASH_SEED after %0s", what));
    end
  endtask

  // ==========================================================================
  // random_start: resets at their minimum length from a random state
  // ==========================================================================
  task automatic run_random_start();
    start_mixed_traffic(-1);
    wait_cycles(400);
    core_reset_pulse(RST_CYCLES);
    wait_cycles(300);
    csr_reset_pulse(CSR_RST_CYCLES);
    expect_read(A_ID, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID after csr_rst_n");
    wait_cycles(300);
    drain(4000);
    check_idle_registers();
    for (int s = 0; s < SLICES; s++) check_slice_registers(s, 0);
  endtask

  // ==========================================================================
  // link_order: queue heads that waited long leave oldest first
  // ==========================================================================
  localparam int ORDER_COUNT = 24;
  localparam int LONG_WAIT   = 1200;     // beyond any saturating age of 10 bits

  // Three descriptors of distinct atomic flows in each slice, two cycles
  // apart, with pairs on both parser links at offsets 4, 16 and 30. The
  // mirrored plan maps slice s to 7 - s.
  task automatic plan_link_order(longint first, bit mirror, output int serials [ORDER_COUNT],
                                 output longint planned [ORDER_COUNT]);
    int offset [ORDER_COUNT] = '{ 0,  2,  4,  4,  6,  8, 10, 12, 14, 16, 16, 18,
                                 20, 22, 24, 26, 28, 30, 30, 32, 34, 36, 38, 40};
    int slice  [ORDER_COUNT] = '{ 2,  2,  7,  2,  3,  6,  1,  1,  1,  4,  3,  5,
                                  7,  4,  6,  0,  0,  6,  5,  3,  4,  7,  0,  5};
    int link   [ORDER_COUNT] = '{ 0,  0,  0,  1,  0,  1,  0,  0,  0,  0,  1,  0,
                                  0,  0,  1,  0,  0,  0,  1,  0,  0,  1,  0,  0};
    bit taken [int];
    int s;
    for (int n = 0; n < ORDER_COUNT; n++) begin
      s          = mirror ? SLICES - 1 - slice[n] : slice[n];
      serials[n] = record_descriptor(flow_tag(s, 1'b0, taken), 1'b0);
      planned[n] = first + offset[n];
      plan_serial[link[n]].push_back(serials[n]);
      plan_cycle[link[n]].push_back(planned[n]);
    end
  endtask

  task automatic wait_until(longint target);
    while (cycle < target) @(posedge clk);
  endtask

  function automatic void check_planned(int serials [ORDER_COUNT], longint planned [ORDER_COUNT], longint base);
    for (int n = 0; n < ORDER_COUNT; n++) begin
      if (item_state[serials[n]] == ST_NEW) begin
        fail($sformatf("bench: descriptor %0d for slice %0d was not accepted", serials[n], item_slice[serials[n]]));
      end else if (item_accept[serials[n]] != planned[n]) begin
        fail($sformatf("bench: descriptor %0d for slice %0d accepted in cycle %0d, planned for %0d", serials[n],
                       item_slice[serials[n]], item_accept[serials[n]] - base, planned[n] - base));
      end
    end
  endfunction

  // Replays the logged starts. In each cycle the n-th starting link must
  // take the n-th oldest head, by acceptance cycle with ties to the lower
  // slice. Cycles in messages count from base.
  function automatic void check_link_order(int serials [ORDER_COUNT], longint base, string what);
    int     queue [SLICES][$];
    int     heads [$];
    int     pos;
    int     rank;
    int     serial;
    int     want;
    int     s;
    int     t;
    longint start;
    bit     wrong;
    string  seen [CLUSTERS];

    for (int n = 0; n < ORDER_COUNT; n++) queue[item_slice[serials[n]]].push_back(serials[n]);
    wrong = 1'b0;
    pos   = 0;
    while (pos < link_log_serial.size()) begin
      heads.delete();
      for (int i = 0; i < SLICES; i++) begin
        if (queue[i].size() == 0) continue;
        heads.push_back(i);
        for (int j = heads.size() - 1; j > 0; j--) begin
          if (item_accept[queue[heads[j - 1]][0]] <= item_accept[queue[heads[j]][0]]) break;
          t            = heads[j];
          heads[j]     = heads[j - 1];
          heads[j - 1] = t;
        end
      end
      start = link_log_cycle[pos];
      rank  = 0;
      while (pos < link_log_serial.size() && link_log_cycle[pos] == start) begin
        serial = link_log_serial[pos];
        s      = item_slice[serial];
        seen[link_log_link[pos]] = {seen[link_log_link[pos]], $sformatf(" s%0d@%0d", s, item_accept[serial] - base)};
        if (queue[s].size() == 0 || queue[s][0] != serial) begin
          fail($sformatf("%0s: clu%0d started descriptor %0d of slice %0d, not a queue head of the test", what,
                         link_log_link[pos], serial, s));
          wrong = 1'b1;
        end else begin
          want = rank < heads.size() ? queue[heads[rank]][0] : -1;
          if (serial != want && !wrong) begin
            fail($sformatf("%0s: clu%0d took slice %0d's head accepted in cycle %0d, expected slice %0d's accepted in cycle %0d",
                           what, link_log_link[pos], s, item_accept[serial] - base,
                           item_slice[want], item_accept[want] - base));
            wrong = 1'b1;
          end
          void'(queue[s].pop_front());
        end
        rank++;
        pos++;
      end
    end
    for (int i = 0; i < SLICES; i++) begin
      if (queue[i].size() != 0) fail($sformatf("%0s: %0d descriptors of slice %0d never started", what, queue[i].size(), i));
    end
    for (int c = 0; c < CLUSTERS; c++) begin
      if (wrong || seen[c] != "") $display("link_order: %0s, clu%0d took (slice@accepted)%0s", what, c, seen[c]);
    end
  endfunction

  task automatic run_link_order();
    int     serials [ORDER_COUNT];
    longint planned [ORDER_COUNT];
    longint base;

    // Cluster 0 alone takes every head, about 60 cycles after the last
    // acceptance, as after the power-up reset with CLUSTER_ENABLE 0
    clusters_off();
    base = released_at;
    if (cycle + 2 > base + 62) fail($sformatf("bench: CLUSTER_ENABLE written 0 only by cycle %0d", cycle - base));
    plan_link_order(base + 62, 1'b0, serials, planned);
    link_log_on = 1'b1;
    wait_until(base + 102 + 60);
    check_planned(serials, planned, base);
    cluster_off = 4'b1110;
    expect_write(A_ENABLE, 32'h1, 4'hF, OKAY, "CLUSTER_ENABLE with cluster 0 alone");
    drain(2000);
    link_log_on = 1'b0;
    check_link_order(serials, base, "cluster 0 alone after 60 cycles");

    // All four links after a far longer wait, mirrored slices
    link_log_cycle.delete();
    link_log_link.delete();
    link_log_serial.delete();
    clusters_off();
    base = cycle;
    plan_link_order(base + 10, 1'b1, serials, planned);
    link_log_on = 1'b1;
    wait_until(base + 50 + LONG_WAIT);
    check_planned(serials, planned, base);
    clusters_on();
    drain(2000);
    link_log_on = 1'b0;
    check_link_order(serials, base, $sformatf("four clusters after %0d cycles", LONG_WAIT));
    check_idle_registers();
  endtask

  // ==========================================================================
  // rx_credit_start: beats on every link from the release of rst_n up to
  // the first credit pulse
  // ==========================================================================
  localparam int CREDIT_WINDOW = 100;

  task automatic run_rx_credit_start();
    wait_clusters_ready();
    expect_read(A_ERROR, 32'h0, 32'h7, OKAY, "ERROR before rst_n");
    for (int c = 0; c < CLUSTERS; c++) flood_beats[c] = 0;
    rx_flood = 1'b1;
    core_reset_pulse(RST_CYCLES);

    // No beat is credited in the window, so only the eight after reset come
    wait_until(released_at + CREDIT_WINDOW);
    rx_flood = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      $display("rx_credit_start: clu%0d sent %0d beats up to its first rx credit, then got %0d credits in %0d cycles",
               c, flood_beats[c], credits_since_reset[c], CREDIT_WINDOW);
      if (flood_beats[c] < 2) fail($sformatf("bench: clu%0d sent only %0d beats before its first rx credit", c, flood_beats[c]));
      if (credits_since_reset[c] != RX_CREDITS) begin
        fail($sformatf("clu%0d got %0d rx credits in the %0d cycles after rst_n, expected %0d", c,
                       credits_since_reset[c], CREDIT_WINDOW, RX_CREDITS));
      end
    end
    expect_read(A_ERROR, 32'h4, 32'h7, OKAY, "ERROR after beats sent before the first rx credit");
    expect_read(slice_addr(0, W_ERROR), 32'h0, 32'h7, OKAY, "slice 0 ERROR after beats sent before the first rx credit");
    expect_read(slice_addr(0, W_RELEASES), 32'h0, 32'hFFFFFFFF, OKAY, "slice 0 RELEASES after beats sent before the first rx credit");
    expect_write(A_ERROR, 32'h7, 4'hF, OKAY, "ERROR clear");

    // Credited traffic afterwards
    start_mixed_traffic(150);
    run_until_generated(3000);
    drain(3000);
    check_idle_registers();
  endtask

  // ==========================================================================
  // rx_credit_traffic: a stray beat in a credit pulse's cycle with no credit
  // held, ahead of credited beats
  // ==========================================================================
  task automatic run_rx_credit_traffic();
    int first;
    int c;
    int k;
    int n;
    bit all_on;

    // Every core of every cluster runs an ordered descriptor of slice 0
    wait_clusters_ready();
    gen_slice = 0;
    fill_pools(0, 8, 0);
    set_traffic(GEN_SLICE, CLUSTERS * CORES_PER_CLUSTER, 100, 0, 100, 0, 0, 0);
    set_service(1, 3, 100000, 100000);
    first = next_serial;
    run_until_generated(2000);
    offer = 1'b0;
    n      = 0;
    all_on = 1'b0;
    while (n < 1000 && !all_on) begin
      @(posedge clk);
      n++;
      all_on = 1'b1;
      for (int m = first; m < next_serial; m++) if (item_state[m] != ST_DSP) all_on = 1'b0;
    end
    if (!all_on) fail("bench: the ordered descriptors of slice 0 did not all reach a core");

    // All complete at once, so each cluster spends its credits and waits
    for (int i = 0; i < CLUSTERS; i++) stray_armed[i] = 1'b1;
    for (int m = first; m < next_serial; m++) begin
      if (on_core(m, c, k)) core_end[c][k] = cycle;
    end
    drain(4000);
    for (int i = 0; i < CLUSTERS; i++) begin
      if (stray_armed[i]) begin
        fail($sformatf("bench: clu%0d never saw a credit pulse while it held no credit", i));
        stray_armed[i] = 1'b0;
      end else begin
        $display("rx_credit_traffic: clu%0d sent a beat without credit in the credit pulse of cycle %0d", i, stray_cycle[i]);
      end
    end
    expect_read(A_ERROR, 32'h4, 32'h7, OKAY, "ERROR after beats sent in a credit pulse with no credit held");
    expect_read(slice_addr(5, W_ERROR), 32'h0, 32'h7, OKAY, "slice 5 ERROR after releases to slice 5 sent without credit");
    check_slice_registers(0, 0);
    expect_write(A_ERROR, 32'h7, 4'hF, OKAY, "ERROR clear");
    set_service(1, 11, 1, 11);
    check_idle_registers();
  endtask

  // ==========================================================================
  // csr_reset_write: csr_rst_n alone after a W1C write to ERROR
  // ==========================================================================
  // Asserts csr_rst_n before a clk edge that is also a csr_clk edge, or
  // before one that is not
  task automatic csr_reset_before_edge(bit csr_edge);
    @(negedge clk);
    if (csr_clk == csr_edge) @(negedge clk);
    csr_rst_n = 1'b0;
    repeat (2 * CSR_RST_CYCLES) @(negedge clk);
    csr_rst_n = 1'b1;
  endtask

  task automatic run_csr_reset_write();
    int    accesses;
    string what;

    // The parity of the write counts from the last reset of either kind
    wait_clusters_ready();
    accesses = 0;
    for (int odd = 1; odd >= 0; odd--) begin
      for (int csr_edge = 0; csr_edge < 2; csr_edge++) begin
        if ((accesses % 2 == 0) != odd) begin
          expect_read(A_ID, ID_VALUE, 32'hFFFFFFFF, OKAY, "ID");
          accesses++;
        end
        what = $sformatf("csr_rst_n alone before a %0s edge, the W1C write access %0d since reset",
                         csr_edge ? "csr_clk" : "clk-only", accesses + 1);
        expect_write(A_ERROR, 32'h7, 4'hF, OKAY, "ERROR clear");
        accesses++;
        dup_free[0].push_back(CORES_PER_CLUSTER - 1);
        wait_cycles(40);
        csr_reset_before_edge(csr_edge);
        accesses = 0;
        expect_read(A_ERROR, 32'h2, 32'h7, OKAY, $sformatf("ERROR after %0s", what));
        accesses++;
      end
    end
    expect_write(A_ERROR, 32'h7, 4'hF, OKAY, "ERROR clear");
    expect_read(A_FREE, 32'h0000CCCC, 32'h0000FFFF, OKAY, "FREE_CORES after the free reports");
  endtask

  // ==========================================================================
  // Hash vectors of the interface specification
  // ==========================================================================
  task automatic check_hash_vectors();
    logic [31:0] tags  [5] = '{32'h00000000, 32'h00000001, 32'h00000001, 32'hDEADBEEF, 32'h12345678};
    logic [31:0] seeds [5] = '{32'h0, 32'h0, 32'h0, 32'h0, 32'h9E3779B9};
    logic        kinds [5] = '{1'b0, 1'b0, 1'b1, 1'b0, 1'b1};
    logic [26:0] want  [5] = '{{3'd0, 24'h000000}, {3'd0, 24'h042021}, {3'd0, 24'h842021},
                               {3'd7, 24'h7D20BF}, {3'd6, 24'h941CA6}};
    foreach (tags[i]) begin
      if (spec_route(tags[i], kinds[i], seeds[i]) !== want[i] || ref_hash(tags[i], kinds[i], seeds[i]) !== want[i]) begin
        fail($sformatf("hash vector %0d: bench %h, model %h, expected %h", i, spec_route(tags[i], kinds[i], seeds[i]),
                       ref_hash(tags[i], kinds[i], seeds[i]), want[i]));
      end
    end
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================
  initial begin
    int seed;
    errors      = 0;
    cycle       = 0;
    csr_cycle   = 0;
    judge       = 1'b0;
    rst_n       = 1'b0;
    csr_rst_n   = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "lock_storm";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (longint'(seed) << 20) ^ longint'(test_name.len());
    for (int i = 0; i < test_name.len(); i++) rng_state = rng_state * 31 + longint'(test_name[i]);
    if (rng_state == 0) rng_state = 1;
    max_cycles = 60000;

    foreach (model[s]) begin
      model[s] = new($sformatf("slice%0d", s));
      model[s].in_flight   = CAM_ENTRIES;
      model[s].slots       = 256;
      model[s].slice_ports = 1'b0;
    end
    for (int n = 0; n < MAX_ITEMS; n++) item_state[n] = ST_NEW;
    next_serial    = 0;
    cur_seed       = '0;
    offer          = 1'b0;
    gen_limit      = -1;
    gen_count      = 0;
    free_delay     = 0;
    early_free_pct = 30;
    cluster_off    = '0;
    distinct_tags   = 1'b0;
    distinct_repeat = 1;
    window_start   = -1;
    window_end     = -1;
    window_count   = 0;
    last_progress  = 0;
    rst_edges      = 0;
    released_at    = 0;
    csr_rst_edges  = 0;
    core_rst_csr_edges = 0;
    bready_gap_pct = 0;
    aw_lag   = 0;
    w_lag    = 0;
    aw_taken = 0;
    w_taken  = 0;
    b_taken  = 0;
    ar_taken = 0;
    r_taken  = 0;
    b_hold   = 1'b0;
    r_hold   = 1'b0;
    axi_req_taken  = 1'b0;
    axi_resp_cycle = -1;
    core_reset_at  = 0;
    ready_log_on   = 1'b0;
    link_log_on    = 1'b0;
    rx_flood       = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < CORES_PER_CLUSTER; i++) cores_used[c][i] = 1'b0;
      flood_beats[c] = 0;
      stray_armed[c] = 1'b0;
      stray_cycle[c] = -1;
      tx_start[c]    = -1;
    end
    set_traffic(GEN_MIXED, -1, 50, 0, 100, 0, 0, 0);
    set_service(1, 11, 1, 11);
    core_reset_bench();
    check_hash_vectors();
    ready_armed      = 1'b0;
    axi_armed        = 1'b0;
    axi_resp_armed   = 1'b0;
    axi_release_edge = 0;
    axi_accept_edge  = 0;
    reset_seen_since_accept = 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      credits_since_reset[c] = 0;
      for (int i = 0; i < CORES_PER_CLUSTER; i++) free_since[c][i] = 0;
    end

    scan_en      <= 1'b0;
    scan_in      <= '0;
    prs_valid[0] <= 1'b0;
    prs_valid[1] <= 1'b0;
    prs_desc[0]  <= '0;
    prs_desc[1]  <= '0;
    egr_ready[0] <= 1'b0;
    egr_ready[1] <= 1'b0;
    for (int c = 0; c < CLUSTERS; c++) begin
      rx_valid[c]     <= 1'b0;
      rx_data[c]      <= '0;
      rx_side[c]      <= '0;
      rx_free[c]      <= 1'b0;
      rx_free_core[c] <= '0;
    end
    axi_awvalid = 1'b0;
    axi_awaddr  = '0;
    axi_wvalid  = 1'b0;
    axi_wdata   = '0;
    axi_wstrb   = '0;
    axi_bready  = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr  = '0;
    axi_rready  = 1'b0;

    // A random start runs unreset for a while before the first reset
    if (test_name == "random_start") begin
      rst_n     = 1'b1;
      csr_rst_n = 1'b1;
      repeat (20) @(negedge clk);
      rst_n     = 1'b0;
      csr_rst_n = 1'b0;
    end
    repeat (2) @(negedge clk);
    judge = 1'b1;
    repeat (RST_CYCLES - 2) @(negedge clk);
    rst_n     = 1'b1;
    csr_rst_n = 1'b1;
    powerup_phase = csr_clk;

    case (test_name)
      "lock_storm":          run_lock_storm();
      "hot_slice":           run_hot_slice();
      "egress_backpressure": run_egress_backpressure();
      "csr":                 run_csr();
      "full_tables":         run_full_tables();
      "resets":              run_resets();
      "random_start":        run_random_start();
      "link_order":          run_link_order();
      "rx_credit_start":     run_rx_credit_start();
      "rx_credit_traffic":   run_rx_credit_traffic();
      "csr_reset_write":     run_csr_reset_write();
      "core_recorded":       run_core_recorded();
      default:               fail($sformatf("unknown test %0s", test_name));
    endcase

    foreach (model[s]) errors += model[s].errors;
    $display("FIGURE cycles %0d", cycle);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL (%0d errors)", errors);
    end
    $finish;
  end

endmodule
