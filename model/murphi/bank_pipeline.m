const
  NUM_SLOTS: 2;                 -- the pick and the age visit are written for two slots
  BATCH_ENTRIES: 2;
  LAST_ENTRY: 1;
  HALF_FILL: 1;                 -- fill[2] of the eight-entry buffer, scaled
  WAIT_CHECK: false;
  PRIORITY_RUN: 3;              -- priority offers in a row before a fair offer
  WAIT_BOUND: (PRIORITY_RUN + 1) * (NUM_SLOTS - 1) + PRIORITY_RUN;

type
  slot_t: scalarset(NUM_SLOTS);
  buffer_t: 0..1;
  index_t: 0..BATCH_ENTRIES-1;
  count_t: 0..BATCH_ENTRIES;
  macro_t: 0..1;
  word_t: 0..(BATCH_ENTRIES-1)/2;
  reads_t: 0..(BATCH_ENTRIES+1)/2;
  turn_t: enum {NEWEST, PREVIOUS};    -- taken batch, counted back from the last take
  run_t: 0..PRIORITY_RUN;

  buffer_state_t: enum {FREE, FILL, SEALED, DRAIN};

  -- SLOT TABLE
  batch_buffer_r: record
    state: buffer_state_t;
    fill: count_t;
    aged: boolean;
  end;

  slot_r: record
    active: buffer_t;
    older: buffer_t;            -- defined while both buffers are sealed
    buffers: array[buffer_t] of batch_buffer_r;
  end;

  slot_table_t: array[slot_t] of slot_r;

  -- REGISTERS
  grant_r: record
    valid: boolean;
    slot: slot_t;
    repeat: boolean;            -- same tag as the window entry of its slot
  end;

  window_r: record
    valid: boolean;
    slot: slot_t;
  end;

  write_r: record
    valid: boolean;
    macro: macro_t;
    slot: slot_t;
    buffer: buffer_t;
    word: word_t;
  end;

  batch_r: record
    valid: boolean;
    slot: slot_t;
    count: count_t;
    aged: boolean;
    buffer: buffer_t;           -- offer_buffer
  end;

  drain_r: record
    active: boolean;
    slot: slot_t;
    buffer: buffer_t;
    left: array[macro_t] of reads_t;
    word: array[macro_t] of word_t;
  end;

  read_r: record
    valid: boolean;
    index: index_t;
    turn: turn_t;               -- check only
  end;

var
  slots: slot_table_t;
  grant: grant_r;
  window: window_r;
  visit_slot: slot_t;
  write: write_r;
  priority_last: slot_t;                 -- last slot of a priority offer
  fair_last: slot_t;                     -- last slot of a fair offer
  priority_run: run_t;
  batch: batch_r;
  batch_take: boolean;                   -- egress register
  drain: drain_r;
  pending: array[macro_t] of read_r;     -- read_pending, read_index
  entry: array[macro_t] of read_r;       -- entry_valid, entry_index

  -- CHECK ONLY
  full: array[slot_t] of array[buffer_t] of array[index_t] of boolean;
  first_sealed: array[slot_t] of buffer_t;  -- defined while both buffers are sealed
  expect: array[turn_t] of array[index_t] of boolean;
  passed: array[slot_t] of 0..WAIT_BOUND + 1;  -- offers of other slots while this one waits

-- FUNCTIONS
function is_busy(state: buffer_state_t): boolean;
begin
  return state = SEALED | state = DRAIN;
end;

function has_sealed(s: slot_t): boolean;
begin
  return exists u: buffer_t do slots[s].buffers[u].state = SEALED end;
end;

function is_urgent(s: slot_t): boolean;
var u: buffer_t;
begin
  u := slots[s].active;
  return has_sealed(s)
       & (is_busy(slots[s].buffers[u].state) | slots[s].buffers[u].fill >= HALF_FILL);
end;

function other_slot(s: slot_t): slot_t;
begin
  for t: slot_t do
    if t != s then
      return t;
    endif;
  end;
  error "no other slot";
end;

function grant_duplicate(): boolean;
begin
  return window.valid & window.slot = grant.slot & grant.repeat;
end;


function grant_stalled(): boolean;
begin
  return is_busy(slots[grant.slot].buffers[slots[grant.slot].active].state);
end;

