`timescale 1ns/1ps
// Four-state check that no control output of apc is unknown from reset on.
// We simulate the synthesized netlist, because Icarus cannot elaborate the
// RTL: it aborts on a member select of an unpacked struct array in
// apc_prefetch and rejects loop-variable indices in apc_issue, apc_release,
// apc_victim and apc_directory.
module apc_xcheck_tb;

  // Timing
  localparam real CLK_PERIOD = 1.176;
  localparam real NOC_PERIOD = 1.0;
  localparam real NOC_OFFSET = 0.3183;
  localparam real RESET_NS = 19.0;
  localparam real TIMEOUT_NS = 2000.0;
  localparam int SYNC_DEPTH = 3;
  localparam int STALL_CYCLES = 150;
  localparam int IDLE_CYCLES = 400;
  localparam int TAIL_CYCLES = 150;
  localparam int CPL_LATENCY = 12;

  // Clocks
  logic clk = 1'b0;
  logic noc_clk = 1'b0;

  always #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #(NOC_OFFSET);
    forever #(NOC_PERIOD / 2.0) noc_clk = ~noc_clk;
  end

  // Design under test
  // Data inputs are X whenever their valid is low.
  logic         rst_n = 1'b0;
  logic         noc_rst_n = 1'b0;
  logic         scan_en = 1'b0;
  logic         test_mode = 1'b0;
  logic [15:0]  scan_in = 'x;
  logic [15:0]  scan_out;
  logic         sched_req_valid = 1'b0;
  logic         sched_req_ready;
  logic [63:0]  sched_req_data = 'x;
  logic         sched_hint_valid = 1'b0;
  logic         sched_hint_ready;
  logic [47:0]  sched_hint_data = 'x;
  logic         cmp_resp_valid;
  logic         cmp_resp_ready = 1'b0;
  logic [39:0]  cmp_resp_data;
  logic         cmp_rel_valid = 1'b0;
  logic         cmp_rel_ready;
  logic [31:0]  cmp_rel_data = 'x;
  logic         cmp_q0_valid = 1'b0;
  logic [9:0]   cmp_q0_frame = 'x;
  logic         cmp_q0_ans_valid;
  logic         cmp_q0_ans_filled;
  logic         cmp_q0_ans_failed;
  logic         cmp_q1_valid = 1'b0;
  logic [9:0]   cmp_q1_frame = 'x;
  logic         cmp_q1_ans_valid;
  logic         cmp_q1_ans_filled;
  logic         cmp_q1_ans_failed;
  logic         dma_desc_valid;
  logic         dma_desc_ready = 1'b0;
  logic [127:0] dma_desc_data;
  logic         dma_cpl_valid = 1'b0;
  logic         dma_cpl_ready;
  logic [15:0]  dma_cpl_data = 'x;

  apc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .noc_clk          (noc_clk),
    .noc_rst_n        (noc_rst_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .sched_req_valid  (sched_req_valid),
    .sched_req_ready  (sched_req_ready),
    .sched_req_data   (sched_req_data),
    .sched_hint_valid (sched_hint_valid),
    .sched_hint_ready (sched_hint_ready),
    .sched_hint_data  (sched_hint_data),
    .cmp_resp_valid   (cmp_resp_valid),
    .cmp_resp_ready   (cmp_resp_ready),
    .cmp_resp_data    (cmp_resp_data),
    .cmp_rel_valid    (cmp_rel_valid),
    .cmp_rel_ready    (cmp_rel_ready),
    .cmp_rel_data     (cmp_rel_data),
    .cmp_q0_valid     (cmp_q0_valid),
    .cmp_q0_frame     (cmp_q0_frame),
    .cmp_q0_ans_valid (cmp_q0_ans_valid),
    .cmp_q0_ans_filled(cmp_q0_ans_filled),
    .cmp_q0_ans_failed(cmp_q0_ans_failed),
    .cmp_q1_valid     (cmp_q1_valid),
    .cmp_q1_frame     (cmp_q1_frame),
    .cmp_q1_ans_valid (cmp_q1_ans_valid),
    .cmp_q1_ans_filled(cmp_q1_ans_filled),
    .cmp_q1_ans_failed(cmp_q1_ans_failed),
    .dma_desc_valid   (dma_desc_valid),
    .dma_desc_ready   (dma_desc_ready),
    .dma_desc_data    (dma_desc_data),
    .dma_cpl_valid    (dma_cpl_valid),
    .dma_cpl_ready    (dma_cpl_ready),
    .dma_cpl_data     (dma_cpl_data)
  );

  // Output checks
  // Flop outputs of the cell models change 20 ps after the edge, so a process
  // on the edge itself sees the values that the edge samples.
  localparam int READY = 0;
  localparam int VALID = 1;
  localparam int ANSWER = 2;
  localparam int OUTPUTS = 12;

  string  output_name [OUTPUTS];
  int     unknown_edges [OUTPUTS];
  int     reset_errors [OUTPUTS];
  int     checked_edges [OUTPUTS];
  int     errors = 0;
  longint clk_edges = 0;
  longint noc_edges = 0;
  string  phase = "reset";

  // Readies must be 0 from the edge after the synchronizer fills, valids one
  // edge later, and every output must be known from then on. The first
  // failure of each kind is printed for each output.
  task automatic check_output(input int index, input string name, input logic value, input int kind,
                              input bit in_reset, input longint edge_number, input string domain);
    bit zero_due;
    bit known_due;

    zero_due = in_reset && (kind == READY ? edge_number > SYNC_DEPTH : kind == VALID && edge_number > SYNC_DEPTH + 1);
    known_due = !in_reset || edge_number > SYNC_DEPTH + (kind == READY ? 0 : 1);
    output_name[index] = name;
    if (!known_due) return;
    checked_edges[index]++;

    if (^(value) === 1'bx) begin
      if (unknown_edges[index] == 0) begin
        $display("xcheck: %s first %b at %s edge %0d (%.3f ns, %s)", name, value, domain, edge_number, $realtime, phase);
      end
      unknown_edges[index]++;
    end else if (zero_due && value !== 1'b0) begin
      if (reset_errors[index] == 0) begin
        $display("xcheck: %s first 1 in reset at %s edge %0d (%.3f ns)", name, domain, edge_number, $realtime);
      end
      reset_errors[index]++;
    end
  endtask

  always @(posedge clk) begin
    clk_edges++;
    check_output(0, "sched_req_ready", sched_req_ready, READY, !rst_n, clk_edges, "clk");
    check_output(1, "sched_hint_ready", sched_hint_ready, READY, !rst_n, clk_edges, "clk");
    check_output(2, "cmp_rel_ready", cmp_rel_ready, READY, !rst_n, clk_edges, "clk");
    check_output(3, "cmp_resp_valid", cmp_resp_valid, VALID, !rst_n, clk_edges, "clk");
    check_output(4, "cmp_q0_ans_valid", cmp_q0_ans_valid, VALID, !rst_n, clk_edges, "clk");
    check_output(5, "cmp_q0_ans_filled", cmp_q0_ans_filled, ANSWER, !rst_n, clk_edges, "clk");
    check_output(6, "cmp_q0_ans_failed", cmp_q0_ans_failed, ANSWER, !rst_n, clk_edges, "clk");
    check_output(7, "cmp_q1_ans_valid", cmp_q1_ans_valid, VALID, !rst_n, clk_edges, "clk");
    check_output(8, "cmp_q1_ans_filled", cmp_q1_ans_filled, ANSWER, !rst_n, clk_edges, "clk");
    check_output(9, "cmp_q1_ans_failed", cmp_q1_ans_failed, ANSWER, !rst_n, clk_edges, "clk");
  end

  always @(posedge noc_clk) begin
    noc_edges++;
    check_output(10, "dma_cpl_ready", dma_cpl_ready, READY, !noc_rst_n, noc_edges, "noc_clk");
    check_output(11, "dma_desc_valid", dma_desc_valid, VALID, !noc_rst_n, noc_edges, "noc_clk");
  end

  // Responses
  logic [39:0] responses [16];
  int response_count = 0;

  always @(posedge clk) begin
    if (cmp_resp_valid === 1'b1 && cmp_resp_ready === 1'b1) begin
      if (response_count < 16) responses[response_count] = cmp_resp_data;
      response_count++;
    end
  end

  // DMA engine
  // Completes every descriptor, in order, CPL_LATENCY noc_clk cycles after it was taken
  logic [6:0]  desc_tag [8];
  logic [9:0]  desc_frame [8];
  longint      desc_edge [8];
  int desc_count = 0;
  int cpl_sent = 0;
  int cpl_done = 0;

  always @(posedge noc_clk) begin
    if (dma_desc_valid === 1'b1 && dma_desc_ready === 1'b1) begin
      if (desc_count < 8) begin
        desc_tag[desc_count] = dma_desc_data[6:0];
        desc_frame[desc_count] = dma_desc_data[17:8];
        desc_edge[desc_count] = noc_edges;
      end
      desc_count++;
    end

    if (dma_cpl_valid && dma_cpl_ready === 1'b1) begin
      cpl_done++;
      dma_cpl_valid <= 1'b0;
      dma_cpl_data <= 'x;
    end else if (!dma_cpl_valid && cpl_sent < desc_count && cpl_sent < 8
                 && noc_edges >= desc_edge[cpl_sent] + CPL_LATENCY) begin
      dma_cpl_valid <= 1'b1;
      dma_cpl_data <= {8'h00, 1'b0, desc_tag[cpl_sent]};
      cpl_sent++;
    end
  end

  // Request encodings
  function automatic logic [63:0] lookup(input int id, input int step, input int adapter, input int page);
    return {2'd0, 13'd0, 12'(page), 9'(adapter), 16'(step), 12'(id)};
  endfunction

  function automatic logic [63:0] cfg_write(input int id, input int address, input int value);
    return {2'd1, 22'd0, 16'(value), 12'(address), 12'(id)};
  endfunction

  function automatic logic [63:0] cfg_read(input int id, input int address);
    return {2'd2, 38'd0, 12'(address), 12'(id)};
  endfunction

  // Port drivers
  task automatic send_request(input logic [63:0] data);
    sched_req_valid <= 1'b1;
    sched_req_data <= data;
    do @(posedge clk); while (sched_req_ready !== 1'b1);
    sched_req_valid <= 1'b0;
    sched_req_data <= 'x;
  endtask

  task automatic send_hint(input int step, input int tenant, input int adapter, input int page);
    sched_hint_valid <= 1'b1;
    sched_hint_data <= {7'd0, 12'(page), 9'(adapter), 4'(tenant), 16'(step)};
    do @(posedge clk); while (sched_hint_ready !== 1'b1);
    sched_hint_valid <= 1'b0;
    sched_hint_data <= 'x;
  endtask

  task automatic send_release(input logic [9:0] frame);
    cmp_rel_valid <= 1'b1;
    cmp_rel_data <= {22'd0, frame};
    do @(posedge clk); while (cmp_rel_ready !== 1'b1);
    cmp_rel_valid <= 1'b0;
    cmp_rel_data <= 'x;
  endtask

  // Both query ports at once, answered two cycles later
  task automatic query_frames(input logic [9:0] frame0, input logic [9:0] frame1);
    cmp_q0_valid <= 1'b1;
    cmp_q0_frame <= frame0;
    cmp_q1_valid <= 1'b1;
    cmp_q1_frame <= frame1;
    @(posedge clk);
    cmp_q0_valid <= 1'b0;
    cmp_q0_frame <= 'x;
    cmp_q1_valid <= 1'b0;
    cmp_q1_frame <= 'x;
    repeat (2) @(posedge clk);
    if (cmp_q0_ans_valid !== 1'b1 || cmp_q0_ans_filled !== 1'b1 || cmp_q0_ans_failed !== 1'b0
        || cmp_q1_ans_valid !== 1'b1 || cmp_q1_ans_filled !== 1'b1 || cmp_q1_ans_failed !== 1'b0) begin
      $display("xcheck: queries of frames 0x%h and 0x%h answered %b%b%b and %b%b%b, not filled",
               frame0, frame1, cmp_q0_ans_valid, cmp_q0_ans_filled, cmp_q0_ans_failed,
               cmp_q1_ans_valid, cmp_q1_ans_filled, cmp_q1_ans_failed);
      errors++;
    end
  endtask

  task automatic wait_responses(input int count);
    int waited;
    waited = 0;
    while (response_count < count && waited < 200) begin
      @(posedge clk);
      waited++;
    end
  endtask

  task automatic expect_response(input int index, input int id, input int status, input int frame);
    logic [39:0] data;
    data = responses[index];
    if (index >= response_count) begin
      $display("xcheck: no response to request %0d", id);
      errors++;
    end else if (data[11:0] !== 12'(id) || data[14:12] !== 3'(status)
                 || (frame >= 0 && data[24:15] !== 10'(frame))) begin
      $display("xcheck: response %0d is id %0d status %0d frame 0x%h, expected id %0d status %0d",
               index, data[11:0], data[14:12], data[24:15], id, status);
      errors++;
    end
  endtask

  // Resets
  // Both pins rise together after the specification's minimum pulse.
  initial begin
    #(RESET_NS);
    rst_n = 1'b1;
    noc_rst_n = 1'b1;
  end

  // Both ready inputs stay low for STALL_CYCLES after reset, so that a port
  // valid flop that missed its reset keeps its X instead of loading a value.
  initial begin
    wait (noc_rst_n);
    repeat (STALL_CYCLES) @(posedge noc_clk);
    dma_desc_ready <= 1'b1;
  end

  // Sequence
  initial begin
    int first_frame;
    int second_frame;

    wait (rst_n);
    @(posedge clk);
    phase = "idle";
    repeat (STALL_CYCLES) @(posedge clk);
    cmp_resp_ready <= 1'b1;
    repeat (IDLE_CYCLES - STALL_CYCLES) @(posedge clk);

    if (sched_req_ready !== 1'b1 || sched_hint_ready !== 1'b1 || cmp_rel_ready !== 1'b1) begin
      $display("xcheck: readies %b%b%b, not up %0d cycles after reset",
               sched_req_ready, sched_hint_ready, cmp_rel_ready, IDLE_CYCLES);
      errors++;
    end

    // Adapter 5 at base 0x1000, 4 KiB pages, tenant 0, then a miss and a hint
    phase = "traffic";
    send_request(cfg_write(1, 12'h014, 16'h1000));
    send_request(cfg_write(2, 12'h015, 16'h0000));
    send_request(cfg_write(3, 12'h016, 16'h0000));
    send_request(cfg_write(4, 12'h017, 16'h0001));
    send_request(lookup(5, 16'h0010, 5, 3));
    send_hint(16'h0020, 0, 5, 4);

    // Both fills complete
    while (cpl_done < 2 && $realtime < TIMEOUT_NS - 500.0) @(posedge clk);
    if (cpl_done < 2) begin
      $display("xcheck: %0d descriptors and %0d completions, expected 2", desc_count, cpl_done);
      errors++;
    end
    repeat (10) @(posedge clk);
    first_frame = desc_frame[0];
    second_frame = desc_frame[1];
    query_frames(10'(first_frame), 10'(second_frame));

    // Hits on both pages, a register read, and the three pins returned
    send_request(lookup(6, 16'h0011, 5, 3));
    send_request(lookup(7, 16'h0020, 5, 4));
    send_request(cfg_read(8, 12'h823));
    wait_responses(8);
    send_release(10'(first_frame));
    send_release(10'(first_frame));
    send_release(10'(second_frame));
    repeat (10) @(posedge clk);
    send_request(cfg_read(9, 12'h822));
    wait_responses(9);

    for (int id = 1; id <= 4; id++) expect_response(id - 1, id, 5, -1);
    expect_response(4, 5, 2, 'h110);
    expect_response(5, 6, 0, first_frame);
    expect_response(6, 7, 0, second_frame);
    expect_response(7, 8, 5, 0);
    expect_response(8, 9, 5, -1);
    if (^(responses[8][30:15]) === 1'bx) begin
      $display("xcheck: note, REL_UNDERFLOW reads %b, data is not checked", responses[8][30:15]);
    end
    if (response_count != 9) begin
      $display("xcheck: %0d responses, expected 9", response_count);
      errors++;
    end

    // Idle again with the data inputs at X
    phase = "tail";
    repeat (TAIL_CYCLES) @(posedge clk);
    finish();
  end

  initial begin
    #(TIMEOUT_NS);
    $display("xcheck: time-out at %.0f ns in phase %s", $realtime, phase);
    errors++;
    finish();
  end

  // Summary
  task automatic finish();
    int unknown_total;
    int reset_total;

    unknown_total = 0;
    reset_total = 0;
    $display("xcheck: %0d clk and %0d noc_clk edges, traffic %0d requests, %0d descriptors",
             clk_edges, noc_edges, response_count, desc_count);
    for (int index = 0; index < OUTPUTS; index++) begin
      $display("xcheck: %-18s checked %5d edges, unknown %5d, 1 in reset %3d",
               output_name[index], checked_edges[index], unknown_edges[index], reset_errors[index]);
      unknown_total += unknown_edges[index];
      reset_total += reset_errors[index];
      if (checked_edges[index] == 0) errors++;
    end

    if (unknown_total == 0 && reset_total == 0 && errors == 0) begin
      $display("XCHECK PASS");
    end else begin
      $display("XCHECK FAIL");
    end
    $finish(0);
  endtask

endmodule
