// Request port of the scheduler and the request queue in front of issue.
// The port register feeds an 8-entry queue, and while the queue is empty the
// port register itself is the head, so an idle request reaches issue one edge
// after its handshake. The empty flag and the set of the queue head are
// registered a cycle ahead beside the pointers, so only the port register's
// own set is hashed in the cycle. Ready is a flop that leaves room for a
// transfer in the cycle in which it is shown.
module apc_ingress
  import apc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     rst_ready,
  input  logic                     scan_en,
  input  logic                     sweep_busy,

  // scheduler requests
  input  logic                     sched_req_valid,
  output logic                     sched_req_ready,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [61:49] are reserved and ignored on receipt.
  input  logic [63:0]              sched_req_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // queue head to issue
  output logic                     req_valid,
  output logic [1:0]               req_op,
  output logic [ID_BITS-1:0]       req_id,
  output logic [STEP_BITS-1:0]     req_step,
  output logic [ADAPTER_BITS-1:0]  req_adapter,
  output logic [PAGE_BITS-1:0]     req_page,
  output logic [SET_BITS-1:0]      req_set,
  output logic [CFG_ADDR_BITS-1:0] req_cfg_addr,
  output logic [CFG_DATA_BITS-1:0] req_cfg_data,
  input  logic                     req_pop
);

  localparam int DEPTH = REQ_QUEUE_DEPTH;
  localparam int PACKET_BITS = 51;

  // Opcode in [50:49] and packet bits [48:0]
  typedef logic [PACKET_BITS-1:0] packet_t;

  // Port register
  // The pins go straight into flops, and the ready shown in the same cycle
  // qualifies the valid.
  logic    port_offered;
  logic    port_ready_shown;
  packet_t port_packet;
  logic    port_valid;

  always_ff @(posedge clk) begin
    port_offered <= sched_req_valid;
    port_ready_shown <= sched_req_ready;
    port_packet <= {sched_req_data[63:62], sched_req_data[48:0]};
  end

  assign port_valid = port_offered && port_ready_shown;

  // Key {adapter, page} and its set hash
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic logic [KEY_BITS-1:0] key_of(input packet_t packet);
    return {packet[36:28], packet[48:37]};
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  function automatic logic [SET_BITS-1:0] set_of(input logic [KEY_BITS-1:0] key);
    return key[6:0] ^ key[13:7] ^ key[20:14];
  endfunction

  // Queue pointers and count
  // queued is count != 0, kept as a flop of its own because it selects the
  // head for every field that issue reads. It is 0 in the all-zero state, as
  // count is, so the two agree from power-up.
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [3:0]       count;
  logic             queued;
  logic             empty;
  logic             push;
  logic             pop;
  logic [3:0]       count_next;

  assign empty = !queued;
  assign push = port_valid && !(empty && req_pop);
  assign pop = req_pop && !empty;
  assign count_next = count + {3'b000, push} - {3'b000, pop};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
      queued <= 1'b0;
    end else begin
      if (push) begin
        write_slot <= {write_slot[DEPTH-2:0], write_slot[DEPTH-1]};
      end
      if (pop) begin
        read_slot <= {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};
      end
      count <= count_next;
      queued <= count_next != 4'd0;
    end
  end

  // Queue entries
  // The tail entry is written whenever the port register holds a request,
  // even one that goes straight to issue, so the gate enable does not wait
  // for req_pop. Only push moves the write pointer.
  packet_t entry_packet [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic    entry_clk;
    packet_t packet;

    apc_clock_gate u_gate (
      .clk        (clk),
      .enable     (port_valid && write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      packet <= port_packet;
    end

    assign entry_packet[slot] = packet;
  end

  // Head of queue, or the port register when the queue is empty
  packet_t queue_head;
  packet_t head;

  always_comb begin
    queue_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      queue_head = queue_head | (entry_packet[slot] & {PACKET_BITS{read_slot[slot]}});
    end
  end

  assign head = empty ? port_packet : queue_head;

  // Set of the queue head, a cycle ahead
  // queue_set holds the set of the entry under read_slot. Its next value
  // is that of the entry under the next read pointer, or of the port
  // register when that entry is written on the same edge.
  logic [DEPTH-1:0]    next_slot;
  logic [KEY_BITS-1:0] next_key;
  logic [SET_BITS-1:0] port_set;
  logic [SET_BITS-1:0] stay_set;
  logic [SET_BITS-1:0] pop_set;
  logic [SET_BITS-1:0] queue_set;

  assign next_slot = {read_slot[DEPTH-2:0], read_slot[DEPTH-1]};

  always_comb begin
    next_key = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      next_key = next_key | (key_of(entry_packet[slot]) & {KEY_BITS{next_slot[slot]}});
    end
  end

  assign port_set = set_of(key_of(port_packet));
  assign stay_set = port_valid && (write_slot & read_slot) != '0 ? port_set : set_of(key_of(queue_head));
  assign pop_set = port_valid && (write_slot & next_slot) != '0 ? port_set : set_of(next_key);

  always_ff @(posedge clk) begin
    if (pop || port_valid) begin
      queue_set <= pop ? pop_set : stay_set;
    end
  end

  // Decode
  assign req_valid = !empty || port_valid;
  assign req_op = head[50:49];
  assign req_id = head[11:0];
  assign req_step = head[27:12];
  assign req_adapter = head[36:28];
  assign req_page = head[48:37];
  assign req_cfg_addr = head[23:12];
  assign req_cfg_data = head[39:24];

  assign req_set = empty ? port_set : queue_set;

  // Ready for the next cycle
  // A request accepted next cycle enters the queue one edge later, so ready
  // needs room for it plus the request that may be accepted in this cycle.
  logic ready_next;

  assign ready_next = !sweep_busy && (sched_req_ready ? count_next <= 4'd6 : count_next <= 4'd7);

  always_ff @(posedge clk) begin
    if (rst_ready) begin
      sched_req_ready <= 1'b0;
    end else begin
      sched_req_ready <= ready_next;
    end
  end

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!req_pop || req_valid);
      assert (!(push && !pop && count == 4'(DEPTH)));
      assert (queued == (count != 4'd0));
      assert (!queued || queue_set == set_of(key_of(queue_head)));
    end else if (!rst_ready) begin
      assert (sweep_busy);
    end
  end

endmodule
