// ----------------------------------------------------------------------------
// pow_slice_completion.sv  Completion buffer for releases and completions
// ----------------------------------------------------------------------------
module pow_slice_completion
  import pow_pkg::*;
(
  input  logic               clk,
  input  logic               rst_n,
  input  logic               scan_en,
  input  logic               even_cycle,

  // Completions from the top
  input  logic               cpl_valid,
  input  logic               cpl_release,
  input  logic [ENTRY_W-1:0] cpl_entry,
  input  logic [SLOT_W-1:0]  cpl_slot,
  input  logic [DESC_W-1:0]  cpl_desc,
  output logic               cpl_credit,

  // Head in the completion slot
  output logic               head_go,
  output logic               head_release,
  output logic [ENTRY_W-1:0] head_entry,
  output logic [SLOT_W-1:0]  head_slot,

  // Descriptor of the completion looked up in the last slot
  output logic [DESC_W-1:0]  last_desc
);

  localparam int DEPTH = CPL_CREDITS;

  logic [1:0]         write_pointer;
  logic [1:0]         read_pointer;
  logic [1:0]         last_pointer;
  logic [2:0]         count;
  logic               accepted;
  logic [DEPTH-1:0]   desc_clk;
  logic [DEPTH-1:0]   release_slot;
  logic [ENTRY_W-1:0] entry_slot [DEPTH];
  logic [SLOT_W-1:0]  slot_slot  [DEPTH];
  logic [DESC_W-1:0]  desc_slot  [DEPTH];

  // Buffer write
  assign accepted = cpl_valid && (count != 3'(DEPTH));

  for (genvar i = 0; i < DEPTH; i++) begin : g_slot
    logic write_here;

    assign write_here = accepted && (write_pointer == 2'(i));

    // A release carries no descriptor, so only completions clock the data
    pow_clock_gate u_gate (
      .clk         (clk),
      .enable      (write_here && !cpl_release),
      .test_enable (scan_en),
      .gated_clk   (desc_clk[i])
    );

    logic [DESC_W-1:0] desc_q;

    always_ff @(posedge desc_clk[i]) begin
      desc_q <= cpl_desc;
    end

    assign desc_slot[i] = desc_q;

    always_ff @(posedge clk) begin
      if (write_here) begin
        release_slot[i] <= cpl_release;
        entry_slot[i]   <= cpl_entry;
        slot_slot[i]    <= cpl_slot;
      end
    end
  end

  // One completion in every odd cycle
  assign head_go      = !even_cycle && (count != 3'd0);
  assign head_release = release_slot[read_pointer];
  assign head_entry   = entry_slot[read_pointer];
  assign head_slot    = slot_slot[read_pointer];

  // The reorder write follows in the next cycle. A new completion can reuse
  // the slot no earlier than the edge that ends that cycle.
  assign last_desc = desc_slot[last_pointer];

  always_ff @(posedge clk) begin
    if (head_go) begin
      last_pointer <= read_pointer;
    end
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= 2'd0;
      read_pointer  <= 2'd0;
      count         <= 3'd0;
      cpl_credit    <= 1'b0;
    end else begin
      if (accepted) begin
        write_pointer <= write_pointer + 2'd1;
      end

      if (head_go) begin
        read_pointer <= read_pointer + 2'd1;
      end

      count      <= count + 3'(accepted) - 3'(head_go);
      cpl_credit <= head_go;
    end
  end

endmodule
