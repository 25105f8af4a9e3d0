-- Slot and granule protocol

const
  NUM_SLOTS: 2;
  NUM_IDS: 3;
  GRANULES: 2;
  QUEUE_DEPTH: 2;
  LANE_ENTRIES: 2;
  SENDS: 6;
  KEY_LOADS: 1;

type
  SlotIndex: 0..NUM_SLOTS-1;
  Identity: 0..NUM_IDS-1;
  Granule: 0..GRANULES-1;
  Generation: 0..3;
  SlotCount: 0..NUM_SLOTS;
  QueueCount: 0..QUEUE_DEPTH;
  LaneCount: 0..LANE_ENTRIES;
  SlotState: enum {Free, Open, Complete, Decided};
  JobState: enum {NoJob, Pending, Done};
  Status: enum {Verified, KeyNotLoaded, KeyReloaded, Timeout};

  -- a granule in flight; stale and key_ok are ghost fields for the checks
  Item: record
    slot: SlotIndex;
    gen: Generation;
    granule: Granule;
    stale: boolean;
    key_ok: boolean;
  end;

  Slot: record
    state: SlotState;
    identity: Identity;
    gen: Generation;
    arrived: array [Granule] of boolean;
    guard: boolean;
    tweak: JobState;
    status: Status;
    bitmap: array [Granule] of boolean;
    accepted: array [Granule] of 0..2;
    key_changed: boolean;
    bad_key: boolean;
  end;

var
  slots: array [SlotIndex] of Slot;
  free_fifo: array [SlotIndex] of SlotIndex;
  free_count: SlotCount;
  history: array [SlotIndex] of Identity;
  history_count: SlotCount;
  queue: array [0..QUEUE_DEPTH-1] of Item;
  queue_count: QueueCount;
  lanes: array [0..LANE_ENTRIES-1] of Item;
  lane_count: LaneCount;
  release: array [SlotIndex] of SlotIndex;
  release_count: SlotCount;
  key_valid: boolean;
  key_pending: boolean;
  sends_left: 0..SENDS;
  loads_left: 0..KEY_LOADS;

-- CAM and history search
function open_slot(id: Identity): SlotCount;
begin
  for s: SlotIndex do
    if slots[s].state != Free & slots[s].identity = id then
      return s;
    end;
  end;
  return NUM_SLOTS;
end;

function in_history(id: Identity): boolean;
begin
  for h: SlotIndex do
    if h < history_count & history[h] = id then
      return true;
    end;
  end;
  return false;
end;

function all_arrived(s: SlotIndex): boolean;
begin
  return forall g: Granule do slots[s].arrived[g] end;
end;

function all_covered(s: SlotIndex): boolean;
begin
  return forall g: Granule do slots[s].bitmap[g] end;
end;

-- a piece is taken when it hits, is dropped, or finds a free slot
function can_take(id: Identity; needs_queue: boolean): boolean;
begin
  if open_slot(id) != NUM_SLOTS then
    return !needs_queue | slots[open_slot(id)].state != Open | queue_count < QUEUE_DEPTH;
  end;
  if in_history(id) then
    return true;
  end;
  return free_count > 0 & (!needs_queue | !key_valid | queue_count < QUEUE_DEPTH);
end;

procedure decide(s: SlotIndex; status: Status);
begin
  assert slots[s].state = Open | slots[s].state = Complete "decision for a slot that is not open";
  slots[s].state := Decided;
  slots[s].status := status;
  release[release_count] := s;
  release_count := release_count + 1;
end;

procedure check_ready(s: SlotIndex);
begin
  if slots[s].state = Complete & all_covered(s) then
    decide(s, Verified);
  end;
end;

procedure check_complete(s: SlotIndex);
begin
  if slots[s].state = Open & all_arrived(s) & slots[s].guard then
    slots[s].state := Complete;
  end;
  check_ready(s);
end;

-- allocate the slot that was freed longest ago
function allocate(id: Identity): SlotIndex;
var s: SlotIndex;
begin
  assert free_count > 0 "allocation without a free slot";
  s := free_fifo[0];
  for i: SlotIndex do
    if i + 1 < free_count then
      free_fifo[i] := free_fifo[i + 1];
    end;
  end;
  free_count := free_count - 1;
  undefine free_fifo[free_count];
  assert slots[s].state = Free "allocated slot is not free";
  slots[s].state := Open;
  slots[s].identity := id;
  slots[s].key_changed := false;
  slots[s].bad_key := false;
  for g: Granule do
    slots[s].arrived[g] := false;
    slots[s].bitmap[g] := false;
    slots[s].accepted[g] := 0;
  end;
  slots[s].guard := false;
  if key_valid then
    slots[s].tweak := Pending;
  else
    slots[s].tweak := NoJob;
    decide(s, KeyNotLoaded);
  end;
  return s;
