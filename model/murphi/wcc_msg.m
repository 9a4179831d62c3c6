-- Bank and top message model

const
  -- Fault switches, all false for the real rules. Each one breaks a single
  -- rule, and "run.sh broken" expects the checker to catch it.
  MERGE_INTO_OFFERED : false;      -- a write merges into an offered slot
  BYPASS_IGNORES_READOUT : false;  -- the bypass ignores a line read out of staging
  READ_IGNORES_STAGED : false;     -- a read proceeds while its line is staged
  SWEEP_SKIPS_WAY : false;         -- the sweep passes a valid way without moving it

  -- Sizes. Two addresses fit in two ways and never force an eviction, so
  -- three are needed. run.sh also runs the model with one slot. The bank
  -- executes a request in one step, so one queue entry loses no order of
  -- events. Staging holds as many lines as the staged list, as 64 lines
  -- serve 4 banks of 16 entries, so the top never refuses an eviction.
  ADDRESS_COUNT : 3;
  WAY_COUNT : 2;
  SLOT_COUNT : 2;
  ENTRY_COUNT : 2;
  STAGING_COUNT : 2;
  QUEUE_DEPTH : 1;
  BYTE_COUNT : 2;

type
  Address : scalarset(ADDRESS_COUNT);
  Way : 0..WAY_COUNT-1;
  SweepWay : 0..WAY_COUNT;
  SlotIndex : 0..SLOT_COUNT-1;
  Entry : 0..ENTRY_COUNT-1;
  StagingIndex : 0..STAGING_COUNT-1;
  StagingCount : 0..STAGING_COUNT;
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

  Operation : enum { READ, WRITE };

  Request : record
    operation : Operation;
    address : Address;
    enable : ByteMask;
  end;

  WayState : record
    valid : boolean;
    line : Line;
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

  TopRegister : record
    valid : boolean;
    line : TopLine;
  end;

  Phase : enum { RUNNING, FLUSHING, DONE };

var
  -- bank
  queue : array [QueueIndex] of Request;
  queue_count : QueueCount;
  ways : array [Way] of WayState;
  slots : array [SlotIndex] of Slot;
  staged : array [Entry] of StagedEntry;
  port : EvictPort;
  sweep_way : SweepWay;

  -- top and media
  staging : array [StagingIndex] of TopLine;
  staging_count : StagingCount;
  readout : TopRegister;
  output : TopRegister;
  release : array [Entry] of boolean;
  media : array [Address] of array [ByteIndex] of Value;
  phase : Phase;

-- Queries

function same_line(line : Line; address : Address) : boolean;
begin
  return line.address = address;
end;

function slot_matches(s : SlotIndex; address : Address) : boolean;
begin
  return slots[s].state != FREE & slots[s].address = address;
end;

function held_slot_matches(s : SlotIndex; address : Address) : boolean;
begin
  return slots[s].state = HELD & slots[s].address = address;
end;

function way_hits(w : Way; address : Address) : boolean;
begin
  return ways[w].valid & same_line(ways[w].line, address);
end;

function array_hits(address : Address) : boolean;
begin
  return exists w : Way do way_hits(w, address) end;
end;

function any_slot_matches(address : Address) : boolean;
begin
  return exists s : SlotIndex do slot_matches(s, address) end;
end;

function staged_matches(address : Address) : boolean;
begin
  return exists e : Entry do staged[e].valid & staged[e].address = address end;
end;

function merge_target(s : SlotIndex; address : Address) : boolean;
begin
  if MERGE_INTO_OFFERED then
    return slot_matches(s, address);
  end;
  return held_slot_matches(s, address);
end;

function any_merge_target(address : Address) : boolean;
begin
  return exists s : SlotIndex do merge_target(s, address) end;
end;

function all_ways_valid() : boolean;
begin
  return forall w : Way do ways[w].valid end;
end;

function lowest_invalid(w : Way) : boolean;
begin
  return !ways[w].valid & forall v : Way do v >= w | ways[v].valid end;
end;

function staged_in_top(address : Address) : boolean;
begin
  return exists i : StagingIndex do
    i < staging_count & same_line(staging[i].copy.line, address)
  end;
end;

-- A line read out of staging counts as queued until it reaches the output register.
function queued_in_top(address : Address) : boolean;
begin
  if BYPASS_IGNORES_READOUT then
    return staged_in_top(address);
  end;
  return staged_in_top(address)
       | (readout.valid & same_line(readout.line.copy.line, address));
