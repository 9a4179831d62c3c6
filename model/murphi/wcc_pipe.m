-- Bank pipeline cycle model

const
  -- Fault switches, all false for the real rules. Each one breaks a single
  -- rule, and "run.sh broken" expects the checker to catch it.
  NO_FORWARDING : false;            -- the data stage never takes the merged line
  OFFER_IGNORES_DATA_STAGE : false; -- the offer checks no stage
  ISSUE_WHILE_SWEEPING : false;     -- queued requests issue during and after the sweep
  SLOT_WRITE_AT_WRITE_EDGE : false; -- a merge into a held slot lands one edge late

  -- Sizes. Two addresses fit in two ways and never force an eviction, so
  -- three are needed. run.sh also runs the model with one slot. Cut down
  -- to finish within five minutes: the staged list has one entry, and each
  -- write enables a single byte. The top is one FIFO in media order.
  ADDRESS_COUNT : 3;
  WAY_COUNT : 2;
  SLOT_COUNT : 2;
  ENTRY_COUNT : 1;
  QUEUE_DEPTH : 2;
  BYTE_COUNT : 2;

type
  Address : scalarset(ADDRESS_COUNT);
  Way : 0..WAY_COUNT-1;
  SweepWay : 0..WAY_COUNT;
  SlotIndex : 0..SLOT_COUNT-1;
  SlotCount : 0..SLOT_COUNT;
  Entry : 0..ENTRY_COUNT-1;
  FifoIndex : 0..ENTRY_COUNT-1;
  FifoCount : 0..ENTRY_COUNT;
  QueueIndex : 0..QUEUE_DEPTH-1;
  QueueCount : 0..QUEUE_DEPTH;
  ByteIndex : 0..BYTE_COUNT-1;
  CopyCount : 0..SLOT_COUNT+ENTRY_COUNT;

  -- A byte is NEW when it holds the value of the last write to it.
  Value : enum { OLD, NEW };

  ByteMask : array [ByteIndex] of boolean;

  Line : record
    address : Address;
    held : ByteMask;
    value : array [ByteIndex] of Value;
  end;

  -- older counts the copies of the same address that left the array
  -- before this one and are not yet accepted by the media.
  Copy : record
    line : Line;
    older : CopyCount;
  end;

  Kind : enum { READ, WRITE, SWEEP };

  Request : record
    kind : Kind;
    address : Address;
    enable : ByteMask;
  end;

  -- Outcome of the tag stage
  Action : enum { HIT, MISS, ALLOCATE, MERGE_SLOT, MOVE, REPLAY, NOTHING };

  Stage : record
    valid : boolean;
    request : Request;
    action : Action;
    way : Way;
    fill : boolean;
    slot : SlotIndex;
    line : Line;
  end;

  TagEntry : record
    valid : boolean;
    address : Address;
  end;

  SlotState : enum { FREE, HELD, OFFERED };

  Slot : record
    state : SlotState;
    address : Address;
    copy : Copy;
  end;

  StagedEntry : record
    valid : boolean;
    address : Address;
  end;

  EvictPort : record
    valid : boolean;
    slot : SlotIndex;
    entry : Entry;
    copy : Copy;
  end;

  TopLine : record
    copy : Copy;
    entry : Entry;
  end;

  Phase : enum { RUNNING, HALTED, SWEEPING, DONE };

  HostInput : enum { IDLE, SEND, FLUSH, RESUME };

  Issue : enum { NONE, REQUEST, SWEEP_OP };

var
  odd_cycle : boolean;

  -- queue, with its head in the issue or tag stage while issued is REQUEST
  queue : array [QueueIndex] of Request;
  queue_count : QueueCount;
  issued : Issue;

  -- pipeline registers, data and write in even cycles, merge in odd ones
  data_stage : Stage;
  merge_stage : Stage;
  write_stage : Stage;

  -- tables
  tags : array [Way] of TagEntry;
  rows : array [Way] of Line;
  slots : array [SlotIndex] of Slot;
  order : array [SlotIndex] of SlotIndex;
  order_count : SlotCount;
  staged : array [Entry] of StagedEntry;
  port : EvictPort;

  -- flush
  phase : Phase;
  sweep_way : SweepWay;

  -- top, in media order, and media
  fifo : array [FifoIndex] of TopLine;
  fifo_count : FifoCount;
  media : array [Address] of array [ByteIndex] of Value;

