// ----------------------------------------------------------------------------
// pow_ref_pkg.sv  Transaction-level reference model of the scheduler
// ----------------------------------------------------------------------------
package pow_ref_pkg;

  import pow_pkg::*;

  // ==========================================================================
  // Hash and steering
  // ==========================================================================
  //   ref_hash(tag, kind, seed)  returns {slice[2:0], key[23:0]}
  //   ref_route(desc, seed)      the same, with tag and kind taken from desc
  //   ref_slice(route), ref_key(route) split the result
  // The key carries the kind in bit 23, so the two kinds of one tag are two
  // flows.

  function automatic logic [SLICE_W+KEY_W-1:0] ref_hash(input logic [TAG_W-1:0] tag,
                                                        input logic             kind,
                                                        input logic [31:0]      seed);
    logic [31:0] x;
    logic [26:0] h;
    x = tag ^ seed;
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    h = x[26:0] ^ {22'b0, x[31:27]};
    return {h[26:24], kind, h[22:0]};
  endfunction

  function automatic logic [SLICE_W+KEY_W-1:0] ref_route(input logic [DESC_W-1:0] desc,
                                                         input logic [31:0]       seed);
    return ref_hash(desc[TAG_LSB +: TAG_W], desc[KIND_BIT], seed);
  endfunction

  function automatic logic [SLICE_W-1:0] ref_slice(input logic [SLICE_W+KEY_W-1:0] route);
    return route[KEY_W +: SLICE_W];
  endfunction

  function automatic logic [KEY_W-1:0] ref_key(input logic [SLICE_W+KEY_W-1:0] route);
    return route[KEY_W-1:0];
  endfunction

  // ==========================================================================
  // Dispatched ordered descriptor
  // ==========================================================================
  typedef struct {
    logic [DESC_W-1:0] desc;
    int                entry;
    int                seq;
    int                slot;
    bit                done;
    logic [DESC_W-1:0] content;
  } ref_ordered_t;

  // ==========================================================================
  // pow_ref_flow
  // ==========================================================================
  //   State of one key in one slice, owned by pow_ref_slice. At the slice's
  //   ports the model follows the flow's CAM entry from the lookup that
  //   allocates it to the write-back that frees it.

  class pow_ref_flow;

    logic [KEY_W-1:0]  key;
    bit                ordered;

    // Accepted, not yet dispatched, in arrival order
    logic [DESC_W-1:0] pending[$];
    longint            pending_cycle[$];
    longint            pending_lookup[$];
    int                pending_seq[$];

    // Atomic holder
    bit                holder;
    int                holder_entry;
    logic [DESC_W-1:0] holder_desc;

    // Ordered descriptors in arrival order
    ref_ordered_t      outstanding[$];

    // CAM entry
    bit                in_flight;
    int                entry;
    bit                entry_known;
    longint            start;
    longint            empty_at = -1;
    int                next_seq;

    function new(logic [KEY_W-1:0] key);
      this.key     = key;
      this.ordered = key[KEY_W-1];
    endfunction

    // Certainly in flight as seen from the block's ports: the release or a
    // completion has still to reach the slice
    function bit held();
      if (holder) return 1;
      foreach (outstanding[i]) begin
        if (!outstanding[i].done) return 1;
      end
      return 0;
    endfunction

    function bit busy();
      return holder || (outstanding.size() != 0) || (pending.size() != 0);
    endfunction

    // A descriptor of the flow looked up at or before cycle last and not yet
    // dispatched: a waiter, or a reorder slot not yet on a core
    function bit looked_up_by(longint last);
      foreach (pending_lookup[i]) begin
        if (pending_lookup[i] >= 0 && pending_lookup[i] <= last) return 1;
      end
      return 0;
    endfunction

  endclass

  // ==========================================================================
  // pow_ref_slice
  // ==========================================================================
  //   new(name)                           one model per slice
  //   slice_ports                         1 when the bench drives the slice's
  //                                       own ports, 0 behind the top
  //   tick()                              once a slice cycle, after the
  //                                       cycle's events
  //   reset()                             the slice was reset: all in-flight
  //                                       work is gone and rows are invalid
  //   arrival(key, desc)                  in acceptance order
  //   admit()                             req_credit: the oldest arrival is
  //                                       looked up in this cycle
  //   completion_lookup()                 cpl_credit: the oldest completion
  //                                       was looked up in the cycle before
  //   check_dispatch(desc, entry, seq, slot)
  //                                       a dsp_ transfer; seq < 0 where the
  //                                       ports carry none
  //   lock_release(entry)       -> bit    a lock release sent to the slice;
  //                                       0 if the slice must drop it and set
  //                                       ERROR[0]
  //   completion(entry, slot, desc) -> bit
  //                                       an ordered completion; 0 if the slice
  //                                       must drop it and set ERROR[1]
  //   check_egress(desc, link)            an egr_ transfer
  //   final_check()                       nothing lost, duplicated or held
  //   idle(), flow_busy(key), outstanding_count(), pending_count()
  //   Counters: arrivals, dispatches, releases, completions, egresses (the
  //   accepted ones, as the slice counts them), errors, checks, and
  //   ordered_retires (ordered flows retired at their last pop).
  //
  // At the slice's ports the bench reports every lookup, and cycle counts
  // the slice's own cycles, so the model runs the lookup loop cycle by cycle.
  // An arrival hits while its key holds a CAM entry, including the write-back
  // cycle, where the hit cancels the retire. A miss reads the lock-table row
  // as every retire decided before its lookup left it. A release that leaves
  // its flow without a waiter retires it in its own lookup, and an ordered
  // flow retires in the completion slot whose pop empties its reorder list.
  // The row and the entry are written back in the next cycle. One slot
  // retires at most one flow, so a last pop in a slot whose release retires,
  // or in an arrival slot, is a failure.
  //
  // A pop shows on egr_valid two cycles later, so the loop runs LOOP_LAG
  // cycles behind the ports. Lookups still come before their dispatches,
  // which are at least four cycles later.
  //
  // Behind the top the lookups are hidden and no sequence number is seen.
  // There an entry is held while a release or a completion of its flow has
  // still to reach the slice, and a reorder slot until its completion.

  class pow_ref_slice;

    string  name;
    int     in_flight = 64;
    int     slots     = 256;
    bit     slice_ports = 1;
    longint cycle;

    int     errors;
    int     checks;
    int     arrivals;
    int     dispatches;
    int     releases;
    int     completions;
    int     egresses;
    int     ordered_retires;

    pow_ref_flow       flows[logic [KEY_W-1:0]];
    logic [KEY_W-1:0]  pending_keys[logic [DESC_W-1:0]][$];
    logic [KEY_W-1:0]  done_keys[logic [DESC_W-1:0]][$];
    logic [KEY_W-1:0]  entry_owner[int];
    longint            entry_free_at[int];
    logic [KEY_W-1:0]  slot_owner[int];

    // Arrivals and completions not yet looked up
    logic [KEY_W-1:0]  unadmitted[$];
    logic [DESC_W-1:0] unadmitted_desc[$];
    logic [KEY_W-1:0]  lookup_key[$];
    logic [DESC_W-1:0] lookup_desc[$];
    longint            lookup_at[$];
    bit                cpl_release[$];
    bit                cpl_accepted[$];
    logic [KEY_W-1:0]  cpl_key[$];

    // Completions looked up, by slot, for the lookup loop
    longint            looked_slot[$];
    bit                looked_release[$];
    bit                looked_accepted[$];
    logic [KEY_W-1:0]  looked_key[$];

    // Flows whose reorder list a pop emptied, by the cycle of that pop
    logic [KEY_W-1:0]  emptied[longint][$];

    // Lookup loop position
    localparam int     LOOP_LAG = 2;
    longint            loop_cycle;

    // Lock table
    bit                row_valid[256];
    logic [15:0]       row_tag[256];
    int                row_seq[256];

    // Retire decided in the last completion slot
    bit                retiring;
    pow_ref_flow       retire_flow;
    int                retire_seq;
    bit                retire_cancel;

    function new(string name = "slice");
      this.name = name;
    endfunction

    // Print the verdict first, because some simulators stop at the first $error
    function void fail(string text);
      errors++;
      $display("BENCH FAIL %s model: %s", name, text);
      $error("%s model: %s", name, text);
    endfunction

    function void reset();
      flows.delete();
      pending_keys.delete();
      done_keys.delete();
      entry_owner.delete();
      entry_free_at.delete();
      slot_owner.delete();
      unadmitted.delete();
      unadmitted_desc.delete();
      lookup_key.delete();
      lookup_desc.delete();
      lookup_at.delete();
      cpl_release.delete();
      cpl_accepted.delete();
      cpl_key.delete();
      looked_slot.delete();
      looked_release.delete();
      looked_accepted.delete();
      looked_key.delete();
      emptied.delete();
      foreach (row_valid[r]) row_valid[r] = 0;
      retiring        = 0;
      cycle           = 0;
      arrivals        = 0;
      dispatches      = 0;
      releases        = 0;
      completions     = 0;
      egresses        = 0;
      ordered_retires = 0;
    endfunction

    function pow_ref_flow flow(logic [KEY_W-1:0] key);
      if (!flows.exists(key)) begin
        flows[key] = new(key);
      end
      return flows[key];
    endfunction

    // ------------------------------------------------------------------------
    // Lookup loop, one cycle at a time
    // ------------------------------------------------------------------------
    function void tick();
      if (slice_ports) begin
        loop_cycle = cycle - LOOP_LAG;
        if (loop_cycle >= 0 && loop_cycle % 2 == 0) begin
          complete_lookup(loop_cycle - 1);
          pop_retire(loop_cycle - 1);
          if (retiring) write_row(retire_flow.key, retire_seq);
          arrival_lookup(loop_cycle);
          if (retiring) finish_retire(loop_cycle);
          even_pops(loop_cycle);
        end else if (loop_cycle >= 0 && lookup_at.size() != 0 && lookup_at[0] == loop_cycle) begin
          fail($sformatf("arrival of flow %h looked up in odd cycle %0d", lookup_key[0], loop_cycle));
          void'(lookup_key.pop_front());
          void'(lookup_desc.pop_front());
          void'(lookup_at.pop_front());
        end
      end
      cycle++;
    endfunction

    function void complete_lookup(longint slot_cycle);
      pow_ref_flow      f;
      bit               is_release;
      bit               accepted;
      logic [KEY_W-1:0] key;
      if (looked_slot.size() == 0 || looked_slot[0] != slot_cycle) return;
      void'(looked_slot.pop_front());
      is_release = looked_release.pop_front();
      accepted   = looked_accepted.pop_front();
      key        = looked_key.pop_front();
      if (!is_release || !accepted) return;
      f = flow(key);
      if (!f.looked_up_by(slot_cycle - 1)) begin
        retiring      = 1;
        retire_flow   = f;
        retire_seq    = f.next_seq;
        retire_cancel = 0;
      end
    endfunction

    // Last pop of an ordered flow in a completion slot
    function void pop_retire(longint slot_cycle);
      pow_ref_flow      f;
      logic [KEY_W-1:0] keys[$];
      if (!emptied.exists(slot_cycle)) return;
      keys = emptied[slot_cycle];
      emptied.delete(slot_cycle);
      foreach (keys[i]) begin
        f = flows[keys[i]];
        if (!f.in_flight || f.empty_at != slot_cycle) continue;
        if (retiring) begin
          // Retire it in the next slot, as a held pop would have, so that
          // one fault gives one failure
          fail($sformatf("flow %h emptied its reorder list in completion slot %0d, which also retires flow %h",
                         f.key, slot_cycle, retire_flow.key));
          f.empty_at = slot_cycle + 2;
          emptied[slot_cycle + 2].push_back(f.key);
        end else begin
          retiring      = 1;
          retire_flow   = f;
          retire_seq    = f.next_seq;
          retire_cancel = 0;
          ordered_retires++;
        end
      end
    endfunction

    // A last pop in an arrival slot, unless that slot's arrival continued
    // the flow
    function void even_pops(longint slot_cycle);
      pow_ref_flow      f;
      logic [KEY_W-1:0] keys[$];
      if (!emptied.exists(slot_cycle)) return;
      keys = emptied[slot_cycle];
      emptied.delete(slot_cycle);
      foreach (keys[i]) begin
        f = flows[keys[i]];
        if (!f.in_flight || f.empty_at != slot_cycle) continue;
        fail($sformatf("flow %h emptied its reorder list in arrival slot %0d", f.key, slot_cycle));
        f.empty_at = slot_cycle + 1;
        emptied[slot_cycle + 1].push_back(f.key);
      end
    endfunction

    function void write_row(logic [KEY_W-1:0] key, int seq);
      row_valid[key[ROW_W-1:0]] = 1;
      row_tag[key[ROW_W-1:0]]   = key[KEY_W-1:ROW_W];
      row_seq[key[ROW_W-1:0]]   = seq;
    endfunction

    function void arrival_lookup(longint at);
      pow_ref_flow f;
      int          seq;
      int          row;
      int          index;
      if (lookup_at.size() == 0 || lookup_at[0] != at) return;
      if (lookup_at.size() > 1 && lookup_at[1] == at) begin
        fail($sformatf("two arrivals looked up in cycle %0d", at));
      end
      f = flow(lookup_key[0]);
      index = -1;
      foreach (f.pending[i]) begin
        if (f.pending[i] == lookup_desc[0] && f.pending_lookup[i] < 0) begin
          index = i;
          break;
        end
      end
      if (index < 0) begin
        fail($sformatf("flow %h descriptor %h looked up after its dispatch", f.key, lookup_desc[0]));
      end else if (index != 0 && f.pending_lookup[index - 1] < 0) begin
        fail($sformatf("flow %h descriptor %h looked up ahead of an older one", f.key, lookup_desc[0]));
      end
      void'(lookup_key.pop_front());
      void'(lookup_desc.pop_front());
      void'(lookup_at.pop_front());

      if (f.in_flight) begin
        seq = f.next_seq;
        if (retiring && retire_flow == f) retire_cancel = 1;
      end else begin
        row = f.key[ROW_W-1:0];
        seq = (row_valid[row] && row_tag[row] == f.key[KEY_W-1:ROW_W]) ? row_seq[row] : 0;
        f.in_flight   = 1;
        f.entry_known = 0;
        f.start       = at;
      end
      f.empty_at = -1;
      f.next_seq = (seq + 1) % (1 << SEQ_W);
      if (index >= 0) begin
        f.pending_lookup[index] = at;
        f.pending_seq[index]    = seq;
      end
    endfunction

    function void finish_retire(longint at);
      pow_ref_flow f = retire_flow;
      retiring = 0;
      if (retire_cancel) return;
      f.in_flight = 0;
      f.empty_at  = -1;
      if (f.entry_known) begin
        if (entry_owner.exists(f.entry) && entry_owner[f.entry] == f.key) entry_owner.delete(f.entry);
        entry_free_at[f.entry] = at;
      end
      f.entry_known = 0;
    endfunction

    // ------------------------------------------------------------------------
    // Arrival
    // ------------------------------------------------------------------------
    function void arrival(logic [KEY_W-1:0] key, logic [DESC_W-1:0] desc);
      pow_ref_flow f;
      if (desc[KIND_BIT] !== key[KEY_W-1]) begin
        fail($sformatf("arrival key %h disagrees with the kind of descriptor %h", key, desc));
      end
      f = flow(key);
      f.pending.push_back(desc);
      f.pending_cycle.push_back(cycle);
      f.pending_lookup.push_back(-1);
      f.pending_seq.push_back(-1);
      pending_keys[desc].push_back(key);
      unadmitted.push_back(key);
      unadmitted_desc.push_back(desc);
      arrivals++;
    endfunction

    function void admit();
      if (unadmitted.size() == 0) begin
        fail("an arrival left the input buffer with none waiting");
        return;
      end
      lookup_key.push_back(unadmitted.pop_front());
      lookup_desc.push_back(unadmitted_desc.pop_front());
      lookup_at.push_back(cycle);
    endfunction

    function void completion_lookup();
      if (cpl_release.size() == 0) begin
        fail("a completion left the completion buffer with none waiting");
        return;
      end
      if (cycle % 2 != 0) begin
        fail($sformatf("completion looked up in even cycle %0d", cycle - 1));
        void'(cpl_release.pop_front());
        void'(cpl_accepted.pop_front());
        void'(cpl_key.pop_front());
        return;
      end
      looked_slot.push_back(cycle - 1);
      looked_release.push_back(cpl_release.pop_front());
      looked_accepted.push_back(cpl_accepted.pop_front());
      looked_key.push_back(cpl_key.pop_front());
    endfunction

    function void queue_completion(bit is_release, bit accepted, logic [KEY_W-1:0] key);
      if (!slice_ports) return;
      cpl_release.push_back(is_release);
      cpl_accepted.push_back(accepted);
      cpl_key.push_back(key);
    endfunction

    // ------------------------------------------------------------------------
    // Dispatch
    // ------------------------------------------------------------------------
    function void check_dispatch(logic [DESC_W-1:0] desc, int entry, int seq, int slot);
      pow_ref_flow      f;
      logic [KEY_W-1:0] key;
      bit               found;
      int               index;
      longint           looked;
      int               expect_seq;

      dispatches++;
      checks++;

      // Flow and arrival order
      if (!pending_keys.exists(desc)) begin
        fail($sformatf("dispatch of descriptor %h that is not waiting (entry %0d seq %0d)", desc, entry, seq));
        return;
      end
      found = 0;
      for (int i = 0; i < pending_keys[desc].size(); i++) begin
        if (flows[pending_keys[desc][i]].pending[0] == desc) begin
          key   = pending_keys[desc][i];
          found = 1;
          pending_keys[desc].delete(i);
          break;
        end
      end
      index = 0;
      if (!found) begin
        key = pending_keys[desc][0];
        pending_keys[desc].delete(0);
        f = flows[key];
        fail($sformatf("flow %h dispatched %h ahead of the older descriptor %h", key, desc, f.pending[0]));
        foreach (f.pending[i]) begin
          if (f.pending[i] == desc) begin
            index = i;
            break;
          end
        end
      end
      f = flows[key];
      looked     = f.pending_lookup[index];
      expect_seq = f.pending_seq[index];
      f.pending.delete(index);
      f.pending_cycle.delete(index);
      f.pending_lookup.delete(index);
      f.pending_seq.delete(index);
      if (pending_keys[desc].size() == 0) begin
        pending_keys.delete(desc);
      end

      // Entry
      if (entry < 0 || entry >= in_flight) begin
        fail($sformatf("flow %h dispatched with entry %0d outside the CAM", key, entry));
      end
      if (slice_ports) begin
        if (looked < 0) begin
          fail($sformatf("flow %h dispatched %h before its lookup", key, desc));
        end else if (f.entry_known) begin
          if (entry != f.entry) begin
            fail($sformatf("flow %h moved from entry %0d to %0d while in flight", key, f.entry, entry));
          end
        end else begin
          if (entry_owner.exists(entry) && entry_owner[entry] != key) begin
            fail($sformatf("flow %h looked up in cycle %0d took entry %0d, which flow %h still holds", key,
                           f.start, entry, entry_owner[entry]));
          end else if (entry_free_at.exists(entry) && entry_free_at[entry] >= f.start - 1) begin
            fail($sformatf("flow %h looked up in cycle %0d took entry %0d, written back only in cycle %0d", key,
                           f.start, entry, entry_free_at[entry]));
          end
          f.entry       = entry;
          f.entry_known = 1;
          entry_owner[entry] = key;
        end
      end else begin
        if (f.held()) begin
          if (entry != f.entry) begin
            fail($sformatf("flow %h moved from entry %0d to %0d while in flight", key, f.entry, entry));
          end
        end else begin
          if (entry_owner.exists(entry) && entry_owner[entry] != key && flows[entry_owner[entry]].held()) begin
            fail($sformatf("flow %h dispatched with entry %0d, which flow %h still holds", key, entry, entry_owner[entry]));
          end
          if (f.entry_known && entry_owner.exists(f.entry) && entry_owner[f.entry] == key) begin
            entry_owner.delete(f.entry);
          end
          f.entry       = entry;
          f.entry_known = 1;
          entry_owner[entry] = key;
        end
      end

      // Sequence
      if (seq >= 0) begin
        if (looked < 0) begin
          fail($sformatf("flow %h descriptor %h seq %0d with no lookup seen", key, desc, seq));
        end else if (seq != expect_seq) begin
          fail($sformatf("flow %h descriptor %h looked up in cycle %0d seq %0d, expected %0d", key, desc, looked,
                         seq, expect_seq));
        end
      end

      // Holder or reorder slot
      if (!f.ordered) begin
        if (slot != 0) begin
          fail($sformatf("atomic flow %h dispatched %h with slot %0d", key, desc, slot));
        end
        if (f.holder) begin
          fail($sformatf("atomic flow %h granted %h while %h still holds the lock", key, desc, f.holder_desc));
        end
        f.holder       = 1;
        f.holder_entry = entry;
        f.holder_desc  = desc;
      end else begin
        ref_ordered_t rec;
        if (slot < 0 || slot >= slots) begin
          fail($sformatf("ordered flow %h dispatched with slot %0d outside the reorder buffer", key, slot));
        end else if (slot_owner.exists(slot)) begin
          fail($sformatf("ordered flow %h dispatched with slot %0d, still taken by flow %h", key, slot, slot_owner[slot]));
        end
        slot_owner[slot] = key;
        rec.desc    = desc;
        rec.entry   = entry;
        rec.seq     = seq;
        rec.slot    = slot;
        rec.done    = 0;
        rec.content = '0;
        f.outstanding.push_back(rec);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Release and completion
    // ------------------------------------------------------------------------
    function bit lock_release(int entry);
      pow_ref_flow f;
      if (!entry_owner.exists(entry)) begin
        queue_completion(1, 0, '0);
        return 0;
      end
      f = flows[entry_owner[entry]];
      if (f.ordered || !f.holder || f.holder_entry != entry) begin
        queue_completion(1, 0, f.key);
        return 0;
      end
      f.holder = 0;
      releases++;
      queue_completion(1, 1, f.key);
      return 1;
    endfunction

    function bit completion(int entry, int slot, logic [DESC_W-1:0] desc);
      pow_ref_flow f;
      if (!entry_owner.exists(entry)) begin
        queue_completion(0, 0, '0);
        return 0;
      end
      f = flows[entry_owner[entry]];
      if (!f.ordered) begin
        queue_completion(0, 0, f.key);
        return 0;
      end
      foreach (f.outstanding[i]) begin
        if (f.outstanding[i].slot == slot && !f.outstanding[i].done) begin
          f.outstanding[i].done    = 1;
          f.outstanding[i].content = desc;
          done_keys[desc].push_back(f.key);
          completions++;
          if (!slice_ports && slot_owner.exists(slot) && slot_owner[slot] == f.key) begin
            slot_owner.delete(slot);
          end
          queue_completion(0, 1, f.key);
          return 1;
        end
      end
      queue_completion(0, 0, f.key);
      return 0;
    endfunction

    // ------------------------------------------------------------------------
    // Egress
    // ------------------------------------------------------------------------
    function void check_egress(logic [DESC_W-1:0] desc, logic link);
      pow_ref_flow      f;
      logic [KEY_W-1:0] key;
      bit               found;
      ref_ordered_t     rec;

      egresses++;
      checks++;

      if (!done_keys.exists(desc)) begin
        fail($sformatf("egress of descriptor %h that no completion carried", desc));
        return;
      end
      found = 0;
      for (int i = 0; i < done_keys[desc].size(); i++) begin
        f = flows[done_keys[desc][i]];
        if (f.outstanding.size() != 0 && f.outstanding[0].done && f.outstanding[0].content == desc) begin
          key   = f.key;
          found = 1;
          done_keys[desc].delete(i);
          break;
        end
      end
      if (!found) begin
        key = done_keys[desc][0];
        done_keys[desc].delete(0);
        f = flows[key];
        fail($sformatf("flow %h sent %h on egress ahead of the older descriptor %h (seq %0d, %s)", key, desc,
                       f.outstanding[0].desc, f.outstanding[0].seq, f.outstanding[0].done ? "completed" : "not completed"));
        foreach (f.outstanding[i]) begin
          if (f.outstanding[i].done && f.outstanding[i].content == desc) begin
            rec = f.outstanding[i];
            f.outstanding.delete(i);
            break;
          end
        end
      end else begin
        rec = f.outstanding.pop_front();
      end
      if (done_keys[desc].size() == 0) begin
        done_keys.delete(desc);
      end

      if (link !== key[EGR_LINK_BIT]) begin
        fail($sformatf("flow %h left on egress link %0d, expected %0d", key, link, key[EGR_LINK_BIT]));
      end
      if (slot_owner.exists(rec.slot) && slot_owner[rec.slot] == key) begin
        slot_owner.delete(rec.slot);
      end

      // The slice popped the head two cycles before egr_valid, and an
      // arrival looked up before the pop had linked its slot
      if (slice_ports && f.outstanding.size() == 0 && !f.looked_up_by(cycle - 3)) begin
        f.empty_at = cycle - 2;
        emptied[cycle - 2].push_back(key);
      end
    endfunction

    // ------------------------------------------------------------------------
    // Queries
    // ------------------------------------------------------------------------
    function bit flow_busy(logic [KEY_W-1:0] key);
      return flows.exists(key) && flows[key].busy();
    endfunction

    function int pending_count();
      int n = 0;
      foreach (flows[k]) begin
        n += flows[k].pending.size();
      end
      return n;
    endfunction

    function int outstanding_count();
      int n = 0;
      foreach (flows[k]) begin
        n += flows[k].pending.size() + flows[k].outstanding.size() + flows[k].holder;
      end
      return n;
    endfunction

    function bit idle();
      return outstanding_count() == 0;
    endfunction

    // ------------------------------------------------------------------------
    // End of test
    // ------------------------------------------------------------------------
    function void final_check();
      checks++;
      foreach (flows[k]) begin
        if (flows[k].pending.size() != 0) begin
          fail($sformatf("flow %h: %0d descriptors accepted and never dispatched, first %h", k,
                         flows[k].pending.size(), flows[k].pending[0]));
        end
        if (flows[k].holder) begin
          fail($sformatf("flow %h: holder %h never released", k, flows[k].holder_desc));
        end
        foreach (flows[k].outstanding[i]) begin
          fail($sformatf("flow %h: ordered descriptor %h (seq %0d, %s) never left on egress", k,
                         flows[k].outstanding[i].desc, flows[k].outstanding[i].seq,
                         flows[k].outstanding[i].done ? "completed" : "not completed"));
        end
      end
      if (dispatches > arrivals) begin
        fail($sformatf("%0d dispatches for %0d arrivals", dispatches, arrivals));
      end
    endfunction

  endclass

  // ==========================================================================
  // pow_ref_block
  // ==========================================================================
  //   Eight slice models behind the hash, for a bench of the whole block.
  //   new()                                    seed 0
  //   seed                                     set only while the block is idle
  //   tick(), reset()                          all slices
  //   arrival(desc)             -> int slice   in acceptance order (prs0 first
  //                                            within a cycle)
  //   check_dispatch(slice, desc, entry, seq, slot)   seq -1 when unknown
  //   lock_release(slice, entry) -> bit
  //   completion(slice, entry, slot, desc) -> bit
  //   check_egress(desc, link)                 the slice is found from the
  //                                            completed content
  //   final_check(), idle(), errors(), checks()

  class pow_ref_block;

    logic [31:0]  seed;
    pow_ref_slice slice[SLICES];

    function new();
      seed = '0;
      foreach (slice[s]) begin
        slice[s] = new($sformatf("slice%0d", s));
      end
    endfunction

    function void tick();
      foreach (slice[s]) slice[s].tick();
    endfunction

    function void reset();
      foreach (slice[s]) slice[s].reset();
    endfunction

    function int arrival(logic [DESC_W-1:0] desc);
      logic [SLICE_W+KEY_W-1:0] route;
      route = ref_route(desc, seed);
      slice[ref_slice(route)].arrival(ref_key(route), desc);
      return ref_slice(route);
    endfunction

    function void check_dispatch(int s, logic [DESC_W-1:0] desc, int entry, int seq, int slot);
      slice[s].check_dispatch(desc, entry, seq, slot);
    endfunction

    function bit lock_release(int s, int entry);
      return slice[s].lock_release(entry);
    endfunction

    function bit completion(int s, int entry, int slot, logic [DESC_W-1:0] desc);
      return slice[s].completion(entry, slot, desc);
    endfunction

    function void check_egress(logic [DESC_W-1:0] desc, logic link);
      foreach (slice[s]) begin
        if (slice[s].done_keys.exists(desc)) begin
          slice[s].check_egress(desc, link);
          return;
        end
      end
      slice[0].fail($sformatf("egress of descriptor %h that no completion carried", desc));
    endfunction

    function void final_check();
      foreach (slice[s]) slice[s].final_check();
    endfunction

    function bit idle();
      foreach (slice[s]) begin
        if (!slice[s].idle()) return 0;
      end
      return 1;
    endfunction

    function int errors();
      int n = 0;
      foreach (slice[s]) n += slice[s].errors;
      return n;
    endfunction

    function int checks();
      int n = 0;
      foreach (slice[s]) n += slice[s].checks;
      return n;
    endfunction

  endclass

endpackage
