// Transaction-level reference model of apc, used by apc_tb as its scoreboard
package apc_model_pkg;

  // Opcodes and statuses
  localparam int OP_LOOKUP = 0;
  localparam int OP_CFG_WRITE = 1;
  localparam int OP_CFG_READ = 2;
  localparam int OP_RESERVED = 3;

  localparam int HIT_READY = 0;
  localparam int HIT_FILLING = 1;
  localparam int MISS_FILLING = 2;
  localparam int RETRY = 3;
  localparam int ERROR = 4;
  localparam int CFG_DONE = 5;

  // Register map
  localparam int REG_QUOTA = 12'h800;
  localparam int REG_INUSE = 12'h810;
  localparam int REG_STALE_CPL = 12'h820;
  localparam int REG_HINT_DROP = 12'h821;
  localparam int REG_REL_UNDERFLOW = 12'h822;
  localparam int REG_FILLS = 12'h823;
  localparam int REG_CTRL = 12'h824;

  localparam int FILL_TAGS = 64;

  // Timing margins, in clk cycles
  //
  // The bench cannot see when an operation reaches CMP, so every timed event
  // is judged against a window. A lookup accepted on edge A and answered on
  // edge R reads the scoreboard between A + 2 and R - 3. A release accepted
  // REL_LEAD cycles before A is queued by the time the lookup enters IS, and one
  // accepted within REL_TAIL of R cannot have overtaken it. A completion
  // reaches the scoreboard within CPL_SETTLE cycles of its NoC handshake, and
  // the held flag of FILLS follows the NoC-side count within HELD_SETTLE.
  localparam int READ_AFTER_ACCEPT = 2;
  localparam int READ_BEFORE_RESPONSE = 3;
  localparam int REL_LEAD = 3;
  localparam int REL_TAIL = 3;
  localparam int REL_SETTLE = 40;
  localparam int CPL_SETTLE = 12;
  localparam int HELD_SETTLE = 16;

  // A retire sweep takes 128 to 768 cycles from the CMP cycle of the write that started
  // it, which lies between that write's acceptance and its response. It surely runs
  // until RETIRE_BUSY cycles after the acceptance and surely ends RETIRE_DONE cycles
  // after the response.
  localparam int RETIRE_BUSY = 120;
  localparam int RETIRE_DONE = 800;

  // A CTRL write accepted on edge A leaves WB on A + 4 at the earliest, and its
  // response is taken three edges after that at the earliest. The new PF_OFF
  // governs the slots from the second edge after WB, so from A + CTRL_FIRST_SLOT
  // at the earliest and surely from R - CTRL_SURE_SLOT for a response taken on R.
  // A prefetch loaded into IS on edge e reaches the DMA port after e + PREFETCH_TO_DESC.
  localparam int CTRL_FIRST_SLOT = 6;
  localparam int CTRL_SURE_SLOT = 1;
  localparam int PREFETCH_TO_DESC = 3;
  localparam longint NEVER = 64'h4000_0000_0000_0000;

  typedef enum bit [1:0] {NO = 0, YES = 1, MAYBE = 2} tri_t;

  int errors = 0;
  int error_limit = 8;
  bit stop_on_limit = 1;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    if (stop_on_limit && errors >= error_limit) begin
      $display("BENCH FAIL: %0d mismatches, stopping", errors);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic string status_name(int status);
    case (status)
      HIT_READY: return "HIT_READY";
      HIT_FILLING: return "HIT_FILLING";
      MISS_FILLING: return "MISS_FILLING";
      RETRY: return "RETRY";
      ERROR: return "ERROR";
      CFG_DONE: return "CFG_DONE";
      default: return $sformatf("status%0d", status);
    endcase
  endfunction

  function automatic tri_t tri_of(bit known, bit value);
    if (!known) return MAYBE;
    return value ? YES : NO;
  endfunction

  function automatic bit may_be(tri_t value, bit bit_value);
    return value == MAYBE || (value == YES) == bit_value;
  endfunction

  // Keys, sets and packets

  function automatic bit [20:0] key_of(bit [8:0] adapter, bit [11:0] page);
    return {adapter, page};
  endfunction

  function automatic int set_of_key(bit [20:0] key);
    return int'(key[6:0] ^ key[13:7] ^ key[20:14]);
  endfunction

  function automatic int set_of(bit [8:0] adapter, bit [11:0] page);
    return set_of_key(key_of(adapter, page));
  endfunction

  // Page of an adapter that falls in a given set, with its top five bits chosen freely
  function automatic bit [11:0] page_in_set(bit [8:0] adapter, int set, bit [4:0] high);
    bit [6:0] middle;
    bit [6:0] low;
    middle = {adapter[1:0], high};
    low = 7'(set) ^ middle ^ adapter[8:2];
    return {high, low};
  endfunction

  function automatic bit [63:0] lookup_packet(bit [11:0] id, bit [15:0] step, bit [8:0] adapter, bit [11:0] page);
    bit [63:0] data;
    data = '0;
    data[63:62] = 2'(OP_LOOKUP);
    data[11:0] = id;
    data[27:12] = step;
    data[36:28] = adapter;
    data[48:37] = page;
    return data;
  endfunction

  function automatic bit [63:0] cfg_write_packet(bit [11:0] id, bit [11:0] address, bit [15:0] value);
    bit [63:0] data;
    data = '0;
    data[63:62] = 2'(OP_CFG_WRITE);
    data[11:0] = id;
    data[23:12] = address;
    data[39:24] = value;
    return data;
  endfunction

  function automatic bit [63:0] cfg_read_packet(bit [11:0] id, bit [11:0] address);
    bit [63:0] data;
    data = '0;
    data[63:62] = 2'(OP_CFG_READ);
    data[11:0] = id;
    data[23:12] = address;
    return data;
  endfunction

  function automatic bit [47:0] hint_packet(bit [15:0] step, bit [3:0] tenant, bit [8:0] adapter, bit [11:0] page);
    bit [47:0] data;
    data = '0;
    data[15:0] = step;
    data[19:16] = tenant;
    data[28:20] = adapter;
    data[40:29] = page;
    return data;
  endfunction

  function automatic bit [15:0] completion_packet(int tag, bit gen, bit error);
    return {8'h00, error, gen, 6'(tag)};
  endfunction

  // Step a is earlier than step b, with wrap-around
  function automatic bit step_earlier(bit [15:0] a, bit [15:0] b);
    bit [15:0] difference;
    difference = a - b;
    return difference[15];
  endfunction

  function automatic bit [43:0] hbm_address(bit [31:0] base, bit [11:0] page, bit [2:0] size);
    bit [44:0] units;
    units = 45'(base) + (45'(page) << size);
    return 44'(units << 12);
  endfunction

  // One descriptor accepted at the DMA port
  class desc_obs;
    bit [127:0] data = '0;
    int tag = 0;
    bit gen = 0;
    int frame = 0;
    bit [43:0] address = '0;
    bit [31:0] length = '0;
    bit [3:0] tenant = '0;
    longint t_seen = 0;
    bit cpl_sent = 0;
    longint t_cpl = 0;
    bit cpl_error = 0;
    bit cancelled = 0;
    bit cpl_maybe_lost = 0;
    bit old = 0;
    bit claimed = 0;
    int serial = 0;
    // DMA model state
    longint due = 0;
    bit release_now = 0;
    bit error_wanted = 0;
    real t_cpl_ns = 0.0;
  endclass

  // One fill that the directory started
  class fill_rec;
    int frame = 0;
    bit [20:0] key = '0;
    bit prefetch = 0;
    bit [3:0] tenant = '0;
    bit [3:0] tenant_alt = '0;
    bit [43:0] address = '0;
    bit [31:0] length = '0;
    longint t_alloc_lo = 0;
    longint t_alloc_hi = 0;
    desc_obs desc = null;
    bit resend = 0;
    bit gen_loose = 0;
  endclass

  // One request waiting for its response
  typedef struct {
    bit [63:0] data;
    longint t_accept;
    int serial;
  } request_t;

  typedef struct {
    bit [47:0] data;
    longint t_accept;
    int set;
  } hint_t;

  typedef struct {
    int serial;
    int status;
    int frame;
    bit [15:0] value;
    longint t_response;
  } outcome_t;

  class apc_model;

    // Descriptors, quotas and counters
    bit [63:0] desc[512];
    bit [7:0] quota[16];

    // CTRL, and the spans of edges on which PF_OFF surely bars every prefetch
    bit [15:0] ctrl = '0;
    longint barred_from[$];
    longint barred_to[$];

    // Directory, one entry per frame
    bit tag_valid[1024];
    bit tag_unknown[1024];
    bit [20:0] tag_key[1024];
    bit [7:0] tag_version[1024];
    bit tag_retired[1024];
    bit [7:0] age[1024];
    int granted[1024];
    int rel_applied[1024];
    longint rel_times[1024][$];
    fill_rec frame_fill[1024];

    // Acceptance and response of the last descriptor write that started a retire sweep
    longint retire_accept = -100000;
    longint retire_response = -100000;

    // Sets whose unpinned ways a prefetch may have changed
    bit loose_sticky[128];
    int hints_in_set[128];

    // Fills and descriptors
    fill_rec active[$];
    desc_obs unmatched[$];
    desc_obs old_outstanding[$];
    longint last_old_cpl = 0;
    bit had_old = 0;
    desc_obs tag_last[FILL_TAGS];
    bit tag_gen[FILL_TAGS];
    longint tag_time[FILL_TAGS];
    bit strict_tags = 0;
    bit exact_prefetch = 0;
    longint last_noc_reset_begin = 0;
    longint last_noc_reset_end = 0;
    bit noc_reset_seen = 0;

    // Pending requests, hints and logs
    request_t requests[$];
    hint_t hints[$];
    outcome_t outcomes[int];
    int next_serial = 0;
    int responses = 0;
    int lookups_done = 0;
    int misses_done = 0;
    int status_count[8] = '{default: 0};
    longint stale_times[$];
    int stale_maybe = 0;
    longint underflow_times[$];
    int hint_drop_lo = 0;
    int hint_drop_hi = 0;
    int inuse_expect[16];
    bit inuse_exact = 0;
    int descriptors_seen = 0;
    int completions_seen = 0;
    int last_op = 0;
    int last_status = 0;
    int last_frame = 0;

    function new();
      reset_all();
      last_noc_reset_begin = -1000;
      last_noc_reset_end = -1000;
      noc_reset_seen = 0;
      next_serial = 0;
    endfunction

    // Everything that a core reset clears
    function void reset_all();
      foreach (desc[i]) desc[i] = '0;
      foreach (quota[i]) quota[i] = 8'd8;
      ctrl = '0;
      barred_from.delete();
      barred_to.delete();
      for (int f = 0; f < 1024; f++) begin
        tag_valid[f] = 0;
        tag_unknown[f] = 0;
        tag_key[f] = '0;
        tag_version[f] = '0;
        tag_retired[f] = 0;
        age[f] = '0;
        granted[f] = 0;
        rel_applied[f] = 0;
        rel_times[f].delete();
        frame_fill[f] = null;
      end
      foreach (loose_sticky[s]) begin
        loose_sticky[s] = 0;
        hints_in_set[s] = 0;
      end
      active.delete();
      foreach (unmatched[i]) begin
        unmatched[i].old = 1;
      end
      unmatched.delete();
      foreach (tag_gen[t]) begin
        tag_last[t] = null;
        tag_gen[t] = 0;
        tag_time[t] = 0;
      end
      requests.delete();
      hints.delete();
      stale_times.delete();
      stale_maybe = 0;
      underflow_times.delete();
      hint_drop_lo = 0;
      hint_drop_hi = 0;
      foreach (inuse_expect[t]) inuse_expect[t] = 0;
      inuse_exact = 0;
      retire_accept = -100000;
      retire_response = -100000;
    endfunction

    // Whether an entry of the directory answers a key at a version
    function bit entry_matches(int frame, bit [20:0] key, bit [7:0] version);
      return tag_valid[frame] && !tag_unknown[frame] && !tag_retired[frame] && tag_key[frame] == key && tag_version[frame] == version;
    endfunction

    // A write that takes a version into the other half retires every entry of
    // the adapter from the half that it leaves
    function void retire_half(int adapter, bit half);
      for (int f = 0; f < 1024; f++) begin
        if (tag_valid[f] && tag_key[f][20:12] == 9'(adapter) && tag_version[f][7] == half) tag_retired[f] = 1;
      end
    endfunction

    // Pins

    function void fold_releases(int frame, longint t_accept);
      while (rel_times[frame].size() > 0 && rel_times[frame][0] <= t_accept - REL_LEAD) begin
        void'(rel_times[frame].pop_front());
        rel_applied[frame]++;
      end
    endfunction

    // Pins after releases, as seen by an operation accepted on t_accept and answered on t_response
    function void pin_bounds(int frame, longint t_accept, longint t_response, output int lo, output int hi);
      int sure;
      int maybe;
      sure = rel_applied[frame];
      maybe = 0;
      foreach (rel_times[frame][i]) begin
        if (rel_times[frame][i] <= t_accept - REL_LEAD) sure++;
        else if (rel_times[frame][i] < t_response - REL_TAIL) maybe++;
      end
      hi = granted[frame] - sure;
      lo = hi - maybe;
      if (lo < 0) lo = 0;
    endfunction

    function int pins_held(int frame);
      return granted[frame] - rel_applied[frame] - rel_times[frame].size();
    endfunction

    function bit pinned_surely(int frame);
      return pins_held(frame) > 0;
    endfunction

    // Filled and failed bits of a frame after the edge e
    function void frame_bits(int frame, longint e, output tri_t filled, output tri_t failed);
      fill_rec f;
      desc_obs d;
      tri_t done;
      f = frame_fill[frame];
      filled = NO;
      failed = NO;
      if (f == null) return;
      d = f.desc;
      if (d == null) return;
      if (f.resend || !d.cpl_sent) return;
      if (d.cpl_maybe_lost) done = MAYBE;
      else if (e >= d.t_cpl + CPL_SETTLE) done = YES;
      else if (e <= d.t_cpl) done = NO;
      else done = MAYBE;
      if (d.cpl_error) failed = done;
      else filled = done;
    endfunction

    function tri_t combine(tri_t a, tri_t b);
      if (a == b) return a;
      return MAYBE;
    endfunction

    function void frame_bits_window(int frame, longint e_lo, longint e_hi, output tri_t filled, output tri_t failed);
      tri_t filled_lo;
      tri_t failed_lo;
      tri_t filled_hi;
      tri_t failed_hi;
      frame_bits(frame, e_lo, filled_lo, failed_lo);
      frame_bits(frame, e_hi, filled_hi, failed_hi);
      filled = combine(filled_lo, filled_hi);
      failed = combine(failed_lo, failed_hi);
    endfunction

    function bit fill_open(fill_rec f);
      if (f.desc == null) return 1;
      return f.resend || !f.desc.cpl_sent;
    endfunction

    // Busy fill tags between two edges
    function void busy_bounds(longint e_lo, longint e_hi, output int lo, output int hi);
      lo = 0;
      hi = 0;
      foreach (active[i]) begin
        if (fill_open(active[i])) begin
          lo++;
          hi++;
        end else if (active[i].desc.cpl_maybe_lost) begin
          hi++;
        end else begin
          if (active[i].desc.t_cpl + CPL_SETTLE > e_lo) hi++;
          if (active[i].desc.t_cpl >= e_hi) lo++;
        end
      end
      foreach (unmatched[i]) begin
        if (!unmatched[i].cpl_sent || unmatched[i].t_cpl + CPL_SETTLE > e_lo) hi++;
      end
      hi += hints.size();
    endfunction

    function void prune_active(longint t_accept);
      fill_rec kept[$];
      foreach (active[i]) begin
        if (fill_open(active[i]) || active[i].desc.cpl_maybe_lost || active[i].desc.t_cpl + CPL_SETTLE > t_accept - 2)
          kept.push_back(active[i]);
      end
      active = kept;
    endfunction

    function bit set_loose(int set);
      return loose_sticky[set] || hints_in_set[set] > 0;
    endfunction

    // Requests and responses

    function int on_request(bit [63:0] data, longint t_accept);
      request_t r;
      r.data = data;
      r.t_accept = t_accept;
      r.serial = next_serial++;
      requests.push_back(r);
      return r.serial;
    endfunction

    function int pending_requests();
      return requests.size();
    endfunction

    function void on_response(bit [39:0] data, longint t_response);
      request_t r;
      int status;
      outcome_t o;
      if (requests.size() == 0) begin
        fail($sformatf("response 0x%010h with no request outstanding", data));
        return;
      end
      r = requests.pop_front();
      status = int'(data[14:12]);
      if (data[11:0] != r.data[11:0])
        fail($sformatf("response id 0x%03h, expected 0x%03h (request %0d accepted on cycle %0d): order or count broken",
                       data[11:0], r.data[11:0], r.serial, r.t_accept));
      if (data[39:31] != 0)
        fail($sformatf("response 0x%010h has reserved bits [39:31] set", data));
      if (status > CFG_DONE)
        fail($sformatf("response 0x%010h has undefined status %0d", data, status));
      status_count[status]++;
      responses++;
      o.serial = r.serial;
      o.status = status;
      o.frame = int'(data[24:15]);
      o.value = data[30:15];
      o.t_response = t_response;
      outcomes[r.serial] = o;
      last_op = int'(r.data[63:62]);
      last_status = status;
      last_frame = o.frame;
      case (int'(r.data[63:62]))
        OP_LOOKUP: check_lookup(r, t_response, status, int'(data[24:15]), data[30:15]);
        OP_CFG_WRITE: check_cfg_write(r, t_response, status, data[30:15]);
        OP_CFG_READ: check_cfg_read(r, t_response, status, data[30:15]);
        default: expect_plain(r, status, data[30:15], ERROR, "reserved opcode");
      endcase
      resolve_unmatched();
    endfunction

    function void expect_plain(request_t r, int status, bit [15:0] field, int want, string what);
      if (status != want || field != 0)
        fail($sformatf("%s (request %0d, id 0x%03h): expected %s with zero data, got %s data 0x%04h",
                       what, r.serial, r.data[11:0], status_name(want), status_name(status), field));
    endfunction

    // Lookups

    function void check_lookup(request_t r, longint t_response, int status, int frame, bit [15:0] field);
      bit [8:0] adapter;
      bit [11:0] page;
      bit [20:0] key;
      bit [7:0] version;
      int set;
      int hit_way;
      bit loose;
      longint e_lo;
      longint e_hi;
      int pin_lo[8];
      int pin_hi[8];
      tri_t filled[8];
      tri_t failed[8];
      bit may_change[8];
      int tags_lo;
      int tags_hi;
      tri_t tag_free;
      int allow_status[$];
      int allow_frame[$];
      bit ok;
      string text;

      adapter = r.data[36:28];
      page = r.data[48:37];
      key = key_of(adapter, page);
      set = set_of_key(key);
      e_lo = r.t_accept + READ_AFTER_ACCEPT;
      e_hi = t_response - READ_BEFORE_RESPONSE;
      if (e_hi < e_lo) e_hi = e_lo;
      lookups_done++;
      prune_active(r.t_accept);

      // descriptor not valid
      if (!desc[adapter][48]) begin
        expect_plain(r, status, field, ERROR, $sformatf("lookup (%0d, 0x%03h) with no valid descriptor", adapter, page));
        return;
      end
      version = desc[adapter][63:56];
      loose = set_loose(set);

      for (int w = 0; w < 8; w++) begin
        int f;
        f = set * 8 + w;
        fold_releases(f, r.t_accept);
        pin_bounds(f, r.t_accept, t_response, pin_lo[w], pin_hi[w]);
        frame_bits_window(f, e_lo, e_hi, filled[w], failed[w]);
        may_change[w] = loose && pin_lo[w] == 0;
      end
      busy_bounds(e_lo, e_hi, tags_lo, tags_hi);
      tag_free = tags_hi < FILL_TAGS ? YES : (tags_lo >= FILL_TAGS ? NO : MAYBE);

      hit_way = -1;
      for (int w = 0; w < 8; w++) begin
        int f;
        f = set * 8 + w;
        if (entry_matches(f, key, version)) hit_way = w;
      end

      if (hit_way >= 0)
        hit_outcomes(set * 8 + hit_way, pin_lo[hit_way], pin_hi[hit_way], filled[hit_way], failed[hit_way], tag_free, 1,
                     allow_status, allow_frame);
      if (hit_way < 0 || may_change[hit_way])
        miss_outcomes(set, pin_lo, pin_hi, filled, failed, may_change, tag_free, loose, allow_status, allow_frame);
      if (loose && key_hinted(key)) begin
        for (int w = 0; w < 8; w++) begin
          if (may_change[w]) begin
            allow_status.push_back(HIT_READY);
            allow_frame.push_back(set * 8 + w);
            allow_status.push_back(HIT_FILLING);
            allow_frame.push_back(set * 8 + w);
          end
        end
      end

      ok = 0;
      foreach (allow_status[i]) begin
        if (allow_status[i] == status && (allow_frame[i] == frame || allow_frame[i] < 0)) ok = 1;
      end
      if (status >= RETRY && field != 0) ok = 0;
      if (status < RETRY && field[15:10] != 0) ok = 0;
      if (!ok) begin
        text = "";
        foreach (allow_status[i]) text = {text, $sformatf(" %s/0x%03h", status_name(allow_status[i]), allow_frame[i] < 0 ? 0 : allow_frame[i])};
        fail($sformatf("lookup (%0d, 0x%03h) set 0x%02h id 0x%03h accepted on cycle %0d answered on %0d: got %s frame 0x%03h (data 0x%04h), allowed:%s",
                       adapter, page, set, r.data[11:0], r.t_accept, t_response, status_name(status), frame, field, text));
        dump_set(set, r.t_accept, t_response);
        return;
      end
      apply_lookup(r, t_response, key, version, set, hit_way, status, frame);
    endfunction

    function void hit_outcomes(int frame, int pin_lo, int pin_hi, tri_t filled, tri_t failed, tri_t tag_free, bit demand,
                               ref int allow_status[$], ref int allow_frame[$]);
      for (int fa = 0; fa < 2; fa++) begin
        if (!may_be(failed, fa[0])) continue;
        for (int zero = 0; zero < 2; zero++) begin
          if (zero == 1 && pin_lo != 0) continue;
          if (zero == 0 && pin_hi == 0) continue;
          for (int full = 0; full < 2; full++) begin
            if (full == 1 && !(pin_lo <= 255 && pin_hi >= 255)) continue;
            if (full == 0 && pin_lo == 255 && pin_hi == 255) continue;
            for (int ready = 0; ready < 2; ready++) begin
              if (!may_be(filled, ready[0])) continue;
              for (int free = 0; free < 2; free++) begin
                if (!may_be(tag_free, free[0])) continue;
                if (fa == 1) begin
                  if (zero == 0) allow_status.push_back(ERROR);
                  else if (free == 1) allow_status.push_back(MISS_FILLING);
                  else allow_status.push_back(RETRY);
                end else if (full == 1 && demand) begin
                  allow_status.push_back(RETRY);
                end else begin
                  allow_status.push_back(ready == 1 ? HIT_READY : HIT_FILLING);
                end
                allow_frame.push_back(allow_status[$] <= MISS_FILLING ? frame : 0);
              end
            end
          end
        end
      end
    endfunction

    // Victim choice with every uncertain input taken both ways
    function void miss_outcomes(int set, int pin_lo[8], int pin_hi[8], tri_t filled[8], tri_t failed[8], bit may_change[8],
                                tri_t tag_free, bit loose, ref int allow_status[$], ref int allow_frame[$]);
      tri_t invalid[8];
      tri_t failed_free[8];
      tri_t ready_free[8];
      int order[8];
      bit stop;
      int victims[$];

      for (int w = 0; w < 8; w++) begin
        int f;
        tri_t zero;
        f = set * 8 + w;
        zero = pin_lo[w] == 0 ? (pin_hi[w] == 0 ? YES : MAYBE) : NO;
        if (!tag_valid[f]) invalid[w] = may_change[w] ? MAYBE : YES;
        else invalid[w] = NO;
        if (tag_valid[f] && failed[w] != NO && zero != NO)
          failed_free[w] = (failed[w] == YES && zero == YES && !may_change[w]) ? YES : MAYBE;
        else if (!tag_valid[f] && may_change[w])
          failed_free[w] = MAYBE;
        else
          failed_free[w] = NO;
        if ((tag_valid[f] || may_change[w]) && filled[w] != NO && zero != NO)
          ready_free[w] = (tag_valid[f] && filled[w] == YES && zero == YES && !may_change[w]) ? YES : MAYBE;
        else if (may_change[w])
          ready_free[w] = MAYBE;
        else
          ready_free[w] = NO;
      end

      stop = 0;
      for (int w = 0; w < 8 && !stop; w++) begin
        if (invalid[w] != NO) victims.push_back(set * 8 + w);
        if (invalid[w] == YES) stop = 1;
      end
      for (int w = 0; w < 8 && !stop; w++) begin
        if (failed_free[w] != NO) victims.push_back(set * 8 + w);
        if (failed_free[w] == YES) stop = 1;
      end
      if (!stop) begin
        // oldest first, ties to the lower way
        for (int w = 0; w < 8; w++) order[w] = w;
        for (int i = 0; i < 8; i++) begin
          for (int j = i + 1; j < 8; j++) begin
            if (age[set * 8 + order[j]] > age[set * 8 + order[i]] ||
                (age[set * 8 + order[j]] == age[set * 8 + order[i]] && order[j] < order[i])) begin
              int swap;
              swap = order[i];
              order[i] = order[j];
              order[j] = swap;
            end
          end
        end
        for (int i = 0; i < 8 && !stop; i++) begin
          if (ready_free[order[i]] != NO) victims.push_back(set * 8 + order[i]);
          if (ready_free[order[i]] == YES && !loose) stop = 1;
        end
      end

      if (tag_free != NO) begin
        foreach (victims[i]) begin
          allow_status.push_back(MISS_FILLING);
          allow_frame.push_back(victims[i]);
        end
      end
      if (!stop || tag_free != YES || loose) begin
        allow_status.push_back(RETRY);
        allow_frame.push_back(0);
      end
    endfunction

    // A prefetch fill carries the tenant of its hint
    function bit [3:0] hint_tenant(bit [20:0] key, bit [3:0] otherwise);
      foreach (hints[i]) begin
        if (key_of(hints[i].data[28:20], hints[i].data[40:29]) == key) return hints[i].data[19:16];
      end
      return otherwise;
    endfunction

    function bit key_hinted(bit [20:0] key);
      foreach (hints[i]) begin
        if (key_of(hints[i].data[28:20], hints[i].data[40:29]) == key) return 1;
      end
      return 0;
    endfunction

    // Update the directory with an outcome that the checks accepted
    function void apply_lookup(request_t r, longint t_response, bit [20:0] key, bit [7:0] version, int set, int hit_way,
                               int status, int frame);
      int old_way;
      fill_rec f;
      bit [8:0] adapter;
      bit [11:0] page;
      adapter = key[20:12];
      page = key[11:0];
      if (status >= RETRY) return;
      old_way = hit_way;
      if (status == HIT_READY || status == HIT_FILLING) begin
        if (!entry_matches(frame, key, version)) begin
          // a prefetch put the key here unseen
          if (old_way >= 0) tag_unknown[set * 8 + old_way] = 1;
          tag_valid[frame] = 1;
          tag_unknown[frame] = 0;
          tag_retired[frame] = 0;
          tag_key[frame] = key;
          tag_version[frame] = version;
          granted[frame] = 0;
          rel_applied[frame] = 0;
          rel_times[frame].delete();
          f = new;
          f.frame = frame;
          f.key = key;
          f.prefetch = 1;
          f.tenant = hint_tenant(key, desc[adapter][35:32]);
          f.tenant_alt = f.tenant;
          f.address = hbm_address(desc[adapter][31:0], page, desc[adapter][38:36]);
          f.length = 32'(4096) << desc[adapter][38:36];
          f.t_alloc_lo = r.t_accept - 200;
          f.t_alloc_hi = t_response;
          f.gen_loose = 1;
          frame_fill[frame] = f;
          active.push_back(f);
          drop_hint(key);
          match_unmatched(f);
        end
        granted[frame]++;
        touch_ages(set, frame % 8);
        return;
      end

      // MISS_FILLING: a new allocation, or a refill of a failed way
      if (!(hit_way >= 0 && set * 8 + hit_way == frame)) begin
        if (old_way >= 0) tag_unknown[set * 8 + old_way] = 1;
        tag_valid[frame] = 1;
        tag_unknown[frame] = 0;
        tag_retired[frame] = 0;
        tag_key[frame] = key;
        tag_version[frame] = version;
      end
      misses_done++;
      granted[frame] = 1;
      rel_applied[frame] = 0;
      rel_times[frame].delete();
      touch_ages(set, frame % 8);
      f = new;
      f.frame = frame;
      f.key = key;
      f.tenant = desc[adapter][35:32];
      f.tenant_alt = f.tenant;
      f.address = hbm_address(desc[adapter][31:0], page, desc[adapter][38:36]);
      f.length = 32'(4096) << desc[adapter][38:36];
      f.t_alloc_lo = r.t_accept + READ_AFTER_ACCEPT;
      f.t_alloc_hi = t_response;
      f.gen_loose = noc_reset_seen && f.t_alloc_lo <= last_noc_reset_end + 10;
      frame_fill[frame] = f;
      active.push_back(f);
      match_unmatched(f);
    endfunction

    function void touch_ages(int set, int way);
      for (int w = 0; w < 8; w++) begin
        int f;
        f = set * 8 + w;
        if (w == way) age[f] = 0;
        else if (tag_valid[f] && age[f] != 8'hFF) age[f]++;
      end
    endfunction

    function void dump_set(int set, longint t_accept, longint t_response);
      for (int w = 0; w < 8; w++) begin
        int f;
        int lo;
        int hi;
        tri_t filled;
        tri_t failed;
        f = set * 8 + w;
        pin_bounds(f, t_accept, t_response, lo, hi);
        frame_bits_window(f, t_accept + READ_AFTER_ACCEPT, t_response - READ_BEFORE_RESPONSE, filled, failed);
        $display("    way %0d frame 0x%03h valid %0d%s key (%0d, 0x%03h) version %0d age %0d pins %0d..%0d filled %s failed %s",
                 w, f, tag_valid[f], tag_unknown[f] ? " unknown" : "", tag_key[f][20:12], tag_key[f][11:0], tag_version[f],
                 age[f], lo, hi, filled.name(), failed.name());
      end
    endfunction

    // Configuration

    function bit [15:0] desc_quarter(int adapter, int quarter);
      return desc[adapter][quarter * 16 +: 16];
    endfunction

    function void check_cfg_write(request_t r, longint t_response, int status, bit [15:0] field);
      bit [11:0] address;
      bit [15:0] value;
      int adapter;
      int quarter;
      bit crossing;
      address = r.data[23:12];
      value = r.data[39:24];
      if (address < 12'h800) begin
        adapter = int'(address[10:2]);
        quarter = int'(address[1:0]);

        // a write into the other half of the version waits for a running retire sweep
        crossing = desc[adapter][62:56] == 7'h7F;
        if (crossing && t_response < retire_accept + RETIRE_BUSY) begin
          expect_plain(r, status, field, RETRY, $sformatf("descriptor write 0x%03h during a retire sweep", address));
          return;
        end
        if (crossing && r.t_accept < retire_response + RETIRE_DONE && status == RETRY && field == 0) return;
        expect_plain(r, status, field, CFG_DONE, $sformatf("descriptor write 0x%03h", address));
        if (status != CFG_DONE) return;
        if (crossing) begin
          retire_half(adapter, desc[adapter][63]);
          retire_accept = r.t_accept;
          retire_response = t_response;
        end
        case (quarter)
          0: desc[adapter][15:0] = value;
          1: desc[adapter][31:16] = value;
          2: begin
            desc[adapter][35:32] = value[3:0];
            desc[adapter][38:36] = value[6:4];
            desc[adapter][47:40] = value[15:8];
          end
          default: desc[adapter][48] = value[0];
        endcase
        desc[adapter][63:56] = desc[adapter][63:56] + 8'd1;
      end else if (address < REG_INUSE) begin
        expect_plain(r, status, field, CFG_DONE, $sformatf("QUOTA write 0x%03h", address));
        quota[address[3:0]] = value[7:0];
      end else if (address == REG_CTRL) begin
        expect_plain(r, status, field, CFG_DONE, $sformatf("CTRL write 0x%04h", value));
        write_ctrl(r.t_accept, t_response, value);
      end else begin
        expect_plain(r, status, field, ERROR, $sformatf("write of read-only or unmapped address 0x%03h", address));
      end
    endfunction

    function void check_cfg_read(request_t r, longint t_response, int status, bit [15:0] field);
      bit [11:0] address;
      longint e_lo;
      longint e_hi;
      int lo;
      int hi;
      address = r.data[23:12];
      e_lo = r.t_accept + READ_AFTER_ACCEPT;
      e_hi = t_response - 1;
      if (address < 12'h800) begin
        expect_value(r, status, field, desc_quarter(int'(address[10:2]), int'(address[1:0])), $sformatf("DESC read 0x%03h", address));
      end else if (address < REG_INUSE) begin
        expect_value(r, status, field, {8'h00, quota[address[3:0]]}, $sformatf("QUOTA read 0x%03h", address));
      end else if (address < REG_STALE_CPL) begin
        if (status != CFG_DONE || field[15:8] != 0 || (inuse_exact && field[7:0] != 8'(inuse_expect[address[3:0]])))
          fail($sformatf("INUSE[%0d] read: got %s 0x%04h, expected CFG_DONE%s", address[3:0], status_name(status), field,
                         inuse_exact ? $sformatf(" %0d", inuse_expect[address[3:0]]) : ""));
      end else if (address == REG_STALE_CPL) begin
        lo = 0;
        hi = stale_maybe;
        foreach (stale_times[i]) begin
          if (stale_times[i] + CPL_SETTLE <= e_lo) lo++;
          if (stale_times[i] < e_hi) hi++;
        end
        expect_range(r, status, field, lo, hi, "STALE_CPL");
      end else if (address == REG_HINT_DROP) begin
        expect_range(r, status, field, hint_drop_lo, hint_drop_hi, "HINT_DROP");
      end else if (address == REG_REL_UNDERFLOW) begin
        lo = 0;
        hi = 0;
        foreach (underflow_times[i]) begin
          if (underflow_times[i] + REL_SETTLE <= e_lo) lo++;
          if (underflow_times[i] < e_hi) hi++;
        end
        expect_range(r, status, field, lo, hi, "REL_UNDERFLOW");
      end else if (address == REG_CTRL) begin
        expect_value(r, status, field, ctrl, "CTRL read");
      end else if (address == REG_FILLS) begin
        tri_t held;
        busy_bounds(e_lo, e_hi, lo, hi);
        held = held_flag(e_lo, e_hi);
        if (status != CFG_DONE || field[7] != 0 || field[15:9] != 0 || int'(field[6:0]) < lo || int'(field[6:0]) > hi ||
            !may_be(held, field[8]))
          fail($sformatf("FILLS read (id 0x%03h): got %s 0x%04h, expected tags in use %0d..%0d, held %s",
                         r.data[11:0], status_name(status), field, lo, hi, held.name()));
      end else begin
        expect_plain(r, status, field, ERROR, $sformatf("read of unmapped address 0x%03h", address));
      end
    endfunction

    // Only PF_OFF is stored. A span opens where a set surely governs and closes
    // before the first slot that the clear may govern.
    function void write_ctrl(longint t_accept, longint t_response, bit [15:0] value);
      if (value[0] && !ctrl[0]) begin
        barred_from.push_back(t_response - CTRL_SURE_SLOT);
        barred_to.push_back(NEVER);
      end else if (!value[0] && ctrl[0] && barred_to.size() > 0) begin
        barred_to[$] = t_accept + CTRL_FIRST_SLOT - 1;
        if (barred_to[$] < barred_from[$]) begin
          void'(barred_from.pop_back());
          void'(barred_to.pop_back());
        end
      end
      ctrl = {15'h0000, value[0]};
    endfunction

    // Whether PF_OFF bars every edge from e_lo to e_hi
    function bit prefetch_barred(longint e_lo, longint e_hi);
      if (e_hi < e_lo) return 0;
      foreach (barred_from[i]) begin
        if (barred_from[i] <= e_lo && e_hi <= barred_to[i]) return 1;
      end
      return 0;
    endfunction

    function void expect_value(request_t r, int status, bit [15:0] field, bit [15:0] want, string what);
      if (status != CFG_DONE || field != want)
        fail($sformatf("%s (id 0x%03h): expected CFG_DONE 0x%04h, got %s 0x%04h", what, r.data[11:0], want, status_name(status), field));
    endfunction

    function void expect_range(request_t r, int status, bit [15:0] field, int lo, int hi, string what);
      if (status != CFG_DONE || int'(field) < lo || int'(field) > hi)
        fail($sformatf("%s read (id 0x%03h): expected CFG_DONE %0d..%0d, got %s %0d", what, r.data[11:0], lo, hi,
                       status_name(status), field));
    endfunction

    function tri_t held_flag(longint e_lo, longint e_hi);
      if (!had_old) return NO;
      if (old_outstanding.size() > 0) return YES;
      if (last_old_cpl + HELD_SETTLE <= e_lo) return NO;
      if (last_old_cpl >= e_hi) return YES;
      return MAYBE;
    endfunction

    // Releases and hints

    // Returns 1 when the release finds no pin to take and should count in REL_UNDERFLOW
    function bit on_release(int frame, longint t_accept);
      if (pins_held(frame) <= 0) begin
        underflow_times.push_back(t_accept);
        return 1;
      end
      rel_times[frame].push_back(t_accept);
      return 0;
    endfunction

    function void on_hint(bit [47:0] data, longint t_accept);
      hint_t h;
      h.data = data;
      h.t_accept = t_accept;
      h.set = set_of(data[28:20], data[40:29]);
      hints.push_back(h);
      hints_in_set[h.set]++;
      hint_drop_hi++;
    endfunction

    function void drop_hint(bit [20:0] key);
      foreach (hints[i]) begin
        if (key_of(hints[i].data[28:20], hints[i].data[40:29]) == key) begin
          hints_in_set[hints[i].set]--;
          hints.delete(i);
          return;
        end
      end
    endfunction

    // The test knows what became of every hint, so the sets are exact again
    function void settle_hints(int total_drops);
      foreach (hints[i]) hints_in_set[hints[i].set]--;
      hints.delete();
      hint_drop_lo = total_drops;
      hint_drop_hi = total_drops;
    endfunction

    // A prefetch that the test knows to have hit its key
    function void prefetch_hit(bit [20:0] key);
      int set;
      bit [7:0] version;
      set = set_of_key(key);
      version = desc[key[20:12]][63:56];
      for (int w = 0; w < 8; w++) begin
        int f;
        f = set * 8 + w;
        if (entry_matches(f, key, version)) touch_ages(set, w);
      end
    endfunction

    // Descriptors and completions

    // Tag and generation rules follow the order in which descriptors are seen
    function void on_descriptor(desc_obs d);
      desc_obs last;
      int expect_tag;
      descriptors_seen++;
      if (d.data[7] != 0 || d.data[31:18] != 0 || d.data[79:76] != 0 || d.data[127:116] != 0)
        fail($sformatf("descriptor 0x%032h has reserved bits set", d.data));
      if (d.old) return;
      last = tag_last[d.tag];
      if (last != null) begin
        if (!last.old && !last.cpl_sent && !last.cancelled)
          fail($sformatf("fill tag %0d sent for frame 0x%03h while its fill for frame 0x%03h is still outstanding",
                         d.tag, d.frame, last.frame));
      end
      if (!noc_reset_near(tag_time[d.tag])) begin
        if (tag_gen[d.tag] == d.gen)
          fail($sformatf("fill tag %0d taken again for frame 0x%03h without a new generation (gen %0d)", d.tag, d.frame, d.gen));
        if (strict_tags) begin
          expect_tag = lowest_free_tag();
          if (d.tag != expect_tag)
            fail($sformatf("miss on frame 0x%03h took fill tag %0d, the lowest free tag is %0d", d.frame, d.tag, expect_tag));
        end
      end
      tag_last[d.tag] = d;
      tag_gen[d.tag] = d.gen;
      tag_time[d.tag] = d.t_seen;
      if (!attribute(d)) unmatched.push_back(d);
      resolve_unmatched();
    endfunction

    // Whether a NoC reset fell between a tag's last descriptor and now
    function bit noc_reset_near(longint t_last);
      return noc_reset_seen && last_noc_reset_begin + 20 >= t_last;
    endfunction

    // A repeat of a finished completion is surely stale only while its descriptor is
    // the last one seen for the tag. The generation is one bit, so after a second
    // reuse, whose descriptor may still be on its way, the repeat would match.
    function bit repeat_is_stale(desc_obs d);
      return tag_last[d.tag] == d;
    endfunction

    function int lowest_free_tag();
      for (int t = 0; t < FILL_TAGS; t++) begin
        if (tag_last[t] == null) return t;
        if (tag_last[t].old || tag_last[t].cpl_sent) return t;
      end
      return -1;
    endfunction

    // A descriptor for a fill that the model already knows: a miss answered
    // before its descriptor came out, or a fill sent again after a NoC reset
    function bit attribute(desc_obs d);
      fill_rec f;
      bit again;
      f = frame_fill[d.frame];
      if (f == null) return 0;
      if (f.address != d.address) return 0;
      if (f.desc != null) begin
        if (!f.resend && !reopen_lost(f)) return 0;
      end
      again = f.desc != null;
      if (again && d.tag != f.desc.tag)
        fail($sformatf("fill of frame 0x%03h sent again with tag %0d, it had tag %0d", d.frame, d.tag, f.desc.tag));
      if (again && !f.gen_loose && d.gen == f.desc.gen)
        fail($sformatf("fill of frame 0x%03h tag %0d sent again after a NoC reset with its old generation %0d", d.frame, d.tag, d.gen));
      attach(f, d);
      return 1;
    endfunction

    function void match_unmatched(fill_rec f);
      foreach (unmatched[i]) begin
        if (unmatched[i].frame == f.frame && unmatched[i].address == f.address) begin
          desc_obs d;
          d = unmatched[i];
          unmatched.delete(i);
          attach(f, d);
          if (d.cancelled) f.resend = 1;
          return;
        end
      end
    endfunction

    function void attach(fill_rec f, desc_obs d);
      if (d.length != f.length || (d.tenant != f.tenant && d.tenant != f.tenant_alt))
        fail($sformatf("descriptor for frame 0x%03h: length %0d tenant %0d, expected length %0d tenant %0d",
                       d.frame, d.length, d.tenant, f.length, f.tenant));
      f.desc = d;
      f.resend = 0;
      d.claimed = 1;
    endfunction

    // Descriptors that no demand miss claimed come from prefetches
    function void resolve_unmatched();
      desc_obs kept[$];
      foreach (unmatched[i]) begin
        desc_obs d;
        d = unmatched[i];
        if (requests.size() > 0 && requests[0].t_accept <= d.t_seen) begin
          kept.push_back(d);
        end else if (!claim_prefetch(d)) begin
          fail($sformatf("descriptor tag %0d gen %0d frame 0x%03h address 0x%011h matches no miss and no hint",
                         d.tag, d.gen, d.frame, d.address));
        end
      end
      unmatched = kept;
    endfunction

    function bit claim_prefetch(desc_obs d);
      int set;
      set = d.frame / 8;
      foreach (hints[i]) begin
        bit [8:0] adapter;
        bit [11:0] page;
        bit [63:0] entry;
        adapter = hints[i].data[28:20];
        page = hints[i].data[40:29];
        entry = desc[adapter];
        if (hints[i].set == set && hbm_address(entry[31:0], page, entry[38:36]) == d.address) begin
          fill_rec f;
          f = new;
          f.frame = d.frame;
          f.key = key_of(adapter, page);
          f.prefetch = 1;
          f.tenant = hints[i].data[19:16];
          f.tenant_alt = f.tenant;
          f.address = d.address;
          f.length = 32'(4096) << entry[38:36];
          f.t_alloc_lo = hints[i].t_accept;
          f.t_alloc_hi = d.t_seen;
          f.gen_loose = noc_reset_seen && f.t_alloc_lo <= last_noc_reset_end + 10;
          if (pinned_surely(d.frame))
            fail($sformatf("prefetch of (%0d, 0x%03h) evicted frame 0x%03h, which holds %0d pins", adapter, page, d.frame,
                           pins_held(d.frame)));
          if (prefetch_barred(hints[i].t_accept + 2, d.t_seen - PREFETCH_TO_DESC))
            fail($sformatf("prefetch of (%0d, 0x%03h) seen at the DMA port on cycle %0d, with PF_OFF at 1 since before its hint came on cycle %0d",
                           adapter, page, d.t_seen, hints[i].t_accept));
          if (frame_fill[d.frame] != null) begin
            if (fill_open(frame_fill[d.frame]) && frame_fill[d.frame].key != f.key)
              fail($sformatf("prefetch of (%0d, 0x%03h) took frame 0x%03h while its fill is still open", adapter, page, d.frame));
          end
          tag_valid[d.frame] = 1;
          tag_unknown[d.frame] = 0;
          tag_retired[d.frame] = 0;
          tag_key[d.frame] = f.key;
          tag_version[d.frame] = entry[63:56];
          granted[d.frame] = 0;
          rel_applied[d.frame] = 0;
          rel_times[d.frame].delete();
          if (exact_prefetch) touch_ages(set, d.frame % 8);
          else loose_sticky[set] = 1;
          frame_fill[d.frame] = f;
          active.push_back(f);
          hints_in_set[hints[i].set]--;
          hints.delete(i);
          attach(f, d);
          if (d.cancelled) f.resend = 1;
          return 1;
        end
      end
      return 0;
    endfunction

    function void on_completion(desc_obs d, bit error, longint t_cpl);
      completions_seen++;
      d.cpl_sent = 1;
      d.cpl_error = error;
      d.t_cpl = t_cpl;
      if (d.old) begin
        foreach (old_outstanding[i]) begin
          if (old_outstanding[i] == d) begin
            old_outstanding.delete(i);
            break;
          end
        end
        last_old_cpl = t_cpl;
      end
    endfunction

    function void on_stale(longint t_cpl);
      stale_times.push_back(t_cpl);
    endfunction

    // Resets

    // rst_n: the core forgets everything, the NoC side keeps its descriptors
    function void core_reset(desc_obs at_dma[$]);
      reset_all();
      old_outstanding.delete();
      foreach (at_dma[i]) begin
        at_dma[i].old = 1;
        if (!at_dma[i].cpl_sent) old_outstanding.push_back(at_dma[i]);
      end
      had_old = old_outstanding.size() > 0;
    endfunction

    // A NoC reset also clears the NoC-side count of old fills
    function void cancel_old();
      old_outstanding.delete();
      had_old = 0;
    endfunction

    function void add_old(desc_obs d);
      d.old = 1;
      old_outstanding.push_back(d);
      had_old = 1;
    endfunction

    // noc_rst_n: every open fill is sent again with a new generation
    function void noc_reset_begin(longint t_reset);
      last_noc_reset_begin = t_reset;
      last_noc_reset_end = t_reset + 100000;
      noc_reset_seen = 1;
      foreach (active[i]) begin
        fill_rec f;
        f = active[i];
        if (f.desc == null) begin
          f.gen_loose = 1;
        end else if (!f.desc.cpl_sent) begin
          f.resend = 1;
        end else if (f.desc.t_cpl + CPL_SETTLE + 4 >= t_reset) begin
          f.desc.cpl_maybe_lost = 1;
          stale_maybe++;
        end
      end
      foreach (unmatched[i]) begin
        if (!unmatched[i].cpl_sent) unmatched[i].cancelled = 1;
        else if (unmatched[i].t_cpl + CPL_SETTLE + 4 >= t_reset) begin
          unmatched[i].cpl_maybe_lost = 1;
          stale_maybe++;
        end
      end
    endfunction

    function void noc_reset_end(longint t_release);
      last_noc_reset_end = t_release;
    endfunction

    // A completion that raced a NoC reset and was not followed by a resend took effect
    function void settle_noc_reset();
      foreach (active[i]) begin
        if (active[i].desc != null) begin
          if (active[i].desc.cpl_maybe_lost && !active[i].resend) active[i].desc.cpl_maybe_lost = 0;
        end
      end
      foreach (unmatched[i]) unmatched[i].cpl_maybe_lost = 0;
    endfunction

    // A resent descriptor whose earlier completion raced the reset reopens the fill
    function bit reopen_lost(fill_rec f);
      if (f.desc == null) return 0;
      if (!f.desc.cpl_maybe_lost) return 0;
      f.resend = 1;
      f.desc.cpl_maybe_lost = 0;
      return 1;
    endfunction

    // Queries

    // Whether the state of a frame after edge e is known to the model
    function bit query_known(int frame, longint e);
      fill_rec f;
      f = frame_fill[frame];
      if (f == null) return 0;
      if (e < f.t_alloc_hi) return 0;
      if (tag_unknown[frame]) return 0;
      if (fill_open(f)) return 1;
      return pinned_surely(frame);
    endfunction

    function void check_query(int port, int frame, longint e, bit filled, bit failed);
      tri_t want_filled;
      tri_t want_failed;
      if (!query_known(frame, e)) return;
      frame_bits(frame, e, want_filled, want_failed);
      if (!may_be(want_filled, filled) || !may_be(want_failed, failed))
        fail($sformatf("query %0d of frame 0x%03h on cycle %0d: filled %0d failed %0d, expected filled %s failed %s",
                       port, frame, e, filled, failed, want_filled.name(), want_failed.name()));
    endfunction

    // Bookkeeping for tests

    function bit has_outcome(int serial);
      return outcomes.exists(serial);
    endfunction

    function int open_fills();
      int count;
      count = 0;
      foreach (active[i]) if (fill_open(active[i])) count++;
      return count;
    endfunction

    function int frame_of_key(bit [8:0] adapter, bit [11:0] page);
      int set;
      bit [20:0] key;
      key = key_of(adapter, page);
      set = set_of_key(key);
      for (int w = 0; w < 8; w++) begin
        int f;
        f = set * 8 + w;
        if (entry_matches(f, key, desc[adapter][63:56])) return f;
      end
      return -1;
    endfunction

  endclass

endpackage