-- Table queries

function tag_hits(w : Way; address : Address) : boolean;
begin
  return tags[w].valid & tags[w].address = address;
end;

function array_hits(address : Address) : boolean;
begin
  return exists w : Way do tag_hits(w, address) end;
end;

function hit_way(address : Address) : Way;
begin
  for w : Way do
    if tag_hits(w, address) then
      return w;
    end;
  end;
  error "no hit way";
end;

function slot_matches(s : SlotIndex; address : Address) : boolean;
begin
  return slots[s].state != FREE & slots[s].address = address;
end;

function held_slot_matches(s : SlotIndex; address : Address) : boolean;
begin
  return slots[s].state = HELD & slots[s].address = address;
end;

function any_held_slot_matches(address : Address) : boolean;
begin
  return exists s : SlotIndex do held_slot_matches(s, address) end;
end;

function held_slot(address : Address) : SlotIndex;
begin
  for s : SlotIndex do
    if held_slot_matches(s, address) then
      return s;
    end;
  end;
  error "no held slot";
end;

function staged_matches(address : Address) : boolean;
begin
  return exists e : Entry do staged[e].valid & staged[e].address = address end;
end;

function slot_filled(s : SlotIndex) : boolean;
begin
  return slots[s].state = HELD & !isundefined(slots[s].copy.older);
end;

function any_free_slot() : boolean;
begin
  return exists s : SlotIndex do slots[s].state = FREE end;
end;

function lowest_free_slot() : SlotIndex;
begin
  for s : SlotIndex do
    if slots[s].state = FREE then
      return s;
    end;
  end;
  error "no free slot";
end;

function any_invalid_way() : boolean;
begin
  return exists w : Way do !tags[w].valid end;
end;

function lowest_invalid_way() : Way;
begin
  for w : Way do
    if !tags[w].valid then
      return w;
    end;
  end;
  error "no invalid way";
end;

function free_entry_exists() : boolean;
begin
  return exists e : Entry do !staged[e].valid end;
end;

function lowest_free_entry() : Entry;
begin
  for e : Entry do
    if !staged[e].valid then
      return e;
    end;
  end;
  error "no free staged entry";
end;

function copies_in_flight(address : Address) : CopyCount;
var count : CopyCount;
begin
  count := 0;
  for s : SlotIndex do
    if slot_filled(s) & slots[s].address = address then
      count := count + 1;
    end;
  end;
  if port.valid & port.copy.line.address = address then
    count := count + 1;
  end;
  for i : FifoIndex do
    if i < fifo_count & fifo[i].copy.line.address = address then
      count := count + 1;
    end;
  end;
  return count;
end;

function owners(address : Address) : CopyCount;
var count : CopyCount;
begin
  count := 0;
  for w : Way do
    if tag_hits(w, address) then
      count := count + 1;
    end;
  end;
  for s : SlotIndex do
    if held_slot_matches(s, address) then
      count := count + 1;
    end;
  end;
  return count;
end;

function pipeline_empty() : boolean;
begin
  return issued = NONE & !data_stage.valid & !merge_stage.valid & !write_stage.valid;
end;

-- Rules of the pipeline

-- A read waits while its line is in a slot or staged.
function read_waits(address : Address) : boolean;
begin
  return (exists s : SlotIndex do slot_matches(s, address) end)
       | staged_matches(address);
end;

function writes_array(stage : Stage) : boolean;
begin
  return stage.valid & stage.request.kind = WRITE
       & (stage.action = HIT | stage.action = ALLOCATE);
end;

function reads_array(stage : Stage) : boolean;
begin
  return stage.action = HIT | stage.action = MOVE
       | (stage.action = ALLOCATE & stage.fill);
end;

-- The request ahead writes the row only after this one has read it.
function forwards(reader : Stage; writer : Stage) : boolean;
begin
  return !NO_FORWARDING & writes_array(writer) & writer.way = reader.way;
end;

