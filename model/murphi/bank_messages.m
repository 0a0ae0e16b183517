const
  NUM_SLOTS: 2;
  BATCH_ENTRIES: 2;
  LAST_ENTRY: 1;
  LANE_DEPTH: 2;

type
  slot_t: 0..NUM_SLOTS-1;
  buffer_t: 0..1;
  index_t: 0..BATCH_ENTRIES-1;
  count_t: 0..BATCH_ENTRIES;
  macro_t: 0..1;
  read_t: 0..BATCH_ENTRIES+1;
  lane_count_t: 0..LANE_DEPTH;
  lane_position_t: 0..LANE_DEPTH-1;
  engine_t: 0..1;
  lap_t: 0..1;
  turn_t: 0..1;

  buffer_state_t: enum {FREE, FILL, SEALED, DRAIN};
  engine_state_t: enum {IDLE, LOAD, READY};

  -- BANK TABLES
  batch_buffer_r: record
    state: buffer_state_t;
    fill: count_t;
    aged: boolean;
    lap: lap_t;                 -- flips at every free, marks one use of the buffer
    turn: turn_t;               -- seal number of the slot modulo 2
  end;

  slot_r: record
    active: buffer_t;
    order: buffer_t;
    next_turn: turn_t;          -- check only
    buffers: array[buffer_t] of batch_buffer_r;
  end;

  cell_r: record
    full: boolean;
    lap: lap_t;
  end;

  offer_r: record
    valid: boolean;
    slot: slot_t;
    count: count_t;
    aged: boolean;
    buffer: buffer_t;           -- bank side only
    lap: lap_t;                 -- check only
    turn: turn_t;               -- check only
  end;

  drain_r: record
    active: boolean;
    slot: slot_t;
    buffer: buffer_t;
    count: count_t;
    next: array[macro_t] of read_t;
  end;

  -- ENTRY LANES
  entry_r: record
    index: index_t;
    slot: slot_t;               -- check only
    buffer: buffer_t;           -- check only
    lap: lap_t;                 -- check only
  end;

  lane_r: record
    count: lane_count_t;
    queue: array[lane_position_t] of entry_r;
  end;

  -- EGRESS ENGINE
  engine_buffer_r: record
    state: engine_state_t;
    slot: slot_t;
    count: count_t;
    arrived: array[index_t] of boolean;
    buffer: buffer_t;           -- check only
    lap: lap_t;                 -- check only
  end;

var
  slots: array[slot_t] of slot_r;
  cells: array[slot_t] of array[buffer_t] of array[index_t] of cell_r;
  offer: offer_r;
  drain: drain_r;
  take_wire: boolean;
  lanes: array[macro_t] of lane_r;
  view: offer_r;                -- batch offer as registered in the egress zone
  took: boolean;                -- engine took the offer it still sees
  engine: array[engine_t] of engine_buffer_r;
  engine_older: engine_t;
  expect_turn: array[slot_t] of turn_t;

-- FUNCTIONS
function stalled(s: slot_t): boolean;
begin
  return slots[s].buffers[slots[s].active].state = SEALED
       | slots[s].buffers[slots[s].active].state = DRAIN;
end;

function has_sealed(s: slot_t): boolean;
begin
  return exists u: buffer_t do slots[s].buffers[u].state = SEALED end;
end;

procedure seal(s: slot_t; aged: boolean);
var u: buffer_t;
begin
  u := slots[s].active;
  slots[s].buffers[u].state := SEALED;
  slots[s].buffers[u].aged := aged;
  slots[s].buffers[u].turn := slots[s].next_turn;
  slots[s].next_turn := 1 - slots[s].next_turn;
  if slots[s].buffers[1 - u].state = SEALED then
    slots[s].order := 1 - u;
  else
    slots[s].order := u;
  endif;
  slots[s].active := 1 - u;
end;

procedure clear_view();
begin
  undefine view;
  view.valid := false;
end;

procedure clear_offer();
begin
  undefine offer;
  offer.valid := false;
end;

procedure clear_drain();
begin
  undefine drain;
  drain.active := false;
end;

