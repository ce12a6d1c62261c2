-- Directory pipeline of apc, cycle by cycle, against an atomic in-order model

const
  SETS: 1;
  WAYS: 2;
  KEYS: 3;
  KEYS_IN_SET_0: 3;
  TAGS: 2;
  MAX_PINS: 1;
  MAX_AGE: 1;
  QUEUE_DEPTH: 2;

  -- fixes under test, each turned off by one of the Makefile's variants
  RELEASES_SURVIVE_RETRY: true;
  FORWARD_SCOREBOARD_CLEARS: true;
  TAG_BUSY_LEAVING_CMP: true;

type
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  key_t: scalarset(KEYS);
  frame_t: 0..SETS*WAYS-1;
  tag_t: 0..TAGS-1;
  pin_t: 0..MAX_PINS;
  age_t: 0..MAX_AGE;
  queue_index_t: 0..QUEUE_DEPTH-1;
  queue_count_t: 0..QUEUE_DEPTH;

  kind_t: enum { NONE, LOOKUP, RELEASE };
  status_t: enum { HIT_READY, HIT_FILLING, MISS_FILLING, RETRY, ERROR_STATUS, RELEASED };

  tag_entry_t: record
    valid: boolean;
    key: key_t;
  end;

  set_data_t: record
    tag: array [way_t] of tag_entry_t;
    age: array [way_t] of age_t;
    pin: array [way_t] of pin_t;
    filled: array [way_t] of boolean;
    failed: array [way_t] of boolean;
  end;

  op_t: record
    kind: kind_t;
    set: set_t;
    key: key_t;
    releases: array [way_t] of pin_t;
    data: set_data_t;
    status: status_t;
    way: way_t;
    tag_write: boolean;
    fill: boolean;
    fill_tag: tag_t;
  end;

  memory_word_t: record
    tag: array [way_t] of tag_entry_t;
    age: array [way_t] of age_t;
    pin: array [way_t] of pin_t;
  end;

  fill_tag_t: record
    busy: boolean;
    frame: frame_t;
    written: boolean;
  end;

  pending_t: record
    valid: boolean;
    frame: frame_t;
    failed: boolean;
  end;

var
  -- pipeline registers
  stage_is: op_t;
  stage_cmp: op_t;
  stage_wb: op_t;
  stage_wb2: op_t;

  -- memories and flops
  memory: array [set_t] of memory_word_t;
  filled: array [frame_t] of boolean;
  failed: array [frame_t] of boolean;
  fill_tag: array [tag_t] of fill_tag_t;

  -- Keys are symmetric within a set, so the set of each key is state that
  -- never changes rather than a function of its value.
  key_set: array [key_t] of set_t;

  -- queues in front of issue
  request_valid: boolean;
  request_key: key_t;
  release_queue: array [queue_index_t] of frame_t;
  release_count: queue_count_t;

  -- pins that the compute side holds and knows about
  held: array [frame_t] of pin_t;

  -- abstract directory
  abstract: array [set_t] of set_data_t;
  abstract_busy: array [tag_t] of boolean;
  abstract_pending: pending_t;

-- common functions

function set_of(k: key_t): set_t;
begin
  return key_set[k];
end;

function frame_of(s: set_t; w: way_t): frame_t;
begin
  return s * WAYS + w;
end;

function set_of_frame(f: frame_t): set_t;
begin
  return f / WAYS;
end;

function way_of_frame(f: frame_t): way_t;
begin
  return f % WAYS;
end;

function pinned(s: status_t): boolean;
begin
  return s = HIT_READY | s = HIT_FILLING | s = MISS_FILLING;
end;

procedure clear_op(var op: op_t);
begin
  undefine op;
  op.kind := NONE;
end;

procedure touch(var d: set_data_t; w: way_t);
begin
  for v: way_t do
    if v = w then
      d.age[v] := 0;
    elsif d.tag[v].valid & d.age[v] < MAX_AGE then
      d.age[v] := d.age[v] + 1;
    end;
  end;
end;

-- The outcome table of a lookup, or a release-only operation. d holds the
-- view of the set on entry and the new values on return.
procedure decide(var op: op_t; var d: set_data_t; tag_free: boolean;
                 free_tag: tag_t; drop_releases_on_refusal: boolean);
