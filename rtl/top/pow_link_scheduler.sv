// ----------------------------------------------------------------------------
// pow_link_scheduler.sv  Oldest-head pick and core choice per link
// ----------------------------------------------------------------------------
module pow_link_scheduler
  import pow_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,

  // Arrivals in the dispatch queues
  input  logic [SLICES-1:0]                    dsp_valid,

  // Free-core reports of the clusters
  input  logic [CLUSTERS-1:0]                  rx_free,
  input  logic [CLUSTERS-1:0][CORE_IDX_W-1:0]  rx_free_core,
  input  logic [CLUSTERS-1:0]                  cluster_enable,

  // Link selections, held for the two beats
  output logic [CLUSTERS-1:0]                  select_valid,
  output logic [CLUSTERS-1:0][SLICES-1:0]      select_onehot,
  output logic [CLUSTERS-1:0][SLICE_W-1:0]     select_slice,
  output logic [CLUSTERS-1:0][CORE_IDX_W-1:0]  select_core,

  // Queue reads and core assignments
  output logic                                 read_high,
  output logic [SLICES-1:0]                    read_done,
  output logic [SLICES-1:0]                    asg_pick,
  output logic [SLICES-1:0][CORE_W-1:0]        asg_pick_core,

  // Status
  output logic [CLUSTERS-1:0][CORES_PER_CLUSTER-1:0] free_cores,
  output logic                                 error_free_report
);

  // Entries are stamped with a count of the cycles that had an arrival, and
  // stamps are compared modulo their range. The oldest descriptor present is
  // always a head, and a younger one leaves before it only beside one of the
  // DSP_CREDITS - 1 ahead of it in its own queue, or from its own arrival
  // cycle. The descriptors present at once therefore span at most WINDOW
  // stamps, which must stay under half the range.
  localparam int WINDOW  = SLICES * DSP_CREDITS + (DSP_CREDITS - 1) * (CLUSTERS - 1);
  localparam int STAMP_W = $clog2(WINDOW) + 1;
  localparam int INDEX_W = $clog2(DSP_CREDITS);
  localparam int COUNT_W = $clog2(DSP_CREDITS + 1);
  localparam int RANK_W  = $clog2(SLICES);

  logic                                        pick_cycle;
  logic [CLUSTERS-1:0]                         enable;
  logic [SLICES-1:0]                           arrival;
  logic [CLUSTERS-1:0]                         report_valid;
  logic [CLUSTERS-1:0][CORE_IDX_W-1:0]         report_core;

  logic [COUNT_W-1:0]                          count [SLICES];
  logic [INDEX_W-1:0]                          head [SLICES];
  logic [INDEX_W-1:0]                          tail [SLICES];
  logic [STAMP_W-1:0]                          stamp_now;
  logic [STAMP_W-1:0]                          stamp [SLICES][DSP_CREDITS];
  logic [SLICES-1:0]                           head_valid;
  logic [STAMP_W-1:0]                          head_stamp [SLICES];
  logic [INDEX_W-1:0]                          next_head [SLICES];
  logic [STAMP_W-1:0]                          stamp_gap;
  logic                                        j_first;
  logic [SLICES-1:0][SLICES-1:0]               older;
  logic [RANK_W-1:0]                           rank [SLICES];

  logic [CLUSTERS-1:0]                         link_ready;
  logic [1:0]                                  link_rank [CLUSTERS];
  logic [CLUSTERS-1:0][SLICES-1:0]             pick;
  logic [CLUSTERS-1:0]                         link_picks;
  logic [SLICES-1:0]                           pop;
  logic [CLUSTERS-1:0][CORE_IDX_W-1:0]         lowest_core;
  logic [CLUSTERS-1:0][CORES_PER_CLUSTER-1:0]  lowest_onehot;
  logic [CLUSTERS-1:0][CORES_PER_CLUSTER-1:0]  report_onehot;

  logic [SLICES-1:0]                           plan_candidate;
  logic [RANK_W-1:0]                           plan_rank [SLICES];
  logic [CLUSTERS-1:0]                         plan_ready;
  logic [1:0]                                  plan_link_rank [CLUSTERS];
  logic [CLUSTERS-1:0][CORE_IDX_W-1:0]         plan_core;
  logic [CLUSTERS-1:0][CORES_PER_CLUSTER-1:0]  plan_onehot;

  // Pick phase, every link starts a descriptor in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pick_cycle <= 1'b0;
    end else begin
      pick_cycle <= ~pick_cycle;
    end
  end

  // Arrival notes, free-core reports and the enable from the register block
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arrival      <= '0;
      report_valid <= '0;
      enable       <= '0;
    end else begin
      arrival      <= dsp_valid;
      report_valid <= rx_free;
      enable       <= cluster_enable;
    end
  end

  always_ff @(posedge clk) begin
    report_core <= rx_free_core;
  end

  // Arrival stamp, shared by every arrival of one cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stamp_now <= '0;
    end else if (arrival != '0) begin
      stamp_now <= stamp_now + 1'b1;
    end
  end

  // Head pointers of every queue
  for (genvar i = 0; i < SLICES; i++) begin : g_head
    assign head_valid[i] = (count[i] != '0);

    assign next_head[i] = head[i] + 1'b1;

    assign tail[i] = head[i] + count[i][INDEX_W-1:0];
  end

  // Queue j is older than queue i, ties to the lower slice
  always_comb begin
    older     = '0;
    stamp_gap = '0;
    j_first   = 1'b0;

    for (int j = 0; j < SLICES; j++) begin
      for (int i = j + 1; i < SLICES; i++) begin
        stamp_gap = head_stamp[i] - head_stamp[j];
        j_first   = ~stamp_gap[STAMP_W-1];

        older[j][i] = head_valid[j] & (~head_valid[i] | j_first);
        older[i][j] = head_valid[i] & (~head_valid[j] | ~j_first);
      end
    end
  end

  // Number of older heads
  always_comb begin
    for (int i = 0; i < SLICES; i++) begin
      rank[i] = '0;

      for (int j = 0; j < SLICES; j++) begin
        rank[i] = rank[i] + RANK_W'(older[j][i]);
      end
    end
  end

  // Links with a free core, ordered by link number
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      link_ready[c] = enable[c] & (free_cores[c] != '0);
    end

    for (int c = 0; c < CLUSTERS; c++) begin
      link_rank[c] = '0;

      for (int k = 0; k < c; k++) begin
        link_rank[c] = link_rank[c] + 2'(link_ready[k]);
      end
    end
  end

  // Plan in the cycle before each pick; heads and chosen cores cannot change in between
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      plan_candidate <= '0;
      plan_ready     <= '0;
    end else if (~pick_cycle) begin
      plan_candidate <= head_valid;
      plan_ready     <= link_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (~pick_cycle) begin
      plan_rank      <= rank;
      plan_link_rank <= link_rank;
      plan_core      <= lowest_core;
      plan_onehot    <= lowest_onehot;
    end
  end

  // The n-th ready link takes the n-th oldest head, so no head is taken twice
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      for (int i = 0; i < SLICES; i++) begin
        pick[c][i] = pick_cycle & plan_ready[c] & plan_candidate[i] & (plan_rank[i] == RANK_W'(plan_link_rank[c]));
      end

      link_picks[c] = |pick[c];
    end

    for (int i = 0; i < SLICES; i++) begin
      pop[i] = 1'b0;

      for (int c = 0; c < CLUSTERS; c++) begin
        pop[i] = pop[i] | pick[c][i];
      end
    end
  end

  // Lowest free core of each cluster
  always_comb begin
    for (int c = 0; c < CLUSTERS; c++) begin
      lowest_core[c]   = '0;
      lowest_onehot[c] = '0;

      for (int k = CORES_PER_CLUSTER - 1; k >= 0; k--) begin
        if (free_cores[c][k]) begin
          lowest_core[c]   = CORE_IDX_W'(k);
          lowest_onehot[c] = CORES_PER_CLUSTER'(1) << k;
        end
      end

      report_onehot[c] = report_valid[c] ? (CORES_PER_CLUSTER'(1) << report_core[c]) : '0;
    end
  end

  // Queue state
  for (genvar i = 0; i < SLICES; i++) begin : g_queue
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        count[i] <= '0;
        head[i]  <= '0;
      end else begin
        count[i] <= count[i] + COUNT_W'(arrival[i]) - COUNT_W'(pop[i]);

        if (pop[i]) begin
          head[i] <= head[i] + 1'b1;
        end
      end
    end

    // Head stamp kept in its own register, so the plan needs no read of the stamp array
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_stamp[i] <= '0;
      end else if (pop[i] & arrival[i] & (count[i] == COUNT_W'(1))) begin
        head_stamp[i] <= stamp_now;
      end else if (pop[i]) begin
        head_stamp[i] <= stamp[i][next_head[i]];
      end else if (arrival[i] & (count[i] == '0)) begin
        head_stamp[i] <= stamp_now;
      end
    end

    for (genvar e = 0; e < DSP_CREDITS; e++) begin : g_stamp
      always_ff @(posedge clk) begin
        if (!rst_n) begin
          stamp[i][e] <= '0;
        end else if (arrival[i] & (tail[i] == INDEX_W'(e))) begin
          stamp[i][e] <= stamp_now;
        end
      end
    end
  end

  // Core state, counted from zero after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_cores        <= '0;
      error_free_report <= 1'b0;
    end else begin
      for (int c = 0; c < CLUSTERS; c++) begin
        free_cores[c] <= (free_cores[c] & ~(link_picks[c] ? plan_onehot[c] : '0)) | report_onehot[c];
      end

      error_free_report <= 1'b0;

      for (int c = 0; c < CLUSTERS; c++) begin
        if ((report_onehot[c] & free_cores[c]) != '0) begin
          error_free_report <= 1'b1;
        end

        // A core index past the cluster's last core is dropped and flagged
        if (report_valid[c] && (report_core[c] >= CORE_IDX_W'(CORES_PER_CLUSTER))) begin
          error_free_report <= 1'b1;
        end
      end
    end
  end

  // Selections, loaded in the pick cycle and held for both beats
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= '0;
    end else if (pick_cycle) begin
      select_valid <= link_picks;
    end
  end

  // Reset too, so that the transmit sideband is defined from the first cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_onehot <= '0;
      select_core   <= '0;
      select_slice  <= '0;
    end else if (pick_cycle) begin
      for (int c = 0; c < CLUSTERS; c++) begin
        select_onehot[c] <= pick[c];
        select_core[c]   <= plan_core[c];
        select_slice[c]  <= '0;

        for (int i = 0; i < SLICES; i++) begin
          if (pick[c][i]) begin
            select_slice[c] <= SLICE_W'(i);
          end
        end
      end
    end
  end

  // Low beat in the cycle after the pick, high beat in the next pick cycle.
  // The queue controls come from registers, because the queues stand along
  // the column: the assignment for the low beat is loaded with the pick, and
  // the pop for the high beat in the cycle before it.
  assign read_high = pick_cycle;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= '0;
      asg_pick  <= '0;
    end else begin
      for (int i = 0; i < SLICES; i++) begin
        read_done[i] <= 1'b0;
        asg_pick[i]  <= pop[i];

        for (int c = 0; c < CLUSTERS; c++) begin
          if (~pick_cycle & select_valid[c] & select_onehot[c][i]) begin
            read_done[i] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int i = 0; i < SLICES; i++) begin
      asg_pick_core[i] <= '0;

      for (int c = 0; c < CLUSTERS; c++) begin
        if (pick[c][i]) begin
          asg_pick_core[i] <= {2'(c), plan_core[c]};
        end
      end
    end
  end

endmodule
