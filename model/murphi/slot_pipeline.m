-- ============================================================================
-- slot_pipeline.m    Event buffer copy and read pipeline, per cycle
-- ============================================================================

-- One rule firing is one core_clk cycle. Every register reads the state of
-- the cycle and the new values are written together at its end, as at a
-- clock edge.

const
  SLOT_COUNT  : 2;
  TAG_COUNT   : 3;
  EVENT_COUNT : 3;

type
  Phase   : 0 .. 2;
  Slot    : 0 .. SLOT_COUNT - 1;
  Half    : 0 .. 1;
  Tag     : scalarset(TAG_COUNT);
  Event   : 1 .. EVENT_COUNT;
  Kind    : enum { REGIONAL, FULL };
  Answer  : enum { ANSWER_EVENT, ANSWER_SKIPPED, ANSWER_UNKNOWN };
  Outcome : enum { OUTCOME_STORED, OUTCOME_SKIPPED_VALID, OUTCOME_SKIPPED_FULL };
  Stage   : enum { STAGE_IDLE, STAGE_WAIT, STAGE_LOW, STAGE_HIGH, STAGE_LAST };

  -- The pending copy is kept with the copy register and its tag, not in the
  -- entry, because a full read clears the entry while its copy may still run.
  Entry : record
    valid        : boolean;
    slot         : Slot;
    skip_mark    : boolean;
    skip_pending : boolean;
  end;

  -- trigger port register, holding a trigger in the phase-1 cycle
  TriggerRegister : record
    valid : boolean;
    tag   : Tag;
    event : Event;
  end;

  -- latency pipeline word on its way to port A
  CopyRegister : record
    valid        : boolean;
    tag          : Tag;
    slot         : Slot;
    event        : Event;
    low_written  : boolean;
  end;

  -- unseen_trigger marks a read accepted in the cycle of a trigger on its
  -- tag until that trigger has written the tag table.
  RequestRegister : record
    valid          : boolean;
    tag            : Tag;
    kind           : Kind;
    unseen_trigger : boolean;
  end;

  QueueEntry : record
    valid          : boolean;
    tag            : Tag;
    unseen_trigger : boolean;
  end;

  CurrentRead : record
    stage  : Stage;
    tag    : Tag;
    kind   : Kind;
    slot   : Slot;
    expect : Event;
  end;

  Reference : record
    answer  : Answer;
    event   : Event;
    pending : boolean;
  end;

  TriggerPins : record
    valid : boolean;
    tag   : Tag;
  end;

  ReadPins : record
    valid : boolean;
    tag   : Tag;
    kind  : Kind;
  end;

var
  phase    : Phase;
  trigger  : TriggerRegister;
  copy     : CopyRegister;
  entry    : array [Tag] of Entry;
  free     : array [Slot] of boolean;
  words    : array [Slot] of array [Half] of Event;
  request  : RequestRegister;
  queue    : array [Kind] of QueueEntry;
  current  : CurrentRead;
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

-- slot of a full read between its lookup and its release
function FullReadHolds() : boolean;
begin
  return current.stage != STAGE_IDLE & current.kind = FULL;
end;

function HeldCount() : 0 .. 1;
begin
  if FullReadHolds() then
    return 1;
  end;
  return 0;
end;

function OwnedByEntry(s : Slot) : boolean;
begin
  return exists t : Tag do entry[t].valid & entry[t].slot = s end;
end;

function HeldByRead(s : Slot) : boolean;
begin
  return FullReadHolds() & current.slot = s;
end;

function EventInUse(event : Event) : boolean;
begin
  if trigger.valid & trigger.event = event then
    return true;
  end;
  if copy.valid & copy.event = event then
    return true;
  end;
  for s : Slot do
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
  if !isundefined(current.expect) & current.expect = event then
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

-- ============================================================================
-- Read port and scheduler
-- ============================================================================

-- rd_full_ready and rd_regional_ready, each counting only its own queue
function ReadReady(kind : Kind) : boolean;
begin
  return !queue[kind].valid & !(request.valid & request.kind = kind);
end;

function CanLookup() : boolean;
begin
  return current.stage = STAGE_IDLE & (queue[REGIONAL].valid | queue[FULL].valid);
end;

-- ============================================================================
-- Reference tag table
-- ============================================================================

-- A slot counts as held from the trigger that stores an event until the full
-- read of that event releases it, and the release cycle still counts.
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
-- Clock cycle
-- ============================================================================

procedure Cycle(pins_trigger : TriggerPins; pins_read : ReadPins; go : boolean);
var
  old_entry     : array [Tag] of Entry;
  old_free      : array [Slot] of boolean;
  old_words     : array [Slot] of array [Half] of Event;
  old_current   : CurrentRead;
  old_copy      : CopyRegister;
  outcome       : Outcome;
  a_active      : boolean;
  a_slot        : Slot;
  a_half        : Half;
  b_active      : boolean;
  b_half        : Half;
  release       : boolean;
  released      : Slot;
  full_lookup   : boolean;
  lookup_tag    : Tag;
  clear_mark    : boolean;
  kind          : Kind;
  t             : Tag;
  slot          : Slot;
  decided       : boolean;
  decided_tag   : Tag;
  stored        : boolean;
  skipped_valid : boolean;