function grant_retires(): boolean;
begin
  return !grant.valid | grant_duplicate() | !grant_stalled();
end;

-- The window entry after this cycle, which a repeated tag of the next grant refers to
function window_after(expire: boolean; s: slot_t): boolean;
begin
  if grant.valid & !grant_duplicate() & !grant_stalled() then
    return grant.slot = s;
  endif;
  return !expire & window.valid & window.slot = s;
end;

function visit_filling(): boolean;
begin
  return slots[visit_slot].buffers[slots[visit_slot].active].state = FILL;
end;

-- The two buffers of a slot are interchangeable, so a slot is stored with its
-- active buffer as buffer 0. This merges states that differ only in buffer numbers.
procedure put_active_first(s: slot_t);
var
  b: batch_buffer_r;
  f: array[index_t] of boolean;
begin
  if slots[s].active != 0 then
    b := slots[s].buffers[0];
    slots[s].buffers[0] := slots[s].buffers[1];
    slots[s].buffers[1] := b;
    f := full[s][0];
    full[s][0] := full[s][1];
    full[s][1] := f;
    slots[s].active := 0;
    if slots[s].buffers[0].state = SEALED & slots[s].buffers[1].state = SEALED then
      slots[s].older := 1 - slots[s].older;
      first_sealed[s] := 1 - first_sealed[s];
    endif;
    if write.valid & write.slot = s then
      write.buffer := 1 - write.buffer;
    endif;
    if batch.valid & batch.slot = s then
      batch.buffer := 1 - batch.buffer;
    endif;
    if drain.active & drain.slot = s then
      drain.buffer := 1 - drain.buffer;
    endif;
  endif;
end;

procedure clear_read(var r: read_r);
begin
  undefine r;
  r.valid := false;
end;

-- START
startstate
begin
  for s: slot_t do
    slots[s].active := 0;
    undefine slots[s].older;
    for u: buffer_t do
      slots[s].buffers[u].state := FREE;
      slots[s].buffers[u].fill := 0;
      slots[s].buffers[u].aged := false;
      for k: index_t do
        full[s][u][k] := false;
      end;
    end;
    undefine first_sealed[s];
    passed[s] := 0;
    visit_slot := s;
  end;
  priority_last := other_slot(visit_slot);
  fair_last := other_slot(visit_slot);
  priority_run := 0;
  undefine grant;
  grant.valid := false;
  undefine window;
  window.valid := false;
  undefine write;
  write.valid := false;
  undefine batch;
  batch.valid := false;
  batch_take := false;
  undefine drain;
  drain.active := false;
  for m: macro_t do
    clear_read(pending[m]);
    clear_read(entry[m]);
  end;
  for t: turn_t do
    for k: index_t do
      expect[t][k] := false;
    end;
  end;
end;

-- CLOCK CYCLE
-- Inputs of a cycle: the next grant when the current one retires (or none),
-- window expiry, whether the visited slot's age reaches the limit, and
-- whether egress registers a take of the batch on offer. A cycle without a
-- new grant names the visited slot, so that it fires once.
ruleset next_slot: slot_t; next_grant: boolean; next_repeat: boolean;
        expire: boolean; age_reached: boolean; take_in: boolean do
rule "cycle"
  (!grant_retires() -> !next_grant)
  & (!next_grant -> next_slot = visit_slot & !next_repeat)
  & (next_repeat -> window_after(expire, next_slot))
  & (expire -> window.valid)
  & (age_reached -> visit_filling())
  & (take_in -> batch.valid & !batch_take)
==>
var
  old: slot_table_t;
  duplicate: boolean;
  stall: boolean;
  append: boolean;
  retire: boolean;
  append_buffer: buffer_t;
  append_index: index_t;
  seal_full: boolean;
  seal_age: boolean;
  seal: boolean;
  idle_age_seal: boolean;
  request: array[slot_t] of boolean;
  any_urgent: boolean;
  fair_offer: boolean;
  last: slot_t;
  offer_any: boolean;
  take: boolean;
  written: array[macro_t] of boolean;
  issue: array[macro_t] of boolean;
  last_read: boolean;
  offer_load: boolean;
  winner: slot_t;
  offer_buffer: buffer_t;
  changes: array[slot_t] of array[buffer_t] of 0..4;
  k: index_t;
  u: buffer_t;
  s: slot_t;