var
  hit: 0..WAYS;
  victim: 0..WAYS;
  before: set_data_t;
  oldest: age_t;
begin
  before := d;
  for w: way_t do
    assert op.releases[w] <= d.pin[w] "pin count below zero";
    d.pin[w] := d.pin[w] - op.releases[w];
  end;
  op.tag_write := false;
  op.fill := false;
  undefine op.fill_tag;
  undefine op.way;

  if op.kind = RELEASE then
    op.status := RELEASED;
    return;
  end;

  hit := WAYS;
  for w: way_t do
    if d.tag[w].valid & d.tag[w].key = op.key then hit := w; end;
  end;

  if hit < WAYS then
    op.way := hit;
    if d.failed[hit] & d.pin[hit] > 0 then
      op.status := ERROR_STATUS;
    elsif d.pin[hit] = MAX_PINS then
      op.status := RETRY;
    elsif d.failed[hit] then
      if tag_free then
        op.status := MISS_FILLING;
        op.fill := true;
        op.fill_tag := free_tag;
        d.pin[hit] := 1;
        d.filled[hit] := false;
        d.failed[hit] := false;
        touch(d, hit);
      else
        op.status := RETRY;
      end;
    else
      if d.filled[hit] then
        op.status := HIT_READY;
      else
        op.status := HIT_FILLING;
      end;
      d.pin[hit] := d.pin[hit] + 1;
      touch(d, hit);
    end;
  else
    victim := WAYS;
    for w: way_t do
      if victim = WAYS & !d.tag[w].valid then victim := w; end;
    end;
    for w: way_t do
      if victim = WAYS & d.tag[w].valid & d.failed[w] & d.pin[w] = 0 then
        victim := w;
      end;
    end;
    if victim = WAYS then
      oldest := 0;
      for w: way_t do
        if d.tag[w].valid & d.filled[w] & d.pin[w] = 0
           & (victim = WAYS | d.age[w] > oldest) then
          victim := w;
          oldest := d.age[w];
        end;
      end;
    end;

    if victim < WAYS & tag_free then
      op.status := MISS_FILLING;
      op.way := victim;
      op.tag_write := true;
      op.fill := true;
      op.fill_tag := free_tag;
      d.tag[victim].valid := true;
      d.tag[victim].key := op.key;
      d.pin[victim] := 1;
      d.filled[victim] := false;
      d.failed[victim] := false;
      touch(d, victim);
    else
      op.status := RETRY;
    end;
  end;

  if (op.status = RETRY | op.status = ERROR_STATUS) & drop_releases_on_refusal then
    d := before;
  end;
end;

-- The RTL writes a tag word only when it changed, so the hold only follows
-- an allocation.
function holds(): boolean;
begin
  return stage_is.kind = LOOKUP & stage_wb.kind != NONE & stage_wb.tag_write;
end;

-- A release-only operation goes first when the operation entering WB is a
-- lookup, and whenever no request waits.
function release_first(): boolean;
begin
  return release_count > 0 & (stage_cmp.kind = LOOKUP | !request_valid);
end;

-- Forwarding into CMP: each field from the newest of WB, WB2 and the read.
procedure forward(var d: set_data_t);
var s: set_t;
begin
  s := stage_cmp.set;
  d := stage_cmp.data;

  if stage_wb2.kind = LOOKUP & stage_wb2.set = s then
    d.tag := stage_wb2.data.tag;
    d.age := stage_wb2.data.age;
  end;
  if stage_wb.kind = LOOKUP & stage_wb.set = s then
    d.tag := stage_wb.data.tag;
    d.age := stage_wb.data.age;
  end;

  if stage_wb2.kind != NONE & stage_wb2.set = s then
    d.pin := stage_wb2.data.pin;
  end;
  if stage_wb.kind != NONE & stage_wb.set = s then
    d.pin := stage_wb.data.pin;
  end;

  if FORWARD_SCOREBOARD_CLEARS then
    for w: way_t do
      if stage_wb2.kind = LOOKUP & stage_wb2.set = s & stage_wb2.fill
         & stage_wb2.way = w then
        d.filled[w] := false;
        d.failed[w] := false;
      end;
      if stage_wb.kind = LOOKUP & stage_wb.set = s & stage_wb.fill
         & stage_wb.way = w then
        d.filled[w] := false;
        d.failed[w] := false;
      end;
    end;
  else
    if stage_wb2.kind = LOOKUP & stage_wb2.set = s then
      d.filled := stage_wb2.data.filled;
      d.failed := stage_wb2.data.failed;
    end;
    if stage_wb.kind = LOOKUP & stage_wb.set = s then
      d.filled := stage_wb.data.filled;
      d.failed := stage_wb.data.failed;
    end;
  end;

  if stage_cmp.kind = RELEASE then
    undefine d.tag;
    undefine d.age;
    undefine d.filled;
    undefine d.failed;
  end;