end;

-- ingress lookup: the slot of a piece, or NUM_SLOTS when it is dropped
function lookup(id: Identity): SlotCount;
var s: SlotCount;
begin
  s := open_slot(id);
  if s = NUM_SLOTS then
    if in_history(id) then
      return NUM_SLOTS;
    end;
    s := allocate(id);
  end;
  -- drop every piece of a complete sector, because a copy dispatched after a
  -- key load would carry the new round-10 key and could retire first
  if slots[s].state = Decided | slots[s].state = Complete then
    return NUM_SLOTS;
  end;
  return s;
end;

procedure free_slot(s: SlotIndex);
begin
  -- advance the generation and mark what is still in flight
  slots[s].gen := (slots[s].gen + 1) % 4;
  for q: 0..QUEUE_DEPTH-1 do
    if q < queue_count & queue[q].slot = s then
      queue[q].stale := true;
    end;
  end;
  for l: 0..LANE_ENTRIES-1 do
    if l < lane_count & lanes[l].slot = s then
      lanes[l].stale := true;
    end;
  end;

  -- push the identity into the history
  if history_count = NUM_SLOTS then
    for h: SlotIndex do
      if h + 1 < NUM_SLOTS then
        history[h] := history[h + 1];
      end;
    end;
    history_count := history_count - 1;
  end;
  history[history_count] := slots[s].identity;
  history_count := history_count + 1;

  -- clear the row and return the slot
  slots[s].state := Free;
  undefine slots[s].identity;
  undefine slots[s].arrived;
  undefine slots[s].bitmap;
  undefine slots[s].accepted;
  undefine slots[s].guard;
  undefine slots[s].status;
  undefine slots[s].key_changed;
  undefine slots[s].bad_key;
  slots[s].tweak := NoJob;
  free_fifo[free_count] := s;
  free_count := free_count + 1;
end;

-- start with the key loaded or not
ruleset loaded: boolean do
startstate
begin
  undefine slots;
  for s: SlotIndex do
    slots[s].state := Free;
    slots[s].gen := 0;
    slots[s].tweak := NoJob;
    free_fifo[s] := s;
  end;
  free_count := NUM_SLOTS;
  undefine history;
  history_count := 0;
  undefine queue;
  queue_count := 0;
  undefine lanes;
  lane_count := 0;
  undefine release;
  release_count := 0;
  key_valid := loaded;
  key_pending := false;
  sends_left := SENDS;
  loads_left := KEY_LOADS;
end;
end;

-- parser sends a data granule, a first copy or a retransmission
ruleset id: Identity; g: Granule do
  rule "send granule"
    sends_left > 0 & !key_pending & can_take(id, true)
  ==>
  var s: SlotCount;
  begin
    sends_left := sends_left - 1;
    s := lookup(id);
    if s != NUM_SLOTS then
      slots[s].arrived[g] := true;
      queue[queue_count].slot := s;
      queue[queue_count].gen := slots[s].gen;
      queue[queue_count].granule := g;
      queue[queue_count].stale := false;
      queue[queue_count].key_ok := true;
      queue_count := queue_count + 1;
      check_complete(s);
    end;
  end;
end;

-- parser sends a PI tuple
ruleset id: Identity do
  rule "send guard"
    sends_left > 0 & !key_pending & can_take(id, false)
  ==>
  var s: SlotCount;
  begin
    sends_left := sends_left - 1;
    s := lookup(id);
    if s != NUM_SLOTS then
      slots[s].guard := true;
      check_complete(s);
    end;
  end;
end;

-- parser sends a key load, held at ingress
rule "send key load"
  loads_left > 0 & !key_pending
==>
begin
  loads_left := loads_left - 1;
  key_pending := true;
end;

-- key load takes effect when no whole granule or T0 job waits
rule "apply key load"
  key_pending & queue_count = 0 & !(exists s: SlotIndex do slots[s].tweak = Pending end)
==>
begin
  for s: SlotIndex do
    if slots[s].state = Open then
      decide(s, KeyReloaded);
    end;
    if slots[s].state != Free then
      slots[s].key_changed := true;
    end;
  end;
  key_valid := true;
  key_pending := false;
end;

