const
  NUM_SLOTS: 2;                 -- the pick and the age visit are written for two slots
  BATCH_ENTRIES: 2;
  LAST_ENTRY: 1;
  HALF_FILL: 1;                 -- fill[2] of the eight-entry buffer, scaled
  WAIT_CHECK: false;
  DUPLICATES: true;             -- a new word may repeat a tag
  ENTRIES: true;                -- egress checks the entries that leave the bank
  PRIORITY_RUN: 3;              -- priority offers in a row before a fair offer
  WAIT_BOUND: (PRIORITY_RUN + 1) * (NUM_SLOTS - 1) + PRIORITY_RUN;

type
  slot_t: scalarset(NUM_SLOTS);
  match_t: enum {NEW_TAG, WINDOW_TAG, HEAD_TAG};    -- tag of a new word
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
  -- Tags only matter through their comparisons, and the window holds one entry, so
  -- a word keeps whether its tag repeats the window entry and the head, and only
  -- while that entry or head has its slot
  grant_r: record
    valid: boolean;
    slot: slot_t;
    repeat: boolean;            -- same tag as the window entry
    echo: boolean;              -- next word only, same tag as the head
  end;

  -- head_stall, head_free, head_buffer, head_index, head_full, head_duplicate,
  -- head_visit and seal_term
  view_r: record
    stall: boolean;
    free: boolean;
    buffer: buffer_t;
    index: index_t;             -- defined while the head can append
    full: boolean;              -- defined while the head can append
    duplicate: boolean;
    visit: boolean;
    seal_term: boolean;         -- defined while the head can append
  end;

  window_r: record
    valid: boolean;
    slot: slot_t;
    old: boolean;               -- passed one tick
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
  grant: grant_r;                        -- grant_valid, grant_word
  following: grant_r;                    -- next_valid, next_word
  view: view_r;                          -- defined while grant.valid
  slot_append: array[slot_t] of boolean;
  window: window_r;
  window_tick: boolean;                  -- this cycle ticks
  visit_slot: slot_t;
  visit_expired: boolean;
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

function active_state(s: slot_t): buffer_state_t;
begin
  return slots[s].buffers[slots[s].active].state;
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

-- DIRECT READS
-- What a decision without the view reads from the slot registers and the window
function direct_stall(): boolean;
begin
  return is_busy(active_state(grant.slot));
end;

-- An old entry no longer matches in a tick cycle
function window_matches(s: slot_t): boolean;
begin
  return window.valid & !(window.old & window_tick) & window.slot = s;
end;

function direct_duplicate(): boolean;
begin
  return window_matches(grant.slot) & grant.repeat;
end;

function direct_fill(): count_t;
begin
  return slots[grant.slot].buffers[slots[grant.slot].active].fill;
end;

function direct_append(s: slot_t): boolean;
begin
  return grant.valid & grant.slot = s & !direct_duplicate() & !direct_stall();
end;

function advance(): boolean;
begin
  return !grant.valid | view.duplicate | !view.stall;
end;

-- A tag relation of a new word that nothing after this cycle compares is fixed,
-- so that each cycle fires once
function head_appends(): boolean;
begin
  return grant.valid & !view.duplicate & !view.stall;
end;

function window_after(s: slot_t): boolean;
begin
  if head_appends() then
    return grant.slot = s;
  endif;
  return window_matches(s);
end;

-- A tick of an empty window changes nothing, so the next cycle ticks only while
-- the window keeps an entry after this one
function window_held(): boolean;
begin
  return (DUPLICATES & head_appends()) | (window.valid & !(window.old & window_tick));
end;

function head_after(s: slot_t): boolean;
begin
  if advance() then
    return following.valid & following.slot = s;
  endif;
  return grant.slot = s;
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
    if grant.valid & grant.slot = s then
      view.buffer := 1 - view.buffer;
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