begin
  old_entry := entry;
  old_free := free;
  old_words := words;
  old_current := current;
  old_copy := copy;
  if trigger.valid then
    outcome := ExpectTrigger(trigger.tag);
  end;

  -- port A copy
  a_active := false;
  if copy.valid & phase = 0 & !copy.low_written then
    a_active := true;
    a_slot := copy.slot;
    a_half := 0;
    words[a_slot][0] := copy.event;
    copy.low_written := true;
  elsif copy.valid & phase = 1 & copy.low_written then
    a_active := true;
    a_slot := copy.slot;
    a_half := 1;
    words[a_slot][1] := copy.event;
    t := copy.tag;
    if !(old_entry[t].valid & old_entry[t].slot = a_slot) &
       !(old_current.stage != STAGE_IDLE & old_current.kind = FULL &
         old_current.tag = t & old_current.slot = a_slot) then
      error "copy done for a slot that does not expect it";
    end;
    undefine copy;
    copy.valid := false;
  end;

  -- port B read
  b_active := false;
  release := false;
  switch old_current.stage
  case STAGE_WAIT:
    t := old_current.tag;
    if old_current.kind = REGIONAL &
       (!old_entry[t].valid | old_entry[t].slot != old_current.slot) then
      error "entry changed while a regional read waits for its copy";
    end;
    if old_free[old_current.slot] then
      error "slot freed while a read waits for its copy";
    end;
    -- The read waits for any copy of its tag, as the block does. A trigger of
    -- the tag stored after a full read's lookup can therefore hold that read
    -- until the new event's copy ends.
    if !(old_copy.valid & old_copy.tag = t) then
      current.stage := STAGE_LOW;
    end;
  case STAGE_LOW:
    b_active := true;
    b_half := 0;
    assert old_words[old_current.slot][0] = old_current.expect "low word holds another event";
    current.stage := STAGE_HIGH;
  case STAGE_HIGH:
    b_active := true;
    b_half := 1;
    assert old_words[old_current.slot][1] = old_current.expect "high word holds another event";
    current.stage := STAGE_LAST;
  case STAGE_LAST:
    release := old_current.kind = FULL;
    undefine current;
    current.stage := STAGE_IDLE;
  end;

  -- port conflicts
  if a_active & b_active & a_slot = old_current.slot & a_half = b_half then
    error "ports A and B address one word in a cycle";
  end;
  if a_active & old_current.stage != STAGE_IDLE & old_current.stage != STAGE_WAIT &
     a_slot = old_current.slot then
    error "copy writes a slot that is being read";
  end;

  -- scheduler lookup
  full_lookup := false;
  clear_mark := false;
  if go & old_current.stage = STAGE_IDLE & (queue[REGIONAL].valid | queue[FULL].valid) then
    if queue[REGIONAL].valid then
      kind := REGIONAL;
    else
      kind := FULL;
    end;
    t := queue[kind].tag;
    assert !queue[kind].unseen_trigger "read does not see a trigger taken in its acceptance cycle";
    undefine queue[kind];
    queue[kind].valid := false;
    full_lookup := kind = FULL;
    lookup_tag := t;

    if old_entry[t].valid then
      assert expected[t].answer = ANSWER_EVENT "read finds an event where the reference has none";
      current.tag := t;
      current.kind := kind;
      current.slot := old_entry[t].slot;
      current.expect := expected[t].event;
      if old_copy.valid & old_copy.tag = t then
        current.stage := STAGE_WAIT;
      else
        current.stage := STAGE_LOW;
      end;
      if kind = FULL then
        entry[t].valid := false;
        entry[t].skip_mark := old_entry[t].skip_pending;
        undefine entry[t].slot;
        undefine entry[t].skip_pending;
      end;
    elsif old_entry[t].skip_mark then
      assert expected[t].answer = ANSWER_SKIPPED "read answers skipped against the reference";
      clear_mark := kind = FULL;
    else
      assert expected[t].answer = ANSWER_UNKNOWN "read answers unknown tag against the reference";
    end;

    if kind = FULL then
      ExpectFullRead(t);
    end;
  end;

  -- trigger decision, phase 1
  decided := trigger.valid;
  stored := false;
  skipped_valid := false;
  if trigger.valid then
    t := trigger.tag;
    decided_tag := t;
    if old_entry[t].valid then
      skipped_valid := true;
    elsif exists s : Slot do old_free[s] end then
      stored := true;
      for s := SLOT_COUNT - 1 to 0 by -1 do
        if old_free[s] then
          slot := s;
        end;
      end;
    end;
  end;

  -- slot release after the last word is registered
  if release then
    released := old_current.slot;
    if old_free[released] | (old_copy.valid & old_copy.slot = released) |
       exists u : Tag do old_entry[u].valid & old_entry[u].slot = released end then
      error "slot released while another owner holds it";
    end;
    free[released] := true;
    undefine words[released];
  end;

  -- skipped read clears the mark
  if clear_mark then
    entry[lookup_tag].skip_mark := false;
  end;

  -- tag table write of the trigger
  if trigger.valid then
    t := trigger.tag;
    if skipped_valid then
      assert outcome = OUTCOME_SKIPPED_VALID "trigger skipped as valid against the reference";
      -- The lookup of a full read of this tag has already cleared the entry
      -- in this cycle, so the skip goes straight into skip_mark.
      if full_lookup & lookup_tag = t then
        entry[t].skip_mark := true;
      else
        entry[t].skip_pending := true;
      end;
      ExpectSkip(t);
    elsif stored then
      assert outcome = OUTCOME_STORED "trigger stored against the reference";
      if copy.valid then
        error "copy register still busy at the next trigger";
      end;
      if !old_free[slot] then
        error "trigger takes a slot that was not free";
      end;
      free[slot] := false;
      entry[t].valid := true;
      entry[t].slot := slot;
      entry[t].skip_mark := false;
      entry[t].skip_pending := false;
      copy.valid := true;
      copy.tag := t;
      copy.slot := slot;
      copy.event := trigger.event;
      copy.low_written := false;
      ExpectStore(t, trigger.event);
    else
      assert outcome = OUTCOME_SKIPPED_FULL "trigger skipped for lack of space against the reference";
      -- The mark set here wins over a full read clearing it in this cycle,
      -- because that read was looked up before this trigger.
      entry[t].skip_mark := true;
      ExpectSkip(t);
    end;
    undefine trigger;
    trigger.valid := false;
  end;

  -- read request register into its queue
  if request.valid then
    if queue[request.kind].valid then
      error "read queue overflow";
    end;
    queue[request.kind].valid := true;
    queue[request.kind].tag := request.tag;
    queue[request.kind].unseen_trigger := request.unseen_trigger &
      !(decided & decided_tag = request.tag);
  end;
  undefine request;
  request.valid := false;
  if pins_read.valid then
    request.valid := true;
    request.tag := pins_read.tag;
    request.kind := pins_read.kind;
    request.unseen_trigger := pins_trigger.valid & pins_trigger.tag = pins_read.tag;
  end;

  -- trigger port, taken in phase 0
  if pins_trigger.valid then
    trigger.event := FreshEvent();
    trigger.valid := true;
    trigger.tag := pins_trigger.tag;
  end;

  phase := (phase + 1) % 3;
