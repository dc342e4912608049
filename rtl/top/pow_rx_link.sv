// ----------------------------------------------------------------------------
// pow_rx_link.sv  Cluster receive link, framing and beat buffer
// ----------------------------------------------------------------------------
module pow_rx_link
  import pow_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 scan_en,

  // Receive pins
  input  logic                 rx_valid,
  input  logic [BEAT_W-1:0]    rx_data,
  input  logic [RX_SIDE_W-1:0] rx_side,
  output logic                 rx_credit,

  // Head of the beat buffer
  output logic                 head_valid,
  output logic                 head_release,
  output logic                 head_complete,
  output logic [SLICE_W-1:0]   head_slice,
  output logic [ENTRY_W-1:0]   head_entry,
  output logic [SLOT_W-1:0]    head_slot,
  output logic [BEAT_W-1:0]    head_data,
  input  logic                 pop,

  // Errors
  output logic                 error_framing,
  output logic                 error_credit
);

  localparam int KEEP_W    = RX_SIDE_W - CORE_IDX_W;
  localparam int BEAT_BITS = BEAT_W + KEEP_W;
  localparam int INDEX_W   = $clog2(RX_CREDITS);
  localparam int COUNT_W   = $clog2(RX_CREDITS + 1);

  logic                 in_valid;
  logic [BEAT_W-1:0]    in_data;
  logic [RX_SIDE_W-1:0] in_side;
  logic                 in_first;
  logic                 in_release;

  logic                 half;
  logic                 accepted;
  logic                 store;
  logic                 drop;
  logic                 credit_usable;
  logic [COUNT_W-1:0]   held_credits;
  logic [COUNT_W-1:0]   owed_credits;

  logic [BEAT_BITS-1:0] storage [RX_CREDITS];
  logic [INDEX_W:0]     write_index;
  logic [RX_CREDITS-1:0] read_onehot;
  logic [INDEX_W:0]     count;
  logic [1:0]           freed;
  logic [KEEP_W-1:0]    behind_side;
  logic [KEEP_W-1:0]    side_next;
  logic                 side_load;
  logic [KEEP_W-1:0]    stored_side;
  logic [KEEP_W-1:0]    head_side;

  // Pin registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_valid <= 1'b0;
    end else begin
      in_valid <= rx_valid;
    end
  end

  always_ff @(posedge clk) begin
    in_data <= rx_data;
    in_side <= rx_side;
  end

  assign in_first = in_side[RX_SIDE_W-1];

  assign in_release = in_side[RX_SIDE_W-2];

  // A beat without a credit is not stored; a misframed beat is dropped and its credit returned
  assign accepted = in_valid & (held_credits != '0);

  assign drop = accepted & (in_first == half);

  assign store = accepted & ~drop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      half          <= 1'b0;
      error_framing <= 1'b0;
      error_credit  <= 1'b0;
    end else begin
      if (store) begin
        half <= in_first & ~in_release;
      end

      error_framing <= drop;
      error_credit  <= in_valid & (held_credits == '0);
    end
  end

  // Credits held by the cluster and credits still to return. The cluster
  // can send with a pulse from the cycle after it, and that beat reaches
  // in_valid one cycle later again, so the pulse is counted as held only from
  // that cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_credits  <= '0;
      owed_credits  <= COUNT_W'(RX_CREDITS);
      rx_credit     <= 1'b0;
      credit_usable <= 1'b0;
      freed         <= '0;
    end else begin
      rx_credit <= (owed_credits != '0);

      credit_usable <= rx_credit;

      held_credits <= held_credits + COUNT_W'(credit_usable) - COUNT_W'(accepted);

      owed_credits <= owed_credits - COUNT_W'(owed_credits != '0) + COUNT_W'(freed);

      freed <= {1'b0, pop} + {1'b0, drop};
    end
  end

  // Beat buffer, one clock gate per entry
  for (genvar e = 0; e < RX_CREDITS; e++) begin : g_entry
    logic entry_enable;
    logic entry_clk;

    assign entry_enable = store & (write_index[INDEX_W-1:0] == INDEX_W'(e));

    pow_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_enable),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    logic [BEAT_BITS-1:0] value;

    always_ff @(posedge entry_clk) begin
      value <= {in_side[RX_SIDE_W-1:CORE_IDX_W], in_data};
    end

    assign storage[e] = value;
  end

  // The fill level is kept in a register of its own, so the router's offer
  // starts from flops rather than from a pointer difference
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_onehot <= RX_CREDITS'(1);
      count       <= '0;
    end else begin
      if (store) begin
        write_index <= write_index + 1'b1;
      end

      if (pop) begin
        read_onehot <= {read_onehot[RX_CREDITS-2:0], read_onehot[RX_CREDITS-1]};
      end

      count <= count + (INDEX_W + 1)'(store) - (INDEX_W + 1)'(pop);
    end
  end

  // Head data, read through the one-hot pointer
  always_comb begin
    head_data = '0;

    for (int e = 0; e < RX_CREDITS; e++) begin
      if (read_onehot[e]) begin
        head_data = head_data | storage[e][BEAT_W-1:0];
      end
    end
  end

  // The head's sideband is kept in a register of its own, so that the
  // router's choice starts from flops. It takes the sideband of the entry
  // behind the head on a pop, or that of the arriving beat when the buffer
  // holds no other.
  always_comb begin
    behind_side = '0;

    for (int e = 0; e < RX_CREDITS; e++) begin
      if (read_onehot[(e + RX_CREDITS - 1) % RX_CREDITS]) begin
        behind_side = behind_side | storage[e][BEAT_BITS-1:BEAT_W];
      end
    end
  end

  assign side_load = (count == '0) | pop;

  assign side_next = (pop & (count > (INDEX_W + 1)'(1))) ? behind_side : in_side[RX_SIDE_W-1:CORE_IDX_W];

  always_ff @(posedge clk) begin
    if (side_load) begin
      stored_side <= side_next;
    end
  end

  // The sideband of an empty buffer is masked, so no choice in the router
  // reads an entry that was never written
  assign head_side = head_valid ? stored_side : '0;

  assign head_valid = (count != '0);

  assign head_release = head_side[KEEP_W-2];

  // A completion is offered only when its second beat is in the buffer too
  assign head_complete = head_release | (count > (INDEX_W + 1)'(1));

  assign head_slice = head_side[KEEP_W-3 -: SLICE_W];

  assign head_entry = head_side[SLOT_W +: ENTRY_W];

  assign head_slot = head_side[SLOT_W-1:0];

endmodule
