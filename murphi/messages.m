-- =================================================================
-- messages.m  directory slice and three L2s, message level
-- =================================================================

-- Sizes
const
  L2_COUNT      : 3;
  VERSION_MAX   : 3;
  COUNT_MAX     : 2;
  VALUE_MAX     : 2;
  BYTE_0_WRITES : 2;
  BYTE_1_WRITES : 0;
  RSP_DEPTH     : 2;
  PORT_DEPTH    : 2;
  IFT_DEPTH     : 1;

-- Rules under test, true as proposed for the specification
const
  FIX_STALE_DROP  : true;
  FIX_PERMISSION  : true;
  FIX_WRITE_BACK  : true;
  FIX_FORWARD     : true;
  FIX_SEEN        : true;
  FIX_DR3         : true;

-- Model cuts
const
  CONCURRENT_READ : false;
  REGION_1_ALLOC  : true;
  CHECK_ORDER     : true;
  CHECK_LIVENESS  : true;
  WRITER_RELEASE  : true;
  READER_ROLE     : true;

type
  L2       : scalarset(L2_COUNT);
  Region   : 0..1;
  Byte     : 0..1;
  Version  : 0..VERSION_MAX;
  Count    : 0..COUNT_MAX;
  Value    : 0..VALUE_MAX;
  Slot     : 0..IFT_DEPTH-1;
  Mask     : array[L2] of boolean;
  Line     : array[Byte] of Value;
  ByteMask : array[Byte] of boolean;

  RequestOp  : enum { ACQUIRE, RELEASE, READ, CLEAN, DONE };
  ResponseOp : enum { ACQ_CURRENT, ACQ_STALE, REL_ACK, READ_MEMORY, FORWARD,
                      PULL, RECALL, RETRY, CLEAN_ACK };
  EntryKind  : enum { FREE, OWNER_RECALL, WRAP_RECALL, EVICTION, MERGE };
  LockPhase  : enum { UNLOCKED, HELD, WRITTEN, PUBLISHED };
  Outcome    : enum { O_RETRY, O_STALL, O_DONE,
                      O_ACQ_MISS, O_ACQ_CURRENT, O_ACQ_STALE,
                      O_REL_ALLOCATE, O_REL_EVICT, O_REL_WRAP, O_REL_ALONE,
                      O_REL_RECALL, O_REL_JOIN,
                      O_READ_MEMORY, O_READ_FORWARD, O_READ_MERGE,
                      O_CLEAN_MISS, O_CLEAN_HIT };

  Request : record
    op     : RequestOp;
    region : Region;
    seen   : Version;
  end;

  -- floor is a check-only copy of the released values when the request was performed
  Response : record
    op        : ResponseOp;
    region    : Region;
    version   : Version;
    owners    : Mask;
    requester : L2;
    flag_a    : boolean;
    flag_b    : boolean;
    retry_op  : RequestOp;
    floor     : Line;
  end;

  DataMessage : record
    valid : boolean;
    mask  : ByteMask;
    data  : Line;
    floor : Line;
  end;

  DirectoryEntry : record
    valid   : boolean;
    tag     : Region;
    version : Version;
    owners  : Mask;
    count   : Count;
  end;

  InFlightEntry : record
    kind        : EntryKind;
    region      : Region;
    victim      : Region;
    requester   : L2;
    seen        : Version;
    waiting     : Mask;
    merge_valid : ByteMask;
    merge_data  : Line;
    floor       : Line;
  end;

  Pending : record
    busy     : boolean;
    op       : RequestOp;
    region   : Region;
    recalled : boolean;
  end;

  Cache : record
    valid        : ByteMask;
    dirty        : ByteMask;
    data         : Line;
    version      : Version;
    permission   : boolean;
    pending      : Pending;
    read_pending : boolean;
    write_back   : DataMessage;
    reply_owner  : boolean;
  end;

  Lock : record
    phase  : LockPhase;
    holder : L2;
  end;

var
  directory : DirectoryEntry;
  entry     : array[Slot] of InFlightEntry;

  port      : array[L2] of record count: 0..PORT_DEPTH; item: array[0..PORT_DEPTH-1] of Request; end;
  responses : array[L2] of record count: 0..RSP_DEPTH; item: array[0..RSP_DEPTH-1] of Response; end;
  reply     : array[L2] of DataMessage;

  cache     : array[L2] of Cache;
  memory    : Line;

  -- check-only state: byte locks of data-race-free software, last written and released values
  lock      : array[Byte] of Lock;
  written   : Line;
  released  : Line;

