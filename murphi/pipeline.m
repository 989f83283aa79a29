-- =================================================================
-- pipeline.m  bank lookup pipeline and in-flight table, cycle level
-- =================================================================

-- Sizes
const
  L2_COUNT       : 2;
  SET_COUNT      : 1;
  WAY_COUNT      : 1;
  REGION_COUNT   : 2;
  IFT_DEPTH      : 2;
  QUEUE_DEPTH    : 2;
  RESPONSE_DEPTH : 2;
  VERSION_MAX    : 2;
  COUNT_MAX      : 1;

-- Hazard handling under test, true as in the bank
const
  STALL_ON_WRITE    : true;
  WRITE_TAKES_SLOT  : true;
  ROOM_FOR_INFLIGHT : true;
  CHECK_LIVENESS    : true;

type
  L2      : scalarset(L2_COUNT);
  Set     : 0..SET_COUNT-1;
  Way     : 0..WAY_COUNT-1;
  Region  : 0..REGION_COUNT-1;
  Slot    : 0..IFT_DEPTH-1;
  Version : 0..VERSION_MAX;
  Count   : 0..COUNT_MAX;
  Mask    : array[L2] of boolean;

  Op         : enum { ACQUIRE, RELEASE, READ, CLEAN };
  ResponseOp : enum { ACQ_CURRENT, ACQ_STALE, REL_ACK, READ_MEMORY, FORWARD,
                      PULL, RECALL, RETRY, CLEAN_ACK };
  EntryState : enum { FREE, WAIT, READY, ACTIVE };
  EntryKind  : enum { OWNER_RECALL, WRAP_RECALL, EVICTION, MERGE };

  Word : record
    valid   : boolean;
    region  : Region;
    version : Version;
    owners  : Mask;
    count   : Count;
  end;

  Ways : array[Way] of Word;

  Request : record
    op     : Op;
    source : L2;
    region : Region;
    seen   : Version;
  end;

  Stage : record
    valid       : boolean;
    replay      : boolean;
    entry       : Slot;
    request     : Request;
    ways        : Ways;
    region_held : boolean;
    way_held    : array[Way] of boolean;
  end;

  Entry : record
    state   : EntryState;
    kind    : EntryKind;
    way     : Way;
    flag    : boolean;
    request : Request;
    waiting : Mask;
  end;

  Allocation : record
    valid   : boolean;
    entry   : Slot;
    kind    : EntryKind;
    way     : Way;
    flag    : boolean;
    request : Request;
    waiting : Mask;
  end;

  Response : record
    op    : ResponseOp;
    cause : L2;
    dest  : Mask;
    entry : Slot;
  end;

var
  -- Directory SRAM and the reset clear
  sram        : array[Set] of Ways;
  clearing    : boolean;
  clear_set   : Set;

  -- Pipeline
  stage1      : Stage;
  stage2      : Stage;
  write_valid : boolean;
  write_set   : Set;
  write_way   : Way;
  write_word  : Word;

  -- In-flight table
  entry       : array[Slot] of Entry;
  pending     : Allocation;
  candidate_valid : boolean;
  candidate   : Slot;

  -- Queues and inputs from outside the bank
  queue       : record count: 0..QUEUE_DEPTH; item: array[0..QUEUE_DEPTH-1] of Request; end;
  responses   : record count: 0..RESPONSE_DEPTH; item: array[0..RESPONSE_DEPTH-1] of Response; end;
  answer_valid : boolean;
  answer_entry : Slot;
  done_valid  : boolean;
  done_entry  : Slot;

  -- L2s: one request each, and owner answers owed to entries
  outstanding : array[L2] of boolean;
  owed        : array[L2] of array[Slot] of boolean;

  -- check-only state: the directory after every write-back already decided
  decided     : array[Set] of Ways;

-- =================================================================
-- Helpers
-- =================================================================

function set_of(r: Region): Set;
begin
  return r % SET_COUNT;
end;

function idle_word(): Word;
var w: Word;
begin
  undefine w;
  w.valid := false;
  return w;
end;

function idle_stage(): Stage;
var s: Stage;
begin
  undefine s;
  s.valid := false;
  return s;
end;

function writer(s: Stage): boolean;
begin
  return s.valid & (s.replay | s.request.op != ACQUIRE);
end;

