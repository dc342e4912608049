// ----------------------------------------------------------------------------
// pow_slice_lists.sv  Tags, next pointers, ready list and egress order
// ----------------------------------------------------------------------------
module pow_slice_lists
  import pow_pkg::*;
#(
  parameter int TAGS = 256
) (
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               even_cycle,

  // Admission
  input  logic               issue,
  output logic               tag_free_any,
  output logic [WQ_W-1:0]    lookup_tag,

  // Arrival in lookup
  input  logic               arrival_ready,
  input  logic               link_wait,
  input  logic               link_order,
  input  logic [WQ_W-1:0]    link_address,
  input  logic               head_set,

  // Arrival in decide
  input  logic               decide_valid,
  input  logic               decide_kind,
  input  logic               decide_dispatch,
  input  logic               decide_queue,
  input  logic [ENTRY_W-1:0] decide_entry,

  // Completion slot
  input  logic               wake_direct,
  input  logic               wake_ready,
  input  logic [WQ_W-1:0]    wait_head,
  output logic [WQ_W-1:0]    wait_head_next,
  input  logic               cpl_go,
  input  logic               cpl_release,
  input  logic [ENTRY_W-1:0] cpl_entry,
  input  logic [SLOT_W-1:0]  cpl_slot,
  input  logic               completion_accept,
  output logic               slot_outstanding,
  input  logic               rob_write,

  // Dispatch port transfer
  input  logic               sent_valid,
  input  logic               sent_ordered,
  input  logic [SLOT_W-1:0]  sent_slot,

  // Work-queue reads for dispatch
  input  logic               credit_available,
  output logic               ready_empty,
  output logic               ready_go,
  output logic               queue_read,
  output logic [WQ_W-1:0]    queue_read_tag,
  output logic               ready_read,
  output logic [WQ_W-1:0]    ready_tag,
  output logic [ENTRY_W-1:0] ready_entry,
  input  logic               ready_kind,

  // Egress order
  input  logic               egress_credit_available,
  output logic               egress_pick,
  output logic               egress_pop,
  output logic [ENTRY_W-1:0] egress_entry,
  output logic [SLOT_W-1:0]  egress_slot,
  input  logic               egress_last
);

  // ==========================================================================
  // Per-tag state
  // ==========================================================================
  logic [TAGS-1:0]    tag_free;
  logic [TAGS-1:0]    slot_sent;
  logic [TAGS-1:0]    done;
  logic [TAGS-1:0]    is_head;
  logic [ENTRY_W-1:0] entry_of   [TAGS];
  logic [WQ_W-1:0]    queue_next [TAGS];
  logic [WQ_W-1:0]    rob_next   [TAGS];

  // Ready list
  logic               ready_empty_q;
  logic [WQ_W-1:0]    ready_head;
  logic [WQ_W-1:0]    ready_tail;

  // Work-queue read stages
  logic               wake_read;
  logic [WQ_W-1:0]    wake_tag;
  logic               ready_read_q;
  logic [WQ_W-1:0]    ready_tag_q;

  // Egress stage
  logic               egress_valid;
  logic [SLOT_W-1:0]  egress_slot_q;
  logic [SLOT_W-1:0]  last_pick;

  // ==========================================================================
  // Tag allocation at issue
  // ==========================================================================
  logic [WQ_W-1:0] tag_pick;

  pow_slice_priority #(
    .INDEX_W (WQ_W),
    .WIDTH   (TAGS)
  ) u_tag_pick (
    .request (tag_free),
    .found   (tag_free_any),
    .index   (tag_pick)
  );

  always_ff @(posedge clk) begin
    if (issue) begin
      lookup_tag <= tag_pick;
    end
  end

  // ==========================================================================
  // Ready list
  // ==========================================================================
  logic            ready_append;
  logic [WQ_W-1:0] ready_append_tag;
  logic            ready_last;
  logic [WQ_W-1:0] next_read_address;
  logic [WQ_W-1:0] next_read;

  assign ready_empty = ready_empty_q;

  // A direct wake read in this even cycle means the list was empty at the wake
  assign ready_go = even_cycle && !ready_empty_q && credit_available && !wake_read;

  assign ready_append     = arrival_ready || wake_ready;
  assign ready_append_tag = even_cycle ? lookup_tag : wait_head;
  assign ready_last       = (ready_head == ready_tail);

  // One read port: the ready head in even cycles, the wait-list head in odd cycles
  assign next_read_address = even_cycle ? ready_head : wait_head;
  assign next_read         = queue_next[next_read_address];
  assign wait_head_next    = next_read;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_empty_q <= 1'b1;
    end else begin
      if (ready_go && ready_last) begin
        ready_empty_q <= !ready_append;
      end else if (ready_append) begin
        ready_empty_q <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (ready_go && ready_last) begin
      ready_head <= ready_append_tag;
    end else if (ready_go) begin
      ready_head <= next_read;
    end else if (ready_append && ready_empty_q) begin
      ready_head <= ready_append_tag;
    end

    if (ready_append) begin
      ready_tail <= ready_append_tag;
    end
  end

  // ==========================================================================
  // Work-queue next pointers: one write a cycle
  // ==========================================================================
  logic            ready_link;
  logic            next_write;
  logic [WQ_W-1:0] next_write_address;
  logic [WQ_W-1:0] next_write_data;
  logic [TAGS-1:0] next_clk;

  assign ready_link         = ready_append && !ready_empty_q && !(ready_go && ready_last);
  assign next_write         = link_wait || ready_link;
  assign next_write_address = link_wait ? link_address : ready_tail;
  assign next_write_data    = ready_append_tag;

  for (genvar i = 0; i < TAGS; i++) begin : g_queue_next
    pow_clock_gate u_gate (
      .clk         (clk),
      .enable      (next_write && (next_write_address == WQ_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (next_clk[i])
    );

    logic [WQ_W-1:0] next_q;

    always_ff @(posedge next_clk[i]) begin
      next_q <= next_write_data;
    end

    assign queue_next[i] = next_q;
  end

  // ==========================================================================
  // Reorder next pointers
  // ==========================================================================
  logic [TAGS-1:0] order_clk;

  for (genvar i = 0; i < TAGS; i++) begin : g_rob_next
    pow_clock_gate u_gate (
      .clk         (clk),
      .enable      (link_order && (link_address == WQ_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (order_clk[i])
    );

    logic [WQ_W-1:0] next_q;

    always_ff @(posedge order_clk[i]) begin
      next_q <= lookup_tag;
    end

    assign rob_next[i] = next_q;
  end

  // ==========================================================================
  // Entry of each tag, written at decide
  // ==========================================================================
  logic            entry_write;
  logic [TAGS-1:0] entry_clk;

  assign entry_write = decide_valid && (decide_queue || decide_kind);

  for (genvar i = 0; i < TAGS; i++) begin : g_entry_of
    pow_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write && (lookup_tag == WQ_W'(i))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic [ENTRY_W-1:0] entry_q;

    always_ff @(posedge entry_clk[i]) begin
      entry_q <= decide_entry;
    end

    assign entry_of[i] = entry_q;
  end

  // ==========================================================================
  // Work-queue reads: direct wakes and ready-list dispatch in even cycles
  // ==========================================================================
  assign queue_read     = wake_read || ready_go;
  assign queue_read_tag = wake_read ? wake_tag : ready_head;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wake_read    <= 1'b0;
      ready_read_q <= 1'b0;
    end else begin
      wake_read    <= wake_direct;
      ready_read_q <= ready_go;
    end
  end

  // One entry read port: the ready head in even cycles, the completion slot in odd cycles
  logic [WQ_W-1:0]    entry_read_address;
  logic [ENTRY_W-1:0] entry_read;
  logic [ENTRY_W-1:0] ready_entry_q;

  assign entry_read_address = even_cycle ? ready_head : cpl_slot;
  assign entry_read         = entry_of[entry_read_address];

  always_ff @(posedge clk) begin
    if (wake_direct) begin
      wake_tag <= wait_head;
    end

    if (ready_go) begin
      ready_tag_q   <= ready_head;
      ready_entry_q <= entry_read;
    end
  end

  assign ready_read  = ready_read_q;
  assign ready_tag   = ready_tag_q;
  assign ready_entry = ready_entry_q;

  // ==========================================================================
  // Completion check
  // ==========================================================================
  // A slot counts as outstanding only from its dsp_ transfer, since a decided
  // descriptor can wait in the ready list for a credit.
  assign slot_outstanding = slot_sent[cpl_slot] && !done[cpl_slot] && (entry_read == cpl_entry);

  // ==========================================================================
  // Egress: round robin over reorder-list heads whose descriptor is done
  // ==========================================================================
  logic [TAGS-1:0]   candidate;
  logic [TAGS-1:0]   candidate_upper;
  logic              candidate_any;
  logic              candidate_upper_any;
  logic [SLOT_W-1:0] pick_any;
  logic [SLOT_W-1:0] pick_upper;
  logic [SLOT_W-1:0] pick;
  logic              last_pop_slot;
  logic [WQ_W-1:0]   egress_next;

  // Slots above the last pick, from a compare of the upper and lower halves
  logic [15:0] above_high;
  logic [15:0] equal_high;
  logic [15:0] above_low;

  always_comb begin
    for (int j = 0; j < 16; j++) begin
      above_high[j] = (4'(j) > last_pick[7:4]);
      equal_high[j] = (4'(j) == last_pick[7:4]);
      above_low[j]  = (4'(j) > last_pick[3:0]);
    end
  end

  // The slot in E2 stays a head until it leaves, so it is kept out of the pick
  always_comb begin
    for (int i = 0; i < TAGS; i++) begin
      candidate[i]       = is_head[i] && done[i] && !(egress_valid && (egress_slot_q == SLOT_W'(i)));
      candidate_upper[i] = candidate[i] && (above_high[i / 16] || (equal_high[i / 16] && above_low[i % 16]));
    end
  end

  pow_slice_priority #(
    .INDEX_W (SLOT_W),
    .WIDTH   (TAGS)
  ) u_pick_upper (
    .request (candidate_upper),
    .found   (candidate_upper_any),
    .index   (pick_upper)
  );

  pow_slice_priority #(
    .INDEX_W (SLOT_W),
    .WIDTH   (TAGS)
  ) u_pick_any (
    .request (candidate),
    .found   (candidate_any),
    .index   (pick_any)
  );

  assign pick = candidate_upper_any ? pick_upper : pick_any;

  // A pop that empties its flow's list retires the flow, so it waits for a
  // completion slot that holds no release, which leaves one retire a slot.
  // Other pops give way to the reorder write, which uses only even cycles.
  assign last_pop_slot = !even_cycle && !(cpl_go && cpl_release);
  assign egress_pop    = egress_valid && (egress_last ? last_pop_slot : !rob_write);
  assign egress_pick   = candidate_any && egress_credit_available && (!egress_valid || egress_pop);
  assign egress_slot   = egress_slot_q;
  assign egress_entry  = entry_of[egress_slot_q];
  assign egress_next   = rob_next[egress_slot_q];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      egress_valid <= 1'b0;
      last_pick    <= '0;
    end else begin
      if (egress_pick) begin
        egress_valid <= 1'b1;
        last_pick    <= pick;
      end else if (egress_pop) begin
        egress_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (egress_pick) begin
      egress_slot_q <= pick;
    end
  end

  // ==========================================================================
  // Per-tag bits
  // ==========================================================================
  logic            decide_free;
  logic            queue_free;
  logic [WQ_W-1:0] queue_free_tag;

  assign decide_free = decide_valid && !decide_kind && decide_dispatch;

  // Atomic tags leave after their work-queue read: direct wakes in even cycles, the ready list in odd cycles
  assign queue_free     = even_cycle ? wake_read : (ready_read_q && !ready_kind);
  assign queue_free_tag = even_cycle ? wake_tag : ready_tag_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_free  <= '1;
      slot_sent <= '0;
      done      <= '0;
      is_head   <= '0;
    end else begin
      for (int i = 0; i < TAGS; i++) begin
        if (issue && (tag_pick == WQ_W'(i))) begin
          tag_free[i] <= 1'b0;
        end

        if ((decide_free && (lookup_tag == WQ_W'(i)))
            || (queue_free && (queue_free_tag == WQ_W'(i)))
            || (egress_pop && (egress_slot_q == WQ_W'(i)))) begin
          tag_free[i] <= 1'b1;
        end

        if (sent_valid && sent_ordered && (sent_slot == SLOT_W'(i))) begin
          slot_sent[i] <= 1'b1;
        end else if (egress_pop && (egress_slot_q == WQ_W'(i))) begin
          slot_sent[i] <= 1'b0;
        end

        if (completion_accept && (cpl_slot == SLOT_W'(i))) begin
          done[i] <= 1'b1;
        end else if (egress_pop && (egress_slot_q == WQ_W'(i))) begin
          done[i] <= 1'b0;
        end

        if ((head_set && (lookup_tag == WQ_W'(i)))
            || (egress_pop && !egress_last && (egress_next == WQ_W'(i)))) begin
          is_head[i] <= 1'b1;
        end else if (egress_pop && (egress_slot_q == WQ_W'(i))) begin
          is_head[i] <= 1'b0;
        end
      end
    end
  end

endmodule
