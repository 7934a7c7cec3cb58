-- ============================================================================
-- slot_messages.m    Event buffer slot and tag table messages
-- ============================================================================

-- The smallest size at which triggers, copies and reads contend for slots and
-- tags. Every copy and every read step is a message that may be delayed
-- against all others.

const
  SLOT_COUNT  : 2;
  TAG_COUNT   : 3;
  EVENT_COUNT : 3;

type
  Slot    : 0 .. SLOT_COUNT - 1;
  Half    : 0 .. 1;
  Tag     : scalarset(TAG_COUNT);
  Event   : 1 .. EVENT_COUNT;
  Kind    : enum { REGIONAL, FULL };
  Answer  : enum { ANSWER_EVENT, ANSWER_SKIPPED, ANSWER_UNKNOWN };
  Outcome : enum { OUTCOME_STORED, OUTCOME_SKIPPED_VALID, OUTCOME_SKIPPED_FULL };

  -- The entry keeps no copy-pending bit, because a full read clears the entry
  -- while the copy of its event may still be in flight.
  Entry : record
    valid        : boolean;
    slot         : Slot;
    skip_mark    : boolean;
    skip_pending : boolean;
  end;

  CopyState : enum { COPY_IDLE, COPY_REQUESTED, COPY_LOW_WRITTEN, COPY_DONE_SENT };
  Copy : record
    state : CopyState;
    tag   : Tag;
    event : Event;
  end;

  Request : record
    valid : boolean;
    tag   : Tag;
  end;

  ReadState : enum { READ_IDLE, READ_WAITING, READ_SLOT_SENT, READ_LOW_DONE, READ_FREE_SENT };
  Read : record
    state  : ReadState;
    tag    : Tag;
    kind   : Kind;
    slot   : Slot;
    expect : Event;
  end;

  -- Reference answer of the next read of a tag. A stored event that was hit
  -- by a later trigger carries a pending skip.
  Reference : record
    answer  : Answer;
    event   : Event;
    pending : boolean;
  end;

var
  entry    : array [Tag] of Entry;
  free     : array [Slot] of boolean;
  words    : array [Slot] of array [Half] of Event;
  copy     : array [Slot] of Copy;
  waiting  : array [Kind] of Request;
  read     : Read;
  expected : array [Tag] of Reference;

-- ============================================================================
-- Free list and event identities
-- ============================================================================

function FreeCount() : 0 .. SLOT_COUNT;
var count : 0 .. SLOT_COUNT;
begin
  count := 0;
  for s : Slot do
    if free[s] then
      count := count + 1;
    end;
  end;
  return count;
end;

function ValidCount() : 0 .. TAG_COUNT;
var count : 0 .. TAG_COUNT;
begin
  count := 0;
  for t : Tag do
    if entry[t].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function LowestFree() : Slot;
begin
  for s : Slot do
    if free[s] then
      return s;
    end;
  end;
  error "free list is empty";
end;

function EventInUse(event : Event) : boolean;
begin
  for s : Slot do
    if copy[s].state != COPY_IDLE & copy[s].event = event then
      return true;
    end;
    for h : Half do
      if !isundefined(words[s][h]) & words[s][h] = event then
        return true;
      end;
    end;
  end;
  for t : Tag do
    if expected[t].answer = ANSWER_EVENT & expected[t].event = event then
      return true;
    end;
  end;
  if !isundefined(read.expect) & read.expect = event then
    return true;
  end;
  return false;
end;

-- Identities are reused lowest first, so that equal histories meet in one
-- state.
function FreshEvent() : Event;
begin
  for e : Event do
    if !EventInUse(e) then
      return e;
    end;
  end;
  error "out of event identities";
end;

function ReadHoldsSlot(s : Slot) : boolean;
begin
  return read.state != READ_IDLE & read.state != READ_WAITING & read.slot = s;
end;

-- slot of a full read between its lookup and its release
function FullReadHolds() : boolean;
begin
  return read.state != READ_IDLE & read.kind = FULL;
end;

function HeldCount() : 0 .. 1;
begin
  if FullReadHolds() then
    return 1;
  end;
  return 0;
end;

function HeldByRead(s : Slot) : boolean;
begin
  return FullReadHolds() & read.slot = s;
end;

function OwnedByEntry(s : Slot) : boolean;
begin
  return exists t : Tag do entry[t].valid & entry[t].slot = s end;
end;

function CopyPending(t : Tag) : boolean;
begin
  return exists s : Slot do copy[s].state != COPY_IDLE & copy[s].tag = t end;
