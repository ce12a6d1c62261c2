// Clock crossing between the fill logic and the DMA engine. Descriptors cross to
// noc_clk through one FIFO into the dma_desc port register, and completions come
// back from the dma_cpl port register through another. The NoC side counts the
// descriptors that have entered its port register and not completed, so that after
// a core reset it can drop the completions of fills that the core has forgotten.
module apc_dma_bridge (
  input  logic         clk,
  input  logic         rst,
  input  logic         noc_clk,
  input  logic         noc_rst,
  input  logic         noc_rst_ready,
  input  logic         scan_en,
  input  logic         test_mode,

  // descriptors from apc_fill
  input  logic         desc_valid,
  output logic         desc_ready,
  input  logic [127:0] desc_data,

  // completions and reset state to apc_fill
  output logic         cpl_valid,
  output logic [15:0]  cpl_data,
  output logic         fills_held,
  output logic         noc_rst_core,

  // DMA engine, noc_clk
  output logic         dma_desc_valid,
  input  logic         dma_desc_ready,
  output logic [127:0] dma_desc_data,
  input  logic         dma_cpl_valid,
  output logic         dma_cpl_ready,
  input  logic [15:0]  dma_cpl_data
);

  // Up to 64 fills are outstanding
  localparam int OUTSTANDING_BITS = 7;

  // Descriptor FIFO, clk to noc_clk
  logic         desc_fifo_valid;
  logic         desc_fifo_ready;
  logic [127:0] desc_fifo_data;

  // Only the completion side uses the early ready
  /* verilator lint_off PINCONNECTEMPTY */
  apc_async_fifo #(
    .WIDTH(128),
    .DEPTH(8)
  ) u_desc_fifo (
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_clk       (clk),
    .wr_rst       (rst),
    .wr_valid     (desc_valid),
    .wr_ready     (desc_ready),
    .wr_ready_next(),
    .wr_data      (desc_data),
    .rd_rst_at_wr (noc_rst_core),
    .rd_clk       (noc_clk),
    .rd_rst       (noc_rst),
    .rd_valid     (desc_fifo_valid),
    .rd_ready     (desc_fifo_ready),
    .rd_data      (desc_fifo_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Descriptor port register. It is cleared by the NoC reset alone, so a
  // descriptor on offer stays until the DMA engine takes it.
  logic desc_load;
  logic desc_enter;

  assign desc_load = ~dma_desc_valid | dma_desc_ready;
  assign desc_fifo_ready = desc_load & ~noc_rst_ready;
  assign desc_enter = desc_fifo_valid & desc_fifo_ready;

  always_ff @(posedge noc_clk) begin
    if (noc_rst_ready) begin
      dma_desc_valid <= 1'b0;
    end else if (desc_load) begin
      dma_desc_valid <= desc_fifo_valid;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (desc_enter) begin
      dma_desc_data <= desc_fifo_data;
    end
  end

  // Completion port register
  logic        cpl_port_valid;
  logic        cpl_port_valid_next;
  logic [15:0] cpl_port_data;
  logic        cpl_take;
  logic        cpl_push;
  logic        cpl_drop;
  logic        cpl_leave;
  logic        cpl_fifo_ready;
  logic        cpl_fifo_ready_next;
  logic        draining;
  logic        draining_next;

  assign cpl_take = dma_cpl_valid & dma_cpl_ready;
  assign cpl_drop = cpl_port_valid & draining;
  assign cpl_push = cpl_port_valid & ~draining;
  assign cpl_leave = cpl_drop | (cpl_push & cpl_fifo_ready);
  assign cpl_port_valid_next = cpl_take | (cpl_port_valid & ~cpl_leave);

  // Ready allows for a transfer in the cycle it is shown: the register is
  // then empty, or it is sure to be dropped or pushed in that cycle.
  always_ff @(posedge noc_clk) begin
    if (noc_rst_ready) begin
      cpl_port_valid <= 1'b0;
      dma_cpl_ready <= 1'b0;
    end else begin
      cpl_port_valid <= cpl_port_valid_next;
      dma_cpl_ready <= ~cpl_port_valid_next | draining_next | cpl_fifo_ready_next;
    end
  end

  always_ff @(posedge noc_clk) begin
    if (cpl_take) begin
      cpl_port_data <= dma_cpl_data;
    end
  end

  // Completion FIFO, noc_clk to clk
  logic        core_rst_noc;
  logic        cpl_fifo_valid;
  logic [15:0] cpl_fifo_data;

  // No clock gates on the NoC side. Scan enable is timed on clk, and a gate's test enable on
  // noc_clk would make it a crossing that the 1 ns bound cannot hold at the shift budget.
  apc_async_fifo #(
    .WIDTH(16),
    .DEPTH(8),
    .GATED(1'b0)
  ) u_cpl_fifo (
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .wr_clk       (noc_clk),
    .wr_rst       (noc_rst),
    .wr_valid     (cpl_push),
    .wr_ready     (cpl_fifo_ready),
    .wr_ready_next(cpl_fifo_ready_next),
    .wr_data      (cpl_port_data),
    .rd_rst_at_wr (core_rst_noc),
    .rd_clk       (clk),
    .rd_rst       (rst),
    .rd_valid     (cpl_fifo_valid),
    .rd_ready     (1'b1),
    .rd_data      (cpl_fifo_data)
  );

  // Completions go straight into core flops, because apc_fill takes one every cycle
  always_ff @(posedge clk) begin
    if (rst) begin
      cpl_valid <= 1'b0;
    end else begin
      cpl_valid <= cpl_fifo_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_fifo_valid) begin
      cpl_data <= cpl_fifo_data;
    end
  end

  // Outstanding count and drain. A descriptor counts from the port register
  // until its completion leaves the completion port register. After a core
  // reset, completions are dropped until the count is back at zero, and the
  // core sends nothing new until then.
  logic [OUTSTANDING_BITS-1:0] outstanding;
  logic [OUTSTANDING_BITS-1:0] outstanding_next;

  always_comb begin
    outstanding_next = outstanding;
    if (desc_enter && !cpl_leave) begin
      outstanding_next = outstanding + 1'b1;
    end else if (cpl_leave && !desc_enter && outstanding != '0) begin
      outstanding_next = outstanding - 1'b1;
    end
  end

  assign draining_next = (draining | core_rst_noc) & (outstanding_next != '0);

  always_ff @(posedge noc_clk) begin
    if (noc_rst) begin
      outstanding <= '0;
      draining <= 1'b0;
    end else begin
      outstanding <= outstanding_next;
      draining <= draining_next;
    end
  end

  apc_sync u_held_sync (
    .clk     (clk),
    .data_in (draining),
    .data_out(fills_held)
  );

endmodule
