// Queue bank: append loop, duplicate window, batch state, age seal and drain reads.
module queue_bank
  import yalu_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // LANE GRANT
  input  logic        grant_valid,
  input  grant_word_t grant_word,
  input  logic [NUM_SLOTS-1:0] grant_select,   // grant slot, one-hot
  input  logic        next_valid,         // an entry behind the grant, or in the stage
  input  grant_word_t next_word,          // entry behind the grant
  input  logic [NUM_SLOTS-1:0] next_select,    // its slot, one-hot
  output logic        grant_retire,

  // CONFIGURATION
  input  logic [7:0]  age_limit,          // seal after this many 32-cycle visits, 0 disables

  // DRAIN
  output logic        batch_valid,
  output logic [4:0]  batch_slot,
  output logic [3:0]  batch_count,
  output logic        batch_aged,
  input  logic        batch_take,
  output logic [1:0]  entry_valid,
  output logic [1:0][2:0] entry_index,
  output entry_t [1:0] entry_data,

  // COUNTERS
  input  logic [2:0]  count_select,
  output logic [31:0] count_value
);

  localparam logic [1:0] FREE = 2'd0;
  localparam logic [1:0] FILL = 2'd1;
  localparam logic [1:0] SEALED = 2'd2;
  localparam logic [1:0] DRAIN = 2'd3;
  localparam int GROUPS = NUM_SLOTS / 8;

  // SLOT STATE
  logic [NUM_SLOTS-1:0][1:0][1:0] buffer_state;
  logic [NUM_SLOTS-1:0][1:0][3:0] buffer_fill;
  logic [NUM_SLOTS-1:0][1:0]      buffer_aged;
  logic [NUM_SLOTS-1:0]           active;        // buffer that takes the next append
  logic [NUM_SLOTS-1:0]           older;         // buffer sealed first, when both are sealed
  logic [NUM_SLOTS-1:0][7:0]      age;

  // SHARED TIMEBASE
  // The low five bits name the slot visited for ageing; the wrap ages the window.
  logic [9:0] timebase;
  logic       window_tick;
  logic [4:0] visit_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timebase <= '0;
    end else begin
      timebase <= timebase + 10'd1;
    end
  end

  assign window_tick = &timebase;
  assign visit_slot = timebase[4:0];

  // DUPLICATE WINDOW
  logic [WINDOW_ENTRIES-1:0]       window_valid;
  logic [WINDOW_ENTRIES-1:0]       window_old;
  logic [WINDOW_ENTRIES-1:0][4:0]  window_slot;
  logic [WINDOW_ENTRIES-1:0][15:0] window_tag;

  // HEAD VIEW
  // The head's slot state is read a cycle ahead, from the entry behind it, and registered
  // with the events of that cycle, so that the decision starts from these flops and no
  // 32-way select sits on it. The view also holds the outcome that reaches the slots: the
  // seal term and an append enable for each slot.
  logic       head_stall;        // active buffer sealed or draining
  logic       head_free;         // active buffer free
  logic       head_buffer;       // active buffer
  logic [2:0] head_index;        // fill count of the active buffer
  logic       head_full;         // seal by size
  logic       head_duplicate;
  logic       head_visit;        // the age visit is at the head's slot
  logic [NUM_SLOTS-1:0] slot_append;

  // APPEND DECISION
  logic [4:0] slot;
  logic       buffer;
  logic [2:0] index;
  logic       duplicate;
  logic       stall;
  logic       append;
  logic       seal_full;         // seal by size of the next view
  logic       seal;
  logic       seal_term;
  logic       visit_expired;
  logic       idle_age_seal;
  logic [7:0] visit_age_next;

  // PER-SLOT VIEWS
  logic [NUM_SLOTS-1:0][1:0] active_state;
  logic [NUM_SLOTS-1:0][3:0] active_fill;
  logic [NUM_SLOTS-1:0][2:0] active_fill_low; // its three low bits, a vector Icarus can index
  logic [NUM_SLOTS-1:0]      other_busy;      // the other buffer is sealed or draining
  logic [NUM_SLOTS-1:0]      sealed_buffer;   // buffer to offer next
  logic [NUM_SLOTS-1:0][3:0] sealed_count;
  logic [NUM_SLOTS-1:0]      sealed_aged;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_view
    logic both_sealed;

    assign active_state[s] = active[s] ? buffer_state[s][1] : buffer_state[s][0];
    assign active_fill[s] = active[s] ? buffer_fill[s][1] : buffer_fill[s][0];
    assign active_fill_low[s] = active_fill[s][2:0];
    assign other_busy[s] = active[s] ? buffer_state[s][0][1] : buffer_state[s][1][1];

    // The older buffer of a slot leaves first
    assign both_sealed = (buffer_state[s][0] == SEALED) & (buffer_state[s][1] == SEALED);
    assign sealed_buffer[s] = both_sealed ? older[s] : (buffer_state[s][1] == SEALED);
    assign sealed_count[s] = sealed_buffer[s] ? buffer_fill[s][1] : buffer_fill[s][0];
    assign sealed_aged[s] = sealed_buffer[s] ? buffer_aged[s][1] : buffer_aged[s][0];
  end

  assign slot = grant_word.slot;
  assign buffer = head_buffer;
  assign index = head_index;
  assign duplicate = head_duplicate;
  assign stall = head_stall;
  assign append = grant_valid & ~duplicate & ~stall;
  assign grant_retire = grant_valid & (duplicate | ~stall);

  // VISIT LOOKAHEAD
  // The next visit's age step and expiry are read from the slot registers a cycle early,
  // which keeps the 32-way select, the increment and the compare off the decision. Only an
  // append to that slot in the same cycle can change them, and the registered append
  // flags correct for it. The expiry itself is registered with that correction applied.
  logic [4:0] next_visit_slot;
  logic [7:0] next_age;
  logic [7:0] next_age_step;
  logic       next_expired;
  logic       visit_touched;     // this cycle appends to the next visit's slot
  logic       expired_next;
  logic [7:0] ahead_age_step;
  logic       ahead_touched;     // the last cycle appended to this visit's slot
  logic       ahead_fresh;       // and that append opened a free buffer

  assign next_visit_slot = visit_slot + 5'd1;
  assign next_age = age[next_visit_slot];
  assign next_age_step = (next_age == 8'hff) ? 8'hff : next_age + 8'd1;
  assign next_expired = (active_state[next_visit_slot] == FILL) & (next_age_step >= age_limit);
  assign visit_touched = append & (slot == next_visit_slot);
  assign expired_next = (age_limit != 8'd0) & (visit_touched ? (~seal & (head_free ? age_limit == 8'd1 : next_expired)) : next_expired);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahead_age_step <= '0;
      ahead_touched <= 1'b0;
      ahead_fresh <= 1'b0;
      visit_expired <= 1'b0;
    end else begin
      ahead_age_step <= next_age_step;
      ahead_touched <= visit_touched;
      ahead_fresh <= head_free;
      visit_expired <= expired_next;
    end
  end

  // Visit of one slot: its active buffer ages by one step
  assign visit_age_next = (ahead_touched & ahead_fresh) ? 8'd1 : ahead_age_step;
  assign seal = append & seal_term;

  // An age seal with no append to the visited slot takes the slot state this cycle
  assign idle_age_seal = visit_expired & ~(append & head_visit);

  // WRITE REGISTER
  logic        write_valid;
  logic        write_macro;
  logic [7:0]  write_address;
  entry_t      write_data;
  logic        write_clock;

  clock_gate u_write_gate (
    .clk         (clk),
    .rst_n       (rst_n),
    .enable      (append),
    .test_enable (scan_en),
    .gated_clk   (write_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= append;
    end
  end

  // The gate opens on an append, and in reset, when write_valid stays low
  always_ff @(posedge write_clock) begin
    write_macro <= index[0];
    write_address <= {slot, buffer, index[2:1]};
    write_data <= {grant_word.payload.op, grant_word.payload.key, grant_word.payload.value};
  end

  // SEALED BATCH OFFER
  logic [NUM_SLOTS-1:0] has_sealed;
  logic [NUM_SLOTS-1:0] offer_request;
  logic [4:0]           offer_pick;
  logic                 offer_any;
  logic                 offer_buffer_pick;
  logic                 offer_buffer;
  logic                 offer_load;
  logic                 take;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_has_sealed
    assign has_sealed[s] = (buffer_state[s][0] == SEALED) | (buffer_state[s][1] == SEALED);
  end

  // Slots whose active buffer is half full or blocked are drained first, so that a
  // sealed batch rarely holds up the next append to its slot. Every fourth offer at
  // the latest goes round robin over every sealed batch, with its own pointer, so a
  // sealed batch waits at most 128 offers of its bank.
  logic [NUM_SLOTS-1:0] urgent;
  logic [NUM_SLOTS-1:0] urgent_pick;
  logic [NUM_SLOTS-1:0] fair_pick;
  logic [NUM_SLOTS-1:0] offer_next;      // slot of the next offer, one-hot
  logic [1:0]           priority_run;       // priority offers since the last fair one
  logic                 fair_offer;

  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_urgent
    assign urgent[s] = has_sealed[s] & (active_fill[s][2] | active_state[s][1]);
  end

  assign fair_offer = (priority_run == 2'd3) | ~(|urgent);
  assign offer_request = has_sealed;

  round_robin_arbiter #(
    .WIDTH (NUM_SLOTS)
  ) u_urgent_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (urgent),
    .enable  (offer_load & ~fair_offer),
    .pick    (urgent_pick),
    .grant   ()
  );

  round_robin_arbiter #(
    .WIDTH (NUM_SLOTS)
  ) u_fair_arbiter (
    .clk     (clk),
    .rst_n   (rst_n),
    .request (has_sealed),
    .enable  (offer_load & fair_offer),
    .pick    (fair_pick),
    .grant   ()
  );

  // The batch fields come from the pick, which does not wait for the load condition
  assign offer_next = fair_offer ? fair_pick : urgent_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_run <= '0;
    end else if (offer_load) begin
      priority_run <= fair_offer ? 2'd0 : priority_run + 2'd1;
    end
  end

  always_comb begin
    offer_pick = '0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      offer_pick = offer_pick | ({5{offer_next[s]}} & 5'(s));
    end
  end

  assign offer_any = |offer_request;

  // The one-hot pick selects the batch's fields with AND-OR trees
  logic [3:0] offer_count;
  logic       offer_aged;

  always_comb begin
    offer_buffer_pick = 1'b0;
    offer_count = '0;
    offer_aged = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      offer_buffer_pick = offer_buffer_pick | (offer_next[s] & sealed_buffer[s]);
      offer_count = offer_count | ({4{offer_next[s]}} & sealed_count[s]);
      offer_aged = offer_aged | (offer_next[s] & sealed_aged[s]);
    end
  end

  // DRAIN STATE
  logic       drain_active;
  logic [4:0] drain_slot;
  logic       drain_buffer;
  logic [1:0][2:0] reads_left;
  logic [1:0][1:0] read_word;
  logic [1:0] read_issue;
  logic [1:0] macro_written;
  logic       last_read;

  assign take = batch_valid & batch_take;

  // The next batch is offered once every read of the current one is issued
  assign offer_load = offer_any & (~batch_valid | take) & (~drain_active | last_read) & ~take;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      batch_valid <= 1'b0;
      batch_slot <= '0;
      batch_count <= '0;
      batch_aged <= 1'b0;
      offer_buffer <= 1'b0;
    end else if (take) begin
      batch_valid <= 1'b0;
    end else if (offer_load) begin
      batch_valid <= 1'b1;
      batch_slot <= offer_pick;
      batch_count <= offer_count;
      batch_aged <= offer_aged;
      offer_buffer <= offer_buffer_pick;
    end
  end

  // MACRO ARBITRATION
  // A pending append write owns its macro; a drain read takes whichever macro it leaves free.
  for (genvar macro = 0; macro < 2; macro++) begin : g_read
    assign macro_written[macro] = write_valid & (write_macro == macro[0]);
    assign read_issue[macro] = drain_active & (reads_left[macro] != 3'd0) & ~macro_written[macro];
  end

  assign last_read = drain_active & ((reads_left[0] - {2'd0, read_issue[0]}) == 3'd0) & ((reads_left[1] - {2'd0, read_issue[1]}) == 3'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain_active <= 1'b0;
      drain_slot <= '0;
      drain_buffer <= 1'b0;
      reads_left <= '0;
      read_word <= '0;
    end else if (take) begin
      drain_active <= 1'b1;
      drain_slot <= batch_slot;
      drain_buffer <= offer_buffer;
      reads_left[0] <= 3'((batch_count + 4'd1) >> 1);
      reads_left[1] <= 3'(batch_count >> 1);
      read_word <= '0;
    end else begin
      if (last_read) begin
        drain_active <= 1'b0;
      end
      for (int macro = 0; macro < 2; macro++) begin
        if (read_issue[macro]) begin
          reads_left[macro] <= reads_left[macro] - 3'd1;
          read_word[macro] <= read_word[macro] + 2'd1;
        end
      end
    end
  end

  // QUEUE MACROS
  entry_t [1:0] read_data;
  logic   [1:0] read_pending;
  logic   [1:0][2:0] read_index;
  logic   [1:0] macro_enable;
  logic   [1:0][7:0] macro_address;

  for (genvar macro = 0; macro < 2; macro++) begin : g_macro_port
    assign macro_enable[macro] = macro_written[macro] | read_issue[macro];
    assign macro_address[macro] = macro_written[macro] ? write_address : {drain_slot, drain_buffer, read_word[macro]};
  end

  sram_256x64 u_queue_0 (
    .clk   (clk),
    .ce    (macro_enable[0]),
    .we    (macro_written[0]),
    .addr  (macro_address[0]),
    .wdata (write_data),
    .rdata (read_data[0])
  );

  sram_256x64 u_queue_1 (
    .clk   (clk),
    .ce    (macro_enable[1]),
    .we    (macro_written[1]),
    .addr  (macro_address[1]),
    .wdata (write_data),
    .rdata (read_data[1])
  );

  // READ DATA TO EGRESS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pending <= '0;
      entry_valid <= '0;
    end else begin
      read_pending <= read_issue;
      entry_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    for (int macro = 0; macro < 2; macro++) begin
      if (read_issue[macro]) begin
        read_index[macro] <= {read_word[macro], macro[0]};
      end
      if (read_pending[macro]) begin
        entry_index[macro] <= read_index[macro];
        entry_data[macro] <= read_data[macro];
      end
    end
  end

  // SLOT STATE UPDATE
  logic [GROUPS-1:0] group_enable;
  logic [GROUPS-1:0] group_clock;
  logic              release_buffer;

  assign release_buffer = last_read;

  for (genvar group = 0; group < GROUPS; group++) begin : g_slot_group
    assign group_enable[group] = (grant_valid & (slot[4:3] == 2'(group))) | (visit_slot[4:3] == 2'(group)) | (take & (batch_slot[4:3] == 2'(group))) | (release_buffer & (drain_slot[4:3] == 2'(group)));

    clock_gate u_slot_gate (
      .clk         (clk),
      .rst_n       (rst_n),
      .enable      (group_enable[group]),
      .test_enable (scan_en),
      .gated_clk   (group_clock[group])
    );

    for (genvar member = 0; member < 8; member++) begin : g_slot
      localparam logic [4:0] S = 5'(group * 8 + member);
      logic [1:0][1:0] state_q;
      logic [1:0][3:0] fill_q;
      logic [1:0]      aged_q;
      logic            active_q;
      logic            older_q;
      logic [7:0]      age_q;

      assign buffer_state[S] = state_q;
      assign buffer_fill[S] = fill_q;
      assign buffer_aged[S] = aged_q;
      assign active[S] = active_q;
      assign older[S] = older_q;
      assign age[S] = age_q;

      always_ff @(posedge group_clock[group]) begin
        if (!rst_n) begin
          state_q <= {FREE, FREE};
          fill_q <= '0;
          aged_q <= '0;
          active_q <= 1'b0;
          older_q <= 1'b0;
          age_q <= '0;
        end else begin
          // Ageing at the slot's visit
          if ((visit_slot == S) && (state_q[active_q] == FILL)) begin
            age_q <= visit_age_next;
          end

          // Append, with the seal that it may carry
          if (slot_append[S]) begin
            fill_q[active_q] <= {1'b0, active_fill[S][2:0]} + 4'd1;
            if (state_q[active_q] == FREE) begin
              age_q <= '0;
            end
            if (seal_term) begin
              state_q[active_q] <= SEALED;
              aged_q[active_q] <= ~head_full;
              active_q <= ~active_q;
              older_q <= (state_q[~active_q] == SEALED) ? ~active_q : active_q;
            end else begin
              state_q[active_q] <= FILL;
            end
          end

          // Age seal of a slot that has no append this cycle
          if (visit_expired && (visit_slot == S) && !slot_append[S]) begin
            state_q[active_q] <= SEALED;
            aged_q[active_q] <= 1'b1;
            active_q <= ~active_q;
            older_q <= (state_q[~active_q] == SEALED) ? ~active_q : active_q;
          end

          // Drain start and release
          if (take && (batch_slot == S)) begin
            state_q[offer_buffer] <= DRAIN;
          end
          if (release_buffer && (drain_slot == S)) begin
            state_q[drain_buffer] <= FREE;
            fill_q[drain_buffer] <= '0;
            aged_q[drain_buffer] <= 1'b0;
          end
        end
      end
    end
  end

  // HEAD VIEW UPDATE
  // The view is loaded whenever the FIFO can move its next entry to the head. The next
  // entry's slot may take an event in this same cycle, and the view takes it from the
  // decision instead of from the slot registers: an append to the head's slot (back to
  // back to one endpoint), a seal by size or age that turns the slot to its other buffer,
  // and a release of either buffer. A take only turns a sealed buffer into a draining
  // one, which the view does not tell apart. A head that stays is stalled, so only a
  // release can change its view.
  logic       advance;
  logic [4:0] next_slot;
  logic       next_buffer;
  logic [1:0] next_state;
  logic [2:0] next_fill;
  logic       next_other_busy;
  logic       same_slot;
  logic       next_step;         // append to the next entry's slot without a seal
  logic       next_turn;         // a seal turns that slot to its other buffer
  logic       next_released;     // release of that slot's active buffer
  logic       other_released;    // release of its other buffer
  logic       head_released;     // release of the stalled head's active buffer

  assign advance = ~grant_valid | grant_retire;
  assign next_slot = next_word.slot;

  always_comb begin
    next_buffer = 1'b0;
    next_state = '0;
    next_fill = '0;
    next_other_busy = 1'b0;
    for (int s = 0; s < NUM_SLOTS; s++) begin
      next_buffer = next_buffer | (next_select[s] & active[s]);
      next_state = next_state | ({2{next_select[s]}} & active_state[s]);
      next_fill = next_fill | ({3{next_select[s]}} & active_fill_low[s]);
      next_other_busy = next_other_busy | (next_select[s] & other_busy[s]);
    end
  end

  assign same_slot = next_slot == slot;
  assign next_step = append & same_slot & ~seal_term;
  assign next_turn = (append & same_slot) ? seal_term : (visit_expired & (visit_slot == next_slot));
  assign next_released = release_buffer & (drain_slot == next_slot) & (drain_buffer == next_buffer);
  assign other_released = release_buffer & (drain_slot == next_slot) & (drain_buffer != next_buffer);
  assign head_released = release_buffer & (drain_slot == slot) & (drain_buffer == head_buffer);

  // The window after this cycle's append and expiry
  logic [WINDOW_ENTRIES-1:0] next_match;
  logic [WINDOW_ENTRIES-1:0] window_kept;
  logic                      next_duplicate;

  for (genvar entry = 0; entry < WINDOW_ENTRIES; entry++) begin : g_window_match
    assign next_match[entry] = window_valid[entry] & (window_slot[entry] == next_slot) & (window_tag[entry] == next_word.payload.tag);
  end

  // The view is formed a cycle before the decision, so the old entries are masked when the tick falls in this cycle
  // or in the decision cycle (timebase at 1,022 or 1,023)
  assign window_kept = ~(window_old & {WINDOW_ENTRIES{&timebase[9:1]}});
  assign next_duplicate = append ? ((same_slot & (next_word.payload.tag == grant_word.payload.tag))
                                    | (|(next_match[WINDOW_ENTRIES-2:0] & window_kept[WINDOW_ENTRIES-2:0])))
                                 : |(next_match & window_kept);

  logic       stall_next;
  logic       free_next;
  logic       buffer_next;
  logic [2:0] index_next;
  logic       duplicate_next;
  logic       visit_next;

  always_comb begin
    if (advance) begin
      duplicate_next = next_duplicate;
      visit_next = next_visit_slot == next_slot;
      buffer_next = next_buffer ^ next_turn;
      if (next_turn) begin
        stall_next = next_other_busy & ~other_released;
        free_next = ~next_other_busy | other_released;
        index_next = '0;
      end else if (next_step) begin
        stall_next = 1'b0;
        free_next = 1'b0;
        index_next = head_index + 3'd1;
      end else if (next_released) begin
        stall_next = 1'b0;
        free_next = 1'b1;
        index_next = '0;
      end else begin
        stall_next = next_state[1];
        free_next = next_state == FREE;
        index_next = next_fill;
      end
    end else begin
      duplicate_next = 1'b0;
      visit_next = next_visit_slot == slot;
      buffer_next = head_buffer;
      stall_next = head_stall & ~head_released;
      free_next = head_free | head_released;
      index_next = head_released ? 3'd0 : head_index;
    end
  end

  // Seal compare, kept as a small cone beside the macros. It is a module of its own
  // through mapping, so its output stays a net that the flow gives the ECO margin.
  seal_compare #(
    .LIMIT (LAST_ENTRY)
  ) u_compare_large (
    .index    (index_next),
    .at_limit (seal_full)
  );

  always_ff @(posedge clk) begin
    head_stall <= stall_next;
    head_free <= free_next;
    head_buffer <= buffer_next;
    head_index <= index_next;
    head_full <= seal_full;
    head_duplicate <= duplicate_next;
    head_visit <= visit_next;
    seal_term <= seal_full | (expired_next & visit_next);
  end

  // A stalled head gets its enable with the release of its buffer
  for (genvar s = 0; s < NUM_SLOTS; s++) begin : g_slot_append
    always_ff @(posedge clk) begin
      if (advance) begin
        slot_append[s] <= next_select[s] & next_valid & ~duplicate_next & ~stall_next;
      end else begin
        slot_append[s] <= grant_select[s] & head_released;
      end
    end
  end

  // WINDOW UPDATE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      window_valid <= '0;
      window_old <= '0;
    end else begin
      if (append) begin
        window_valid <= {window_valid[WINDOW_ENTRIES-2:0] & ~(window_old[WINDOW_ENTRIES-2:0] & {(WINDOW_ENTRIES-1){window_tick}}), 1'b1};
        window_old <= {window_old[WINDOW_ENTRIES-2:0] | {(WINDOW_ENTRIES-1){window_tick}}, 1'b0};
      end else if (window_tick) begin
        window_valid <= window_valid & ~window_old;
        window_old <= '1;
      end
    end
  end

  // The window words shift on the write register's gated clock, so the late append
  // opens one gate instead of steering 168 multiplexers. The gate also opens in reset,
  // when the shifted words are not valid.
  always_ff @(posedge write_clock) begin
    window_slot <= {window_slot[WINDOW_ENTRIES-2:0], slot};
    window_tag <= {window_tag[WINDOW_ENTRIES-2:0], grant_word.payload.tag};
  end

  // COUNTERS
  // Events are registered first, which keeps the counters' carry off the decision path
  logic [4:0] event_q;
  logic [4:0][31:0] counter;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_q <= '0;
    end else begin
      event_q[0] <= append;
      event_q[1] <= grant_valid & duplicate;
      event_q[2] <= seal & head_full;
      event_q[3] <= (seal & ~head_full) | idle_age_seal;
      event_q[4] <= grant_valid & ~duplicate & stall;
    end
  end

  for (genvar number = 0; number < 5; number++) begin : g_counter
    event_counter u_counter (
      .clk         (clk),
      .rst_n       (rst_n),
      .event_pulse (event_q[number]),
      .value       (counter[number])
    );
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_value <= '0;
    end else if (count_select < 3'd5) begin
      count_value <= counter[count_select];
    end else begin
      count_value <= '0;
    end
  end

endmodule

// Compare of the entry index with one seal limit, mapped on its own.
(* keep_hierarchy *)
module seal_compare #(
  parameter int LIMIT = 7
) (
  input  logic [2:0] index,
  output logic       at_limit    // index at least LIMIT
);

  assign at_limit = index >= 3'(LIMIT);

endmodule