end;

-- ============================================================================
-- Reference tag table
-- ============================================================================

-- A slot counts as held from the trigger that stores an event until the
-- full read of that event has its slot-free message taken.
function ExpectTrigger(t : Tag) : Outcome;
var held : 0 .. TAG_COUNT + 1;
begin
  if expected[t].answer = ANSWER_EVENT then
    return OUTCOME_SKIPPED_VALID;
  end;
  held := HeldCount();
  for u : Tag do
    if expected[u].answer = ANSWER_EVENT then
      held := held + 1;
    end;
  end;
  if held >= SLOT_COUNT then
    return OUTCOME_SKIPPED_FULL;
  end;
  return OUTCOME_STORED;
end;

procedure ExpectStore(t : Tag; event : Event);
begin
  assert expected[t].answer != ANSWER_EVENT "trigger replaced a stored event";
  expected[t].answer := ANSWER_EVENT;
  expected[t].event := event;
  expected[t].pending := false;
end;

procedure ExpectSkip(t : Tag);
begin
  if expected[t].answer = ANSWER_EVENT then
    expected[t].pending := true;
  else
    expected[t].answer := ANSWER_SKIPPED;
  end;
end;

-- Called at the lookup, which decides the answer of every later read.
procedure ExpectFullRead(t : Tag);
begin
  if expected[t].answer = ANSWER_EVENT & expected[t].pending then
    expected[t].answer := ANSWER_SKIPPED;
  else
    expected[t].answer := ANSWER_UNKNOWN;
  end;
  undefine expected[t].event;
  undefine expected[t].pending;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  for t : Tag do
    undefine entry[t];
    entry[t].valid := false;
    entry[t].skip_mark := false;
    undefine expected[t];
    expected[t].answer := ANSWER_UNKNOWN;
  end;
  for s : Slot do
    free[s] := true;
    undefine words[s];
    undefine copy[s];
    copy[s].state := COPY_IDLE;
  end;
  for k : Kind do
    undefine waiting[k];
    waiting[k].valid := false;
  end;
  undefine read;
  read.state := READ_IDLE;
end;

-- ============================================================================
-- Trigger port and tag table
-- ============================================================================

ruleset t : Tag do
  rule "trigger"
  var
    slot    : Slot;
    event   : Event;
    outcome : Outcome;
  begin
    outcome := ExpectTrigger(t);
    if entry[t].valid then
      assert outcome = OUTCOME_SKIPPED_VALID "trigger skipped as valid against the reference";
      entry[t].skip_pending := true;
      ExpectSkip(t);
    elsif FreeCount() = 0 then
      assert outcome = OUTCOME_SKIPPED_FULL "trigger skipped for lack of space against the reference";
      entry[t].skip_mark := true;
      ExpectSkip(t);
    else
      assert outcome = OUTCOME_STORED "trigger stored against the reference";
      slot := LowestFree();
      event := FreshEvent();
      free[slot] := false;
      entry[t].valid := true;
      entry[t].slot := slot;
      entry[t].skip_mark := false;
      entry[t].skip_pending := false;
      ExpectStore(t, event);

      -- copy request to port A
      if copy[slot].state != COPY_IDLE then
        error "copy requested for a slot that is still being copied";
      end;
      copy[slot].state := COPY_REQUESTED;
      copy[slot].tag := t;
      copy[slot].event := event;
    end;
  end;
end;

-- ============================================================================
-- Port A copy
-- ============================================================================

ruleset s : Slot do
  rule "copy low word"
    copy[s].state = COPY_REQUESTED
  ==>
  begin
    if ReadHoldsSlot(s) then
      error "copy writes a slot that is being read";
    end;
    words[s][0] := copy[s].event;
    copy[s].state := COPY_LOW_WRITTEN;
  end;

  rule "copy high word"
    copy[s].state = COPY_LOW_WRITTEN
  ==>
  begin
    if ReadHoldsSlot(s) then
      error "copy writes a slot that is being read";
    end;
    words[s][1] := copy[s].event;
    copy[s].state := COPY_DONE_SENT;
  end;

  rule "copy done"
    copy[s].state = COPY_DONE_SENT
  ==>
  var t : Tag;
  begin
    t := copy[s].tag;
    if !(entry[t].valid & entry[t].slot = s) & !(HeldByRead(s) & read.tag = t) then
      error "copy done for a slot that does not expect it";
    end;
    undefine copy[s];
    copy[s].state := COPY_IDLE;
  end;
