// Response path from directory write-back to the compute-side response port.
// Two register stages carry a response to the east edge, where an 8-entry
// queue holds it while the port is stalled. An empty queue passes the second
// stage straight to the port register. The port register loads whenever it is
// empty or cmp_resp_ready is high in the same cycle. Every register that the
// ready steers has its next value formed for both values of the pin, which then
// only selects one of the two at the flops.
module apc_response
  import apc_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst,
  input  logic                 scan_en,

  // from directory write-back
  input  logic                 wb_resp_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  // Bits [39:31] are reserved and always zero.
  input  logic [RESP_BITS-1:0] wb_resp_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // compute-side responses
  output logic                 cmp_resp_valid,
  input  logic                 cmp_resp_ready,
  output logic [RESP_BITS-1:0] cmp_resp_data,

  // credit return to issue
  output logic                 resp_sent
);

  localparam int DEPTH = RESP_QUEUE_DEPTH;
  localparam int PAYLOAD_BITS = 31;

  typedef logic [PAYLOAD_BITS-1:0] payload_t;

  // First register stage
  logic     first_valid;
  payload_t first_payload;
  logic     first_clk;

  apc_clock_gate u_first_gate (
    .clk        (clk),
    .enable     (wb_resp_valid),
    .test_enable(scan_en),
    .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk) begin
    first_payload <= wb_resp_data[PAYLOAD_BITS-1:0];
  end

  // Second register stage
  logic     second_valid;
  payload_t second_payload;
  logic     second_clk;

  apc_clock_gate u_second_gate (
    .clk        (clk),
    .enable     (first_valid),
    .test_enable(scan_en),
    .gated_clk  (second_clk)
  );

  always_ff @(posedge second_clk) begin
    second_payload <= first_payload;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      first_valid <= 1'b0;
      second_valid <= 1'b0;
    end else begin
      first_valid <= wb_resp_valid;
      second_valid <= first_valid;
    end
  end

  // Queue pointers and count
  // Each next value is formed twice: with the port register loading (ready at
  // 1, or the register empty) and with it stalled (ready at 0).
  logic             empty;
  logic [DEPTH-1:0] write_slot;
  logic [DEPTH-1:0] read_slot;
  logic [3:0]       count;
  logic             push;
  logic             pop;
  logic             stalled_load;
  logic             push_if_stalled;
  logic             pop_if_stalled;
  logic             push_if_ready;
  logic             pop_if_ready;
  (* keep *) logic [DEPTH-1:0] write_slot_if_ready;
  (* keep *) logic [DEPTH-1:0] write_slot_if_stalled;
  (* keep *) logic [DEPTH-1:0] read_slot_if_ready;
  (* keep *) logic [DEPTH-1:0] read_slot_if_stalled;
  (* keep *) logic [3:0]       count_if_ready;
  (* keep *) logic [3:0]       count_if_stalled;

  assign empty = count == 4'd0;
  assign stalled_load = !cmp_resp_valid;
  assign push_if_ready = second_valid && !empty;
  assign pop_if_ready = !empty;
  assign push_if_stalled = second_valid && !(empty && stalled_load);
  assign pop_if_stalled = stalled_load && !empty;
  assign push = cmp_resp_ready ? push_if_ready : push_if_stalled;
  assign pop = cmp_resp_ready ? pop_if_ready : pop_if_stalled;

  assign write_slot_if_ready = push_if_ready ? {write_slot[DEPTH-2:0], write_slot[DEPTH-1]} : write_slot;
  assign write_slot_if_stalled = push_if_stalled ? {write_slot[DEPTH-2:0], write_slot[DEPTH-1]} : write_slot;
  assign read_slot_if_ready = pop_if_ready ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;
  assign read_slot_if_stalled = pop_if_stalled ? {read_slot[DEPTH-2:0], read_slot[DEPTH-1]} : read_slot;
  assign count_if_ready = count + {3'b000, push_if_ready} - {3'b000, pop_if_ready};
  assign count_if_stalled = count + {3'b000, push_if_stalled} - {3'b000, pop_if_stalled};

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= DEPTH'(1);
      read_slot <= DEPTH'(1);
      count <= '0;
    end else begin
      write_slot <= cmp_resp_ready ? write_slot_if_ready : write_slot_if_stalled;
      read_slot <= cmp_resp_ready ? read_slot_if_ready : read_slot_if_stalled;
      count <= cmp_resp_ready ? count_if_ready : count_if_stalled;
    end
  end

  // Queue entries
  // The tail entry takes every response of the second stage, so its gate
  // does not depend on cmp_resp_ready. Only push moves the write pointer.
  payload_t entry_payload [DEPTH];

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_entry
    logic     entry_clk;
    payload_t payload;

    apc_clock_gate u_gate (
      .clk        (clk),
      .enable     (second_valid && write_slot[slot]),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      payload <= second_payload;
    end

    assign entry_payload[slot] = payload;
  end

  payload_t queue_head;

  always_comb begin
    queue_head = '0;
    for (int slot = 0; slot < DEPTH; slot++) begin
      queue_head = queue_head | (entry_payload[slot] & {PAYLOAD_BITS{read_slot[slot]}});
    end
  end

  // Port register
  payload_t port_payload;
  logic     valid_if_load;
  (* keep *) logic     valid_if_stalled;
  (* keep *) payload_t payload_if_load;
  (* keep *) payload_t payload_if_stalled;

  assign valid_if_load = !empty || second_valid;
  assign valid_if_stalled = cmp_resp_valid || valid_if_load;
  assign payload_if_load = empty ? second_payload : queue_head;
  assign payload_if_stalled = cmp_resp_valid ? port_payload : payload_if_load;

  always_ff @(posedge clk) begin
    if (rst) begin
      cmp_resp_valid <= 1'b0;
    end else begin
      cmp_resp_valid <= cmp_resp_ready ? valid_if_load : valid_if_stalled;
    end
  end

  always_ff @(posedge clk) begin
    port_payload <= cmp_resp_ready ? payload_if_load : payload_if_stalled;
  end

  assign cmp_resp_data = {{(RESP_BITS - PAYLOAD_BITS){1'b0}}, port_payload};

  // Credit return
  // Registered so that the east-edge ready does not run to issue in the
  // same cycle. The credit comes back one edge after the transfer.
  always_ff @(posedge clk) begin
    if (rst) begin
      resp_sent <= 1'b0;
    end else begin
      resp_sent <= cmp_resp_valid && cmp_resp_ready;
    end
  end

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (!(push && !pop && count == 4'(DEPTH)));
    end
  end

endmodule
