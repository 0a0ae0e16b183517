const
  NUM_SLOTS: 2;                 -- the pick is written for one or two slots
  BATCH_ENTRIES: 2;
  LAST_ENTRY: 1;
  HALF_FILL: 1;                 -- fill[2] of the eight-entry buffer, scaled
  READ_HOLD: false;             -- write register holds drain reads
  OTHER_BANK: false;            -- bank 1 offers batches
  PRIORITY_RUN: 3;              -- priority offers in a row before a fair offer
  OUTPUT_WAIT: true;            -- output stage may leave a complete batch unpicked
  ENGINE_BUFFERS: 3;
  OTHER_OFFER_MAX: OTHER_BANK ? BATCH_ENTRIES : 0;   -- ruleset ranges
  HOLD_MIN: READ_HOLD ? 0 : 2;

type
  slot_t: scalarset(NUM_SLOTS);
  buffer_t: 0..1;
  engine_buffer_t: 0..ENGINE_BUFFERS-1;
  behind_t: 0..ENGINE_BUFFERS-1;
  index_t: 0..BATCH_ENTRIES-1;
  count_t: 0..BATCH_ENTRIES;
  macro_t: 0..1;
  macro_choice_t: 0..2;         -- last value stands for no macro
  other_offer_t: 0..OTHER_OFFER_MAX;
  hold_t: HOLD_MIN..2;
  word_t: 0..(BATCH_ENTRIES-1)/2;
  reads_t: 0..(BATCH_ENTRIES+1)/2;
  bank_t: 0..1;
  run_t: 0..PRIORITY_RUN;

  buffer_state_t: enum {FREE, FILL, SEALED, DRAIN};
  engine_state_t: enum {IDLE, TAKING, LOADING, HELD};

  -- BANK 0 TABLES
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

  batch_r: record
    valid: boolean;
    slot: slot_t;
    count: count_t;
    aged: boolean;
    buffer: buffer_t;           -- offer_buffer, bank side only
  end;

  drain_r: record
    active: boolean;
    slot: slot_t;
    buffer: buffer_t;
    left: array[macro_t] of reads_t;
    word: array[macro_t] of word_t;
    dest: engine_buffer_t;      -- check only
  end;

  -- ENTRY PATH
  entry_r: record
    valid: boolean;
    index: index_t;
    dest: engine_buffer_t;      -- check only, egress buffer of the batch
  end;

  -- BANK 1, DRAIN SIDE ONLY
  other_r: record
    valid: boolean;             -- batch_valid
    count: count_t;
    active: boolean;
    left: array[macro_t] of reads_t;
    word: array[macro_t] of word_t;
    dest: engine_buffer_t;      -- check only
  end;

  -- EGRESS ENGINE
  engine_buffer_r: record
    state: engine_state_t;
    bank: bank_t;
    count: count_t;
    aged: boolean;
    arrived: array[index_t] of boolean;
  end;

var
  slots: array[slot_t] of slot_r;
  full: array[slot_t] of array[buffer_t] of array[index_t] of boolean;
  write_valid: boolean;
  write_macro: macro_t;
  priority_last: slot_t;        -- last slot of a priority offer
  fair_last: slot_t;            -- last slot of a fair offer
  priority_run: run_t;
  batch: batch_r;
  drain: drain_r;
  pending: array[macro_t] of entry_r;
  entry: array[macro_t] of entry_r;

  other: other_r;
  other_pending: array[macro_t] of entry_r;
  other_entry: array[macro_t] of entry_r;

  batch_take: array[bank_t] of boolean;
  last_bank: bank_t;
  older: array[engine_buffer_t] of array[engine_buffer_t] of boolean;  -- defined between TAKING and LOADING buffers
  arrival: array[bank_t] of array[macro_t] of entry_r;
  engine: array[engine_buffer_t] of engine_buffer_r;
  picked: boolean;              -- pick_valid naming a buffer of this engine
  picked_buffer: engine_buffer_t;

  -- CHECK ONLY
  first_sealed: array[slot_t] of buffer_t;    -- defined while both buffers are sealed
  take_dest: array[bank_t] of engine_buffer_t;  -- defined while batch_take is high
  behind: array[engine_buffer_t] of behind_t;   -- earlier batches of its bank still in the engine