-- =================================================================
-- Helpers
-- =================================================================

function write_limit(b: Byte): Value;
begin
  if b = 0 then return BYTE_0_WRITES; else return BYTE_1_WRITES; end;
end;

-- An L2 that holds a byte lock and must gain permission or publish its write
function releasing_writer(a: L2): boolean;
begin
  return exists b: Byte do
    lock[b].phase != UNLOCKED & lock[b].holder = a
    & (lock[b].phase = WRITTEN | (lock[b].phase = HELD & !cache[a].permission))
  end;
end;

function holds_lock(a: L2): boolean;
begin
  return exists b: Byte do lock[b].phase != UNLOCKED & lock[b].holder = a end;
end;

function held(r: Region): boolean;
begin
  for s: Slot do
    if entry[s].kind != FREE then
      if entry[s].region = r then return true; end;
      if entry[s].kind = EVICTION & entry[s].victim = r then return true; end;
    end;
  end;
  return false;
end;

function free_slot_exists(): boolean;
begin
  return exists s: Slot do entry[s].kind = FREE end;
end;

function hit(r: Region): boolean;
begin
  return directory.valid & directory.tag = r;
end;

function other_count(a: L2): 0..L2_COUNT;
var n: 0..L2_COUNT;
begin
  n := 0;
  for b: L2 do
    if b != a & directory.owners[b] then n := n + 1; end;
  end;
  return n;
end;

function memory_value(a: L2; b: Byte): Value;
begin
  -- an L2 reads its own write-back before memory
  if cache[a].write_back.valid & cache[a].write_back.mask[b] then
    return cache[a].write_back.data[b];
  end;
  return memory[b];
end;

function space(a: L2; n: 0..L2_COUNT): boolean;
begin
  return responses[a].count + n <= RSP_DEPTH;
end;

function space_all(): boolean;
begin
  return forall b: L2 do space(b, 1) end;
end;

function space_others(a: L2): boolean;
begin
  return forall b: L2 do b = a | !directory.owners[b] | space(b, 1) end;
end;

function idle_line(): DataMessage;
var m: DataMessage;
begin
  undefine m;
  m.valid := false;
  for b: Byte do m.mask[b] := false; end;
  return m;
end;

procedure send(a: L2; m: Response);
begin
  assert responses[a].count < RSP_DEPTH "response queue overflow";
  responses[a].item[responses[a].count] := m;
  responses[a].count := responses[a].count + 1;
end;

procedure pop_response(a: L2);
begin
  for i: 0..RSP_DEPTH-1 do
    if i + 1 < RSP_DEPTH then responses[a].item[i] := responses[a].item[i + 1]; end;
  end;
  undefine responses[a].item[RSP_DEPTH - 1];
  responses[a].count := responses[a].count - 1;
end;

procedure push_request(a: L2; op: RequestOp; r: Region);
begin
  assert port[a].count < PORT_DEPTH "request port overflow";
  port[a].item[port[a].count].op := op;
  port[a].item[port[a].count].region := r;
  if op = DONE | op = READ | op = CLEAN then
    undefine port[a].item[port[a].count].seen;
  elsif r = 0 then
    port[a].item[port[a].count].seen := cache[a].version;
  else
    port[a].item[port[a].count].seen := 0;
  end;
  port[a].count := port[a].count + 1;
end;

procedure pop_request(a: L2);
begin
  for i: 0..PORT_DEPTH-1 do
    if i + 1 < PORT_DEPTH then port[a].item[i] := port[a].item[i + 1]; end;
  end;
  undefine port[a].item[PORT_DEPTH - 1];
  port[a].count := port[a].count - 1;
end;

function message(op: ResponseOp; r: Region): Response;
var m: Response;
begin
  undefine m;
  m.op := op;
  m.region := r;
  m.flag_a := false;
  m.flag_b := false;
  return m;
end;

procedure answer(a: L2; op: ResponseOp; r: Region; fa: boolean; fb: boolean);
var m: Response;
begin
  m := message(op, r);
  m.flag_a := fa;
  m.flag_b := fb;
  if hit(r) then
    m.version := directory.version;
    m.owners := directory.owners;
  else
    m.version := 0;
    for b: L2 do m.owners[b] := false; end;
  end;
  if (op = ACQ_CURRENT | op = ACQ_STALE) & r = 0 then
    m.floor := released;
  end;
  send(a, m);
