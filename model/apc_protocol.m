-- Fill, pin, release and eviction protocol of apc with both resets

const
  WAYS: 2;
  TAGS: 2;
  KEYS: 2;
  MAX_PINS: 2;
  FIFO_DEPTH: 2;
  DMA_SLOTS: 4;
  MAX_COUNT: 5;
  CORE_RESETS: 2;
  NOC_RESETS: 2;

  -- fixes under test, each turned off by one of the Makefile's variants
  DMA_CANCELS: true;
  COUNT_AT_PORT_REGISTER: true;
  FIFO_RESET_HANDSHAKE: true;
  CLIENT_RESET_WITH_CORE: true;

  -- Stale completions, count underflow and pin mismatches are errors here.
  -- The variants turn these checks off to show what a user would see.
  BOOKKEEPING_CHECKS: true;

type
  frame_t: 0..WAYS-1;
  tag_t: 0..TAGS-1;
  gen_t: 0..1;
  key_t: scalarset(KEYS);
  pin_t: 0..MAX_PINS;
  fifo_index_t: 0..FIFO_DEPTH-1;
  fifo_count_t: 0..FIFO_DEPTH;
  slot_t: 0..DMA_SLOTS-1;

  way_entry_t: record
    valid: boolean;
    key: key_t;
  end;

  fill_tag_t: record
    busy: boolean;
    sent: boolean;
    gen: gen_t;
    frame: frame_t;
  end;

  -- key is carried for checking only, the RTL derives it from the frame
  descriptor_t: record
    tag: tag_t;
    gen: gen_t;
    frame: frame_t;
    key: key_t;
  end;

  completion_t: record
    tag: tag_t;
    gen: gen_t;
    failed: boolean;
    frame: frame_t;
    key: key_t;
  end;

  dma_entry_t: record
    valid: boolean;
    desc: descriptor_t;
    written: boolean;
  end;

  client_t: record
    pinned: boolean;
    frame: frame_t;
    used: boolean;
  end;

var
  -- reset state
  core_reset: boolean;
  noc_reset: boolean;
  core_sees_noc_reset: boolean;
  noc_sees_core_reset: boolean;
  core_resets_left: 0..CORE_RESETS;
  noc_resets_left: 0..NOC_RESETS;

  -- core: directory, scoreboard, releases, fill tags
  way: array [frame_t] of way_entry_t;
  lru: frame_t;
  pins: array [frame_t] of pin_t;
  filled: array [frame_t] of boolean;
  failed: array [frame_t] of boolean;
  release_queue: array [frame_t] of pin_t;
  fill_tag: array [tag_t] of fill_tag_t;
  old_fills: boolean;

  -- clock crossing
  desc_fifo: array [fifo_index_t] of descriptor_t;
  desc_count: fifo_count_t;
  desc_store: array [fifo_index_t] of descriptor_t;
  desc_store_next: fifo_index_t;
  cpl_fifo: array [fifo_index_t] of completion_t;
  cpl_count: fifo_count_t;
  cpl_store: array [fifo_index_t] of completion_t;
  cpl_store_next: fifo_index_t;

  -- NoC side
  port_valid: boolean;
  port_desc: descriptor_t;
  noc_count: 0..MAX_COUNT;
  noc_drop: boolean;

  -- DMA engine and slab buffer
  dma: array [slot_t] of dma_entry_t;
  -- the key whose page a frame holds, from the last DMA write into it
  slab: array [frame_t] of key_t;

  -- compute client and checking state
  client: array [key_t] of client_t;

-- common functions

function other(f: frame_t): frame_t;
begin
  if f = 0 then return 1; else return 0; end;
end;

function free_tag_exists(): boolean;
begin
  for t: tag_t do
    if !fill_tag[t].busy then return true; end;
  end;
  return false;
end;

function lowest_free_tag(): tag_t;
begin
  for t: tag_t do
    if !fill_tag[t].busy then return t; end;
  end;
  error "no free fill tag";