end;

function lowest_free_tag_exists(): boolean;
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
  return 0;
end;

function queued(f: frame_t): queue_count_t;
var n: 0..QUEUE_DEPTH;
begin
  n := 0;
  for i: queue_index_t do
    if i < release_count & release_queue[i] = f then n := n + 1; end;
  end;
  return n;
end;

-- Load IS, taking every queued release of the set with the operation.
procedure load_issue(kind: kind_t; s: set_t);
var
  kept: array [queue_index_t] of frame_t;
  count: queue_count_t;
begin
  clear_op(stage_is);
  stage_is.kind := kind;
  stage_is.set := s;
  for w: way_t do stage_is.releases[w] := 0; end;

  undefine kept;
  count := 0;
  for i: queue_index_t do
    if i < release_count then
      if set_of_frame(release_queue[i]) = s then
        stage_is.releases[way_of_frame(release_queue[i])]
          := stage_is.releases[way_of_frame(release_queue[i])] + 1;
      else
        kept[count] := release_queue[i];
        count := count + 1;
      end;
    end;
  end;
  release_queue := kept;
  release_count := count;
end;

procedure read_memory(var op: op_t);
begin
  undefine op.data;
  op.data.pin := memory[op.set].pin;
  if op.kind = LOOKUP then
    op.data.tag := memory[op.set].tag;
    op.data.age := memory[op.set].age;
    for w: way_t do
      op.data.filled[w] := filled[frame_of(op.set, w)];
      op.data.failed[w] := failed[frame_of(op.set, w)];
    end;
  end;
end;

-- start state

startstate
var count: 0..KEYS;
begin
  clear_op(stage_is);
  clear_op(stage_cmp);
  clear_op(stage_wb);
  clear_op(stage_wb2);

  for s: set_t do
    for w: way_t do
      memory[s].tag[w].valid := false;
      undefine memory[s].tag[w].key;
      memory[s].age[w] := 0;
      memory[s].pin[w] := 0;
      abstract[s].tag[w].valid := false;
      undefine abstract[s].tag[w].key;
      abstract[s].age[w] := 0;
      abstract[s].pin[w] := 0;
      abstract[s].filled[w] := false;
      abstract[s].failed[w] := false;
    end;
  end;
  for f: frame_t do
    filled[f] := false;
    failed[f] := false;
    held[f] := 0;
  end;
  for t: tag_t do
    fill_tag[t].busy := false;
    undefine fill_tag[t].frame;
    undefine fill_tag[t].written;
    abstract_busy[t] := false;
  end;
  abstract_pending.valid := false;
  undefine abstract_pending.frame;
  undefine abstract_pending.failed;

  request_valid := false;
  undefine request_key;
  count := 0;
  for k: key_t do
    if SETS = 1 | count < KEYS_IN_SET_0 then
      key_set[k] := 0;
    else
      key_set[k] := SETS - 1;
    end;
    count := count + 1;
  end;
  undefine release_queue;
  release_count := 0;
end;

-- one clock edge, with what the neighbours present in the cycle before it

procedure clock_edge(request_present: boolean; var new_request: key_t;
                     new_release: 0..SETS*WAYS; completion: 0..TAGS;
                     completion_failed: boolean);
var
  next_cmp: op_t;
  next_wb: op_t;
  next_wb2: op_t;
  view: set_data_t;
  model_op: op_t;
  model_view: set_data_t;
  free_tag: tag_t;
  model_tag: tag_t;
  tag_free: boolean;
  leaving_is: boolean;
  f: frame_t;