-- FUNCTIONS
function is_busy(state: buffer_state_t): boolean;
begin
  return state = SEALED | state = DRAIN;
end;

function stalled(s: slot_t): boolean;
begin
  return is_busy(slots[s].buffers[slots[s].active].state);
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

function filling(s: slot_t): boolean;
begin
  return slots[s].buffers[slots[s].active].state = FILL;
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
    if batch.valid & batch.slot = s then
      batch.buffer := 1 - batch.buffer;
    endif;
    if drain.active & drain.slot = s then
      drain.buffer := 1 - drain.buffer;
    endif;
  endif;
end;

function complete(u: engine_buffer_t): boolean;
begin
  return forall k: index_t do k >= engine[u].count | engine[u].arrived[k] end;
end;

function in_progress(u: engine_buffer_t): boolean;
begin
  return engine[u].state = TAKING | engine[u].state = LOADING;
end;

function other_last_read(hold: macro_choice_t): boolean;
begin
  return other.active & forall m: macro_t do
    other.left[m] = 0 | (other.left[m] = 1 & hold != m)
  end;
end;

-- Engine buffer numbers only matter to the lowest-free allocation, and every
-- free buffer is alike, so the buffers are renumbered after each take, pick or
-- send (the only cycles that change their order): taking and loading buffers
-- oldest first, then the held one, then the free ones.
procedure put_oldest_first();
var
  rank: array[engine_buffer_t] of engine_buffer_t;
  place: 0..ENGINE_BUFFERS;
  old_engine: array[engine_buffer_t] of engine_buffer_r;
  old_behind: array[engine_buffer_t] of behind_t;
begin
  place := 0;
  for v: engine_buffer_t do
    if in_progress(v) then
      rank[v] := 0;
      for w: engine_buffer_t do
        if w != v & in_progress(w) & older[w][v] then
          rank[v] := rank[v] + 1;
        endif;
      end;
      place := place + 1;
    endif;
  end;
  for v: engine_buffer_t do
    if engine[v].state = HELD then
      rank[v] := place;
      place := place + 1;
    endif;
  end;
  for v: engine_buffer_t do
    if engine[v].state = IDLE then
      rank[v] := place;
      place := place + 1;
    endif;
  end;

  old_engine := engine;
  old_behind := behind;
  undefine behind;
  for v: engine_buffer_t do
    engine[rank[v]] := old_engine[v];
    if old_engine[v].state != IDLE then
      behind[rank[v]] := old_behind[v];
    endif;
  end;
  undefine older;
  for v: engine_buffer_t do
    for w: engine_buffer_t do
      if v != w & in_progress(v) & in_progress(w) then
        older[v][w] := v < w;
      endif;
    end;
  end;

  if picked then
    picked_buffer := rank[picked_buffer];
  endif;
  for b: bank_t do
    if batch_take[b] then
      take_dest[b] := rank[take_dest[b]];
    endif;
  end;
  if drain.active then
    drain.dest := rank[drain.dest];
  endif;
  if other.active then
    other.dest := rank[other.dest];
  endif;
  for m: macro_t do
    if pending[m].valid then pending[m].dest := rank[pending[m].dest]; endif;
    if entry[m].valid then entry[m].dest := rank[entry[m].dest]; endif;
    if other_pending[m].valid then other_pending[m].dest := rank[other_pending[m].dest]; endif;
    if other_entry[m].valid then other_entry[m].dest := rank[other_entry[m].dest]; endif;
    for b: bank_t do
      if arrival[b][m].valid then arrival[b][m].dest := rank[arrival[b][m].dest]; endif;
    end;
  end;
end;

procedure clear_entry(var e: entry_r);
begin
  undefine e;
  e.valid := false;
end;