-- L0 stall: a lookup waits while a request that can write its set is in L1 or L2/L3
function blocked(r: Request): boolean;
begin
  if !STALL_ON_WRITE then return false; end;
  return (writer(stage1) & set_of(stage1.request.region) = set_of(r.region))
       | (writer(stage2) & set_of(stage2.request.region) = set_of(r.region));
end;

function live(e: Slot): boolean;
begin
  return entry[e].state != FREE;
end;

function taken(e: Slot): boolean;
begin
  return live(e) | (pending.valid & pending.entry = e);
end;

function table_full(): boolean;
begin
  return forall e: Slot do taken(e) end;
end;

function free_slot(): Slot;
var f: Slot;
begin
  f := 0;
  for e: Slot do
    if !taken(e) then f := e; end;
  end;
  return f;
end;

-- Region search during L1: the region of an entry's request and the way it names
function region_held(r: Region): boolean;
begin
  return exists e: Slot do live(e) & entry[e].request.region = r end;
end;

function way_held(s: Set; w: Way): boolean;
begin
  return exists e: Slot do live(e) & set_of(entry[e].request.region) = s & entry[e].way = w end;
end;

function entry_region(e: Slot): Region;
begin
  if pending.valid & pending.entry = e then return pending.request.region; end;
  return entry[e].request.region;
end;

function entry_way(e: Slot): Way;
begin
  if pending.valid & pending.entry = e then return pending.way; end;
  return entry[e].way;
end;

function owner_count(m: Mask): 0..L2_COUNT;
var n: 0..L2_COUNT;
begin
  n := 0;
  for a: L2 do
    if m[a] then n := n + 1; end;
  end;
  return n;
end;

procedure push_response(op: ResponseOp; cause: L2; dest: Mask; e: Slot);
var m: Response;
begin
  assert responses.count < RESPONSE_DEPTH "response queue overflow";
  undefine m;
  m.op := op;
  m.cause := cause;
  m.dest := dest;
  if op = PULL | op = RECALL then m.entry := e; end;
  responses.item[responses.count] := m;
  responses.count := responses.count + 1;
end;

procedure answer_once(a: L2);
begin
  assert outstanding[a] "answer: a request was answered twice";
  outstanding[a] := false;
end;

-- =================================================================
-- L3: outcome of the request in L2 (interface section 4.2)
-- =================================================================

procedure decide(var w_valid: boolean; var w_way: Way; var w_word: Word;
                 var alloc: Allocation; var release: boolean);
var q: Request;
    s: Set;
    hit: boolean;
    hw: Way;
    cur: Word;
    others: Mask;
    only: Mask;
    held: boolean;
    free_found: boolean;
    free_way: Way;
    victim_found: boolean;
    victim: Way;
    observed: boolean;
    k: EntryKind;