procedure forget_tags();
begin
  if !(grant.valid & window_matches(grant.slot)) then
    undefine grant.repeat;
  endif;
  undefine grant.echo;
  if !(following.valid & window.valid & window.slot = following.slot) then
    undefine following.repeat;
  endif;
  if !(following.valid & grant.valid & grant.slot = following.slot & !view.duplicate) then
    undefine following.echo;
  endif;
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
    slot_append[s] := false;
    visit_slot := s;
  end;
  priority_last := other_slot(visit_slot);
  fair_last := other_slot(visit_slot);
  priority_run := 0;
  undefine grant;
  grant.valid := false;
  undefine following;
  following.valid := false;
  undefine view;
  undefine window;
  window.valid := false;
  window_tick := false;
  visit_expired := false;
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
-- Inputs of a cycle: whether the next cycle ticks, whether the next visit's age
-- reaches the limit, and whether egress registers a take of the batch on offer. The rule
-- "cycle with a new word" also brings the next word from the stage or the
-- grant FIFO. The age input is free in every cycle, because a slot keeps its
-- age while it is not filling, so the lookahead's own state terms are checked.
procedure clock(tick_next: boolean; age_reached: boolean; take_in: boolean);
var
  old: slot_table_t;
  append: boolean;
  retire: boolean;
  moving: boolean;
  seal: boolean;
  idle_age_seal: boolean;
  next_visit: slot_t;
  visit_touched: boolean;
  expired_next: boolean;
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
  next_slot: slot_t;
  next_buffer: buffer_t;
  next_state: buffer_state_t;
  next_other_busy: boolean;
  same_slot: boolean;
  next_step: boolean;
  next_turn: boolean;
  next_released: boolean;
  other_released: boolean;
  head_released: boolean;
  loaded: view_r;
  k: index_t;
  u: buffer_t;