-- The RTL also writes the order bit when the other buffer is not sealed, but that
-- value is never read
procedure seal(s: slot_t; aged: boolean);
var u: buffer_t;
begin
  u := slots[s].active;
  slots[s].buffers[u].state := SEALED;
  slots[s].buffers[u].aged := aged;
  if slots[s].buffers[1 - u].state = SEALED then
    slots[s].older := 1 - u;
    first_sealed[s] := 1 - u;
  endif;
  slots[s].active := 1 - u;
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
    priority_last := s;
    fair_last := s;
  end;
  priority_run := 0;
  undefine take_dest;
  write_valid := false;
  undefine write_macro;
  undefine batch;
  batch.valid := false;
  undefine drain;
  drain.active := false;
  undefine other;
  other.valid := false;
  other.active := false;
  for m: macro_t do
    clear_entry(pending[m]);
    clear_entry(entry[m]);
    clear_entry(other_pending[m]);
    clear_entry(other_entry[m]);
    for b: bank_t do
      clear_entry(arrival[b][m]);
    end;
  end;
  for b: bank_t do
    batch_take[b] := false;
  end;
  last_bank := 0;
  undefine older;
  undefine behind;
  for u: engine_buffer_t do
    undefine engine[u];
    engine[u].state := IDLE;
  end;
  picked := false;
  undefine picked_buffer;
end;

-- CLOCK CYCLE
-- Inputs of a cycle: an append to a slot, an age seal of a filling slot,
-- bank 1's next offer and its write-register hold, the output stage's move of
-- the batch it picked from this engine, and whether the output stage serves
-- other engines while a buffer here is complete and another one is loading. A
-- cycle without an append or age seal names the slot of the last priority
-- offer, so that it fires once.
ruleset append_slot: slot_t; append_on: boolean; age_slot: slot_t; age_on: boolean;
        other_offer: other_offer_t; other_hold: hold_t;
        send: boolean; wait: boolean do
rule "cycle"
  (append_on -> !stalled(append_slot))
  & (!append_on -> append_slot = priority_last)
  & (age_on -> filling(age_slot))
  & (!age_on -> age_slot = priority_last)
  & (other_offer > 0 -> OTHER_BANK & !other.valid & (!other.active | other_last_read(other_hold)))
  & (other_hold < 2 -> READ_HOLD & other.active & other.left[other_hold] != 0)
  & (send -> picked)
  & (wait -> OUTPUT_WAIT & (!picked | send) & exists v: engine_buffer_t do
                engine[v].state = LOADING
                & exists w: engine_buffer_t do w != v & in_progress(w) end
              end)
==>
var
  append: boolean;
  append_buffer: buffer_t;
  append_index: index_t;
  seal_full: boolean;
  seal_age: boolean;
  idle_age: boolean;
  any_urgent: boolean;
  fair_offer: boolean;
  request: array[slot_t] of boolean;
  last: slot_t;
  offer_any: boolean;
  take: boolean;
  issue: array[macro_t] of boolean;
  last_read: boolean;
  offer_load: boolean;
  found: boolean;
  winner: slot_t;
  offer_buffer: buffer_t;
  offer_count: count_t;
  offer_aged: boolean;
  other_take: boolean;
  other_issue: array[macro_t] of boolean;
  other_last: boolean;
  free: array[engine_buffer_t] of boolean;
  eligible: array[bank_t] of boolean;
  take_bank: bank_t;
  take_any: boolean;
  allocate: engine_buffer_t;
  open: array[engine_buffer_t] of boolean;
  target: array[engine_buffer_t] of boolean;
  write_enable: array[engine_buffer_t] of array[index_t] of boolean;
  ready_now: array[engine_buffer_t] of boolean;
  oldest_ready: array[engine_buffer_t] of boolean;
  picking: boolean;
  pick_buffer: engine_buffer_t;
  e: entry_r;
  k: index_t;
  s: slot_t;
  u: buffer_t;
  v: engine_buffer_t;
  earlier: behind_t;