begin
  q := stage2.request;
  s := set_of(q.region);

  -- no lost update: the lookup saw every write-back decided before it
  for w: Way do
    assert stage2.ways[w] = decided[s][w] "lost update: a lookup read a directory word older than a decided write-back";
  end;

  hit := false;
  hw := 0;
  for w: Way do
    if stage2.ways[w].valid then
      if stage2.ways[w].region = q.region then
        hit := true;
        hw := w;
      end;
    end;
  end;
  for a: L2 do only[a] := (a = q.source); end;
  undefine others;
  if hit then
    cur := stage2.ways[hw];
    for a: L2 do others[a] := cur.owners[a] & a != q.source; end;
  end;

  w_valid := false;
  undefine w_way;
  undefine w_word;
  alloc.valid := false;
  release := false;

  -- Release replay after its recall
  if stage2.replay then
    k := entry[stage2.entry].kind;
    w_valid := true;
    w_way := entry[stage2.entry].way;
    w_word.valid := true;
    w_word.region := q.region;
    switch k
    case WRAP_RECALL:
      w_word.version := 1;
      for a: L2 do w_word.owners[a] := false; end;
      w_word.count := 0;
    case EVICTION:
      w_word.version := 1;
      w_word.owners := only;
      w_word.count := 1;
    else
      assert stage2.ways[w_way].valid & stage2.ways[w_way].region = q.region "replayed way lost its region";
      w_word.version := stage2.ways[w_way].version + 1;
      w_word.owners := only;
      if !stage2.ways[w_way].owners[q.source] then
        w_word.count := 1;
      elsif stage2.ways[w_way].count < COUNT_MAX then
        w_word.count := stage2.ways[w_way].count + 1;
      else
        w_word.count := stage2.ways[w_way].count;
      end;
    end;
    release := true;
    push_response(REL_ACK, q.source, only, 0);
    return;
  end;

  held := stage2.region_held | (hit & stage2.way_held[hw]);
  if held then
    push_response(RETRY, q.source, only, 0);
    return;
  end;

  switch q.op
  case ACQUIRE:
    if !hit then
      push_response(ACQ_STALE, q.source, only, 0);
    elsif q.seen = cur.version then
      push_response(ACQ_CURRENT, q.source, only, 0);
    else
      push_response(ACQ_STALE, q.source, only, 0);
    end;

  case RELEASE:
    if !hit then
      free_found := false;
      victim_found := false;
      free_way := 0;
      victim := 0;
      for w: Way do
        if !stage2.ways[w].valid & !stage2.way_held[w] & !free_found then
          free_found := true;
          free_way := w;
        end;
        if stage2.ways[w].valid & !stage2.way_held[w] & !victim_found then
          victim_found := true;
          victim := w;
        end;
      end;
      if free_found then
        w_valid := true;
        w_way := free_way;
        w_word.valid := true;
        w_word.region := q.region;
        w_word.version := 1;
        w_word.owners := only;
        w_word.count := 1;
        push_response(REL_ACK, q.source, only, 0);
      elsif victim_found & !table_full() then
        alloc.valid := true;
        alloc.kind := EVICTION;
        alloc.way := victim;
        alloc.flag := q.seen = 0;
        for a: L2 do alloc.waiting[a] := true; end;
        push_response(RECALL, q.source, alloc.waiting, free_slot());
      else
        push_response(RETRY, q.source, only, 0);
      end;
    elsif cur.version = VERSION_MAX then
      if !table_full() then
        alloc.valid := true;
        alloc.kind := WRAP_RECALL;
        alloc.way := hw;
        alloc.flag := false;
        for a: L2 do alloc.waiting[a] := true; end;
        push_response(RECALL, q.source, alloc.waiting, free_slot());
      else
        push_response(RETRY, q.source, only, 0);
      end;
    elsif owner_count(others) = 0 then
      w_valid := true;
      w_way := hw;
      w_word := cur;
      w_word.version := cur.version + 1;
      w_word.owners := only;
      if owner_count(cur.owners) = 0 then
        w_word.count := 1;
      elsif cur.count < COUNT_MAX then
        w_word.count := cur.count + 1;
      end;
      push_response(REL_ACK, q.source, only, 0);
    else
      observed := cur.count = COUNT_MAX | q.seen > cur.version - cur.count;
      if observed then
        if !table_full() then
          alloc.valid := true;
          alloc.kind := OWNER_RECALL;
          alloc.way := hw;
          alloc.flag := q.seen = cur.version;
          alloc.waiting := others;
          push_response(RECALL, q.source, others, free_slot());
        else
          push_response(RETRY, q.source, only, 0);
        end;
      else
        w_valid := true;
        w_way := hw;
        w_word := cur;
        w_word.version := cur.version + 1;
        w_word.owners[q.source] := true;
        w_word.count := cur.count + 1;
        push_response(REL_ACK, q.source, only, 0);
      end;
    end;

  case READ:
    if !hit then
      push_response(READ_MEMORY, q.source, only, 0);
    elsif owner_count(others) = 0 then
      push_response(READ_MEMORY, q.source, only, 0);
    elsif owner_count(others) = 1 then
      push_response(FORWARD, q.source, others, 0);
    elsif !table_full() then
      alloc.valid := true;
      alloc.kind := MERGE;
      alloc.way := hw;
      alloc.flag := false;
      alloc.waiting := others;
      push_response(PULL, q.source, others, free_slot());
    else
      push_response(RETRY, q.source, only, 0);
    end;

  case CLEAN:
    if hit then
      w_valid := true;
      w_way := hw;
      w_word := cur;
      w_word.owners[q.source] := false;
      if owner_count(w_word.owners) = 0 then w_word.count := 0; end;
    end;
    push_response(CLEAN_ACK, q.source, only, 0);
  end;

  if alloc.valid then
    alloc.entry := free_slot();
    alloc.request := q;
  end;
end;

-- =================================================================
-- Clock edge
-- =================================================================

rule "clock"
  true
