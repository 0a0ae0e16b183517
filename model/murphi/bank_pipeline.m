const
  NUM_SLOTS: 2;
  BATCH_ENTRIES: 2;
  LAST_ENTRY: 1;
  WINDOW_ENTRIES: 1;
  NUM_TAGS: 2;

type
  slot_t: 0..NUM_SLOTS-1;
  grant_choice_t: 0..NUM_SLOTS*NUM_TAGS;  -- last value stands for no new grant
  tag_t: 0..NUM_TAGS-1;
  buffer_t: 0..1;
  index_t: 0..BATCH_ENTRIES-1;
  count_t: 0..BATCH_ENTRIES;
  macro_t: 0..1;
  pair_t: 0..(BATCH_ENTRIES-1)/2;
  reads_t: 0..(BATCH_ENTRIES+1)/2;
  window_t: 0..WINDOW_ENTRIES-1;

  buffer_state_t: enum {FREE, FILL, SEALED, DRAIN};

  -- SLOT TABLE
  batch_buffer_r: record
    state: buffer_state_t;
    fill: count_t;
  end;

  slot_r: record
    active: buffer_t;
    order: buffer_t;
    first_sealed: buffer_t;     -- check only, defined while both buffers are sealed
    buffers: array[buffer_t] of batch_buffer_r;
  end;

  -- REGISTERS
  grant_r: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  window_r: record
    valid: boolean;
    slot: slot_t;
    tag: tag_t;
  end;

  write_r: record
    target: array[macro_t] of boolean;
    slot: slot_t;
    buffer: buffer_t;
    pair: pair_t;
  end;

  pick_r: record
    valid: boolean;
    slot: slot_t;
  end;

  batch_r: record
    valid: boolean;
    slot: slot_t;
    buffer: buffer_t;
    count: count_t;
  end;

  drain_r: record
    active: boolean;
    pending: array[macro_t] of boolean;
    left: array[macro_t] of reads_t;
    pair: array[macro_t] of pair_t;
  end;

  entry_r: record
    valid: boolean;
    index: index_t;
  end;


var
  slots: array[slot_t] of slot_r;
  grant: grant_r;
  window: array[window_t] of window_r;
  visit_slot: slot_t;
  age_expire: boolean;
  write: write_r;
  full: array[slot_t] of array[buffer_t] of array[index_t] of boolean;
  pick: pick_r;
  round_robin: slot_t;
  batch: batch_r;
  taken: boolean;               -- batch_take registered on arrival
  drain: drain_r;
  issued: array[macro_t] of entry_r;
  entry: array[macro_t] of entry_r;

-- FUNCTIONS
function is_busy(state: buffer_state_t): boolean;
begin
  return state = SEALED | state = DRAIN;
end;

function has_sealed(s: slot_t): boolean;
begin
  return exists u: buffer_t do slots[s].buffers[u].state = SEALED end;
end;

function grant_duplicate(): boolean;
begin
  return exists w: window_t do
    window[w].valid & window[w].slot = grant.slot & window[w].tag = grant.tag
  end;
end;

function grant_stalled(): boolean;
begin
  return is_busy(slots[grant.slot].buffers[slots[grant.slot].active].state);
end;

function grant_retires(): boolean;
begin
  return !grant.valid | grant_duplicate() | !grant_stalled();
end;

-- Whether the slot visited next cycle can have a filling buffer by then
function lookahead_may_fill(): boolean;
var n: slot_t;
begin
  n := 1 - visit_slot;
  return slots[n].buffers[slots[n].active].state = FILL | (grant.valid & grant.slot = n);
end;

procedure clear_entry(var e: entry_r);
begin
  undefine e;
  e.valid := false;
end;