end;

function hit_way(k: key_t): 0..WAYS;
begin
  for f: frame_t do
    if way[f].valid & way[f].key = k then return f; end;
  end;
  return WAYS;
end;

procedure clear_way(f: frame_t);
begin
  way[f].valid := false;
  undefine way[f].key;
end;

procedure clear_fill_tag(t: tag_t);
begin
  fill_tag[t].busy := false;
  undefine fill_tag[t].sent;
  undefine fill_tag[t].frame;
end;

procedure take_fill_tag(f: frame_t);
var t: tag_t;
begin
  t := lowest_free_tag();
  fill_tag[t].busy := true;
  fill_tag[t].sent := false;
  fill_tag[t].gen := 1 - fill_tag[t].gen;
  fill_tag[t].frame := f;
  filled[f] := false;
  failed[f] := false;
end;

procedure touch(f: frame_t);
begin
  if way[other(f)].valid then
    lru := other(f);
  end;
end;

procedure flush_desc_fifo();
begin
  desc_count := 0;
  undefine desc_fifo;
end;

procedure flush_cpl_fifo();
begin
  cpl_count := 0;
  undefine cpl_fifo;
end;

procedure pop_desc_fifo();
begin
  for i: fifo_index_t do
    if i < FIFO_DEPTH - 1 then
      desc_fifo[i] := desc_fifo[i + 1];
    end;
  end;
  undefine desc_fifo[FIFO_DEPTH - 1];
  desc_count := desc_count - 1;
end;

procedure pop_cpl_fifo();
begin
  for i: fifo_index_t do
    if i < FIFO_DEPTH - 1 then
      cpl_fifo[i] := cpl_fifo[i + 1];
    end;
  end;
  undefine cpl_fifo[FIFO_DEPTH - 1];
  cpl_count := cpl_count - 1;
end;

-- Slots are kept packed from slot 0 so that one set of descriptors has few
-- encodings.
procedure remove_dma_slot(s: slot_t);
begin
  for i: slot_t do
    if i >= s & i < DMA_SLOTS - 1 then
      dma[i] := dma[i + 1];
    end;
  end;
  dma[DMA_SLOTS - 1].valid := false;
  undefine dma[DMA_SLOTS - 1].desc;
  undefine dma[DMA_SLOTS - 1].written;
end;

procedure reset_noc_side();
begin
  port_valid := false;
  undefine port_desc;
  noc_count := 0;
  noc_drop := false;
  if DMA_CANCELS then
    for s: slot_t do
      dma[s].valid := false;
      undefine dma[s].desc;
      undefine dma[s].written;
    end;
  end;
end;

procedure reset_core();
begin
  for f: frame_t do
    clear_way(f);
    pins[f] := 0;
    filled[f] := false;
    failed[f] := false;
    release_queue[f] := 0;
  end;
  lru := 0;
  for t: tag_t do
    clear_fill_tag(t);
    fill_tag[t].gen := 0;
  end;
  old_fills := true;
  if CLIENT_RESET_WITH_CORE then
    for k: key_t do
      client[k].pinned := false;
      undefine client[k].frame;
      undefine client[k].used;
    end;
  end;
end;

-- Apply every queued release. All frames are in one set, so a lookup takes
-- them all with it.
procedure apply_releases();
begin
  for f: frame_t do
    assert !BOOKKEEPING_CHECKS | release_queue[f] <= pins[f]
      "release of a frame without pins";
    if release_queue[f] <= pins[f] then
      pins[f] := pins[f] - release_queue[f];
    else
      pins[f] := 0;
    end;
    release_queue[f] := 0;
  end;
end;

-- start state