begin
  -- BANK 0 APPEND AND AGE SEAL
  append := append_on;
  seal_full := false;
  seal_age := false;
  if append then
    append_buffer := slots[append_slot].active;
    append_index := slots[append_slot].buffers[append_buffer].fill;
    seal_full := append_index >= LAST_ENTRY;
    seal_age := age_on & age_slot = append_slot;
  endif;
  idle_age := age_on & !(append & age_slot = append_slot);

  -- BANK 0 OFFER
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
  take := batch.valid & batch_take[0];

  for m: macro_t do
    issue[m] := false;
    if drain.active then
      issue[m] := drain.left[m] != 0 & !(write_valid & write_macro = m);
    endif;
  end;
  last_read := false;
  if drain.active then
    last_read := forall m: macro_t do
      drain.left[m] = 0 | (issue[m] & drain.left[m] = 1)
    end;
  endif;

  offer_load := offer_any & !batch.valid & (!drain.active | last_read);
  -- Round robin of at most two slots, the slot of the last offer of the same kind
  -- comes second
  if offer_load then
    found := false;
    for t: slot_t do
      if request[t] & t != last then
        winner := t;
        found := true;
      endif;
    end;
    if !found then
      winner := last;
    endif;
    if slots[winner].buffers[0].state = SEALED & slots[winner].buffers[1].state = SEALED then
      offer_buffer := slots[winner].older;
    elsif slots[winner].buffers[1].state = SEALED then
      offer_buffer := 1;
    else
      offer_buffer := 0;
    endif;
    offer_count := slots[winner].buffers[offer_buffer].fill;
    offer_aged := slots[winner].buffers[offer_buffer].aged;
  endif;

  -- BANK 1
  other_take := other.valid & batch_take[1];
  other_last := other_last_read(other_hold);
  for m: macro_t do
    other_issue[m] := false;
    if other.active then
      other_issue[m] := other.left[m] != 0 & other_hold != m;
    endif;
  end;

  -- EGRESS TAKE
  for v: engine_buffer_t do
    free[v] := engine[v].state = IDLE | (send & picked_buffer = v);
  end;
  eligible[0] := batch.valid & !batch_take[0];
  eligible[1] := other.valid & !batch_take[1];
  if eligible[0] & eligible[1] then
    take_bank := 1 - last_bank;
  elsif eligible[1] then
    take_bank := 1;
  else
    take_bank := 0;
  endif;
  take_any := (exists v: engine_buffer_t do free[v] end) & eligible[take_bank];
  -- Lowest free buffer
  for v: engine_buffer_t do
    if free[ENGINE_BUFFERS - 1 - v] then
      allocate := ENGINE_BUFFERS - 1 - v;
    endif;
  end;

  -- EGRESS ENTRY STEERING
  for v: engine_buffer_t do
    open[v] := engine[v].state = LOADING & !complete(v);
  end;
  for v: engine_buffer_t do
    target[v] := open[v] & !exists w: engine_buffer_t do
                   w != v & open[w] & engine[w].bank = engine[v].bank & older[w][v]
                 end;
    for j: index_t do
      write_enable[v][j] := false;
    end;
  end;
  for b: bank_t do
    for m: macro_t do
      if arrival[b][m].valid then
        e := arrival[b][m];
        if !exists v: engine_buffer_t do target[v] & engine[v].bank = b end then
          error "entry with no open buffer of its bank";
        endif;
        for v: engine_buffer_t do
          if target[v] & engine[v].bank = b then
            if e.dest != v then
              error "entry placed in another batch";
            endif;
            if e.index >= engine[v].count then
              error "entry beyond the batch count";
            endif;
            if engine[v].arrived[e.index] then
              error "entry arrived twice";
            endif;
            write_enable[v][e.index] := true;
          endif;
        end;
      endif;
    end;
  end;

  -- EGRESS OUTPUT
  -- A buffer can be picked at the edge that writes its last entry
  for v: engine_buffer_t do
    ready_now[v] := engine[v].state = LOADING
                  & forall j: index_t do
                      j >= engine[v].count | engine[v].arrived[j] | write_enable[v][j]
                    end;
  end;
  for v: engine_buffer_t do
    oldest_ready[v] := ready_now[v] & !exists w: engine_buffer_t do
                         w != v & ready_now[w] & older[w][v]
                       end;
  end;
  picking := (!picked | send) & (exists v: engine_buffer_t do ready_now[v] end)
           & !(wait & exists v: engine_buffer_t do in_progress(v) & !ready_now[v] end);
  if picking then
    found := false;
    for v: engine_buffer_t do
      if oldest_ready[v] then
        if found then
          error "two oldest ready buffers";
        endif;
        pick_buffer := v;
        found := true;
      endif;
    end;
  endif;
  if send then
    v := picked_buffer;
    if engine[v].state != HELD then
      error "output takes a buffer that is not held";
    endif;
    if behind[v] != 0 then
      error "batches of a bank sent out of take order";
    endif;
    for w: engine_buffer_t do
      if w != v & engine[w].state != IDLE & engine[w].bank = engine[v].bank then
        behind[w] := behind[w] - 1;
      endif;
    end;
    undefine behind[v];
  endif;

  -- BANK 0 QUEUE MACROS
  if append then
    if slots[append_slot].buffers[append_buffer].state = DRAIN
       | slots[append_slot].buffers[append_buffer].state = SEALED then
      error "append into a buffer that is not free or filling";
    endif;
    if full[append_slot][append_buffer][append_index] then
      error "append overwrites an entry that was not read";
    endif;
    full[append_slot][append_buffer][append_index] := true;
  endif;
  for m: macro_t do
    if issue[m] then
      k := drain.word[m] * 2 + m;
      if slots[drain.slot].buffers[drain.buffer].state != DRAIN then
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

  -- BANK 0 TAKE CHECKS
  if take then
    s := batch.slot;
    u := batch.buffer;
    if slots[s].buffers[u].state != SEALED then
      error "take of a buffer that is not sealed";
    endif;
    if slots[s].buffers[0].state = SEALED & slots[s].buffers[1].state = SEALED
       & u != first_sealed[s] then
      error "younger batch of a slot offered first";
    endif;
  endif;

  -- CASES THAT MUST OCCUR
  if exists b: bank_t do exists m: macro_t do arrival[b][m].valid end end
     & exists v: engine_buffer_t do exists w: engine_buffer_t do
         w != v & open[v] & open[w] & engine[v].bank = engine[w].bank
       end end then
    cover "entry of the older batch while the next one of its bank loads" true;
  endif;
  if send & take_any & allocate = picked_buffer then
    cover "buffer taken again as its batch moves out" true;
  endif;
  if offer_load & last_read then
    cover "offer in the cycle of the last read" true;
  endif;
  if !drain.active & (entry[0].valid | entry[1].valid | pending[0].valid | pending[1].valid) then
    cover "entries in flight after the buffer was freed" true;
  endif;
  if exists s: slot_t do stalled(s) end then
    cover "append stalled" true;
  endif;
  if exists s: slot_t do forall v: buffer_t do slots[s].buffers[v].state = SEALED end end then
    cover "both buffers of a slot sealed" true;
  endif;
  if picked & exists v: engine_buffer_t do ready_now[v] end then
    cover "egress holds two complete batches" true;
  endif;
  if picking & exists j: index_t do write_enable[pick_buffer][j] end then
    cover "buffer picked at the edge of its last entry" true;
  endif;
  if picking & exists v: engine_buffer_t do v != pick_buffer & ready_now[v] end then
    cover "oldest of two complete batches picked" true;
  endif;
  if forall v: engine_buffer_t do engine[v].state != IDLE end then
    cover "every engine buffer in use" true;
  endif;

  -- EGRESS REGISTERS
  for v: engine_buffer_t do
    if engine[v].state = TAKING then
      if engine[v].bank = 0 then
        if !batch.valid then
          error "take of bank 0 without an offer";
        endif;
        engine[v].count := batch.count;
        engine[v].aged := batch.aged;
      else
        if !other.valid then
          error "take of bank 1 without an offer";
        endif;
        engine[v].count := other.count;
      endif;
      for j: index_t do
        engine[v].arrived[j] := false;
      end;
      engine[v].state := LOADING;
    else
      for j: index_t do
        if write_enable[v][j] then
          engine[v].arrived[j] := true;
        endif;
      end;
      if take_any & allocate = v then
        if engine[v].state != IDLE & engine[v].state != HELD then
          error "take into a buffer in use";
        endif;
        if engine[v].state = HELD & !(send & picked_buffer = v) then
          error "take into a held buffer";
        endif;
        if exists m: macro_t do
             (pending[m].valid & pending[m].dest = v)
             | (entry[m].valid & entry[m].dest = v)
             | (other_pending[m].valid & other_pending[m].dest = v)
             | (other_entry[m].valid & other_entry[m].dest = v)
             | exists b: bank_t do arrival[b][m].valid & arrival[b][m].dest = v end
           end then
          error "buffer taken while entries of its last batch are in flight";
        endif;
        undefine engine[v];
        engine[v].state := TAKING;
        engine[v].bank := take_bank;
        for w: engine_buffer_t do
          if w != v then
            older[v][w] := false;
            older[w][v] := true;
          endif;
        end;
      elsif engine[v].state = LOADING & picking & pick_buffer = v then
        engine[v].state := HELD;
        undefine engine[v].count;
        undefine engine[v].aged;
        undefine engine[v].arrived;
      elsif engine[v].state = HELD & send & picked_buffer = v then
        undefine engine[v];
        engine[v].state := IDLE;
      endif;
    endif;
  end;
  if send then
    picked := false;
    undefine picked_buffer;
  endif;
  if picking then
    picked := true;
    picked_buffer := pick_buffer;
  endif;
  for b: bank_t do
    batch_take[b] := take_any & take_bank = b;
  end;
  if take_any then
    last_bank := take_bank;
  endif;
  -- The age of a held or free buffer is never read, and a take rewrites it
  for v: engine_buffer_t do
    if !in_progress(v) then
      for w: engine_buffer_t do
        undefine older[v][w];
        undefine older[w][v];
      end;
    endif;
  end;

  for b: bank_t do
    for m: macro_t do
      clear_entry(arrival[b][m]);
    end;
  end;
  arrival[0] := entry;
  arrival[1] := other_entry;

  -- BANK 0 ENTRY OUTPUT
  for m: macro_t do
    entry[m] := pending[m];
    clear_entry(pending[m]);
    if issue[m] then
      pending[m].valid := true;
      pending[m].index := drain.word[m] * 2 + m;
      pending[m].dest := drain.dest;
    endif;
  end;

  -- BANK 0 SLOT TABLE
  if append then
    s := append_slot;
    u := append_buffer;
    slots[s].buffers[u].fill := append_index + 1;
    if seal_full | seal_age then
      seal(s, !seal_full);
    else
      slots[s].buffers[u].state := FILL;
    endif;
  endif;
  if idle_age then
    seal(age_slot, true);
  endif;
  if take then
    s := batch.slot;
    u := batch.buffer;
    slots[s].buffers[u].state := DRAIN;
    undefine slots[s].buffers[u].fill;
    undefine slots[s].buffers[u].aged;
    undefine slots[s].older;
  endif;
  if last_read then
    s := drain.slot;
    u := drain.buffer;
    slots[s].buffers[u].state := FREE;
    slots[s].buffers[u].fill := 0;
    slots[s].buffers[u].aged := false;
  endif;

  -- BANK 0 DRAIN AND OFFER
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
    drain.dest := take_dest[0];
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
  if take then
    undefine batch;
    batch.valid := false;
  elsif offer_load then
    batch.valid := true;
    batch.slot := winner;
    batch.buffer := offer_buffer;
    batch.count := offer_count;
    batch.aged := offer_aged;
  endif;
  if offer_load & fair_offer then
    fair_last := winner;
    priority_run := 0;
  elsif offer_load then
    priority_last := winner;
    priority_run := priority_run + 1;
  endif;
  write_valid := READ_HOLD & append;
  if write_valid then
    write_macro := append_index % 2;
  else
    undefine write_macro;
  endif;

  -- BANK 1 REGISTERS
  for m: macro_t do
    other_entry[m] := other_pending[m];
    clear_entry(other_pending[m]);
    if other_issue[m] then
      other_pending[m].valid := true;
      other_pending[m].index := other.word[m] * 2 + m;
      other_pending[m].dest := other.dest;
    endif;
  end;
  if other_take then
    other.active := true;
    other.left[0] := (other.count + 1) / 2;
    other.left[1] := other.count / 2;
    for m: macro_t do
      if other.left[m] != 0 then
        other.word[m] := 0;
      else
        undefine other.word[m];
      endif;
    end;
    other.dest := take_dest[1];
    other.valid := false;
    undefine other.count;
  elsif other_last then
    other.active := false;
    undefine other.left;
    undefine other.word;
    undefine other.dest;
  else
    for m: macro_t do
      if other_issue[m] then
        other.left[m] := other.left[m] - 1;
        if other.left[m] != 0 then
          other.word[m] := other.word[m] + 1;
        else
          undefine other.word[m];
        endif;
      endif;
    end;
  endif;
  if other_offer > 0 then
    other.valid := true;
    other.count := other_offer;
  endif;

  -- CHECK ONLY
  for b: bank_t do
    undefine take_dest[b];
    if take_any & take_bank = b then
      take_dest[b] := allocate;
    endif;
  end;
  if take_any then
    earlier := 0;
    for w: engine_buffer_t do
      if w != allocate & engine[w].state != IDLE & engine[w].bank = take_bank then
        earlier := earlier + 1;
      endif;
    end;
    behind[allocate] := earlier;
  endif;

  -- SLOT AND ENGINE BUFFER ORDER
  for t: slot_t do
    put_active_first(t);
  end;
  if take_any | picking | send then
    put_oldest_first();
  endif;