begin
  -- CMP to WB, checked against the abstract directory
  clear_op(next_wb);
  if stage_cmp.kind != NONE then
    forward(view);
    tag_free := lowest_free_tag_exists();
    free_tag := lowest_free_tag();
    next_wb := stage_cmp;
    decide(next_wb, view, tag_free, free_tag, !RELEASES_SURVIVE_RETRY);
    next_wb.data := view;
    undefine next_wb.key;
    undefine next_wb.releases;
    if FORWARD_SCOREBOARD_CLEARS then
      undefine next_wb.data.filled;
      undefine next_wb.data.failed;
    end;

    model_op := stage_cmp;
    model_view := abstract[stage_cmp.set];
    tag_free := false;
    model_tag := 0;
    for t: tag_t do
      if !tag_free & !abstract_busy[t] then
        tag_free := true;
        model_tag := t;
      end;
    end;
    decide(model_op, model_view, tag_free, model_tag, false);

    assert next_wb.status = model_op.status "outcome differs from the abstract model";
    assert isundefined(model_op.way) | next_wb.way = model_op.way
      "frame differs from the abstract model";
    if next_wb.fill then
      assert !abstract_busy[free_tag] "fill tag given twice";
      abstract_busy[free_tag] := true;
      if TAG_BUSY_LEAVING_CMP then
        fill_tag[free_tag].busy := true;
        fill_tag[free_tag].frame := frame_of(stage_cmp.set, next_wb.way);
        fill_tag[free_tag].written := false;
      end;
    end;

    if stage_cmp.kind = RELEASE then
      abstract[stage_cmp.set].pin := model_view.pin;
    else
      abstract[stage_cmp.set] := model_view;
    end;
  end;

  -- a completion is seen by the lookup that reads the scoreboard after it
  if abstract_pending.valid then
    f := abstract_pending.frame;
    if abstract_pending.failed then
      abstract[set_of_frame(f)].failed[way_of_frame(f)] := true;
    else
      abstract[set_of_frame(f)].filled[way_of_frame(f)] := true;
    end;
    abstract_pending.valid := false;
    undefine abstract_pending.frame;
    undefine abstract_pending.failed;
  end;

  -- IS to CMP, reading the memories before this edge writes them
  leaving_is := stage_is.kind != NONE & !holds();
  clear_op(next_cmp);
  if leaving_is then
    next_cmp := stage_is;
    read_memory(next_cmp);
  end;

  -- WB writes
  if stage_wb.kind != NONE then
    if stage_wb.tag_write then
      assert !(leaving_is & stage_is.kind = LOOKUP) "tag SRAM read and write on one edge";
      memory[stage_wb.set].tag := stage_wb.data.tag;
    end;
    memory[stage_wb.set].pin := stage_wb.data.pin;
    if stage_wb.kind = LOOKUP then
      memory[stage_wb.set].age := stage_wb.data.age;
      if pinned(stage_wb.status) then
        f := frame_of(stage_wb.set, stage_wb.way);
        held[f] := held[f] + 1;
      end;
    end;
    if stage_wb.fill then
      f := frame_of(stage_wb.set, stage_wb.way);
      filled[f] := false;
      failed[f] := false;
      if !TAG_BUSY_LEAVING_CMP then
        fill_tag[stage_wb.fill_tag].busy := true;
      end;
      fill_tag[stage_wb.fill_tag].frame := f;
      fill_tag[stage_wb.fill_tag].written := true;
    end;
  end;
  next_wb2 := stage_wb;
  undefine next_wb2.status;
  undefine next_wb2.tag_write;
  undefine next_wb2.fill_tag;
  if next_wb2.kind = NONE then clear_op(next_wb2); end;

  -- completion
  if completion < TAGS then
    f := fill_tag[completion].frame;
    assert !(stage_wb.kind != NONE & stage_wb.fill
             & frame_of(stage_wb.set, stage_wb.way) = f)
      "completion and allocation of one frame on one edge";
    if completion_failed then
      failed[f] := true;
    else
      filled[f] := true;
    end;
    fill_tag[completion].busy := false;
    undefine fill_tag[completion].frame;
    undefine fill_tag[completion].written;
    abstract_busy[completion] := false;
    abstract_pending.valid := true;
    abstract_pending.frame := f;
    abstract_pending.failed := completion_failed;
  end;

  -- issue select
  if leaving_is | stage_is.kind = NONE then
    if release_first() then
      load_issue(RELEASE, set_of_frame(release_queue[0]));
    elsif request_valid then
      load_issue(LOOKUP, set_of(request_key));
      stage_is.key := request_key;
      request_valid := false;
      undefine request_key;
    else
      clear_op(stage_is);
    end;
  end;

  stage_cmp := next_cmp;
  stage_wb := next_wb;
  stage_wb2 := next_wb2;

  -- new request and release from the neighbours
  if request_present then
    request_valid := true;
    request_key := new_request;
  end;
  if new_release < SETS*WAYS then
    held[new_release] := held[new_release] - 1;
    release_queue[release_count] := new_release;
    release_count := release_count + 1;
  end;