end;

procedure publish(a: L2; r: Region);
begin
  if r = 0 then
    for b: Byte do
      if lock[b].phase = WRITTEN & lock[b].holder = a then
        released[b] := written[b];
        lock[b].phase := PUBLISHED;
      end;
    end;
  end;
end;

-- An L2 that becomes an owner while its merged reply is still on the way
procedure became_owner(a: L2; r: Region);
begin
  if r = 0 & reply[a].valid then cache[a].reply_owner := true; end;
end;

procedure free_entry(s: Slot);
begin
  undefine entry[s];
  entry[s].kind := FREE;
end;

procedure clear_directory();
begin
  undefine directory;
  directory.valid := false;
end;

procedure allocate(a: L2; r: Region);
begin
  directory.valid := true;
  directory.tag := r;
  directory.version := 1;
  for b: L2 do directory.owners[b] := (b = a); end;
  directory.count := 1;
end;

procedure start_entry(kind: EntryKind; a: L2; q: Request; victim: Region; waiting: Mask);
var s: Slot;
begin
  s := 0;
  for t: Slot do
    if entry[t].kind = FREE then s := t; end;
  end;
  assert entry[s].kind = FREE "no free in-flight entry";
  entry[s].kind := kind;
  entry[s].region := q.region;
  if kind = EVICTION then entry[s].victim := victim; end;
  entry[s].requester := a;
  if kind != MERGE then entry[s].seen := q.seen; end;
  entry[s].waiting := waiting;
  if kind = MERGE then
    for b: Byte do entry[s].merge_valid[b] := false; end;
    entry[s].floor := released;
  end;
end;

-- =================================================================
-- Slice: outcome of a request (interface section 4.2)
-- =================================================================

function outcome(a: L2; q: Request): Outcome;
var full: Outcome;
begin
  if q.op = DONE then return O_DONE; end;
  if FIX_DR3 then full := O_RETRY; else full := O_STALL; end;
  if held(q.region) then return full; end;
  switch q.op
  case ACQUIRE:
    if !hit(q.region) then return O_ACQ_MISS; end;
    if q.seen = directory.version then return O_ACQ_CURRENT; end;
    return O_ACQ_STALE;
  case RELEASE:
    if !hit(q.region) then
      if !directory.valid then return O_REL_ALLOCATE; end;
      if held(directory.tag) then return full; end;
      if !free_slot_exists() then return full; end;
      return O_REL_EVICT;
    end;
    if directory.version = VERSION_MAX then
      if !free_slot_exists() then return full; end;
      return O_REL_WRAP;
    end;
    if other_count(a) = 0 then return O_REL_ALONE; end;
    if directory.count = COUNT_MAX | q.seen > directory.version - directory.count then
      if !free_slot_exists() then return full; end;
      return O_REL_RECALL;
    end;
    return O_REL_JOIN;
  case READ:
    if !hit(q.region) then return O_READ_MEMORY; end;
    if other_count(a) = 0 then return O_READ_MEMORY; end;
    if other_count(a) = 1 then return O_READ_FORWARD; end;
    if !free_slot_exists() then return full; end;
    return O_READ_MERGE;
  case CLEAN:
    if hit(q.region) then return O_CLEAN_HIT; end;
    return O_CLEAN_MISS;
  end;
  error "unknown request";
  return O_RETRY;
end;

function can_perform(a: L2; o: Outcome): boolean;
begin
  switch o
  case O_STALL:
    return false;
  case O_DONE:
    return true;
  case O_REL_EVICT, O_REL_WRAP:
    return space_all();
  case O_REL_RECALL, O_READ_MERGE, O_READ_FORWARD:
    return space_others(a);
  else
    return space(a, 1);
  end;
end;

procedure recall_done(a: L2);
begin
  for s: Slot do
    if entry[s].kind = OWNER_RECALL | entry[s].kind = WRAP_RECALL | entry[s].kind = EVICTION then
      if entry[s].waiting[a] then
        entry[s].waiting[a] := false;
        return;
      end;
    end;
  end;
  error "recall done with no waiting entry";
end;