begin
  old := slots;

  -- APPEND DECISION
  append := grant.valid & !view.duplicate & !view.stall;
  retire := grant.valid & (view.duplicate | !view.stall);
  moving := advance();
  seal := append & view.seal_term;
  idle_age_seal := visit_expired & !(append & view.visit);

  -- VISIT LOOKAHEAD
  -- The age of the next visit is a free input, so the lookahead keeps only the
  -- state terms and the correction for an append to that slot
  next_visit := other_slot(visit_slot);
  visit_touched := append & grant.slot = next_visit;
  if visit_touched then
    expired_next := age_reached & !seal & (view.free | active_state(next_visit) = FILL);
  else
    expired_next := age_reached & active_state(next_visit) = FILL;
  endif;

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

  -- HEAD VIEW UPDATE
  -- The RTL loads the view from next_word in every cycle that advances. Without a
  -- next word the head empties and the loaded view is never read.
  undefine loaded;
  head_released := false;
  next_step := false;
  next_turn := false;
  next_released := false;
  other_released := false;
  same_slot := false;
  if moving & following.valid then
    next_slot := following.slot;
    next_buffer := old[next_slot].active;
    next_state := old[next_slot].buffers[next_buffer].state;
    next_other_busy := is_busy(old[next_slot].buffers[1 - next_buffer].state);
    same_slot := grant.valid & grant.slot = next_slot;
    next_step := append & same_slot & !view.seal_term;
    if append & same_slot then
      next_turn := view.seal_term;
    else
      next_turn := visit_expired & visit_slot = next_slot;
    endif;
    next_released := last_read & drain.slot = next_slot & drain.buffer = next_buffer;
    other_released := last_read & drain.slot = next_slot & drain.buffer != next_buffer;

    -- The window after this cycle's append and tick. An old entry is masked when
    -- this cycle or the decision cycle ticks, as the RTL does.
    if append then
      loaded.duplicate := same_slot & following.echo;
    else
      loaded.duplicate := window.valid & !(window.old & (window_tick | tick_next))
                          & window.slot = next_slot & following.repeat;
    endif;
    loaded.visit := next_visit = next_slot;
    if next_turn then
      loaded.buffer := 1 - next_buffer;
      loaded.stall := next_other_busy & !other_released;
      loaded.free := !next_other_busy | other_released;
      loaded.index := 0;
    elsif next_step then
      loaded.buffer := next_buffer;
      loaded.stall := false;
      loaded.free := false;
      loaded.index := view.index + 1;
    elsif next_released then
      loaded.buffer := next_buffer;
      loaded.stall := false;
      loaded.free := true;
      loaded.index := 0;
    else
      loaded.buffer := next_buffer;
      loaded.stall := is_busy(next_state);
      loaded.free := next_state = FREE;
      if !loaded.stall then
        loaded.index := old[next_slot].buffers[next_buffer].fill;
      endif;
    endif;
  elsif !moving then
    -- A stalled head keeps its view, and only a release of its buffer changes it
    head_released := last_read & drain.slot = grant.slot & drain.buffer = view.buffer;
    loaded.duplicate := false;
    loaded.visit := next_visit = grant.slot;
    loaded.buffer := view.buffer;
    loaded.stall := view.stall & !head_released;
    loaded.free := view.free | head_released;
    if head_released then
      loaded.index := 0;
    endif;
  endif;
  -- The fill count of a stalled view is not read until a release clears it, and
  -- the same holds for the seal by size and the seal term made from it
  if !isundefined(loaded.stall) then
    if loaded.stall then
      undefine loaded.index;
    else
      loaded.full := loaded.index >= LAST_ENTRY;
      loaded.seal_term := loaded.full | (expired_next & loaded.visit);
    endif;
  endif;

  -- CASES THAT MUST OCCUR
  if append & write.valid & write.slot = grant.slot then
    cover "back-to-back appends to one slot" true;
  endif;
  if grant.valid & !view.duplicate & view.stall then
    cover "append stalled" true;
  endif;
  if seal & view.full & visit_expired & view.visit then
    cover "age seal and full seal together" true;
  endif;
  if idle_age_seal & seal then
    cover "age seal and full seal of two slots" true;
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
  if next_step then
    cover "view takes an append to its slot" true;
  endif;
  if next_turn & seal then
    cover "view takes a seal of the head's append to its slot" true;
  endif;
  if next_turn & idle_age_seal then
    cover "view takes an age seal of its slot without an append" true;
  endif;
  if next_turn & other_released then
    cover "view turns to a buffer released in the same cycle" true;
  endif;
  if next_turn & next_other_busy & !other_released then
    cover "view turns to a busy buffer" true;
  endif;
  if next_released then
    cover "view takes a release of its active buffer" true;
  endif;
  if head_released then
    cover "stalled head released" true;
  endif;
  if moving & following.valid & take & batch.slot = following.slot then
    cover "view of a slot whose buffer is taken" true;
  endif;
  if moving & following.valid & !grant.valid then
    cover "view loaded with no head ahead" true;
  endif;

  -- ENTRY CASES
  if take & exists m: macro_t do entry[m].valid end then
    cover "last entry leaves in the cycle of the next take" true;
  endif;

  -- DUPLICATE CASES
  if grant.valid & view.duplicate & write.valid & write.slot = grant.slot then
    cover "duplicate of the previous cycle's append" true;
  endif;
  if grant.valid & view.duplicate & direct_stall() then
    cover "duplicate of a stalled slot dropped" true;
  endif;
  if idle_age_seal & grant.valid & grant.slot = visit_slot then
    cover "age seal of a slot with a stalled or dropped grant" true;
  endif;
  if append & same_slot & following.echo then
    cover "next word repeats the appending head" true;
  endif;
  if moving & following.valid & !append & window.valid & window.old & window_tick
     & window.slot = following.slot & following.repeat then
    cover "next word matches an old entry that this cycle's tick removes" true;
  endif;
  if moving & following.valid & !append & window.valid & window.old & tick_next
     & window.slot = following.slot & following.repeat then
    cover "next word matches an old entry that the decision cycle's tick removes" true;
  endif;
  if grant.valid & view.duplicate & window.valid & window.old then
    cover "duplicate of an old window entry" true;
  endif;

  -- SLOT TABLE
  -- The slots update from the registered append enables and seal term, with the
  -- fill count and buffer taken from their own registers
  for t: slot_t do
    for v: buffer_t do
      changes[t][v] := 0;
    end;
  end;
  for t: slot_t do
    u := old[t].active;
    if slot_append[t] then
      slots[t].buffers[u].fill := old[t].buffers[u].fill + 1;
      changes[t][u] := changes[t][u] + 1;
      if view.seal_term then
        slots[t].buffers[u].state := SEALED;
        slots[t].buffers[u].aged := !view.full;
        slots[t].active := 1 - u;
        if old[t].buffers[1 - u].state = SEALED then
          slots[t].older := 1 - u;
          first_sealed[t] := 1 - u;
        endif;
      else
        slots[t].buffers[u].state := FILL;
      endif;
    endif;
    if visit_expired & visit_slot = t & !slot_append[t] then
      slots[t].buffers[u].state := SEALED;
      slots[t].buffers[u].aged := true;
      slots[t].active := 1 - u;
      changes[t][u] := changes[t][u] + 1;
      if old[t].buffers[1 - u].state = SEALED then
        slots[t].older := 1 - u;
        first_sealed[t] := 1 - u;
      endif;
    endif;
  end;
  -- The RTL keeps the fill count and aged flag of a draining buffer, and the order
  -- bit of a slot with one sealed buffer, which nothing reads
  if take then
    u := batch.buffer;
    slots[batch.slot].buffers[u].state := DRAIN;
    undefine slots[batch.slot].buffers[u].fill;
    undefine slots[batch.slot].buffers[u].aged;
    changes[batch.slot][u] := changes[batch.slot][u] + 1;
    undefine slots[batch.slot].older;
    undefine first_sealed[batch.slot];
  endif;
  if last_read then
    u := drain.buffer;
    slots[drain.slot].buffers[u].state := FREE;
    slots[drain.slot].buffers[u].fill := 0;
    slots[drain.slot].buffers[u].aged := false;
    changes[drain.slot][u] := changes[drain.slot][u] + 1;
  endif;
  if exists t: slot_t do exists v: buffer_t do changes[t][v] > 1 end end then
    error "two updates of one buffer in one cycle";
  endif;

  -- ENTRY OUTPUT REGISTERS
  for m: macro_t do
    entry[m] := pending[m];
    clear_read(pending[m]);
    if issue[m] & ENTRIES then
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
      expect[NEWEST][j] := ENTRIES & j < batch.count;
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
  -- Address from the view, as in the RTL
  undefine write;
  write.valid := append;
  if append then
    write.macro := view.index % 2;
    write.slot := grant.slot;
    write.buffer := view.buffer;
    write.word := view.index / 2;
  endif;

  -- WINDOW
  -- An entry appended in a tick cycle starts not old
  if append & DUPLICATES then
    window.valid := true;
    window.slot := grant.slot;
    window.old := false;
  elsif window_tick & window.valid then
    if window.old then
      undefine window;
      window.valid := false;
    else
      window.old := true;
    endif;
  endif;
  window_tick := tick_next;

  -- AGE VISIT
  visit_slot := next_visit;
  visit_expired := expired_next;

  -- APPEND ENABLES
  for t: slot_t do
    if moving then
      slot_append[t] := following.valid & following.slot = t
                        & !loaded.duplicate & !loaded.stall;
    else
      slot_append[t] := grant.slot = t & head_released;
    endif;
  end;

  -- HEAD OF THE GRANT FIFO
  -- The new head's match is taken from the window register, not from the view
  if moving then
    grant := following;
    if append & same_slot then
      grant.repeat := following.echo;
    elsif append then
      undefine grant.repeat;
    endif;
    undefine following;
    following.valid := false;
  endif;
  view := loaded;
  if !grant.valid then
    undefine grant;
    grant.valid := false;
    undefine view;
  endif;
  forget_tags();

  -- SLOT ORDER
  for t: slot_t do
    put_active_first(t);
  end;