begin
  old := slots;

  -- APPEND DECISION
  duplicate := false;
  stall := false;
  append := false;
  retire := false;
  seal_full := false;
  if grant.valid then
    duplicate := grant_duplicate();
    stall := grant_stalled();
    append := !duplicate & !stall;
    retire := duplicate | !stall;
    if append then
      append_buffer := slots[grant.slot].active;
      append_index := slots[grant.slot].buffers[append_buffer].fill;
      seal_full := append_index >= LAST_ENTRY;
    endif;
  endif;

  -- AGE VISIT
  seal_age := age_reached & append & grant.slot = visit_slot;
  seal := append & (seal_full | seal_age);
  idle_age_seal := age_reached & !(append & grant.slot = visit_slot);

  -- SEALED BATCH OFFER
  -- After PRIORITY_RUN offers to urgent slots, and whenever no slot is urgent, the
  -- offer goes round robin over every slot with a sealed buffer on its own mask
  any_urgent := exists t: slot_t do is_urgent(t) end;
  fair_offer := priority_run = PRIORITY_RUN | !any_urgent;
  for t: slot_t do
    if fair_offer then
      request[t] := has_sealed(t);
    else
      request[t] := is_urgent(t);
    endif;
  end;
  if fair_offer then
    last := fair_last;
  else
    last := priority_last;
  endif;
  offer_any := exists t: slot_t do request[t] end;
  take := batch.valid & batch_take;

  -- MACRO ARBITRATION
  for m: macro_t do
    written[m] := write.valid & write.macro = m;
    issue[m] := false;
    if drain.active then
      issue[m] := drain.left[m] != 0 & !written[m];
    endif;
  end;
  last_read := false;
  if drain.active then
    last_read := forall m: macro_t do
      drain.left[m] = 0 | (issue[m] & drain.left[m] = 1)
    end;
  endif;

  -- The next batch is offered once every read of the current one is issued
  offer_load := offer_any & !batch.valid & (!drain.active | last_read);
  -- Round robin of two slots, the slot of the last offer of the same kind comes second
  if offer_load then
    if request[other_slot(last)] then
      winner := other_slot(last);
    else
      winner := last;
    endif;
    if old[winner].buffers[0].state = SEALED & old[winner].buffers[1].state = SEALED then
      offer_buffer := old[winner].older;
    elsif old[winner].buffers[1].state = SEALED then
      offer_buffer := 1;
    else
      offer_buffer := 0;
    endif;
    if old[winner].buffers[offer_buffer].state != SEALED then
      error "picked slot has no sealed buffer";
    endif;
  endif;

  -- QUEUE MACROS
  for m: macro_t do
    if written[m] & issue[m] then
      error "read and write of one macro in one cycle";
    endif;
    if written[m] then
      k := write.word * 2 + m;
      if old[write.slot].buffers[write.buffer].state = DRAIN then
        error "write into a draining buffer";
      endif;
      if old[write.slot].buffers[write.buffer].state = FREE then
        error "write into a free buffer";
      endif;
      if full[write.slot][write.buffer][k] then
        error "write over an entry that was not read";
      endif;
      full[write.slot][write.buffer][k] := true;
    endif;
    if issue[m] then
      k := drain.word[m] * 2 + m;
      if old[drain.slot].buffers[drain.buffer].state != DRAIN then
        error "read of a buffer that is not draining";
      endif;
      if !full[drain.slot][drain.buffer][k] then
        error "read of an entry that was not written";
      endif;
      full[drain.slot][drain.buffer][k] := false;
    endif;
  end;
  if last_read then
    for j: index_t do
      if full[drain.slot][drain.buffer][j] then
        error "buffer freed with an entry not read";
      endif;
    end;
  endif;

  -- Every other slot passes a waiting slot at most once by a fair offer, and at
  -- most PRIORITY_RUN priority offers come before each fair one
  if WAIT_CHECK & offer_load then
    for t: slot_t do
      if t = winner | !has_sealed(t) then
        passed[t] := 0;
      else
        passed[t] := passed[t] + 1;
        if passed[t] > WAIT_BOUND then
          error "sealed batch waited through more offers than the fair offers allow";
        endif;
      endif;
    end;
  endif;

  -- TAKE CHECKS
  if take then
    if old[batch.slot].buffers[batch.buffer].state != SEALED then
      error "take of a buffer that is not sealed";
    endif;
    if old[batch.slot].buffers[batch.buffer].fill != batch.count
       | old[batch.slot].buffers[batch.buffer].aged != batch.aged then
      error "offer does not match its buffer";
    endif;
    if old[batch.slot].buffers[0].state = SEALED & old[batch.slot].buffers[1].state = SEALED
       & batch.buffer != first_sealed[batch.slot] then
      error "younger batch of a slot offered first";
    endif;
    if exists j: index_t do expect[PREVIOUS][j] end then
      error "entries of a batch two takes back still in flight";
    endif;
  endif;

  -- ENTRIES SEEN BY EGRESS
  for m: macro_t do
    if entry[m].valid then
      if !expect[entry[m].turn][entry[m].index] then
        error "entry that egress does not expect";
      endif;
      expect[entry[m].turn][entry[m].index] := false;
      if entry[m].turn = NEWEST & exists j: index_t do expect[PREVIOUS][j] end then
        error "entry of a batch ahead of the previous batch";
      endif;
    endif;
  end;

  -- CASES THAT MUST OCCUR
  if append & write.valid & write.slot = grant.slot then
    cover "back-to-back appends to one slot" true;
  endif;
  if grant.valid & duplicate & write.valid & write.slot = grant.slot then
    cover "duplicate of the previous cycle's append" true;
  endif;
  if grant.valid & duplicate & stall then
    cover "duplicate of a stalled slot dropped" true;
  endif;
  if grant.valid & !duplicate & stall then
    cover "append stalled" true;
  endif;
  if seal_age & seal_full then
    cover "age seal and full seal together" true;
  endif;
  if idle_age_seal & seal then
    cover "age seal and full seal of two slots" true;
  endif;
  if idle_age_seal & grant.valid & grant.slot = visit_slot then
    cover "age seal of a slot with a stalled or dropped grant" true;
  endif;
  if exists m: macro_t do drain.active & drain.left[m] != 0 & written[m] end then
    cover "read held off by the write register" true;
  endif;
  if offer_load & last_read then
    cover "offer in the cycle of the last read" true;
  endif;
  if offer_load & any_urgent & exists t: slot_t do has_sealed(t) & !request[t] end then
    cover "urgent slot picked ahead of another sealed slot" true;
  endif;
  if offer_load & fair_offer & any_urgent & !is_urgent(winner) then
    cover "fair offer to a slot that is not urgent" true;
  endif;
  if take & seal & grant.slot = batch.slot then
    cover "take and seal in one slot" true;
  endif;
  if take & old[batch.slot].buffers[1 - batch.buffer].state = SEALED then
    cover "take with both buffers of the slot sealed" true;
  endif;
  if last_read & append & grant.slot = drain.slot then
    cover "append to a slot in the cycle of its last read" true;
  endif;
  if take & exists m: macro_t do entry[m].valid end then
    cover "last entry leaves in the cycle of the next take" true;
  endif;

  -- SLOT TABLE
  for t: slot_t do
    for v: buffer_t do
      changes[t][v] := 0;
    end;
  end;
  if append then
    s := grant.slot;
    u := append_buffer;
    slots[s].buffers[u].fill := append_index + 1;
    changes[s][u] := changes[s][u] + 1;
    if seal then
      slots[s].buffers[u].state := SEALED;
      slots[s].buffers[u].aged := !seal_full;
      slots[s].active := 1 - u;
      if old[s].buffers[1 - u].state = SEALED then
        slots[s].older := 1 - u;
        first_sealed[s] := 1 - u;
      endif;
    else
      slots[s].buffers[u].state := FILL;
    endif;
  endif;
  if idle_age_seal then
    s := visit_slot;
    u := old[s].active;
    slots[s].buffers[u].state := SEALED;
    slots[s].buffers[u].aged := true;
    slots[s].active := 1 - u;
    changes[s][u] := changes[s][u] + 1;
    if old[s].buffers[1 - u].state = SEALED then
      slots[s].older := 1 - u;
      first_sealed[s] := 1 - u;
    endif;
  endif;
  -- The RTL keeps the fill count and aged flag of a draining buffer, and the order
  -- bit of a slot with one sealed buffer, which nothing reads
  if take then
    s := batch.slot;
    u := batch.buffer;
    slots[s].buffers[u].state := DRAIN;
    undefine slots[s].buffers[u].fill;
    undefine slots[s].buffers[u].aged;
    changes[s][u] := changes[s][u] + 1;
    undefine slots[s].older;
    undefine first_sealed[s];
  endif;
  if last_read then
    s := drain.slot;
    u := drain.buffer;
    slots[s].buffers[u].state := FREE;
    slots[s].buffers[u].fill := 0;
    slots[s].buffers[u].aged := false;
    changes[s][u] := changes[s][u] + 1;
  endif;
  if exists t: slot_t do exists v: buffer_t do changes[t][v] > 1 end end then
    error "two updates of one buffer in one cycle";
  endif;

  -- ENTRY OUTPUT REGISTERS
  for m: macro_t do
    entry[m] := pending[m];
    clear_read(pending[m]);
    if issue[m] then
      pending[m].valid := true;
      pending[m].index := drain.word[m] * 2 + m;
      pending[m].turn := NEWEST;
    endif;
  end;

  -- DRAIN REGISTERS
  if take then
    drain.active := true;
    drain.slot := batch.slot;
    drain.buffer := batch.buffer;
    drain.left[0] := (batch.count + 1) / 2;
    drain.left[1] := batch.count / 2;
    for m: macro_t do
      if drain.left[m] != 0 then
        drain.word[m] := 0;
      else
        undefine drain.word[m];
      endif;
    end;
    for j: index_t do
      expect[PREVIOUS][j] := expect[NEWEST][j];
      expect[NEWEST][j] := j < batch.count;
    end;
    for m: macro_t do
      if entry[m].valid then
        entry[m].turn := PREVIOUS;
      endif;
      if pending[m].valid then
        pending[m].turn := PREVIOUS;
      endif;
    end;
  elsif last_read then
    undefine drain;
    drain.active := false;
  else
    for m: macro_t do
      if issue[m] then
        drain.left[m] := drain.left[m] - 1;
        if drain.left[m] != 0 then
          drain.word[m] := drain.word[m] + 1;
        else
          undefine drain.word[m];
        endif;
      endif;
    end;
  endif;

  -- OFFER REGISTERS
  if take then
    undefine batch;
    batch.valid := false;
  elsif offer_load then
    batch.valid := true;
    batch.slot := winner;
    batch.buffer := offer_buffer;
    batch.count := old[winner].buffers[offer_buffer].fill;
    batch.aged := old[winner].buffers[offer_buffer].aged;
  endif;
  if offer_load & fair_offer then
    fair_last := winner;
    priority_run := 0;
  elsif offer_load then
    priority_last := winner;
    priority_run := priority_run + 1;
  endif;
  batch_take := take_in;

  -- WRITE REGISTER
  undefine write;
  write.valid := append;
  if append then
    write.macro := append_index % 2;
    write.slot := grant.slot;
    write.buffer := append_buffer;
    write.word := append_index / 2;
  endif;

  -- WINDOW
  if expire then
    undefine window;
    window.valid := false;
  endif;
  if append then
    window.valid := true;
    window.slot := grant.slot;
  endif;

  -- AGE VISIT
  visit_slot := other_slot(visit_slot);

  -- GRANT FROM THE CROSSBAR
  -- Tags are only compared with the window entry, so a grant keeps whether its tag
  -- repeats that entry, and only while the entry is there
  if retire | !grant.valid then
    undefine grant;
    grant.valid := false;
    if next_grant then
      grant.valid := true;
      grant.slot := next_slot;
      grant.repeat := next_repeat;
    endif;
  endif;
  if grant.valid & !(window.valid & window.slot = grant.slot) then
    undefine grant.repeat;
  endif;

  -- SLOT ORDER
  for t: slot_t do
    put_active_first(t);
  end;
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
    slots[s].buffers[u].state = DRAIN -> (drain.active & drain.slot = s & drain.buffer = u)
  end end;

invariant "offered buffer is sealed"
  batch.valid -> (!drain.active & slots[batch.slot].buffers[batch.buffer].state = SEALED);

-- A batch left sealed for good would also stall the next append to its slot
liveness "stalled append moves"
  !(grant.valid & !grant_duplicate() & grant_stalled());
