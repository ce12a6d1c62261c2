// Release port of the compute side and the release queue read by issue.
// The queue keeps releases in arrival order with the oldest in entry 0. Issue
// may take any subset of entries on one edge, and the rest move up to close
// the gaps while a new release from the port register joins at the tail.
module apc_release
  import apc_pkg::*;
(
  input  logic                                       clk,
  input  logic                                       rst,
  input  logic                                       rst_ready,
  input  logic                                       scan_en,
  input  logic                                       sweep_busy,

  // compute-side releases
  input  logic                                       cmp_rel_valid,
  output logic                                       cmp_rel_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [31:10] are reserved and ignored on receipt.
  input  logic [31:0]                                cmp_rel_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // queue to issue
  output logic [REL_QUEUE_DEPTH-1:0]                 rel_valid,
  output logic [REL_QUEUE_DEPTH-1:0][FRAME_BITS-1:0] rel_frame,
  input  logic [REL_QUEUE_DEPTH-1:0]                 rel_pop
);

  localparam int DEPTH = REL_QUEUE_DEPTH;

  // Port register
  // The pins go straight into flops, and the ready shown in the same cycle
  // qualifies the valid.
  logic                  port_offered;
  logic                  port_ready_shown;
  logic [FRAME_BITS-1:0] port_frame;
  logic                  port_valid;

  always_ff @(posedge clk) begin
    port_offered <= cmp_rel_valid;
    port_ready_shown <= cmp_rel_ready;
    port_frame <= cmp_rel_data[FRAME_BITS-1:0];
  end

  assign port_valid = port_offered && port_ready_shown;

  // Compaction
  // A staying entry moves towards entry 0 by the number of releases that
  // leave ahead of it. That number is a one-hot prefix count of rel_pop in
  // log2(DEPTH) levels, and each place picks its entry with a one-hot select,
  // because rel_pop comes late out of the coalescing compare in issue and a
  // binary count feeding shift stages is several levels deeper.
  localparam int LEVELS = $clog2(DEPTH);

  logic [DEPTH-1:0]            staying;
  logic [DEPTH-1:0][DEPTH-1:0] popped [LEVELS + 1];
  logic [DEPTH-1:0][DEPTH-1:0] popped_ahead;
  logic [DEPTH-1:0][DEPTH-1:0] source;

  // One-hot count of the sum of two one-hot counts
  function automatic logic [DEPTH-1:0] onehot_sum(input logic [DEPTH-1:0] a, input logic [DEPTH-1:0] b);
    logic [DEPTH-1:0] sum;
    sum = '0;
    for (int k = 0; k < DEPTH; k++) begin
      for (int x = 0; x <= k; x++) begin
        sum[k] = sum[k] | (a[x] & b[k - x]);
      end
    end
    return sum;
  endfunction

  assign staying = rel_valid & ~rel_pop;

  // popped[level][slot] counts rel_pop over the 2**level entries ending at slot
  // and popped_ahead[slot] over every entry ahead of slot. A count of DEPTH
  // falls off the top, which only popped[LEVELS][DEPTH-1] can reach and
  // nothing reads.
  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      popped[0][slot] = rel_pop[slot] ? DEPTH'(2) : DEPTH'(1);
    end
    for (int level = 0; level < LEVELS; level++) begin
      for (int slot = 0; slot < DEPTH; slot++) begin
        popped[level + 1][slot] = popped[level][slot];
        if (slot >= (1 << level)) begin
          popped[level + 1][slot] = onehot_sum(popped[level][slot], popped[level][slot - (1 << level)]);
        end
      end
    end
    popped_ahead[0] = DEPTH'(1);
    for (int slot = 1; slot < DEPTH; slot++) begin
      popped_ahead[slot] = popped[LEVELS][slot - 1];
    end
  end

  // source[place][slot]: entry slot moves to place
  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      source[place] = '0;
      for (int slot = place; slot < DEPTH; slot++) begin
        source[place][slot] = staying[slot] && popped_ahead[slot][slot - place];
      end
    end
  end

  // Next contents
  // The staying entries now sit in order from entry 0, and the new release
  // goes into the first entry behind them.
  logic [DEPTH-1:0]                 kept;
  logic [DEPTH-1:0]                 after_kept;
  logic [DEPTH-1:0][FRAME_BITS-1:0] moved;
  logic [DEPTH-1:0][FRAME_BITS-1:0] frame_next;
  logic [DEPTH-1:0]                 valid_next;

  always_comb begin
    for (int place = 0; place < DEPTH; place++) begin
      kept[place] = |source[place];
      moved[place] = '0;
      for (int slot = 0; slot < DEPTH; slot++) begin
        moved[place] = moved[place] | (rel_frame[slot] & {FRAME_BITS{source[place][slot]}});
      end
    end
  end

  assign after_kept = ~kept & {kept[DEPTH-2:0], 1'b1};

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      frame_next[slot] = kept[slot] ? moved[slot] : port_frame;
      valid_next[slot] = kept[slot] || (port_valid && after_kept[slot]);
    end
  end

  // Queue entries
  // An entry is clocked when a release at or ahead of it leaves, or when it
  // is the tail that the new release fills.
  logic [DEPTH-1:0] leaving_ahead;
  logic [DEPTH-1:0] at_tail;
  logic             leaving;

  always_comb begin
    leaving = 1'b0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      leaving = leaving || rel_pop[slot];
      leaving_ahead[slot] = leaving;
    end
  end

  assign at_tail = rel_valid ^ {rel_valid[DEPTH-2:0], 1'b1};

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic                  entry_clk;
    logic                  valid;
    logic [FRAME_BITS-1:0] frame;

    apc_clock_gate u_gate (
      .clk        (clk),
      .enable     (rst || leaving_ahead[slot] || (port_valid && at_tail[slot])),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (rst) begin
        valid <= 1'b0;
      end else begin
        valid <= valid_next[slot];
      end
      frame <= frame_next[slot];
    end

    assign rel_valid[slot] = valid;
    assign rel_frame[slot] = frame;
  end

  // Ready for the next cycle
  // A release accepted next cycle enters the queue one edge later, so ready
  // needs room for it plus the release that may be accepted in this cycle.
  logic ready_next;

  assign ready_next = !sweep_busy && !(cmp_rel_ready ? valid_next[DEPTH-2] : valid_next[DEPTH-1]);

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      cmp_rel_ready <= 1'b0;
    end else begin
      cmp_rel_ready <= ready_next;
    end
  end

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert ((rel_pop & ~rel_valid) == '0);
      assert (!(port_valid && &kept));
      assert ($countones(kept) == $countones(staying));
      assert ((kept & (kept + 1'b1)) == '0);
      for (int place = 0; place < DEPTH; place++) begin
        assert ($countones(source[place]) <= 1);
      end
      assert ((rel_valid & (rel_valid + 1'b1)) == '0);
    end else if (!rst_ready) begin
      assert (sweep_busy);
    end
  end

endmodule