-- START
startstate
begin
  for s: slot_t do
    slots[s].active := 0;
    slots[s].order := 0;
    slots[s].next_turn := 0;
    for u: buffer_t do
      slots[s].buffers[u].state := FREE;
      slots[s].buffers[u].fill := 0;
      slots[s].buffers[u].lap := 0;
      undefine slots[s].buffers[u].aged;
      undefine slots[s].buffers[u].turn;
      for k: index_t do
        cells[s][u][k].full := false;
        undefine cells[s][u][k].lap;
      end;
    end;
    expect_turn[s] := 0;
  end;
  clear_offer();
  clear_drain();
  take_wire := false;
  for m: macro_t do
    undefine lanes[m];
    lanes[m].count := 0;
  end;
  clear_view();
  took := false;
  for e: engine_t do
    undefine engine[e];
    engine[e].state := IDLE;
  end;
  engine_older := 0;
end;

-- APPEND AND SEAL
ruleset s: slot_t do
  rule "append"
    !stalled(s)
  ==>
  var u: buffer_t;
      k: index_t;
  begin
    u := slots[s].active;
    k := slots[s].buffers[u].fill;
    if cells[s][u][k].full then
      error "append overwrites an entry that was not read";
    endif;
    cells[s][u][k].full := true;
    cells[s][u][k].lap := slots[s].buffers[u].lap;
    slots[s].buffers[u].fill := k + 1;
    slots[s].buffers[u].state := FILL;
    if k >= LAST_ENTRY then
      seal(s, false);
    endif;
  end;

  rule "age seal"
    slots[s].buffers[slots[s].active].state = FILL
  ==>
  begin
    seal(s, true);
  end;
end;

-- BATCH OFFER
-- The next offer waits until every entry of the last batch has reached egress
-- and egress has seen batch_valid low. In the RTL both follow from timing: the
-- offer rises after the last entry_valid and stays low at least four cycles.
ruleset s: slot_t do
  rule "offer"
    !offer.valid & !drain.active & has_sealed(s)
    & lanes[0].count = 0 & lanes[1].count = 0 & !took
  ==>
  var u: buffer_t;
  begin
    u := slots[s].order;
    if slots[s].buffers[u].state != SEALED then
      u := 1 - u;
    endif;
    offer.valid := true;
    offer.slot := s;
    offer.buffer := u;
    offer.count := slots[s].buffers[u].fill;
    offer.aged := slots[s].buffers[u].aged;
    offer.lap := slots[s].buffers[u].lap;
    offer.turn := slots[s].buffers[u].turn;
  end;
end;

-- OFFER SEEN BY EGRESS
rule "egress samples offer"
  view != offer
==>
begin
  if offer.valid then
    view := offer;
  else
    clear_view();
    took := false;
  endif;
end;

-- TAKE
ruleset e: engine_t do
  rule "egress takes"
    view.valid & !took & engine[e].state = IDLE
  ==>
  begin
    if take_wire then
      error "second take while the first is in flight";
    endif;
    if view.turn != expect_turn[view.slot] then
      error "younger batch of a slot offered first";
    endif;
    expect_turn[view.slot] := 1 - expect_turn[view.slot];
    engine[e].state := LOAD;
    engine[e].slot := view.slot;
    engine[e].count := view.count;
    engine[e].buffer := view.buffer;
    engine[e].lap := view.lap;
    for k: index_t do
      engine[e].arrived[k] := false;
    end;
    if engine[1 - e].state = IDLE then
      engine_older := e;
    endif;
    took := true;
    take_wire := true;
  end;
end;

rule "bank receives take"
  take_wire
==>
begin
  if !offer.valid then
    error "take without an offer";
  endif;
  if slots[offer.slot].buffers[offer.buffer].state != SEALED then
    error "take of a buffer that is not sealed";
  endif;
  slots[offer.slot].buffers[offer.buffer].state := DRAIN;
  drain.active := true;
  drain.slot := offer.slot;
  drain.buffer := offer.buffer;
  drain.count := offer.count;
  drain.next[0] := 0;
  drain.next[1] := 1;
  clear_offer();
  take_wire := false;
end;