end;

function copies_in_flight(address : Address) : CopyCount;
var count : CopyCount;
begin
  count := 0;
  for s : SlotIndex do
    if held_slot_matches(s, address) then
      count := count + 1;
    end;
  end;
  if port.valid & same_line(port.copy.line, address) then
    count := count + 1;
  end;
  for i : StagingIndex do
    if i < staging_count & same_line(staging[i].copy.line, address) then
      count := count + 1;
    end;
  end;
  if readout.valid & same_line(readout.line.copy.line, address) then
    count := count + 1;
  end;
  if output.valid & same_line(output.line.copy.line, address) then
    count := count + 1;
  end;
  return count;
end;

function owners(address : Address) : CopyCount;
var count : CopyCount;
begin
  count := 0;
  for w : Way do
    if way_hits(w, address) then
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

function top_empty() : boolean;
begin
  return staging_count = 0 & !readout.valid & !output.valid
       & forall e : Entry do !release[e] end;
end;

function bank_empty() : boolean;
begin
  return !port.valid
       & (forall s : SlotIndex do slots[s].state = FREE end)
       & (forall e : Entry do !staged[e].valid end);
end;

-- Ghost updates

-- Mark every other copy of a written byte as OLD, the media's too.
procedure supersede_line(var line : Line; address : Address; enable : ByteMask);
begin
  if line.address = address then
    for b : ByteIndex do
      if enable[b] & line.held[b] then
        line.value[b] := OLD;
      end;
    end;
  end;
end;

procedure supersede(address : Address; enable : ByteMask);
begin
  for w : Way do
    if ways[w].valid then
      supersede_line(ways[w].line, address, enable);
    end;
  end;
  for s : SlotIndex do
    if held_slot_matches(s, address) then
      supersede_line(slots[s].copy.line, address, enable);
    end;
  end;
  if port.valid then
    supersede_line(port.copy.line, address, enable);
  end;
  for i : StagingIndex do
    if i < staging_count then
      supersede_line(staging[i].copy.line, address, enable);
    end;
  end;
  if readout.valid then
    supersede_line(readout.line.copy.line, address, enable);
  end;
  if output.valid then
    supersede_line(output.line.copy.line, address, enable);
  end;
  for b : ByteIndex do
    if enable[b] then
      media[address][b] := OLD;
    end;
  end;
end;

-- Merge the written bytes into a line as NEW.
procedure write_bytes(var line : Line; enable : ByteMask);
begin
  for b : ByteIndex do
    if enable[b] then
      line.held[b] := true;
      line.value[b] := NEW;
    end;
  end;
end;

procedure clear_line(var line : Line; address : Address);
begin
  line.address := address;
  for b : ByteIndex do
    line.held[b] := false;
    undefine line.value[b];
  end;
end;

procedure older_copy_done(address : Address);
begin
  for s : SlotIndex do
    if held_slot_matches(s, address) then
      slots[s].copy.older := slots[s].copy.older - 1;
    end;
  end;
  if port.valid & same_line(port.copy.line, address) then
    port.copy.older := port.copy.older - 1;
  end;
  for i : StagingIndex do
    if i < staging_count & same_line(staging[i].copy.line, address) then
      staging[i].copy.older := staging[i].copy.older - 1;
    end;
  end;
  if readout.valid & same_line(readout.line.copy.line, address) then
    readout.line.copy.older := readout.line.copy.older - 1;
  end;
end;

-- Bank steps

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

-- Move a valid way into a free slot. The line leaves the array here.
procedure evict_way(w : Way; s : SlotIndex);
var address : Address;
begin
  address := ways[w].line.address;
  assert slots[s].state = FREE "eviction into an occupied slot";
  slots[s].copy.older := copies_in_flight(address);
  slots[s].state := HELD;
  slots[s].address := address;
  slots[s].copy.line := ways[w].line;
  ways[w].valid := false;
  undefine ways[w].line;
end;

procedure check_read(address : Address; hit : boolean; w : Way);
begin
  for b : ByteIndex do
    if hit & ways[w].line.held[b] then
      assert ways[w].line.value[b] = NEW "read returns an old byte";
    else
      assert media[address][b] = NEW "read reports a byte not held whose newest value is not at the media";
    end;
  end;
end;

-- Host