-- A stage targets a slot when it will still fill it or merge into it.
function targets(stage : Stage; s : SlotIndex) : boolean;
begin
  return stage.valid & (stage.fill | stage.action = MERGE_SLOT)
       & stage.slot = s;
end;

-- Offer the oldest reservation at an even edge, unless the data stage still
-- owes it a fill or a merge. Slot writes land at odd edges and the merge
-- stage is empty at an even edge, so no other stage can owe the slot. The
-- reserving request is in the data stage at the first even edge, so this
-- also holds back an unfilled slot, which offer_slot checks.
function offer_ready() : boolean;
begin
  if port.valid | order_count = 0 | !free_entry_exists() then
    return false;
  end;
  if OFFER_IGNORES_DATA_STAGE then
    return true;
  end;
  return !targets(data_stage, order[0]);
end;

function may_sweep() : boolean;
begin
  if ISSUE_WHILE_SWEEPING then
    return true;
  end;
  return issued = NONE & !merge_stage.valid;
end;

-- Only a write that misses a full set with a free slot uses the victim.
function victim_needed() : boolean;
begin
  return issued = REQUEST & queue[0].kind = WRITE
       & !any_held_slot_matches(queue[0].address)
       & !array_hits(queue[0].address)
       & !any_invalid_way() & any_free_slot();
end;

-- Ghost updates

-- Mark every other copy of a written byte as OLD, the media's too.
procedure supersede_line(var line : Line; address : Address; enable : ByteMask);
begin
  if !isundefined(line.address) then
    if line.address = address then
      for b : ByteIndex do
        if enable[b] & line.held[b] then
          line.value[b] := OLD;
        end;
      end;
    end;
  end;
end;

procedure supersede(address : Address; enable : ByteMask);
begin
  for w : Way do
    supersede_line(rows[w], address, enable);
  end;
  for s : SlotIndex do
    if slot_filled(s) then
      supersede_line(slots[s].copy.line, address, enable);
    end;
  end;
  if port.valid then
    supersede_line(port.copy.line, address, enable);
  end;
  for i : FifoIndex do
    if i < fifo_count then
      supersede_line(fifo[i].copy.line, address, enable);
    end;
  end;
  for b : ByteIndex do
    if enable[b] then
      media[address][b] := OLD;
    end;
  end;
end;

procedure older_copy_done(address : Address);
begin
  for s : SlotIndex do
    if slot_filled(s) & slots[s].address = address then
      slots[s].copy.older := slots[s].copy.older - 1;
    end;
  end;
  if port.valid & port.copy.line.address = address then
    port.copy.older := port.copy.older - 1;
  end;
  for i : FifoIndex do
    if i < fifo_count & fifo[i].copy.line.address = address then
      fifo[i].copy.older := fifo[i].copy.older - 1;
    end;
  end;
end;

procedure check_read(stage : Stage);
var address : Address;
begin
  address := stage.request.address;
  for b : ByteIndex do
    if stage.action = HIT & stage.line.held[b] then
      assert stage.line.value[b] = NEW "read returns an old byte";
    else
      assert media[address][b] = NEW "read reports a byte not held whose newest value is not at the media";
    end;
  end;
end;

procedure pop_queue();
begin
  for i : QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
end;

-- Stage steps

procedure clear_stage(var stage : Stage);
begin
  stage.valid := false;
  undefine stage.request;
  undefine stage.action;
  undefine stage.way;
  undefine stage.fill;
  undefine stage.slot;
  undefine stage.line;
end;

-- Reserve a slot, which joins the offer order behind the older ones.
procedure reserve_slot(s : SlotIndex; address : Address);
begin
  slots[s].state := HELD;
  slots[s].address := address;
  order[order_count] := s;
  order_count := order_count + 1;
end;

-- Tag cycle: compare, slot and staged match, tag row write, slot reservation.
-- The tag row is taken from the state before the odd edge, which equals the
-- SRAM read at the even edge before, because rows change at odd edges only.
procedure tag_stage(var result : Stage; victim : Way);
var
  request : Request;
  address : Address;
  s : SlotIndex;
  w : Way;
