// Constants and types used by every apc unit
package apc_pkg;

  // Field widths
  localparam int ID_BITS = 12;
  localparam int STEP_BITS = 16;
  localparam int ADAPTER_BITS = 9;
  localparam int PAGE_BITS = 12;
  localparam int KEY_BITS = ADAPTER_BITS + PAGE_BITS;
  localparam int SET_BITS = 7;
  localparam int WAY_BITS = 3;
  localparam int WAYS = 8;
  localparam int FRAME_BITS = SET_BITS + WAY_BITS;
  localparam int TENANT_BITS = 4;
  localparam int TENANTS = 16;
  localparam int FILL_TAG_BITS = 6;
  localparam int FILL_TAGS = 64;
  localparam int CFG_ADDR_BITS = 12;
  localparam int CFG_DATA_BITS = 16;
  localparam int RESP_BITS = 40;
  localparam int DESC_WORD_BITS = 8;
  localparam int AGE_BITS = 8;
  localparam int PIN_BITS = 8;

  // Queue sizes
  localparam int REQ_QUEUE_DEPTH = 8;
  localparam int REL_QUEUE_DEPTH = 8;
  localparam int RESP_QUEUE_DEPTH = 8;
  localparam int RESP_CREDITS = 8;
  localparam int SWEEP_OPS = 256;

  // Request opcodes, sched_req_data[63:62]
  localparam logic [1:0] OPCODE_LOOKUP = 2'd0;
  localparam logic [1:0] OPCODE_CFG_WRITE = 2'd1;
  localparam logic [1:0] OPCODE_CFG_READ = 2'd2;
  localparam logic [1:0] OPCODE_RESERVED = 2'd3;

  // Response status codes
  localparam logic [2:0] STATUS_HIT_READY = 3'd0;
  localparam logic [2:0] STATUS_HIT_FILLING = 3'd1;
  localparam logic [2:0] STATUS_MISS_FILLING = 3'd2;
  localparam logic [2:0] STATUS_RETRY = 3'd3;
  localparam logic [2:0] STATUS_ERROR = 3'd4;
  localparam logic [2:0] STATUS_CFG_DONE = 3'd5;

  // Tag word of one way
  localparam int TAG_VALID = 0;
  localparam int TAG_ADAPTER_LSB = 1;
  localparam int TAG_PAGE_LSB = 10;
  localparam int TAG_PREFETCHED = 22;
  localparam int TAG_VERSION_LSB = 23;
  localparam int TAG_RETIRED = 31;

  // Descriptor of one adapter, 64 bits
  localparam int DESC_BASE_LSB = 0;
  localparam int DESC_TENANT_LSB = 32;
  localparam int DESC_SIZE_LSB = 36;
  localparam int DESC_VALID = 48;
  localparam int DESC_VERSION_LSB = 56;

  // Configuration registers
  localparam logic [11:0] REG_QUOTA = 12'h800;
  localparam logic [11:0] REG_STALE_CPL = 12'h820;
  localparam logic [11:0] REG_HINT_DROP = 12'h821;
  localparam logic [11:0] REG_REL_UNDERFLOW = 12'h822;
  localparam logic [11:0] REG_FILLS = 12'h823;
  localparam logic [11:0] REG_CTRL = 12'h824;
  localparam logic [7:0] QUOTA_RESET = 8'd8;

  // Operation kinds in the directory pipeline
  typedef enum logic [2:0] {
    KIND_LOOKUP = 3'd0,
    KIND_PREFETCH = 3'd1,
    KIND_RELEASE = 3'd2,
    KIND_CFG_WRITE = 3'd3,
    KIND_CFG_READ = 3'd4,
    KIND_BAD = 3'd5,
    KIND_SWEEP = 3'd6,
    KIND_RETIRE = 3'd7
  } op_kind_e;

  // Operation in the directory pipeline. CFG operations carry the
  // descriptor index of their address in adapter, so descriptor words are
  // addressed the same way for every kind. A retire operation carries the
  // half of the versions that it retires in page[0].
  typedef struct packed {
    op_kind_e kind;
    logic [ID_BITS-1:0] id;
    logic [ADAPTER_BITS-1:0] adapter;
    logic [PAGE_BITS-1:0] page;
    logic [SET_BITS-1:0] set;
    logic [TENANT_BITS-1:0] tenant;
    logic [CFG_ADDR_BITS-1:0] cfg_addr;
    logic [CFG_DATA_BITS-1:0] cfg_data;
  } op_t;

  // Step a is earlier than step b
  function automatic logic step_earlier(input logic [STEP_BITS-1:0] a, input logic [STEP_BITS-1:0] b);
    logic [STEP_BITS-1:0] difference;
    difference = a - b;
    return difference[STEP_BITS-1];
  endfunction

endpackage