-- START
startstate
begin
  for s: slot_t do
    undefine slots[s];
    slots[s].active := 0;
    slots[s].order := 0;
    for u: buffer_t do
      slots[s].buffers[u].state := FREE;
      slots[s].buffers[u].fill := 0;
      for k: index_t do
        full[s][u][k] := false;
      end;
    end;
  end;
  undefine grant;
  grant.valid := false;
  for w: window_t do
    undefine window[w];
    window[w].valid := false;
  end;
  visit_slot := 0;
  age_expire := false;
  undefine write;
  for m: macro_t do
    write.target[m] := false;
  end;
  undefine pick;
  pick.valid := false;
  round_robin := 0;
  undefine batch;
  batch.valid := false;
  taken := false;
  undefine drain;
  drain.active := false;
  for m: macro_t do
    drain.pending[m] := false;
    clear_entry(issued[m]);
    clear_entry(entry[m]);
  end;
end;

-- CLOCK CYCLE
-- Inputs of a cycle: the next grant when the current one retires (or none),
-- window expiry, whether the age counter of the slot visited next reaches the
-- limit there, and the egress take.
ruleset next_grant: grant_choice_t; expire: boolean;
        age_reached: boolean; take_in: boolean do
rule "cycle"
  (!grant_retires() -> next_grant = NUM_SLOTS * NUM_TAGS)
  & (take_in -> batch.valid)
  & (expire -> exists w: window_t do window[w].valid end)
  & (age_reached -> lookahead_may_fill())
==>
var
  duplicate: boolean;
  stall: boolean;
  append: boolean;
  retire: boolean;
  append_buffer: buffer_t;
  append_index: index_t;
  seal_full: boolean;
  seal: array[slot_t] of boolean;
  seal_order: array[slot_t] of buffer_t;
  lookahead: slot_t;
  next_age_fill: boolean;
  take: boolean;
  issue: array[macro_t] of boolean;
  last_issue: boolean;
  offer_load: boolean;
  offer_buffer: buffer_t;
  pick_now: boolean;
  winner: slot_t;
  read_data: array[macro_t] of entry_r;
  k: index_t;
  u: buffer_t;
