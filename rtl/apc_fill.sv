// Fill tags, the fill tracker and the descriptor and completion paths of the core.
// A miss takes the lowest free tag in CMP and writes the tag's tracker entry in WB.
// Unsent entries are read back lowest tag first, built into descriptors and pushed
// to the DMA bridge. A completion frees its tag and sets the frame's filled or failed
// bit only when the tag is busy, sent and of the same generation.
module apc_fill
  import apc_pkg::*;
(
  input  logic                     clk,
  input  logic                     rst,
  input  logic                     scan_en,

  // free tag, CMP
  output logic                     fill_free_valid,
  output logic [FILL_TAG_BITS-1:0] fill_free_tag,
  input  logic                     fill_take,

  // tracker write, WB
  input  logic                     fill_wr_valid,
  input  logic [FILL_TAG_BITS-1:0] fill_wr_tag,
  input  logic [FRAME_BITS-1:0]    fill_wr_frame,
  input  logic [31:0]              fill_wr_addr4k,
  input  logic [2:0]               fill_wr_size,
  input  logic [TENANT_BITS-1:0]   fill_wr_tenant,
  input  logic                     fill_wr_prefetch,

  // descriptors to apc_dma_bridge
  output logic                     desc_valid,
  input  logic                     desc_ready,
  output logic [127:0]             desc_data,

  // completions and reset state from apc_dma_bridge, whose bits [15:8] are reserved
  input  logic                     cpl_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0]              cpl_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                     fills_held,
  input  logic                     noc_rst_core,

  // frame state to apc_scoreboard
  output logic                     sb_set_valid,
  output logic [FRAME_BITS-1:0]    sb_set_frame,
  output logic                     sb_set_failed,

  // quota return to apc_prefetch
  output logic                     pf_cpl_valid,
  output logic [TENANT_BITS-1:0]   pf_cpl_tenant,

  // registers
  input  logic [CFG_ADDR_BITS-1:0] reg_addr,
  output logic [CFG_DATA_BITS-1:0] reg_rdata,
  output logic                     reg_hit
);

  typedef struct packed {
    logic [13:0]            reserved;
    logic                   prefetch;
    logic [TENANT_BITS-1:0] tenant;
    logic [2:0]             size;
    logic [31:0]            addr4k;
    logic [FRAME_BITS-1:0]  frame;
  } tracker_entry_t;

  // Index of the lowest set bit, as a tree of pairs so that the depth is log2 of the width.
  // Node i of a level is built from nodes 2i and 2i+1 of the level below, in place.
  function automatic logic [FILL_TAG_BITS-1:0] lowest_index(input logic [FILL_TAGS-1:0] bits);
    logic [FILL_TAGS-1:0]                     any;
    logic [FILL_TAGS-1:0][FILL_TAG_BITS-1:0] index;
    any = bits;
    index = '0;
    for (int level = 0; level < FILL_TAG_BITS; level++) begin
      for (int node = 0; node < (FILL_TAGS >> (level + 1)); node++) begin
        index[node] = any[2 * node] ? index[2 * node] : (index[2 * node + 1] | FILL_TAG_BITS'(1 << level));
        any[node] = any[2 * node] | any[2 * node + 1];
      end
    end
    return index[0];
  endfunction

  logic [FILL_TAGS-1:0] busy;
  logic [FILL_TAGS-1:0] sent;
  logic [FILL_TAGS-1:0] gen;
  logic [FILL_TAGS-1:0] busy_next;
  logic [FILL_TAGS-1:0] sent_next;
  logic [FILL_TAGS-1:0] gen_next;

  // Tag taken on the last edge
  // fill_take comes late out of CMP, so the take is only registered on its
  // edge and written into busy, sent and gen on the next. Meanwhile every
  // reader below sees the tag as already taken (busy, sent, generation
  // inverted), so the next lookup cannot get it and nothing else changes.
  logic                     take;
  logic                     taken_valid;
  logic [FILL_TAG_BITS-1:0] taken_tag;
  logic [FILL_TAGS-1:0]     taken_mask;
  logic [FILL_TAGS-1:0]     busy_seen;
  logic [FILL_TAGS-1:0]     sent_seen;
  logic [FILL_TAGS-1:0]     gen_seen;

  always_ff @(posedge clk) begin
    if (rst) begin
      taken_valid <= 1'b0;
    end else begin
      taken_valid <= take;
    end
  end

  always_ff @(posedge clk) begin
    taken_tag <= fill_free_tag;
  end

  assign taken_mask = taken_valid ? FILL_TAGS'(1) << taken_tag : '0;
  assign busy_seen = busy | taken_mask;
  assign sent_seen = sent | taken_mask;
  assign gen_seen = gen ^ taken_mask;

  // Free tag
  assign fill_free_valid = ~&busy_seen;
  assign fill_free_tag = lowest_index(~busy_seen);
  assign take = fill_take & fill_free_valid;

  // NoC reset seen, acted on once at its start
  logic noc_rst_seen;
  logic noc_rst_event;

  always_ff @(posedge clk) begin
    if (rst) begin
      noc_rst_seen <= 1'b0;
    end else begin
      noc_rst_seen <= noc_rst_core;
    end
  end

  assign noc_rst_event = noc_rst_core & ~noc_rst_seen;

  // Completion check
  // The tag is looked up in busy, sent and gen as registered, and the tag
  // taken on the last edge is compared on its own, so that the decode of
  // taken_tag stays off the path to the lookup.
  logic [FILL_TAG_BITS-1:0] cpl_tag;
  logic                     cpl_gen;
  logic                     cpl_failed;
  logic                     cpl_match;
  logic [FILL_TAGS-1:0]     sent_even;
  logic [FILL_TAGS-1:0]     sent_odd;
  logic                     cpl_taken;

  assign cpl_tag = cpl_data[5:0];
  assign cpl_gen = cpl_data[6];
  assign cpl_failed = cpl_data[7];
  assign sent_even = busy & sent & ~gen;
  assign sent_odd = busy & sent & gen;
  assign cpl_taken = taken_valid && taken_tag == cpl_tag;
  assign cpl_match = cpl_valid && (cpl_taken ? gen[cpl_tag] != cpl_gen : (cpl_gen ? sent_odd[cpl_tag] : sent_even[cpl_tag]));

  // Send pick. A tag read from the tracker is sent in the next cycle, and a
  // new read goes ahead only if that send is sure to happen, so a refused
  // descriptor is simply read again and the lowest tag still goes first.
  logic                     send_allowed;
  logic [FILL_TAGS-1:0]     send_candidates;
  logic [FILL_TAG_BITS-1:0] send_tag;
  logic                     send_read;
  logic                     in_flight;
  logic [FILL_TAG_BITS-1:0] in_flight_tag;
  logic                     push;

  assign send_allowed = ~noc_rst_core & ~fills_held;
  assign send_candidates = busy_seen & ~sent_seen & ~(in_flight ? FILL_TAGS'(1) << in_flight_tag : '0);
  assign send_tag = lowest_index(send_candidates);
  assign desc_valid = in_flight & send_allowed;
  assign push = desc_valid & desc_ready;
  assign send_read = send_allowed & (|send_candidates) & ~cpl_match & (~in_flight | push);

  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= send_read;
    end
  end

  always_ff @(posedge clk) begin
    if (send_read) begin
      in_flight_tag <= send_tag;
    end
  end

  // Fill tracker, read by completions first
  tracker_entry_t write_entry;
  /* verilator lint_off UNUSEDSIGNAL */
  tracker_entry_t read_entry;
  /* verilator lint_on UNUSEDSIGNAL */
  logic           tracker_ren;
  logic [FILL_TAG_BITS-1:0] tracker_raddr;

  always_comb begin
    write_entry = '0;
    write_entry.prefetch = fill_wr_prefetch;
    write_entry.tenant = fill_wr_tenant;
    write_entry.size = fill_wr_size;
    write_entry.addr4k = fill_wr_addr4k;
    write_entry.frame = fill_wr_frame;
  end

  assign tracker_ren = cpl_match | send_read;
  assign tracker_raddr = cpl_match ? cpl_tag : send_tag;

  apc_rf_64x64 u_tracker (
    .clk        (clk),
    .test_enable(scan_en),
    .ren        (tracker_ren),
    .raddr      (tracker_raddr),
    .rdata      (read_entry),
    .wen        (fill_wr_valid),
    .waddr      (fill_wr_tag),
    .wdata      (write_entry),
    .wmask      ({64{1'b1}})
  );

  // Descriptor
  logic [31:0] length;

  assign length = 32'd4096 << read_entry.size;

  assign desc_data = {
    12'd0,
    read_entry.tenant,
    length,
    4'd0,
    read_entry.addr4k,
    12'd0,
    14'd0,
    read_entry.frame,
    1'b0,
    gen_seen[in_flight_tag],
    in_flight_tag
  };

  // Tag state
  always_comb begin
    // A taken tag counts as sent until WB has written its tracker entry
    busy_next = busy_seen;
    sent_next = sent_seen;
    gen_next = gen_seen;

    // The DMA engine drops every accepted descriptor on a NoC reset, so each
    // busy tag is sent again under its other generation.
    if (noc_rst_event) begin
      sent_next = sent_seen & ~busy_seen;
      gen_next = gen_seen ^ busy_seen;
    end

    if (fill_wr_valid) begin
      sent_next[fill_wr_tag] = 1'b0;
    end

    if (push) begin
      sent_next[in_flight_tag] = 1'b1;
    end

    if (cpl_match) begin
      busy_next[cpl_tag] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= '0;
      sent <= '0;
      gen <= '0;
    end else begin
      busy <= busy_next;
      sent <= sent_next;
      gen <= gen_next;
    end
  end

  // Completion results, one cycle after the tracker read
  logic done_valid;
  logic done_failed;

  always_ff @(posedge clk) begin
    if (rst) begin
      done_valid <= 1'b0;
      sb_set_valid <= 1'b0;
      pf_cpl_valid <= 1'b0;
    end else begin
      done_valid <= cpl_match;
      sb_set_valid <= done_valid;
      pf_cpl_valid <= done_valid & read_entry.prefetch;
    end
  end

  always_ff @(posedge clk) begin
    done_failed <= cpl_failed;
    sb_set_frame <= read_entry.frame;
    sb_set_failed <= done_failed;
    pf_cpl_tenant <= read_entry.tenant;
  end

  // Counters
  // busy_count takes a fill one edge late, which no register read can see,
  // because a read is made in WB two edges after the take at the earliest.
  logic [15:0] stale_count;
  logic [6:0]  busy_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      stale_count <= '0;
    end else if (cpl_valid && !cpl_match && stale_count != 16'hFFFF) begin
      stale_count <= stale_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      busy_count <= '0;
    end else begin
      busy_count <= busy_count + 7'(taken_valid) - 7'(cpl_match);
    end
  end

  // Registers
  assign reg_hit = reg_addr == REG_STALE_CPL || reg_addr == REG_FILLS;

  always_comb begin
    reg_rdata = '0;
    if (reg_addr == REG_STALE_CPL) begin
      reg_rdata = stale_count;
    end
    if (reg_addr == REG_FILLS) begin
      reg_rdata = {7'd0, fills_held, 1'b0, busy_count};
    end
  end

  // Checks
  always @(posedge clk) begin
    if (!rst) begin
      assert (cpl_match == (cpl_valid && busy_seen[cpl_tag] && sent_seen[cpl_tag] && gen_seen[cpl_tag] == cpl_gen));
    end
  end

endmodule