startstate
begin
  core_reset := false;
  noc_reset := false;
  core_sees_noc_reset := false;
  noc_sees_core_reset := false;
  core_resets_left := CORE_RESETS;
  noc_resets_left := NOC_RESETS;

  for s: slot_t do
    dma[s].valid := false;
    undefine dma[s].desc;
    undefine dma[s].written;
  end;
  reset_noc_side();
  reset_core();
  old_fills := false;
  for k: key_t do
    client[k].pinned := false;
    undefine client[k].frame;
    undefine client[k].used;
  end;

  flush_desc_fifo();
  flush_cpl_fifo();
  undefine desc_store;
  undefine cpl_store;
  desc_store_next := 0;
  cpl_store_next := 0;
  undefine slab;
end;

-- compute client

ruleset k: key_t do

  rule "lookup"
    !core_reset & !client[k].pinned
  ==>
  var
    h: 0..WAYS;
    v: 0..WAYS;
  begin
    apply_releases();
    h := hit_way(k);

    if h < WAYS then
      if failed[h] & pins[h] > 0 then
        -- ERROR, nothing changes
      elsif pins[h] = MAX_PINS then
        -- RETRY, nothing changes
      elsif failed[h] then
        if free_tag_exists() then
          take_fill_tag(h);
          pins[h] := 1;
          touch(h);
          client[k].pinned := true;
          client[k].frame := h;
          client[k].used := false;
        end;
      else
        pins[h] := pins[h] + 1;
        touch(h);
        client[k].pinned := true;
        client[k].frame := h;
        client[k].used := false;
      end;
    else
      -- victim: invalid, then failed without pins, then oldest filled unpinned
      v := WAYS;
      for f: frame_t do
        if v = WAYS & !way[f].valid then v := f; end;
      end;
      for f: frame_t do
        if v = WAYS & way[f].valid & failed[f] & pins[f] = 0 then v := f; end;
      end;
      if v = WAYS then
        if way[lru].valid & filled[lru] & pins[lru] = 0 then
          v := lru;
        elsif way[other(lru)].valid & filled[other(lru)] & pins[other(lru)] = 0 then
          v := other(lru);
        end;
      end;

      if v < WAYS & free_tag_exists() then
        way[v].valid := true;
        way[v].key := k;
        take_fill_tag(v);
        pins[v] := 1;
        touch(v);
        client[k].pinned := true;
        client[k].frame := v;
        client[k].used := false;
      end;
    end;
  end;

  rule "use data"
    !core_reset & client[k].pinned & !client[k].used & filled[client[k].frame]
  ==>
  begin
    client[k].used := true;
  end;

  rule "release"
    !core_reset & client[k].pinned
  ==>
  begin
    release_queue[client[k].frame] := release_queue[client[k].frame] + 1;
    client[k].pinned := false;
    undefine client[k].frame;
    undefine client[k].used;
  end;

end;

-- core

rule "release-only operation"
  !core_reset & exists f: frame_t do release_queue[f] > 0 endexists
==>
begin
  apply_releases();
end;

rule "send descriptor"
  !core_reset & !old_fills & !core_sees_noc_reset & desc_count < FIFO_DEPTH
  & exists t: tag_t do fill_tag[t].busy & !fill_tag[t].sent endexists
==>
var
  t: tag_t;
  d: descriptor_t;
begin
  t := 0;
  while !fill_tag[t].busy | fill_tag[t].sent do
    t := t + 1;
  end;
  d.tag := t;
  d.gen := fill_tag[t].gen;
  d.frame := fill_tag[t].frame;
  d.key := way[fill_tag[t].frame].key;
  desc_fifo[desc_count] := d;
  desc_count := desc_count + 1;
  if !FIFO_RESET_HANDSHAKE then
    desc_store[desc_store_next] := d;
    desc_store_next := (desc_store_next + 1) % FIFO_DEPTH;
  end;
  fill_tag[t].sent := true;
end;

