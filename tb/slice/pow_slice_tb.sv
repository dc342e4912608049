// ----------------------------------------------------------------------------
// pow_slice_tb.sv  Self-checking testbench of the slice
// ----------------------------------------------------------------------------
`timescale 1ns/1ps

module pow_slice_tb;

  import pow_pkg::*;
  import pow_ref_pkg::*;

  // ==========================================================================
  // Sizes from the specification
  // ==========================================================================
  localparam int IN_FLIGHT   = 48;      // the slice as built
  localparam int WQ_DEPTH    = 256;
  localparam int ROB_DEPTH   = 256;
  localparam int LATENCY     = 6;
  localparam int RESET_MIN   = 4;       // at the slice port; the top gives 16
  localparam int RESET_TOP   = 16;
  localparam int CSR_LATENCY = 2;

  localparam int REG_ARRIVALS    = 6'h00;
  localparam int REG_DISPATCHES  = 6'h01;
  localparam int REG_RELEASES    = 6'h02;
  localparam int REG_COMPLETIONS = 6'h03;
  localparam int REG_EGRESS      = 6'h04;
  localparam int REG_CAM         = 6'h05;
  localparam int REG_WQ          = 6'h06;
  localparam int REG_ROB         = 6'h07;
  localparam int REG_ERROR       = 6'h08;
  localparam int REG_CLEAR       = 6'h09;
  localparam int REG_HOLDER      = 6'h0A;

  localparam int WATCHDOG_CYCLES = 400000;
  localparam int STALL_CYCLES    = 4000;

  // ==========================================================================
  // Clock and device
  // ==========================================================================
  real  period_ns;
  logic clk = 1'b0;
  logic rst_n = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 1.111;
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  logic                  scan_en;
  logic [7:0]            scan_in;
  logic [7:0]            scan_out;
  logic                  req_valid;
  logic [KEY_W-1:0]      req_key;
  logic [DESC_W-1:0]     req_desc;
  logic                  req_credit;
  logic                  cpl_valid;
  logic                  cpl_release;
  logic [ENTRY_W-1:0]    cpl_entry;
  logic [SLOT_W-1:0]     cpl_slot;
  logic [DESC_W-1:0]     cpl_desc;
  logic                  cpl_credit;
  logic                  asg_valid;
  logic [ENTRY_W-1:0]    asg_entry;
  logic [CORE_W-1:0]     asg_core;
  logic                  dsp_valid;
  logic [DESC_W-1:0]     dsp_desc;
  logic [ENTRY_W-1:0]    dsp_entry;
  logic [SEQ_W-1:0]      dsp_seq;
  logic [SLOT_W-1:0]     dsp_slot;
  logic                  dsp_credit;
  logic                  egr_valid;
  logic                  egr_link;
  logic [DESC_W-1:0]     egr_desc;
  logic                  egr_credit;
  logic                  csr_valid;
  logic                  csr_write;
  logic [CSR_ADDR_W-1:0] csr_addr;
  logic [CSR_DATA_W-1:0] csr_wdata;
  logic                  csr_ack;
  logic [CSR_DATA_W-1:0] csr_rdata;

  pow_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .req_valid   (req_valid),
    .req_key     (req_key),
    .req_desc    (req_desc),
    .req_credit  (req_credit),
    .cpl_valid   (cpl_valid),
    .cpl_release (cpl_release),
    .cpl_entry   (cpl_entry),
    .cpl_slot    (cpl_slot),
    .cpl_desc    (cpl_desc),
    .cpl_credit  (cpl_credit),
    .asg_valid   (asg_valid),
    .asg_entry   (asg_entry),
    .asg_core    (asg_core),
    .dsp_valid   (dsp_valid),
    .dsp_desc    (dsp_desc),
    .dsp_entry   (dsp_entry),
    .dsp_seq     (dsp_seq),
    .dsp_slot    (dsp_slot),
    .dsp_credit  (dsp_credit),
    .egr_valid   (egr_valid),
    .egr_link    (egr_link),
    .egr_desc    (egr_desc),
    .egr_credit  (egr_credit),
    .csr_valid   (csr_valid),
    .csr_write   (csr_write),
    .csr_addr    (csr_addr),
    .csr_wdata   (csr_wdata),
    .csr_ack     (csr_ack),
    .csr_rdata   (csr_rdata)
  );

  // ==========================================================================
  // Cycle numbering
  // ==========================================================================
  // cyc is the slice's own cycle number, 0 after the first edge that samples
  // rst_n high, and -1 while reset is sampled low. tcyc counts every edge.
  int     cyc = -1;
  longint tcyc = 0;
  int     reset_edges = 0;
  longint reset_end_tcyc = 0;

  always @(posedge clk) begin
    tcyc <= tcyc + 1;
    if (rst_n === 1'b1) begin
      cyc         <= cyc + 1;
      reset_edges <= 0;
    end else begin
      cyc         <= -1;
      reset_edges <= reset_edges + 1;
    end
  end

  // ==========================================================================
  // Checking
  // ==========================================================================
  pow_ref_slice model;
  int           errors = 0;
  int           checks = 0;
  string        test_name;

  function automatic void fail(string text);
    errors++;
    $display("BENCH FAIL cycle %0d (slice cycle %0d): %s", tcyc, cyc, text);
    $error("%s", text);
  endfunction

  function automatic void check(bit condition, string text);
    checks++;
    if (!condition) begin
      fail(text);
    end
  endfunction

  function automatic int rnd(int low, int high);
    if (high <= low) begin
      return low;
    end
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ==========================================================================
  // Bench state: the top and the clusters
  // ==========================================================================
  typedef struct {
    logic [KEY_W-1:0]  key;
    logic [DESC_W-1:0] desc;
    longint            not_before;
    bit                odd_ok;
  } arrival_t;

  typedef struct {
    logic [DESC_W-1:0] desc;
    int                entry;
    int                seq;
    int                slot;
    longint            ready;
  } queued_t;

  typedef struct {
    bit                is_release;
    int                entry;
    int                slot;
    logic [DESC_W-1:0] desc;
    longint            due;
    bit                hold;
    bit                bad;
    logic [KEY_W-1:0]  key;
  } job_t;

  typedef struct {
    longint            presented;
    bit                free_lock;
  } sent_t;

  typedef struct {
    longint            presented;
    longint            dispatched;
  } latency_t;

  arrival_t     send_q[$];
  queued_t      top_dsp_q[$];
  job_t         jobs[$];
  job_t         cpl_q[$];
  longint       egr_q[$];
  int           asg_q_entry[$];
  logic [CORE_W-1:0] asg_core_of[int];
  int           asg_timed_entry[$];
  longint       asg_timed_at[$];

  typedef struct {
    longint            t;
    logic [DESC_W-1:0] desc;
    int                entry;
    int                seq;
    int                slot;
  } event_t;

  event_t       dsp_events[$];
  event_t       egr_events[$];

  sent_t        sent[logic [DESC_W-1:0]];
  latency_t     free_lock_seen[$];
  longint       last_release[logic [KEY_W-1:0]];
  logic [DESC_W-1:0] dispatch_log[$];
  logic [DESC_W-1:0] egress_log[$];

  // Credits held by each side
  int           req_credits = REQ_CREDITS;
  int           cpl_credits = CPL_CREDITS;
  int           dsp_held    = DSP_CREDITS;
  int           egr_held    = EGR_CREDITS;

  // History for the free-lock latency rule
  int           held_hist[longint];
  bit           dsp_hist[longint];

  // Policies set by the tests
  int           dsp_delay_min = 1;
  int           dsp_delay_max = 3;
  bit           dsp_hold      = 0;
  int           dsp_grant     = 0;
  int           egr_delay_min = 1;
  int           egr_delay_max = 3;
  bit           egr_hold      = 0;
  int           svc_min       = 2;
  int           svc_max       = 40;
  bit           cluster_hold  = 0;
  int           cpl_skip_pct  = 0;
  bit           log_dispatch  = 0;
  int           svc_for[logic [KEY_W-1:0]];
  int           asg_late_for[logic [KEY_W-1:0]];
  bit           trace         = 0;

  // Expected sticky error bits
  logic [2:0]   error_expect  = '0;

  // Counts
  int           dsp_count        = 0;
  int           egr_count        = 0;
  int           req_credit_count = 0;
  int           cpl_credit_count = 0;
  longint       last_progress    = 0;
  longint       now              = 0;

  // Reset request
  bit           reset_request = 0;
  longint       reset_start   = 0;
  int           reset_length  = RESET_MIN;
  bit           reset_active  = 0;
  int           reset_left    = 0;
  int           reset_count   = 0;
  bit           reset_with_csr = 0;

  // Register bus request
  bit                  csr_pending = 0;
  bit                  csr_busy    = 0;
  bit                  csr_done    = 0;
  bit                  csr_aborted = 0;
  bit                  csr_req_write;
  logic [5:0]          csr_req_addr;
  logic [31:0]         csr_req_wdata;
  logic [31:0]         csr_result = '0;
  longint              csr_ack_due = -1;
  longint              csr_not_before = 0;
  longint              csr_free_at    = 0;

  function automatic logic [DESC_W-1:0] completed_content(logic [DESC_W-1:0] desc);
    logic [DESC_W-1:0] change;
    change = {$urandom, $urandom, $urandom, $urandom};
    change[KIND_BIT:0] = '0;
    if (change == '0) begin
      change[DESC_W-1] = 1'b1;
    end
    return desc ^ change;
  endfunction

  function automatic void clear_bench_state();
    send_q.delete();
    top_dsp_q.delete();
    jobs.delete();
    cpl_q.delete();
    egr_q.delete();
    asg_q_entry.delete();
    asg_timed_entry.delete();
    asg_timed_at.delete();
    sent.delete();
    last_release.delete();
    req_credits  = REQ_CREDITS;
    cpl_credits  = CPL_CREDITS;
    dsp_held     = DSP_CREDITS;
    egr_held     = EGR_CREDITS;
    error_expect = '0;
    csr_ack_due  = -1;
    model.reset();
  endfunction

  // ==========================================================================
  // Engine: samples outputs and drives inputs at the falling edge
  // ==========================================================================
  always @(negedge clk) begin
    now = tcyc;
    held_hist[now] = dsp_held;

    if (reset_active) begin
      reset_cycle();
    end else begin
      if (cyc >= 0) begin
        monitor_outputs();
      end
      if (reset_request && now >= reset_start) begin
        start_reset();
      end else begin
        drive_inputs();
        if (cyc >= 0) begin
          model.tick();
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Reset
  // --------------------------------------------------------------------------
  task automatic start_reset();
    reset_request = 0;
    reset_active  = 1;
    reset_left    = reset_length;
    reset_count++;
    rst_n        <= 1'b0;
    if (csr_busy) begin
      csr_aborted = 1;
      csr_busy    = 0;
      csr_done    = 1;
    end
    clear_bench_state();
    drive_garbage(1);
    // A request in the cycle that rst_n falls, sampled with rst_n low
    if (reset_with_csr && csr_pending) begin
      csr_valid  <= 1'b1;
      csr_write  <= csr_req_write;
      csr_addr   <= csr_req_addr;
      csr_wdata  <= csr_req_wdata;
      csr_pending = 0;
      csr_aborted = 1;
      csr_done    = 1;
    end
  endtask

  task automatic reset_cycle();
    // Outputs are idle from the first edge that samples rst_n low
    if (reset_edges > 0) begin
      if (dsp_valid === 1'b0 && egr_valid === 1'b0 && req_credit === 1'b0 &&
          cpl_credit === 1'b0 && csr_ack === 1'b0) begin
        checks++;
      end else begin
        fail($sformatf("outputs active in reset: dsp %b egr %b req_credit %b cpl_credit %b csr_ack %b",
                       dsp_valid, egr_valid, req_credit, cpl_credit, csr_ack));
      end
    end
    reset_left--;
    if (reset_left <= 0) begin
      // Inputs are quiet in the last reset cycle, because the first running
      // edge samples them
      rst_n        <= 1'b1;
      reset_active  = 0;
      drive_garbage(0);
    end else begin
      drive_garbage(1);
    end
  endtask

  task automatic drive_garbage(bit valids);
    req_valid   <= valids ? 1'($urandom) : 1'b0;
    req_key     <= KEY_W'($urandom);
    req_desc    <= {$urandom, $urandom, $urandom, $urandom};
    cpl_valid   <= valids ? 1'($urandom) : 1'b0;
    cpl_release <= 1'($urandom);
    cpl_entry   <= ENTRY_W'($urandom);
    cpl_slot    <= SLOT_W'($urandom);
    cpl_desc    <= {$urandom, $urandom, $urandom, $urandom};
    asg_valid   <= valids ? 1'($urandom) : 1'b0;
    asg_entry   <= ENTRY_W'($urandom);
    asg_core    <= CORE_W'($urandom);
    dsp_credit  <= valids ? 1'($urandom) : 1'b0;
    egr_credit  <= valids ? 1'($urandom) : 1'b0;
    csr_valid   <= valids ? 1'($urandom) : 1'b0;
    csr_write   <= 1'($urandom);
    csr_addr    <= CSR_ADDR_W'($urandom);
    csr_wdata   <= $urandom;
  endtask

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------
  task automatic monitor_outputs();
    queued_t q;

    if ($isunknown({dsp_valid, egr_valid, req_credit, cpl_credit, csr_ack})) begin
      fail($sformatf("control output unknown: dsp %b egr %b req_credit %b cpl_credit %b csr_ack %b",
                     dsp_valid, egr_valid, req_credit, cpl_credit, csr_ack));
    end else begin
      checks++;
    end

    // Arrival and completion buffer credits
    if (req_credit === 1'b1) begin
      if (trace) $display("%0d req_credit", cyc);
      model.admit();
      req_credits++;
      req_credit_count++;
      check(req_credits <= REQ_CREDITS, "req_credit returned beyond the buffer");
    end
    if (cpl_credit === 1'b1) begin
      model.completion_lookup();
      cpl_credits++;
      cpl_credit_count++;
      check(cpl_credits <= CPL_CREDITS, "cpl_credit returned beyond the buffer");
    end

    // Dispatch
    if (dsp_valid === 1'b1) begin
      if (trace) $display("%0d dsp %h entry %0d seq %0d slot %0d", cyc, dsp_desc, dsp_entry, dsp_seq, dsp_slot);
      check(!$isunknown({dsp_desc, dsp_entry, dsp_seq}), "dsp_ fields unknown");
      check(dsp_held > 0, "dsp_valid without a dispatch credit");
      if (!dsp_desc[KIND_BIT] && dsp_slot !== '0) begin
        fail($sformatf("atomic descriptor %h dispatched with slot %0d", dsp_desc, dsp_slot));
      end
      dsp_held--;
      dsp_count++;
      dsp_hist[now] = 1;
      last_progress = now;
      model.check_dispatch(dsp_desc, int'(dsp_entry), int'(dsp_seq),
                           dsp_desc[KIND_BIT] ? int'(dsp_slot) : 0);
      if (sent.exists(dsp_desc)) begin
        if (sent[dsp_desc].free_lock) begin
          latency_t l;
          l.presented  = sent[dsp_desc].presented;
          l.dispatched = now;
          free_lock_seen.push_back(l);
        end
        sent.delete(dsp_desc);
      end
      if (log_dispatch) begin
        event_t ev;
        dispatch_log.push_back(dsp_desc);
        ev.t     = now;
        ev.desc  = dsp_desc;
        ev.entry = int'(dsp_entry);
        ev.seq   = int'(dsp_seq);
        ev.slot  = int'(dsp_slot);
        dsp_events.push_back(ev);
      end
      q.desc  = dsp_desc;
      q.entry = int'(dsp_entry);
      q.seq   = int'(dsp_seq);
      q.slot  = int'(dsp_slot);
      q.ready = now + rnd(dsp_delay_min, dsp_delay_max);
      top_dsp_q.push_back(q);
    end

    // Egress
    if (egr_valid === 1'b1) begin
      if (trace) $display("%0d egr %h link %0d", cyc, egr_desc, egr_link);
      check(!$isunknown({egr_desc, egr_link}), "egr_ fields unknown");
      check(egr_held > 0, "egr_valid without an egress credit");
      egr_held--;
      egr_count++;
      last_progress = now;
      model.check_egress(egr_desc, egr_link);
      egress_log.push_back(egr_desc);
      if (log_dispatch) begin
        event_t ev;
        ev.t     = now;
        ev.desc  = egr_desc;
        ev.entry = 0;
        ev.seq   = 0;
        ev.slot  = 0;
        egr_events.push_back(ev);
      end
      egr_q.push_back(now + rnd(egr_delay_min, egr_delay_max));
    end

    // Register bus
    if (csr_ack === 1'b1) begin
      check(csr_busy && now == csr_ack_due, $sformatf("csr_ack without a request due now (due %0d)", csr_ack_due));
      if (csr_busy) begin
        csr_result = csr_rdata;
        check(!$isunknown(csr_rdata), "csr_rdata unknown");
        if (csr_req_write) begin
          check(csr_rdata == 0, $sformatf("write to word %0h acknowledged with rdata %h", csr_req_addr, csr_rdata));
        end
        csr_busy = 0;
        csr_done = 1;
        csr_free_at = now + 1;
      end
    end else if (csr_busy && now == csr_ack_due) begin
      fail($sformatf("no csr_ack two cycles after the request to word %0h", csr_req_addr));
      csr_busy = 0;
      csr_done = 1;
      csr_aborted = 1;
    end
  endtask

  // --------------------------------------------------------------------------
  // Inputs
  // --------------------------------------------------------------------------
  task automatic drive_inputs();
    queued_t          q;
    job_t             job;
    logic [KEY_W-1:0] owner;
    logic [CORE_W-1:0] core_pick;

    drive_garbage(0);
    if (cyc < 0) begin
      return;
    end

    // Top dispatch queue to the clusters
    if ((!dsp_hold || dsp_grant > 0) && top_dsp_q.size() != 0 && now >= top_dsp_q[0].ready) begin
      if (dsp_hold) dsp_grant--;
      q = top_dsp_q.pop_front();
      if (trace) $display("%0d dsp_credit, asg entry %0d", cyc, q.entry);
      dsp_credit <= 1'b1;
      dsp_held++;
      if (asg_late_for.exists(q.desc[KEY_W-1:0])) begin
        asg_timed_entry.push_back(q.entry);
        asg_timed_at.push_back(now + asg_late_for[q.desc[KEY_W-1:0]]);
      end else begin
        core_pick  = {2'($urandom), 4'(rnd(0, CORES_PER_CLUSTER - 1))};
        asg_core_of[q.entry] = core_pick;
        asg_valid  <= 1'b1;
        asg_entry  <= ENTRY_W'(q.entry);
        asg_core   <= core_pick;
      end
      job.is_release = !q.desc[KIND_BIT];
      job.entry   = q.entry;
      job.slot    = q.slot;
      job.desc    = job.is_release ? '0 : completed_content(q.desc);
      job.due     = now + (svc_for.exists(q.desc[KEY_W-1:0]) ? svc_for[q.desc[KEY_W-1:0]] : rnd(svc_min, svc_max));
      job.hold    = cluster_hold;
      job.bad     = 0;
      job.key     = '0;
      jobs.push_back(job);
    end else if (asg_timed_at.size() != 0 && now >= asg_timed_at[0]) begin
      void'(asg_timed_at.pop_front());
      core_pick  = {2'($urandom), 4'(rnd(0, CORES_PER_CLUSTER - 1))};
      asg_core_of[asg_timed_entry[0]] = core_pick;
      asg_valid  <= 1'b1;
      asg_entry  <= ENTRY_W'(asg_timed_entry.pop_front());
      asg_core   <= core_pick;
      if (trace) $display("%0d late asg", cyc);
    end else if (asg_q_entry.size() != 0) begin
      asg_valid  <= 1'b1;
      asg_entry  <= ENTRY_W'(asg_q_entry.pop_front());
      asg_core   <= CORE_W'($urandom);
    end

    // Cores finishing
    for (int i = 0; i < jobs.size(); i++) begin
      if (!jobs[i].hold && now >= jobs[i].due) begin
        cpl_q.push_back(jobs[i]);
        jobs.delete(i);
        i--;
      end
    end

    // Completions to the slice
    if (cpl_credits > 0 && cpl_q.size() != 0 && rnd(1, 100) > cpl_skip_pct) begin
      job = cpl_q.pop_front();
      cpl_credits--;
      cpl_valid   <= 1'b1;
      cpl_release <= job.is_release;
      cpl_entry   <= ENTRY_W'(job.entry);
      cpl_slot    <= SLOT_W'(job.slot);
      cpl_desc    <= job.desc;
      last_progress = now;
      if (trace) $display("%0d cpl release %0d entry %0d slot %0d %h", cyc, job.is_release, job.entry, job.slot, job.desc);
      if (job.is_release) begin
        owner = model.entry_owner.exists(job.entry) ? model.entry_owner[job.entry] : '0;
        if (model.lock_release(job.entry)) begin
          check(!job.bad, $sformatf("release to entry %0d expected to be dropped is valid in the model", job.entry));
          last_release[owner] = now;
        end else begin
          check(job.bad, $sformatf("release to entry %0d has no holder in the model", job.entry));
          error_expect[0] = 1'b1;
        end
      end else begin
        if (model.completion(job.entry, job.slot, job.desc)) begin
          check(!job.bad, $sformatf("completion to entry %0d slot %0d expected to be dropped is valid", job.entry, job.slot));
        end else begin
          check(job.bad, $sformatf("completion to entry %0d slot %0d not outstanding in the model", job.entry, job.slot));
          error_expect[1] = 1'b1;
        end
      end
    end

    // Egress queue credits
    if (!egr_hold && egr_q.size() != 0 && now >= egr_q[0]) begin
      void'(egr_q.pop_front());
      egr_credit <= 1'b1;
      egr_held++;
    end

    // Arrivals, in arrival slots only unless a test asks otherwise
    if (req_credits > 0 && send_q.size() != 0 && now >= send_q[0].not_before &&
        (cyc % 2 == 0 || send_q[0].odd_ok)) begin
      arrival_t a;
      sent_t    s;
      a = send_q.pop_front();
      s.presented = now;
      s.free_lock = (cyc % 2 == 0) && (req_credits == REQ_CREDITS) && ready_list_empty() &&
                    (a.key[KEY_W-1] ||
                     (!model.flow_busy(a.key) &&
                      (!last_release.exists(a.key) || now - last_release[a.key] >= 24)));
      req_credits--;
      req_valid <= 1'b1;
      req_key   <= a.key;
      req_desc  <= a.desc;
      if (trace) $display("%0d req %h %h", cyc, a.key, a.desc);
      model.arrival(a.key, a.desc);
      sent[a.desc] = s;
      last_progress = now;
    end

    // Register bus
    if (csr_pending && !csr_busy && now >= csr_not_before && now >= csr_free_at) begin
      csr_pending = 0;
      csr_busy    = 1;
      csr_done    = 0;
      csr_aborted = 0;
      csr_ack_due = now + CSR_LATENCY;
      csr_valid  <= 1'b1;
      csr_write  <= csr_req_write;
      csr_addr   <= csr_req_addr;
      csr_wdata  <= csr_req_wdata;
    end
  endtask

  // ==========================================================================
  // Test helpers
  // ==========================================================================
  task automatic cycles(int n);
    repeat (n) @(posedge clk);
  endtask

  task automatic csr_access(bit write, int addr, logic [31:0] wdata, output logic [31:0] rdata, output bit ok);
    wait (!csr_pending && !csr_busy);
    @(posedge clk);
    csr_req_write = write;
    csr_req_addr  = 6'(addr);
    csr_req_wdata = wdata;
    csr_done      = 0;
    csr_pending   = 1;
    wait (csr_done);
    rdata = csr_result;
    ok    = !csr_aborted;
  endtask

  task automatic csr_read(int addr, output logic [31:0] rdata);
    bit ok;
    csr_access(0, addr, '0, rdata, ok);
    check(ok, $sformatf("read of word %0h not completed", addr));
  endtask

  task automatic csr_write_word(int addr, logic [31:0] wdata);
    logic [31:0] rdata;
    bit ok;
    csr_access(1, addr, wdata, rdata, ok);
    check(ok, $sformatf("write of word %0h not completed", addr));
  endtask

  task automatic csr_expect(int addr, logic [31:0] mask, logic [31:0] value, string what);
    logic [31:0] rdata;
    csr_read(addr, rdata);
    check((rdata & mask) == (value & mask),
          $sformatf("%s: word %0h reads %h, expected %h (mask %h)", what, addr, rdata, value, mask));
  endtask

  task automatic request_reset(int length, longint start);
    reset_length  = length;
    reset_start   = start;
    reset_request = 1;
    wait (reset_active);
    wait (!reset_active);
  endtask

  function automatic logic [DESC_W-1:0] new_desc(logic [KEY_W-1:0] key);
    logic [DESC_W-1:0] d;
    d = {$urandom, $urandom, $urandom, $urandom};
    d[TAG_LSB +: TAG_W] = {8'h5A, key};
    d[KIND_BIT] = key[KEY_W-1];
    return d;
  endfunction

  task automatic send(logic [KEY_W-1:0] key, longint not_before = 0, bit odd_ok = 0);
    arrival_t a;
    a.key        = key;
    a.desc       = new_desc(key);
    a.not_before = not_before;
    a.odd_ok     = odd_ok;
    send_q.push_back(a);
  endtask

  task automatic send_desc(logic [KEY_W-1:0] key, logic [DESC_W-1:0] desc, longint not_before = 0);
    arrival_t a;
    a.key        = key;
    a.desc       = desc;
    a.not_before = not_before;
    a.odd_ok     = 0;
    send_q.push_back(a);
  endtask

  // Keys with distinct lock-table rows, so that sequence numbers are exact
  bit row_taken[256];

  function automatic logic [KEY_W-1:0] fresh_key(bit ordered);
    int row;
    do begin
      row = rnd(0, 255);
    end while (row_taken[row]);
    row_taken[row] = 1;
    return {ordered, 15'($urandom), 8'(row)};
  endfunction

  function automatic void free_rows();
    foreach (row_taken[r]) row_taken[r] = 0;
  endfunction

  task automatic release_holds(int low, int high);
    foreach (jobs[i]) begin
      if (jobs[i].hold) begin
        jobs[i].hold = 0;
        jobs[i].due  = now + rnd(low, high);
      end
    end
    cluster_hold = 0;
  endtask

  task automatic bad_release_job(int entry, longint due);
    job_t job;
    job.is_release = 1;
    job.entry      = entry;
    job.slot       = 0;
    job.desc       = '0;
    job.due        = due;
    job.hold       = 0;
    job.bad        = 1;
    job.key        = '0;
    jobs.push_back(job);
  endtask

  task automatic push_bad(bit is_release, int entry, int slot);
    job_t job;
    job.is_release = is_release;
    job.entry   = entry;
    job.slot    = slot;
    job.desc    = is_release ? '0 : {$urandom, $urandom, $urandom, $urandom};
    job.due     = 0;
    job.hold    = 0;
    job.bad     = 1;
    job.key     = '0;
    cpl_q.push_back(job);
  endtask

  // No descriptor is ready and waiting for a credit: every undispatched one
  // is still in the pipeline or waits on a held lock
  function automatic bit ready_list_empty();
    foreach (model.flows[k]) begin
      if (model.flows[k].pending.size() != 0 && (model.flows[k].ordered || !model.flows[k].holder)) begin
        foreach (model.flows[k].pending_cycle[i]) begin
          if (model.cycle - model.flows[k].pending_cycle[i] > LATENCY) return 0;
        end
      end
    end
    return 1;
  endfunction

  function automatic bit bench_idle();
    return send_q.size() == 0 && top_dsp_q.size() == 0 && jobs.size() == 0 && asg_timed_at.size() == 0 &&
           cpl_q.size() == 0 && model.idle() && egr_q.size() == 0;
  endfunction

  task automatic drain(int limit = 20000);
    longint start;
    start = now;
    while (!bench_idle() && now - start < limit) begin
      cycles(1);
    end
    check(bench_idle(), $sformatf("traffic did not drain in %0d cycles: %0d queued, %0d at cores, %0d outstanding in the model",
                                  limit, send_q.size(), jobs.size(), model.outstanding_count()));
    // Let the last retirements and credits settle
    cycles(60);
  endtask

  task automatic check_quiet_state(string what);
    check(req_credits == REQ_CREDITS, $sformatf("%s: top holds %0d req credits, expected %0d", what, req_credits, REQ_CREDITS));
    check(cpl_credits == CPL_CREDITS, $sformatf("%s: top holds %0d cpl credits, expected %0d", what, cpl_credits, CPL_CREDITS));
    check(dsp_held == DSP_CREDITS, $sformatf("%s: slice holds %0d dsp credits", what, dsp_held));
    check(egr_held == EGR_CREDITS, $sformatf("%s: slice holds %0d egr credits", what, egr_held));
    csr_expect(REG_CAM,  32'h7F,  0, $sformatf("%s: CAM entries in use", what));
    csr_expect(REG_WQ,   32'h1FF, 0, $sformatf("%s: work-queue entries in use", what));
    csr_expect(REG_ROB,  32'h1FF, 0, $sformatf("%s: reorder slots in use", what));
  endtask

  task automatic check_counters(string what);
    csr_expect(REG_ARRIVALS,    '1, model.arrivals,    $sformatf("%s: ARRIVALS", what));
    csr_expect(REG_DISPATCHES,  '1, model.dispatches,  $sformatf("%s: DISPATCHES", what));
    csr_expect(REG_RELEASES,    '1, model.releases,    $sformatf("%s: RELEASES", what));
    csr_expect(REG_COMPLETIONS, '1, model.completions, $sformatf("%s: COMPLETIONS", what));
    csr_expect(REG_EGRESS,      '1, model.egresses,    $sformatf("%s: EGRESS", what));
    csr_expect(REG_ERROR,       32'h7, {29'b0, error_expect}, $sformatf("%s: ERROR", what));
  endtask

  // Waits until the dispatch count reaches a value or the limit passes
  task automatic wait_dispatches(int count, int limit);
    longint start;
    start = now;
    while (dsp_count < count && now - start < limit) begin
      cycles(1);
    end
  endtask

  // ==========================================================================
  // Traffic generators
  // ==========================================================================
  logic [KEY_W-1:0] atomic_keys[$];
  logic [KEY_W-1:0] ordered_keys[$];

  task automatic make_flows(int atomic_count, int ordered_count);
    atomic_keys.delete();
    ordered_keys.delete();
    free_rows();
    repeat (atomic_count) atomic_keys.push_back(fresh_key(0));
    repeat (ordered_count) ordered_keys.push_back(fresh_key(1));
  endtask

  // Offers one descriptor in each arrival slot with probability percent/100
  task automatic offer(int slots, int percent);
    int done_slots;
    done_slots = 0;
    while (done_slots < slots) begin
      @(posedge clk);
      if (cyc >= 0 && (cyc % 2) == 1 && !reset_active && !reset_request) begin
        done_slots++;
        if (rnd(1, 100) <= percent) begin
          if ($urandom % 2 == 0) begin
            send(atomic_keys[rnd(0, atomic_keys.size() - 1)]);
          end else begin
            send(ordered_keys[rnd(0, ordered_keys.size() - 1)]);
          end
        end
      end
    end
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // --------------------------------------------------------------------------
  // Workload: the slice's share of the lock storm
  // --------------------------------------------------------------------------
  task automatic test_workload();
    make_flows(6, 16);
    svc_min = 4;
    svc_max = 48;
    offer(4000, 50);
    drain();
    check_quiet_state("workload");
    check_counters("workload");
    begin
      logic [31:0] cam;
      csr_read(REG_CAM, cam);
      check(cam[22:16] >= 2 && cam[22:16] <= IN_FLIGHT, $sformatf("workload: CAM peak %0d", cam[22:16]));
    end
    report_latency();
  endtask

  task automatic report_latency();
    int worst;
    int counted;
    worst   = 0;
    counted = 0;
    foreach (free_lock_seen[i]) begin
      longint c;
      bit     credit_free;
      c = free_lock_seen[i].presented;
      // A credit was free at decide, and none was short shortly before
      credit_free = 1;
      for (longint t = c - 8; t <= c + 4; t++) begin
        int reserved;
        reserved = 0;
        for (longint u = t; u <= t + 4; u++) begin
          if (dsp_hist.exists(u)) reserved++;
        end
        if (!held_hist.exists(t) || held_hist[t] - reserved < 1) begin
          credit_free = 0;
        end
      end
      if (credit_free) begin
        int latency;
        latency = int'(free_lock_seen[i].dispatched - c);
        counted++;
        if (latency > worst) worst = latency;
        check(latency <= LATENCY,
              $sformatf("free-lock descriptor presented at bench cycle %0d dispatched after %0d cycles", c, latency));
      end
    end
    check(counted >= 50, $sformatf("only %0d free-lock descriptors measured", counted));
    $display("free-lock descriptors measured: %0d", counted);
    $display("FIGURE free_lock_latency_cycles %0d", worst);
  endtask

  // --------------------------------------------------------------------------
  // Saturation: an arrival offered in every arrival slot
  // --------------------------------------------------------------------------
  task automatic test_saturation();
    int     start_count;
    longint start_cycle;
    int     window;
    real    rate;
    make_flows(48, 48);
    svc_min       = 1;
    svc_max       = 6;
    dsp_delay_min = 1;
    dsp_delay_max = 1;
    egr_delay_min = 1;
    egr_delay_max = 1;
    // Dispatches in the window, corrected by the change in descriptors
    // accepted and not yet dispatched, so that the work queue's fill at the
    // two ends does not count
    fork
      offer(6000, 100);
      begin
        int start_backlog;
        int corrected;
        cycles(2000);
        start_count   = dsp_count;
        start_backlog = model.pending_count();
        start_cycle   = now;
        cycles(8000);
        window    = int'(now - start_cycle);
        corrected = dsp_count - start_count + model.pending_count() - start_backlog;
        rate      = real'(corrected) / real'(window);
        $display("dispatches %0d in %0d cycles, backlog %0d then %0d", dsp_count - start_count, window,
                 start_backlog, model.pending_count());
        $display("FIGURE saturated_descriptors_per_cycle %0.3f", rate);
        check(corrected >= window / 2 - 1,
              $sformatf("saturated slice took %0d descriptors in %0d cycles, below one every two cycles",
                        corrected, window));
      end
    join
    drain();
    check_quiet_state("saturation");
    check_counters("saturation");
  endtask

  // --------------------------------------------------------------------------
  // Collisions
  // --------------------------------------------------------------------------
  task automatic test_collisions();
    logic [KEY_W-1:0] k1, k2, k3, k4;
    int               row;

    free_rows();
    svc_min = 8;
    svc_max = 16;

    // An arrival presented in an odd cycle waits one cycle for its slot
    begin
      logic [KEY_W-1:0]  key;
      logic [DESC_W-1:0] d;
      key = fresh_key(1);
      case_start();
      d = new_desc(key);
      begin
        arrival_t a;
        a.key        = key;
        a.desc       = d;
        a.not_before = case_t0 + 1;
        a.odd_ok     = 1;
        send_q.push_back(a);
      end
      drain();
      expect_dispatch(d, 8, 0, "collisions: arrival presented in an odd cycle");
      log_dispatch = 0;
    end

    // Two keys in one lock-table row
    row = rnd(0, 255);
    row_taken[row] = 1;
    k1 = {1'b0, 15'h1234, 8'(row)};
    k2 = {1'b0, 15'h4321, 8'(row)};
    k3 = {1'b1, 15'h1234, 8'(row)};
    repeat (3) send(k1);
    drain();
    repeat (2) send(k1);
    drain();
    repeat (2) send(k2);
    drain();
    send(k1);
    drain();
    // Both keys and the ordered kind of the same tag in flight together
    svc_min = 30;
    svc_max = 60;
    for (int i = 0; i < 12; i++) begin
      case (i % 3)
        0: send(k1);
        1: send(k2);
        default: send(k3);
      endcase
    end
    drain();

    // Release and arrival of one flow in adjacent slots, with and without a
    // waiter, and two keys of one row retiring and arriving together
    k4 = fresh_key(0);
    for (int variant = 0; variant < 3; variant++) begin
      for (int delta = -8; delta <= 8; delta++) begin
        int waited;
        svc_min = 20;
        svc_max = 20;
        send(variant == 2 ? k1 : k4);
        if (variant == 1) send(k4);
        waited = 0;
        while (jobs.size() == 0 && waited < 200) begin
          cycles(1);
          waited++;
        end
        check(jobs.size() != 0, "collisions: holder not dispatched");
        if (jobs.size() != 0) begin
          svc_min = 4;
          svc_max = 12;
          send(variant == 2 ? k2 : k4, jobs[0].due + delta);
        end
        drain();
      end
    end

    // Ordered flow: last egress and the next arrival close together
    k3 = fresh_key(1);
    for (int delta = -4; delta <= 14; delta++) begin
      int waited;
      svc_min = 16;
      svc_max = 16;
      send(k3);
      waited = 0;
      while (jobs.size() == 0 && waited < 200) begin
        cycles(1);
        waited++;
      end
      if (jobs.size() != 0) begin
        send(k3, jobs[0].due + delta);
      end
      drain();
    end
    check_quiet_state("collisions");
    check_counters("collisions");

    // Full CAM: every entry held by one atomic flow
    test_full_cam();
    // Full work queue and reorder buffer
    test_full_wq();
    test_full_rob();
    check_quiet_state("full tables");
    check_counters("full tables");
  endtask

  task automatic test_full_cam();
    logic [KEY_W-1:0] keys[$];
    logic [KEY_W-1:0] extra;
    int               base;
    int               credits_before;
    free_rows();
    cluster_hold = 1;
    base = dsp_count;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      keys.push_back({1'b0, 15'(i + 1), 8'(rnd(0, 255))});
      send(keys[i]);
    end
    wait_dispatches(base + IN_FLIGHT, 2000);
    check(dsp_count == base + IN_FLIGHT, $sformatf("full CAM: %0d of %0d holders dispatched", dsp_count - base, IN_FLIGHT));
    csr_expect(REG_CAM, 32'h7F, IN_FLIGHT, "full CAM: entries in use");
    csr_expect(REG_CAM, 32'h7F0000, IN_FLIGHT << 16, "full CAM: peak");
    // A new key stalls at the input, and so does a waiter behind it
    extra = {1'b0, 15'h7777, 8'(rnd(0, 255))};
    credits_before = req_credit_count;
    send(extra);
    send(keys[0]);
    cycles(300);
    check(dsp_count == base + IN_FLIGHT, "full CAM: a new key was dispatched while every entry is in flight");
    check(req_credit_count == credits_before, "full CAM: the stalled arrival returned its credit");
    csr_expect(REG_WQ, 32'h1FF, 0, "full CAM: work queue while stalled");
    // One release makes room
    release_holds(1, 1);
    cluster_hold = 0;
    wait_dispatches(base + IN_FLIGHT + 1, 400);
    drain();
  endtask

  // Every CAM entry but the last one free slot, each with a held flow that
  // gets a second descriptor: hit, wait, wake, holder and egress in each entry
  task automatic check_holders(logic [KEY_W-1:0] keys[$], string what);
    int entry;
    cycles(20);
    foreach (keys[i]) begin
      if (!keys[i][KEY_W-1]) begin
        entry = entry_of(keys[i]);
        check(entry >= 0 && asg_core_of.exists(entry), $sformatf("%s: flow %0d in flight with a core", what, i));
        if (entry >= 0 && asg_core_of.exists(entry)) begin
          csr_write_word(REG_HOLDER, 32'(entry));
          csr_expect(REG_HOLDER, '1, holder_word(entry, 1, 1, asg_core_of[entry]), $sformatf("%s: HOLDER of flow %0d", what, i));
        end
      end
    end
  endtask

  task automatic test_every_entry();
    for (int parity = 0; parity <= 1; parity++) begin
      every_entry_round(parity);
    end
    every_entry_refill();
  endtask

  // Atomic flows in the even entries for parity 0 and in the odd ones for 1
  task automatic every_entry_round(int parity);
    logic [KEY_W-1:0] keys[$];
    int               flows;
    int               atomic_flows;
    int               base;
    free_rows();
    flows = IN_FLIGHT - 1;
    atomic_flows = 0;
    for (int i = 0; i < flows; i++) begin
      if (i % 2 == parity) atomic_flows++;
    end
    cluster_hold = 1;
    base = dsp_count;
    for (int i = 0; i < flows; i++) begin
      keys.push_back(fresh_key(i % 2 != parity));
      send(keys[i]);
    end
    wait_dispatches(base + flows, 2000);
    check(dsp_count == base + flows, $sformatf("every entry: %0d of %0d first descriptors dispatched", dsp_count - base, flows));
    csr_expect(REG_CAM, 32'h7F, flows, "every entry: entries in use");
    check_holders(keys, "every entry, first holders");

    // Two more descriptors hit each entry: ordered ones dispatch, atomic ones wait
    foreach (keys[i]) send(keys[i]);
    foreach (keys[i]) send(keys[i]);
    wait_dispatches(base + 3 * flows - 2 * atomic_flows, 2000);
    cycles(40);
    check(dsp_count == base + 3 * flows - 2 * atomic_flows,
          $sformatf("every entry: %0d dispatched with the atomic waiters held, expected %0d", dsp_count - base, 3 * flows - 2 * atomic_flows));
    csr_expect(REG_CAM, 32'h7F, flows, "every entry: entries in use after the further descriptors");
    csr_expect(REG_WQ, 32'h1FF, 2 * atomic_flows, "every entry: waiters in the work queue");

    // Each release wakes the head waiter, which then holds its lock
    for (int round = 1; round <= 2; round++) begin
      release_holds(1, 30);
      cluster_hold = 1;
      wait_dispatches(base + 3 * flows - (2 - round) * atomic_flows, 2000);
      check(dsp_count == base + 3 * flows - (2 - round) * atomic_flows,
            $sformatf("every entry: waiters of round %0d dispatched after their releases", round));
      check_holders(keys, $sformatf("every entry, holders woken in round %0d", round));
    end
    release_holds(1, 30);
    drain();
    csr_expect(REG_CAM, 32'h7F, 0, "every entry: entries in use at the end");
    csr_expect(REG_ROB, 32'h1FF, 0, "every entry: reorder slots in use at the end");
  endtask

  task automatic every_entry_refill();
    logic [KEY_W-1:0] keys[$];
    int               base;

    // Every entry is free again: a full set of new flows takes all of them
    base = dsp_count;
    free_rows();
    cluster_hold = 1;
    for (int i = 0; i < IN_FLIGHT; i++) begin
      keys.push_back(fresh_key(i % 2 == 0));
      send(keys[i]);
    end
    wait_dispatches(base + IN_FLIGHT, 2000);
    check(dsp_count == base + IN_FLIGHT, $sformatf("every entry: %0d of %0d new flows dispatched into a free CAM", dsp_count - base, IN_FLIGHT));
    csr_expect(REG_CAM, 32'h7F, IN_FLIGHT, "every entry: entries in use with the CAM refilled");
    release_holds(1, 30);
    drain();
    check_quiet_state("every entry");
    check_counters("every entry");
  endtask

  task automatic test_full_wq();
    logic [KEY_W-1:0] key;
    int               base;
    int               credits_before;
    free_rows();
    key = fresh_key(0);
    cluster_hold = 1;
    base = dsp_count;
    credits_before = req_credit_count;
    repeat (WQ_DEPTH + 1 + 4) send(key);
    cycles(2 * (WQ_DEPTH + 8) + 200);
    check(dsp_count == base + 1, $sformatf("full work queue: %0d dispatched while the lock is held", dsp_count - base));
    check(req_credit_count - credits_before == WQ_DEPTH + 1,
          $sformatf("full work queue: %0d arrivals admitted, expected %0d", req_credit_count - credits_before, WQ_DEPTH + 1));
    csr_expect(REG_WQ, 32'h1FF, WQ_DEPTH, "full work queue: entries in use");
    csr_expect(REG_CAM, 32'h7F, 1, "full work queue: CAM entries in use");
    svc_min = 1;
    svc_max = 4;
    release_holds(1, 2);
    drain();
  endtask

  task automatic test_full_rob();
    logic [KEY_W-1:0] key;
    int               base;
    free_rows();
    key = fresh_key(1);
    cluster_hold = 1;
    base = dsp_count;
    repeat (ROB_DEPTH + 4) send(key);
    cycles(2 * (ROB_DEPTH + 8) + 200);
    check(dsp_count == base + ROB_DEPTH, $sformatf("full reorder buffer: %0d dispatched, expected %0d", dsp_count - base, ROB_DEPTH));
    csr_expect(REG_ROB, 32'h1FF, ROB_DEPTH, "full reorder buffer: slots in use");
    // Completions in reverse order, so the head completes last
    for (int i = jobs.size() - 1; i >= 0; i--) begin
      jobs[i].hold = 0;
      jobs[i].due  = now + 2 * (jobs.size() - i);
    end
    cluster_hold = 0;
    svc_min = 1;
    svc_max = 4;
    drain();
  endtask

  // --------------------------------------------------------------------------
  // Dispatch credit starved while releases wake waiters
  // --------------------------------------------------------------------------
  task automatic test_credits_starved();
    logic [KEY_W-1:0]  ka, kb, kp, kx, ky, kz, kw;
    logic [DESC_W-1:0] expect_order[$];
    logic [DESC_W-1:0] d;
    int                base;
    int                ia, ib;

    free_rows();
    ka = fresh_key(0);
    kb = fresh_key(0);
    kp = fresh_key(1);
    kx = fresh_key(1);
    ky = fresh_key(0);
    kz = fresh_key(0);
    kw = fresh_key(1);

    // Holders of A and B at cores, with a waiter each
    cluster_hold = 1;
    send(ka);
    send(kb);
    send(ka);
    send(kb);
    wait_dispatches(dsp_count + 2, 200);
    cycles(40);
    check(jobs.size() == 2, $sformatf("credits starved: %0d holders at cores, expected 2", jobs.size()));

    // Four dispatches fill the top queue and the credit is withheld
    dsp_hold = 1;
    base = dsp_count;
    repeat (DSP_CREDITS) send(kp);
    wait_dispatches(base + DSP_CREDITS, 200);
    check(dsp_held == 0, "credits starved: the slice still holds a credit");
    cycles(20);

    // Ready-list order: X1, A2, Y1, B2, X2
    log_dispatch = 1;
    dispatch_log.delete();
    d = new_desc(kx);
    expect_order.push_back(d);
    send_desc(kx, d);
    cycles(30);
    expect_order.push_back(model.flows[ka].pending[0]);
    ia = -1;
    foreach (jobs[i]) if (jobs[i].entry == model.flows[ka].entry) ia = i;
    check(ia >= 0, "credits starved: holder of A not at a core");
    if (ia >= 0) begin
      jobs[ia].hold = 0;
      jobs[ia].due  = now;
    end
    cycles(30);
    d = new_desc(ky);
    expect_order.push_back(d);
    send_desc(ky, d);
    cycles(30);
    expect_order.push_back(model.flows[kb].pending[0]);
    ib = -1;
    foreach (jobs[i]) if (jobs[i].hold && jobs[i].entry == model.flows[kb].entry) ib = i;
    check(ib >= 0, "credits starved: holder of B not at a core");
    if (ib >= 0) begin
      jobs[ib].hold = 0;
      jobs[ib].due  = now;
    end
    cycles(30);
    d = new_desc(kx);
    expect_order.push_back(d);
    send_desc(kx, d);
    cycles(30);
    check(dispatch_log.size() == 0, "credits starved: a descriptor was dispatched without a credit");

    // One credit: the head of the ready list goes
    dsp_grant = 1;
    wait (dsp_grant == 0);
    cycles(30);
    // A new free arrival joins the tail
    d = new_desc(kz);
    expect_order.push_back(d);
    send_desc(kz, d);
    cycles(30);
    check(dispatch_log.size() == 1, $sformatf("credits starved: %0d dispatched after one credit", dispatch_log.size()));

    // Credits one at a time
    for (int i = 0; i < 8 && dispatch_log.size() < expect_order.size(); i++) begin
      dsp_grant = 1;
      wait (dsp_grant == 0);
      cycles(30);
    end
    check(dispatch_log.size() == expect_order.size(),
          $sformatf("credits starved: %0d of %0d ready descriptors dispatched", dispatch_log.size(), expect_order.size()));
    foreach (expect_order[i]) begin
      if (i < dispatch_log.size()) begin
        check(dispatch_log[i] == expect_order[i],
              $sformatf("credits starved: dispatch %0d is %h, expected %h", i, dispatch_log[i], expect_order[i]));
      end
    end
    log_dispatch = 0;

    // A long ready list drained by a burst of credits while a waiter and new
    // arrivals come in
    begin
      logic [KEY_W-1:0] kh;
      logic [KEY_W-1:0] ko[$];
      logic [DESC_W-1:0] waiter;
      dsp_hold = 0;
      release_holds(4, 10);
      drain();
      free_rows();
      kh = fresh_key(0);
      repeat (12) ko.push_back(fresh_key(1));
      cluster_hold = 1;
      send(kh);
      wait_dispatches(dsp_count + 1, 100);
      cycles(20);
      dsp_hold = 1;
      base = dsp_count;
      repeat (DSP_CREDITS) send(kp);
      wait_dispatches(base + DSP_CREDITS, 200);
      cycles(10);
      expect_order.delete();
      dispatch_log.delete();
      log_dispatch = 1;
      for (int i = 0; i < 8; i++) begin
        d = new_desc(ko[i]);
        expect_order.push_back(d);
        send_desc(ko[i], d);
      end
      cycles(60);
      check(dispatch_log.size() == 0, "credits starved: ready list dispatched without credit");
      dsp_hold = 0;
      waiter = new_desc(kh);
      send_desc(kh, waiter);
      for (int i = 8; i < 12; i++) begin
        d = new_desc(ko[i]);
        expect_order.push_back(d);
        send_desc(ko[i], d);
      end
      cycles(80);
      check(dispatch_log.size() == expect_order.size(),
            $sformatf("credits starved: %0d of %0d dispatched after the burst", dispatch_log.size(), expect_order.size()));
      foreach (expect_order[i]) begin
        if (i < dispatch_log.size()) begin
          check(dispatch_log[i] == expect_order[i],
                $sformatf("credits starved: after the burst dispatch %0d is %h, expected %h", i, dispatch_log[i], expect_order[i]));
        end
      end
      log_dispatch = 0;
    end

    // With the ready list empty, a free arrival takes a credit at once
    dsp_hold = 0;
    release_holds(4, 10);
    drain();
    free_lock_seen.delete();
    cycles(20);
    base = dsp_count;
    send(kw);
    wait_dispatches(base + 1, 40);
    check(free_lock_seen.size() == 1 && free_lock_seen[0].dispatched - free_lock_seen[0].presented == LATENCY,
          "credits starved: free arrival after the ready list emptied did not leave in six cycles");

    // Random starvation of dispatch and egress credits, with waiters woken
    // meanwhile
    make_flows(4, 8);
    svc_min = 2;
    svc_max = 30;
    fork
      offer(3000, 60);
      begin
        for (int i = 0; i < 30; i++) begin
          dsp_hold = 1;
          cycles(rnd(20, 120));
          dsp_hold = 0;
          cycles(rnd(5, 60));
        end
      end
      begin
        for (int i = 0; i < 20; i++) begin
          cycles(rnd(20, 150));
          egr_hold = 1;
          cycles(rnd(20, 150));
          egr_hold = 0;
        end
      end
    join
    dsp_hold = 0;
    egr_hold = 0;
    drain();
    check_quiet_state("credits starved");
    check_counters("credits starved");
  endtask

  // --------------------------------------------------------------------------
  // Reset alone in mid-traffic
  // --------------------------------------------------------------------------
  task automatic test_reset();
    logic [KEY_W-1:0] keep_key;
    bit               ok;
    int               base;

    make_flows(6, 12);
    svc_min = 4;
    svc_max = 40;
    keep_key = atomic_keys[0];
    for (int round = 0; round < 6; round++) begin
      int length;
      case (round)
        0, 2, 4: length = RESET_MIN;
        3:       length = RESET_TOP;
        default: length = rnd(RESET_MIN, 3 * RESET_TOP);
      endcase
      offer(rnd(200, 600), 70);

      // A register read in flight when reset is sampled at edge n+2, or
      // presented in the cycle that rst_n falls
      if (round % 3 == 1) begin
        fork
          begin
            logic [31:0] r;
            csr_access(0, REG_ARRIVALS, '0, r, ok);
            check(!ok, "reset: a register read in flight across reset completed");
          end
          begin
            wait (csr_busy);
            @(posedge clk);
            request_reset(length, now + 1);
          end
        join
      end else if (round % 3 == 2) begin
        wait (!csr_pending && !csr_busy);
        @(posedge clk);
        csr_req_write = 0;
        csr_req_addr  = REG_ARRIVALS;
        csr_req_wdata = '0;
        csr_done      = 0;
        csr_pending   = 1;
        reset_with_csr = 1;
        request_reset(length, now + 1);
        reset_with_csr = 0;
      end else begin
        request_reset(length, now + 1 + rnd(0, 1));
      end
      check(reset_count == round + 2, "reset: reset not applied");

      // First cycle after reset: an arrival of a key used before reset, which
      // starts again at sequence 0, a register read, and in odd rounds a
      // release and an assignment to free entries
      free_lock_seen.delete();
      base = dsp_count;
      send(keep_key);
      if (round % 2 == 1) begin
        push_bad(1, rnd(0, IN_FLIGHT - 1), 0);
        asg_q_entry.push_back(rnd(0, IN_FLIGHT - 1));
      end
      fork
        begin
          logic [31:0] r;
          csr_read(REG_DISPATCHES, r);
          check(r == 0, $sformatf("reset: DISPATCHES reads %0d in the first cycle after reset", r));
        end
        wait_dispatches(base + 1, 40);
      join
      check(free_lock_seen.size() == 1 && free_lock_seen[0].presented == reset_end_tcyc &&
            free_lock_seen[0].dispatched - free_lock_seen[0].presented == LATENCY,
            "reset: arrival in the first cycle after reset did not leave in six cycles");
      if (round % 2 == 1) begin
        check(first_cpl_credit_cycle <= 10,
              $sformatf("reset: the release presented in cycle 0 returned its credit in cycle %0d", first_cpl_credit_cycle));
        error_expect[2] = 1;
        csr_expect(REG_ERROR, '1, 32'h5, "reset: release and assignment in cycle 0");
        csr_write_word(REG_ERROR, 32'h7);
        error_expect = '0;
      end
      cycles(40);
    end
    drain();
    check_quiet_state("reset");
    check_counters("reset");
  endtask

  // First cpl_credit after reset, in slice cycles
  int first_cpl_credit_cycle = 1000;
  always @(negedge clk) begin
    if (cyc == 0) first_cpl_credit_cycle = 1000;
    if (cyc >= 0 && cpl_credit === 1'b1 && cyc < first_cpl_credit_cycle) first_cpl_credit_cycle = cyc;
  end

  // Cycle 0 after the last reset, as counted by tcyc at the falling edge
  always @(negedge clk) begin
    if (cyc == 0) reset_end_tcyc = tcyc;
  end

  function automatic longint sent_reset_edge();
    return reset_end_tcyc;
  endfunction

  // --------------------------------------------------------------------------
  // Registers
  // --------------------------------------------------------------------------
  task automatic test_csr();
    logic [KEY_W-1:0] ka, kb, ko;
    int               entry_o, entry_a, slot_o;

    // Reset values and unused words
    for (int addr = 0; addr < 64; addr++) begin
      csr_expect(addr, '1, 0, "csr: reset value");
    end

    // Read-only words ignore writes
    for (int addr = 0; addr < 64; addr++) begin
      if (addr != REG_CLEAR && addr != REG_ERROR && addr != REG_HOLDER) begin
        csr_write_word(addr, '1);
      end
    end
    for (int addr = 0; addr < 64; addr++) begin
      csr_expect(addr, '1, 0, "csr: after writes to read-only words");
    end

    // Occupancy with flows held: 3 atomic flows with 2 waiters, 1 ordered
    // flow with 5 descriptors
    free_rows();
    ka = fresh_key(0);
    kb = fresh_key(0);
    ko = fresh_key(1);
    cluster_hold = 1;
    send(ka);
    send(ka);
    send(ka);
    send(kb);
    repeat (5) send(ko);
    wait_dispatches(7, 200);
    cycles(40);
    csr_expect(REG_CAM, 32'h7F, 3, "csr: CAM entries with three flows in flight");
    csr_expect(REG_CAM, 32'h7F0000, 3 << 16, "csr: CAM peak");
    csr_expect(REG_WQ,  32'h1FF, 2, "csr: work queue with two waiters");
    csr_expect(REG_ROB, 32'h1FF, 5, "csr: reorder slots with five outstanding");
    csr_expect(REG_ARRIVALS,   '1, 9, "csr: ARRIVALS");
    csr_expect(REG_DISPATCHES, '1, 7, "csr: DISPATCHES");
    test_holder(ka, kb, ko);

    // Bad release to an ordered entry, bad completion to an atomic entry and
    // to a slot not outstanding, asg to a free entry
    entry_o = model.flows[ko].entry;
    entry_a = model.flows[ka].entry;
    slot_o  = model.flows[ko].outstanding[0].slot;
    push_bad(1, entry_o, 0);
    cycles(30);
    csr_expect(REG_ERROR, '1, 32'h1, "csr: release to an ordered entry");
    csr_write_word(REG_ERROR, 32'h0);
    csr_expect(REG_ERROR, '1, 32'h1, "csr: ERROR after writing zero");
    csr_write_word(REG_ERROR, 32'h1);
    error_expect[0] = 0;
    csr_expect(REG_ERROR, '1, 32'h0, "csr: ERROR after W1C");
    push_bad(0, entry_a, 0);
    cycles(30);
    csr_expect(REG_ERROR, '1, 32'h2, "csr: completion to an atomic entry");
    begin
      int  bad_slot;
      bit  taken;
      bad_slot = slot_o;
      do begin
        bad_slot = (bad_slot + 1) % ROB_DEPTH;
        taken = 0;
        foreach (model.flows[ko].outstanding[i]) begin
          if (model.flows[ko].outstanding[i].slot == bad_slot) taken = 1;
        end
      end while (taken);
      push_bad(0, entry_o, bad_slot);
    end
    cycles(30);
    csr_expect(REG_ERROR, '1, 32'h2, "csr: completion to a slot not outstanding");
    csr_expect(REG_CAM, 32'h7F, 3, "csr: CAM after dropped completions");
    csr_expect(REG_ROB, 32'h1FF, 5, "csr: reorder slots after dropped completions");
    csr_expect(REG_RELEASES,    '1, 0, "csr: dropped release not counted");
    csr_expect(REG_COMPLETIONS, '1, 0, "csr: dropped completions not counted");
    begin
      int free_entry;
      free_entry = 0;
      while (model.entry_owner.exists(free_entry)) free_entry++;
      asg_q_entry.push_back(free_entry);
      cycles(10);
      error_expect[2] = 1;
      csr_expect(REG_ERROR, '1, 32'h6, "csr: asg to a free entry");
    end
    csr_write_word(REG_ERROR, 32'h6);
    error_expect = '0;
    csr_expect(REG_ERROR, '1, 32'h0, "csr: ERROR after clearing both bits");

    // The CAM peak restarts from the entries in use
    csr_write_word(REG_CLEAR, 32'h1);
    csr_expect(REG_CAM, 32'h7F007F, (3 << 16) | 3, "csr: CAM peak after CLEAR with three flows in flight");
    csr_expect(REG_ARRIVALS, '1, 0, "csr: ARRIVALS after CLEAR");
    model.arrivals    = 0;
    model.dispatches  = 0;
    model.releases    = 0;
    model.completions = 0;
    model.egresses    = 0;

    // Traffic completes normally after the dropped transfers
    release_holds(2, 10);
    drain();
    csr_expect(REG_HOLDER, 32'h3_3F00, 0, "csr: HOLDER once the flow has retired");
    check_counters("csr: after traffic");
    check_quiet_state("csr");

    // Release to a free entry
    push_bad(1, 5, 0);
    cycles(30);
    check_counters("csr: release to a free entry");
    csr_write_word(REG_ERROR, 32'h1);
    error_expect = '0;

    // Clear
    csr_write_word(REG_CLEAR, 32'h0);
    check_counters("csr: CLEAR written with bit 0 low");
    csr_write_word(REG_CLEAR, 32'hFFFF_FFFE);
    check_counters("csr: CLEAR written with bit 0 low and other bits high");
    csr_write_word(REG_CLEAR, 32'h1);
    model.arrivals    = 0;
    model.dispatches  = 0;
    model.releases    = 0;
    model.completions = 0;
    model.egresses    = 0;
    check_counters("csr: after CLEAR");
    csr_expect(REG_CAM, 32'h7F0000, 0, "csr: CAM peak after CLEAR");

    test_repeated_completion();
    test_csr_races();
    drain();
    check_quiet_state("csr: end");
  endtask

  // A completion repeated for a slot whose descriptor has already left on
  // egress, while its flow is still in flight, is dropped with ERROR[1]
  task automatic test_repeated_completion();
    logic [KEY_W-1:0] key;
    int               entry;
    int               first_slot;
    int               first_job;
    int               egress_before;
    free_rows();
    key = fresh_key(1);
    cluster_hold = 1;
    send(key);
    send(key);
    send(key);
    wait_dispatches(dsp_count + 3, 200);
    cycles(10);
    entry = model.flows[key].entry;
    first_slot = model.flows[key].outstanding[0].slot;
    first_job = -1;
    foreach (jobs[i]) begin
      if (first_job < 0 && jobs[i].entry == entry && jobs[i].slot == first_slot) first_job = i;
    end
    check(first_job >= 0, "repeated completion: first descriptor held at a core");
    if (first_job >= 0) begin
      egress_before = egr_count;
      jobs[first_job].hold = 0;
      jobs[first_job].due  = now + 2;
      wait (egr_count == egress_before + 1);
      cycles(4);
      push_bad(0, entry, first_slot);
      cycles(30);
      check(egr_count == egress_before + 1, "repeated completion: nothing more left on egress");
      csr_expect(REG_ERROR, '1, 32'h2, "repeated completion: ERROR");
      csr_write_word(REG_ERROR, 32'h2);
      error_expect[1] = 0;
    end
    release_holds(1, 10);
    drain();
  endtask

  // HOLDER: the recorded core of each held atomic flow, nothing for an
  // ordered entry or a selector past the CAM
  function automatic int entry_of(logic [KEY_W-1:0] key);
    foreach (model.entry_owner[e]) begin
      if (model.entry_owner[e] == key) return e;
    end
    return -1;
  endfunction

  function automatic logic [31:0] holder_word(int selector, bit held, bit recorded, logic [CORE_W-1:0] core);
    return {14'd0, recorded, held, 2'd0, core, 1'b0, 7'(selector)};
  endfunction

  task automatic test_holder(logic [KEY_W-1:0] ka, logic [KEY_W-1:0] kb, logic [KEY_W-1:0] ko);
    int entry_a;
    int entry_b;
    int entry_o;

    cycles(20);
    entry_a = entry_of(ka);
    entry_b = entry_of(kb);
    entry_o = entry_of(ko);
    check(entry_a >= 0 && entry_b >= 0 && entry_o >= 0, "csr: HOLDER flows dispatched");
    check(asg_core_of.exists(entry_a) && asg_core_of.exists(entry_b), "csr: HOLDER cores assigned");

    csr_write_word(REG_HOLDER, 32'hFFFF_FF80 | 32'(entry_a));
    csr_expect(REG_HOLDER, '1, holder_word(entry_a, 1, 1, asg_core_of[entry_a]), "csr: HOLDER of the first atomic flow");
    csr_write_word(REG_HOLDER, 32'(entry_b));
    csr_expect(REG_HOLDER, '1, holder_word(entry_b, 1, 1, asg_core_of[entry_b]), "csr: HOLDER of the second atomic flow");
    csr_write_word(REG_HOLDER, 32'(entry_o));
    csr_expect(REG_HOLDER, '1, holder_word(entry_o, 0, 0, '0), "csr: HOLDER of an ordered flow");
    csr_write_word(REG_HOLDER, 32'(IN_FLIGHT + 2));
    csr_expect(REG_HOLDER, '1, holder_word(IN_FLIGHT + 2, 0, 0, '0), "csr: HOLDER past the CAM");
    csr_write_word(REG_HOLDER, 32'(entry_a));
  endtask

  // Clear against an increment and W1C against a new error. The edge at which
  // the slice counts or records an error is found first with reads, which
  // return the value of cycle n+1; the write of cycle n acts at edge n+1.
  function automatic longint even_after(longint t);
    return ((t - reset_end_tcyc) % 2 == 0) ? t : t + 1;
  endfunction

  task automatic csr_post(bit write, int addr, logic [31:0] wdata, longint at);
    wait (!csr_pending && !csr_busy);
    csr_not_before = at;
    csr_req_write  = write;
    csr_req_addr   = 6'(addr);
    csr_req_wdata  = wdata;
    csr_done       = 0;
    csr_pending    = 1;
  endtask

  task automatic csr_wait(output logic [31:0] rdata);
    wait (csr_done);
    rdata          = csr_result;
    csr_not_before = 0;
    check(!csr_aborted, "csr: timed access not completed");
  endtask

  task automatic test_csr_races();
    logic [KEY_W-1:0] key;
    logic [31:0]      value;
    logic [31:0]      previous;
    longint           t0;
    int               count_edge;
    int               error_edge;

    free_rows();
    key = fresh_key(1);

    // Edge of the ARRIVALS increment after a request presented in cycle t0
    count_edge = -100;
    for (int r = -2; r <= 8 && count_edge == -100; r++) begin
      drain();
      csr_read(REG_ARRIVALS, previous);
      @(posedge clk);
      t0 = even_after(now + 12);
      send(key, t0);
      csr_post(0, REG_ARRIVALS, '0, t0 + r);
      csr_wait(value);
      check(value == previous || value == previous + 1,
            $sformatf("csr: ARRIVALS read at offset %0d gives %0d after %0d", r, value, previous));
      if (value == previous + 1) count_edge = r + 1;
    end
    check(count_edge >= 1 && count_edge <= 9,
          $sformatf("csr: ARRIVALS read in cycle t0%0d already counts an arrival sampled at edge t0+1, or never does",
                    count_edge - 1));
    $display("ARRIVALS counts in cycle t0+%0d after an arrival presented in cycle t0", count_edge);

    // CLEAR written in cycle t0+w acts at edge t0+w+1; at the counting edge the clear wins
    for (int w = count_edge - 3; w <= count_edge + 2; w++) begin
      drain();
      @(posedge clk);
      t0 = even_after(now + 12);
      send(key, t0);
      csr_post(1, REG_CLEAR, 32'h1, t0 + w);
      csr_wait(value);
      drain();
      csr_read(REG_ARRIVALS, value);
      check(value == ((w + 1 < count_edge) ? 1 : 0),
            $sformatf("csr: CLEAR acting at t0+%0d with the increment at t0+%0d leaves ARRIVALS %0d, expected %0d",
                      w + 1, count_edge, value, (w + 1 < count_edge) ? 1 : 0));
    end

    // Edge of ERROR[0] after a bad release presented in cycle t0
    error_edge = -100;
    for (int r = -2; r <= 14 && error_edge == -100; r++) begin
      drain();
      csr_write_word(REG_ERROR, 32'h7);
      error_expect = '0;
      @(posedge clk);
      t0 = even_after(now + 12);
      bad_release_job(9, t0);
      csr_post(0, REG_ERROR, '0, t0 + r);
      csr_wait(value);
      if (value[0]) error_edge = r + 1;
      cycles(20);
    end
    check(error_edge >= 2 && error_edge <= 15,
          $sformatf("csr: ERROR[0] for a release sampled at edge t0+1 seen by a read in cycle t0%0d, or never",
                    error_edge - 1));
    $display("ERROR[0] sets in cycle t0+%0d after a bad release presented in cycle t0", error_edge);

    // W1C of bit 0 acting at edge t0+w+1 against the new error at t0+error_edge
    for (int w = error_edge - 3; w <= error_edge + 2; w++) begin
      drain();
      bad_release_job(9, now + 2);
      cycles(30);
      @(posedge clk);
      t0 = even_after(now + 12);
      bad_release_job(9, t0);
      csr_post(1, REG_ERROR, 32'h1, t0 + w);
      csr_wait(value);
      cycles(30);
      csr_read(REG_ERROR, value);
      check(value[0] == ((w + 1 <= error_edge) ? 1'b1 : 1'b0),
            $sformatf("csr: W1C acting at t0+%0d with the error at t0+%0d leaves ERROR %h", w + 1, error_edge, value));
    end

    // W1C of bit 1 in the cycle that bit 0 sets
    drain();
    csr_write_word(REG_ERROR, 32'h7);
    push_bad(0, 11, 3);
    cycles(30);
    csr_expect(REG_ERROR, '1, 32'h2, "csr: completion to a free entry");
    @(posedge clk);
    t0 = even_after(now + 12);
    bad_release_job(9, t0);
    csr_post(1, REG_ERROR, 32'h2, t0 + error_edge - 1);
    csr_wait(value);
    cycles(30);
    csr_expect(REG_ERROR, '1, 32'h1, "csr: W1C of bit 1 in the cycle that bit 0 sets");
    csr_write_word(REG_ERROR, 32'h7);
    error_expect = '0;
  endtask

  // --------------------------------------------------------------------------
  // Counterexamples of the protocol models
  // --------------------------------------------------------------------------
  // Each case starts in an even cycle t0 with the slice idle, and gives times
  // relative to t0. The top takes a dispatch one cycle after dsp_valid and
  // presents asg_ with it, so a service time of s puts the completion at
  // dispatch + 1 + s.
  longint case_t0 = 0;

  task automatic case_start();
    drain();
    dsp_events.delete();
    egr_events.delete();
    dispatch_log.delete();
    log_dispatch = 1;
    @(posedge clk);
    case_t0 = even_after(now + 10);
  endtask

  function automatic int find_dispatch(logic [DESC_W-1:0] desc);
    foreach (dsp_events[i]) begin
      if (dsp_events[i].desc == desc) return i;
    end
    return -1;
  endfunction

  task automatic expect_dispatch(logic [DESC_W-1:0] desc, int at, int seq, string what);
    int i;
    i = find_dispatch(desc);
    if (i < 0) begin
      fail($sformatf("%s: descriptor %h never dispatched", what, desc));
    end else begin
      check(at < 0 || dsp_events[i].t - case_t0 == at,
            $sformatf("%s: dispatched in cycle %0d, expected %0d", what, dsp_events[i].t - case_t0, at));
      check(seq < 0 || dsp_events[i].seq == seq,
            $sformatf("%s: sequence %0d, expected %0d", what, dsp_events[i].seq, seq));
    end
  endtask

  task automatic test_model_cases();
    logic [KEY_W-1:0]  ka, kb, kc;
    logic [DESC_W-1:0] d0, d1, d2, d3;
    logic [31:0]       value;
    int                row;

    dsp_delay_min = 1;
    dsp_delay_max = 1;
    egr_delay_min = 1;
    egr_delay_max = 1;
    svc_min       = 20;
    svc_max       = 20;
    free_rows();

    // Fresh keys for each case: A and B share a row, C is ordered
    // 5.1 Assignment ahead of the release, and a late assignment
    for (int late = 0; late < 2; late++) begin
      row = rnd(0, 255);
      ka = {1'b0, 15'(rnd(1, 32767)), 8'(row)};
      case_start();
      svc_for[ka] = 1;
      if (late) asg_late_for[ka] = 7;
      d0 = new_desc(ka);
      send_desc(ka, d0, case_t0);
      csr_post(0, REG_CAM, '0, case_t0 + 12);
      csr_wait(value);
      check(value[6:0] == 0, $sformatf("model case 5.1: CAM reads %0d entries in cycle 13", value[6:0]));
      drain();
      expect_dispatch(d0, 6, 0, "model case 5.1");
      if (late) error_expect[2] = 1;
      check_counters(late ? "model case 5.1, asg after the release" : "model case 5.1");
      csr_write_word(REG_ERROR, 32'h7);
      error_expect = '0;
      svc_for.delete();
      asg_late_for.delete();
    end

    // 5.2 Waiter linked at lookup, release swept over cycles 8 to 12
    for (int release_at = 8; release_at <= 12; release_at++) begin
      ka = {1'b0, 15'(rnd(1, 32767)), 8'(rnd(0, 255))};
      case_start();
      d0 = new_desc(ka);
      d1 = new_desc(ka);
      svc_for[ka] = release_at - 7;
      send_desc(ka, d0, case_t0);
      send_desc(ka, d1, case_t0 + 6);
      drain();
      expect_dispatch(d0, 6, 0, "model case 5.2 first");
      expect_dispatch(d1, release_at == 8 ? 13 : -1, 1, $sformatf("model case 5.2 second, release in %0d", release_at));
      check_counters("model case 5.2");
      svc_for.delete();
    end

    // 5.3 Reorder slot linked at lookup, completion swept over cycles 8 to 12
    for (int complete_at = 8; complete_at <= 12; complete_at++) begin
      int i0;
      int i1;
      kc = {1'b1, 15'(rnd(1, 32767)), 8'(rnd(0, 255))};
      case_start();
      d0 = new_desc(kc);
      d1 = new_desc(kc);
      svc_for[kc] = complete_at - 7;
      send_desc(kc, d0, case_t0);
      send_desc(kc, d1, case_t0 + 8);
      csr_post(0, REG_CAM, '0, case_t0 + 15);
      csr_wait(value);
      check(value[6:0] == 1, $sformatf("model case 5.3: CAM reads %0d entries with the second outstanding", value[6:0]));
      drain();
      i0 = find_dispatch(d0);
      i1 = find_dispatch(d1);
      expect_dispatch(d0, 6, 0, "model case 5.3 first");
      expect_dispatch(d1, 14, 1, $sformatf("model case 5.3 second, completion in %0d", complete_at));
      if (i0 >= 0 && i1 >= 0) begin
        check(dsp_events[i0].entry == dsp_events[i1].entry, "model case 5.3: second descriptor on another entry");
      end
      check(egr_events.size() == 2, $sformatf("model case 5.3: %0d descriptors left on egress", egr_events.size()));
      check_counters("model case 5.3");
      svc_for.delete();
    end

    // 5.4 Another key's retire seen by a fresh lookup; second B in 16, 18, 20
    for (int second_at = 16; second_at <= 20; second_at += 2) begin
      row = rnd(0, 255);
      ka = {1'b0, 15'(rnd(1, 16383)), 8'(row)};
      kb = {1'b0, 15'(rnd(16384, 32767)), 8'(row)};
      case_start();
      d0 = new_desc(kb);
      d1 = new_desc(ka);
      d2 = new_desc(kb);
      svc_for[ka] = 1;
      svc_for[kb] = 1;
      send_desc(kb, d0, case_t0);
      send_desc(ka, d1, case_t0 + 10);
      send_desc(kb, d2, case_t0 + second_at);
      drain();
      expect_dispatch(d0, 6, 0, "model case 5.4 first B");
      expect_dispatch(d1, 16, 0, "model case 5.4 A");
      expect_dispatch(d2, second_at + 6, second_at == 16 ? 1 : 0,
                      $sformatf("model case 5.4 second B presented in %0d", second_at));
      check_counters("model case 5.4");
      svc_for.delete();
    end

    // 5.5 Two retires in one completion slot, release of B swept over 10 to 16
    for (int release_at = 10; release_at <= 16; release_at++) begin
      kc = {1'b1, 15'(rnd(1, 32767)), 8'(rnd(0, 255))};
      kb = {1'b0, 15'(rnd(1, 32767)), 8'(rnd(0, 255))};
      if (kb[7:0] == kc[7:0]) kb[7:0] = kc[7:0] + 8'd1;
      case_start();
      d0 = new_desc(kc);
      d1 = new_desc(kb);
      d2 = new_desc(kb);
      d3 = new_desc(kc);
      svc_for[kc] = 3;
      svc_for[kb] = release_at - 9;
      send_desc(kc, d0, case_t0);
      send_desc(kb, d1, case_t0 + 2);
      send_desc(kb, d2, case_t0 + 20);
      send_desc(kc, d3, case_t0 + 22);
      drain();
      expect_dispatch(d0, 6, 0, "model case 5.5 C");
      expect_dispatch(d1, 8, 0, "model case 5.5 B");
      expect_dispatch(d2, -1, 1, $sformatf("model case 5.5 second B, release in %0d", release_at));
      expect_dispatch(d3, -1, 1, $sformatf("model case 5.5 second C, release in %0d", release_at));
      check_counters("model case 5.5");
      svc_for.delete();
    end

    log_dispatch = 0;
    check_quiet_state("model cases");
  endtask

  // --------------------------------------------------------------------------
  // Ordered retire at the last pop
  // --------------------------------------------------------------------------
  // Q is atomic and P ordered, on one lock-table row. P's completion in cycle
  // 40 has its last pop in 43 and egr_valid in 45, so P's write-back is in 44.
  localparam logic [KEY_W-1:0] RETIRE_Q = 24'h001233;
  localparam logic [KEY_W-1:0] RETIRE_P = 24'h804433;

  // The case's first egress carries P's first completion
  task automatic expect_first_egress(int at, string what);
    if (egr_events.size() == 0) begin
      fail($sformatf("%s: nothing left on egress", what));
    end else begin
      check(egr_events[0].t - case_t0 == at,
            $sformatf("%s: egr_valid in cycle %0d, expected %0d", what, egr_events[0].t - case_t0, at));
    end
  endtask

  // From reset, so that the row starts invalid
  task automatic retire_case_start();
    request_reset(RESET_MIN, now + 1);
    dsp_delay_min = 1;
    dsp_delay_max = 1;
    egr_delay_min = 1;
    egr_delay_max = 1;
    case_start();
  endtask

  task automatic test_ordered_retire();
    logic [DESC_W-1:0] q0, q1, p0, p1;
    string             what;

    // Case A: Q's second arrival is looked up in 44, after P's write-back
    retire_case_start();
    q0 = new_desc(RETIRE_Q);
    q1 = new_desc(RETIRE_Q);
    p0 = new_desc(RETIRE_P);
    svc_for[RETIRE_Q] = 1;
    svc_for[RETIRE_P] = 3;
    send_desc(RETIRE_Q, q0, case_t0);
    send_desc(RETIRE_P, p0, case_t0 + 30);
    send_desc(RETIRE_Q, q1, case_t0 + 42);
    drain();
    expect_dispatch(q0, 6, 0, "ordered retire A, first Q");
    expect_dispatch(p0, 36, 0, "ordered retire A, P");
    expect_first_egress(45, "ordered retire A, P");
    expect_dispatch(q1, 48, 0, "ordered retire A, Q looked up after P's retire");
    check_counters("ordered retire A");
    svc_for.delete();

    // Case B: Q released in 43 or 44 retires in 45, after P, so the row
    // holds Q when both return
    for (int release_at = 43; release_at <= 44; release_at++) begin
      what = $sformatf("ordered retire B, release in %0d", release_at);
      retire_case_start();
      q0 = new_desc(RETIRE_Q);
      q1 = new_desc(RETIRE_Q);
      p0 = new_desc(RETIRE_P);
      p1 = new_desc(RETIRE_P);
      svc_for[RETIRE_Q] = release_at - 7;
      svc_for[RETIRE_P] = 3;
      send_desc(RETIRE_Q, q0, case_t0);
      send_desc(RETIRE_P, p0, case_t0 + 30);
      send_desc(RETIRE_P, p1, case_t0 + 74);
      send_desc(RETIRE_Q, q1, case_t0 + 76);
      drain();
      expect_dispatch(q0, 6, 0, {what, ", first Q"});
      expect_dispatch(p0, 36, 0, {what, ", first P"});
      expect_first_egress(45, {what, ", first P"});
      expect_dispatch(p1, 80, 0, {what, ", P returning"});
      expect_dispatch(q1, 82, 1, {what, ", Q returning"});
      check_counters(what);
      svc_for.delete();
    end

    log_dispatch = 0;
    check_quiet_state("ordered retire");
  endtask

  // --------------------------------------------------------------------------
  // Retire order: ordered flows of one row emptying their lists in bursts
  // --------------------------------------------------------------------------
  localparam int RETIRE_ORDER_SEED = 1905;

  task automatic test_retire_order();
    bit traffic_done;
    int rows[3] = '{'h42, 'h9C, 'hE7};

    void'($urandom(RETIRE_ORDER_SEED));

    // Four ordered and two atomic keys on each row
    atomic_keys.delete();
    ordered_keys.delete();
    ordered_keys.push_back(24'hA4DA42);
    ordered_keys.push_back(24'hABFB42);
    foreach (rows[r]) begin
      while (ordered_keys.size() < 4 * (r + 1)) ordered_keys.push_back({1'b1, 15'(rnd(1, 32767)), 8'(rows[r])});
      repeat (2) atomic_keys.push_back({1'b0, 15'(rnd(1, 32767)), 8'(rows[r])});
    end
    svc_min       = 2;
    svc_max       = 24;
    dsp_delay_min = 1;
    dsp_delay_max = 3;
    egr_delay_min = 1;
    egr_delay_max = 2;

    // Egress credits are withheld for long stretches, so that completed
    // lists drain in bursts of pops when the credits return
    traffic_done = 0;
    fork
      begin
        offer(2000, 30);
        traffic_done = 1;
      end
      while (!traffic_done) begin
        egr_hold = 1;
        cycles(rnd(60, 200));
        egr_hold = 0;
        cycles(rnd(20, 60));
      end
    join
    egr_hold = 0;
    drain();
    check(model.ordered_retires >= 100, $sformatf("retire order: only %0d ordered flows retired at a pop",
                                                 model.ordered_retires));
    $display("ordered retires at a pop: %0d, dispatches %0d", model.ordered_retires, dsp_count);
    check_quiet_state("retire order");
    check_counters("retire order");
  endtask

  // --------------------------------------------------------------------------
  // Egress: reused slots, stale tails and a head among busy lists
  // --------------------------------------------------------------------------
  // The cases steer descriptors into chosen slots and CAM entries with held
  // fillers, because the slice takes the lowest free tag and the lowest free
  // entry. That choice is not specified, so each case checks the placement.
  function automatic int slot_of(logic [DESC_W-1:0] desc);
    int i;
    i = find_dispatch(desc);
    return (i < 0) ? -1 : dsp_events[i].slot;
  endfunction

  function automatic int dispatch_entry(logic [DESC_W-1:0] desc);
    int i;
    i = find_dispatch(desc);
    return (i < 0) ? -1 : dsp_events[i].entry;
  endfunction

  function automatic int egress_index(logic [DESC_W-1:0] content);
    foreach (egr_events[i]) begin
      if (egr_events[i].desc == content) return i;
    end
    return -1;
  endfunction

  // Completed descriptor that the held job of a slot will return
  function automatic logic [DESC_W-1:0] held_content(int slot);
    foreach (jobs[i]) begin
      if (jobs[i].hold && !jobs[i].is_release && jobs[i].slot == slot) return jobs[i].desc;
    end
    return '0;
  endfunction

  task automatic release_slot(int slot, int delay);
    int found;
    found = 0;
    foreach (jobs[i]) begin
      if (jobs[i].hold && !jobs[i].is_release && jobs[i].slot == slot) begin
        jobs[i].hold = 0;
        jobs[i].due  = now + delay;
        found++;
      end
    end
    check(found == 1, $sformatf("egress slots: %0d held completions for slot %0d, expected 1", found, slot));
  endtask

  task automatic wait_egress(int count, int limit);
    longint start;
    start = now;
    while (egr_count < count && now - start < limit) begin
      cycles(1);
    end
  endtask

  task automatic wait_completions(int limit);
    longint start;
    start = now;
    while ((cpl_q.size() != 0 || cpl_credits != CPL_CREDITS) && now - start < limit) begin
      cycles(1);
    end
    cycles(10);
  endtask

  // Slot 92 heads P's list and leaves. It comes back as the second slot of
  // Q's list and completes while Q's head is still at its core.
  task automatic egress_reused_head();
    logic [KEY_W-1:0]  kf, kp, kq;
    logic [DESC_W-1:0] p0, q0, q1;
    logic [DESC_W-1:0] c0, c1;
    int                base;
    int                egress_before;

    kf = fresh_key(1);
    kp = fresh_key(1);
    kq = fresh_key(1);
    case_start();
    cluster_hold = 1;
    base = dsp_count;
    repeat (92) send(kf);
    p0 = new_desc(kp);
    q0 = new_desc(kq);
    send_desc(kp, p0);
    send_desc(kq, q0);
    wait_dispatches(base + 94, 1000);
    cycles(10);
    check(slot_of(p0) == 92 && slot_of(q0) == 93,
          $sformatf("reused head: P in slot %0d and Q in slot %0d, expected 92 and 93", slot_of(p0), slot_of(q0)));

    // P leaves and frees its slot
    egress_before = egr_count;
    release_slot(92, 1);
    wait_egress(egress_before + 1, 100);
    check(egr_count == egress_before + 1, "reused head: P did not leave");

    // Q's second descriptor in slot 92, done ahead of Q's head
    q1 = new_desc(kq);
    send_desc(kq, q1);
    wait_dispatches(base + 95, 100);
    cycles(10);
    check(slot_of(q1) == 92, $sformatf("reused head: Q's second descriptor in slot %0d, expected 92", slot_of(q1)));
    c0 = held_content(93);
    c1 = held_content(92);
    egress_before = egr_count;
    release_slot(92, 1);
    cycles(60);
    check(egr_count == egress_before,
          "reused head: Q's second descriptor left while Q's head was still at its core");

    // Q's head completes, and both leave in flow order
    release_slot(93, 1);
    wait_egress(egress_before + 2, 100);
    check(egress_index(c0) >= 0 && egress_index(c1) == egress_index(c0) + 1,
          $sformatf("reused head: Q's descriptors left as egress %0d and %0d", egress_index(c0), egress_index(c1)));
    release_holds(1, 4);
    drain();
  endtask

  // S's head sits in slot 111, between X's list (slots 0 to 110) and Y's
  // (from 112), and completes while both lists are leaving. A done head must
  // not wait for as long as other lists keep the egress busy, so S leaves
  // while Y still has completed descriptors waiting.
  task automatic egress_busy_lists();
    localparam int Y_COUNT = 16;
    logic [KEY_W-1:0]  kx, ks, ky;
    logic [DESC_W-1:0] x0, s0, y0, y_last;
    logic [DESC_W-1:0] s_content, y_last_content;
    int                base;
    int                egress_before;
    int                x_head, y_head;
    int                index_s, index_y;

    kx = fresh_key(1);
    ks = fresh_key(1);
    ky = fresh_key(1);
    case_start();
    cluster_hold = 1;
    base = dsp_count;
    x0 = new_desc(kx);
    send_desc(kx, x0);
    repeat (110) send(kx);
    s0 = new_desc(ks);
    send_desc(ks, s0);
    y0 = new_desc(ky);
    send_desc(ky, y0);
    repeat (Y_COUNT - 2) send(ky);
    y_last = new_desc(ky);
    send_desc(ky, y_last);
    wait_dispatches(base + 112 + Y_COUNT, 1000);
    cycles(10);
    x_head = slot_of(x0);
    y_head = slot_of(y0);
    check(x_head == 0 && slot_of(s0) == 111 && y_head == 112,
          $sformatf("busy lists: heads of X, S and Y in slots %0d, %0d and %0d, expected 0, 111 and 112",
                    x_head, slot_of(s0), y_head));
    s_content      = held_content(slot_of(s0));
    y_last_content = held_content(slot_of(y_last));

    // Everything behind the two heads completes first
    egress_before = egr_count;
    foreach (jobs[i]) begin
      if (jobs[i].hold && jobs[i].slot != x_head && jobs[i].slot != y_head && jobs[i].slot != slot_of(s0)) begin
        jobs[i].hold = 0;
        jobs[i].due  = now + 1;
      end
    end
    wait_completions(1000);
    check(egr_count == egress_before, "busy lists: a descriptor left behind a head still at its core");

    // Both heads complete, then S while X and Y are leaving
    release_slot(x_head, 1);
    release_slot(y_head, 1);
    release_slot(slot_of(s0), 9);
    wait_egress(egress_before + 112 + Y_COUNT, 1000);
    index_s = egress_index(s_content);
    index_y = egress_index(y_last_content);
    $display("busy lists: S left as egress %0d of the burst, Y's last as %0d", index_s, index_y);
    check(index_s >= 0 && index_y >= 0 && index_s < index_y,
          $sformatf("busy lists: S, done in slot 111, left as egress %0d, after Y's list had drained (%0d)",
                    index_s, index_y));
    release_holds(1, 4);
    drain();
  endtask

  // P retires from entry 41 with its tail in slot s. Q, in entry 42, then
  // takes s for the middle descriptor of its list, and the pop of s is not
  // a last pop, so Q's third descriptor still leaves.
  task automatic egress_stale_tail();
    logic [KEY_W-1:0]  kp, kq;
    logic [DESC_W-1:0] p0, q0, q1, q2;
    logic [DESC_W-1:0] c0, c1, c2;
    int                base;
    int                egress_before;

    case_start();
    cluster_hold = 1;
    base = dsp_count;
    repeat (41) send(fresh_key(0));
    wait_dispatches(base + 41, 400);
    cycles(10);
    kp = fresh_key(1);
    kq = fresh_key(1);
    p0 = new_desc(kp);
    q0 = new_desc(kq);
    send_desc(kp, p0);
    send_desc(kq, q0);
    wait_dispatches(base + 43, 100);
    cycles(10);
    check(dispatch_entry(p0) == 41 && dispatch_entry(q0) == 42,
          $sformatf("stale tail: P in entry %0d and Q in entry %0d, expected 41 and 42",
                    dispatch_entry(p0), dispatch_entry(q0)));

    // P's only descriptor leaves and P retires
    egress_before = egr_count;
    release_slot(slot_of(p0), 1);
    wait_egress(egress_before + 1, 100);
    cycles(20);
    csr_expect(REG_CAM, 32'h7F, 42, "stale tail: CAM entries in use after P retired");

    // Q's second descriptor reuses P's slot, and a third follows it
    q1 = new_desc(kq);
    q2 = new_desc(kq);
    send_desc(kq, q1);
    send_desc(kq, q2);
    wait_dispatches(base + 45, 100);
    cycles(10);
    check(slot_of(q1) == slot_of(p0),
          $sformatf("stale tail: Q's second descriptor in slot %0d, expected P's slot %0d", slot_of(q1), slot_of(p0)));
    c0 = held_content(slot_of(q0));
    c1 = held_content(slot_of(q1));
    c2 = held_content(slot_of(q2));
    release_slot(slot_of(q0), 1);
    release_slot(slot_of(q1), 1);
    release_slot(slot_of(q2), 1);
    wait_egress(egress_before + 4, 100);
    check(egr_count == egress_before + 4,
          $sformatf("stale tail: %0d of Q's 3 descriptors left", egr_count - egress_before - 1));
    if (egr_count == egress_before + 4) begin
      check(egress_index(c0) >= 0 && egress_index(c1) == egress_index(c0) + 1 && egress_index(c2) == egress_index(c1) + 1,
            "stale tail: Q's descriptors did not leave in flow order");
    end
    cycles(20);
    csr_expect(REG_CAM, 32'h7F, 41, "stale tail: CAM entries in use after Q retired");
    release_holds(1, 4);
    drain();
  endtask

  task automatic test_egress_slots();
    dsp_delay_min = 1;
    dsp_delay_max = 1;
    egr_delay_min = 1;
    egr_delay_max = 1;
    free_rows();
    egress_stale_tail();
    egress_reused_head();
    egress_busy_lists();
    log_dispatch = 0;
    check_quiet_state("egress slots");
    check_counters("egress slots");
  endtask

  // --------------------------------------------------------------------------
  // Runs timed from reset
  // --------------------------------------------------------------------------
  // Slice cycle 0 is the first cycle after the run's reset, read once cycle 1
  // has begun, as reset_end_tcyc is set at the falling edge of cycle 0
  task automatic run_start(output longint t0);
    wait (cyc >= 1);
    t0      = reset_end_tcyc;
    case_t0 = t0;
    dsp_events.delete();
    egr_events.delete();
    dispatch_log.delete();
    egress_log.delete();
    log_dispatch  = 1;
    dsp_delay_min = 1;
    dsp_delay_max = 1;
    egr_delay_min = 1;
    egr_delay_max = 1;
  endtask

  task automatic bad_completion_job(int entry, int slot, logic [DESC_W-1:0] content, longint due);
    job_t job;
    job.is_release = 0;
    job.entry      = entry;
    job.slot       = slot;
    job.desc       = content;
    job.due        = due;
    job.hold       = 0;
    job.bad        = 1;
    job.key        = '0;
    jobs.push_back(job);
  endtask

  // --------------------------------------------------------------------------
  // Undispatched slot: completions to reorder slots not yet outstanding
  // --------------------------------------------------------------------------
  // Five descriptors of one ordered flow arrive in cycles 10 to 18 and no
  // dispatch credit comes back, so the fifth takes its reorder slot at decide
  // and waits in the ready list. From cycle 39 a completion goes to each of
  // the 252 slots that no dispatch carried. The fifth's slot is among them and
  // is not outstanding before its dsp_ transfer, so all 252 are dropped.
  localparam logic [KEY_W-1:0] UNDISPATCHED_KEY     = 24'h802233;
  localparam int               FIRST_BAD_COMPLETION = 39;

  task automatic test_undispatched_slot();
    logic [DESC_W-1:0] descs[5];
    logic [DESC_W-1:0] contents[5];
    int                slots[5];
    bit                carried[ROB_DEPTH];
    int                entry;
    int                sent_count;
    int                job_count;
    longint            t0;
    longint            limit;
    int                dsp_base;

    run_start(t0);
    dsp_base = dsp_count;
    dsp_hold = 1;

    // Cycles 10 to 18: five arrivals of the flow
    foreach (descs[i]) begin
      descs[i] = new_desc(UNDISPATCHED_KEY);
      descs[i][DESC_W-1 -: 8] = 8'(i);
      send_desc(UNDISPATCHED_KEY, descs[i], t0 + 10 + 2 * i);
    end

    // Four dispatches in cycles 16 to 22, then no credit for the fifth
    wait (now >= t0 + 32);
    check((dsp_count - dsp_base) == 4, $sformatf("undispatched slot: %0d dispatches by cycle 32, expected 4", (dsp_count - dsp_base)));
    for (int i = 0; i < 4; i++) begin
      expect_dispatch(descs[i], 16 + 2 * i, i, $sformatf("undispatched slot: descriptor %0d", i));
    end
    check(find_dispatch(descs[4]) < 0, "undispatched slot: the fifth descriptor was dispatched without a credit");
    entry = dispatch_entry(descs[0]);
    foreach (carried[s]) carried[s] = 0;
    for (int i = 0; i < 4; i++) begin
      slots[i] = slot_of(descs[i]);
      check(dispatch_entry(descs[i]) == entry,
            $sformatf("undispatched slot: descriptor %0d on entry %0d, the first on %0d", i, dispatch_entry(descs[i]), entry));
      check(slots[i] >= 0 && !carried[slots[i]],
            $sformatf("undispatched slot: descriptor %0d carries slot %0d, missing or taken", i, slots[i]));
      if (slots[i] >= 0) carried[slots[i]] = 1;
    end
    $display("undispatched slot: entry %0d, slots %0d %0d %0d %0d", entry, slots[0], slots[1], slots[2], slots[3]);

    // From cycle 39, one completion every second cycle to each slot no
    // dispatch carried, each with its own content
    job_count = 0;
    for (int slot = 0; slot < ROB_DEPTH; slot++) begin
      if (!carried[slot]) begin
        bad_completion_job(entry, slot, {$urandom, $urandom, $urandom, 24'hBAD0C0, 8'(slot)},
                           t0 + FIRST_BAD_COMPLETION + 2 * job_count);
        job_count++;
      end
    end
    check(job_count == ROB_DEPTH - 4, $sformatf("undispatched slot: %0d completions queued, expected %0d",
                                                job_count, ROB_DEPTH - 4));
    limit = t0 + FIRST_BAD_COMPLETION + 4 * job_count;
    while ((jobs.size() != 0 || cpl_q.size() != 0) && now < limit) begin
      cycles(1);
    end
    sent_count = job_count - jobs.size() - cpl_q.size();
    check(sent_count == job_count, $sformatf("undispatched slot: %0d of %0d completions presented by cycle %0d",
                                             sent_count, job_count, limit - t0));
    $display("undispatched slot: last completion presented in cycle %0d", now - t0);
    wait_completions(200);

    // Every one dropped
    check(egr_count == 0, $sformatf("undispatched slot: %0d descriptors left on egress after the dropped completions",
                                    egr_count));
    check((dsp_count - dsp_base) == 4, $sformatf("undispatched slot: %0d dispatches with the credits withheld", (dsp_count - dsp_base)));
    csr_expect(REG_ERROR, '1, 32'h2, "undispatched slot: ERROR after 252 completions to slots not outstanding");
    csr_expect(REG_COMPLETIONS, '1, 0, "undispatched slot: COMPLETIONS after 252 completions to slots not outstanding");

    // ERROR cleared, then one credit, which the fifth takes
    csr_write_word(REG_ERROR, 32'h2);
    error_expect[1] = 0;
    csr_expect(REG_ERROR, '1, 0, "undispatched slot: ERROR after W1C");
    cluster_hold = 1;
    dsp_grant    = 1;
    wait_dispatches(dsp_base + 5, 40);
    expect_dispatch(descs[4], -1, 4, "undispatched slot: the fifth descriptor after a credit returned");
    slots[4] = slot_of(descs[4]);
    if (find_dispatch(descs[4]) >= 0) begin
      check(dispatch_entry(descs[4]) == entry,
            $sformatf("undispatched slot: the fifth descriptor on entry %0d, the flow on %0d", dispatch_entry(descs[4]), entry));
      check(!carried[slots[4]],
            $sformatf("undispatched slot: the fifth descriptor carries slot %0d, already outstanding", slots[4]));
      $display("undispatched slot: fifth descriptor dispatched in cycle %0d with slot %0d",
               dsp_events[find_dispatch(descs[4])].t - t0, slots[4]);
    end

    // All five complete, the fifth first, and leave in flow order
    dsp_hold = 0;
    limit = now + 40;
    while (jobs.size() < 5 && now < limit) begin
      cycles(1);
    end
    check(jobs.size() == 5, $sformatf("undispatched slot: %0d descriptors at cores, expected 5", jobs.size()));
    if (jobs.size() == 5 && find_dispatch(descs[4]) >= 0) begin
      foreach (contents[i]) begin
        contents[i] = held_content(slots[i]);
      end
      for (int i = 4; i >= 0; i--) begin
        release_slot(slots[i], 2 * (5 - i));
      end
      cluster_hold = 0;
      wait_egress(5, 200);
      check(egress_log.size() == 5, $sformatf("undispatched slot: %0d of 5 completed descriptors left on egress",
                                              egress_log.size()));
      foreach (contents[i]) begin
        if (i < egress_log.size()) begin
          check(egress_log[i] == contents[i],
                $sformatf("undispatched slot: egress %0d is %h, expected descriptor %0d's completion %h",
                          i, egress_log[i], i, contents[i]));
        end
      end
    end
    cluster_hold = 0;
    release_holds(1, 4);
    drain();
    csr_expect(REG_COMPLETIONS, '1, 5, "undispatched slot: COMPLETIONS after the five proper completions");
    csr_expect(REG_ERROR, '1, 0, "undispatched slot: ERROR after the five proper completions");
    log_dispatch = 0;
    check_counters("undispatched slot");
    check_quiet_state("undispatched slot");
  endtask

  // --------------------------------------------------------------------------
  // Undispatched holder: a release before the granted descriptor leaves
  // --------------------------------------------------------------------------
  // Four atomic flows arrive in cycles 10 to 16 and take the four dispatch
  // credits. In cycles 31 to 34 the top takes those four, and four more
  // atomic flows arriving in cycles 40 to 46 take the credits again, which are
  // then withheld. In cycle 61 the fourth flow is released and retires. F's
  // first descriptor arrives in cycle 90, is granted at its lookup and waits
  // in the ready list; its second arrives in cycle 92 and waits on the lock. F
  // has no holder until the first leaves on dsp_, so a release to F's entry is
  // dropped and an asg_ records nothing, while seven holders that did leave
  // keep their lock.
  //
  // Entry allocation is not specified, so F's entry is found at the ports: an
  // asg_ to a free entry sets ERROR[2], and F's entry is taken from its first
  // lookup, so it is the one entry outside the seven dispatched flows whose
  // asg_ leaves ERROR[2] clear. The release goes to each entry so found.
  // Taking the lowest free entry, the slice puts F on the retired flow's
  // entry, with dispatched holders just below and above it; the case checks
  // that placement.
  localparam logic [KEY_W-1:0] UNDISPATCHED_HOLDER_KEY = 24'h3C5A17;
  localparam int               HOLDER_FLOWS            = 8;
  localparam int               RETIRING_FLOW           = 3;

  // HOLDER fields of one entry
  task automatic check_holder_fields(int entry, bit held, bit recorded, logic [CORE_W-1:0] core, string what);
    logic [31:0] value;
    csr_write_word(REG_HOLDER, 32'(entry));
    csr_read(REG_HOLDER, value);
    $display("%s: HOLDER reads %h", what, value);
    check(value[6:0] == 7'(entry), $sformatf("%s: HOLDER selector reads %0d, written %0d", what, value[6:0], entry));
    check(value[16] == held, $sformatf("%s: HOLDER[16] reads %0d, expected %0d", what, value[16], held));
    check(value[17] == recorded && value[13:8] == core,
          $sformatf("%s: HOLDER[17] reads %0d with core %0d, expected %0d with core %0d",
                    what, value[17], value[13:8], recorded, core));
  endtask

  // Both cases in one run, each from its own reset, since sign-off takes at
  // most 12 runs of a bench
  task automatic test_undispatched();
    test_undispatched_slot();
    request_reset(RESET_MIN, now + 1);
    test_undispatched_holder();
  endtask

  task automatic test_undispatched_holder();
    logic [KEY_W-1:0]  others[HOLDER_FLOWS];
    logic [DESC_W-1:0] other_descs[HOLDER_FLOWS];
    int                other_entries[HOLDER_FLOWS];
    bit                taken_by_top[HOLDER_FLOWS];
    logic [DESC_W-1:0] first;
    logic [DESC_W-1:0] second;
    bit                dispatched_entry[IN_FLIGHT];
    int                found[$];
    int                entry;
    int                release_job;
    logic [31:0]       value;
    longint            t0;
    int                dsp_base;

    free_rows();
    row_taken[UNDISPATCHED_HOLDER_KEY[ROW_W-1:0]] = 1;
    foreach (others[i]) others[i] = fresh_key(0);
    run_start(t0);
    dsp_base     = dsp_count;
    dsp_hold     = 1;
    cluster_hold = 1;

    // Cycles 10 to 16 and 40 to 46: eight atomic flows; cycles 90 and 92: F
    foreach (others[i]) begin
      other_descs[i] = new_desc(others[i]);
      send_desc(others[i], other_descs[i], t0 + ((i < 4) ? 10 : 40) + 2 * (i % 4));
    end
    first  = new_desc(UNDISPATCHED_HOLDER_KEY);
    second = new_desc(UNDISPATCHED_HOLDER_KEY);
    first[DESC_W-1 -: 8]  = 8'h01;
    second[DESC_W-1 -: 8] = 8'h02;
    send_desc(UNDISPATCHED_HOLDER_KEY, first, t0 + 90);
    send_desc(UNDISPATCHED_HOLDER_KEY, second, t0 + 92);

    // Cycles 31 to 34: the top takes the first four and assigns their cores
    wait (now >= t0 + 30);
    check((dsp_count - dsp_base) == 4, $sformatf("undispatched holder: %0d dispatches by cycle 30, expected 4", (dsp_count - dsp_base)));
    dsp_grant = 4;

    // Cycles 46 to 52: the second four take the returned credits
    wait (now >= t0 + 60);
    check((dsp_count - dsp_base) == HOLDER_FLOWS,
          $sformatf("undispatched holder: %0d dispatches by cycle 60, expected %0d", (dsp_count - dsp_base), HOLDER_FLOWS));
    foreach (others[i]) begin
      expect_dispatch(other_descs[i], ((i < 4) ? 16 : 46) + 2 * (i % 4), 0, $sformatf("undispatched holder: flow %0d", i));
      other_entries[i] = dispatch_entry(other_descs[i]);
      taken_by_top[i]  = (i < 4);
    end

    // Cycle 61: the fourth flow's release, which retires it
    release_job = -1;
    foreach (jobs[i]) begin
      if (release_job < 0 && jobs[i].hold && jobs[i].is_release &&
          jobs[i].entry == other_entries[RETIRING_FLOW]) release_job = i;
    end
    check(release_job >= 0, "undispatched holder: the fourth flow not held at a core");
    if (release_job >= 0) begin
      jobs[release_job].hold = 0;
      jobs[release_job].due  = now + 1;
    end
    wait (now >= t0 + 70);
    csr_expect(REG_RELEASES, '1, 1, "undispatched holder: RELEASES after the fourth flow's release");
    csr_expect(REG_CAM, 32'h7F, HOLDER_FLOWS - 1, "undispatched holder: CAM entries after the fourth flow retired");

    // Cycle 110: F granted and waiting, the seven others dispatched
    wait (now >= t0 + 110);
    check((dsp_count - dsp_base) == HOLDER_FLOWS,
          $sformatf("undispatched holder: %0d dispatches by cycle 110, expected %0d", (dsp_count - dsp_base), HOLDER_FLOWS));
    check(find_dispatch(first) < 0, "undispatched holder: F's first descriptor was dispatched without a credit");
    check(find_dispatch(second) < 0, "undispatched holder: F's second descriptor was dispatched without a credit");
    csr_expect(REG_CAM, 32'h7F, HOLDER_FLOWS, "undispatched holder: CAM entries with F in flight");
    csr_expect(REG_WQ, 32'h1FF, 2, "undispatched holder: F's two descriptors in the work queue");
    csr_expect(REG_ERROR, '1, 0, "undispatched holder: ERROR before the assignments");

    // An asg_ to each entry that no dispatched flow holds
    foreach (dispatched_entry[e]) dispatched_entry[e] = 0;
    foreach (others[i]) begin
      if (i != RETIRING_FLOW && other_entries[i] >= 0) dispatched_entry[other_entries[i]] = 1;
    end
    for (int e = 0; e < IN_FLIGHT; e++) begin
      if (!dispatched_entry[e]) begin
        asg_q_entry.push_back(e);
        cycles(8);
        csr_read(REG_ERROR, value);
        check(value[1:0] == 0, $sformatf("undispatched holder: ERROR reads %h after an asg_ to entry %0d", value, e));
        if (value[2]) begin
          csr_write_word(REG_ERROR, 32'h4);
        end else begin
          found.push_back(e);
        end
      end
    end
    check(found.size() == 1,
          $sformatf("undispatched holder: %0d entries outside the dispatched flows took an asg_ without ERROR[2], expected 1 (F)",
                    found.size()));
    entry = (found.size() != 0) ? found[0] : 0;
    $display("undispatched holder: F's entry %0d, found by assignment before its dispatch", entry);
    check(entry > 0 && entry < IN_FLIGHT - 1 && dispatched_entry[entry - 1] && dispatched_entry[entry + 1],
          $sformatf("undispatched holder: F's entry %0d lacks a dispatched holder on the entry below or above", entry));
    check_holder_fields(entry, 0, 0, '0, "undispatched holder: F after an asg_ before its dispatch");

    // Release to F's entry with the first descriptor still in the ready list
    foreach (found[i]) push_bad(1, found[i], 0);
    cycles(30);
    check((dsp_count - dsp_base) == HOLDER_FLOWS,
          $sformatf("undispatched holder: %0d dispatches after the early release, expected %0d", (dsp_count - dsp_base), HOLDER_FLOWS));
    check(find_dispatch(second) < 0, "undispatched holder: F's second descriptor dispatched after the early release");
    csr_expect(REG_ERROR, '1, 32'h1, "undispatched holder: ERROR after a release to F before its dispatch");
    csr_expect(REG_RELEASES, '1, 1, "undispatched holder: RELEASES after a release to F before its dispatch");
    check_holder_fields(entry, 0, 0, '0, "undispatched holder: F after the early release");

    // Each dispatched holder keeps its lock, with a core only where the top took it
    foreach (others[i]) begin
      if (i != RETIRING_FLOW && other_entries[i] >= 0) begin
        check_holder_fields(other_entries[i], 1, taken_by_top[i], taken_by_top[i] ? asg_core_of[other_entries[i]] : '0,
                            $sformatf("undispatched holder: flow %0d on entry %0d after the early release", i, other_entries[i]));
      end
    end

    // One credit: F's first leaves and holds the lock, with no core recorded
    dsp_grant = 1;
    wait_dispatches(dsp_base + HOLDER_FLOWS + 1, 40);
    cycles(4);
    expect_dispatch(first, -1, 0, "undispatched holder: F's first descriptor after a credit returned");
    check(dispatch_entry(first) == entry,
          $sformatf("undispatched holder: F's first descriptor on entry %0d, the assignments found %0d",
                    dispatch_entry(first), entry));
    check(find_dispatch(second) < 0, "undispatched holder: F's second descriptor dispatched with the first");
    check_holder_fields(entry, 1, 0, '0, "undispatched holder: F dispatched, its asg_ not yet sent");

    // Every credit back: the second still waits on the lock
    dsp_hold = 0;
    cycles(40);
    check(find_dispatch(second) < 0,
          "undispatched holder: F's second descriptor dispatched while the first is dispatched and not released");
    check((dsp_count - dsp_base) == HOLDER_FLOWS + 1,
          $sformatf("undispatched holder: %0d dispatches before F's release, expected %0d", (dsp_count - dsp_base), HOLDER_FLOWS + 1));
    csr_expect(REG_WQ, 32'h1FF, 1, "undispatched holder: F's second descriptor waiting on the lock");
    csr_expect(REG_RELEASES, '1, 1, "undispatched holder: RELEASES before F's release");
    check(asg_core_of.exists(entry), "undispatched holder: no asg_ sent for F's first descriptor");
    if (asg_core_of.exists(entry)) begin
      check_holder_fields(entry, 1, 1, asg_core_of[entry], "undispatched holder: F after its asg_");
    end

    // F's release: applied, and the second is dispatched
    release_job = -1;
    foreach (jobs[i]) begin
      if (release_job < 0 && jobs[i].hold && jobs[i].is_release && jobs[i].entry == entry) release_job = i;
    end
    check(release_job >= 0, "undispatched holder: F's first descriptor not held at a core");
    if (release_job >= 0) begin
      jobs[release_job].hold = 0;
      jobs[release_job].due  = now + 1;
    end
    wait_dispatches(dsp_base + HOLDER_FLOWS + 2, 100);
    expect_dispatch(second, -1, 1, "undispatched holder: F's second descriptor after F's release");
    csr_expect(REG_RELEASES, '1, 2, "undispatched holder: RELEASES after F's release");

    release_holds(1, 10);
    drain();
    csr_expect(REG_RELEASES, '1, HOLDER_FLOWS + 2, "undispatched holder: RELEASES after every holder released");
    log_dispatch = 0;
    check_counters("undispatched holder");
    csr_write_word(REG_ERROR, 32'h1);
    error_expect = '0;
    csr_expect(REG_ERROR, '1, 0, "undispatched holder: ERROR after W1C");
    check_quiet_state("undispatched holder");
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================
  initial begin
    int seed;
    model = new("slice");
    model.in_flight = IN_FLIGHT;
    trace = $test$plusargs("trace");
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    scan_en = 1'b0;
    scan_in = '0;
    drive_garbage(1);

    // From the random start state: inputs random, reset at its minimum length
    clear_bench_state();
    reset_length = RESET_MIN;
    reset_start  = 0;
    reset_request = 1;
    wait (reset_active);
    wait (!reset_active);
    wait (cyc >= 0);
    last_progress = now;

    case (test_name)
      "workload":            test_workload();
      "saturation":          test_saturation();
      "collisions":          test_collisions();
      "credits_starved":     test_credits_starved();
      "reset":               test_reset();
      "csr":                 test_csr();
      "model_cases":         test_model_cases();
      "every_entry":         test_every_entry();
      "ordered_retire":      test_ordered_retire();
      "retire_order":        test_retire_order();
      "egress_slots":        test_egress_slots();
      "undispatched_slot":   test_undispatched_slot();
      "undispatched_holder": test_undispatched_holder();
      "undispatched":        test_undispatched();
      default:               fail($sformatf("unknown test %s", test_name));
    endcase

    model.final_check();
    finish_run();
  end

  task automatic finish_run();
    int total_errors;
    int total_checks;
    total_errors = errors + model.errors;
    total_checks = checks + model.checks;
    $display("test %s: %0d cycles, %0d checks, %0d dispatches, %0d egress, %0d errors", test_name, tcyc,
             total_checks, dsp_count, egr_count, total_errors);
    if (total_errors == 0 && total_checks > 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // Watchdog: a limit on the whole run and on time without progress
  always @(negedge clk) begin
    if (tcyc > WATCHDOG_CYCLES) begin
      fail("watchdog: run too long");
      finish_run();
    end
    if (cyc >= 0 && !reset_active && !model.idle() && now - last_progress > STALL_CYCLES &&
        !cluster_hold && !dsp_hold && !egr_hold) begin
      fail($sformatf("watchdog: no progress for %0d cycles with %0d outstanding", STALL_CYCLES, model.outstanding_count()));
      finish_run();
    end
  end

endmodule
