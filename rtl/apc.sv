// Port list fixed ahead of the units; the body is filled in as the units land.
module apc #(
  parameter int PREFETCH_DEPTH = 40,
  parameter int SCAN_CHAINS = 16
) (
  // clocks, resets, test
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   noc_clk,
  input  logic                   noc_rst_n,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in,
  output logic [SCAN_CHAINS-1:0] scan_out,

  // scheduler requests, west
  input  logic                   sched_req_valid,
  output logic                   sched_req_ready,
  input  logic [63:0]            sched_req_data,

  // scheduler prefetch hints, west
  input  logic                   sched_hint_valid,
  output logic                   sched_hint_ready,
  input  logic [47:0]            sched_hint_data,

  // lookup responses, east
  output logic                   cmp_resp_valid,
  input  logic                   cmp_resp_ready,
  output logic [39:0]            cmp_resp_data,

  // releases, east
  input  logic                   cmp_rel_valid,
  output logic                   cmp_rel_ready,
  input  logic [31:0]            cmp_rel_data,

  // frame-ready queries, east
  input  logic                   cmp_q0_valid,
  input  logic [9:0]             cmp_q0_frame,
  output logic                   cmp_q0_ans_valid,
  output logic                   cmp_q0_ans_filled,
  output logic                   cmp_q0_ans_failed,
  input  logic                   cmp_q1_valid,
  input  logic [9:0]             cmp_q1_frame,
  output logic                   cmp_q1_ans_valid,
  output logic                   cmp_q1_ans_filled,
  output logic                   cmp_q1_ans_failed,

  // fill descriptors, north, noc_clk
  output logic                   dma_desc_valid,
  input  logic                   dma_desc_ready,
  output logic [127:0]           dma_desc_data,

  // fill completions, north, noc_clk
  input  logic                   dma_cpl_valid,
  output logic                   dma_cpl_ready,
  input  logic [15:0]            dma_cpl_data
);

endmodule