end;

-- The request register takes a new request on the edge that moves the
-- current one into IS, so lookups can arrive in every cycle.
function request_taken(): boolean;
begin
  return request_valid & (stage_is.kind = NONE | !holds()) & !release_first();
end;

function inputs_allowed(new_release: 0..SETS*WAYS; completion: 0..TAGS;
                        completion_failed: boolean): boolean;
begin
  return (new_release = SETS*WAYS
          | (held[new_release] > 0 & release_count < QUEUE_DEPTH))
    & (completion = TAGS
       | (fill_tag[completion].busy & fill_tag[completion].written))
    & (completion < TAGS | !completion_failed);
end;

ruleset new_release: 0..SETS*WAYS; completion: 0..TAGS;
        completion_failed: boolean do

  rule "clock edge"
    inputs_allowed(new_release, completion, completion_failed)
  ==>
  var no_request: key_t;
  begin
    undefine no_request;
    clock_edge(false, no_request, new_release, completion, completion_failed);
  end;

  ruleset new_request: key_t do
    rule "clock edge with a request"
      (!request_valid | request_taken())
      & inputs_allowed(new_release, completion, completion_failed)
    ==>
    var request: key_t;
    begin
      request := new_request;
      clock_edge(true, request, new_release, completion, completion_failed);
    end;
  end;

end;

-- checks

function carried(f: frame_t): 0..2*MAX_PINS;
var n: 0..2*MAX_PINS;
begin
  n := 0;
  if stage_is.kind != NONE & stage_is.set = set_of_frame(f) then
    n := n + stage_is.releases[way_of_frame(f)];
  end;
  if stage_cmp.kind != NONE & stage_cmp.set = set_of_frame(f) then
    n := n + stage_cmp.releases[way_of_frame(f)];
  end;
  return n;
end;

function granted(f: frame_t): pin_t;
begin
  if stage_wb.kind = LOOKUP & pinned(stage_wb.status)
     & frame_of(stage_wb.set, stage_wb.way) = f then
    return 1;
  end;
  return 0;
end;

-- the pin word that the next reader will get, memory or pending WB write
function pins_now(f: frame_t): pin_t;
begin
  if stage_wb.kind != NONE & stage_wb.set = set_of_frame(f) then
    return stage_wb.data.pin[way_of_frame(f)];
  end;
  return memory[set_of_frame(f)].pin[way_of_frame(f)];
end;

ruleset f: frame_t do
  invariant "no release applied twice or lost"
    pins_now(f) = held[f] + granted(f) + queued(f) + carried(f);
end;

function same_tag(a: tag_entry_t; b: tag_entry_t): boolean;
begin
  return a.valid = b.valid & (!a.valid | a.key = b.key);
end;

ruleset s: set_t; w: way_t do
  invariant "memory matches the abstract model"
    (stage_wb.kind = LOOKUP & stage_wb.set = s
      ? same_tag(stage_wb.data.tag[w], abstract[s].tag[w])
        & stage_wb.data.age[w] = abstract[s].age[w]
      : same_tag(memory[s].tag[w], abstract[s].tag[w])
        & memory[s].age[w] = abstract[s].age[w])
    & pins_now(frame_of(s, w)) = abstract[s].pin[w];
end;

ruleset t1: tag_t; t2: tag_t do
  invariant "no frame has two fill tags"
    (t1 != t2 & fill_tag[t1].busy & fill_tag[t2].busy
     & !isundefined(fill_tag[t1].frame) & !isundefined(fill_tag[t2].frame))
    -> fill_tag[t1].frame != fill_tag[t2].frame;
end;