begin
  clear_stage(result);
  result.valid := true;
  if issued = SWEEP_OP then
    request.kind := SWEEP;
    undefine request.address;
    undefine request.enable;
  else
    request := queue[0];
  end;
  result.request := request;
  result.fill := false;

  if request.kind = SWEEP then
    w := sweep_way;
    if !tags[w].valid then
      result.action := NOTHING;
    elsif !any_free_slot() then
      result.action := REPLAY;
    else
      s := lowest_free_slot();
      reserve_slot(s, tags[w].address);
      tags[w].valid := false;
      undefine tags[w].address;
      result.action := MOVE;
      result.way := w;
      result.fill := true;
      result.slot := s;
    end;
    return;
  end;

  address := request.address;
  if request.kind = READ then
    if read_waits(address) then
      result.action := REPLAY;
    elsif array_hits(address) then
      result.action := HIT;
      result.way := hit_way(address);
    else
      result.action := MISS;
    end;
    return;
  end;

  -- write
  if any_held_slot_matches(address) then
    result.action := MERGE_SLOT;
    result.slot := held_slot(address);
  elsif array_hits(address) then
    result.action := HIT;
    result.way := hit_way(address);
  elsif any_invalid_way() then
    w := lowest_invalid_way();
    tags[w].valid := true;
    tags[w].address := address;
    result.action := ALLOCATE;
    result.way := w;
  elsif !any_free_slot() then
    result.action := REPLAY;
  else
    s := lowest_free_slot();
    reserve_slot(s, tags[victim].address);
    tags[victim].address := address;
    result.action := ALLOCATE;
    result.way := victim;
    result.fill := true;
    result.slot := s;
  end;
end;

-- Data cycle: row read, or the merged line of the request ahead. The row is
-- taken from the state before the even edge, which equals the SRAM read at
-- the odd edge before, because rows are written at even edges only.
procedure data_to_merge();
begin
  merge_stage := data_stage;
  if reads_array(data_stage) then
    if forwards(data_stage, write_stage) then
      merge_stage.line := write_stage.line;
    else
      merge_stage.line := rows[data_stage.way];
    end;
    if data_stage.action = HIT then
      assert !isundefined(merge_stage.line.address)
           & merge_stage.line.address = data_stage.request.address
           "data stage reads another line than its tag hit";
    else
      assert !isundefined(merge_stage.line.address)
           & merge_stage.line.address = slots[data_stage.slot].address
           "data stage reads another line than the slot reserved";
    end;
  end;

  -- A swept row is never read again, so its content is dropped.
  if data_stage.action = MOVE then
    undefine rows[data_stage.way];
  end;
  clear_stage(data_stage);
end;

-- Merge the enabled bytes of a write into its held slot.
procedure merge_into_slot(stage : Stage);
var s : SlotIndex;
begin
  s := stage.slot;
  assert slots[s].state = HELD "write merges into an offered slot";
  assert slot_filled(s) "write merges into a slot before its fill";
  for b : ByteIndex do
    if stage.request.enable[b] then
      slots[s].copy.line.held[b] := true;
      slots[s].copy.line.value[b] := NEW;
    end;
  end;
end;

-- Merge cycle: byte merge, acknowledge, slot fill or merge, read response.
-- Slot writes land at the odd edge that ends this cycle.
procedure merge_to_write();
var
  stage : Stage;
  line : Line;
  s : SlotIndex;
begin
  stage := merge_stage;
  clear_stage(merge_stage);

  if stage.fill then
    s := stage.slot;
    if slots[s].state != HELD | slot_filled(s) then
      error "slot fill without a reservation";
    end;
    slots[s].copy.older := copies_in_flight(slots[s].address);
    slots[s].copy.line := stage.line;
  end;

  if stage.request.kind = READ then
    check_read(stage);
    return;
  end;
  if stage.request.kind = SWEEP then
    return;
  end;

  -- write, acknowledged here
  supersede(stage.request.address, stage.request.enable);
  if stage.action = MERGE_SLOT then
    if SLOT_WRITE_AT_WRITE_EDGE then
      write_stage := stage;
    else
      merge_into_slot(stage);
    end;
    return;
  end;
  if stage.action = HIT then
    line := stage.line;
  else
    line.address := stage.request.address;
    for b : ByteIndex do
      line.held[b] := false;
      undefine line.value[b];
    end;
  end;
  for b : ByteIndex do
    if stage.request.enable[b] then
      line.held[b] := true;
      line.value[b] := NEW;
    end;
  end;
  write_stage := stage;
  write_stage.fill := false;
  write_stage.line := line;
