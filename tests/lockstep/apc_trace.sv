`timescale 1ns/1ps
// Output ports of apc on every rising edge of their clock, for the lockstep comparison
module apc_lockstep_trace (
  input logic         clk,
  input logic         noc_clk,
  input logic [15:0]  scan_out,
  input logic         sched_req_ready,
  input logic         sched_hint_ready,
  input logic         cmp_resp_valid,
  input logic [39:0]  cmp_resp_data,
  input logic         cmp_rel_ready,
  input logic         cmp_q0_ans_valid,
  input logic         cmp_q0_ans_filled,
  input logic         cmp_q0_ans_failed,
  input logic         cmp_q1_ans_valid,
  input logic         cmp_q1_ans_filled,
  input logic         cmp_q1_ans_failed,
  input logic         dma_desc_valid,
  input logic [127:0] dma_desc_data,
  input logic         dma_cpl_ready
);

  int trace_file = 0;
  longint clk_edges = 0;
  longint noc_edges = 0;

  initial begin
    string path;
    if (!$value$plusargs("lockstep_trace=%s", path)) $fatal(1, "apc_lockstep_trace: no +lockstep_trace=FILE");
    trace_file = $fopen(path, "w");
    if (trace_file == 0) $fatal(1, "apc_lockstep_trace: cannot write %s", path);
    $fdisplay(trace_file, "ports clk scan_out sched_req_ready sched_hint_ready cmp_resp_valid cmp_resp_data cmp_rel_ready",
              " cmp_q0_ans_valid cmp_q0_ans_filled cmp_q0_ans_failed cmp_q1_ans_valid cmp_q1_ans_filled cmp_q1_ans_failed");
    $fdisplay(trace_file, "ports noc_clk dma_desc_valid dma_desc_data dma_cpl_ready");
  end

  // Sampled ahead of the design's flops on the same edge, as the bench's monitors see them

  always @(posedge clk) begin
    clk_edges++;
    $fdisplay(trace_file, "clk %0d %0.3f %h %b %b %b %h %b %b %b %b %b %b %b", clk_edges, $realtime, scan_out, sched_req_ready,
              sched_hint_ready, cmp_resp_valid, cmp_resp_data, cmp_rel_ready, cmp_q0_ans_valid, cmp_q0_ans_filled,
              cmp_q0_ans_failed, cmp_q1_ans_valid, cmp_q1_ans_filled, cmp_q1_ans_failed);
  end

  always @(posedge noc_clk) begin
    noc_edges++;
    $fdisplay(trace_file, "noc_clk %0d %0.3f %b %h %b", noc_edges, $realtime, dma_desc_valid, dma_desc_data, dma_cpl_ready);
  end

  final $fclose(trace_file);

endmodule

bind apc apc_lockstep_trace u_lockstep_trace (.*);