-- Owner answers on the pull port are taken by the slice as they are sent.
procedure pull_answer(a: L2; d: DataMessage);
var found: boolean;
begin
  found := false;
  for s: Slot do
    if entry[s].kind = MERGE & entry[s].waiting[a] then
      found := true;
      for b: Byte do
        if d.mask[b] then
          entry[s].merge_valid[b] := true;
          entry[s].merge_data[b] := d.data[b];
        end;
      end;
      entry[s].waiting[a] := false;
    end;
  end;
  assert found "owner answer with no waiting merge";
end;

procedure perform(a: L2; q: Request; o: Outcome);
var first: boolean;
    waiting: Mask;
    m: Response;
begin
  for b: L2 do waiting[b] := b != a & hit(q.region) & directory.owners[b]; end;
  switch o
  case O_DONE:
    recall_done(a);
  case O_RETRY:
    m := message(RETRY, q.region);
    m.retry_op := q.op;
    send(a, m);
  case O_ACQ_MISS:
    answer(a, ACQ_STALE, q.region, true, false);
  case O_ACQ_CURRENT:
    answer(a, ACQ_CURRENT, q.region, false, false);
  case O_ACQ_STALE:
    answer(a, ACQ_STALE, q.region, false, false);
  case O_REL_ALLOCATE:
    allocate(a, q.region);
    publish(a, q.region);
    became_owner(a, q.region);
    answer(a, REL_ACK, q.region, q.seen = 0, false);
  case O_REL_ALONE:
    first := q.seen = directory.version;
    if exists b: L2 do directory.owners[b] end then
      if directory.count < COUNT_MAX then directory.count := directory.count + 1; end;
    else
      directory.count := 1;
    end;
    directory.version := directory.version + 1;
    for b: L2 do directory.owners[b] := (b = a); end;
    publish(a, q.region);
    became_owner(a, q.region);
    answer(a, REL_ACK, q.region, first, false);
  case O_REL_JOIN:
    directory.version := directory.version + 1;
    directory.owners[a] := true;
    directory.count := directory.count + 1;
    publish(a, q.region);
    became_owner(a, q.region);
    answer(a, REL_ACK, q.region, false, false);
  case O_REL_RECALL:
    start_entry(OWNER_RECALL, a, q, 0, waiting);
    m := message(RECALL, q.region);
    for b: L2 do
      if waiting[b] then send(b, m); end;
    end;
  case O_REL_WRAP, O_REL_EVICT:
    for b: L2 do waiting[b] := true; end;
    if o = O_REL_WRAP then
      start_entry(WRAP_RECALL, a, q, 0, waiting);
      m := message(RECALL, q.region);
    else
      start_entry(EVICTION, a, q, directory.tag, waiting);
      m := message(RECALL, directory.tag);
    end;
    m.flag_a := true;
    for b: L2 do send(b, m); end;
  case O_READ_MEMORY:
    m := message(READ_MEMORY, q.region);
    m.floor := released;
    send(a, m);
  case O_READ_FORWARD:
    m := message(FORWARD, q.region);
    m.requester := a;
    m.floor := released;
    for b: L2 do
      if waiting[b] then send(b, m); end;
    end;
  case O_READ_MERGE:
    start_entry(MERGE, a, q, 0, waiting);
    m := message(PULL, q.region);
    m.requester := a;
    for b: L2 do
      if waiting[b] then send(b, m); end;
    end;
  case O_CLEAN_MISS:
    answer(a, CLEAN_ACK, q.region, false, false);
  case O_CLEAN_HIT:
    directory.owners[a] := false;
    if !(exists b: L2 do directory.owners[b] end) then directory.count := 0; end;
    answer(a, CLEAN_ACK, q.region, false, false);
  else
    error "outcome cannot be performed";
  end;
end;

-- =================================================================
-- L2 actions (interface section 4.5)
-- =================================================================

procedure fill(a: L2; d: DataMessage);
var v: Value;
begin
  for b: Byte do
    if !cache[a].dirty[b] then
      if d.mask[b] then
        v := d.data[b];
      else
        v := memory_value(a, b);
      end;
      assert v >= d.floor[b] "data: a read returned a value older than one released before it";
      cache[a].valid[b] := true;
      cache[a].data[b] := v;
    end;
  end;
  cache[a].read_pending := false;
  cache[a].reply_owner := false;
end;

