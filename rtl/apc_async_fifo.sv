// Asynchronous FIFO between two unrelated clocks. Words are held in write-domain
// flops, by default behind one clock gate per entry, and read through a mux in the read domain once
// the Gray-coded write pointer has crossed. Either side's reset stops both halves
// and clears both pointers. A half clears its own pointer only after it knows that
// the other half has stopped, because a running half would take the jump back to
// zero for new words.
module apc_async_fifo #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8,
  parameter bit GATED = 1'b1
) (
  input  logic             scan_en,
  input  logic             test_mode,

  // write side
  input  logic             wr_clk,
  input  logic             wr_rst,
  input  logic             wr_valid,
  output logic             wr_ready,
  output logic             wr_ready_next,
  input  logic [WIDTH-1:0] wr_data,
  output logic             rd_rst_at_wr,

  // read side
  input  logic             rd_clk,
  input  logic             rd_rst,
  output logic             rd_valid,
  input  logic             rd_ready,
  output logic [WIDTH-1:0] rd_data
);

  localparam int INDEX_BITS = $clog2(DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;
  localparam logic [POINTER_BITS-1:0] FULL_MASK = POINTER_BITS'(3) << (POINTER_BITS - 2);

  if (DEPTH < 4 || DEPTH != 2 ** INDEX_BITS) begin : g_depth_check
    $error("apc_async_fifo: DEPTH must be a power of two, at least 4");
  end

  // Reset crossings
  logic rd_rst_at_wr_soon;
  logic wr_rst_at_rd;
  logic wr_rst_back;
  logic wr_rst_back_soon;
  logic rd_rst_back;

  apc_reset_sync u_rd_rst_to_wr (
    .clk      (wr_clk),
    .rst_n    (~rd_rst),
    .test_mode(test_mode),
    .rst_ready(rd_rst_at_wr_soon),
    .rst      (rd_rst_at_wr)
  );

  // The read side has no use for the early stage of its two crossings
  /* verilator lint_off PINCONNECTEMPTY */
  apc_reset_sync u_wr_rst_to_rd (
    .clk      (rd_clk),
    .rst_n    (~wr_rst),
    .test_mode(test_mode),
    .rst_ready(),
    .rst      (wr_rst_at_rd)
  );

  apc_reset_sync u_rd_rst_back (
    .clk      (rd_clk),
    .rst_n    (~rd_rst_at_wr),
    .test_mode(test_mode),
    .rst_ready(),
    .rst      (rd_rst_back)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  apc_reset_sync u_wr_rst_back (
    .clk      (wr_clk),
    .rst_n    (~wr_rst_at_rd),
    .test_mode(test_mode),
    .rst_ready(wr_rst_back_soon),
    .rst      (wr_rst_back)
  );

  // Each half stops on any reset. It clears its pointer once the other half is
  // known to be stopped, which is when the other reset has come across or its
  // own reset has gone across and back.
  logic wr_clear;
  logic wr_hold;
  logic rd_clear;
  logic rd_hold;

  assign wr_clear = rd_rst_at_wr | wr_rst_back;
  assign wr_hold = wr_rst | wr_clear;
  assign rd_clear = wr_rst_at_rd | rd_rst_back;
  assign rd_hold = rd_rst | rd_clear;

  // Write pointer
  logic [POINTER_BITS-1:0] wr_count;
  logic [POINTER_BITS-1:0] wr_count_next;
  logic [POINTER_BITS-1:0] wr_gray;
  logic [POINTER_BITS-1:0] wr_gray_next;
  logic [POINTER_BITS-1:0] rd_gray_at_wr;
  logic [POINTER_BITS-1:0] rd_gray;
  logic                    wr_full;
  logic                    wr_full_next;
  logic                    push;

  assign push = wr_valid & wr_ready;
  assign wr_count_next = wr_count + POINTER_BITS'(push);
  assign wr_gray_next = wr_count_next ^ (wr_count_next >> 1);
  assign wr_full_next = wr_gray_next == (rd_gray_at_wr ^ FULL_MASK);

  always_ff @(posedge wr_clk) begin
    if (wr_clear) begin
      wr_count <= '0;
      wr_gray <= '0;
      wr_full <= 1'b0;
    end else begin
      wr_count <= wr_count_next;
      wr_gray <= wr_gray_next;
      wr_full <= wr_full_next;
    end
  end

  assign wr_ready = ~wr_hold & ~wr_full;

  // Ready of the next cycle, from the early stages of the crossings. The
  // caller adds its own reset, whose early stage it holds itself.
  assign wr_ready_next = ~rd_rst_at_wr_soon & ~wr_rst_back_soon & ~wr_full_next;

  apc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_rd_gray_sync (
    .clk     (wr_clk),
    .data_in (rd_gray),
    .data_out(rd_gray_at_wr)
  );

  // Storage
  logic [WIDTH-1:0] stored [DEPTH];

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic             write;
    logic             entry_clk;
    logic [WIDTH-1:0] word;

    assign write = push && wr_count[INDEX_BITS-1:0] == INDEX_BITS'(entry);

    if (GATED) begin : g_gate
      apc_clock_gate u_gate (
        .clk        (wr_clk),
        .enable     (write),
        .test_enable(scan_en),
        .gated_clk  (entry_clk)
      );
    end else begin : g_free
      assign entry_clk = wr_clk;
    end

    always_ff @(posedge entry_clk) begin
      if (GATED || write) begin
        word <= wr_data;
      end
    end

    assign stored[entry] = word;
  end

  // Read pointer
  logic [POINTER_BITS-1:0] rd_count;
  logic [POINTER_BITS-1:0] rd_count_next;
  logic [POINTER_BITS-1:0] wr_gray_at_rd;
  logic                    pop;

  apc_sync #(
    .WIDTH(POINTER_BITS)
  ) u_wr_gray_sync (
    .clk     (rd_clk),
    .data_in (wr_gray),
    .data_out(wr_gray_at_rd)
  );

  assign rd_valid = ~rd_hold & (wr_gray_at_rd != rd_gray);
  assign pop = rd_valid & rd_ready;
  assign rd_count_next = rd_count + POINTER_BITS'(pop);

  always_ff @(posedge rd_clk) begin
    if (rd_clear) begin
      rd_count <= '0;
      rd_gray <= '0;
    end else begin
      rd_count <= rd_count_next;
      rd_gray <= rd_count_next ^ (rd_count_next >> 1);
    end
  end

  assign rd_data = stored[rd_count[INDEX_BITS-1:0]];

endmodule