-- ENTRY READS
ruleset m: macro_t do
  rule "read issue"
    drain.active & drain.next[m] < drain.count & lanes[m].count < LANE_DEPTH
  ==>
  var k: index_t;
      s: slot_t;
      u: buffer_t;
  begin
    k := drain.next[m];
    s := drain.slot;
    u := drain.buffer;
    if slots[s].buffers[u].state != DRAIN then
      error "read of a buffer that is not draining";
    endif;
    if !cells[s][u][k].full then
      error "read of an entry that was not written";
    endif;
    if cells[s][u][k].lap != slots[s].buffers[u].lap then
      error "read of an entry from another use of the buffer";
    endif;
    cells[s][u][k].full := false;
    undefine cells[s][u][k].lap;
    lanes[m].queue[lanes[m].count].index := k;
    lanes[m].queue[lanes[m].count].slot := s;
    lanes[m].queue[lanes[m].count].buffer := u;
    lanes[m].queue[lanes[m].count].lap := slots[s].buffers[u].lap;
    lanes[m].count := lanes[m].count + 1;
    drain.next[m] := k + 2;

    -- free at the last read issue
    if drain.next[0] >= drain.count & drain.next[1] >= drain.count then
      for j: index_t do
        if cells[s][u][j].full then
          error "buffer freed with an entry not read";
        endif;
      end;
      slots[s].buffers[u].state := FREE;
      slots[s].buffers[u].fill := 0;
      slots[s].buffers[u].lap := 1 - slots[s].buffers[u].lap;
      undefine slots[s].buffers[u].aged;
      undefine slots[s].buffers[u].turn;
      clear_drain();
    endif;
  end;
end;

-- ENTRY ARRIVAL AT EGRESS
ruleset m: macro_t do
  rule "egress receives entry"
    lanes[m].count > 0
  ==>
  var entry: entry_r;
      target: engine_t;
  begin
    entry := lanes[m].queue[0];
    for p: lane_position_t do
      if p < LANE_DEPTH - 1 then
        lanes[m].queue[p] := lanes[m].queue[p + 1];
      endif;
    end;
    undefine lanes[m].queue[LANE_DEPTH - 1];
    lanes[m].count := lanes[m].count - 1;

    -- newest loading buffer
    if engine[0].state != LOAD & engine[1].state != LOAD then
      error "entry with no batch loading";
    endif;
    if engine[0].state = LOAD & engine[1].state = LOAD then
      target := 1 - engine_older;
    elsif engine[0].state = LOAD then
      target := 0;
    else
      target := 1;
    endif;

    if entry.slot != engine[target].slot
     | entry.buffer != engine[target].buffer
     | entry.lap != engine[target].lap then
      error "entry placed in another batch";
    endif;
    if entry.index >= engine[target].count then
      error "entry beyond the batch count";
    endif;
    if engine[target].arrived[entry.index] then
      error "entry arrived twice";
    endif;
    engine[target].arrived[entry.index] := true;
    if forall k: index_t do k >= engine[target].count | engine[target].arrived[k] end then
      engine[target].state := READY;
    endif;
  end;
end;

-- OUTPUT
ruleset e: engine_t do
  rule "egress sends batch"
    engine[e].state = READY & (engine_older = e | engine[1 - e].state = IDLE)
  ==>
  begin
    undefine engine[e];
    engine[e].state := IDLE;
    engine_older := 1 - e;
  end;
end;

-- PROPERTIES
invariant "one filling buffer per slot"
  forall s: slot_t do
    !(slots[s].buffers[0].state = FILL & slots[s].buffers[1].state = FILL)
  end;

invariant "filling buffer is the active one"
  forall s: slot_t do
    slots[s].buffers[1 - slots[s].active].state != FILL
  end;

invariant "one draining buffer per bank"
  forall s: slot_t do forall u: buffer_t do
    slots[s].buffers[u].state = DRAIN -> (drain.active & drain.slot = s & drain.buffer = u)
  end end;

liveness "stalled append moves"
  forall s: slot_t do !stalled(s) end;

liveness "sealed batches leave"
  forall s: slot_t do !has_sealed(s) end;

cover "append stalled"
  exists s: slot_t do stalled(s) end;

cover "both buffers of a slot sealed"
  exists s: slot_t do forall u: buffer_t do slots[s].buffers[u].state = SEALED end end;

cover "egress holds two batches"
  engine[0].state != IDLE & engine[1].state != IDLE;

cover "entries in flight after the buffer was freed"
  !drain.active & (lanes[0].count > 0 | lanes[1].count > 0);

cover "offer while the egress loads another batch"
  offer.valid & (engine[0].state = LOAD | engine[1].state = LOAD);