function owner_line(a: L2; dirty_only: boolean): DataMessage;
var d: DataMessage;
begin
  d := idle_line();
  d.valid := true;
  for b: Byte do
    if cache[a].valid[b] & (cache[a].dirty[b] | !dirty_only) then
      d.mask[b] := true;
      d.data[b] := cache[a].data[b];
    end;
  end;
  return d;
end;

procedure write_back(a: L2);
begin
  for b: Byte do
    if cache[a].dirty[b] then
      memory[b] := cache[a].data[b];
      cache[a].dirty[b] := false;
    end;
  end;
end;

procedure drop_clean(a: L2);
begin
  for b: Byte do
    if cache[a].valid[b] & !cache[a].dirty[b] then
      cache[a].valid[b] := false;
      undefine cache[a].data[b];
    end;
  end;
end;

function can_receive(a: L2; m: Response): boolean;
begin
  switch m.op
  case RETRY:
    return port[a].count < PORT_DEPTH;
  case FORWARD:
    return !FIX_WRITE_BACK | !cache[a].write_back.valid;
  case PULL:
    return !FIX_WRITE_BACK | !cache[a].write_back.valid;
  case RECALL:
    -- recall done follows the L2's write-backs of the region (interface section 3.3)
    if m.region = 0 & cache[a].write_back.valid then return false; end;
    return FIX_DR3 | port[a].count < PORT_DEPTH;
  else
    return true;
  end;
end;

procedure receive(a: L2; m: Response);
var d: DataMessage;
    others: boolean;
begin
  switch m.op
  case ACQ_CURRENT, ACQ_STALE:
    assert cache[a].pending.busy & cache[a].pending.op = ACQUIRE & cache[a].pending.region = m.region
      "unexpected acquire answer";
    if m.op = ACQ_STALE & FIX_STALE_DROP then drop_clean(a); end;
    for b: Byte do
      assert !cache[a].valid[b] | cache[a].data[b] >= m.floor[b]
        "version: an acquire answer left data older than the released value";
    end;
    others := exists b: L2 do b != a & m.owners[b] end;
    if !others then
      cache[a].permission := true;
    elsif FIX_PERMISSION then
      cache[a].permission := false;
    end;
    cache[a].version := m.version;
    undefine cache[a].pending;
    cache[a].pending.busy := false;
  case REL_ACK:
    assert cache[a].pending.busy & cache[a].pending.op = RELEASE & cache[a].pending.region = m.region
      "unexpected release acknowledgement";
    if m.region = 0 then
      if m.flag_a & !(FIX_SEEN & cache[a].pending.recalled) then cache[a].version := m.version; end;
      cache[a].permission := true;
      for b: Byte do
        if lock[b].phase = PUBLISHED & lock[b].holder = a then
          undefine lock[b];
          lock[b].phase := UNLOCKED;
        end;
      end;
    end;
    undefine cache[a].pending;
    cache[a].pending.busy := false;
  case CLEAN_ACK:
    assert cache[a].pending.busy & cache[a].pending.op = CLEAN & cache[a].pending.region = m.region
      "unexpected clean acknowledgement";
    undefine cache[a].pending;
    cache[a].pending.busy := false;
  case READ_MEMORY:
    assert cache[a].read_pending "unexpected read answer";
    d := idle_line();
    d.valid := true;
    d.floor := m.floor;
    fill(a, d);
  case RETRY:
    if m.retry_op = READ then
      assert cache[a].read_pending "unexpected retry of a read";
    else
      assert cache[a].pending.busy & cache[a].pending.op = m.retry_op & cache[a].pending.region = m.region
        "unexpected retry";
    end;
    push_request(a, m.retry_op, m.region);
  case FORWARD:
    assert !CHECK_ORDER | !cache[a].reply_owner "order: a forward reached an owner before its merged reply";
    assert cache[m.requester].read_pending "unexpected forwarded line";
    d := owner_line(a, FIX_FORWARD);
    d.floor := m.floor;
    fill(m.requester, d);
  case PULL:
    pull_answer(a, owner_line(a, true));
  case RECALL:
    if m.region = 0 then
      write_back(a);
      cache[a].permission := false;
      if m.flag_a then
        for b: Byte do
          cache[a].valid[b] := false;
          undefine cache[a].data[b];
        end;
        cache[a].version := 0;
        if FIX_SEEN & cache[a].pending.busy & cache[a].pending.op = RELEASE & cache[a].pending.region = 0 then
          cache[a].pending.recalled := true;
        end;
      end;
    end;
    if FIX_DR3 then
      recall_done(a);
    else
      push_request(a, DONE, m.region);
    end;
  end;