end;

-- ============================================================================
-- Reset
-- ============================================================================

startstate "reset"
begin
  phase := 0;
  undefine trigger;
  trigger.valid := false;
  undefine copy;
  copy.valid := false;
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
  end;
  undefine request;
  request.valid := false;
  for k : Kind do
    undefine queue[k];
    queue[k].valid := false;
  end;
  undefine current;
  current.stage := STAGE_IDLE;
end;

-- ============================================================================
-- Port activity per cycle
-- ============================================================================

-- go lets the packet builder hold the scheduler for any number of cycles.
ruleset go : boolean do
  rule "cycle"
    !go | CanLookup()
  ==>
  var
    pins_trigger : TriggerPins;
    pins_read    : ReadPins;
  begin
    undefine pins_trigger;
    pins_trigger.valid := false;
    undefine pins_read;
    pins_read.valid := false;
    Cycle(pins_trigger, pins_read, go);
  end;

  ruleset t : Tag do
    rule "cycle with trigger"
      phase = 0 & (!go | CanLookup())
    ==>
    var
      pins_trigger : TriggerPins;
      pins_read    : ReadPins;
    begin
      pins_trigger.valid := true;
      pins_trigger.tag := t;
      undefine pins_read;
      pins_read.valid := false;
      Cycle(pins_trigger, pins_read, go);
    end;
  end;

  ruleset r : Tag; kind : Kind do
    rule "cycle with read"
      ReadReady(kind) & (!go | CanLookup())
    ==>
    var
      pins_trigger : TriggerPins;
      pins_read    : ReadPins;
    begin
      undefine pins_trigger;
      pins_trigger.valid := false;
      pins_read.valid := true;
      pins_read.tag := r;
      pins_read.kind := kind;
      Cycle(pins_trigger, pins_read, go);
    end;
  end;

  ruleset t : Tag; r : Tag; kind : Kind do
    rule "cycle with trigger and read"
      phase = 0 & ReadReady(kind) & (!go | CanLookup())
    ==>
    var
      pins_trigger : TriggerPins;
      pins_read    : ReadPins;
    begin
      pins_trigger.valid := true;
      pins_trigger.tag := t;
      pins_read.valid := true;
      pins_read.tag := r;
      pins_read.kind := kind;
      Cycle(pins_trigger, pins_read, go);
    end;
  end;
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
  copy.valid ->
    ((entry[copy.tag].valid & entry[copy.tag].slot = copy.slot) |
     (HeldByRead(copy.slot) & current.tag = copy.tag));

liveness "every accepted read completes"
  current.stage = STAGE_IDLE & !request.valid & !queue[REGIONAL].valid & !queue[FULL].valid;

liveness "every copy completes"
  !copy.valid;