ruleset a : Address; e0 : boolean; e1 : boolean do
  rule "host sends write"
    phase = RUNNING & queue_count < QUEUE_DEPTH & (e0 | e1)
  ==>
  begin
    queue[queue_count].operation := WRITE;
    queue[queue_count].address := a;
    queue[queue_count].enable[0] := e0;
    queue[queue_count].enable[1] := e1;
    queue_count := queue_count + 1;
  end;
end;

ruleset a : Address do
  rule "host sends read"
    phase = RUNNING & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count].operation := READ;
    queue[queue_count].address := a;
    undefine queue[queue_count].enable;
    queue_count := queue_count + 1;
  end;
end;

rule "software starts flush"
  phase = RUNNING
==>
begin
  phase := FLUSHING;
  sweep_way := 0;
end;

rule "software resumes"
  phase = DONE
==>
begin
  phase := RUNNING;
  undefine sweep_way;
end;

-- Bank request execution

rule "bank answers queued request halted"
  phase != RUNNING & queue_count > 0
==>
begin
  pop_queue();
end;

-- Reads wait while their line is in a slot or staged.
ruleset w : Way do
  rule "bank read hits"
    phase = RUNNING & queue_count > 0 & queue[0].operation = READ
    & !any_slot_matches(queue[0].address)
    & (READ_IGNORES_STAGED | !staged_matches(queue[0].address))
    & way_hits(w, queue[0].address)
  ==>
  begin
    check_read(queue[0].address, true, w);
    pop_queue();
  end;
end;

rule "bank read misses"
  phase = RUNNING & queue_count > 0 & queue[0].operation = READ
  & !any_slot_matches(queue[0].address)
  & (READ_IGNORES_STAGED | !staged_matches(queue[0].address))
  & !array_hits(queue[0].address)
==>
begin
  check_read(queue[0].address, false, 0);
  pop_queue();
end;

ruleset s : SlotIndex do
  rule "bank write merges into held slot"
    phase = RUNNING & queue_count > 0 & queue[0].operation = WRITE
    & merge_target(s, queue[0].address)
  ==>
  begin
    assert slots[s].state = HELD "write merges into an offered slot";
    supersede(queue[0].address, queue[0].enable);
    write_bytes(slots[s].copy.line, queue[0].enable);
    pop_queue();
  end;
end;

ruleset w : Way do
  rule "bank write hits"
    phase = RUNNING & queue_count > 0 & queue[0].operation = WRITE
    & !any_merge_target(queue[0].address)
    & way_hits(w, queue[0].address)
  ==>
  begin
    supersede(queue[0].address, queue[0].enable);
    write_bytes(ways[w].line, queue[0].enable);
    pop_queue();
  end;
end;

-- A write to an offered or staged line allocates a new copy.
ruleset w : Way do
  rule "bank write allocates invalid way"
    phase = RUNNING & queue_count > 0 & queue[0].operation = WRITE
    & !any_merge_target(queue[0].address)
    & !array_hits(queue[0].address)
    & lowest_invalid(w)
  ==>
  begin
    supersede(queue[0].address, queue[0].enable);
    ways[w].valid := true;
    clear_line(ways[w].line, queue[0].address);
    write_bytes(ways[w].line, queue[0].enable);
    pop_queue();
  end;
end;

-- With no free slot no rule takes the head, which is the replay.
ruleset w : Way; s : SlotIndex do
  rule "bank write evicts victim"
    phase = RUNNING & queue_count > 0 & queue[0].operation = WRITE
    & !any_merge_target(queue[0].address)
    & !array_hits(queue[0].address)
    & all_ways_valid()
    & slots[s].state = FREE
  ==>
  begin
    evict_way(w, s);
    supersede(queue[0].address, queue[0].enable);
    ways[w].valid := true;
    clear_line(ways[w].line, queue[0].address);
    write_bytes(ways[w].line, queue[0].enable);
    pop_queue();
  end;
end;

-- Bank eviction port

ruleset s : SlotIndex; e : Entry do
  rule "bank offers slot"
    !port.valid & slots[s].state = HELD & !staged[e].valid
  ==>
  begin
    slots[s].state := OFFERED;
    port.valid := true;
    port.slot := s;
    port.entry := e;
    port.copy := slots[s].copy;
    undefine slots[s].copy;
  end;
end;

ruleset e : Entry do
  rule "bank takes release"
    release[e]
  ==>
  begin
    if !staged[e].valid then
      error "release of a free staged entry";
    end;
    release[e] := false;
    staged[e].valid := false;
    undefine staged[e].address;
  end;
end;

-- Bank sweep