==>
var w_valid: boolean;
    w_way: Way;
    w_word: Word;
    alloc: Allocation;
    release: boolean;
    release_entry: Slot;
    next1: Stage;
    next2: Stage;
    inflight: 0..2;
    room: boolean;
    slot_free: boolean;
    replay_issue: boolean;
    head_issue: boolean;
    candidate_load: boolean;
    ready_found: boolean;
    ready: Slot;
begin
  -- Every lookup pushes one response at L3, so the queue keeps a slot for
  -- each lookup in L1 and L2 and for the one that L0 issues.
  inflight := 0;
  if stage1.valid then inflight := inflight + 1; end;
  if stage2.valid then inflight := inflight + 1; end;
  room := RESPONSE_DEPTH - responses.count > inflight | !ROOM_FOR_INFLIGHT;

  -- L3 on the request in L2
  w_valid := false;
  undefine w_way;
  undefine w_word;
  undefine alloc;
  alloc.valid := false;
  release := false;
  undefine release_entry;
  if stage2.valid then
    decide(w_valid, w_way, w_word, alloc, release);
    if release then release_entry := stage2.entry; end;
    if w_valid then
      decided[set_of(stage2.request.region)][w_way] := w_word;
    end;
  end;

  -- L2 registers the ways and the region search of the request in L1
  next2 := stage1;
  if stage1.valid then
    next2.region_held := region_held(stage1.request.region);
    for w: Way do
      next2.way_held[w] := way_held(set_of(stage1.request.region), w);
    end;
  end;

  -- L0 choice: reset clear, write-back, replay, new request
  slot_free := !clearing & !(write_valid & WRITE_TAKES_SLOT) & room;
  replay_issue := false;
  head_issue := false;
  if slot_free & candidate_valid then
    replay_issue := !blocked(entry[candidate].request);
  end;
  if slot_free & !replay_issue & queue.count > 0 then
    head_issue := !blocked(queue.item[0]);
  end;

  -- Single-port SRAM: the lookup reads what the SRAM holds before this edge
  next1 := idle_stage();
  if replay_issue | head_issue then
    next1.valid := true;
    next1.replay := replay_issue;
    if replay_issue then
      next1.entry := candidate;
      next1.request := entry[candidate].request;
    else
      next1.request := queue.item[0];
    end;
    next1.ways := sram[set_of(next1.request.region)];
  end;
  if clearing then
    for w: Way do sram[clear_set][w] := idle_word(); end;
    if clear_set = SET_COUNT - 1 then
      clearing := false;
      undefine clear_set;
    else
      clear_set := clear_set + 1;
    end;
  elsif write_valid then
    sram[write_set][write_way] := write_word;
  end;

  -- Write-back register
  write_valid := w_valid;
  if w_valid then
    write_set := set_of(stage2.request.region);
    write_way := w_way;
    write_word := w_word;
  else
    undefine write_set;
    undefine write_way;
    undefine write_word;
  end;

  -- In-flight table, in the bank's order of priority per entry
  candidate_load := false;
  ready_found := false;
  ready := 0;
  for e: Slot do
    if entry[e].state = READY & entry[e].kind != MERGE & !ready_found then
      ready_found := true;
      ready := e;
    end;
  end;
  candidate_load := !candidate_valid & ready_found;

  for e: Slot do
    if pending.valid & pending.entry = e then
      assert entry[e].state = FREE "allocation over a live entry";
      entry[e].state := WAIT;
      entry[e].kind := pending.kind;
      entry[e].way := pending.way;
      entry[e].flag := pending.flag;
      entry[e].request := pending.request;
      entry[e].waiting := pending.waiting;
    elsif answer_valid & answer_entry = e & entry[e].state = WAIT then
      if !(exists a: L2 do entry[e].waiting[a] end) then
        entry[e].state := READY;
      end;
    elsif candidate_load & ready = e then
      entry[e].state := ACTIVE;
    elsif release & release_entry = e then
      undefine entry[e];
      entry[e].state := FREE;
    elsif done_valid & done_entry = e & entry[e].state = ACTIVE then
      undefine entry[e];
      entry[e].state := FREE;
    end;
  end;
  answer_valid := false;
  undefine answer_entry;
  done_valid := false;
  undefine done_entry;

  if candidate_load then
    candidate_valid := true;
    candidate := ready;
  elsif replay_issue then
    candidate_valid := false;
    undefine candidate;
  end;

  pending := alloc;
  if !pending.valid then
    undefine pending;
    pending.valid := false;
  end;

  -- Request queue
  if head_issue then
    for i: 0..QUEUE_DEPTH-1 do
      if i + 1 < QUEUE_DEPTH then queue.item[i] := queue.item[i + 1]; end;
    end;
    undefine queue.item[QUEUE_DEPTH - 1];
    queue.count := queue.count - 1;
  end;

  stage2 := next2;
  stage1 := next1;