-- tweak unit finishes a T0 job
ruleset s: SlotIndex do
  rule "finish T0"
    slots[s].tweak = Pending
  ==>
  begin
    slots[s].tweak := Done;
  end;
end;

-- dispatcher takes the head of the queue
rule "dispatch"
  queue_count > 0
  & (queue[0].gen != slots[queue[0].slot].gen
     | (slots[queue[0].slot].tweak = Done & lane_count < LANE_ENTRIES))
==>
var item: Item;
begin
  item := queue[0];
  for q: 0..QUEUE_DEPTH-1 do
    if q + 1 < queue_count then
      queue[q] := queue[q + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  if item.gen = slots[item.slot].gen then
    assert slots[item.slot].state != Free "granule dispatched for a free slot";
    item.key_ok := !slots[item.slot].key_changed;
    lanes[lane_count] := item;
    lane_count := lane_count + 1;
  end;
end;

-- a lane retires any of its granules, in any order
ruleset l: 0..LANE_ENTRIES-1 do
  rule "retire"
    l < lane_count
  ==>
  var item: Item;
  var s: SlotIndex;
  begin
    item := lanes[l];
    for k: 0..LANE_ENTRIES-1 do
      if k >= l & k + 1 < lane_count then
        lanes[k] := lanes[k + 1];
      end;
    end;
    lane_count := lane_count - 1;
    undefine lanes[lane_count];
    s := item.slot;
    if item.gen = slots[s].gen & !slots[s].bitmap[item.granule] then
      assert slots[s].state != Free "granule accepted for a free slot";
      assert !item.stale "granule of a freed sector accepted by the next one";
      slots[s].bitmap[item.granule] := true;
      slots[s].accepted[item.granule] := slots[s].accepted[item.granule] + 1;
      if !item.key_ok then
        slots[s].bad_key := true;
      end;
      check_ready(s);
    end;
  end;
end;

-- an open sector expires
ruleset s: SlotIndex do
  rule "timeout"
    slots[s].state = Open
  ==>
  begin
    decide(s, Timeout);
  end;
end;

-- A 2-bit generation aliases after four frees, so the release waits while a
-- granule of the slot could alias. The RTL bounds time in flight instead.
function would_alias(s: SlotIndex): boolean;
begin
  return (exists q: 0..QUEUE_DEPTH-1 do q < queue_count & queue[q].slot = s & queue[q].gen = (slots[s].gen + 1) % 4 end)
       | (exists l: 0..LANE_ENTRIES-1 do l < lane_count & lanes[l].slot = s & lanes[l].gen = (slots[s].gen + 1) % 4 end);
end;

-- release engine sends the oldest decided sector and frees its slot
rule "release"
  release_count > 0 & !would_alias(release[0])
==>
var s: SlotIndex;
begin
  s := release[0];
  assert slots[s].state = Decided "released slot is not decided";
  if slots[s].status = Verified then
    assert forall g: Granule do slots[s].accepted[g] = 1 end "verified sector without one copy of each granule";
    assert !slots[s].bad_key "verified sector decrypted under a reloaded key";
  end;
  for r: SlotIndex do
    if r + 1 < release_count then
      release[r] := release[r + 1];
    end;
  end;
  release_count := release_count - 1;
  undefine release[release_count];
  free_slot(s);
end;

-- stream ended and everything drained
rule "idle"
  sends_left = 0 & loads_left = 0 & !key_pending & queue_count = 0 & lane_count = 0
  & release_count = 0 & free_count = NUM_SLOTS
==>
begin
end;

invariant "one open slot per identity"
  forall a: SlotIndex do forall b: SlotIndex do
    (a != b & slots[a].state != Free & slots[b].state != Free) -> slots[a].identity != slots[b].identity
  end end;

invariant "free slots are exactly the listed ones"
  forall s: SlotIndex do
    (slots[s].state = Free) = (exists i: SlotIndex do i < free_count & free_fifo[i] = s end)
  end;

invariant "decided slots are exactly the queued releases"
  forall s: SlotIndex do
    (slots[s].state = Decided) = (exists r: SlotIndex do r < release_count & release[r] = s end)
  end;

invariant "covered granules have arrived"
  forall s: SlotIndex do forall g: Granule do
    (slots[s].state = Open | slots[s].state = Complete) & slots[s].bitmap[g] -> slots[s].arrived[g]
  end end;

invariant "an open identity is not in the history"
  forall s: SlotIndex do
    slots[s].state != Free -> !in_history(slots[s].identity)
  end;