end;

-- Write cycle: row write. A slot merge waits here only with the late
-- timing switched on, and then lands after the offer at the same edge.
procedure write_back();
begin
  if writes_array(write_stage) then
    rows[write_stage.way] := write_stage.line;
  elsif write_stage.valid & write_stage.action = MERGE_SLOT then
    merge_into_slot(write_stage);
  end;
  clear_stage(write_stage);
end;

-- Top side: the take, the media write and the release.
procedure take_eviction();
var line : TopLine;
begin
  if slots[port.slot].state != OFFERED then
    error "eviction taken from a slot that is not offered";
  end;
  if staged[port.entry].valid then
    error "eviction names a staged entry in use";
  end;
  line.copy := port.copy;
  line.entry := port.entry;
  staged[port.entry].valid := true;
  staged[port.entry].address := port.copy.line.address;
  slots[port.slot].state := FREE;
  undefine slots[port.slot].address;
  undefine slots[port.slot].copy;
  port.valid := false;
  undefine port.slot;
  undefine port.entry;
  undefine port.copy;
  fifo[fifo_count] := line;
  fifo_count := fifo_count + 1;
end;

procedure accept_media_write();
var
  line : TopLine;
  address : Address;
begin
  line := fifo[0];
  address := line.copy.line.address;
  for i : FifoIndex do
    if i + 1 < fifo_count then
      fifo[i] := fifo[i + 1];
    end;
  end;
  fifo_count := fifo_count - 1;
  undefine fifo[fifo_count];

  assert line.copy.older = 0 "newer copy reaches the media before an older one";
  for b : ByteIndex do
    if line.copy.line.held[b] then
      media[address][b] := line.copy.line.value[b];
    end;
  end;
  older_copy_done(address);

  if !staged[line.entry].valid then
    error "release of a free staged entry";
  end;
  staged[line.entry].valid := false;
  undefine staged[line.entry].address;
end;

procedure offer_slot();
var
  s : SlotIndex;
  e : Entry;
begin
  s := order[0];
  for i : SlotIndex do
    if i + 1 < order_count then
      order[i] := order[i + 1];
    end;
  end;
  order_count := order_count - 1;
  undefine order[order_count];

  assert slot_filled(s) "offer of a slot before its fill";
  e := lowest_free_entry();
  slots[s].state := OFFERED;
  port.valid := true;
  port.slot := s;
  port.entry := e;
  port.copy := slots[s].copy;
  undefine slots[s].copy;
end;

function flush_done() : boolean;
begin
  return phase = SWEEPING & sweep_way = WAY_COUNT & pipeline_empty()
       & !port.valid & fifo_count = 0
       & (forall s : SlotIndex do slots[s].state = FREE end)
       & (forall e : Entry do !staged[e].valid end);
end;

procedure finish_flush();
begin
  for a : Address do
    for b : ByteIndex do
      assert media[a][b] = NEW "flush done while an acknowledged write is not at the media";
    end;
  end;
  phase := DONE;
  undefine sweep_way;
end;

-- Clock edges

-- The even edge ends an even cycle: offer, data to merge, write back, host.
procedure even_edge(host : HostInput; request : Request);
begin
  if flush_done() then
    finish_flush();
  end;

  if offer_ready() then
    offer_slot();
  end;
  if data_stage.valid then
    data_to_merge();
  end;
  write_back();

  if host = SEND then
    queue[queue_count] := request;
    queue_count := queue_count + 1;
  elsif host = FLUSH then
    phase := HALTED;
  elsif host = RESUME then
    phase := RUNNING;
  end;
  odd_cycle := true;
end;

-- The odd edge ends an odd cycle: merge, tag, top, issue.
procedure odd_edge(victim : Way; ready : boolean; accept : boolean);
var
  tag_result : Stage;
  may_start_sweep : boolean;
