// Filled and failed bit of every frame, with the two frame query ports.
// A row holds the eight frames of one set and is clocked only when a clear
// from directory write-back, a completion from fill, or reset touches it.
// Directory reads one row in IS, and each query port reads one frame.
module apc_scoreboard
  import apc_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  // row read for directory IS
  input  logic [SET_BITS-1:0]   sb_row_set,
  output logic [WAYS-1:0]       sb_row_filled,
  output logic [WAYS-1:0]       sb_row_failed,

  // allocation clear from directory WB
  input  logic                  sb_clr_valid,
  input  logic [FRAME_BITS-1:0] sb_clr_frame,

  // completion from fill
  input  logic                  sb_set_valid,
  input  logic [FRAME_BITS-1:0] sb_set_frame,
  input  logic                  sb_set_failed,

  // compute-side queries
  input  logic                  cmp_q0_valid,
  input  logic [FRAME_BITS-1:0] cmp_q0_frame,
  output logic                  cmp_q0_ans_valid,
  output logic                  cmp_q0_ans_filled,
  output logic                  cmp_q0_ans_failed,
  input  logic                  cmp_q1_valid,
  input  logic [FRAME_BITS-1:0] cmp_q1_frame,
  output logic                  cmp_q1_ans_valid,
  output logic                  cmp_q1_ans_filled,
  output logic                  cmp_q1_ans_failed
);

  localparam int ROWS = 1 << SET_BITS;

  // Way masks of the clear and the completion
  // Reset is folded into the clear, so each bit needs one gate in front of
  // its flop.
  logic [WAYS-1:0] clear_ways;
  logic [WAYS-1:0] set_filled_ways;
  logic [WAYS-1:0] set_failed_ways;

  assign clear_ways = rst ? '1 : WAYS'(1) << sb_clr_frame[WAY_BITS-1:0];
  assign set_filled_ways = (rst || sb_set_failed) ? '0 : WAYS'(1) << sb_set_frame[WAY_BITS-1:0];
  assign set_failed_ways = (rst || !sb_set_failed) ? '0 : WAYS'(1) << sb_set_frame[WAY_BITS-1:0];

  // Rows
  logic [WAYS-1:0] row_filled [ROWS];
  logic [WAYS-1:0] row_failed [ROWS];

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic            row_clk;
    logic            clear_here;
    logic            set_here;
    logic [WAYS-1:0] keep;
    logic [WAYS-1:0] filled;
    logic [WAYS-1:0] failed;

    assign clear_here = rst || (sb_clr_valid && sb_clr_frame[FRAME_BITS-1:WAY_BITS] == SET_BITS'(row));
    assign set_here = sb_set_valid && sb_set_frame[FRAME_BITS-1:WAY_BITS] == SET_BITS'(row);
    assign keep = ~(clear_here ? clear_ways : '0);

    apc_clock_gate u_gate (
      .clk        (clk),
      .enable     (clear_here || set_here),
      .test_enable(scan_en),
      .gated_clk  (row_clk)
    );

    always_ff @(posedge row_clk) begin
      filled <= (filled & keep) | (set_here ? set_filled_ways : '0);
      failed <= (failed & keep) | (set_here ? set_failed_ways : '0);
    end

    assign row_filled[row] = filled;
    assign row_failed[row] = failed;
  end

  assign sb_row_filled = row_filled[sb_row_set];
  assign sb_row_failed = row_failed[sb_row_set];

  // Query port registers
  logic                  query0_valid;
  logic [FRAME_BITS-1:0] query0_frame;
  logic                  query1_valid;
  logic [FRAME_BITS-1:0] query1_frame;

  always_ff @(posedge clk) begin
    query0_valid <= cmp_q0_valid;
    query0_frame <= cmp_q0_frame;
    query1_valid <= cmp_q1_valid;
    query1_frame <= cmp_q1_frame;
  end

  // Answers
  // Without a query both answer bits are 0, so no frame input that is not valid reaches them.
  // A query registered at the edge that ends its cycle reads the rows after
  // every update of that edge, so no same-edge bypass is needed.
  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_q0_ans_valid <= 1'b0;
      cmp_q0_ans_filled <= 1'b0;
      cmp_q0_ans_failed <= 1'b0;
      cmp_q1_ans_valid <= 1'b0;
      cmp_q1_ans_filled <= 1'b0;
      cmp_q1_ans_failed <= 1'b0;
    end else begin
      cmp_q0_ans_valid <= query0_valid;
      cmp_q0_ans_filled <= query0_valid & row_filled[query0_frame[FRAME_BITS-1:WAY_BITS]][query0_frame[WAY_BITS-1:0]];
      cmp_q0_ans_failed <= query0_valid & row_failed[query0_frame[FRAME_BITS-1:WAY_BITS]][query0_frame[WAY_BITS-1:0]];
      cmp_q1_ans_valid <= query1_valid;
      cmp_q1_ans_filled <= query1_valid & row_filled[query1_frame[FRAME_BITS-1:WAY_BITS]][query1_frame[WAY_BITS-1:0]];
      cmp_q1_ans_failed <= query1_valid & row_failed[query1_frame[FRAME_BITS-1:WAY_BITS]][query1_frame[WAY_BITS-1:0]];
    end
  end

  // Checks
  // A filling frame is never a victim, so a clear and a completion never
  // meet on one frame.
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(sb_clr_valid && sb_set_valid && sb_clr_frame == sb_set_frame));
    end
  end

endmodule