rule "bank sweep skips way"
  phase = FLUSHING & sweep_way < WAY_COUNT
  & (!ways[sweep_way].valid | SWEEP_SKIPS_WAY)
==>
begin
  sweep_way := sweep_way + 1;
end;

ruleset s : SlotIndex do
  rule "bank sweep moves way"
    phase = FLUSHING & sweep_way < WAY_COUNT
    & ways[sweep_way].valid & slots[s].state = FREE
  ==>
  begin
    evict_way(sweep_way, s);
    sweep_way := sweep_way + 1;
  end;
end;

-- Top eviction scheduler

-- media_busy toggles freely, so each decision of the top takes it as a free input.
ruleset busy : boolean do
  rule "top takes eviction"
    port.valid
  ==>
  var
    address : Address;
    line : TopLine;
  begin
    if slots[port.slot].state != OFFERED then
      error "eviction taken from a slot that is not offered";
    end;
    if staged[port.entry].valid then
      error "eviction names a staged entry in use";
    end;
    address := port.copy.line.address;
    line.copy := port.copy;
    line.entry := port.entry;

    -- free the slot, stage its address
    slots[port.slot].state := FREE;
    undefine slots[port.slot].address;
    undefine slots[port.slot].copy;
    staged[port.entry].valid := true;
    staged[port.entry].address := address;
    port.valid := false;
    undefine port.slot;
    undefine port.entry;
    undefine port.copy;

    -- bypass or stage
    if !busy & !queued_in_top(address) & !output.valid then
      output.valid := true;
      output.line := line;
    elsif staging_count < STAGING_COUNT then
      staging[staging_count] := line;
      staging_count := staging_count + 1;
    else
      error "eviction taken with the staging buffer full";
    end;
  end;
end;

-- Each partition is a FIFO, so only its oldest line may leave.
ruleset i : StagingIndex do
  rule "top reads out staging"
    i < staging_count & !readout.valid
    & !(exists j : StagingIndex do
          j < i & same_line(staging[j].copy.line, staging[i].copy.line.address)
        end)
  ==>
  begin
    readout.valid := true;
    readout.line := staging[i];
    for j : StagingIndex do
      if j >= i & j + 1 < staging_count then
        staging[j] := staging[j + 1];
      end;
    end;
    staging_count := staging_count - 1;
    undefine staging[staging_count];
  end;
end;

rule "top loads output register"
  readout.valid & !output.valid
==>
begin
  output := readout;
  readout.valid := false;
  undefine readout.line;
end;

rule "media accepts write"
  output.valid
==>
var
  address : Address;
begin
  address := output.line.copy.line.address;
  assert output.line.copy.older = 0 "newer copy reaches the media before an older one";
  for b : ByteIndex do
    if output.line.copy.line.held[b] then
      media[address][b] := output.line.copy.line.value[b];
    end;
  end;
  if release[output.line.entry] then
    error "second release of a staged entry";
  end;
  release[output.line.entry] := true;
  output.valid := false;
  undefine output.line;
  older_copy_done(address);
end;

-- Flush completion

rule "flush done"
  phase = FLUSHING & sweep_way = WAY_COUNT & bank_empty() & top_empty()
==>
begin
  for a : Address do
    for b : ByteIndex do
      assert media[a][b] = NEW "flush done while an acknowledged write is not at the media";
    end;
  end;
  phase := DONE;
  undefine sweep_way;
end;

startstate
begin
  undefine queue;
  queue_count := 0;
  for w : Way do
    ways[w].valid := false;
    undefine ways[w].line;
  end;
  for s : SlotIndex do
    slots[s].state := FREE;
    undefine slots[s].address;
    undefine slots[s].copy;
  end;
  for e : Entry do
    staged[e].valid := false;
    undefine staged[e].address;
    release[e] := false;
  end;
  port.valid := false;
  undefine port.slot;
  undefine port.entry;
  undefine port.copy;
  undefine sweep_way;
  undefine staging;
  staging_count := 0;
  readout.valid := false;
  undefine readout.line;
  output.valid := false;
  undefine output.line;
  for a : Address do
    for b : ByteIndex do
      media[a][b] := NEW;
    end;
  end;
  phase := RUNNING;
end;

-- Properties

invariant "one owner per line"
  forall a : Address do owners(a) <= 1 end;

-- From every state the queue can drain and a running flush can finish.
liveness "requests and flush complete"
  queue_count = 0 & phase != FLUSHING;