begin
  if flush_done() then
    finish_flush();
  end;
  may_start_sweep := may_sweep();

  if merge_stage.valid then
    merge_to_write();
  end;

  -- tag stage, with replay from the queue head
  clear_stage(tag_result);
  if issued != NONE then
    tag_stage(tag_result, victim);
    if tag_result.action = REPLAY then
      clear_stage(tag_result);
    elsif issued = SWEEP_OP then
      sweep_way := sweep_way + 1;
    else
      pop_queue();
    end;
    if tag_result.valid & tag_result.action = NOTHING then
      clear_stage(tag_result);
    end;
    data_stage := tag_result;
    issued := NONE;
  end;

  if ready then
    take_eviction();
  end;
  if accept then
    accept_media_write();
  end;

  -- issue, halt and sweep
  if phase = HALTED & may_start_sweep & (queue_count = 0 | ISSUE_WHILE_SWEEPING) then
    phase := SWEEPING;
    sweep_way := 0;
  end;
  if phase = RUNNING & queue_count > 0 then
    issued := REQUEST;
  elsif phase = SWEEPING & sweep_way < WAY_COUNT & ISSUE_WHILE_SWEEPING then
    issued := SWEEP_OP;
  elsif phase != RUNNING & queue_count > 0 & ISSUE_WHILE_SWEEPING then
    issued := REQUEST;
  elsif phase != RUNNING & queue_count > 0 then
    pop_queue();
  elsif phase = SWEEPING & sweep_way < WAY_COUNT then
    issued := SWEEP_OP;
  end;
  odd_cycle := false;
end;

-- Rules

-- The victim is chosen by score, which the model leaves free. An offer is
-- made at the first even edge that allows it, as in the bank. The host acts
-- at even edges, and the top and the media at odd edges, so each acts once
-- between two tag cycles. Inputs that cannot matter are fixed to one value.

-- Each write enables one byte, which halves the state count.
ruleset a : Address; e0 : boolean; e1 : boolean do
  rule "even edge, host sends write"
    !odd_cycle & phase = RUNNING & queue_count < QUEUE_DEPTH & e0 != e1
  ==>
  var request : Request;
  begin
    request.kind := WRITE;
    request.address := a;
    request.enable[0] := e0;
    request.enable[1] := e1;
    even_edge(SEND, request);
  end;
end;

ruleset a : Address do
  rule "even edge, host sends read"
    !odd_cycle & phase = RUNNING & queue_count < QUEUE_DEPTH
  ==>
  var request : Request;
  begin
    request.kind := READ;
    request.address := a;
    undefine request.enable;
    even_edge(SEND, request);
  end;
end;

ruleset host : HostInput do
  rule "even edge, no request"
    !odd_cycle & host != SEND
    & (host != FLUSH | phase = RUNNING)
    & (host != RESUME | phase = DONE)
  ==>
  var request : Request;
  begin
    undefine request;
    even_edge(host, request);
  end;
end;

ruleset victim : Way; ready : boolean; accept : boolean do
  rule "odd edge"
    odd_cycle & (!ready | port.valid) & (!accept | fifo_count > 0)
    & (victim = 0 | victim_needed())
  ==>
  begin
    odd_edge(victim, ready, accept);
  end;
end;

startstate
begin
  odd_cycle := false;
  undefine queue;
  queue_count := 0;
  issued := NONE;
  clear_stage(data_stage);
  clear_stage(merge_stage);
  clear_stage(write_stage);
  for w : Way do
    tags[w].valid := false;
    undefine tags[w].address;
    undefine rows[w];
  end;
  for s : SlotIndex do
    slots[s].state := FREE;
    undefine slots[s].address;
    undefine slots[s].copy;
  end;
  undefine order;
  order_count := 0;
  for e : Entry do
    staged[e].valid := false;
    undefine staged[e].address;
  end;
  port.valid := false;
  undefine port.slot;
  undefine port.entry;
  undefine port.copy;
  phase := RUNNING;
  undefine sweep_way;
  undefine fifo;
  fifo_count := 0;
  for a : Address do
    for b : ByteIndex do
      media[a][b] := NEW;
    end;
  end;
end;

-- Properties

invariant "one owner per line"
  forall a : Address do owners(a) <= 1 end;

-- From every state the queue can drain and a running flush can finish.
liveness "requests and flush complete"
  queue_count = 0 & (phase = RUNNING | phase = DONE);
