`timescale 1ns/1ps
// Self-checking top-level testbench of apc, one test per run (+test=NAME)
module apc_tb;
  import apc_model_pkg::*;

  // Clocks

  real clk_period = 1.176;
  real noc_period = 1.0;
  logic clk = 1'b0;
  logic noc_clk = 1'b0;

  initial begin
    if (!$value$plusargs("period_ns=%f", clk_period)) clk_period = 1.176;
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // noc_clk starts 1/pi ns after clk, so the two sets of edges drift past each other
  initial begin
    if (!$value$plusargs("noc_period_ns=%f", noc_period)) noc_period = 1.0;
    #(0.3183);
    forever #(noc_period / 2.0) noc_clk = ~noc_clk;
  end

  // Design under test

  logic rst_n = 1'b0;
  logic noc_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic sched_req_valid = 1'b0;
  logic sched_req_ready;
  logic [63:0] sched_req_data = '0;
  logic sched_hint_valid = 1'b0;
  logic sched_hint_ready;
  logic [47:0] sched_hint_data = '0;
  logic cmp_resp_valid;
  logic cmp_resp_ready = 1'b1;
  logic [39:0] cmp_resp_data;
  logic cmp_rel_valid = 1'b0;
  logic cmp_rel_ready;
  logic [31:0] cmp_rel_data = '0;
  logic cmp_q0_valid = 1'b0;
  logic [9:0] cmp_q0_frame = '0;
  logic cmp_q0_ans_valid;
  logic cmp_q0_ans_filled;
  logic cmp_q0_ans_failed;
  logic cmp_q1_valid = 1'b0;
  logic [9:0] cmp_q1_frame = '0;
  logic cmp_q1_ans_valid;
  logic cmp_q1_ans_filled;
  logic cmp_q1_ans_failed;
  logic dma_desc_valid;
  logic dma_desc_ready;
  logic [127:0] dma_desc_data;
  logic dma_cpl_valid;
  logic dma_cpl_ready;
  logic [15:0] dma_cpl_data = '0;

  // The DMA engine ignores descriptors and sends no completion while noc_rst_n is low
  logic desc_ready_drive = 1'b0;
  logic cpl_valid_drive = 1'b0;
  assign dma_desc_ready = desc_ready_drive & noc_rst_n;
  assign dma_cpl_valid = cpl_valid_drive & noc_rst_n;

  apc dut (.*);

  // Bench state

  apc_model model = new;
  string test_name = "workload";
  int seed = 1;
  bit trace = 0;
  longint cycle = 0;
  longint noc_cycle = 0;
  bit [15:0] step_now = 16'h0010;

  typedef struct {
    bit [63:0] data;
    int ticket;
  } req_item_t;

  // scheduler side
  req_item_t req_queue[$];
  req_item_t req_current = '{data: '0, ticket: 0};
  bit req_fired = 0;
  int next_ticket = 1;
  int ticket_serial[int];
  longint ticket_cycle[int];
  real ticket_time[int];
  bit [47:0] hint_queue[$];
  bit hint_fired = 0;
  longint hint_log[$];

  // compute side
  int held[$];
  int rel_queue[$];
  bit rel_fired = 0;
  longint rel_log[$];
  int resp_ready_pct = 100;
  int query_pct = 0;
  int query_pool[$];
  int query_list0[$];
  int query_list1[$];
  int watch_frame[$];
  longint watch_due[$];
  bit query_valid_pipe[2][2];
  int query_frame_pipe[2][2];
  longint query_edge_pipe[2][2];

  // traffic counts
  int req_count = 0;
  int hint_count = 0;
  int rel_count = 0;
  int resp_count = 0;

  // idle latency
  bit measure_latency = 0;
  bit latency_armed = 0;
  longint latency_start = 0;
  int latency_worst = 0;
  int latency_samples = 0;

  // DMA model
  desc_obs dma_open[$];
  desc_obs desc_log[$];
  desc_obs cancelled[$];
  desc_obs recent_done[$];
  desc_obs stale_queue[$];
  bit stale_gen_queue[$];
  desc_obs cpl_current;
  bit cpl_current_stale = 0;
  bit cpl_current_error = 0;
  bit cpl_fired = 0;
  int desc_ready_pct = 100;
  int dma_latency_min = 8;
  int dma_latency_max = 40;
  bit dma_hold = 0;
  bit dma_in_order = 0;
  int dma_error_pm = 0;
  int dma_stale_pm = 0;
  int cpl_since_empty = 0;
  int cpl_quiet = 0;
  longint cpl_rule_from = 0;
  bit desc_presenting = 0;
  longint desc_present_start = 0;
  bit [127:0] desc_present_data = '0;
  int desc_serial = 0;

  // resets
  longint core_fall = 0;
  longint core_rise = -1;
  bit core_reset_applied = 0;
  bit core_ready_seen = 0;
  bit core_ready_late = 0;
  bit [2:0] ready_rise_valids = '0;
  longint noc_fall = 0;
  real core_fall_time = 0.0;
  real noc_fall_time = 0.0;
  longint old_window_end = -1000;
  bit noc_first_access = 0;
  int stale_first_sent = 0;

  function automatic int random_in(int lo, int hi);
    return lo + int'($urandom_range(hi - lo));
  endfunction

  function automatic bit chance(int percent);
    return int'($urandom_range(99)) < percent;
  endfunction

  // Core-side monitor
  //
  // Everything is sampled on the rising edge of clk, before the design's own
  // flops update, and handed to the model in the order in which it happened.

  bit rst_n_seen = 1'b0;
  bit noc_rst_n_seen = 1'b0;
  bit desc_valid_seen = 1'b0;
  bit cpl_ready_seen = 1'b0;

  always @(posedge clk) begin
    longint since_fall;
    cycle++;

    // reset edges as seen from this clock
    if (!rst_n && rst_n_seen) begin
      core_fall = cycle - 1;
      core_reset_applied = 0;
      core_ready_seen = 0;
      core_ready_late = 0;
    end
    if (rst_n && !rst_n_seen) core_rise = cycle - 1;
    rst_n_seen = rst_n;
    since_fall = cycle - core_fall;

    // rst_n: readies low from the fourth edge, responses and answers from the fifth
    if (!rst_n) begin
      if (since_fall >= 4 && (sched_req_ready || sched_hint_ready || cmp_rel_ready))
        fail($sformatf("a core ready output is high on edge %0d after rst_n fell", since_fall));
      if (since_fall >= 5 && (cmp_resp_valid || cmp_q0_ans_valid || cmp_q1_ans_valid))
        fail($sformatf("a response or query answer is valid on edge %0d after rst_n fell", since_fall));
      if (since_fall >= 5 && !core_reset_applied) apply_core_reset();
      // with the readies down, whatever is on a port now stays there through the reset
      if (since_fall == 4) begin
        rel_queue.delete();
        req_queue.delete();
        hint_queue.delete();
      end
    end else if (core_rise >= 0 && !core_ready_seen) begin
      if (sched_req_ready || sched_hint_ready || cmp_rel_ready) begin
        core_ready_seen = 1;
        ready_rise_valids = {sched_req_valid && sched_req_ready, sched_hint_valid && sched_hint_ready, cmp_rel_valid && cmp_rel_ready};
        if (cycle - core_rise <= 256)
          fail($sformatf("core ready rose %0d cycles after rst_n rose, inside the 256-cycle sweep", cycle - core_rise));
      end else if (cycle - core_rise > 256 + 40 && !core_ready_late) begin
        core_ready_late = 1;
        fail($sformatf("core readies still low %0d cycles after rst_n rose", cycle - core_rise));
      end
    end

    // requests
    if (sched_req_valid && sched_req_ready) begin
      if (measure_latency && sched_req_data[63:62] == 2'(OP_LOOKUP) && model.pending_requests() == 0 && !cmp_resp_valid) begin
        latency_armed = 1;
        latency_start = cycle;
      end
      ticket_serial[req_current.ticket] = model.on_request(sched_req_data, cycle);
      ticket_cycle[req_current.ticket] = cycle;
      ticket_time[req_current.ticket] = $realtime;
      req_fired = 1;
      req_count++;
    end

    // hints and releases
    if (sched_hint_valid && sched_hint_ready) begin
      model.on_hint(sched_hint_data, cycle);
      hint_fired = 1;
      hint_count++;
      hint_log.push_back(cycle);
    end
    if (cmp_rel_valid && cmp_rel_ready) begin
      void'(model.on_release(int'(cmp_rel_data[9:0]), cycle));
      rel_fired = 1;
      rel_count++;
      rel_log.push_back(cycle);
    end

    // responses
    if (latency_armed && cmp_resp_valid) begin
      // the flop was set on the edge before the one that samples it
      latency_armed = 0;
      latency_samples++;
      if (int'(cycle - 1 - latency_start) > latency_worst) latency_worst = int'(cycle - 1 - latency_start);
    end
    check_response_hold();
    // Before rst_n has first risen the port shows the power-up state, which the interface leaves
    // free for the first edges of the reset, and no request can be outstanding.
    if (cmp_resp_valid && cmp_resp_ready && core_rise >= 0) begin
      model.on_response(cmp_resp_data, cycle);
      resp_count++;
      if (model.last_op == OP_LOOKUP && model.last_status <= MISS_FILLING) begin
        held.push_back(model.last_frame);
        if (model.last_status == MISS_FILLING) begin
          query_pool.push_back(model.last_frame);
          if (query_pool.size() > 48) void'(query_pool.pop_front());
        end
      end
    end

    check_queries();
  end

  bit resp_waiting = 0;
  bit [39:0] resp_waiting_data = '0;

  // A response that was not taken stays on the port unchanged, except across rst_n
  function automatic void check_response_hold();
    if (resp_waiting && rst_n && (!cmp_resp_valid || cmp_resp_data != resp_waiting_data))
      fail($sformatf("response 0x%010h withdrawn or changed before it was taken", resp_waiting_data));
    resp_waiting = cmp_resp_valid && !cmp_resp_ready && rst_n;
    resp_waiting_data = cmp_resp_data;
  endfunction

  // Query answers come two edges after their query
  function automatic void check_queries();
    bit valid_now[2];
    int frame_now[2];
    bit answer_valid[2];
    bit answer_filled[2];
    bit answer_failed[2];
    bit judge;
    valid_now[0] = cmp_q0_valid;
    valid_now[1] = cmp_q1_valid;
    frame_now[0] = int'(cmp_q0_frame);
    frame_now[1] = int'(cmp_q1_frame);
    answer_valid[0] = cmp_q0_ans_valid;
    answer_valid[1] = cmp_q1_ans_valid;
    answer_filled[0] = cmp_q0_ans_filled;
    answer_filled[1] = cmp_q1_ans_filled;
    answer_failed[0] = cmp_q0_ans_failed;
    answer_failed[1] = cmp_q1_ans_failed;
    judge = rst_n && cycle - core_fall > 6;
    for (int port = 0; port < 2; port++) begin
      if (judge && query_valid_pipe[port][1]) begin
        if (!answer_valid[port])
          fail($sformatf("query %0d of frame 0x%03h on cycle %0d got no answer two cycles later", port,
                         query_frame_pipe[port][1], query_edge_pipe[port][1]));
        else begin
          if (trace)
            note($sformatf("query %0d of frame 0x%03h: filled %0d failed %0d", port, query_frame_pipe[port][1], answer_filled[port],
                           answer_failed[port]));
          model.check_query(port, query_frame_pipe[port][1], query_edge_pipe[port][1], answer_filled[port], answer_failed[port]);
        end
      end else if (judge && answer_valid[port]) begin
        fail($sformatf("query port %0d answers with no query two cycles before", port));
      end
      query_valid_pipe[port][1] = query_valid_pipe[port][0];
      query_frame_pipe[port][1] = query_frame_pipe[port][0];
      query_edge_pipe[port][1] = query_edge_pipe[port][0];
      query_valid_pipe[port][0] = valid_now[port];
      query_frame_pipe[port][0] = frame_now[port];
      query_edge_pipe[port][0] = cycle;
    end
  endfunction

  // Core-side drivers, on the falling edge

  always @(negedge clk) begin
    if (req_fired || !sched_req_valid) begin
      req_fired = 0;
      // an item without a ticket leaves the port idle for one cycle
      if (req_queue.size() > 0) begin
        req_current = req_queue.pop_front();
        sched_req_data = req_current.data;
        sched_req_valid = req_current.ticket != 0;
      end else begin
        sched_req_valid = 1'b0;
      end
    end

    if (hint_fired || !sched_hint_valid) begin
      hint_fired = 0;
      if (hint_queue.size() > 0) begin
        sched_hint_data = hint_queue.pop_front();
        sched_hint_valid = 1'b1;
      end else begin
        sched_hint_valid = 1'b0;
      end
    end

    if (rel_fired || !cmp_rel_valid) begin
      rel_fired = 0;
      if (rel_queue.size() > 0) begin
        cmp_rel_data = {22'h0, 10'(rel_queue.pop_front())};
        cmp_rel_valid = 1'b1;
      end else begin
        cmp_rel_valid = 1'b0;
      end
    end

    cmp_resp_ready = resp_ready_pct >= 100 || chance(resp_ready_pct);

    // queries only once the core is out of reset
    if (query_list0.size() > 0 && core_ready_seen) begin
      cmp_q0_valid = 1'b1;
      cmp_q0_frame = 10'(query_list0.pop_front());
    end else if (core_ready_seen && rst_n && query_pool.size() > 0 && chance(query_pct)) begin
      cmp_q0_valid = 1'b1;
      cmp_q0_frame = 10'(query_pool[$urandom_range(query_pool.size() - 1)]);
    end else begin
      cmp_q0_valid = 1'b0;
      cmp_q0_frame = 10'($urandom);
    end
    if (query_list1.size() > 0 && core_ready_seen) begin
      cmp_q1_valid = 1'b1;
      cmp_q1_frame = 10'(query_list1.pop_front());
    end else if (core_ready_seen && watch_frame.size() > 0 && watch_due[0] <= cycle + 1) begin
      cmp_q1_valid = 1'b1;
      cmp_q1_frame = 10'(watch_frame.pop_front());
      void'(watch_due.pop_front());
    end else if (core_ready_seen && rst_n && held.size() > 0 && chance(query_pct)) begin
      cmp_q1_valid = 1'b1;
      cmp_q1_frame = 10'(held[$urandom_range(held.size() - 1)]);
    end else begin
      cmp_q1_valid = 1'b0;
      cmp_q1_frame = 10'($urandom);
    end
  end

  // rst_n events
  //
  // The compute side forgets its pins at once. The scheduler and the release
  // queue are flushed once the readies are down, so that a request, a hint
  // and a release stay on their ports and are taken in the first cycle with
  // ready high.

  always @(negedge rst_n) begin
    if (trace) note($sformatf("rst_n falls after clk edge %0d", cycle));
    core_fall_time = $realtime;
    cancelled.delete();
    if (noc_rst_n) begin
      old_window_end = noc_cycle + 8;
      foreach (dma_open[i]) dma_open[i].old = 1;
    end
    held.delete();
    recent_done.delete();
    query_pool.delete();
    query_list0.delete();
    query_list1.delete();
    watch_frame.delete();
    watch_due.delete();
    latency_armed = 0;
  end

  always @(posedge rst_n) begin
    if (trace) note($sformatf("rst_n rises after clk edge %0d", cycle));
  end

  function automatic void apply_core_reset();
    desc_obs open_now[$];
    core_reset_applied = 1;
    foreach (dma_open[i]) if (dma_open[i].old) open_now.push_back(dma_open[i]);
    model.core_reset(open_now);
  endfunction

  // noc_rst_n events: the DMA engine cancels every descriptor that it accepted

  always @(negedge noc_rst_n) begin
    if (trace) note($sformatf("noc_rst_n falls after NoC edge %0d", noc_cycle));
    noc_fall_time = $realtime;
    cancelled.delete();
    foreach (dma_open[i]) begin
      dma_open[i].cancelled = 1;
      if (!dma_open[i].old) cancelled.push_back(dma_open[i]);
    end
    dma_open.delete();
    cpl_valid_drive = 1'b0;
    cpl_current = null;
    old_window_end = -1000;
    model.cancel_old();
    model.noc_reset_begin(cycle);
  end

  always @(posedge noc_rst_n) begin
    if (trace) note($sformatf("noc_rst_n rises after NoC edge %0d", noc_cycle));
    model.noc_reset_end(cycle);
    noc_first_access = 1;
  end

  // NoC-side monitor

  always @(posedge noc_clk) begin
    longint since_fall;
    noc_cycle++;
    if (!noc_rst_n && noc_rst_n_seen) noc_fall = noc_cycle - 1;
    noc_rst_n_seen = noc_rst_n;
    since_fall = noc_cycle - noc_fall;
    if (!noc_rst_n && since_fall >= 4 && (dma_desc_valid || dma_cpl_ready))
      fail($sformatf("dma_desc_valid or dma_cpl_ready is high on NoC edge %0d after noc_rst_n fell", since_fall));

    if (trace && (dma_desc_valid != desc_valid_seen || dma_cpl_ready != cpl_ready_seen))
      note($sformatf("NoC port levels: dma_desc_valid %0d dma_cpl_ready %0d", dma_desc_valid, dma_cpl_ready));
    desc_valid_seen = dma_desc_valid;
    cpl_ready_seen = dma_cpl_ready;

    // An empty completion FIFO and the port register behind dma_cpl_ready take
    // eight completions before ready may fall. The FIFO counts as empty after
    // 24 quiet NoC cycles, and the rule is not applied near a reset.
    if (!rst_n || !noc_rst_n) cpl_rule_from = noc_cycle + 60;
    if (dma_cpl_valid && !dma_cpl_ready && noc_cycle > cpl_rule_from && cpl_since_empty < 8)
      fail($sformatf("dma_cpl_ready is low after only %0d completions into an empty completion FIFO", cpl_since_empty));
    if (dma_cpl_valid) cpl_quiet = 0;
    else if (++cpl_quiet >= 24) cpl_since_empty = 0;
    if (dma_cpl_valid && dma_cpl_ready) cpl_since_empty++;

    // descriptor port
    if (dma_desc_valid && noc_rst_n) begin
      if (!desc_presenting) begin
        desc_presenting = 1;
        desc_present_start = noc_cycle;
        desc_present_data = dma_desc_data;
        if (noc_cycle > old_window_end && model.old_outstanding.size() > 0)
          fail($sformatf("a new descriptor (frame 0x%03h) is sent while %0d fills from before the core reset are open",
                         dma_desc_data[17:8], model.old_outstanding.size()));
      end else if (dma_desc_data != desc_present_data) begin
        fail($sformatf("descriptor changed from 0x%032h to 0x%032h before it was taken", desc_present_data, dma_desc_data));
      end
    end else if (desc_presenting && noc_rst_n && since_fall > 4) begin
      fail($sformatf("descriptor 0x%032h withdrawn before it was taken", desc_present_data));
      desc_presenting = 0;
    end else if (!dma_desc_valid) begin
      desc_presenting = 0;
    end
    if (dma_desc_valid && dma_desc_ready) take_descriptor();

    // completion port
    if (dma_cpl_valid && dma_cpl_ready) begin
      cpl_fired = 1;
      if (trace)
        note($sformatf("completion tag %0d gen %0d error %0d%s, frame 0x%03h", dma_cpl_data[5:0], dma_cpl_data[6], dma_cpl_data[7],
                       cpl_current_stale ? " (stale)" : "", cpl_current == null ? 0 : cpl_current.frame));
      if (cpl_current_stale) begin
        model.on_stale(cycle);
      end else if (cpl_current != null) begin
        cpl_current.t_cpl_ns = $realtime;
        model.on_completion(cpl_current, cpl_current_error, cycle);
        // the frame is queried once the completion must have taken effect
        if (!cpl_current.old) begin
          watch_frame.push_back(cpl_current.frame);
          watch_due.push_back(cycle + CPL_SETTLE);
        end
        foreach (dma_open[i]) begin
          if (dma_open[i] == cpl_current) begin
            dma_open.delete(i);
            break;
          end
        end
        if (!cpl_current.old) begin
          recent_done.push_back(cpl_current);
          if (recent_done.size() > 16) void'(recent_done.pop_front());
        end
      end
    end
  end

  function automatic void take_descriptor();
    desc_obs d;
    d = new;
    d.data = dma_desc_data;
    d.tag = int'(dma_desc_data[5:0]);
    d.gen = dma_desc_data[6];
    d.frame = int'(dma_desc_data[17:8]);
    d.address = dma_desc_data[75:32];
    d.length = dma_desc_data[111:80];
    d.tenant = dma_desc_data[115:112];
    d.t_seen = cycle;
    d.serial = desc_serial++;
    d.old = desc_present_start <= old_window_end;
    d.due = noc_cycle + random_in(dma_latency_min, dma_latency_max);
    d.error_wanted = int'($urandom_range(999)) < dma_error_pm;
    desc_presenting = 0;
    if (trace) note($sformatf("descriptor tag %0d gen %0d frame 0x%03h address 0x%011h%s", d.tag, d.gen, d.frame, d.address,
                              d.old ? " (old)" : ""));
    desc_log.push_back(d);
    if (d.old && core_reset_applied) model.add_old(d);
    model.on_descriptor(d);
    dma_open.push_back(d);
  endfunction

  // NoC-side drivers, on the falling edge

  always @(negedge noc_clk) begin
    desc_ready_drive = desc_ready_pct >= 100 || chance(desc_ready_pct);
    if (cpl_fired) begin
      cpl_fired = 0;
      cpl_valid_drive = 1'b0;
      cpl_current = null;
    end
    if (noc_rst_n && !cpl_valid_drive) pick_completion();
  end

  function automatic void present_completion(desc_obs d, bit gen, bit error, bit stale);
    cpl_current = d;
    cpl_current_stale = stale;
    cpl_current_error = error;
    dma_cpl_data = completion_packet(d.tag, gen, error);
    cpl_valid_drive = 1'b1;
  endfunction

  function automatic void pick_completion();
    int ready[$];

    // First access after a NoC reset: a completion for a cancelled descriptor.
    // The core keeps its tags through a NoC reset alone and flips their
    // generation, so this must be dropped. After a core reset as well every tag
    // starts again at generation 0 and it could match a new fill.
    if (noc_first_access) begin
      noc_first_access = 0;
      if (cancelled.size() > 0 && core_fall_time < noc_fall_time - 0.001) begin
        present_completion(cancelled[$], cancelled[$].gen, 0, 1);
        cancelled.delete();
        stale_first_sent++;
        return;
      end
    end

    if (stale_queue.size() > 0) begin
      present_completion(stale_queue.pop_front(), stale_gen_queue.pop_front(), 0, 1);
      return;
    end

    // stale completions: a wrong generation for an open tag, or a repeat of a finished one
    if (dma_stale_pm > 0 && model.old_outstanding.size() == 0 && cycle > model.last_old_cpl + 50 &&
        int'($urandom_range(999)) < dma_stale_pm) begin
      if (dma_open.size() > 0 && chance(50)) begin
        desc_obs d;
        d = dma_open[$urandom_range(dma_open.size() - 1)];
        if (!d.old) begin
          present_completion(d, !d.gen, 0, 1);
          return;
        end
      end else if (recent_done.size() > 0) begin
        desc_obs d;
        d = recent_done[$urandom_range(recent_done.size() - 1)];
        if (model.repeat_is_stale(d)) begin
          present_completion(d, d.gen, 0, 1);
          return;
        end
      end
    end

    foreach (dma_open[i]) begin
      if (dma_open[i].release_now || (!dma_hold && dma_open[i].due <= noc_cycle)) ready.push_back(i);
    end
    if (ready.size() == 0) return;
    begin
      desc_obs d;
      d = dma_open[dma_in_order ? ready[0] : ready[$urandom_range(ready.size() - 1)]];
      present_completion(d, d.gen, d.error_wanted, 0);
    end
  endfunction

  // Test utilities

  task automatic tick(int cycles = 1);
    repeat (cycles) @(negedge clk);
  endtask

  function automatic int push_request(bit [63:0] data);
    req_item_t item;
    item.ticket = next_ticket++;
    item.data = data;
    item.data[11:0] = 12'(item.ticket);
    req_queue.push_back(item);
    return item.ticket;
  endfunction

  function automatic void push_gap();
    req_item_t item;
    item.ticket = 0;
    item.data = '0;
    req_queue.push_back(item);
  endfunction

  function automatic int push_lookup(int adapter, int page);
    return push_request(lookup_packet(0, step_now, 9'(adapter), 12'(page)));
  endfunction

  function automatic int push_cfg_write(int address, int value);
    return push_request(cfg_write_packet(0, 12'(address), 16'(value)));
  endfunction

  function automatic int push_cfg_read(int address);
    return push_request(cfg_read_packet(0, 12'(address)));
  endfunction

  function automatic int push_reserved(int value);
    bit [63:0] data;
    data = {2'b11, 62'(value)};
    return push_request(data);
  endfunction

  task automatic wait_outcome(int ticket, output outcome_t o);
    int guard;
    guard = 0;
    o = '{serial: -1, status: -1, frame: 0, value: 0, t_response: 0};
    while (!(ticket_serial.exists(ticket) && model.has_outcome(ticket_serial[ticket]))) begin
      @(negedge clk);
      guard++;
      if (guard > 20000) begin
        fail($sformatf("request ticket %0d got no response in 20000 cycles", ticket));
        return;
      end
    end
    o = model.outcomes[ticket_serial[ticket]];
  endtask

  task automatic lookup(int adapter, int page, output outcome_t o);
    wait_outcome(push_lookup(adapter, page), o);
  endtask

  task automatic cfg_write(int address, int value);
    outcome_t o;
    wait_outcome(push_cfg_write(address, value), o);
  endtask

  task automatic cfg_read(int address, output bit [15:0] value);
    outcome_t o;
    wait_outcome(push_cfg_read(address), o);
    value = o.value;
  endtask

  // Descriptor of an adapter, valid bit written last
  task automatic write_desc(int adapter, bit [31:0] base, int size, int tenant, bit valid = 1, int rank = 0);
    int last;
    void'(push_cfg_write(adapter * 4 + 0, int'(base[15:0])));
    void'(push_cfg_write(adapter * 4 + 1, int'(base[31:16])));
    void'(push_cfg_write(adapter * 4 + 2, (rank & 8'hFF) << 8 | (size & 7) << 4 | (tenant & 15)));
    last = push_cfg_write(adapter * 4 + 3, int'(valid));
    begin
      outcome_t o;
      wait_outcome(last, o);
    end
  endtask

  function automatic void expect_outcome(outcome_t o, int status, int frame, string what);
    if (o.status != status || (frame >= 0 && o.frame != frame))
      fail($sformatf("%s: expected %s%s, got %s frame 0x%03h", what, status_name(status),
                     frame >= 0 ? $sformatf(" frame 0x%03h", frame) : "", status_name(o.status), o.frame));
  endfunction

  function automatic void expect_equal(int got, int want, string what);
    if (got != want) fail($sformatf("%s: expected %0d, got %0d", what, want, got));
  endfunction

  task automatic wait_idle(int extra = 20);
    int quiet;
    int guard;
    quiet = 0;
    guard = 0;
    while (quiet < 2) begin
      @(negedge clk);
      guard++;
      if (req_queue.size() == 0 && hint_queue.size() == 0 && rel_queue.size() == 0 && !sched_req_valid && !sched_hint_valid &&
          !cmp_rel_valid && model.pending_requests() == 0)
        quiet++;
      else
        quiet = 0;
      if (guard > 100000) begin
        fail($sformatf("traffic did not drain: %0d requests waiting for a response", model.pending_requests()));
        return;
      end
    end
    tick(extra);
  endtask

  task automatic wait_core_ready();
    int guard;
    guard = 0;
    while (!core_ready_seen) begin
      @(negedge clk);
      guard++;
      if (guard > 2000) begin
        fail("core readies never rose after rst_n");
        return;
      end
    end
  endtask

  // The descriptor of the fill that the frame holds now, once the DMA engine has taken it
  task automatic wait_descriptor(int frame, output desc_obs d);
    int guard;
    guard = 0;
    d = null;
    while (d == null) begin
      if (model.frame_fill[frame] != null) begin
        if (model.frame_fill[frame].desc != null && !model.frame_fill[frame].resend) d = model.frame_fill[frame].desc;
      end
      if (d != null) break;
      @(negedge clk);
      guard++;
      if (guard > 5000) begin
        bit [15:0] fills;
        fail($sformatf("no descriptor for frame 0x%03h", frame));
        cfg_read(REG_FILLS, fills);
        note($sformatf("FILLS reads 0x%04h: %0d fill tags in use, held %0d", fills, fills[6:0], fills[8]));
        cfg_read(REG_STALE_CPL, fills);
        note($sformatf("STALE_CPL reads %0d", fills));
        query_list0.push_back(frame);
        return;
      end
    end
  endtask

  // Complete the frame's fill now, unless the DMA engine already has
  task automatic complete_frame(int frame, bit error = 0);
    desc_obs d;
    int guard;
    wait_descriptor(frame, d);
    if (d == null) return;
    if (d.cpl_sent) begin
      if (d.cpl_error != error) fail($sformatf("bench error: the fill of frame 0x%03h completed before it could be steered", frame));
      return;
    end
    d.error_wanted = error;
    d.release_now = 1;
    guard = 0;
    while (!d.cpl_sent && !d.cancelled) begin
      @(negedge clk);
      guard++;
      if (guard > 5000) begin
        fail($sformatf("completion for frame 0x%03h was never taken", frame));
        return;
      end
    end
  endtask

  task automatic wait_fills_done(int limit = 20000);
    int guard;
    guard = 0;
    while (dma_open.size() > 0 || model.open_fills() > 0 || model.unmatched.size() > 0) begin
      @(negedge clk);
      guard++;
      if (guard > limit) begin
        fail($sformatf("fills still open: %0d at the DMA engine, %0d in the model", dma_open.size(), model.open_fills()));
        return;
      end
    end
    tick(CPL_SETTLE + 4);
  endtask

  function automatic void release_frame(int frame);
    foreach (held[i]) begin
      if (held[i] == frame) begin
        held.delete(i);
        rel_queue.push_back(frame);
        return;
      end
    end
    fail($sformatf("bench error: release of frame 0x%03h, which it holds no pin on", frame));
  endfunction

  function automatic void release_oldest();
    if (held.size() > 0) rel_queue.push_back(held.pop_front());
  endfunction

  task automatic release_all();
    while (held.size() > 0) rel_queue.push_back(held.pop_front());
    wait_idle(REL_SETTLE);
  endtask

  function automatic int pins_on(int frame);
    int count;
    count = 0;
    foreach (held[i]) if (held[i] == frame) count++;
    return count;
  endfunction

  function automatic void push_hint(int step, int tenant, int adapter, int page);
    hint_queue.push_back(hint_packet(16'(step), 4'(tenant), 9'(adapter), 12'(page)));
  endfunction

  // Registers that every test leaves in a known state
  task automatic final_checks();
    bit [15:0] value;
    release_all();
    dma_hold = 0;
    dma_stale_pm = 0;
    foreach (dma_open[i]) dma_open[i].release_now = 1;
    wait_idle(60);
    wait_fills_done();
    wait_idle(20);
    cfg_read(REG_STALE_CPL, value);
    cfg_read(REG_REL_UNDERFLOW, value);
    cfg_read(REG_HINT_DROP, value);
    cfg_read(REG_FILLS, value);
    if (value[6:0] != 0) fail($sformatf("FILLS reads %0d tags in use after every fill completed", value[6:0]));
    if (model.hints.size() == 0) begin
      model.inuse_exact = 1;
      foreach (model.inuse_expect[t]) model.inuse_expect[t] = 0;
      for (int t = 0; t < 16; t++) cfg_read(REG_INUSE + t, value);
      model.inuse_exact = 0;
    end
    if (model.unmatched.size() > 0) fail($sformatf("%0d descriptors were never explained", model.unmatched.size()));
  endtask

  // Tests
  `include "apc_tb_tests.svh"

  // Run

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    trace = $test$plusargs("trace");
    for (int port = 0; port < 2; port++) begin
      for (int stage = 0; stage < 2; stage++) begin
        query_valid_pipe[port][stage] = 0;
        query_frame_pipe[port][stage] = 0;
        query_edge_pipe[port][stage] = 0;
      end
    end
    $display("apc_tb: test %s, clk %0.3f ns, noc_clk %0.3f ns, seed %0d", test_name, clk_period, noc_period, seed);

    // both resets together, then wait for the sweep
    rst_n = 1'b0;
    noc_rst_n = 1'b0;
    #(40.0);
    rst_n = 1'b1;
    noc_rst_n = 1'b1;
    wait_core_ready();
    tick(4);

    case (test_name)
      "workload": run_workload();
      "burst": run_burst();
      "idle": run_idle();
      "hazards": run_hazards();
      "limits": run_limits();
      "errors": run_errors();
      "prefetch": run_prefetch();
      "config_traffic": run_config_traffic();
      "core_reset": run_core_reset();
      "noc_reset": run_noc_reset();
      "both_resets": run_both_resets();
      "random": run_random();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    final_checks();
    $display("apc_tb: %0d requests, %0d responses, %0d releases, %0d hints, %0d descriptors, %0d completions",
             req_count, resp_count, rel_count, hint_count, model.descriptors_seen, model.completions_seen);
    if (errors == 0) $display("BENCH PASS");
    else $display("BENCH FAIL: %0d mismatches", errors);
    $finish;
  end

  // Watchdog
  initial begin
    #(300000.0);
    fail("watchdog: the test did not finish in 300 us");
    $finish;
  end

endmodule
