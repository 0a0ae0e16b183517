module yalu_mbu_tb;
  import yalu_pkg::*;
  import yalu_model::*;

  timeunit 1ns;
  timeprecision 1ps;

  // LIMITS AND FIXED VALUES
  localparam int WATCHDOG_CYCLES = 12000;       // core cycles without any port transfer
  localparam longint RUN_CYCLE_LIMIT = 400000;
  localparam int REG_TIMEOUT_CYCLES = 2000;     // reg_clk cycles for one access
  localparam real REG_PERIOD_NS = 4.0;
  localparam real REG_DRIVE_NS = 2.0;           // inputs change with the falling edge
  localparam real EDGE_GUARD_NS = 0.03;
  localparam int APPEND_LATENCY = 9;            // handshake edge to append decision, no contention
  localparam int AGE_OUTPUT_SLACK = 40;         // age seal decision to first beat, idle egress, at most
  localparam real ENABLE_CLOSE_NS = 24.0;       // reg_rst_n fall to in_ready low, at most

  localparam logic [15:0] ADDR_BANK_COUNTERS = 16'h0100;
  localparam logic [15:0] ADDR_UNIT_COUNTERS = 16'h0140;
  localparam logic [15:0] ADDR_GROUP_TABLE = 16'h1000;
  localparam logic [15:0] ADDR_ADJACENCY = 16'h2000;

  localparam int STALLS_IGNORED = 0;
  localparam int STALLS_NONE = 1;
  localparam int STALLS_SOME = 2;

  // DUT PORTS
  logic core_clk;
  logic core_rst_n;
  logic reg_clk;
  logic reg_rst_n;
  logic in_valid;
  logic [127:0] in_data;
  logic in_ready;
  logic out_valid;
  logic [255:0] out_data;
  logic [7:0] out_endpoint;
  logic [3:0] out_keep;
  logic out_last;
  logic out_aged;
  logic out_ready;
  logic reg_req;
  logic reg_write;
  logic [15:0] reg_addr;
  logic [31:0] reg_wdata;
  logic reg_ack;
  logic [31:0] reg_rdata;
  logic scan_en;
  logic scan_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  yalu_mbu dut (.*);

  // RUN SETTINGS
  string test_name;
  int unsigned seed;
  real core_period_ns;
  real core_high_ns;
  real core_low_ns;
  real drive_ns;
  real settle_ns;
  real reg_phase_ns;
  longint unsigned rng_state;

  // BENCH STATE
  mbu_model model;
  bit started = 1'b0;
  bit armed;
  bit failed;
  bit trace;
  longint cycle;
  longint reg_cycle;
  longint last_progress;
  real last_core_edge_ns;
  real last_reg_edge_ns;
  logic [14:0] window;
  int age_l;
  logic [15:0] next_tag;

  // INGRESS DRIVER STATE
  typedef struct {
    logic [127:0] data;
    longint not_before;
  } send_t;

  send_t send_queue[$];
  bit ingress_flush;
  int offer_percent;
  int offer_gap;
  bit feeding;
  bit feed_in_order;
  int feed_groups[$];
  int feed_position;
  int ready_percent;

  // MONITOR STATE
  typedef struct {
    longint cycle;
    logic [127:0] data;
  } handshake_t;

  typedef struct {
    int endpoint;
    int size;
    bit aged;
    longint first_cycle;
    logic [7:0][63:0] entries;
  } batch_t;

  longint handshakes;
  longint beat_count;
  longint last_handshake_cycle;
  longint last_beat_cycle;
  longint output_starts;                        // out_valid low at one edge and high at the next
  bit out_valid_before;
  longint cut_batches;
  longint core_resets;
  bit expect_closed;
  bit saw_backpressure;
  bit batch_open;
  int batch_endpoint;
  bit batch_aged;
  int batch_size;
  longint batch_first;
  logic [7:0][63:0] batch_entries;
  bit log_batches;
  batch_t batch_log[$];
  handshake_t handshake_log[$];
  bit log_handshakes;

  // REGISTER PORT STATE
  typedef struct {
    bit write;
    logic [15:0] address;
    logic [31:0] data;
  } reg_request_t;

  reg_request_t reg_requests[$];
  longint reg_tickets_issued;
  longint reg_tickets_done;
  logic [31:0] reg_results [longint];
  bit reg_completions [longint];
  bit reg_abort;
  bit reg_ack_previous;
  bit reg_rst_previous;

  // RANDOM NUMBERS
  function automatic int unsigned rand32();
    rng_state ^= rng_state << 13;
    rng_state ^= rng_state >> 7;
    rng_state ^= rng_state << 17;
    return rng_state[47:16];
  endfunction

  function automatic int random_below(int limit);
    return int'(rand32() % limit);
  endfunction

  function automatic logic [127:0] random128();
    return {rand32(), rand32(), rand32(), rand32()};
  endfunction

  // Every endpoint once, in an order that only the run's seed decides
  function automatic void shuffled_endpoints(ref int pool[$]);
    pool.delete();
    for (int e = 0; e < NUM_ENDPOINTS; e++) pool.push_back(e);
    for (int i = NUM_ENDPOINTS - 1; i > 0; i--) begin
      int other;
      int keep;
      other = random_below(i + 1);
      keep = pool[i];
      pool[i] = pool[other];
      pool[other] = keep;
    end
  endfunction

  function automatic real random_offset_ns(real period);
    return EDGE_GUARD_NS + (period - 2.5 * EDGE_GUARD_NS) * real'(random_below(10000)) / 10000.0;
  endfunction

  // VERDICTS
  function automatic void fail(string message);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (core cycle %0d, time %0.3f ns)", message, cycle, $realtime);
      $error("%s", message);
      $finish;
    end
  endfunction

  function automatic void info(string message);
    $display("INFO %s", message);
  endfunction

  function automatic void check(bit condition, string message);
    if (!condition) fail(message);
  endfunction

  // CLOCKS
  task automatic run_core_clock();
    forever begin
      #(core_low_ns);
      core_clk = 1'b1;
      last_core_edge_ns = $realtime;
      #(core_high_ns);
      core_clk = 1'b0;
    end
  endtask

  task automatic run_reg_clock();
    #(reg_phase_ns);
    forever begin
      reg_clk = 1'b1;
      last_reg_edge_ns = $realtime;
      #(REG_PERIOD_NS / 2.0);
      reg_clk = 1'b0;
      #(REG_PERIOD_NS / 2.0);
    end
  endtask

  // WATCHDOG
  task automatic run_watchdog();
    forever begin
      @(posedge core_clk);
      if (armed && cycle - last_progress > WATCHDOG_CYCLES) begin
        fail($sformatf("watchdog: no transfer on any port for %0d core cycles", WATCHDOG_CYCLES));
      end
      if (cycle > RUN_CYCLE_LIMIT) fail("run exceeded its cycle limit");
    end
  endtask

  // CORE EDGE MONITOR
  always @(posedge core_clk) begin
    cycle = cycle + 1;
    if (armed && !failed) check_core_edge();
  end

  always @(negedge core_rst_n) begin
    if (armed) begin
      model.reset_core();
      if (batch_open) cut_batches++;
      batch_open = 1'b0;
      output_starts = 0;
      core_resets++;
    end
  end

  function automatic void check_core_edge();
    if (!core_rst_n && in_ready) fail("in_ready high at a core_clk edge while core_rst_n is asserted");
    if (!core_rst_n && out_valid) fail("out_valid high at a core_clk edge while core_rst_n is asserted");
    if (in_valid && !in_ready) saw_backpressure = 1'b1;
    if (core_rst_n && out_valid && !out_valid_before) output_starts++;
    out_valid_before = out_valid;
    if (in_valid && in_ready) take_update();
    if (out_valid && out_ready) begin
      take_beat();
    end else if (batch_open && !out_valid && core_rst_n) begin
      fail($sformatf("batch to endpoint %0d stopped after %0d entries without out_last", batch_endpoint, batch_size));
    end
  endfunction

  function automatic void take_update();
    if (expect_closed) fail("update accepted while the ingress must be closed");
    void'(model.accept(in_data, cycle));
    if (model.problem != "") fail(model.problem);
    handshakes++;
    if (trace) $display("TRACE %0d in group %06h tag %04h entry %016h", cycle, in_data[23:0], in_data[103:88], entry_of(in_data));
    last_handshake_cycle = cycle;
    last_progress = cycle;
    if (log_handshakes) handshake_log.push_back('{cycle, in_data});
  endfunction

  function automatic void take_beat();
    logic [3:0] keep;
    keep = out_keep;
    if (trace) $display("TRACE %0d out endpoint %0d keep %b last %0d aged %0d data %064h", cycle, out_endpoint, keep, out_last,
                        out_aged, out_data);
    beat_count++;
    last_beat_cycle = cycle;
    last_progress = cycle;
    model.beat();
    if (!(keep == 4'b0001 || keep == 4'b0011 || keep == 4'b0111 || keep == 4'b1111)) begin
      fail($sformatf("out_keep %b is not packed from entry 0", keep));
    end
    if (!batch_open) begin
      batch_open = 1'b1;
      batch_endpoint = int'(out_endpoint);
      batch_aged = out_aged;
      batch_size = 0;
      batch_first = cycle;
      batch_entries = '0;
    end else begin
      if (int'(out_endpoint) != batch_endpoint) begin
        fail($sformatf("out_endpoint changed inside a batch from %0d to %0d", batch_endpoint, out_endpoint));
      end
      if (out_aged != batch_aged) fail($sformatf("out_aged changed inside a batch to endpoint %0d", batch_endpoint));
    end
    for (int i = 0; i < 4; i++) begin
      if (keep[i]) begin
        logic [63:0] entry;
        entry = out_data[64 * i +: 64];
        if (batch_size >= 8) fail($sformatf("batch to endpoint %0d holds more than eight entries", batch_endpoint));
        batch_entries[batch_size] = entry;
        batch_size++;
        if (!model.receive(batch_endpoint, entry)) begin
          fail($sformatf("endpoint %0d received entry %016h that was not expected or was already delivered",
                         batch_endpoint, entry));
        end
      end
    end
    if (out_last) close_batch();
    else if (keep != 4'b1111) fail($sformatf("beat without out_last carries keep %b", keep));
  endfunction

  function automatic void close_batch();
    if (batch_aged && batch_size >= 8) fail($sformatf("aged batch to endpoint %0d holds eight entries", batch_endpoint));
    if (!batch_aged && batch_size != 8) begin
      fail($sformatf("batch to endpoint %0d not aged but holds %0d entries", batch_endpoint, batch_size));
    end
    model.batch_done(batch_endpoint, batch_aged);
    if (log_batches) batch_log.push_back('{batch_endpoint, batch_size, batch_aged, batch_first, batch_entries});
    batch_open = 1'b0;
  endfunction

  // REGISTER PORT MONITOR
  always @(posedge reg_clk) begin
    reg_cycle = reg_cycle + 1;
    if (armed && !failed) begin
      if (!reg_rst_n && reg_ack) fail("reg_ack high at a reg_clk edge while reg_rst_n is asserted");
      if (reg_rst_n && reg_rst_previous) begin
        if (reg_ack && !reg_ack_previous && !reg_req) fail("reg_ack rose while reg_req was low");
        if (!reg_ack && reg_ack_previous && reg_req) fail("reg_ack fell while reg_req was still high");
      end
    end
    reg_ack_previous = reg_ack;
    reg_rst_previous = reg_rst_n;
  end

  // INGRESS DRIVER
  task automatic run_ingress_driver();
    bit offering;
    int idle_left;
    offering = 1'b0;
    idle_left = 0;
    forever begin
      @(posedge core_clk);
      if (in_valid && in_ready && offering) begin
        void'(send_queue.pop_front());
        offering = 1'b0;
        idle_left = offer_gap;
      end
      #(drive_ns);
      if (ingress_flush) begin
        offering = 1'b0;
        ingress_flush = 1'b0;
      end
      while (feeding && send_queue.size() < 4) feed_one();
      if (!offering) begin
        if (idle_left > 0) begin
          idle_left--;
        end else if (send_queue.size() > 0 && send_queue[0].not_before <= cycle + 1
                     && (offer_percent >= 100 || random_below(100) < offer_percent)) begin
          offering = 1'b1;
        end
      end
      if (offering) begin
        in_data = send_queue[0].data;
        in_valid = 1'b1;
      end else begin
        in_data = random128();
        in_valid = 1'b0;
      end
    end
  endtask

  task automatic run_ready_driver();
    forever begin
      @(posedge core_clk);
      #(drive_ns);
      if (ready_percent >= 100) out_ready = 1'b1;
      else if (ready_percent <= 0) out_ready = 1'b0;
      else out_ready = random_below(100) < ready_percent;
    end
  endtask

  function automatic void feed_one();
    int group;
    if (feed_in_order) begin
      group = feed_groups[feed_position % feed_groups.size()];
      feed_position++;
    end else begin
      group = feed_groups[random_below(feed_groups.size())];
    end
    send(make_update(group));
  endfunction

  // UPDATES
  function automatic logic [127:0] make_update_in(logic [14:0] group_window, int group);
    logic [127:0] data;
    data = random128();
    data[23:0] = {group_window, 9'(group)};
    data[103:88] = next_tag;
    next_tag++;
    return data;
  endfunction

  function automatic logic [127:0] make_update(int group);
    return make_update_in(window, group);
  endfunction

  function automatic logic [127:0] with_tag(logic [127:0] data, logic [15:0] tag);
    data[103:88] = tag;
    return data;
  endfunction

  function automatic void send(logic [127:0] data, longint not_before = 0);
    send_queue.push_back('{data, not_before});
  endfunction

  task automatic flush_ingress();
    send_queue.delete();
    feeding = 1'b0;
    ingress_flush = 1'b1;
  endtask

  // TIME
  task automatic tick(int count = 1);
    repeat (count) @(posedge core_clk);
    #(settle_ns);
  endtask

  task automatic wait_sent(int timeout);
    longint limit;
    limit = cycle + timeout;
    while (send_queue.size() > 0) begin
      tick();
      if (cycle > limit) fail($sformatf("%0d updates still not accepted after %0d cycles", send_queue.size(), timeout));
    end
  endtask

  // Sends one update at edge h exactly and fails if the idle unit does not take it there
  task automatic send_at(logic [127:0] data, longint h);
    longint earlier;
    earlier = handshakes;
    send(data, h);
    wait_sent(h - cycle + 200);
    check(last_handshake_cycle == h && handshakes == earlier + 1,
          $sformatf("idle unit took the update at edge %0d instead of %0d", last_handshake_cycle, h));
  endtask

  task automatic send_and_settle(logic [127:0] data, int settle);
    send(data);
    wait_sent(400);
    tick(settle);
  endtask

  task automatic wait_batches(int count, int timeout);
    longint limit;
    limit = cycle + timeout;
    while (batch_log.size() < count) begin
      tick();
      if (cycle > limit) fail($sformatf("expected batch %0d did not arrive within %0d cycles", count, timeout));
    end
  endtask

  function automatic longint residue_cycle(longint earliest, int residue);
    longint h;
    h = earliest;
    while (h % 32 != longint'(residue)) h++;
    return h;
  endfunction

  // EDGE GUARD
  // Moves an asynchronous reset edge away from both clock edges so that the bench and the unit see the same level
  task automatic clear_of_edges();
    real since_core;
    real since_reg;
    for (int attempt = 0; attempt < 10; attempt++) begin
      since_core = $realtime - last_core_edge_ns;
      since_reg = $realtime - last_reg_edge_ns;
      if (since_core < EDGE_GUARD_NS || since_core > core_period_ns - EDGE_GUARD_NS
          || since_reg < EDGE_GUARD_NS || since_reg > REG_PERIOD_NS - EDGE_GUARD_NS) begin
        #(EDGE_GUARD_NS);
      end else begin
        break;
      end
    end
  endtask

  // RESETS
  task automatic core_reset_assert();
    clear_of_edges();
    core_rst_n = 1'b0;
  endtask

  task automatic core_reset_release();
    repeat (RESET_CYCLES) @(posedge core_clk);
    #(drive_ns);
    core_rst_n = 1'b1;
  endtask

  task automatic reg_reset_assert();
    clear_of_edges();
    reg_abort = 1'b1;
    reg_req = 1'b0;
    reg_rst_n = 1'b0;
  endtask

  task automatic reg_reset_release();
    repeat (RESET_CYCLES) @(posedge reg_clk);
    #(REG_DRIVE_NS);
    reg_rst_n = 1'b1;
    reg_abort = 1'b0;
  endtask

  // After a reset of the register side the configuration is back at its defaults
  function automatic void reg_defaults();
    age_l = int'(AGE_LIMIT_DEFAULT[12:5]);
  endfunction

  // REGISTER ACCESS
  // One process runs every access, so the handshake code exists once in the bench
  task automatic run_reg_requester();
    forever begin
      reg_request_t request;
      logic [31:0] read_data;
      bit completed;
      int waited;
      wait (reg_requests.size() > 0);
      request = reg_requests.pop_front();
      completed = 1'b0;
      read_data = '0;
      @(posedge reg_clk);
      #(REG_DRIVE_NS);
      if (!reg_abort) begin
        reg_addr = request.address;
        reg_write = request.write;
        reg_wdata = request.data;
        reg_req = 1'b1;
        waited = 0;
        forever begin
          @(posedge reg_clk);
          if (reg_abort) break;
          if (reg_ack) begin
            read_data = reg_rdata;
            completed = 1'b1;
            last_progress = cycle;
            break;
          end
          waited++;
          if (waited > REG_TIMEOUT_CYCLES) fail($sformatf("register access to %04h got no reg_ack", request.address));
        end
        #(REG_DRIVE_NS);
        reg_req = 1'b0;
        reg_write = rand32() % 2 == 1;
        reg_addr = 16'(rand32());
        reg_wdata = rand32();
        if (completed) begin
          waited = 0;
          while (reg_ack && !reg_abort) begin
            if (!request.write && reg_rdata !== read_data) begin
              fail($sformatf("reg_rdata of the read of %04h changed while reg_ack was high", request.address));
            end
            @(posedge reg_clk);
            waited++;
            if (waited > REG_TIMEOUT_CYCLES) fail($sformatf("reg_ack of the access to %04h never fell", request.address));
          end
        end
      end
      reg_results[reg_tickets_done] = read_data;
      reg_completions[reg_tickets_done] = completed;
      reg_tickets_done++;
    end
  endtask

  task automatic reg_access(input bit write, input logic [15:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit completed);
    longint ticket;
    ticket = reg_tickets_issued;
    reg_tickets_issued++;
    reg_requests.push_back('{write, address, data});
    wait (reg_tickets_done > ticket);
    read_data = reg_results[ticket];
    completed = reg_completions[ticket];
    reg_results.delete(ticket);
    reg_completions.delete(ticket);
  endtask

  task automatic reg_write_word(logic [15:0] address, logic [31:0] data);
    logic [31:0] ignored;
    bit completed;
    reg_access(1'b1, address, data, ignored, completed);
    check(completed, $sformatf("write to %04h did not complete", address));
  endtask

  task automatic reg_read_word(logic [15:0] address, output logic [31:0] data);
    bit completed;
    reg_access(1'b0, address, '0, data, completed);
    check(completed, $sformatf("read of %04h did not complete", address));
  endtask

  task automatic expect_read(logic [15:0] address, logic [31:0] expected, string what);
    logic [31:0] data;
    reg_read_word(address, data);
    check(data === expected, $sformatf("%s: register %04h read %08h, expected %08h", what, address, data, expected));
  endtask

  // CONFIGURATION
  task automatic set_control(logic [31:0] value);
    reg_write_word(ADDR_CONTROL, value);
  endtask

  task automatic set_group_base(logic [14:0] value);
    reg_write_word(ADDR_GROUP_BASE, 32'(value));
    model.group_base = value;
    window = value;
  endtask

  task automatic set_age_limit(logic [31:0] value);
    reg_write_word(ADDR_AGE_LIMIT, value);
    age_l = int'(value[12:5]);
  endtask

  // TABLES
  function automatic logic [31:0] descriptor_word(int first, int count, bit valid = 1'b1, logic [7:0] reserved = '0);
    return {valid, reserved, 13'(count), 10'(first)};
  endfunction

  task automatic program_group_word(int group, logic [31:0] descriptor);
    reg_write_word(ADDR_GROUP_TABLE + 16'(group), descriptor);
    model.set_group(group, descriptor);
  endtask

  task automatic program_group(int group, int first, int count, bit valid = 1'b1, logic [7:0] reserved = '0);
    program_group_word(group, descriptor_word(first, count, valid, reserved));
  endtask

  function automatic logic [15:0] entry_word(int endpoint);
    logic [15:0] word;
    word = 16'(rand32());
    if (endpoint >= 0) begin
      word[15] = 1'b1;
      word[7:0] = 8'(endpoint);
    end else begin
      word[15] = 1'b0;
    end
    return word;
  endfunction

  task automatic program_pair(int line, int pair, logic [31:0] word);
    reg_write_word(ADDR_ADJACENCY + 16'(4 * line + pair), word);
    model.set_pair(line, pair, word);
  endtask

  // Entry j gets endpoints[j] (negative: removed); entries past the list are random, pairs past them unwritten
  task automatic program_line(int line, int endpoints[$], bit all_pairs = 1'b0);
    logic [15:0] words [8];
    int pairs;
    for (int j = 0; j < 8; j++) begin
      if (j < endpoints.size()) words[j] = entry_word(endpoints[j]);
      else words[j] = 16'(rand32());
    end
    pairs = all_pairs ? 4 : (endpoints.size() + 1) / 2;
    for (int p = 0; p < pairs; p++) program_pair(line, p, {words[2 * p + 1], words[2 * p]});
  endtask

  task automatic program_list(int group, int first, int endpoints[$]);
    int line_endpoints[$];
    for (int l = 0; l < (endpoints.size() + 7) / 8; l++) begin
      line_endpoints.delete();
      for (int j = 0; j < 8 && 8 * l + j < endpoints.size(); j++) line_endpoints.push_back(endpoints[8 * l + j]);
      program_line(first + l, line_endpoints);
    end
    program_group(group, first, endpoints.size());
  endtask

  task automatic readback_tables(string what);
    for (int g = 0; g < NUM_GROUPS; g++) begin
      if (model.group_known[g]) expect_read(ADDR_GROUP_TABLE + 16'(g), model.group_table[g], what);
    end
    for (int l = 0; l < NUM_LINES; l++) begin
      for (int p = 0; p < 4; p++) begin
        if (model.entry_known[l][2 * p]) expect_read(ADDR_ADJACENCY + 16'(4 * l + p), model.pair_word(l, p), what);
      end
    end
  endtask

  function automatic int endpoint_of(int slot, int bank);
    return slot * 8 + bank;
  endfunction

  // DRAIN AND COUNTERS
  task automatic drain(string what);
    longint limit;
    feeding = 1'b0;
    ready_percent = 100;
    wait_sent(200000);
    limit = cycle + 32 * age_l + 3000;
    while (model.outstanding() > 0 || batch_open) begin
      tick();
      if (cycle > limit) fail($sformatf("%s: entries missing after draining:%s", what, model.missing_report(4)));
    end
    if (model.optional_open() > 0) tick(32 * age_l + 400);
  endtask

  task automatic read_counter(logic [15:0] address, output logic [31:0] value);
    reg_read_word(address, value);
  endtask

  task automatic expect_counter(logic [15:0] address, int unsigned expected, string what);
    logic [31:0] value;
    read_counter(address, value);
    check(value == expected, $sformatf("counter %s (%04h) reads %0d, expected %0d", what, address, value, expected));
  endtask

  task automatic check_counters(int stall_rule);
    logic [31:0] stalls;
    int stall_total;
    expect_counter(ADDR_UNIT_COUNTERS + 0, model.updates, "ingress updates");
    expect_counter(ADDR_UNIT_COUNTERS + 1, model.misses, "group misses");
    expect_counter(ADDR_UNIT_COUNTERS + 2, model.list_errors, "list errors");
    expect_counter(ADDR_UNIT_COUNTERS + 3, model.batches, "egress batches");
    expect_counter(ADDR_UNIT_COUNTERS + 4, model.beats, "egress beats");
    expect_counter(ADDR_UNIT_COUNTERS + 5, 32'(output_starts), "egress idle cycles");
    stall_total = 0;
    for (int b = 0; b < 8; b++) begin
      logic [15:0] base;
      base = ADDR_BANK_COUNTERS + 16'(8 * b);
      expect_counter(base + 0, model.received[b], $sformatf("bank %0d appends", b));
      expect_counter(base + 1, model.copies[b] - model.received[b], $sformatf("bank %0d duplicates", b));
      expect_counter(base + 2, model.full_seals[b], $sformatf("bank %0d full seals", b));
      expect_counter(base + 3, model.age_seals[b], $sformatf("bank %0d age seals", b));
      read_counter(base + 4, stalls);
      stall_total += int'(stalls);
      if (stall_rule == STALLS_NONE) check(stalls == 0, $sformatf("bank %0d counted %0d stall cycles", b, stalls));
    end
    if (stall_rule == STALLS_SOME) check(stall_total > 0, "no stall cycles counted although the egress was held off");
    info($sformatf("counters match: %0d updates, %0d misses, %0d list errors, %0d batches, %0d beats, %0d idle cycles, %0d stall cycles",
                   model.updates, model.misses, model.list_errors, model.batches, model.beats, output_starts, stall_total));
  endtask

  // START
  task automatic bring_up();
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    #(0.3);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    reg_abort = 1'b1;
    fork
      core_reset_release();
      reg_reset_release();
    join
    tick(4);
    model.reset_core();
    armed = 1'b1;
    last_progress = cycle;
  endtask

  // WORKLOAD
  task automatic test_workload();
    localparam int GROUPS = 64;
    localparam int WARMUP_CYCLES = 3000;
    localparam int WINDOW_CYCLES = 16384;
    int slot_order [8][32];
    int slot_used [8];
    int bank_order [8];
    int groups[$];
    logic [31:0] idle_start;
    logic [31:0] idle_end;
    longint window_start;
    longint handshakes_start;
    longint window_handshakes;
    longint beats_start;
    longint window_beats;
    longint starts_start;
    real rate;

    set_group_base(15'(rand32()));
    set_age_limit(32'h0800);

    // four endpoints in four banks per group, every endpoint in exactly one group
    for (int b = 0; b < 8; b++) begin
      for (int s = 0; s < 32; s++) slot_order[b][s] = s;
      for (int s = 31; s > 0; s--) begin
        int other;
        int keep;
        other = random_below(s + 1);
        keep = slot_order[b][s];
        slot_order[b][s] = slot_order[b][other];
        slot_order[b][other] = keep;
      end
      slot_used[b] = 0;
    end
    for (int g = 0; g < GROUPS; g++) begin
      int endpoints[$];
      int line;
      int group;
      if (g % 2 == 0) begin
        for (int b = 0; b < 8; b++) bank_order[b] = b;
        for (int b = 7; b > 0; b--) begin
          int other;
          int keep;
          other = random_below(b + 1);
          keep = bank_order[b];
          bank_order[b] = bank_order[other];
          bank_order[other] = keep;
        end
      end
      for (int j = 0; j < 4; j++) begin
        int bank;
        bank = bank_order[4 * (g % 2) + j];
        endpoints.push_back(endpoint_of(slot_order[bank][slot_used[bank]], bank));
        slot_used[bank]++;
      end
      line = ((g % 4) << 8) | (16 + g / 4);
      group = (g * 37 + 5) % NUM_GROUPS;
      program_list(group, line, endpoints);
      groups.push_back(group);
    end

    set_control(1);
    ready_percent = 100;
    offer_percent = 100;
    feed_groups = groups;
    feed_in_order = 1'b0;
    feeding = 1'b1;
    tick(WARMUP_CYCLES);

    read_counter(ADDR_UNIT_COUNTERS + 5, idle_start);
    window_start = cycle;
    handshakes_start = handshakes;
    beats_start = beat_count;
    starts_start = output_starts;
    tick(WINDOW_CYCLES);
    window_handshakes = handshakes - handshakes_start;
    window_beats = beat_count - beats_start;
    rate = real'(window_handshakes) / real'(WINDOW_CYCLES);
    read_counter(ADDR_UNIT_COUNTERS + 5, idle_end);
    feeding = 1'b0;

    $display("FIGURE updates_per_cycle %0.4f", rate);
    $display("FIGURE cycles %0d", WINDOW_CYCLES);
    info($sformatf("window edges %0d to %0d, %0d handshakes, %0d beats, egress idle counter %0d then %0d, %0d restarts of out_valid",
                   window_start + 1, window_start + WINDOW_CYCLES, window_handshakes, window_beats, idle_start, idle_end,
                   output_starts - starts_start));
    check(idle_end == idle_start, $sformatf("egress idle counter moved by %0d in the window", idle_end - idle_start));
    check(rate >= 1.0, $sformatf("updates_per_cycle %0.4f is below 1.0", rate));
    check(window_beats >= window_handshakes - 64,
          $sformatf("egress sent %0d beats for %0d updates in the window", window_beats, window_handshakes));

    drain("workload");
    check_counters(STALLS_IGNORED);
  endtask

  // BURST
  task automatic test_burst();
    localparam int GROUPS = 32;
    localparam int UPDATES = 512;
    localparam int SKIP = 16;
    int groups[$];
    longint first_handshake;
    longint handshakes_start;
    logic [31:0] appends_start [2];
    logic [31:0] appends_end [2];
    longint sample_start [2];
    longint sample_end [2];
    int sample_banks [2];
    real bank_rate;
    logic [31:0] idle;
    logic [63:0] stream [32][16];
    logic [63:0] slot_entry [32];
    longint slot_handshake [32];
    longint first_gap [NUM_ENDPOINTS];
    longint start_cycle;
    int first_count [5] = '{8, 3, 3, 8, 3};
    int second_count [5] = '{3, 8, 0, 3, 8};
    int seen [NUM_ENDPOINTS];
    int earlier;
    logic [127:0] data;

    set_group_base(15'(rand32()));
    set_age_limit(32'h0000);

    // group g fills slot g of every bank, banks rotated by g over the entries
    for (int g = 0; g < GROUPS; g++) begin
      int endpoints[$];
      for (int j = 0; j < 8; j++) endpoints.push_back(endpoint_of(g, (j + g) % 8));
      program_list('h100 + g, ((g % 4) << 8) | (64 + g / 4), endpoints);
      groups.push_back('h100 + g);
    end
    sample_banks[0] = random_below(8);
    sample_banks[1] = (sample_banks[0] + 1 + random_below(7)) % 8;

    set_control(1);
    ready_percent = 100;
    for (int u = 0; u < UPDATES; u++) send(make_update(groups[u % GROUPS]));
    handshakes_start = handshakes;
    while (handshakes == handshakes_start) tick();
    first_handshake = last_handshake_cycle;
    tick(SKIP);

    for (int i = 0; i < 2; i++) begin
      sample_start[i] = cycle;
      read_counter(ADDR_BANK_COUNTERS + 16'(8 * sample_banks[i]), appends_start[i]);
    end
    tick(300 - int'(cycle - sample_start[0]));
    for (int i = 0; i < 2; i++) begin
      sample_end[i] = cycle;
      read_counter(ADDR_BANK_COUNTERS + 16'(8 * sample_banks[i]), appends_end[i]);
    end
    check(handshakes - handshakes_start < UPDATES, "burst ended before the second counter sample");

    wait_sent(4000);
    bank_rate = real'((appends_end[0] - appends_start[0]) + (appends_end[1] - appends_start[1]))
              / real'((sample_end[0] - sample_start[0]) + (sample_end[1] - sample_start[1]));
    $display("FIGURE burst_updates_per_cycle %0.4f", real'(UPDATES) / real'(last_handshake_cycle - first_handshake + 1));
    $display("FIGURE burst_appends_per_cycle %0.3f", 8.0 * bank_rate);
    info($sformatf("burst of %0d full lines took edges %0d to %0d, banks %0d and %0d appended %0d and %0d in about %0d cycles",
                   UPDATES, first_handshake, last_handshake_cycle, sample_banks[0], sample_banks[1],
                   appends_end[0] - appends_start[0], appends_end[1] - appends_start[1], sample_end[0] - sample_start[0]));
    check(last_handshake_cycle - first_handshake + 1 == UPDATES,
          $sformatf("%0d full lines needed %0d cycles, expected one a cycle", UPDATES, last_handshake_cycle - first_handshake + 1));
    check(bank_rate >= 0.97, $sformatf("bank append rate %0.3f a cycle is below one", bank_rate));

    drain("burst");
    read_counter(ADDR_UNIT_COUNTERS + 5, idle);
    check(idle == 32'(output_starts), $sformatf("egress idle counter reads %0d after %0d restarts of out_valid", idle, output_starts));

    // every slot of every bank with both buffers sealed while the egress is held
    log_batches = 1'b1;
    earlier = batch_log.size();
    ready_percent = 0;
    for (int round = 0; round < 16; round++) begin
      for (int g = 0; g < GROUPS; g++) begin
        data = make_update(groups[g]);
        stream[g][round] = entry_of(data);
        send(data);
      end
    end
    wait_sent(2000);
    tick(50);
    drain("held burst");

    // each slot's older batch leaves first
    for (int e = 0; e < NUM_ENDPOINTS; e++) seen[e] = 0;
    for (int i = earlier; i < batch_log.size(); i++) begin
      int endpoint;
      endpoint = batch_log[i].endpoint;
      check(seen[endpoint] < 2, $sformatf("endpoint %0d got a third batch from a held burst of sixteen", endpoint));
      for (int j = 0; j < 8; j++) begin
        bit found;
        found = 1'b0;
        for (int k = 0; k < 8; k++) if (batch_log[i].entries[k] == stream[endpoint / 8][8 * seen[endpoint] + j]) found = 1'b1;
        check(found, $sformatf("endpoint %0d: batch %0d does not hold updates %0d to %0d of its slot, so the newer sealed buffer left first",
                               endpoint, seen[endpoint], 8 * seen[endpoint], 8 * seen[endpoint] + 7));
      end
      seen[endpoint]++;
    end
    for (int e = 0; e < NUM_ENDPOINTS; e++) check(seen[e] == 2, $sformatf("endpoint %0d got %0d batches", e, seen[e]));

    // one aged batch in every slot while the egress is held, then offered round robin in slot order
    set_age_limit(32'h0020);
    ready_percent = 0;
    earlier = batch_log.size();
    for (int g = 0; g < GROUPS; g++) send(make_update(groups[g]));
    wait_sent(400);
    tick(150);
    drain("aged batch in every slot");
    check(batch_log.size() == earlier + NUM_ENDPOINTS,
          $sformatf("%0d batches for one update to every endpoint", batch_log.size() - earlier));
    for (int b = 0; b < 8; b++) begin
      int order[$];
      int descents;
      for (int i = earlier; i < batch_log.size(); i++) if (batch_log[i].endpoint % 8 == b) order.push_back(batch_log[i].endpoint / 8);
      // The first three can be picked before every slot has sealed
      descents = 0;
      for (int i = 4; i < order.size(); i++) if (order[i] < order[i - 1]) descents++;
      if (b == 0) info($sformatf("bank 0 sent the aged batches of slots %p", order));
      check(order.size() == 32 && descents <= 1, $sformatf("bank %0d sent its aged batches in slot order %p, not round robin", b, order));
    end

    // the age seal window of every slot of every bank with L = 2, then the same schedule with a second append
    // 31 cycles after the first, which joins the batch and leaves its seal where it was
    set_age_limit(32'h0040);
    for (int pass = 0; pass < 2; pass++) begin
      longint start;
      earlier = batch_log.size();
      start = residue_cycle(cycle + 8, 0);
      for (int g = 0; g < GROUPS; g++) begin
        data = make_update(groups[g]);
        slot_entry[g] = entry_of(data);
        slot_handshake[g] = start + 48 * g;
        send(data, slot_handshake[g]);
        if (pass == 1) send(make_update(groups[g]), slot_handshake[g] + 31);
        wait_sent(200);
        check(last_handshake_cycle == slot_handshake[g] + (pass == 1 ? 31 : 0), "idle unit delayed an update of the age window");
      end
      drain("age window of every slot");
      check(batch_log.size() == earlier + NUM_ENDPOINTS, $sformatf("%0d batches for one line to every slot", batch_log.size() - earlier));
      for (int i = earlier; i < batch_log.size(); i++) begin
        int endpoint;
        longint gap;
        endpoint = batch_log[i].endpoint;
        gap = batch_log[i].first_cycle - slot_handshake[endpoint / 8];
        if (pass == 0) begin
          // Eight banks can seal the same slot together, so a first beat may wait for the others' beats
          check(batch_log[i].size == 1 && batch_log[i].aged && batch_log[i].entries[0] == slot_entry[endpoint / 8]
                && gap > APPEND_LATENCY + 32 * 2 - 31 && gap <= APPEND_LATENCY + 32 * 2 + AGE_OUTPUT_SLACK + 8,
                $sformatf("endpoint %0d, L 2: single update came out %0d cycles after its handshake as %0d entries, aged %0d (the seal must fall %0d to %0d cycles after the append)",
                          endpoint, gap, batch_log[i].size, batch_log[i].aged, 32 * 2 - 31, 32 * 2));
          first_gap[endpoint] = gap;
        end else begin
          // A restarted age would move the seal a whole visit later, while the wait for the other banks' beats
          // can differ between the passes by up to eight beats
          check(batch_log[i].size == 2 && batch_log[i].aged && gap >= first_gap[endpoint] - 15 && gap <= first_gap[endpoint] + 15,
                $sformatf("endpoint %0d, L 2: with a second append 31 cycles later the batch came out after %0d cycles as %0d entries, a single update after %0d (the age runs from the first append)",
                          endpoint, gap, batch_log[i].size, first_gap[endpoint]));
        end
      end
    end

    // both buffers of every slot sealed while the egress is held, one full and one aged, in either order and
    // starting from either buffer
    for (int variant = 0; variant < 5; variant++) begin
      ready_percent = 0;
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < first_count[variant]; k++) send(make_update(groups[g]));
      end
      wait_sent(400);
      tick(first_count[variant] < 8 ? 100 : 0);
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < second_count[variant]; k++) send(make_update(groups[g]));
      end
      wait_sent(400);
      tick(100);
      drain("full and aged batch held in one slot");
    end

    // every slot's age count saturates, so after more than 256 visits with L = 0 the longest limit seals them all
    set_age_limit(32'h0000);
    earlier = batch_log.size();
    for (int g = 0; g < GROUPS; g++) send(make_update(groups[g]));
    wait_sent(400);
    tick(256 * 32 + 100);
    check(batch_log.size() == earlier, "a batch left with L = 0 before it was full");
    set_age_limit(32'h1FE0);
    start_cycle = cycle;
    while (batch_log.size() < earlier + NUM_ENDPOINTS && cycle <= start_cycle + 32 + AGE_OUTPUT_SLACK + 2 * NUM_ENDPOINTS) tick();
    check(batch_log.size() == earlier + NUM_ENDPOINTS,
          $sformatf("%0d of %0d slots filling for more than 256 visits with L = 0 sealed soon after L = 255 was loaded, so the others' age counts did not saturate",
                    batch_log.size() - earlier, NUM_ENDPOINTS));
    set_age_limit(32'h0040);

    // aged batches of five entries in both buffers of every slot, then both buffers filled again
    for (int round = 0; round < 2; round++) begin
      earlier = batch_log.size();
      for (int g = 0; g < GROUPS; g++) begin
        for (int k = 0; k < 5; k++) send(make_update(groups[g]));
      end
      drain("aged batches of five");
      for (int i = earlier; i < batch_log.size(); i++) begin
        check(batch_log[i].size == 5 && batch_log[i].aged,
              $sformatf("endpoint %0d: five updates in five cycles left as %0d entries, aged %0d", batch_log[i].endpoint,
                        batch_log[i].size, batch_log[i].aged));
      end
    end
    set_age_limit(32'h0000);
    for (int k = 0; k < 16; k++) begin
      for (int g = 0; g < GROUPS; g++) send(make_update(groups[g]));
    end
    drain("full batches after aged ones");

    // one slot at a time, one append every three cycles: the active buffer flips back without a stall
    offer_gap = 2;
    for (int g = 0; g < GROUPS; g++) begin
      for (int round = 0; round < 24; round++) send(make_update(groups[g]));
    end
    wait_sent(4000);
    offer_gap = 0;
    drain("slots at one append every three cycles");
    check_counters(STALLS_NONE);
  endtask

  // HOT GROUP
  task automatic measure_rate(int groups[$], bit in_order, int warmup, int length, output real rate,
                              output logic [31:0] idle_moved);
    longint handshakes_start;
    logic [31:0] idle_start;
    logic [31:0] idle_end;
    feed_groups = groups;
    feed_in_order = in_order;
    feed_position = 0;
    feeding = 1'b1;
    tick(warmup);
    read_counter(ADDR_UNIT_COUNTERS + 5, idle_start);
    handshakes_start = handshakes;
    tick(length);
    rate = real'(handshakes - handshakes_start) / real'(length);
    read_counter(ADDR_UNIT_COUNTERS + 5, idle_end);
    idle_moved = idle_end - idle_start;
    feeding = 1'b0;
  endtask

  task automatic test_hot_group();
    localparam int WINDOW = 2048;
    int hot_banks [4] = '{0, 3, 4, 7};
    int pair_a_banks [4] = '{0, 2, 5, 7};
    int pair_b_banks [4] = '{1, 3, 4, 6};
    int endpoints[$];
    int groups[$];
    real hot_rate;
    real pair_rate;
    logic [31:0] idle_moved;

    set_group_base(15'(rand32()));
    set_age_limit(32'h0080);

    endpoints.delete();
    foreach (hot_banks[j]) endpoints.push_back(endpoint_of(random_below(32), hot_banks[j]));
    program_list('h1F0, 'h210, endpoints);
    endpoints.delete();
    foreach (pair_a_banks[j]) endpoints.push_back(endpoint_of(random_below(16), pair_a_banks[j]));
    program_list('h1F2, 'h0A0, endpoints);
    endpoints.delete();
    foreach (pair_b_banks[j]) endpoints.push_back(endpoint_of(16 + random_below(16), pair_b_banks[j]));
    program_list('h1F3, 'h3A0, endpoints);

    set_control(1);
    ready_percent = 100;

    // single group, one append a cycle offered to each endpoint; the output runs below its capacity, so gaps are expected
    groups = '{'h1F0};
    measure_rate(groups, 1'b1, 256, WINDOW, hot_rate, idle_moved);
    $display("FIGURE hot_group_updates_per_cycle %0.4f", hot_rate);
    info($sformatf("egress idle counter moved by %0d with one hot group", idle_moved));
    check(hot_rate >= 0.5, $sformatf("hot group reached %0.4f updates a cycle, below one append every two cycles", hot_rate));
    drain("hot group");

    // two groups in turn, at the bound: one append every two cycles per endpoint, one a cycle per bank row
    groups = '{'h1F2, 'h1F3};
    measure_rate(groups, 1'b1, 256, WINDOW, pair_rate, idle_moved);
    $display("FIGURE hot_pair_updates_per_cycle %0.4f", pair_rate);
    check(idle_moved == 0, $sformatf("egress idle counter moved by %0d with two groups at the bound", idle_moved));
    check(pair_rate >= 1.0, $sformatf("two groups at the full-rate bound reached only %0.4f updates a cycle", pair_rate));
    drain("hot pair");
    check_counters(STALLS_IGNORED);
  endtask

  // TABLES
  task automatic test_tables();
    localparam int WALK_GROUP = 'h0A1;
    localparam int OTHER_GROUP = 'h0A0;
    localparam int SPARE_GROUP = 'h0B2;
    localparam int WALK_LINE = 'h140;
    localparam int SCRATCH_LINE = 'h150;
    localparam int OTHER_LINE = 'h3A0;
    localparam int OTHER_SCRATCH_LINE = 'h3A8;
    int pool[$];
    int endpoints[$];
    int groups[$];
    logic [31:0] counter_previous;
    logic [31:0] counter_value;
    bit traffic_done;

    set_group_base(15'(rand32()));
    set_age_limit(32'h0040);

    // distinct endpoints for every list
    shuffled_endpoints(pool);

    // three-line walk in macro 1 with two removed entries
    endpoints.delete();
    for (int i = 0; i < 22; i++) endpoints.push_back((i == 5 || i == 17) ? -1 : pool.pop_front());
    for (int l = 0; l < 3; l++) begin
      int line_endpoints[$];
      for (int j = 0; j < 8; j++) line_endpoints.push_back(8 * l + j < 22 ? endpoints[8 * l + j] : -1);
      program_line(WALK_LINE + l, line_endpoints, 1'b1);
    end
    program_group(WALK_GROUP, WALK_LINE, 22);
    endpoints.delete();
    for (int i = 0; i < 4; i++) endpoints.push_back(pool.pop_front());
    program_line(OTHER_LINE, endpoints, 1'b1);
    program_group(OTHER_GROUP, OTHER_LINE, 4);
    program_group(SPARE_GROUP, 0, 1, 1'b0);
    for (int p = 0; p < 4; p++) begin
      program_pair(SCRATCH_LINE, p, rand32());
      program_pair(OTHER_SCRATCH_LINE, p, rand32());
    end

    // lines and table words one address bit apart, so an address bit that sticks aliases two of them
    for (int macro = 0; macro < 4; macro++) begin
      program_pair(256 * macro + 'hFF, 0, rand32());
      for (int bit_index = 0; bit_index < 8; bit_index++) program_pair(256 * macro + ('hFF ^ (1 << bit_index)), 0, rand32());
    end
    program_group_word('h1FE, rand32());
    for (int bit_index = 0; bit_index < 8; bit_index++) program_group_word('h1FE ^ (2 << bit_index), rand32());

    set_control(1);
    ready_percent = 90;
    groups = '{WALK_GROUP, OTHER_GROUP};
    feed_groups = groups;
    feed_in_order = 1'b1;
    feeding = 1'b1;
    tick(20);

    // register traffic into the walked macro and the table line of the walked group
    counter_previous = 0;
    for (int k = 0; k < 24; k++) begin
      logic [31:0] word;
      program_pair(SCRATCH_LINE, k % 4, rand32());
      expect_read(ADDR_ADJACENCY + 16'(4 * SCRATCH_LINE + k % 4), model.pair_word(SCRATCH_LINE, k % 4), "scratch line under walk");
      expect_read(ADDR_ADJACENCY + 16'(4 * (WALK_LINE + k % 3) + (k / 3) % 4), model.pair_word(WALK_LINE + k % 3, (k / 3) % 4),
                  "walked line");
      program_pair(WALK_LINE + (k + 1) % 3, (k + 2) % 4, model.pair_word(WALK_LINE + (k + 1) % 3, (k + 2) % 4));
      word = rand32();
      program_group_word(SPARE_GROUP, word);
      expect_read(ADDR_GROUP_TABLE + 16'(SPARE_GROUP), word, "spare descriptor");
      expect_read(ADDR_GROUP_TABLE + 16'(WALK_GROUP), model.group_table[WALK_GROUP], "walked descriptor");
      program_group_word(OTHER_GROUP, model.group_table[OTHER_GROUP]);
      expect_read(ADDR_GROUP_TABLE + 16'(OTHER_GROUP), model.group_table[OTHER_GROUP], "neighbour descriptor");
      program_pair(OTHER_SCRATCH_LINE, k % 4, rand32());
      expect_read(ADDR_ADJACENCY + 16'(4 * OTHER_SCRATCH_LINE + k % 4), model.pair_word(OTHER_SCRATCH_LINE, k % 4),
                  "scratch line in macro 3");
      read_counter(ADDR_UNIT_COUNTERS + 0, counter_value);
      check(counter_value >= counter_previous && counter_value <= handshakes,
            $sformatf("ingress counter read %0d after %0d with %0d handshakes", counter_value, counter_previous, handshakes));
      counter_previous = counter_value;
    end

    // new list for the other group while only the walk runs
    groups = '{WALK_GROUP};
    feed_groups = groups;
    tick(200);
    endpoints.delete();
    for (int i = 0; i < 6; i++) endpoints.push_back(i == 2 ? -1 : pool.pop_front());
    program_line(OTHER_LINE + 1, endpoints, 1'b1);
    program_group(OTHER_GROUP, OTHER_LINE + 1, 6);
    groups = '{WALK_GROUP, OTHER_GROUP};
    feed_groups = groups;
    tick(1500);

    drain("tables");
    readback_tables("readback after traffic");
    check_counters(STALLS_IGNORED);
  endtask

  // DUPLICATES
  function automatic void expect_each(int endpoints[$], int count);
    foreach (endpoints[i]) model.expect_copies(endpoints[i], count);
  endfunction

  // Window expiry at the tick. The bank's shared tick falls in the cycles that end at edges release + 4 + 1,024k.
  // An update decided in a tick cycle is taken again so that its copy is decided exactly 2,048 cycles later, in a
  // tick cycle too, where the window no longer holds the first append: the copy is appended. Another update with the
  // same tag, decided exactly 1,024 cycles after that append, still finds it in the window and is dropped.
  task automatic window_tick_trial(int group, int endpoint);
    localparam int TICK_EDGE = 4;
    logic [127:0] data;
    longint release_edge;
    longint first;

    core_reset_assert();
    core_reset_release();
    release_edge = cycle;
    first = release_edge + 1024 + TICK_EDGE - APPEND_LATENCY;
    data = make_update(group);
    model.expect_copies(endpoint, 1);
    send_at(data, first);
    model.expect_copies(endpoint, 1);
    send_at(data, first + 2048);
    model.expect_copies(endpoint, 0);
    send_at(with_tag(make_update(group), data[103:88]), first + 3072);
    tick(24);
    info($sformatf("window tick: endpoint %0d, copies decided 2,048 and 3,072 cycles after the first append at edge %0d after the release",
                   endpoint, first + APPEND_LATENCY - release_edge));
  endtask

  task automatic test_duplicates();
    localparam int SETTLE = 24;
    int targets[$];
    int fillers[$];
    int endpoints[$];
    logic [127:0] data;
    logic [15:0] tag;
    longint first_cycle;
    longint second_cycle;
    int priority_endpoints [6];
    int earlier;
    int bank_order[$];

    set_group_base(15'(rand32()));
    set_age_limit(32'h0040);
    log_batches = 1'b1;

    // every list names one slot in all eight banks, so each step runs in every bank's window
    for (int b = 0; b < 8; b++) targets.push_back(endpoint_of(5, b));
    program_list('h040, 'h060, targets);
    endpoints = targets;
    for (int b = 0; b < 8; b++) endpoints.push_back(targets[(b + 3) % 8]);
    program_list('h042, 'h062, endpoints);
    for (int k = 0; k < 9; k++) begin
      fillers.delete();
      for (int b = 0; b < 8; b++) fillers.push_back(endpoint_of(10 + k, (b + k) % 8));
      program_list('h050 + k, 'h070 + k, fillers);
    end
    for (int k = 0; k < 3; k++) priority_endpoints[k] = endpoint_of(1 + k, 5);
    priority_endpoints[3] = endpoint_of(4, 4);
    priority_endpoints[4] = endpoint_of(6, 4);
    priority_endpoints[5] = endpoint_of(20, 4);
    for (int k = 0; k < 6; k++) program_list('h044 + k, 'h064 + k, '{priority_endpoints[k]});

    set_control(1);
    ready_percent = 100;

    // same tag twice to one endpoint
    data = make_update('h040);
    expect_each(targets, 1);
    send_and_settle(data, SETTLE);
    expect_each(targets, 0);
    send_and_settle(with_tag(make_update('h040), data[103:88]), SETTLE);

    // one list naming each endpoint twice
    expect_each(targets, 1);
    send_and_settle(make_update('h042), SETTLE);

    // seven other appends to each bank keep the tag inside the window
    data = make_update('h040);
    expect_each(targets, 1);
    send_and_settle(data, SETTLE);
    for (int k = 0; k < 7; k++) send_and_settle(make_update('h050 + k), SETTLE);
    expect_each(targets, 0);
    send_and_settle(with_tag(make_update('h040), data[103:88]), SETTLE);

    // eight other appends push it out
    data = make_update('h040);
    expect_each(targets, 1);
    send_and_settle(data, SETTLE);
    for (int k = 0; k < 8; k++) send_and_settle(make_update('h050 + k), SETTLE);
    expect_each(targets, 1);
    send_and_settle(with_tag(make_update('h040), data[103:88]), SETTLE);

    // same tag to another slot of the same bank
    data = make_update('h058);
    send_and_settle(data, SETTLE);
    expect_each(targets, 1);
    send_and_settle(with_tag(make_update('h040), data[103:88]), SETTLE);

    // expiry: still matched 1000 cycles later, never matched 2100 cycles later
    data = make_update('h040);
    tag = data[103:88];
    expect_each(targets, 1);
    send_and_settle(data, 0);
    first_cycle = last_handshake_cycle;
    data = make_update('h040);
    expect_each(targets, 1);
    send_and_settle(data, 0);
    second_cycle = last_handshake_cycle;
    expect_each(targets, 0);
    send_at(with_tag(make_update('h040), tag), first_cycle + 1000);
    expect_each(targets, 1);
    send_at(with_tag(make_update('h040), data[103:88]), second_cycle + 2100);
    tick(SETTLE);

    drain("duplicate steps");

    // a slot whose active buffer is at least half full is served before one that is less full
    set_age_limit(32'h0000);
    ready_percent = 0;
    for (int k = 0; k < 48; k++) send(make_update('h044 + k % 3));
    wait_sent(400);
    tick(SETTLE);
    earlier = batch_log.size();
    for (int k = 0; k < 8; k++) send(make_update('h047));
    for (int k = 0; k < 11; k++) send(make_update('h048));
    for (int k = 0; k < 12; k++) send(make_update('h049));
    wait_sent(400);
    tick(SETTLE);
    ready_percent = 100;
    wait_batches(earlier + 9, 600);
    tick(SETTLE);
    check(batch_log.size() == earlier + 9, $sformatf("%0d batches left the held banks, expected 9", batch_log.size() - earlier));
    bank_order.delete();
    for (int b = earlier; b < earlier + 9; b++) begin
      if (batch_log[b].endpoint % 8 == 4) bank_order.push_back(batch_log[b].endpoint);
    end
    info($sformatf("held bank 4 served endpoints %p", bank_order));
    check(bank_order.size() == 3 && bank_order[0] == priority_endpoints[3],
          "the batch on offer when the egress was released did not leave first");
    check(bank_order.size() == 3 && bank_order[1] == priority_endpoints[5],
          $sformatf("endpoint %0d with four entries in its active buffer was served after endpoint %0d with three",
                    priority_endpoints[5], priority_endpoints[4]));
    for (int k = 0; k < 5; k++) send(make_update('h048));
    for (int k = 0; k < 4; k++) send(make_update('h049));
    drain("priority");
    set_age_limit(32'h0040);

    drain("duplicates");
    check_counters(STALLS_NONE);

    // window expiry at the tick, after a core reset that fixes the tick's phase
    program_list('h04C, 'h06C, '{endpoint_of(12, 2)});
    window_tick_trial('h04C, endpoint_of(12, 2));
    drain("window tick");
    check_counters(STALLS_NONE);
  endtask

  // AGE
  task automatic age_single(int group, int endpoint, longint h, output longint gap);
    int earlier;
    logic [127:0] data;
    batch_t batch;
    earlier = batch_log.size();
    data = make_update(group);
    send_at(data, h);
    wait_batches(earlier + 1, 32 * age_l + 300);
    batch = batch_log[earlier];
    check(batch.endpoint == endpoint && batch.size == 1 && batch.aged && batch.entries[0] == entry_of(data),
          $sformatf("single update to endpoint %0d came out as %0d entries to %0d, aged %0d", endpoint, batch.size,
                    batch.endpoint, batch.aged));
    gap = batch.first_cycle - h;
    tick(8);
    check(batch_log.size() == earlier + 1, "extra batch after a single aged update");
  endtask

  // Two updates to one endpoint offset cycles apart: one aged batch of two, or two aged batches of one
  task automatic age_pair(int group, int endpoint, longint h, int offset, bit joined);
    int earlier;
    logic [127:0] first_data;
    logic [127:0] second_data;
    batch_t batch;
    earlier = batch_log.size();
    first_data = make_update(group);
    second_data = make_update(group);
    send(first_data, h);
    send(second_data, h + offset);
    wait_sent(offset + 300);
    check(handshake_log[$].cycle == h + offset && handshake_log[$ - 1].cycle == h,
          $sformatf("idle unit took the pair at edges %0d and %0d instead of %0d and %0d",
                    handshake_log[$ - 1].cycle, handshake_log[$].cycle, h, h + offset));
    wait_batches(earlier + (joined ? 1 : 2), 32 * age_l + 300);
    tick(8);
    check(batch_log.size() == earlier + (joined ? 1 : 2),
          $sformatf("second update %0d cycles after the first: %0d batches, expected %0d", offset,
                    batch_log.size() - earlier, joined ? 1 : 2));
    batch = batch_log[earlier];
    if (joined) begin
      check(batch.endpoint == endpoint && batch.size == 2 && batch.aged,
            $sformatf("second update %0d cycles after the first must join the aged batch: got %0d entries, aged %0d",
                      offset, batch.size, batch.aged));
    end else begin
      check(batch.endpoint == endpoint && batch.size == 1 && batch.aged && batch.entries[0] == entry_of(first_data),
            $sformatf("second update %0d cycles after the first must miss the aged batch: got %0d entries, aged %0d",
                      offset, batch.size, batch.aged));
    end
  endtask

  task automatic age_sweep(int group, int endpoint, output int early_residue, output longint minimum_gap);
    longint gaps [32];
    longint handshake_edges [32];
    int start_residue;
    int best;
    start_residue = random_below(32);
    for (int k = 0; k < 32; k++) begin
      handshake_edges[k] = residue_cycle(cycle + 4, (start_residue + 5 * k) % 32);
      age_single(group, endpoint, handshake_edges[k], gaps[k]);
    end
    best = 0;
    for (int k = 1; k < 32; k++) if (gaps[k] < gaps[best]) best = k;
    minimum_gap = gaps[best];
    early_residue = int'(handshake_edges[best] % 32);
    for (int k = 0; k < 32; k++) begin
      longint expected;
      expected = minimum_gap + ((handshake_edges[best] - handshake_edges[k]) % 32 + 32) % 32;
      check(gaps[k] == expected,
            $sformatf("endpoint %0d, L %0d: update at edge %0d came out after %0d cycles, expected %0d (the seal must fall %0d to %0d cycles after the append)",
                      endpoint, age_l, handshake_edges[k], gaps[k], expected, 32 * age_l - 31, 32 * age_l));
    end
  endtask

  task automatic test_age();
    localparam int STALL_HOLD = 66000;            // the stall counter passes 2^16
    logic [31:0] stalls;
    logic [63:0] stream [64];
    int target;
    int early;
    int second_early;
    longint minimum_gap;
    longint second_minimum_gap;
    longint gap;
    longint h;
    longint read_start;
    longint read_end;
    int earlier;
    int bank_early [8];
    logic [127:0] data;
    logic [127:0] last_data;
    batch_t batch;

    set_group_base(15'(rand32()));
    target = endpoint_of(9, 3);
    program_list('h021, 'h0C0, '{target});
    for (int b = 0; b < 8; b++) program_list('h028 + b, 'h2C8 + b, '{endpoint_of((9 + 5 * b) % 32, b)});
    set_control(1);
    ready_percent = 100;
    log_batches = 1'b1;
    log_handshakes = 1'b1;

    // every phase of the slot visit, L = 1
    set_age_limit(32'h0020);
    age_sweep('h021, target, early, minimum_gap);
    info($sformatf("L 1: endpoint %0d first beat %0d to %0d cycles after the handshake, earliest seal at handshake residue %0d",
                   target, minimum_gap, minimum_gap + 31, early));
    $display("FIGURE age_seal_to_beat_cycles %0d", minimum_gap - 1 - APPEND_LATENCY);
    check(minimum_gap - 1 - APPEND_LATENCY <= AGE_OUTPUT_SLACK && minimum_gap - 1 - APPEND_LATENCY >= 1,
          $sformatf("first beat %0d cycles after the age seal decision", minimum_gap - 1 - APPEND_LATENCY));

    // the same span in every bank
    for (int b = 0; b < 8; b++) begin
      age_sweep('h028 + b, endpoint_of((9 + 5 * b) % 32, b), second_early, second_minimum_gap);
      bank_early[b] = second_early;
      check(second_minimum_gap == minimum_gap,
            $sformatf("bank %0d: earliest gap %0d differs from endpoint %0d earliest gap %0d", b, second_minimum_gap, target,
                      minimum_gap));
    end

    // exact earliest and latest seal cycles against a second append, L = 1
    age_pair('h021, target, residue_cycle(cycle + 4, early), 1, 1'b1);
    age_pair('h021, target, residue_cycle(cycle + 4, early), 2, 1'b0);
    age_pair('h021, target, residue_cycle(cycle + 4, (early + 1) % 32), 32, 1'b1);
    age_pair('h021, target, residue_cycle(cycle + 4, (early + 1) % 32), 33, 1'b0);

    // L = 2 adds one visit
    set_age_limit(32'h0040);
    for (int k = 0; k < 4; k++) begin
      int residue;
      residue = (early + (k == 0 ? 0 : k == 1 ? 1 : k == 2 ? 16 : 5)) % 32;
      h = residue_cycle(cycle + 4, residue);
      age_single('h021, target, h, gap);
      check(gap == minimum_gap + 32 + ((early - residue) % 32 + 32) % 32,
            $sformatf("L 2: update at residue %0d came out after %0d cycles, expected %0d", residue, gap,
                      minimum_gap + 32 + ((early - residue) % 32 + 32) % 32));
    end
    age_pair('h021, target, residue_cycle(cycle + 4, early), 33, 1'b1);
    age_pair('h021, target, residue_cycle(cycle + 4, early), 34, 1'b0);
    age_pair('h021, target, residue_cycle(cycle + 4, (early + 1) % 32), 64, 1'b1);
    age_pair('h021, target, residue_cycle(cycle + 4, (early + 1) % 32), 65, 1'b0);

    // the age runs from the first append: a later append after the first visit does not restart it
    for (int offset = 10; offset <= 30; offset += 20) begin
      earlier = batch_log.size();
      h = residue_cycle(cycle + 4, early);
      send(make_update('h021), h);
      send(make_update('h021), h + offset);
      wait_sent(offset + 300);
      wait_batches(earlier + 1, 400);
      tick(8);
      batch = batch_log[earlier];
      check(batch_log.size() == earlier + 1 && batch.size == 2 && batch.aged && batch.first_cycle - h == minimum_gap + 32,
            $sformatf("L 2, second append %0d cycles after the first: %0d batches, first beat %0d cycles after the first handshake, expected %0d",
                      offset, batch_log.size() - earlier, batch.first_cycle - h, minimum_gap + 32));
    end

    // full seal and age seal in one cycle count as a full seal
    set_age_limit(32'h0020);
    for (int variant = 0; variant < 2; variant++) begin
      earlier = batch_log.size();
      h = residue_cycle(cycle + 4, (early + 1) % 32);
      for (int k = 0; k < 7; k++) send(make_update('h021), h + k);
      last_data = make_update('h021);
      send(last_data, h + 32 + variant);
      wait_sent(400);
      check(handshake_log[$].cycle == h + 32 + variant, "idle unit delayed the eighth update");
      wait_batches(earlier + (variant == 0 ? 1 : 2), 400);
      tick(8);
      batch = batch_log[earlier];
      if (variant == 0) begin
        check(batch_log.size() == earlier + 1 && batch.size == 8 && !batch.aged,
              $sformatf("eighth append in the age seal cycle: %0d entries, aged %0d", batch.size, batch.aged));
      end else begin
        check(batch_log.size() == earlier + 2 && batch.size == 7 && batch.aged
              && batch_log[earlier + 1].size == 1 && batch_log[earlier + 1].entries[0] == entry_of(last_data),
              $sformatf("eighth append one cycle after the age seal: first batch %0d entries, aged %0d", batch.size, batch.aged));
      end
    end

    // low bits of AGE_LIMIT are not used
    set_age_limit(32'h003F);
    age_single('h021, target, residue_cycle(cycle + 4, early), gap);
    check(gap == minimum_gap, $sformatf("AGE_LIMIT 003F: gap %0d, expected %0d", gap, minimum_gap));

    // L = 0 never seals by age
    set_age_limit(32'h001F);
    earlier = batch_log.size();
    send_and_settle(make_update('h021), 700);
    check(batch_log.size() == earlier, "a batch left with L = 0 before it was full");
    for (int k = 0; k < 7; k++) send(make_update('h021));
    wait_batches(earlier + 1, 400);
    batch = batch_log[earlier];
    check(batch.size == 8 && !batch.aged, $sformatf("L = 0: batch of %0d entries, aged %0d", batch.size, batch.aged));

    // the age count saturates, so after more than 256 visits with L = 0 the longest limit seals at the next visit
    earlier = batch_log.size();
    send_and_settle(make_update('h021), 256 * 32 + 100);
    check(batch_log.size() == earlier, "a batch left with L = 0 before it was full");
    set_age_limit(32'h1FE0);
    h = cycle;
    while (batch_log.size() == earlier && cycle <= h + 32 + AGE_OUTPUT_SLACK) tick();
    check(batch_log.size() == earlier + 1 && batch_log[earlier].size == 1 && batch_log[earlier].aged,
          $sformatf("a buffer filling for %0d visits with L = 0 did not seal within a visit of L = 255, so its age count did not saturate",
                    (256 * 32 + 100) / 32));

    set_age_limit(32'h0020);
    drain("age");
    check_counters(STALLS_NONE);

    // a held grant counts one stall cycle a cycle while both buffers and the egress are full
    set_age_limit(32'h0000);
    ready_percent = 0;
    earlier = batch_log.size();
    for (int k = 0; k < 64; k++) begin
      data = make_update('h021);
      stream[k] = entry_of(data);
      send(data);
    end
    wait_sent(400);
    tick(50);

    // Each read samples the count in one cycle of its access, so two reads of the held stall differ by at least
    // the cycles between the accesses and at most the cycles from the first start to the second end
    h = cycle + STALL_HOLD - 50;
    read_start = cycle;
    read_counter(ADDR_BANK_COUNTERS + 16'(8 * (target % 8) + 4), stalls);
    read_end = cycle;
    while (cycle < h) begin
      logic [31:0] previous;
      longint previous_start;
      longint previous_end;
      previous = stalls;
      previous_start = read_start;
      previous_end = read_end;
      read_start = cycle;
      read_counter(ADDR_BANK_COUNTERS + 16'(8 * (target % 8) + 4), stalls);
      read_end = cycle;
      check(longint'(stalls) - longint'(previous) >= read_start - previous_end
            && longint'(stalls) - longint'(previous) <= read_end - previous_start,
            $sformatf("stall count went from %0d to %0d between reads %0d to %0d cycles apart while the grant was held",
                      previous, stalls, read_start - previous_end, read_end - previous_start));
    end
    ready_percent = 100;
    drain("age stall");

    // the first four batches sealed before the stall leave in seal order
    for (int b = 0; b < 4; b++) begin
      batch = batch_log[earlier + b];
      check(batch.size == 8, $sformatf("batch %0d of the held stream has %0d entries", b, batch.size));
      for (int j = 0; j < 8; j++) begin
        bit found;
        found = 1'b0;
        for (int i = 0; i < 8; i++) if (batch.entries[i] == stream[8 * b + j]) found = 1'b1;
        check(found, $sformatf("batch %0d of one slot left out of seal order: update %0d missing", b, 8 * b + j));
      end
    end
    read_counter(ADDR_BANK_COUNTERS + 16'(8 * (target % 8) + 4), stalls);
    info($sformatf("%0d stall cycles for an egress held %0d cycles", stalls, STALL_HOLD));
    check(stalls >= STALL_HOLD - 10 && stalls <= STALL_HOLD + 150,
          $sformatf("%0d stall cycles counted while one slot waited about %0d cycles", stalls, STALL_HOLD));
    check_counters(STALLS_IGNORED);

    // slot 24 of bank 3 ages beside slot 9, which takes one update a cycle
    age_beside_hot_slot('h021, target, 'h028 + target % 8, endpoint_of((9 + 5 * (target % 8)) % 32, target % 8),
                        bank_early[target % 8]);
    check_counters(STALLS_IGNORED);

    draining_buffer_runs();
    check_counters(STALLS_IGNORED);
  endtask

  // Runs of 24 updates on consecutive edges to one slot of every bank while the egress runs. The eighth update
  // seals the first buffer and the sixteenth the second one, so the seventeenth meets the first buffer still
  // draining: it stalls until the release and then takes entry 0. In slots 0 and 1 a gap before the ninth update
  // and a hole before the thirteenth move the second seal over the cycles around the first buffer's last read,
  // so that in one of the runs the seventeenth finds that buffer released in the cycle of the seal. The appends
  // write the two macros in turn and the drain reads whichever is free, so without the hole the last read never
  // falls on the seal.
  task automatic draining_buffer_runs();
    localparam int RUN = 24;
    localparam int GAPS = 12;
    int groups[$];
    for (int g = 0; g < 32; g++) begin
      int endpoints[$];
      for (int j = 0; j < 8; j++) endpoints.push_back(endpoint_of(g, (j + g) % 8));
      program_list('h100 + g, ((g % 4) << 8) | (64 + g / 4), endpoints);
      groups.push_back('h100 + g);
    end
    set_age_limit(32'h0000);
    ready_percent = 100;
    for (int g = 0; g < 32; g++) begin
      for (int variant = 0; variant < (g < 2 ? 2 * GAPS : 1); variant++) begin
        longint h;
        int gap;
        int hole;
        gap = variant % GAPS;
        hole = variant / GAPS;
        h = cycle + 4;
        for (int k = 0; k < RUN; k++) send(make_update(groups[g]), h + k + (k >= 8 ? gap : 0) + (k >= 12 ? hole : 0));
        wait_sent(400);
        tick(60);
      end
    end
    drain("runs onto a draining buffer");
    set_age_limit(32'h0020);
  endtask

  // A single update ages in one slot while another slot of the same bank is kept at least half full or blocked
  task automatic age_beside_hot_slot(int hot_group, int hot_endpoint, int aged_group, int aged_endpoint, int residue);
    localparam int LIMIT = 4;
    localparam int OFFER_BOUND = 128;         // offers of the bank before a sealed batch is offered, at most
    localparam int OFFER_CYCLES = 16;
    localparam int AHEAD_BATCHES = 4;
    localparam int TWO_SLOT_OFFERS = 7;
    logic [127:0] data;
    logic [31:0] stalls_start;
    logic [31:0] stalls_end;
    longint h;
    longint seal;
    longint deadline;
    int earlier;
    int next;
    int found;
    int hot_batches;
    batch_t batch;

    set_age_limit(32'(32 * LIMIT));
    read_counter(ADDR_BANK_COUNTERS + 16'(8 * (aged_endpoint % 8) + 4), stalls_start);
    earlier = batch_log.size();
    data = make_update(aged_group);
    h = residue_cycle(cycle + 4, residue);
    send_at(data, h);
    feed_groups = '{hot_group};
    feed_in_order = 1'b1;
    feed_position = 0;
    feeding = 1'b1;

    // At this residue the age seal falls at the first edge of its window. At most four hot batches are ahead of
    // the aged one then (on offer, in the engine's two buffers, in the output stage), and every later offer of
    // the bank ends within 16 cycles. The hot slot writes its two macros in turn, so a drain issues its four
    // reads per macro within 8 cycles, and the offer, the registered take and the take edge add three more.
    seal = h + APPEND_LATENCY + 32 * LIMIT - 31;
    deadline = seal + (AHEAD_BATCHES + OFFER_BOUND) * OFFER_CYCLES + AGE_OUTPUT_SLACK;
    found = -1;
    hot_batches = 0;
    next = earlier;
    while (found < 0 && cycle <= deadline) begin
      tick();
      while (found < 0 && next < batch_log.size()) begin
        if (batch_log[next].endpoint == aged_endpoint) found = next;
        else if (batch_log[next].endpoint == hot_endpoint && batch_log[next].first_cycle > seal) hot_batches++;
        next++;
      end
    end
    feeding = 1'b0;
    if (found < 0) begin
      fail($sformatf("aged batch of endpoint %0d not out %0d cycles after its seal at edge %0d, while endpoint %0d in the same bank took one update a cycle and sent %0d batches (bound: %0d offers of the bank)",
                     aged_endpoint, deadline - seal, seal, hot_endpoint, hot_batches, OFFER_BOUND));
      return;
    end
    batch = batch_log[found];
    info($sformatf("aged batch of endpoint %0d out %0d cycles after its seal, behind %0d batches of endpoint %0d",
                   aged_endpoint, batch.first_cycle - seal, hot_batches, hot_endpoint));
    check(batch.size == 1 && batch.aged && batch.entries[0] == entry_of(data),
          $sformatf("single update to endpoint %0d beside a hot slot came out as %0d entries, aged %0d", aged_endpoint,
                    batch.size, batch.aged));

    // With two slots holding sealed batches the second fair offer reaches the aged slot, so at most seven hot
    // offers come first
    check(hot_batches <= AHEAD_BATCHES + TWO_SLOT_OFFERS,
          $sformatf("aged batch of endpoint %0d left behind %0d batches of endpoint %0d, more than %0d committed and %0d offers of the other slot",
                    aged_endpoint, hot_batches, hot_endpoint, AHEAD_BATCHES, TWO_SLOT_OFFERS));
    read_counter(ADDR_BANK_COUNTERS + 16'(8 * (aged_endpoint % 8) + 4), stalls_end);
    check(stalls_end != stalls_start, $sformatf("endpoint %0d never stalled, so its slot was not kept busy", hot_endpoint));
    drain("aged batch beside a hot slot");
  endtask

  // ERRORS
  task automatic test_errors();
    int pool[$];
    int endpoints[$];
    int valid_groups[$];
    int error_groups[$];
    int kinds [8];

    set_group_base(15'(1 + random_below(32767)));
    set_age_limit(32'h0040);
    shuffled_endpoints(pool);

    // count 6 on a line whose entries 6 and 7 are valid: they must never be used
    endpoints = '{pool[0], -1, pool[1], pool[2], -1, pool[3], pool[4], pool[5]};
    program_line('h205, endpoints, 1'b1);
    program_group('h060, 'h205, 6);
    // count 13 over two lines
    endpoints = '{pool[6], pool[7], -1, pool[8], pool[9], -1, -1, pool[10]};
    program_line('h206, endpoints, 1'b1);
    endpoints = '{-1, pool[11], pool[12], -1, pool[13], pool[14], pool[15], pool[16]};
    program_line('h207, endpoints, 1'b1);
    program_group('h061, 'h206, 13);
    // every entry removed
    endpoints = '{-1, -1, -1, -1, -1, -1, -1, -1};
    program_line('h208, endpoints, 1'b1);
    program_group('h062, 'h208, 8);
    program_group('h063, 'h208, 3);
    // last line of the table
    endpoints = '{pool[17], pool[18], pool[19], -1, pool[20], pool[21], pool[22], pool[23]};
    program_line('h3FF, endpoints, 1'b1);
    program_group('h064, 'h3FF, 8);
    // reserved descriptor bits set
    program_group('h065, 'h205, 4, 1'b1, 8'hA5);
    valid_groups = '{'h060, 'h061, 'h062, 'h063, 'h064, 'h065};

    // list errors
    program_group('h070, 'h205, 4, 1'b0);
    program_group('h071, 'h205, 0);
    program_group('h072, 'h000, 4097);
    program_group('h073, 'h000, 8191);
    program_group('h074, 'h3FF, 9);
    program_group('h075, 'h3F0, 200);
    program_group('h076, 'h201, 4096);
    program_group('h077, 'h3FF, 9, 1'b0, 8'hFF);
    error_groups = '{'h070, 'h071, 'h072, 'h073, 'h074, 'h075, 'h076, 'h077};

    set_control(1);
    ready_percent = 100;
    for (int u = 0; u < 3000; u++) begin
      int choice;
      choice = random_below(100);
      if (choice < 60) begin
        send(make_update(valid_groups[random_below(valid_groups.size())]));
      end else if (choice < 80) begin
        send(make_update(error_groups[random_below(error_groups.size())]));
      end else begin
        logic [14:0] other;
        other = window ^ (15'd1 << random_below(15));
        send(make_update_in(other, valid_groups[random_below(valid_groups.size())]));
      end
    end

    // egress held off for long stretches
    for (int stretch = 0; stretch < 2; stretch++) begin
      tick(400);
      ready_percent = 0;
      saw_backpressure = 1'b0;
      tick(1500);
      check(saw_backpressure, "ingress never pushed back while the egress was held off");
      ready_percent = 100;
    end

    drain("errors");
    check_counters(STALLS_SOME);
  endtask

  // RELEASE EDGE PROBE
  // Held in reset for long enough, the core leaves the shadow-load handshake waiting with
  // load_req high and no acknowledge. The core acknowledges at the first edge after its
  // internal reset ends, and the ingress opens one handshake round trip later, so the first
  // edge that sees in_ready high follows from the release edge and the two clock phases. A
  // release one edge early or late moves that round trip by a reg_clk period whenever a
  // reg_clk edge falls between the two core edges, and each probe is placed so that one does.
  localparam int RELEASE_EDGES = 4;             // core_rst_n rise to the end of the internal reset
  localparam int PROBE_HOLD_CYCLES = 80;        // stops the shadow-load handshake
  localparam longint PROBE_GUARD_PS = 10;

  function automatic longint to_ps(real ns);
    return longint'(ns * 1000.0);
  endfunction

  // First edge of a clock after a time, or -1 when an edge lies within the guard of that time
  function automatic longint edge_after(longint time_ps, longint edge_ps, longint period_ps);
    longint next_ps;
    next_ps = edge_ps + ((time_ps - edge_ps) / period_ps + 1) * period_ps;
    if (next_ps - time_ps < PROBE_GUARD_PS || time_ps - (next_ps - period_ps) < PROBE_GUARD_PS) return -1;
    return next_ps;
  endfunction

  // Core edge that first sees in_ready high, for core_rst_n raised after the core edge at release_ps
  function automatic longint ready_edge_ps(longint release_ps, longint core_ps, longint reg_edge_ps, longint reg_ps);
    longint ack_rise_ps;
    longint ack_fall_ps;
    longint edge_ps;
    ack_rise_ps = release_ps + (RELEASE_EDGES + 1) * core_ps;

    // load_ack through two reg_clk stages, then load_req falls
    edge_ps = edge_after(ack_rise_ps, reg_edge_ps, reg_ps);
    if (edge_ps < 0) return -1;

    // load_req through three core_clk stages, then load_ack falls
    edge_ps = edge_after(edge_ps + 2 * reg_ps, release_ps, core_ps);
    if (edge_ps < 0) return -1;
    ack_fall_ps = edge_ps + 3 * core_ps;

    // the low acknowledge through two reg_clk stages, then load_req rises again
    edge_ps = edge_after(ack_fall_ps, reg_edge_ps, reg_ps);
    if (edge_ps < 0) return -1;

    // load_req through three core_clk stages, then loaded, ingress_open and the sampling edge
    edge_ps = edge_after(edge_ps + 2 * reg_ps, release_ps, core_ps);
    if (edge_ps < 0) return -1;
    return edge_ps + 5 * core_ps;
  endfunction

  // The reg_clk edge falls between core edges window and window + 1 after the rise of core_rst_n
  task automatic probe_release_edge(int window);
    longint core_ps;
    longint reg_ps;
    longint release_ps;
    longint reg_edge_ps;
    longint ready_ps;
    longint between_ps;
    int expected;
    int seen;

    core_ps = to_ps(core_low_ns) + to_ps(core_high_ns);
    reg_ps = to_ps(REG_PERIOD_NS);
    core_reset_assert();
    repeat (PROBE_HOLD_CYCLES) @(posedge core_clk);

    // release point
    ready_ps = -1;
    while (ready_ps < 0) begin
      @(posedge core_clk);
      release_ps = to_ps($realtime) + RESET_CYCLES * core_ps;
      reg_edge_ps = to_ps(last_reg_edge_ns);
      between_ps = edge_after(release_ps + window * core_ps, reg_edge_ps, reg_ps);
      if (between_ps > 0 && between_ps < release_ps + (window + 1) * core_ps - PROBE_GUARD_PS) begin
        ready_ps = ready_edge_ps(release_ps, core_ps, reg_edge_ps, reg_ps);
      end
    end
    expected = int'((ready_ps - release_ps) / core_ps);

    core_reset_release();
    check(to_ps($realtime - drive_ns) == release_ps, "core_rst_n rose after another core edge than the probe planned");

    // first edge with in_ready high
    seen = 1;
    #(settle_ns - drive_ns);
    while (!in_ready && seen < expected + PROBE_HOLD_CYCLES) begin
      @(posedge core_clk);
      #(settle_ns);
      seen++;
    end
    check(in_ready, $sformatf("in_ready still low %0d core edges after core_rst_n rose, expected high from edge %0d", seen,
                              expected));
    info($sformatf("release probe, reg_clk edge after core edge %0d: in_ready first high at core edge %0d after core_rst_n rose, expected %0d",
                   window, seen, expected));
    check(seen == expected, $sformatf("in_ready first high at core edge %0d after core_rst_n rose, expected %0d for an internal reset that ends %0d edges after it",
                                      seen, expected, RELEASE_EDGES));
  endtask

  // Alternates the reg_clk edge just before and just after the first core edge out of reset
  task automatic probe_release_edges(int count);
    for (int probe = 0; probe < count; probe++) probe_release_edge(RELEASE_EDGES + probe % 2);
    tick(20);
  endtask

  // CORE RESET
  task automatic test_core_reset();
    int pool[$];
    int endpoints[$];
    int groups[$];
    int stall_endpoint;
    int probe_endpoint;
    logic [31:0] stalls;
    longint gap;
    longint h;
    int earlier;
    real offset;

    set_group_base(15'h0005);
    set_age_limit(32'h0060);
    shuffled_endpoints(pool);
    stall_endpoint = pool.pop_front();
    probe_endpoint = pool.pop_front();

    endpoints.delete();
    for (int row = 0; row < 4; row++) endpoints.push_back(endpoint_of(random_below(32), 2 * row + random_below(2)));
    program_list('h010, 'h011, endpoints);
    endpoints.delete();
    for (int j = 0; j < 8; j++) endpoints.push_back(pool.pop_front());
    program_list('h011, 'h111, endpoints);
    endpoints.delete();
    for (int j = 0; j < 8; j++) endpoints.push_back(pool.pop_front());
    program_list('h012, 'h311, endpoints);
    program_list('h013, 'h212, '{stall_endpoint});
    program_list('h014, 'h213, '{probe_endpoint});
    groups = '{'h010, 'h011, 'h012};

    set_control(1);
    log_batches = 1'b1;

    // core reset alone in mid-traffic
    ready_percent = 80;
    feed_groups = groups;
    feed_in_order = 1'b0;
    feeding = 1'b1;
    tick(600);
    #(random_offset_ns(core_period_ns));
    core_reset_assert();
    core_reset_release();
    fork
      expect_read(ADDR_GROUP_TABLE + 16'h010, model.group_table['h010], "first access after core reset");
      tick(600);
    join
    expect_read(ADDR_GROUP_BASE, 32'h0005, "GROUP_BASE after core reset");
    expect_read(ADDR_AGE_LIMIT, 32'h0060, "AGE_LIMIT after core reset");
    drain("after core reset");
    check_counters(STALLS_IGNORED);

    // seal at the programmed age
    earlier = batch_log.size();
    h = cycle + 4;
    send_at(make_update('h014), h);
    wait_batches(earlier + 1, 32 * age_l + 300);
    gap = batch_log[earlier].first_cycle - h;
    check(batch_log[earlier].aged && gap >= APPEND_LATENCY + 32 * age_l - 31 + 1
          && gap <= APPEND_LATENCY + 32 * age_l + AGE_OUTPUT_SLACK,
          $sformatf("after core reset an update with L %0d left after %0d cycles, aged %0d", age_l, gap, batch_log[earlier].aged));

    // both buffers of a slot sealed, egress held off
    ready_percent = 0;
    for (int k = 0; k < 40; k++) send(make_update('h013));
    feed_groups = '{'h010};
    feeding = 1'b1;
    tick(600);
    read_counter(ADDR_BANK_COUNTERS + 16'(8 * (stall_endpoint % 8) + 4), stalls);
    check(stalls > 0, "no stall counted with both buffers of a slot sealed");
    #(random_offset_ns(core_period_ns));
    core_reset_assert();
    flush_ingress();
    send(make_update('h013));
    for (int k = 0; k < 8; k++) send(make_update('h010));
    core_reset_release();
    ready_percent = 100;
    drain("update to a stalled slot after core reset");
    check(model.endpoint_received[stall_endpoint] == 1, "update to the stalled slot was not delivered after the reset");

    // reset within a cycle of an ingress handshake or of a two-beat batch
    feed_groups = groups;
    feeding = 1'b1;
    for (int trial = 0; trial < 16; trial++) begin
      longint limit;
      tick(60 + random_below(60));
      limit = cycle + 2000;
      forever begin
        @(posedge core_clk);
        #(EDGE_GUARD_NS / 3.0);
        if (trial % 2 == 0 && last_handshake_cycle == cycle) break;
        if (trial % 2 == 1 && last_beat_cycle == cycle && batch_open) break;
        if (cycle > limit) fail("no transfer to aim the reset at");
      end
      offset = random_offset_ns(core_period_ns);
      #(offset - EDGE_GUARD_NS / 3.0);
      core_reset_assert();
      core_reset_release();
    end
    tick(200);
    drain("after resets at transfers");
    info($sformatf("%0d core resets, %0d batches cut", core_resets, cut_batches));

    probe_release_edges(4);
    check_counters(STALLS_IGNORED);
  endtask

  // REGISTER-SIDE RESET
  task automatic test_reg_reset();
    int pool[$];
    int endpoints[$];
    longint accepted;
    longint start_handshakes;
    int missing;

    set_group_base(15'h1234);
    set_age_limit(32'h0000);
    shuffled_endpoints(pool);
    for (int j = 0; j < 16; j++) endpoints.push_back(pool.pop_front());
    program_list('h0C3, 'h0F0, endpoints);

    set_control(1);
    ready_percent = 90;
    start_handshakes = handshakes;
    feed_groups = '{'h0C3};
    feed_in_order = 1'b1;
    feeding = 1'b1;
    tick(300);

    // accepted updates wait behind a held egress while the shadows reload with the default base
    ready_percent = 0;
    saw_backpressure = 1'b0;
    tick(300);
    check(saw_backpressure, "ingress never pushed back while the egress was held");
    #(random_offset_ns(REG_PERIOD_NS));
    reg_reset_assert();
    fork
      begin
        #(ENABLE_CLOSE_NS);
        expect_closed = 1'b1;
      end
      reg_reset_release();
    join
    reg_defaults();
    expect_read(ADDR_GROUP_BASE, 32'h0000, "GROUP_BASE after register reset");
    expect_read(ADDR_AGE_LIMIT, 32'(AGE_LIMIT_DEFAULT), "AGE_LIMIT after register reset");
    expect_read(ADDR_CONTROL, 32'h0000, "CONTROL after register reset");
    expect_read(ADDR_GROUP_TABLE + 16'h0C3, model.group_table['h0C3], "table after register reset");
    tick(200);
    ready_percent = 90;

    // refill every endpoint to whole batches
    flush_ingress();
    tick(2);
    expect_closed = 1'b0;
    accepted = handshakes - start_handshakes;
    info($sformatf("%0d updates accepted before the ingress closed", accepted));
    set_group_base(15'h1234);
    set_age_limit(32'h0000);
    missing = int'((8 - accepted % 8) % 8) + 16;
    for (int k = 0; k < missing; k++) send(make_update('h0C3));
    set_control(1);
    drain("register reset");
    probe_release_edges(2);
    check_counters(STALLS_IGNORED);
  endtask

  // RESETS DURING REGISTER ACCESSES
  task automatic reset_trial(int kind, bit write, int target, int reset_cycle);
    logic [15:0] address;
    logic [31:0] old_word;
    logic [31:0] new_word;
    logic [31:0] read_data;
    logic [31:0] check_data;
    bit completed;
    int line;
    int pair;
    line = 'h2C7;
    if (target == 0) begin
      address = ADDR_GROUP_TABLE + 16'h1E0 + 16'(random_below(2));
      old_word = model.group_table[int'(address - ADDR_GROUP_TABLE)];
    end else begin
      pair = random_below(4);
      address = ADDR_ADJACENCY + 16'(4 * line + pair);
      old_word = model.pair_word(line, pair);
    end
    new_word = rand32();
    repeat (random_below(3)) @(posedge reg_clk);
    #(random_below(1000) * 0.001);
    @(posedge reg_clk);
    #(0.2);
    fork
      reg_access(write, address, new_word, read_data, completed);
      begin
        @(posedge reg_clk);
        repeat (reset_cycle) @(posedge reg_clk);
        #(random_offset_ns(REG_PERIOD_NS));
        if (kind != 1) core_reset_assert();
        if (kind != 0) reg_reset_assert();
        fork
          if (kind != 1) core_reset_release();
          if (kind != 0) reg_reset_release();
        join
      end
    join
    if (kind != 0) reg_defaults();

    if (kind == 0) check(completed, $sformatf("access to %04h lost by a core reset alone", address));
    if (write) begin
      reg_read_word(address, check_data);
      if (completed) begin
        check(check_data == new_word, $sformatf("acknowledged write to %04h reads back %08h, written %08h", address,
                                              check_data, new_word));
      end else begin
        check(check_data == new_word || check_data == old_word,
              $sformatf("write to %04h cut by a reset reads back %08h, neither old %08h nor new %08h", address, check_data,
                        old_word, new_word));
      end
      if (target == 0) model.set_group(int'(address - ADDR_GROUP_TABLE), check_data);
      else model.set_pair(line, pair, check_data);
    end else begin
      if (completed) begin
        check(read_data == old_word, $sformatf("read of %04h around a reset returned %08h, expected %08h", address,
                                             read_data, old_word));
      end else begin
        expect_read(address, old_word, "read repeated after a reset");
      end
    end

    // neighbours of the same table line
    if (target == 0) begin
      expect_read(ADDR_GROUP_TABLE + 16'h1E0, model.group_table['h1E0], "neighbour descriptor");
      expect_read(ADDR_GROUP_TABLE + 16'h1E1, model.group_table['h1E1], "neighbour descriptor");
    end else begin
      for (int p = 0; p < 4; p++) expect_read(ADDR_ADJACENCY + 16'(4 * line + p), model.pair_word(line, p), "neighbour pair");
    end
  endtask

  task automatic test_reset_xfer();
    int lengths [2];
    string kinds [3] = '{"core", "register", "both"};
    longint start_cycle;

    program_group_word('h1E0, rand32());
    program_group_word('h1E1, rand32());
    for (int p = 0; p < 4; p++) program_pair('h2C7, p, rand32());
    program_group_word('h1E2, rand32());
    program_pair('h0C7, 0, rand32());

    // access lengths in reg_clk cycles
    for (int write = 0; write < 2; write++) begin
      logic [31:0] data;
      logic [31:0] ignored;
      bit completed;
      @(posedge reg_clk);
      #(0.2);
      start_cycle = reg_cycle;
      if (write == 1) begin
        data = rand32();
        reg_access(1'b1, ADDR_GROUP_TABLE + 16'h1E2, data, ignored, completed);
        model.set_group('h1E2, data);
      end else begin
        reg_access(1'b0, ADDR_GROUP_TABLE + 16'h1E2, '0, data, completed);
      end
      lengths[write] = int'(reg_cycle - start_cycle);
    end
    info($sformatf("table read takes %0d reg_clk cycles, table write %0d", lengths[0], lengths[1]));

    for (int kind = 0; kind < 3; kind++) begin
      for (int write = 0; write < 2; write++) begin
        for (int reset_cycle = 0; reset_cycle <= lengths[write] + 1; reset_cycle++) begin
          reset_trial(kind, write == 1, (reset_cycle + kind) % 2, reset_cycle);
        end
      end
      info($sformatf("%s resets done", kinds[kind]));
    end
    readback_tables("final readback");
    set_control(1);
    probe_release_edges(2);
  endtask

  // CONFIGURATION
  task automatic test_config();
    logic [15:0] unmapped [14] = '{16'h0003, 16'h0004, 16'h00FF, 16'h0105, 16'h0106, 16'h0107, 16'h013F, 16'h0146,
                                   16'h0147, 16'h0148, 16'h0200, 16'h1200, 16'h3000, 16'hFFFF};
    int endpoints[$];
    logic [14:0] old_base;
    logic [14:0] new_base;
    longint start_cycle;
    longint control_cycles;
    longint base_cycles;
    longint age_cycles;

    // reset values
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL reset value");
    expect_read(ADDR_GROUP_BASE, 32'h0, "GROUP_BASE reset value");
    expect_read(ADDR_AGE_LIMIT, 32'(AGE_LIMIT_DEFAULT), "AGE_LIMIT reset value");
    for (int c = 0; c < 8; c++) expect_read(ADDR_UNIT_COUNTERS + 16'(c), 0, "unit counter after reset");
    for (int c = 0; c < 8; c++) expect_read(ADDR_BANK_COUNTERS + 16'(8 * random_below(8) + c), 0, "bank counter after reset");
    foreach (unmapped[i]) expect_read(unmapped[i], 0, "unmapped address");

    // a base or age write is acknowledged after a shadow load, which crosses both synchronizers
    start_cycle = reg_cycle;
    set_control(32'h0);
    control_cycles = reg_cycle - start_cycle;
    start_cycle = reg_cycle;
    reg_write_word(ADDR_GROUP_BASE, 32'h0);
    base_cycles = reg_cycle - start_cycle;
    start_cycle = reg_cycle;
    reg_write_word(ADDR_AGE_LIMIT, 32'(AGE_LIMIT_DEFAULT));
    age_cycles = reg_cycle - start_cycle;
    info($sformatf("CONTROL write %0d reg_clk cycles, GROUP_BASE write %0d, AGE_LIMIT write %0d", control_cycles, base_cycles,
                   age_cycles));
    check(base_cycles >= control_cycles + 2 && age_cycles >= control_cycles + 2,
          "a GROUP_BASE or AGE_LIMIT write was acknowledged as fast as a CONTROL write, without waiting for its shadow load");

    // field widths
    set_control(32'hFFFF_FFFE);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL with bit 0 clear");
    set_control(32'hFFFF_FFFF);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL reads only ENABLE");
    set_control(32'h2);
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL bit 1 ignored");
    reg_write_word(ADDR_GROUP_BASE, 32'hFFFF_FFFF);
    expect_read(ADDR_GROUP_BASE, 32'h7FFF, "GROUP_BASE width");
    reg_write_word(ADDR_GROUP_BASE, 32'h0001_2345);
    expect_read(ADDR_GROUP_BASE, 32'h2345, "GROUP_BASE width");
    set_age_limit(32'hFFFF_FFFF);
    expect_read(ADDR_AGE_LIMIT, 32'h1FFF, "AGE_LIMIT width");
    set_age_limit(32'h0000_ABCD);
    expect_read(ADDR_AGE_LIMIT, 32'h0BCD, "AGE_LIMIT width");

    // table words and writes that must land nowhere
    program_group_word('h000, rand32());
    program_group_word('h001, rand32());
    program_group_word('h1FF, rand32());
    program_pair('h000, 0, rand32());
    program_pair('h3FF, 3, rand32());
    foreach (unmapped[i]) reg_write_word(unmapped[i], 32'hFFFF_FFFF);
    reg_write_word(ADDR_UNIT_COUNTERS + 0, 32'h0000_DEAD);
    reg_write_word(ADDR_UNIT_COUNTERS + 5, 32'h0000_BEEF);
    reg_write_word(ADDR_BANK_COUNTERS + 16'h0, 32'h0000_0042);
    reg_write_word(ADDR_BANK_COUNTERS + 16'h3C, 32'h0000_0042);
    foreach (unmapped[i]) expect_read(unmapped[i], 0, "unmapped address after a write");
    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
    expect_read(ADDR_GROUP_BASE, 32'h2345, "GROUP_BASE after unmapped writes");
    expect_read(ADDR_AGE_LIMIT, 32'h0BCD, "AGE_LIMIT after unmapped writes");
    expect_read(ADDR_UNIT_COUNTERS + 0, 0, "ingress counter after a counter write");
    expect_read(ADDR_UNIT_COUNTERS + 5, 0, "idle counter after a counter write");
    expect_read(ADDR_BANK_COUNTERS + 16'h0, 0, "bank counter after a counter write");
    expect_read(ADDR_BANK_COUNTERS + 16'h3C, 0, "bank counter after a counter write");
    readback_tables("table readback after unmapped writes");

    // ingress stays closed while ENABLE is 0
    old_base = 15'(rand32());
    new_base = old_base ^ 15'(1 + random_below(32767));
    set_group_base(old_base);
    set_age_limit(32'h0040);
    for (int j = 0; j < 4; j++) endpoints.push_back(endpoint_of(random_below(32), 2 * j + random_below(2)));
    program_list('h033, 'h133, endpoints);
    endpoints.delete();
    for (int j = 0; j < 8; j++) endpoints.push_back(endpoint_of(random_below(32), j));
    program_list('h034, 'h233, endpoints);
    ready_percent = 100;
    expect_closed = 1'b1;
    for (int k = 0; k < 200; k++) begin
      if (random_below(4) == 0) send(make_update_in(old_base, 'h033));
      else send(make_update_in(new_base, k % 2 == 0 ? 'h033 : 'h034));
    end
    tick(150);

    // new base acknowledged, then ENABLE at once with in_valid already high
    set_group_base(new_base);
    expect_closed = 1'b0;
    set_control(1);
    drain("base change");
    expect_read(ADDR_GROUP_BASE, 32'(new_base), "GROUP_BASE after traffic");

    // base write with the ingress open: the core holds the new base once reg_ack rises
    old_base = new_base;
    new_base = old_base ^ 15'(1 + random_below(32767));
    fork
      set_group_base(new_base);
      begin
        wait (reg_ack === 1'b1);
        model.group_base = new_base;
        window = new_base;
        for (int k = 0; k < 16; k++) send(make_update_in(new_base, k % 2 == 0 ? 'h033 : 'h034));
      end
    join
    drain("base write with the ingress open");

    // the reserved small-batch bit changes nothing
    set_control(32'h3);
    expect_read(ADDR_CONTROL, 32'h1, "CONTROL bit 1 with traffic");
    for (int k = 0; k < 64; k++) send(make_update('h034));
    drain("reserved bit set");
    check_counters(STALLS_IGNORED);
  endtask

  // RANDOM
  task automatic test_random();
    int segment_first [4] = '{'h020, 'h1A0, 'h2E0, 'h3FA};
    int pool[$];
    int groups[$];
    int error_groups[$];
    int total;

    set_group_base(15'(rand32()));
    set_age_limit(32'(32 * (1 + random_below(3))));
    shuffled_endpoints(pool);
    pool = pool[0:63];

    // six lines per segment, the last one ending at line 1023
    foreach (segment_first[s]) begin
      for (int l = 0; l < 6; l++) begin
        int endpoints[$];
        for (int j = 0; j < 8; j++) endpoints.push_back(random_below(100) < 15 ? -1 : pool[random_below(pool.size())]);
        program_line(segment_first[s] + l, endpoints, 1'b1);
      end
    end
    for (int g = 0; g < 24; g++) begin
      int segment;
      int offset;
      int count;
      int group;
      segment = g % 4;
      offset = random_below(6);
      count = 1 + random_below(20);
      if (offset + (count + 7) / 8 > 6) offset = 6 - (count + 7) / 8;
      group = 'h100 + 7 * g;
      program_group(group, segment_first[segment] + offset, count);
      groups.push_back(group);
    end
    program_group('h1F8, segment_first[0], 8, 1'b0);
    program_group('h1F9, segment_first[3] + 5, 9);
    error_groups = '{'h1F8, 'h1F9};

    set_control(1);
    total = 4000;
    for (int u = 0; u < total; u++) begin
      int choice;
      choice = random_below(100);
      if (choice < 93) send(make_update(groups[random_below(groups.size())]));
      else if (choice < 96) send(make_update(error_groups[random_below(2)]));
      else send(make_update_in(window ^ 15'(1 + random_below(32767)), groups[random_below(groups.size())]));
    end
    while (send_queue.size() > 0) begin
      int phase;
      phase = random_below(6);
      offer_percent = phase == 0 ? 30 : phase == 1 ? 70 : 100;
      offer_gap = phase == 5 ? 1 + random_below(3) : 0;
      ready_percent = phase == 2 ? 0 : phase == 3 ? 40 : phase == 4 ? 80 : 100;
      tick(100 + random_below(300));
    end
    offer_percent = 100;
    offer_gap = 0;
    drain("random");
    check_counters(STALLS_IGNORED);
  endtask

  // AGE PHASE AFTER RESET
  localparam int PHASE_ZERO_EDGE = 5;           // edge 1 is the first core_clk edge that samples core_rst_n high

  // Three updates to one endpoint with L = 1. The second is decided at the predicted age seal edge and must join
  // the first in an aged batch of two. The third, decided one edge later, must open the slot's next batch.
  task automatic age_phase_trial(int group, int endpoint, longint h, longint release_edge, string what);
    logic [127:0] data [3];
    longint edges [3];
    longint seal;
    int earlier;
    batch_t joined;
    batch_t next;

    seal = h + APPEND_LATENCY + 1;
    while ((seal - release_edge - PHASE_ZERO_EDGE) % 32 != longint'(endpoint / 8)) seal++;
    edges = '{h, seal - APPEND_LATENCY, seal - APPEND_LATENCY + 1};
    earlier = batch_log.size();
    for (int k = 0; k < 3; k++) begin
      data[k] = make_update(group);
      send(data[k], edges[k]);
    end
    wait_sent(int'(edges[2] - cycle) + 200);
    for (int k = 0; k < 3; k++) begin
      check(handshake_log[handshake_log.size() - 3 + k].cycle == edges[k],
            $sformatf("%s: idle unit took update %0d at edge %0d instead of %0d", what, k,
                      handshake_log[handshake_log.size() - 3 + k].cycle, edges[k]));
    end

    wait_batches(earlier + 2, 2 * 32 + 300);
    tick(8);
    check(batch_log.size() == earlier + 2,
          $sformatf("%s: %0d batches from three updates to endpoint %0d, expected 2", what, batch_log.size() - earlier,
                    endpoint));
    joined = batch_log[earlier];
    next = batch_log[earlier + 1];
    check(joined.endpoint == endpoint && joined.aged && joined.size == 2
          && ((joined.entries[0] == entry_of(data[0]) && joined.entries[1] == entry_of(data[1]))
              || (joined.entries[0] == entry_of(data[1]) && joined.entries[1] == entry_of(data[0]))),
          $sformatf("%s: slot %0d, first append decided %0d edges after the release, age seal expected at edge %0d after it: first batch holds %0d entries, aged %0d, expected the first two updates",
                    what, endpoint / 8, h + APPEND_LATENCY - release_edge, seal - release_edge, joined.size, joined.aged));
    check(next.endpoint == endpoint && next.aged && next.size == 1 && next.entries[0] == entry_of(data[2]),
          $sformatf("%s: slot %0d, age seal expected at edge %0d after the release: second batch holds %0d entries, aged %0d, expected the third update alone",
                    what, endpoint / 8, seal - release_edge, next.size, next.aged));
    info($sformatf("%s: slot %0d of bank %0d sealed by age at edge %0d after the release, %0d edges after the first append",
                   what, endpoint / 8, endpoint % 8, seal - release_edge, seal - h - APPEND_LATENCY));
  endtask

  // Updates to one endpoint on consecutive edges. Each one is decided exactly APPEND_LATENCY edges after its
  // handshake and takes the entry after the previous one, so the first batch holds the first first_size updates in
  // handshake order and the second batch the rest. With an age seal the seal falls at the decision of the last
  // update of the first batch. With a full seal the run starts one edge after a visit of the slot, so the first
  // batch fills before the next visit.
  task automatic back_to_back_trial(int group, int endpoint, longint release_edge, int count, int first_size, bit full,
                                    string what);
    logic [127:0] data [$];
    longint visit;
    longint h;
    int earlier;
    batch_t batches [2];

    visit = cycle + 40 + APPEND_LATENCY + first_size;
    while ((visit - release_edge - PHASE_ZERO_EDGE) % 32 != longint'(endpoint / 8)) visit++;
    h = full ? visit + 1 - APPEND_LATENCY : visit - APPEND_LATENCY - (first_size - 1);
    earlier = batch_log.size();
    for (int k = 0; k < count; k++) begin
      data.push_back(make_update(group));
      send(data[k], h + k);
    end
    wait_sent(int'(h - cycle) + count + 200);
    for (int k = 0; k < count; k++) begin
      check(handshake_log[handshake_log.size() - count + k].cycle == h + k,
            $sformatf("%s: idle unit took update %0d at edge %0d instead of %0d", what, k,
                      handshake_log[handshake_log.size() - count + k].cycle, h + k));
    end

    wait_batches(earlier + 2, 2 * 32 + 300);
    tick(8);
    check(batch_log.size() == earlier + 2,
          $sformatf("%s: %0d batches from %0d updates to endpoint %0d, expected 2", what, batch_log.size() - earlier, count,
                    endpoint));
    batches[0] = batch_log[earlier];
    batches[1] = batch_log[earlier + 1];
    for (int b = 0; b < 2; b++) begin
      int first;
      int size;
      first = b == 0 ? 0 : first_size;
      size = b == 0 ? first_size : count - first_size;
      check(batches[b].endpoint == endpoint && batches[b].size == size && batches[b].aged == (b == 1 || !full),
            $sformatf("%s: batch %0d to endpoint %0d holds %0d entries, aged %0d, expected updates %0d to %0d, aged %0d",
                      what, b, batches[b].endpoint, batches[b].size, batches[b].aged, first, first + size - 1,
                      b == 1 || !full));
      for (int j = 0; j < size && j < 8; j++) begin
        check(batches[b].entries[j] == entry_of(data[first + j]),
              $sformatf("%s: entry %0d of batch %0d to endpoint %0d is not update %0d of the run", what, j, b, endpoint,
                        first + j));
      end
    end
    info($sformatf("%s: slot %0d of bank %0d took %0d updates on consecutive edges as batches of %0d and %0d",
                   what, endpoint / 8, endpoint % 8, count, first_size, count - first_size));
  endtask

  // With L = 2 an update opens a buffer 20 edges before a visit of its slot, and three more are decided back to
  // back at the two edges before the next visit and at that visit. The age lookahead of that visit sees the
  // append just before it, whose view comes from the append before, and must not take it for a first append. The
  // buffer therefore seals by age at that visit with four entries, and a fifth update one edge later opens the
  // next batch.
  task automatic second_visit_trial(int group, int endpoint, longint release_edge);
    logic [127:0] data [5];
    longint edges [5];
    longint visit;
    int earlier;
    batch_t batches [2];

    visit = cycle + 60;
    while ((visit - release_edge - PHASE_ZERO_EDGE) % 32 != longint'(endpoint / 8)) visit++;
    edges = '{visit - 20, visit + 30, visit + 31, visit + 32, visit + 33};
    earlier = batch_log.size();
    for (int k = 0; k < 5; k++) begin
      data[k] = make_update(group);
      send(data[k], edges[k] - APPEND_LATENCY);
    end
    wait_sent(int'(edges[4] - cycle) + 200);
    for (int k = 0; k < 5; k++) begin
      check(handshake_log[handshake_log.size() - 5 + k].cycle == edges[k] - APPEND_LATENCY,
            $sformatf("second visit: idle unit took update %0d at edge %0d instead of %0d", k,
                      handshake_log[handshake_log.size() - 5 + k].cycle, edges[k] - APPEND_LATENCY));
    end

    wait_batches(earlier + 2, 4 * 32 + 300);
    tick(8);
    check(batch_log.size() == earlier + 2,
          $sformatf("second visit: %0d batches from five updates to endpoint %0d, expected 2", batch_log.size() - earlier,
                    endpoint));
    batches[0] = batch_log[earlier];
    batches[1] = batch_log[earlier + 1];
    check(batches[0].endpoint == endpoint && batches[0].aged && batches[0].size == 4
          && batches[1].endpoint == endpoint && batches[1].aged && batches[1].size == 1
          && batches[1].entries[0] == entry_of(data[4]),
          $sformatf("second visit, L 2: batches of %0d and %0d entries to endpoint %0d, aged %0d and %0d, expected 4 and 1 with the seal at the second visit",
                    batches[0].size, batches[1].size, endpoint, batches[0].aged, batches[1].aged));
    for (int j = 0; j < 4; j++) begin
      check(batches[0].entries[j] == entry_of(data[j]),
            $sformatf("second visit: entry %0d of the aged batch to endpoint %0d is not update %0d", j, endpoint, j));
    end
  endtask

  task automatic test_age_phase();
    localparam int OPEN_EDGES = 200;             // release to the first handshake, past the shadow load
    int endpoints [3];
    int groups [3];
    longint release_edge;
    longint second_release;

    set_group_base(15'(rand32()));
    endpoints[0] = endpoint_of(21, 3);
    endpoints[1] = endpoint_of(6, 6);
    endpoints[2] = endpoint_of(30, 0);
    for (int t = 0; t < 3; t++) begin
      groups[t] = 'h061 + t;
      program_list(groups[t], 'h140 + t, '{endpoints[t]});
    end
    set_age_limit(32'h0020);
    set_control(1);
    ready_percent = 100;
    log_batches = 1'b1;
    log_handshakes = 1'b1;

    // first append after a core reset
    tick(1 + random_below(32));
    core_reset_assert();
    core_reset_release();
    release_edge = cycle;
    age_phase_trial(groups[0], endpoints[0], release_edge + OPEN_EDGES, release_edge, "core reset");

    // a register-port reset leaves the phase running
    reg_reset_assert();
    reg_reset_release();
    reg_defaults();
    set_group_base(window);
    set_age_limit(32'h0020);
    set_control(1);
    age_phase_trial(groups[1], endpoints[1], cycle + 20, release_edge, "register-port reset");

    // a second core reset, released out of step with the first, restarts the phase
    while ((cycle - release_edge) % 32 != 16) tick();
    core_reset_assert();
    core_reset_release();
    second_release = cycle;
    check((second_release - release_edge) % 32 != 0, "bench: the second core reset released in step with the first");
    age_phase_trial(groups[2], endpoints[2], second_release + OPEN_EDGES + 7, second_release, "second core reset");

    // runs of updates on consecutive edges to one endpoint, across an age seal and across a full seal
    back_to_back_trial(groups[0], endpoints[0], second_release, 12, 5, 1'b0, "back to back across an age seal");
    back_to_back_trial(groups[1], endpoints[1], second_release, 10, 8, 1'b1, "back to back across a full seal");
    set_age_limit(32'h0040);
    second_visit_trial(groups[0], endpoints[0], second_release);
    set_age_limit(32'h0020);

    drain("age phase");
    check_counters(STALLS_NONE);
  endtask

  // EGRESS IDLE COUNTER
  // Ticks for a number of cycles and counts the cycles with out_valid low and those with out_valid held by out_ready
  task automatic idle_hold(int cycles, inout longint low, inout longint held);
    repeat (cycles) begin
      tick();
      if (!out_valid) low++;
      else if (!out_ready) held++;
    end
  endtask

  task automatic wait_idle_output(int timeout, inout longint low, inout longint held);
    longint limit;
    limit = cycle + timeout;
    while (send_queue.size() > 0 || model.outstanding() > 0 || batch_open) begin
      idle_hold(1, low, held);
      if (cycle > limit) fail($sformatf("entries missing after %0d cycles:%s", timeout, model.missing_report(4)));
    end
  endtask

  // The counter must equal the bench's count of out_valid restarts, and have moved by exactly moved when it is given, by at
  // least at_least in any case
  task automatic expect_idle_count(string what, longint low, longint held, inout logic [31:0] reading, input int moved = -1,
                                   input int at_least = 0);
    logic [31:0] value;
    read_counter(ADDR_UNIT_COUNTERS + 5, value);
    check(value == 32'(output_starts),
          $sformatf("%s: idle counter reads %0d, the bench counted %0d restarts of out_valid", what, value, output_starts));
    if (moved >= 0) begin
      check(value - reading == 32'(moved), $sformatf("%s: idle counter moved by %0d, expected %0d", what, value - reading, moved));
    end
    check(value - reading >= 32'(at_least),
          $sformatf("%s: idle counter moved by %0d, expected at least %0d", what, value - reading, at_least));
    info($sformatf("%s: idle counter %0d (moved by %0d) after %0d cycles with out_valid low and %0d with out_valid held by out_ready",
                   what, value, value - reading, low, held));
    reading = value;
  endtask

  task automatic test_idle_count();
    localparam int HOLD_CYCLES = 600;
    int spread[$];
    int rows[$];
    longint low;
    longint held;
    int earlier;
    logic [31:0] reading;

    set_group_base(15'(rand32()));
    set_age_limit(32'h0020);
    program_list('h071, 'h150, '{endpoint_of(12, 5)});
    for (int b = 0; b < 8; b++) spread.push_back(endpoint_of(random_below(32), b));
    program_list('h072, 'h151, spread);
    for (int row = 0; row < 4; row++) rows.push_back(endpoint_of(random_below(32), 2 * row + random_below(2)));
    program_list('h073, 'h152, rows);
    set_control(1);
    log_batches = 1'b1;
    reading = '0;

    // no traffic, out_ready high and then low
    low = 0;
    held = 0;
    ready_percent = 100;
    idle_hold(HOLD_CYCLES, low, held);
    ready_percent = 0;
    idle_hold(HOLD_CYCLES, low, held);
    check(low == 2 * HOLD_CYCLES, "out_valid rose without traffic");
    expect_idle_count("no traffic", low, held, reading, 0);

    // a batch that reaches an empty output is counted for one cycle, the pick cycle before its first beat
    low = 0;
    held = 0;
    ready_percent = 100;
    earlier = batch_log.size();
    send(make_update('h071));
    wait_idle_output(32 * age_l + 300, low, held);
    check(batch_log.size() == earlier + 1 && batch_log[earlier].aged, "expected one aged batch through the empty output");
    expect_idle_count("one aged batch", low, held, reading, 1);
    for (int k = 0; k < 8; k++) send(make_update('h071));
    wait_idle_output(400, low, held);
    check(batch_log.size() == earlier + 2 && !batch_log[earlier + 1].aged, "expected one full batch through the empty output");
    expect_idle_count("one full batch", low, held, reading, 1);

    // full batches of every bank complete together and wait for the output
    low = 0;
    held = 0;
    for (int k = 0; k < 16; k++) send(make_update('h072));
    wait_idle_output(600, low, held);
    expect_idle_count("sixteen full batches at once", low, held, reading, -1, 1);

    // out_ready held low while complete batches wait in every engine
    low = 0;
    held = 0;
    ready_percent = 0;
    for (int k = 0; k < 24; k++) send(make_update('h072));
    wait_sent(400);
    tick(100);
    expect_idle_count("out_ready low, first beat waiting", low, held, reading, 1);
    idle_hold(HOLD_CYCLES, low, held);
    check(held == HOLD_CYCLES, $sformatf("out_valid fell %0d times while out_ready was held low", HOLD_CYCLES - held));
    expect_idle_count("out_ready held low", low, held, reading, 0);
    ready_percent = 100;
    wait_idle_output(2000, low, held);
    expect_idle_count("out_ready held low, then drained", low, held, reading);

    // random out_ready under traffic to every bank row
    low = 0;
    held = 0;
    ready_percent = 50;
    for (int k = 0; k < 400; k++) send(make_update(k % 3 == 0 ? 'h073 : 'h072));
    wait_idle_output(20000, low, held);
    ready_percent = 100;
    wait_idle_output(32 * age_l + 300, low, held);
    expect_idle_count("random out_ready", low, held, reading, -1, 1);

    // core reset while complete batches wait behind a held output
    ready_percent = 0;
    for (int k = 0; k < 24; k++) send(make_update('h072));
    wait_sent(400);
    tick(100);
    check(out_valid, "no beat waiting at the output before the core reset");
    core_reset_assert();
    core_reset_release();
    ready_percent = 100;
    low = 0;
    held = 0;
    reading = '0;
    idle_hold(HOLD_CYCLES, low, held);
    expect_idle_count("core reset with batches waiting", low, held, reading, 0);
    send(make_update('h071));
    wait_idle_output(32 * age_l + 300, low, held);
    expect_idle_count("one aged batch after the core reset", low, held, reading, 1);
    check_counters(STALLS_IGNORED);
  endtask

  // MAIN
  initial begin
    int hash;
    test_name = "";
    seed = 1;
    core_period_ns = 0.943;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period_ns));
    trace = $test$plusargs("trace");
    hash = 0;
    for (int i = 0; i < test_name.len(); i++) hash = (hash * 31 + int'(test_name[i])) % 1000003;
    rng_state = 64'h9E37_79B9_7F4A_7C15 ^ (64'(seed) << 20) ^ 64'(hash);
    if (rng_state == 0) rng_state = 1;
    void'(rand32());
    core_high_ns = real'(int'(core_period_ns * 500.0)) / 1000.0;
    core_low_ns = core_period_ns - core_high_ns;
    drive_ns = core_high_ns;
    settle_ns = core_high_ns + 0.5 * core_low_ns;
    reg_phase_ns = 0.1 + real'((hash + 977 * int'(seed)) % 3700) / 1000.0;

    model = new();
    failed = 1'b0;
    started = 1'b0;
    armed = 1'b0;
    cycle = 0;
    reg_cycle = 0;
    last_progress = 0;
    last_core_edge_ns = 0.0;
    last_reg_edge_ns = 0.0;
    window = '0;
    age_l = int'(AGE_LIMIT_DEFAULT[12:5]);
    next_tag = 16'(rand32());
    send_queue.delete();
    ingress_flush = 1'b0;
    offer_percent = 100;
    offer_gap = 0;
    feeding = 1'b0;
    feed_in_order = 1'b0;
    feed_position = 0;
    ready_percent = 100;
    handshakes = 0;
    beat_count = 0;
    last_handshake_cycle = -1;
    last_beat_cycle = -1;
    output_starts = 0;
    out_valid_before = 1'b0;
    cut_batches = 0;
    core_resets = 0;
    expect_closed = 1'b0;
    saw_backpressure = 1'b0;
    batch_open = 1'b0;
    batch_endpoint = 0;
    batch_aged = 1'b0;
    batch_size = 0;
    batch_first = 0;
    batch_entries = '0;
    log_batches = 1'b0;
    log_handshakes = 1'b0;
    reg_tickets_issued = 0;
    reg_tickets_done = 0;
    reg_abort = 1'b0;
    reg_ack_previous = 1'b0;
    reg_rst_previous = 1'b0;

    core_clk = 1'b0;
    reg_clk = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    out_ready = 1'b0;
    reg_req = 1'b0;
    reg_write = 1'b0;
    reg_addr = '0;
    reg_wdata = '0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;

    info($sformatf("test %s seed %0d core period %0.3f ns reg_clk phase %0.3f ns", test_name, seed, core_period_ns,
                   reg_phase_ns));
    fork
      run_core_clock();
      run_reg_clock();
      run_watchdog();
      run_ingress_driver();
      run_ready_driver();
      run_reg_requester();
    join_none

    bring_up();
    if (!(test_name inside {"workload", "burst", "hot_group", "tables", "duplicates", "age", "errors", "core_reset",
                            "reg_reset", "reset_xfer", "config", "random", "age_phase", "idle_count"})) begin
      fail($sformatf("unknown test '%s'", test_name));
    end
    started = 1'b1;
  end

  // Each test runs in a process of its own to keep the generated code of one process small
  task automatic finish_run();
    if (test_name != "workload") $display("FIGURE cycles %0d", cycle);
    if (!failed) $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (started);
    if (test_name == "workload") begin
      test_workload();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "burst") begin
      test_burst();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "hot_group") begin
      test_hot_group();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "tables") begin
      test_tables();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "duplicates") begin
      test_duplicates();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "age") begin
      test_age();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "errors") begin
      test_errors();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "core_reset") begin
      test_core_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reg_reset") begin
      test_reg_reset();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "reset_xfer") begin
      test_reset_xfer();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "config") begin
      test_config();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "random") begin
      test_random();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "age_phase") begin
      test_age_phase();
      finish_run();
    end
  end

  initial begin
    wait (started);
    if (test_name == "idle_count") begin
      test_idle_count();
      finish_run();
    end
  end

endmodule