end;

-- ============================================================================
-- Read port and scheduler
-- ============================================================================

-- One waiting request of each kind is enough for a regional read to overtake
-- a full read.
ruleset t : Tag; kind : Kind do
  rule "read request"
    !waiting[kind].valid
  ==>
  begin
    waiting[kind].valid := true;
    waiting[kind].tag := t;
  end;
end;

rule "lookup"
  read.state = READ_IDLE & (waiting[REGIONAL].valid | waiting[FULL].valid)
==>
var
  kind : Kind;
  t    : Tag;
begin
  if waiting[REGIONAL].valid then
    kind := REGIONAL;
  else
    kind := FULL;
  end;
  t := waiting[kind].tag;
  undefine waiting[kind];
  waiting[kind].valid := false;

  if entry[t].valid then
    assert expected[t].answer = ANSWER_EVENT "read finds an event where the reference has none";
    read.state := READ_WAITING;
    read.tag := t;
    read.kind := kind;
    read.slot := entry[t].slot;
    read.expect := expected[t].event;
    if kind = FULL then
      entry[t].valid := false;
      entry[t].skip_mark := entry[t].skip_pending;
      undefine entry[t].slot;
      undefine entry[t].skip_pending;
    end;
  elsif entry[t].skip_mark then
    assert expected[t].answer = ANSWER_SKIPPED "read answers skipped against the reference";
    if kind = FULL then
      entry[t].skip_mark := false;
    end;
  else
    assert expected[t].answer = ANSWER_UNKNOWN "read answers unknown tag against the reference";
  end;

  if kind = FULL then
    ExpectFullRead(t);
  end;
end;

-- ============================================================================
-- Port B read and slot release
-- ============================================================================

-- Port B waits until no copy of the tag is pending. A waiting regional read
-- whose entry has changed fires this rule too, and fails.
rule "port B grant"
  read.state = READ_WAITING &
  (!CopyPending(read.tag) |
   (read.kind = REGIONAL & (!entry[read.tag].valid | entry[read.tag].slot != read.slot)))
==>
begin
  if read.kind = REGIONAL & (!entry[read.tag].valid | entry[read.tag].slot != read.slot) then
    error "entry changed while a regional read waits for its copy";
  end;
  read.state := READ_SLOT_SENT;
end;

rule "port B low word"
  read.state = READ_SLOT_SENT
==>
begin
  if copy[read.slot].state = COPY_REQUESTED | copy[read.slot].state = COPY_LOW_WRITTEN then
    error "port B reads a slot that is being copied";
  end;
  assert words[read.slot][0] = read.expect "low word holds another event";
  read.state := READ_LOW_DONE;
end;

rule "port B high word"
  read.state = READ_LOW_DONE
==>
begin
  assert words[read.slot][1] = read.expect "high word holds another event";
  if read.kind = FULL then
    read.state := READ_FREE_SENT;
  else
    undefine read;
    read.state := READ_IDLE;
  end;
end;

rule "slot free"
  read.state = READ_FREE_SENT
==>
var s : Slot;
begin
  s := read.slot;
  if free[s] | copy[s].state != COPY_IDLE | OwnedByEntry(s) then
    error "slot released while another owner holds it";
  end;
  free[s] := true;
  undefine words[s];
  undefine read;
  read.state := READ_IDLE;
end;

-- ============================================================================
-- Properties
-- ============================================================================

invariant "slot is free, owned by one valid entry or held by the full read"
  forall s : Slot do
    (free[s] -> (!OwnedByEntry(s) & !HeldByRead(s))) &
    (!free[s] -> (OwnedByEntry(s) != HeldByRead(s))) &
    forall t : Tag do forall u : Tag do
      (entry[t].valid & entry[u].valid & entry[t].slot = s & entry[u].slot = s) -> t = u
    end end
  end;

invariant "free, valid and held slots add up to the slot count"
  FreeCount() + ValidCount() + HeldCount() = SLOT_COUNT;

invariant "copy in flight only into the slot of its own event"
  forall s : Slot do
    copy[s].state != COPY_IDLE ->
      ((entry[copy[s].tag].valid & entry[copy[s].tag].slot = s) |
       (HeldByRead(s) & read.tag = copy[s].tag))
  end;

liveness "every accepted read completes"
  read.state = READ_IDLE & !waiting[REGIONAL].valid & !waiting[FULL].valid;

liveness "every copy completes"
  forall s : Slot do copy[s].state = COPY_IDLE end;