end;

-- =================================================================
-- Rules
-- =================================================================

ruleset a: L2 do

  -- Requests
  rule "send acquire"
    !cache[a].pending.busy & port[a].count < PORT_DEPTH & !cache[a].read_pending
    & !(READER_ROLE & holds_lock(a))
  ==>
  begin
    cache[a].pending.busy := true;
    cache[a].pending.recalled := false;
    cache[a].pending.op := ACQUIRE;
    cache[a].pending.region := 0;
    push_request(a, ACQUIRE, 0);
  end;

  ruleset r: Region do
    rule "send release"
      !cache[a].pending.busy & port[a].count < PORT_DEPTH & (CONCURRENT_READ | !cache[a].read_pending)
      & (r = 1 | !WRITER_RELEASE | releasing_writer(a))
      & (r = 0 | !REGION_1_ALLOC | !hit(1))
    ==>
    begin
      cache[a].pending.busy := true;
      cache[a].pending.recalled := false;
      cache[a].pending.op := RELEASE;
      cache[a].pending.region := r;
      push_request(a, RELEASE, r);
    end;
  end;

  -- An L2 writes its dirty bytes back before it sends a clean.
  rule "send clean"
    !cache[a].pending.busy & port[a].count < PORT_DEPTH & !cache[a].write_back.valid
    & (CONCURRENT_READ | !cache[a].read_pending)
    & (exists b: Byte do cache[a].dirty[b] end)
  ==>
  begin
    write_back(a);
    cache[a].pending.busy := true;
    cache[a].pending.recalled := false;
    cache[a].pending.op := CLEAN;
    cache[a].pending.region := 0;
    push_request(a, CLEAN, 0);
  end;

  -- An acquire orders the L2's reads, so neither is sent while the other waits.
  rule "send read"
    !cache[a].read_pending & port[a].count < PORT_DEPTH & !(READER_ROLE & holds_lock(a))
    & (exists b: Byte do !cache[a].valid[b] end)
    & !(cache[a].pending.busy & (cache[a].pending.op = ACQUIRE | !CONCURRENT_READ))
  ==>
  begin
    cache[a].read_pending := true;
    push_request(a, READ, 0);
  end;

  -- Software with byte locks. A writer takes the lock and acquires in one step,
  -- writes once, and frees the lock when the release of that write is acknowledged.
  ruleset b: Byte do
    rule "take lock and acquire"
      lock[b].phase = UNLOCKED & !cache[a].pending.busy & port[a].count < PORT_DEPTH
      & !holds_lock(a)
      & !cache[a].read_pending & written[b] < write_limit(b)
    ==>
    begin
      lock[b].phase := HELD;
      lock[b].holder := a;
      cache[a].pending.busy := true;
      cache[a].pending.recalled := false;
      cache[a].pending.op := ACQUIRE;
      cache[a].pending.region := 0;
      push_request(a, ACQUIRE, 0);
    end;

    rule "write"
      lock[b].phase = HELD & lock[b].holder = a & cache[a].permission & !cache[a].pending.busy
    ==>
    begin
      written[b] := written[b] + 1;
      lock[b].phase := WRITTEN;
      cache[a].valid[b] := true;
      cache[a].dirty[b] := true;
      cache[a].data[b] := written[b];
    end;
  end;

  -- Capacity eviction of a line with dirty bytes
  rule "evict line"
    (exists b: Byte do cache[a].dirty[b] end) & !cache[a].write_back.valid
  ==>
  begin
    cache[a].write_back := owner_line(a, true);
    for b: Byte do
      cache[a].valid[b] := false;
      cache[a].dirty[b] := false;
      undefine cache[a].data[b];
    end;
  end;

  rule "write-back reaches memory"
    cache[a].write_back.valid
  ==>
  begin
    for b: Byte do
      if cache[a].write_back.mask[b] then memory[b] := cache[a].write_back.data[b]; end;
    end;
    cache[a].write_back := idle_line();
  end;

  -- Messages to the L2
  rule "receive response"
    responses[a].count > 0 & can_receive(a, responses[a].item[0])
  ==>
  var m: Response;
  begin
    m := responses[a].item[0];
    pop_response(a);
    receive(a, m);
  end;

  rule "receive merged reply"
    reply[a].valid
  ==>
  var d: DataMessage;
  begin
    assert cache[a].read_pending "unexpected merged reply";
    d := reply[a];
    reply[a] := idle_line();
    fill(a, d);
  end;

  -- Slice: perform the request at the head of this L2's lane
  rule "perform request"
    port[a].count > 0 & can_perform(a, outcome(a, port[a].item[0]))
  ==>
  var q: Request;
  begin
    q := port[a].item[0];
    pop_request(a);
    perform(a, q, outcome(a, q));
  end;