end;
end;

-- PROPERTIES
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

invariant "picked buffer is held"
  picked -> engine[picked_buffer].state = HELD;

invariant "entries in flight belong to a loading buffer"
  forall m: macro_t do
    (pending[m].valid -> engine[pending[m].dest].state = LOADING)
    & (entry[m].valid -> engine[entry[m].dest].state = LOADING)
    & (other_pending[m].valid -> engine[other_pending[m].dest].state = LOADING)
    & (other_entry[m].valid -> engine[other_entry[m].dest].state = LOADING)
    & forall b: bank_t do arrival[b][m].valid -> engine[arrival[b][m].dest].state = LOADING end
  end;

-- Every sealed batch can leave the bank and egress, which also frees every stalled append
liveness "bank and egress empty"
  !batch.valid & !drain.active & !other.valid & !other.active
  & (forall s: slot_t do !has_sealed(s) end)
  & (forall u: engine_buffer_t do engine[u].state = IDLE end);

-- PAIR RUN CASES
cover "read held off by the write register"
  drain.active & write_valid & drain.left[write_macro] != 0;

cover "both banks offer to a free buffer"
  batch.valid & !batch_take[0] & other.valid & !batch_take[1]
  & exists u: engine_buffer_t do engine[u].state = IDLE end;

cover "entries of both banks in one cycle"
  (arrival[0][0].valid | arrival[0][1].valid) & (arrival[1][0].valid | arrival[1][1].valid);

cover "batches of both banks load together"
  exists u: engine_buffer_t do exists v: engine_buffer_t do
    engine[u].state = LOADING & engine[v].state = LOADING & engine[u].bank != engine[v].bank
  end end;

cover "two open batches of one bank and one of the other"
  exists u: engine_buffer_t do exists v: engine_buffer_t do exists w: engine_buffer_t do
    u != v & engine[u].state = LOADING & !complete(u) & engine[v].state = LOADING & !complete(v)
    & engine[u].bank = engine[v].bank
    & engine[w].state = LOADING & !complete(w) & engine[w].bank != engine[u].bank
  end end end;