begin
  -- APPEND DECISION
  append := false;
  retire := false;
  seal_full := false;
  if grant.valid then
    duplicate := grant_duplicate();
    stall := grant_stalled();
    append := !duplicate & !stall;
    retire := duplicate | !stall;
    append_buffer := slots[grant.slot].active;
    if append then
      append_index := slots[grant.slot].buffers[append_buffer].fill;
      seal_full := append_index >= LAST_ENTRY;
    endif;
  endif;

  -- SEALS
  for t: slot_t do
    seal[t] := false;
    if age_expire & visit_slot = t then
      if slots[t].buffers[slots[t].active].state != FILL then
        error "age seal of a buffer that is not filling";
      endif;
      seal[t] := true;
    endif;
    if append & grant.slot = t & seal_full then
      seal[t] := true;
    endif;
    if seal[t] then
      u := slots[t].active;
      if slots[t].buffers[1 - u].state = SEALED then
        seal_order[t] := 1 - u;
      else
        seal_order[t] := u;
      endif;
    endif;
  end;

  -- AGE LOOKAHEAD FOR THE NEXT VISIT
  lookahead := 1 - visit_slot;
  if append & grant.slot = lookahead & seal_full then
    next_age_fill := false;
  elsif append & grant.slot = lookahead & append_index = 0 then
    next_age_fill := true;
  else
    next_age_fill := slots[lookahead].buffers[slots[lookahead].active].state = FILL;
  endif;

  -- DRAIN CONTROL
  take := taken;
  last_issue := false;
  for m: macro_t do
    issue[m] := drain.pending[m] & !write.target[m];
  end;
  if drain.active then
    last_issue := forall m: macro_t do
      !drain.pending[m] | (issue[m] & drain.left[m] = 1)
    end;
  endif;
  offer_load := pick.valid & !batch.valid & !drain.active
              & !issued[0].valid & !issued[1].valid;
  if offer_load then
    offer_buffer := slots[pick.slot].order;
    if slots[pick.slot].buffers[offer_buffer].state != SEALED then
      offer_buffer := 1 - offer_buffer;
    endif;
    if slots[pick.slot].buffers[offer_buffer].state != SEALED then
      error "picked slot has no sealed buffer";
    endif;
  endif;
  pick_now := !pick.valid & !batch.valid & !taken & exists t: slot_t do has_sealed(t) end;
  if pick_now then
    if has_sealed(round_robin) then
      winner := round_robin;
    else
      winner := 1 - round_robin;
    endif;
  endif;

  -- QUEUE MACROS
  for m: macro_t do
    clear_entry(read_data[m]);
    if write.target[m] then
      k := write.pair * 2 + m;
      if slots[write.slot].buffers[write.buffer].state = DRAIN then
        error "write into a draining buffer";
      endif;
      if slots[write.slot].buffers[write.buffer].state = FREE then
        error "write into a free buffer";
      endif;
      if full[write.slot][write.buffer][k] then
        error "write over an entry that was not read";
      endif;
      full[write.slot][write.buffer][k] := true;
    elsif issue[m] then
      k := drain.pair[m] * 2 + m;
      if slots[batch.slot].buffers[batch.buffer].state != DRAIN then
        error "read of a buffer that is not draining";
      endif;
      if !full[batch.slot][batch.buffer][k] then
        error "read of an entry that was not written";
      endif;
      read_data[m].valid := true;
      read_data[m].index := k;
      full[batch.slot][batch.buffer][k] := false;
    endif;
  end;
  if last_issue then
    for j: index_t do
      if full[batch.slot][batch.buffer][j] then
        error "buffer freed with an entry not read";
      endif;
    end;
  endif;

  -- TAKE CHECKS
  if take_in then
    if exists m: macro_t do issued[m].valid | entry[m].valid end then
      error "batch offered before the previous batch left the bank";
    endif;
  endif;
  if take then
    if slots[batch.slot].buffers[0].state = SEALED & slots[batch.slot].buffers[1].state = SEALED
       & batch.buffer != slots[batch.slot].first_sealed then
      error "younger batch of a slot offered first";
    endif;
  endif;

  -- CASES THAT MUST OCCUR
  if append & (write.target[0] | write.target[1]) & write.slot = grant.slot then
    cover "back-to-back appends to one slot" true;
  endif;
  if grant.valid & duplicate & (write.target[0] | write.target[1]) then
    cover "duplicate of the previous cycle's append" true;
  endif;
  if grant.valid & !duplicate & stall then
    cover "append stalled" true;
  endif;
  if age_expire & append & grant.slot = visit_slot then
    cover "age seal and full seal together" true;
  endif;
  if age_expire & append & grant.slot != visit_slot & seal_full then
    cover "age seal and full seal of two slots" true;
  endif;
  if append & grant.slot = lookahead & append_index = 0 then
    cover "first append just before the visit" true;
  endif;
  if append & grant.slot = lookahead & seal_full then
    cover "full seal just before the visit" true;
  endif;
  if exists m: macro_t do drain.pending[m] & write.target[m] end then
    cover "read held off by the write register" true;
  endif;
  if pick.valid & !batch.valid & !drain.active & (issued[0].valid | issued[1].valid) then
    cover "offer waits for reads in flight" true;
  endif;
  if take & seal[batch.slot] then
    cover "take and seal in one slot" true;
  endif;
  if take & slots[batch.slot].buffers[1 - batch.buffer].state = SEALED then
    cover "take with both buffers of the slot sealed" true;
  endif;

  -- ENTRY OUTPUT REGISTERS
  for m: macro_t do
    entry[m] := issued[m];
    issued[m] := read_data[m];
  end;

  -- DRAIN REGISTERS
  for m: macro_t do
    if issue[m] then
      drain.left[m] := drain.left[m] - 1;
      drain.pending[m] := drain.left[m] != 0;
      if drain.pending[m] then
        drain.pair[m] := drain.pair[m] + 1;
      else
        undefine drain.left[m];
        undefine drain.pair[m];
      endif;
    endif;
  end;
  if last_issue then
    slots[batch.slot].buffers[batch.buffer].state := FREE;
    undefine drain;
    drain.active := false;
    for m: macro_t do
      drain.pending[m] := false;
    end;
  endif;
  -- The RTL leaves the fill count stale here and reads a free buffer as empty
  if take then
    slots[batch.slot].buffers[batch.buffer].state := DRAIN;
    slots[batch.slot].buffers[batch.buffer].fill := 0;
    undefine slots[batch.slot].first_sealed;
    drain.active := true;
    drain.left[0] := (batch.count + 1) / 2;
    drain.left[1] := batch.count / 2;
    for m: macro_t do
      drain.pending[m] := drain.left[m] != 0;
      if drain.pending[m] then
        drain.pair[m] := 0;
      else
        undefine drain.left[m];
        undefine drain.pair[m];
      endif;
    end;
  endif;

  -- OFFER REGISTERS
  taken := take_in;
  if take_in then
    batch.valid := false;
  endif;
  if last_issue then
    undefine batch;
    batch.valid := false;
  endif;
  if offer_load then
    batch.valid := true;
    batch.slot := pick.slot;
    batch.buffer := offer_buffer;
    batch.count := slots[pick.slot].buffers[offer_buffer].fill;
    undefine pick;
    pick.valid := false;
  endif;
  if pick_now then
    pick.valid := true;
    pick.slot := winner;
    round_robin := 1 - winner;
  endif;

  -- WRITE REGISTER
  for m: macro_t do
    write.target[m] := false;
  end;
  if append then
    write.target[append_index % 2] := true;
    write.slot := grant.slot;
    write.buffer := append_buffer;
    write.pair := append_index / 2;
  else
    undefine write.slot;
    undefine write.buffer;
    undefine write.pair;
  endif;

  -- SLOT TABLE
  if append then
    slots[grant.slot].buffers[append_buffer].fill := append_index + 1;
    slots[grant.slot].buffers[append_buffer].state := FILL;
  endif;
  for t: slot_t do
    if seal[t] then
      u := slots[t].active;
      slots[t].buffers[u].state := SEALED;
      slots[t].order := seal_order[t];
      if slots[t].buffers[1 - u].state = SEALED then
        slots[t].first_sealed := 1 - u;
      endif;
      slots[t].active := 1 - u;
    endif;
  end;

  -- WINDOW
  if expire then
    for w: window_t do
      undefine window[w];
      window[w].valid := false;
    end;
  endif;
  if append then
    for w: window_t do
      if w < WINDOW_ENTRIES - 1 then
        window[WINDOW_ENTRIES - 1 - w] := window[WINDOW_ENTRIES - 2 - w];
      endif;
    end;
    window[0].valid := true;
    window[0].slot := grant.slot;
    window[0].tag := grant.tag;
  endif;

  -- AGE REGISTERS
  visit_slot := lookahead;
  age_expire := next_age_fill & age_reached;

  -- GRANT FROM THE CROSSBAR
  if retire | !grant.valid then
    if next_grant < NUM_SLOTS * NUM_TAGS then
      grant.valid := true;
      grant.slot := next_grant / NUM_TAGS;
      grant.tag := next_grant % NUM_TAGS;
    else
      undefine grant;
      grant.valid := false;
    endif;
  endif;
end;
end;

-- PROPERTIES
invariant "fill count matches the buffer state"
  forall s: slot_t do forall u: buffer_t do
    (slots[s].buffers[u].state = FREE -> slots[s].buffers[u].fill = 0)
    & (slots[s].buffers[u].state = FILL -> slots[s].buffers[u].fill >= 1
                                           & slots[s].buffers[u].fill <= LAST_ENTRY)
    & (slots[s].buffers[u].state = SEALED -> slots[s].buffers[u].fill >= 1)
  end end;

invariant "filling buffer is the active one"
  forall s: slot_t do
    slots[s].buffers[1 - slots[s].active].state != FILL
  end;

invariant "one draining buffer per bank"
  forall s: slot_t do forall u: buffer_t do
    slots[s].buffers[u].state = DRAIN -> (drain.active & batch.slot = s & batch.buffer = u)
  end end;

invariant "one append per macro and cycle"
  !(write.target[0] & write.target[1]);

-- A batch left sealed for good would also stall the next append to its slot
liveness "stalled append moves"
  !(grant.valid & !grant_duplicate() & grant_stalled());
