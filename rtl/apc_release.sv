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

  // Places after compaction
  // An entry that stays moves to the place given by the number of staying
  // entries ahead of it. The new release goes behind all of them.
  logic [DEPTH-1:0]      staying;
  logic [DEPTH-1:0][2:0] place;
  logic [3:0]            stay_count;
  logic [3:0]            count_next;

  assign staying = rel_valid & ~rel_pop;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      place[slot] = '0;
      for (int ahead = 0; ahead < DEPTH; ahead++) begin
        if (ahead < slot) begin
          place[slot] = place[slot] + {2'b00, staying[ahead]};
        end
      end
    end
  end

  always_comb begin
    stay_count = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      stay_count = stay_count + {3'b000, staying[slot]};
    end
  end

  assign count_next = stay_count + {3'b000, port_valid};

  // Next contents
  logic [DEPTH-1:0][FRAME_BITS-1:0] frame_next;
  logic [DEPTH-1:0]                 valid_next;

  always_comb begin
    for (int slot = 0; slot < DEPTH; slot++) begin
      frame_next[slot] = '0;
      for (int source = 0; source < DEPTH; source++) begin
        if (source >= slot && staying[source] && place[source] == 3'(slot)) begin
          frame_next[slot] = frame_next[slot] | rel_frame[source];
        end
      end
      if (port_valid && stay_count == 4'(slot)) begin
        frame_next[slot] = frame_next[slot] | port_frame;
      end
      valid_next[slot] = count_next > 4'(slot);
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
      assert (!(port_valid && stay_count == 4'(DEPTH)));
      assert ((rel_valid & (rel_valid + 1'b1)) == '0);
    end else if (!rst_ready) begin
      assert (sweep_busy);
    end
  end

endmodule