procedure take_completion(c: completion_t);
var f: frame_t;
begin
  if fill_tag[c.tag].busy & fill_tag[c.tag].sent & fill_tag[c.tag].gen = c.gen then
    f := fill_tag[c.tag].frame;
    assert c.frame = f & way[f].valid & c.key = way[f].key
      "completion accepted for another fill";
    if c.failed then
      failed[f] := true;
    else
      assert !isundefined(slab[f]) & slab[f] = c.key
        "frame marked filled without its data";
      filled[f] := true;
    end;
    clear_fill_tag(c.tag);
  else
    assert !BOOKKEEPING_CHECKS "stale completion reached the core";
  end;
end;

rule "take completion"
  !core_reset & cpl_count > 0
==>
begin
  take_completion(cpl_fifo[0]);
  pop_cpl_fifo();
end;

rule "sync old fills"
  !core_reset & old_fills != noc_drop
==>
begin
  old_fills := noc_drop;
end;

-- NoC side and DMA engine

rule "load port register"
  !noc_reset & !noc_sees_core_reset & !port_valid & desc_count > 0
==>
begin
  port_valid := true;
  port_desc := desc_fifo[0];
  pop_desc_fifo();
  if COUNT_AT_PORT_REGISTER then
    assert noc_count < MAX_COUNT "noc count bound";
    noc_count := noc_count + 1;
  end;
end;

ruleset s: slot_t do

  rule "DMA accepts"
    !noc_reset & port_valid & !dma[s].valid & (s = 0 | dma[s - 1].valid)
  ==>
  begin
    dma[s].valid := true;
    dma[s].desc := port_desc;
    dma[s].written := false;
    port_valid := false;
    undefine port_desc;
    if !COUNT_AT_PORT_REGISTER then
      assert noc_count < MAX_COUNT "noc count bound";
      noc_count := noc_count + 1;
    end;
  end;

  rule "DMA writes slab"
    !noc_reset & dma[s].valid & !dma[s].written
  ==>
  begin
    slab[dma[s].desc.frame] := dma[s].desc.key;
    dma[s].written := true;
  end;

  ruleset failed_fill: boolean do
    rule "DMA completes"
      !noc_reset & dma[s].valid & (dma[s].written | failed_fill)
      & (noc_drop | noc_sees_core_reset | cpl_count < FIFO_DEPTH)
    ==>
    var c: completion_t;
    begin
      c.tag := dma[s].desc.tag;
      c.gen := dma[s].desc.gen;
      c.failed := failed_fill;
      c.frame := dma[s].desc.frame;
      c.key := dma[s].desc.key;
      remove_dma_slot(s);

      assert !BOOKKEEPING_CHECKS | noc_count > 0
        "completion with nothing outstanding";
      if noc_count > 0 then
        noc_count := noc_count - 1;
      end;
      if noc_drop then
        if noc_count = 0 then noc_drop := false; end;
      elsif !noc_sees_core_reset then
        cpl_fifo[cpl_count] := c;
        cpl_count := cpl_count + 1;
        if !FIFO_RESET_HANDSHAKE then
          cpl_store[cpl_store_next] := c;
          cpl_store_next := (cpl_store_next + 1) % FIFO_DEPTH;
        end;
      end;
    end;
  end;

end;

-- resets

-- A reset is seen by the other domain some time after it asserts, and it
-- ends only after that. Descriptors already in the FIFO can still be read
-- by the NoC side until it sees the core reset.
rule "core reset asserts"
  !core_reset & core_resets_left > 0
==>
begin
  core_reset := true;
  core_resets_left := core_resets_left - 1;
  reset_core();
  flush_cpl_fifo();

  -- The NoC half still holds its pointer at zero from the last core reset,
  -- so both pointers return to zero and what the core wrote since is lost.
  if noc_sees_core_reset then
    flush_desc_fifo();
  end;
end;

rule "NoC sees core reset"
  core_reset & !noc_sees_core_reset
==>
begin
  noc_sees_core_reset := true;
  flush_desc_fifo();
  flush_cpl_fifo();
  noc_drop := noc_count > 0;
end;

rule "core reset releases"
  core_reset & noc_sees_core_reset
==>
begin
  core_reset := false;
end;

