// ----------------------------------------------------------------------------
// pow_slice_lookup.sv  Flow CAM, lock table and lookup loop
// ----------------------------------------------------------------------------
module pow_slice_lookup
  import pow_pkg::*;
#(
  parameter int IN_FLIGHT = 48,
  parameter int PENDING_W = 9
) (
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,
  input  logic                 even_cycle,

  // Issue from the input buffer (odd cycles)
  input  logic                 issue,
  input  logic [KEY_W-1:0]     issue_key,
  output logic                 cam_free,

  // Tag reserved for the arrival in lookup and decide
  input  logic [WQ_W-1:0]      lookup_tag,

  // Dispatch state
  input  logic                 ready_empty,
  input  logic                 credit_available,

  // Arrival result at the end of the lookup cycle
  output logic                 arrival_dispatch,
  output logic                 arrival_ready,
  output logic                 link_wait,
  output logic                 link_order,
  output logic [WQ_W-1:0]      link_address,
  output logic                 head_set,

  // Arrival result in the decide cycle
  output logic                 decide_valid,
  output logic                 decide_kind,
  output logic                 decide_dispatch,
  output logic                 decide_queue,
  output logic [ENTRY_W-1:0]   decide_entry,
  output logic [SEQ_W-1:0]     decide_seq,

  // Completion slot
  input  logic                 cpl_go,
  input  logic                 cpl_release,
  input  logic [ENTRY_W-1:0]   cpl_entry,
  input  logic                 slot_outstanding,
  input  logic                 sent_valid,
  input  logic                 sent_ordered,
  input  logic [ENTRY_W-1:0]   sent_entry,
  output logic [WQ_W-1:0]      wait_head,
  input  logic [WQ_W-1:0]      wait_head_next,
  output logic                 wake_direct,
  output logic                 wake_ready,
  output logic [SEQ_W-1:0]     wake_seq,
  output logic                 release_accept,
  output logic                 release_error,
  output logic                 completion_accept,
  output logic                 completion_error,

  // Ready-list dispatch (odd cycles)
  input  logic                 ready_read,
  input  logic [ENTRY_W-1:0]   ready_entry,
  output logic [SEQ_W-1:0]     ready_seq,
  output logic                 ready_kind,

  // Egress advance
  input  logic                 egress_pop,
  input  logic [ENTRY_W-1:0]   egress_entry,
  input  logic [SLOT_W-1:0]    egress_slot,
  output logic                 egress_last,
  output logic                 egress_link,

  // Core assignment
  input  logic                 asg_valid,
  input  logic [ENTRY_W-1:0]   asg_entry,
  input  logic [CORE_W-1:0]    asg_core,
  output logic                 asg_error,

  // Holder view for the register bus
  input  logic [ENTRY_W-1:0]   holder_entry,
  output logic                 holder_held,
  output logic                 holder_recorded,
  output logic [CORE_W-1:0]    holder_core_read,

  // Occupancy events
  output logic                 cam_allocate,
  output logic                 cam_retire
);

  // ==========================================================================
  // CAM storage
  // ==========================================================================
  logic [IN_FLIGHT-1:0] valid;
  logic [IN_FLIGHT-1:0] holder;
  logic [IN_FLIGHT-1:0] holder_sent;
  logic [IN_FLIGHT-1:0] list_empty;
  logic [KEY_W-1:0]     key        [IN_FLIGHT];
  logic [SEQ_W-1:0]     next_seq   [IN_FLIGHT];
  logic [WQ_W-1:0]      list_head  [IN_FLIGHT];
  logic [WQ_W-1:0]      list_tail  [IN_FLIGHT];
  logic [PENDING_W-1:0] pending    [IN_FLIGHT];
  logic [IN_FLIGHT-1:0] core_recorded;
  logic [CORE_W-1:0]    holder_core [IN_FLIGHT];

  // ==========================================================================
  // Lock table
  // ==========================================================================
  logic [255:0]         row_valid;
  logic                 table_enable;
  logic                 table_write;
  logic [ROW_W-1:0]     table_address;
  logic [63:0]          table_wdata;
  logic [63:0]          table_rdata;

  // Issue registers
  logic                 arrival_valid;
  logic [KEY_W-1:0]     arrival_key;
  logic                 arrival_row_valid;
  logic [IN_FLIGHT-1:0] arrival_allocate;

  // Retire registers
  logic                 retire_valid;
  logic [IN_FLIGHT-1:0] retire_select;
  logic [KEY_W-1:0]     retire_key;
  logic [SEQ_W-1:0]     retire_seq;
  logic                 write_back;

  // Free entry for the next arrival
  logic [IN_FLIGHT-1:0] free_first;
  logic [ENTRY_W-1:0]   free_index;

  pow_slice_priority #(
    .INDEX_W (ENTRY_W),
    .WIDTH   (IN_FLIGHT)
  ) u_free_pick (
    .request (~valid),
    .found   (cam_free),
    .index   (free_index)
  );

  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      free_first[e] = (free_index == ENTRY_W'(e));
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival_valid <= 1'b0;
    end else begin
      arrival_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    if (issue) begin
      arrival_key       <= issue_key;
      arrival_row_valid <= row_valid[issue_key[ROW_W-1:0]];
      arrival_allocate  <= free_first;
    end
  end

  // ==========================================================================
  // Key compare, from registers in parallel with the SRAM read
  // ==========================================================================
  logic [IN_FLIGHT-1:0] hit_vector;
  logic                 hit;

  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      hit_vector[e] = arrival_valid && valid[e] && (key[e] == arrival_key);
    end
  end

  assign hit = |hit_vector;

  // ==========================================================================
  // Main select: arrival by hit vector, completion by entry index
  // ==========================================================================
  logic [IN_FLIGHT-1:0] cpl_select;
  logic [IN_FLIGHT-1:0] main_select;
  logic [SEQ_W-1:0]     select_seq;
  logic                 select_valid;
  logic                 select_holder;
  logic                 select_sent;
  logic                 select_empty;
  logic                 select_kind;
  logic [WQ_W-1:0]      select_head;
  logic [WQ_W-1:0]      select_tail;
  logic [PENDING_W-1:0] select_pending;

  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      cpl_select[e] = cpl_go && (cpl_entry == ENTRY_W'(e));
    end
  end

  assign main_select = hit_vector | cpl_select;
  assign select_sent = |(holder_sent & cpl_select);

  always_comb begin
    select_seq     = '0;
    select_valid   = 1'b0;
    select_holder  = 1'b0;
    select_empty   = 1'b0;
    select_kind    = 1'b0;
    select_head    = '0;
    select_tail    = '0;
    select_pending = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      select_seq     = select_seq     | (next_seq[e]  & {SEQ_W{main_select[e]}});
      select_valid   = select_valid   | (valid[e]      & main_select[e]);
      select_holder  = select_holder  | (holder[e]     & main_select[e]);
      select_empty   = select_empty   | (list_empty[e] & main_select[e]);
      select_kind    = select_kind    | (key[e][KEY_W-1] & main_select[e]);
      select_head    = select_head    | (list_head[e] & {WQ_W{main_select[e]}});
      select_tail    = select_tail    | (list_tail[e] & {WQ_W{main_select[e]}});
      select_pending = select_pending | (pending[e]   & {PENDING_W{main_select[e]}});
    end
  end

  // ==========================================================================
  // Secondary select: ready-list dispatch (odd cycles)
  // ==========================================================================
  logic [IN_FLIGHT-1:0] ready_select;
  logic [SEQ_W-1:0]     side_seq;
  logic [PENDING_W-1:0] side_pending;
  logic                 side_kind;

  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      ready_select[e] = ready_read && (ready_entry == ENTRY_W'(e));
    end
  end

  always_comb begin
    side_seq     = '0;
    side_pending = '0;
    side_kind    = 1'b0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      side_seq     = side_seq     | (next_seq[e] & {SEQ_W{ready_select[e]}});
      side_pending = side_pending | (pending[e]  & {PENDING_W{ready_select[e]}});
      side_kind    = side_kind    | (key[e][KEY_W-1] & ready_select[e]);
    end
  end

  assign ready_seq  = side_seq - SEQ_W'(side_pending);
  assign ready_kind = side_kind;

  // ==========================================================================
  // Egress select: link of the flow whose head leaves, and whether it is the
  // flow's last slot
  // ==========================================================================
  logic [IN_FLIGHT-1:0] egress_select;
  logic [IN_FLIGHT-1:0] tail_hit;
  logic                 egress_key_bit;

  always_comb begin
    egress_key_bit = 1'b0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      egress_select[e] = egress_pop && (egress_entry == ENTRY_W'(e));
      egress_key_bit   = egress_key_bit | (key[e][EGR_LINK_BIT] & egress_select[e]);
    end
  end

  // A live slot is the tail of at most one open reorder list, so the tails are
  // compared with the slot in parallel instead of through its entry
  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      tail_hit[e] = key[e][KEY_W-1] && !list_empty[e] && (list_tail[e] == egress_slot);
    end
  end

  assign egress_last = |tail_hit;
  assign egress_link = egress_key_bit;

  // ==========================================================================
  // Arrival decision and modify
  // ==========================================================================
  logic                 row_bypass;
  logic                 bypass_hit;
  logic                 table_hit;
  logic [SEQ_W-1:0]     table_seq;
  logic [SEQ_W-1:0]     bypass_seq_next;
  logic [SEQ_W-1:0]     table_seq_next;
  logic [SEQ_W-1:0]     stored_seq;
  logic [SEQ_W-1:0]     stored_seq_next;
  logic [SEQ_W-1:0]     select_seq_next;
  logic [SEQ_W-1:0]     arrival_seq;
  logic [SEQ_W-1:0]     arrival_seq_next;
  logic                 kind;
  logic                 lock_held;
  logic                 run;
  logic                 queue_wait;
  logic                 ready_direct;
  logic                 dispatch_now;
  logic                 to_ready;
  logic                 to_queue;
  logic                 append;
  logic                 list_open;
  logic [PENDING_W-1:0] arrival_pending;
  logic [IN_FLIGHT-1:0] arrival_write;

  // Lock-table data counts only in the cycle after its read, for a valid row of this key
  assign table_seq      = table_rdata[KEY_TAG_W +: SEQ_W];
  assign table_hit      = arrival_row_valid && (table_rdata[KEY_TAG_W-1:0] == arrival_key[KEY_W-1:ROW_W]);
  assign table_seq_next = table_hit ? (table_seq + SEQ_W'(1)) : SEQ_W'(1);

  logic unused_lock_bits;

  assign unused_lock_bits = ^table_rdata[63:KEY_TAG_W + SEQ_W];

  // A write-back in this cycle to the arrival's row came after its SRAM read,
  // so the retire registers stand in for the row. That side is all registers
  // and settles during the SRAM access, leaving one select after the SRAM.
  assign row_bypass      = write_back && (retire_key[ROW_W-1:0] == arrival_key[ROW_W-1:0]);
  assign bypass_hit      = (retire_key[KEY_W-1:ROW_W] == arrival_key[KEY_W-1:ROW_W]);
  assign bypass_seq_next = bypass_hit ? (retire_seq + SEQ_W'(1)) : SEQ_W'(1);

  assign stored_seq      = row_bypass ? (retire_seq & {SEQ_W{bypass_hit}}) : (table_seq & {SEQ_W{table_hit}});
  assign stored_seq_next = row_bypass ? bypass_seq_next : table_seq_next;

  assign arrival_seq = hit ? select_seq : stored_seq;

  // Every increment runs beside the tag compare, so only selects follow the SRAM
  assign select_seq_next  = select_seq + SEQ_W'(1);
  assign arrival_seq_next = hit ? select_seq_next : stored_seq_next;

  assign kind         = arrival_key[KEY_W-1];
  assign lock_held    = hit && select_holder;
  assign run          = kind || !lock_held;
  assign queue_wait   = !kind && lock_held;
  assign ready_direct = ready_empty && credit_available;
  assign dispatch_now = run && ready_direct;
  assign to_ready     = run && !ready_direct;
  assign to_queue     = queue_wait || to_ready;
  assign append       = kind || queue_wait;
  assign list_open    = hit && !select_empty;

  assign arrival_pending = select_pending + PENDING_W'(to_queue);

  always_comb begin
    for (int e = 0; e < IN_FLIGHT; e++) begin
      arrival_write[e] = arrival_valid && (hit_vector[e] || (!hit && arrival_allocate[e]));
    end
  end

  assign arrival_dispatch = arrival_valid && dispatch_now;
  assign arrival_ready    = arrival_valid && to_ready;
  assign link_wait        = arrival_valid && queue_wait && list_open;
  assign link_order       = arrival_valid && kind && list_open;
  assign link_address     = select_tail;
  assign head_set         = arrival_valid && kind && !list_open;

  // ==========================================================================
  // Completion decision and modify
  // ==========================================================================
  logic                 wake;
  logic                 last_waiter;
  logic                 ready_same;
  logic [PENDING_W-1:0] release_pending;
  logic [IN_FLIGHT-1:0] release_write;

  // A granted holder can still wait in the ready list, so a release counts
  // only once the holder has left on dsp_.
  assign release_accept    = cpl_go && cpl_release && select_valid && !select_kind && select_holder && select_sent;
  assign release_error     = cpl_go && cpl_release && !(select_valid && !select_kind && select_holder && select_sent);
  assign completion_accept = cpl_go && !cpl_release && select_valid && select_kind && slot_outstanding;
  assign completion_error  = cpl_go && !cpl_release && !(select_valid && select_kind && slot_outstanding);

  assign wake        = release_accept && !select_empty;
  assign last_waiter = (select_head == select_tail);
  assign wake_direct = wake && ready_direct;
  assign wake_ready  = wake && !ready_direct;
  assign wake_seq    = select_seq - SEQ_W'(select_pending);
  assign wait_head   = select_head;

  // A ready-list dispatch of the same entry lowers the count in this cycle too
  assign ready_same      = |(ready_select & cpl_select);
  assign release_pending = select_pending - PENDING_W'(wake_direct) - PENDING_W'(ready_same);

  assign release_write = cpl_select & {IN_FLIGHT{release_accept}};

  // ==========================================================================
  // Retire: decided in the completion slot and written back in the next cycle
  // ==========================================================================
  logic                 release_retire;
  logic                 order_retire;
  logic [IN_FLIGHT-1:0] retire_pick;
  logic [KEY_W-1:0]     retire_pick_key;
  logic [SEQ_W-1:0]     retire_pick_seq;
  logic                 retire_cancel;

  // A pop that empties its list is held off release slots and arrival slots,
  // so the two retires never share a slot and the pick needs no priority
  assign release_retire = release_accept && select_empty;
  assign order_retire   = egress_pop && egress_last;
  assign retire_pick    = (cpl_go && cpl_release) ? cpl_select : tail_hit;

  always_comb begin
    retire_pick_key = '0;
    retire_pick_seq = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      retire_pick_key = retire_pick_key | (key[e]      & {KEY_W{retire_pick[e]}});
      retire_pick_seq = retire_pick_seq | (next_seq[e] & {SEQ_W{retire_pick[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= !even_cycle && (release_retire || order_retire);
    end
  end

  // Key and sequence number hold until the write-back, because only arrivals
  // change them and arrivals are looked up in even cycles
  always_ff @(posedge clk) begin
    if (!even_cycle) begin
      retire_select <= retire_pick;
      retire_key    <= retire_pick_key;
      retire_seq    <= retire_pick_seq;
    end
  end

  // An arrival that hits the retiring entry keeps it in flight
  assign retire_cancel = |(retire_select & arrival_write);
  assign cam_retire    = even_cycle && retire_valid && !retire_cancel;
  assign cam_allocate  = arrival_valid && !hit;

  // ==========================================================================
  // Lock-table SRAM: reads in odd cycles, write-backs in even cycles
  // ==========================================================================
  assign write_back    = even_cycle && retire_valid;
  assign table_enable  = issue || write_back;
  assign table_write   = write_back;
  assign table_address = write_back ? retire_key[ROW_W-1:0] : issue_key[ROW_W-1:0];
  assign table_wdata   = {32'd0, retire_seq, retire_key[KEY_W-1:ROW_W]};

  pow_sram_256x64 u_lock_table (
    .clk    (clk),
    .enable (table_enable),
    .write  (table_write),
    .addr   (table_address),
    .wdata  (table_wdata),
    .rdata  (table_rdata)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      row_valid <= '0;
    end else if (write_back) begin
      row_valid[retire_key[ROW_W-1:0]] <= 1'b1;
    end
  end

  // ==========================================================================
  // CAM update
  // ==========================================================================
  logic [IN_FLIGHT-1:0] entry_clk;

  for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_entry
    logic own_empty;
    logic retire_here;
    logic egress_here;

    assign own_empty   = !valid[e] || list_empty[e];
    assign retire_here = write_back && retire_select[e];
    assign egress_here = egress_pop && tail_hit[e];

    // Key, sequence number and list tail change only on an arrival. The tail is
    // written by every arrival, because a grant leaves the list empty.
    pow_clock_gate u_key_gate (
      .clk         (clk),
      .enable      (arrival_write[e]),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[e])
    );

    logic [KEY_W-1:0] key_q;
    logic [SEQ_W-1:0] next_seq_q;
    logic [WQ_W-1:0]  list_tail_q;

    always_ff @(posedge entry_clk[e]) begin
      key_q       <= arrival_key;
      next_seq_q  <= arrival_seq_next;
      list_tail_q <= lookup_tag;
    end

    assign key[e]       = key_q;
    assign next_seq[e]  = next_seq_q;
    assign list_tail[e] = list_tail_q;

    // Flow state
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        valid[e]       <= 1'b0;
        holder[e]      <= 1'b0;
        holder_sent[e] <= 1'b0;
        list_empty[e]  <= 1'b1;
      end else begin
        if (arrival_write[e]) begin
          valid[e] <= 1'b1;
        end else if (retire_here) begin
          valid[e] <= 1'b0;
        end

        if (arrival_write[e]) begin
          holder[e] <= !kind;
        end else if (release_write[e]) begin
          holder[e] <= wake;
        end

        if (sent_valid && !sent_ordered && (sent_entry == ENTRY_W'(e))) begin
          holder_sent[e] <= 1'b1;
        end else if (release_write[e]) begin
          holder_sent[e] <= 1'b0;
        end

        if (arrival_write[e]) begin
          list_empty[e] <= own_empty && !append;
        end else if (release_write[e] && wake) begin
          list_empty[e] <= last_waiter;
        end else if (egress_here) begin
          list_empty[e] <= 1'b1;
        end
      end
    end

    // Wait-list head
    logic            head_load;
    logic            head_clk;
    logic [WQ_W-1:0] list_head_q;

    assign head_load = (arrival_write[e] && append && own_empty) || (release_write[e] && wake);

    pow_clock_gate u_head_gate (
      .clk         (clk),
      .enable      (head_load),
      .test_enable (scan_en),
      .gated_clk   (head_clk)
    );

    always_ff @(posedge head_clk) begin
      list_head_q <= release_write[e] ? wait_head_next : lookup_tag;
    end

    assign list_head[e] = list_head_q;

    // Count of descriptors not yet dispatched
    logic                 pending_load;
    logic                 pending_clk;
    logic [PENDING_W-1:0] pending_q;

    assign pending_load = arrival_write[e] || release_write[e] || ready_select[e];

    pow_clock_gate u_pending_gate (
      .clk         (clk),
      .enable      (pending_load),
      .test_enable (scan_en),
      .gated_clk   (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      if (arrival_write[e]) begin
        pending_q <= arrival_pending;
      end else if (release_write[e]) begin
        pending_q <= release_pending;
      end else begin
        pending_q <= side_pending - PENDING_W'(1);
      end
    end

    assign pending[e] = pending_q;
  end

  // ==========================================================================
  // Decide registers
  // ==========================================================================
  logic [IN_FLIGHT-1:0] written_select;
  logic [ENTRY_W-1:0]   written_entry;

  assign written_select = hit ? hit_vector : arrival_allocate;

  always_comb begin
    written_entry = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      written_entry = written_entry | (ENTRY_W'(e) & {ENTRY_W{written_select[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      decide_valid    <= 1'b0;
      decide_dispatch <= 1'b0;
      decide_queue    <= 1'b0;
    end else begin
      decide_valid    <= arrival_valid;
      decide_dispatch <= arrival_valid && dispatch_now;
      decide_queue    <= arrival_valid && to_queue;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_valid) begin
      decide_kind  <= kind;
      decide_entry <= written_entry;
      decide_seq   <= arrival_seq;
    end
  end

  // ==========================================================================
  // Core assignment to a free entry
  // ==========================================================================
  always_comb begin
    asg_error = 1'b0;
    if (asg_valid) begin
      asg_error = 1'b1;
      for (int e = 0; e < IN_FLIGHT; e++) begin
        if (valid[e] && (asg_entry == ENTRY_W'(e))) begin
          asg_error = 1'b0;
        end
      end
    end
  end

  // ==========================================================================
  // Holder core, written by asg_ outside the lookup loop
  // ==========================================================================
  for (genvar e = 0; e < IN_FLIGHT; e++) begin : g_holder
    logic              asg_here;
    logic              core_clk;
    logic [CORE_W-1:0] core_q;

    assign asg_here = asg_valid && (asg_entry == ENTRY_W'(e)) && valid[e] && !key[e][KEY_W-1] && holder[e] && holder_sent[e];

    pow_clock_gate u_core_gate (
      .clk         (clk),
      .enable      (asg_here),
      .test_enable (scan_en),
      .gated_clk   (core_clk)
    );

    always_ff @(posedge core_clk) begin
      core_q <= asg_core;
    end

    assign holder_core[e] = core_q;

    // An accepted release passes the lock on or frees it, so its core is stale
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        core_recorded[e] <= 1'b0;
      end else if (release_write[e]) begin
        core_recorded[e] <= 1'b0;
      end else if (asg_here) begin
        core_recorded[e] <= 1'b1;
      end
    end
  end

  // Holder view of the entry that the register bus selects
  always_comb begin
    holder_held      = 1'b0;
    holder_recorded  = 1'b0;
    holder_core_read = '0;
    for (int e = 0; e < IN_FLIGHT; e++) begin
      if (holder_entry == ENTRY_W'(e)) begin
        holder_held      = valid[e] && !key[e][KEY_W-1] && holder[e] && holder_sent[e];
        holder_recorded  = core_recorded[e];
        holder_core_read = holder_core[e] & {CORE_W{core_recorded[e]}};
      end
    end
  end

endmodule
