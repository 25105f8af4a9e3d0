-- Coverage update pipeline

const
  LANES: 2;
  NUM_SLOTS: 2;
  GRANULES: 2;
  FULL: 3;

type
  LaneIndex: 0..LANES-1;
  SlotIndex: 0..NUM_SLOTS-1;
  Granule: 0..GRANULES-1;
  Generation: 0..3;
  Mask: 0..FULL;

  -- stale is a ghost field, set when the slot is freed behind the item
  Item: record
    valid: boolean;
    slot: SlotIndex;
    gen: Generation;
    granule: Granule;
    stale: boolean;
  end;

  Staged: record
    valid: boolean;
    accept: boolean;
    slot: SlotIndex;
    gen: Generation;
    granule: Granule;
    stale: boolean;
  end;

var
  lane: array [LaneIndex] of Item;
  c1: array [LaneIndex] of Item;
  c2: array [LaneIndex] of Staged;
  bitmap: array [SlotIndex] of array [Granule] of boolean;
  accumulator: array [SlotIndex] of Mask;
  gen: array [SlotIndex] of Generation;
  ready_sent: array [SlotIndex] of boolean;

function bit(g: Granule): Mask;
var m: Mask;
begin
  m := 1;
  for k: Granule do
    if k < g then
      m := m * 2;
    end;
  end;
  return m;
end;

function toggle(m: Mask; g: Granule): Mask;
begin
  if (m / bit(g)) % 2 = 1 then
    return m - bit(g);
  end;
  return m + bit(g);
end;

function row_full(s: SlotIndex): boolean;
begin
  return forall g: Granule do bitmap[s][g] end;
end;

function row_mask(s: SlotIndex): Mask;
var m: Mask;
begin
  m := 0;
  for g: Granule do
    if bitmap[s][g] then
      m := m + bit(g);
    end;
  end;
  return m;
end;

-- a 2-bit generation aliases after four frees; the RTL bounds time in flight
function would_alias(s: SlotIndex): boolean;
var next: Generation;
begin
  next := (gen[s] + 1) % 4;
  return exists l: LaneIndex do
           (lane[l].valid & lane[l].slot = s & lane[l].gen = next)
         | (c1[l].valid & c1[l].slot = s & c1[l].gen = next)
         | (c2[l].valid & c2[l].slot = s & c2[l].gen = next)
         end;
end;

procedure clear_item(var item: Item);
begin
  undefine item;
  item.valid := false;
end;

procedure clear_staged(var staged: Staged);
begin
  undefine staged;
  staged.valid := false;
end;

startstate
begin
  for l: LaneIndex do
    clear_item(lane[l]);
    clear_item(c1[l]);
    clear_staged(c2[l]);
  end;
  for s: SlotIndex do
    for g: Granule do
      bitmap[s][g] := false;
    end;
    accumulator[s] := 0;
    gen[s] := 0;
    ready_sent[s] := false;
  end;
end;

-- One clk_core cycle. Each lane keeps, retires or takes a granule (action),
-- the front end may free one slot (free = NUM_SLOTS for none), and a full
-- staging write queue may stall the pipeline.
ruleset action0: 0..4; action1: 0..4; free: 0..NUM_SLOTS; stall: boolean do
  rule "cycle"
    (lane[0].valid -> action0 <= 1) & (lane[1].valid -> action1 <= 1)
    & (free < NUM_SLOTS -> !would_alias(free))
  ==>
  var action: array [LaneIndex] of 0..4;
  var retired: array [LaneIndex] of Item;
  var next_c2: array [LaneIndex] of Staged;
  var s: SlotIndex;
  var g: Granule;
  begin
    action[0] := action0;
    action[1] := action1;

    -- lanes retire into C1 unless the pipeline stalls
    for l: LaneIndex do
      clear_item(retired[l]);
      if lane[l].valid & action[l] = 1 & !stall then
        retired[l] := lane[l];
        clear_item(lane[l]);
      end;
    end;

    if !stall then
      -- C2 reads the tables as they stand before this cycle's C3 writes,
      -- so it compares with lower lanes and with C3 as the only bypass
      for l: LaneIndex do
        clear_staged(next_c2[l]);
        if c1[l].valid then
          next_c2[l].valid := true;
          next_c2[l].slot := c1[l].slot;
          next_c2[l].gen := c1[l].gen;
          next_c2[l].granule := c1[l].granule;
          next_c2[l].stale := c1[l].stale;
          next_c2[l].accept :=
            c1[l].gen = gen[c1[l].slot]
            & !bitmap[c1[l].slot][c1[l].granule]
            & !(exists k: LaneIndex do
                  k < l & c1[k].valid & c1[k].slot = c1[l].slot
                  & c1[k].gen = c1[l].gen & c1[k].granule = c1[l].granule
                end)
            & !(exists k: LaneIndex do
                  c2[k].valid & c2[k].accept & c2[k].slot = c1[l].slot
                  & c2[k].gen = c1[l].gen & c2[k].granule = c1[l].granule
                end);
        end;
      end;

      -- C3 writes the accepted updates. It checks the generation again, because
      -- a free in the cycle of the C2 decision has advanced it since.
      for l: LaneIndex do
        if c2[l].valid & c2[l].accept & c2[l].gen = gen[c2[l].slot] then
          s := c2[l].slot;
          g := c2[l].granule;
          assert !c2[l].stale "update of a freed sector written to the next one";
          assert !bitmap[s][g] "second copy of a granule accepted";
          bitmap[s][g] := true;
          accumulator[s] := toggle(accumulator[s], g);
        end;
      end;

      -- advance the stages
      c2 := next_c2;
      c1 := retired;
    end;

    -- Apply the slot free after C3, so that it wins over a C3 update of the
    -- same slot in the same cycle.
    if free < NUM_SLOTS then
      for k: Granule do
        bitmap[free][k] := false;
      end;
      accumulator[free] := 0;
      gen[free] := (gen[free] + 1) % 4;
      ready_sent[free] := false;
      for l: LaneIndex do
        if lane[l].valid & lane[l].slot = free then
          lane[l].stale := true;
        end;
        if c1[l].valid & c1[l].slot = free then
          c1[l].stale := true;
        end;
        if c2[l].valid & c2[l].slot = free then
          c2[l].stale := true;
        end;
      end;
    end;

    -- empty lanes take a granule of the current generation
    for l: LaneIndex do
      if !lane[l].valid & action[l] > 0 then
        lane[l].valid := true;
        lane[l].slot := (action[l] - 1) / GRANULES;
        lane[l].granule := (action[l] - 1) % GRANULES;
        lane[l].gen := gen[lane[l].slot];
        lane[l].stale := false;
      end;
    end;

    -- a full row is reported ready once
    for k: SlotIndex do
      if row_full(k) & !ready_sent[k] then
        assert accumulator[k] = FULL "ready row without one contribution per granule";
        ready_sent[k] := true;
      end;
    end;
  end;
end;

invariant "accumulator holds each accepted contribution once"
  forall s: SlotIndex do accumulator[s] = row_mask(s) end;

invariant "a stage holds at most one accepted copy of a granule"
  forall a: LaneIndex do forall b: LaneIndex do
    (a < b & c2[a].valid & c2[b].valid & c2[a].accept & c2[b].accept)
    -> !(c2[a].slot = c2[b].slot & c2[a].gen = c2[b].gen & c2[a].granule = c2[b].granule)
  end end;