end;

-- Slice: an entry whose answers have all arrived ends (interface section 4.4)
ruleset s: Slot do
  rule "end in-flight entry"
    entry[s].kind != FREE & !(exists b: L2 do entry[s].waiting[b] end)
    & (entry[s].kind = MERGE | space(entry[s].requester, 1))
  ==>
  var a: L2;
      r: Region;
      first: boolean;
      d: DataMessage;
  begin
    a := entry[s].requester;
    r := entry[s].region;
    switch entry[s].kind
    case OWNER_RECALL:
      first := entry[s].seen = directory.version;
      directory.version := directory.version + 1;
      if !directory.owners[a] then
        directory.count := 1;
      elsif directory.count < COUNT_MAX then
        directory.count := directory.count + 1;
      end;
      for b: L2 do directory.owners[b] := (b = a); end;
      publish(a, r);
      became_owner(a, r);
      answer(a, REL_ACK, r, first, true);
    case WRAP_RECALL:
      directory.version := 1;
      for b: L2 do directory.owners[b] := false; end;
      directory.count := 0;
      publish(a, r);
      answer(a, REL_ACK, r, false, true);
    case EVICTION:
      if entry[s].victim = 0 then
        for b: L2 do
          assert cache[b].version = 0 "ownership: region dropped while an L2 keeps its version";
          assert !cache[b].permission "ownership: region dropped while an L2 may write it";
          assert !(exists c: Byte do cache[b].dirty[c] end) "ownership: region dropped with dirty bytes";
        end;
      end;
      clear_directory();
      allocate(a, r);
      publish(a, r);
      became_owner(a, r);
      answer(a, REL_ACK, r, entry[s].seen = 0, false);
    case MERGE:
      assert !reply[a].valid "second merged reply to one requester";
      d := idle_line();
      d.valid := true;
      for b: Byte do
        d.mask[b] := entry[s].merge_valid[b];
        if d.mask[b] then d.data[b] := entry[s].merge_data[b]; end;
      end;
      d.floor := entry[s].floor;
      reply[a] := d;
    end;
    free_entry(s);
  end;
end;

-- =================================================================
-- Start state
-- =================================================================

startstate
begin
  clear_directory();
  for s: Slot do free_entry(s); end;
  for a: L2 do
    undefine port[a];
    port[a].count := 0;
    undefine responses[a];
    responses[a].count := 0;
    reply[a] := idle_line();
    undefine cache[a];
    for b: Byte do
      cache[a].valid[b] := false;
      cache[a].dirty[b] := false;
    end;
    cache[a].version := 0;
    cache[a].permission := false;
    cache[a].pending.busy := false;
    cache[a].read_pending := false;
      cache[a].write_back := idle_line();
    cache[a].reply_owner := false;
  end;
  for b: Byte do
    memory[b] := 0;
    written[b] := 0;
    released[b] := 0;
    undefine lock[b];
    lock[b].phase := UNLOCKED;
  end;
end;

-- =================================================================
-- Properties
-- =================================================================

invariant "ownership: every L2 holding released dirty bytes is an owner"
  forall a: L2 do forall b: Byte do
    !cache[a].dirty[b] | (lock[b].phase = WRITTEN & lock[b].holder = a)
    | (directory.valid & directory.tag = 0 & directory.owners[a])
  end end;

liveness "every request and in-flight entry can finish"
  !CHECK_LIVENESS
  | ((forall s: Slot do entry[s].kind = FREE end)
     & (forall a: L2 do
          port[a].count = 0 & responses[a].count = 0 & !reply[a].valid
          & !cache[a].pending.busy & !cache[a].read_pending
        end));