rule "NoC sees core release"
  !core_reset & noc_sees_core_reset
==>
begin
  noc_sees_core_reset := false;
end;

rule "NoC reset asserts"
  !noc_reset & noc_resets_left > 0
==>
begin
  noc_reset := true;
  noc_resets_left := noc_resets_left - 1;
  reset_noc_side();
end;

rule "core sees NoC reset"
  noc_reset & !core_sees_noc_reset
==>
begin
  core_sees_noc_reset := true;
  flush_desc_fifo();
  flush_cpl_fifo();
  for t: tag_t do
    if fill_tag[t].busy then
      fill_tag[t].sent := false;
      fill_tag[t].gen := 1 - fill_tag[t].gen;
    end;
  end;
end;

rule "NoC reset releases"
  noc_reset & core_sees_noc_reset
==>
begin
  noc_reset := false;
end;

rule "core sees NoC release"
  !noc_reset & core_sees_noc_reset
==>
begin
  core_sees_noc_reset := false;
end;

-- Without a reset handshake a FIFO half that resets before the other one
-- moves its pointer back, and the other half can read old storage as new.
ruleset i: fifo_index_t do

  rule "core reads stale completion storage"
    !FIFO_RESET_HANDSHAKE & noc_reset & !core_sees_noc_reset & !core_reset
    & !isundefined(cpl_store[i].tag)
  ==>
  begin
    take_completion(cpl_store[i]);
  end;

  rule "NoC reads stale descriptor storage"
    !FIFO_RESET_HANDSHAKE & core_reset & !noc_sees_core_reset & !noc_reset
    & !port_valid & !isundefined(desc_store[i].tag)
  ==>
  begin
    port_valid := true;
    port_desc := desc_store[i];
    if COUNT_AT_PORT_REGISTER then
      assert noc_count < MAX_COUNT "noc count bound";
      noc_count := noc_count + 1;
    end;
  end;

end;

-- ownership

ruleset k: key_t do
  invariant "a used frame holds its key and data"
    (client[k].pinned & client[k].used)
    ->
    (way[client[k].frame].valid & way[client[k].frame].key = k
     & filled[client[k].frame] & slab[client[k].frame] = k);
end;

ruleset k1: key_t; k2: key_t do
  invariant "no two keys in one frame"
    (k1 != k2 & client[k1].pinned & client[k2].pinned)
    -> client[k1].frame != client[k2].frame;
end;

invariant "a key is in at most one way"
  !(way[0].valid & way[1].valid & way[0].key = way[1].key);

function client_pins(f: frame_t): pin_t;
var n: pin_t;
begin
  n := 0;
  for k: key_t do
    if client[k].pinned & client[k].frame = f then n := n + 1; end;
  end;
  return n;
end;

ruleset f: frame_t do
  invariant "pins match the client and the release queue"
    !BOOKKEEPING_CHECKS | pins[f] = release_queue[f] + client_pins(f);
end;

-- data

ruleset f: frame_t do
  invariant "a filled frame holds the data of its key"
    filled[f] -> (way[f].valid & !isundefined(slab[f]) & slab[f] = way[f].key);
end;

-- fill tags

function busy_tags(f: frame_t): 0..TAGS;
var n: 0..TAGS;
begin
  n := 0;
  for t: tag_t do
    if fill_tag[t].busy & fill_tag[t].frame = f then n := n + 1; end;
  end;
  return n;
end;

ruleset f: frame_t do
  invariant "a filling frame has exactly one fill tag"
    busy_tags(f) = (way[f].valid & !filled[f] & !failed[f] ? 1 : 0);
end;

-- progress, with the reset budget spent

ruleset k: key_t do
  liveness "every key can be looked up and used"
    client[k].pinned & client[k].used;
end;

liveness "the fills can drain"
  desc_count = 0 & cpl_count = 0 & !port_valid & noc_count = 0 & !old_fills
  & forall t: tag_t do !fill_tag[t].busy endforall;