end;

-- A word becomes the next one when it enters the stage, or when the FIFO moves
-- it up behind the head. It stays there until the head advances, so a new word
-- comes only when there is none or the head advances. Credits and the third and
-- fourth entries only decide in which cycle a word comes, which is free here.
-- The RTL ticks every 1,024 cycles. Here a tick comes in any cycle but the one
-- after a tick, and is chosen a cycle ahead because the view load reads it.
ruleset tick_next: boolean; age_reached: boolean; take_in: boolean do
rule "cycle"
  (tick_next -> !window_tick & window_held())
  & (take_in -> batch.valid & !batch_take)
==>
begin
  clock(tick_next, age_reached, take_in);
end;

ruleset word_slot: slot_t; word_match: match_t do
rule "cycle with a new word"
  (tick_next -> !window_tick & window_held())
  & (take_in -> batch.valid & !batch_take)
  & (!following.valid | advance())
  & (word_match = WINDOW_TAG -> DUPLICATES & window_after(word_slot))
  & (word_match = HEAD_TAG -> DUPLICATES & head_after(word_slot))
==>
begin
  clock(tick_next, age_reached, take_in);
  following.valid := true;
  following.slot := word_slot;
  following.repeat := word_match = WINDOW_TAG;
  following.echo := word_match = HEAD_TAG;
  forget_tags();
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

-- HEAD VIEW
-- The view must equal what a read of the slot registers and the window gives at
-- the decision
invariant "head view: busy"
  grant.valid -> view.stall = direct_stall();

invariant "head view: duplicate"
  grant.valid -> view.duplicate = direct_duplicate();

invariant "head view: active buffer"
  grant.valid -> view.buffer = slots[grant.slot].active;

invariant "head view: free buffer and fill count"
  (grant.valid & !view.stall)
  -> (view.free = (active_state(grant.slot) = FREE) & view.index = direct_fill());

invariant "head view: age visit"
  grant.valid -> view.visit = (visit_slot = grant.slot);

invariant "head view: seal terms"
  (grant.valid & !view.stall)
  -> (view.full = (direct_fill() >= LAST_ENTRY)
      & view.seal_term = (direct_fill() >= LAST_ENTRY | (visit_expired & visit_slot = grant.slot)));

invariant "append enables"
  forall s: slot_t do slot_append[s] = direct_append(s) end;

invariant "age expiry names a filling buffer"
  visit_expired -> active_state(visit_slot) = FILL;

-- A batch left sealed for good would also stall the next append to its slot
liveness "stalled append moves"
  !(grant.valid & !view.duplicate & view.stall);