end;

-- =================================================================
-- Outside the bank
-- =================================================================

ruleset a: L2; op: Op; r: Region; seen: Version do
  rule "L2 sends a request"
    !clearing & !outstanding[a] & queue.count < QUEUE_DEPTH
    & (op = ACQUIRE | op = RELEASE | seen = 0)
  ==>
  begin
    outstanding[a] := true;
    queue.item[queue.count].op := op;
    queue.item[queue.count].source := a;
    queue.item[queue.count].region := r;
    queue.item[queue.count].seen := seen;
    queue.count := queue.count + 1;
  end;
end;

rule "response leaves the bank"
  responses.count > 0
==>
var m: Response;
begin
  m := responses.item[0];
  for i: 0..RESPONSE_DEPTH-1 do
    if i + 1 < RESPONSE_DEPTH then responses.item[i] := responses.item[i + 1]; end;
  end;
  undefine responses.item[RESPONSE_DEPTH - 1];
  responses.count := responses.count - 1;
  switch m.op
  case PULL, RECALL:
    for b: L2 do
      if m.dest[b] then
        assert !owed[b][m.entry] "second answer owed to one entry";
        owed[b][m.entry] := true;
      end;
    end;
  else
    -- a FORWARD is answered to the requester by its owner
    answer_once(m.cause);
  end;
end;

-- An owner answer reaches the bank through the pull port at least two
-- cycles after its message was decided, so its entry is already written.
ruleset b: L2; e: Slot do
  rule "owner answer"
    owed[b][e] & !answer_valid & entry[e].state = WAIT
  ==>
  begin
    assert entry[e].waiting[b] "owner answer that its entry does not wait for";
    entry[e].waiting[b] := false;
    owed[b][e] := false;
    answer_valid := true;
    answer_entry := e;
  end;
end;

ruleset e: Slot do
  rule "merged reply starts"
    entry[e].state = READY & entry[e].kind = MERGE
  ==>
  begin
    entry[e].state := ACTIVE;
  end;

  rule "merged reply accepted"
    entry[e].state = ACTIVE & entry[e].kind = MERGE & !done_valid
  ==>
  begin
    answer_once(entry[e].request.source);
    done_valid := true;
    done_entry := e;
  end;
end;

-- =================================================================
-- Start state: the directory holds whatever it powered up with
-- =================================================================

startstate
begin
  for s: Set do
    for w: Way do
      sram[s][w].valid := true;
      sram[s][w].region := 0;
      sram[s][w].version := 1;
      for a: L2 do sram[s][w].owners[a] := true; end;
      sram[s][w].count := 0;
      decided[s][w] := idle_word();
    end;
  end;
  clearing := true;
  clear_set := 0;
  stage1 := idle_stage();
  stage2 := idle_stage();
  write_valid := false;
  undefine write_set;
  undefine write_way;
  undefine write_word;
  for e: Slot do
    undefine entry[e];
    entry[e].state := FREE;
  end;
  undefine pending;
  pending.valid := false;
  candidate_valid := false;
  undefine candidate;
  undefine queue;
  queue.count := 0;
  undefine responses;
  responses.count := 0;
  answer_valid := false;
  undefine answer_entry;
  done_valid := false;
  undefine done_entry;
  for a: L2 do
    outstanding[a] := false;
    for e: Slot do owed[a][e] := false; end;
  end;
end;

-- =================================================================
-- Properties
-- =================================================================

invariant "in-flight: no two entries hold one region or one way"
  forall e1: Slot do forall e2: Slot do
    e1 = e2 | !taken(e1) | !taken(e2)
    | (entry_region(e1) != entry_region(e2)
       & !(set_of(entry_region(e1)) = set_of(entry_region(e2)) & entry_way(e1) = entry_way(e2)))
  end end;

liveness "every request is answered and every entry ends"
  !CHECK_LIVENESS
  | ((forall a: L2 do !outstanding[a] end)
     & (forall e: Slot do entry[e].state = FREE end)
     & !pending.valid & !stage1.valid & !stage2.valid & responses.count = 0);
