--- a/tb/yalu_mbu_tb.sv
+++ b/tb/yalu_mbu_tb.sv
@@ -315,10 +315,9 @@
   endfunction
 
   function automatic void close_batch();
-    if (batch_aged && batch_size >= 8) fail($sformatf("aged batch to endpoint %0d holds eight entries", batch_endpoint));
-    if (!batch_aged && batch_size != 8) begin
-      fail($sformatf("batch to endpoint %0d not aged but holds %0d entries", batch_endpoint, batch_size));
-    end
+    string problem;
+    problem = model.batch_problem(batch_size, batch_aged);
+    if (problem != "") fail($sformatf("batch to endpoint %0d %s", batch_endpoint, problem));
     model.batch_done(batch_endpoint, batch_aged);
     if (log_batches) batch_log.push_back('{batch_endpoint, batch_size, batch_aged, batch_first, batch_entries});
     batch_open = 1'b0;
@@ -502,6 +501,7 @@
   endtask
 
   task automatic reg_reset_assert();
+    model.mode_write_start(1'b0, cycle);
     clear_of_edges();
     reg_abort = 1'b1;
     reg_req = 1'b0;
@@ -518,6 +518,7 @@
   // After a reset of the register side the configuration is back at its defaults
   function automatic void reg_defaults();
     age_l = int'(AGE_LIMIT_DEFAULT[12:5]);
+    model.mode_write_done(cycle);
   endfunction
 
   // REGISTER ACCESS
@@ -609,7 +610,9 @@
 
   // CONFIGURATION
   task automatic set_control(logic [31:0] value);
+    model.mode_write_start(value[1], cycle);
     reg_write_word(ADDR_CONTROL, value);
+    model.mode_write_done(cycle);
   endtask
 
   task automatic set_group_base(logic [14:0] value);
@@ -2250,11 +2253,11 @@
 
     // field widths
     set_control(32'hFFFF_FFFE);
-    expect_read(ADDR_CONTROL, 32'h0, "CONTROL with bit 0 clear");
+    expect_read(ADDR_CONTROL, 32'h2, "CONTROL with bit 0 clear");
     set_control(32'hFFFF_FFFF);
-    expect_read(ADDR_CONTROL, 32'h1, "CONTROL reads only ENABLE");
+    expect_read(ADDR_CONTROL, 32'h3, "CONTROL reads ENABLE and SMALL_BATCH");
     set_control(32'h2);
-    expect_read(ADDR_CONTROL, 32'h0, "CONTROL bit 1 ignored");
+    expect_read(ADDR_CONTROL, 32'h2, "CONTROL bit 1 alone");
     reg_write_word(ADDR_GROUP_BASE, 32'hFFFF_FFFF);
     expect_read(ADDR_GROUP_BASE, 32'h7FFF, "GROUP_BASE width");
     reg_write_word(ADDR_GROUP_BASE, 32'h0001_2345);
@@ -2276,7 +2279,7 @@
     reg_write_word(ADDR_BANK_COUNTERS + 16'h0, 32'h0000_0042);
     reg_write_word(ADDR_BANK_COUNTERS + 16'h3C, 32'h0000_0042);
     foreach (unmapped[i]) expect_read(unmapped[i], 0, "unmapped address after a write");
-    expect_read(ADDR_CONTROL, 32'h0, "CONTROL after unmapped writes");
+    expect_read(ADDR_CONTROL, 32'h2, "CONTROL after unmapped writes");
     expect_read(ADDR_GROUP_BASE, 32'h2345, "GROUP_BASE after unmapped writes");
     expect_read(ADDR_AGE_LIMIT, 32'h0BCD, "AGE_LIMIT after unmapped writes");
     expect_read(ADDR_UNIT_COUNTERS + 0, 0, "ingress counter after a counter write");
@@ -2324,11 +2327,502 @@
     join
     drain("base write with the ingress open");
 
-    // the reserved small-batch bit changes nothing
+    // small batches from a line to eight banks
     set_control(32'h3);
-    expect_read(ADDR_CONTROL, 32'h1, "CONTROL bit 1 with traffic");
+    expect_read(ADDR_CONTROL, 32'h3, "CONTROL bit 1 with traffic");
     for (int k = 0; k < 64; k++) send(make_update('h034));
-    drain("reserved bit set");
+    drain("small-batch bit set");
+    check_counters(STALLS_IGNORED);
+  endtask
+
+  // SMALL-BATCH MODE
+  localparam logic [31:0] CONTROL_SMALL = 32'h3;   // ENABLE and SMALL_BATCH
+  localparam int SLOT_GROUPS = 'h0C0;
+  localparam int SLOT_LINES = 'h180;
+
+  logic [63:0] slot_sent [32][$];                  // entries of a slot group not yet out
+
+  // Every slot once, in an order that only the run's seed decides
+  function automatic void shuffled_slots(ref int pool[$]);
+    pool.delete();
+    for (int s = 0; s < 32; s++) pool.push_back(s);
+    for (int i = 31; i > 0; i--) begin
+      int other;
+      int keep;
+      other = random_below(i + 1);
+      keep = pool[i];
+      pool[i] = pool[other];
+      pool[other] = keep;
+    end
+  endfunction
+
+  // Group SLOT_GROUPS + s names slot s in all eight banks
+  task automatic program_slot_groups(int slots[$]);
+    foreach (slots[i]) begin
+      int endpoints[$];
+      for (int b = 0; b < 8; b++) endpoints.push_back(endpoint_of(slots[i], b));
+      program_list(SLOT_GROUPS + slots[i], SLOT_LINES + slots[i], endpoints);
+    end
+  endtask
+
+  // Four-destination groups over a pool of endpoints outside the slots given
+  task automatic program_traffic_groups(int first_group, int first_line, int count, int spread, int avoid[$],
+                                        output int groups[$]);
+    int pool[$];
+    shuffled_endpoints(pool);
+    pool = pool[0:spread - 1];
+    groups.delete();
+    for (int g = 0; g < count; g++) begin
+      int endpoints[$];
+      while (endpoints.size() < 4) begin
+        int endpoint;
+        bit avoided;
+        endpoint = pool.pop_front();
+        pool.push_back(endpoint);
+        avoided = 1'b0;
+        foreach (avoid[i]) if (endpoint / 8 == avoid[i]) avoided = 1'b1;
+        if (!avoided) endpoints.push_back(endpoint);
+      end
+      program_list(first_group + g, first_line + g, endpoints);
+      groups.push_back(first_group + g);
+    end
+  endtask
+
+  task automatic send_slot(int slot, int count);
+    for (int k = 0; k < count; k++) begin
+      logic [127:0] data;
+      data = make_update(SLOT_GROUPS + slot);
+      slot_sent[slot].push_back(entry_of(data));
+      send(data);
+    end
+  endtask
+
+  function automatic int slot_batches(int earlier, int slot);
+    int count;
+    count = 0;
+    for (int n = earlier; n < batch_log.size(); n++) if (batch_log[n].endpoint / 8 == slot) count++;
+    return count;
+  endfunction
+
+  task automatic expect_no_slot_batch(int earlier, int slots[$], string what);
+    wait_sent(400);
+    tick(150);
+    foreach (slots[i]) begin
+      check(slot_batches(earlier, slots[i]) == 0,
+            $sformatf("%s: slot %0d sent %0d batches, expected none", what, slots[i], slot_batches(earlier, slots[i])));
+    end
+  endtask
+
+  // Every bank sends one batch of sizes[i] entries for slots[i], made of the oldest entries sent to the slot
+  task automatic expect_slot_batches(int earlier, int slots[$], int sizes[$], bit aged, string what);
+    longint limit;
+    bit complete;
+    wait_sent(400);
+    limit = cycle + 600;
+    complete = 1'b0;
+    while (!complete) begin
+      tick();
+      complete = 1'b1;
+      foreach (slots[i]) if (slot_batches(earlier, slots[i]) < 8) complete = 1'b0;
+      if (cycle > limit) break;
+    end
+    tick(40);
+    foreach (slots[i]) begin
+      int found;
+      found = 0;
+      for (int n = earlier; n < batch_log.size(); n++) begin
+        if (batch_log[n].endpoint / 8 == slots[i]) begin
+          found++;
+          check(batch_log[n].size == sizes[i] && batch_log[n].aged == aged,
+                $sformatf("%s: endpoint %0d sent %0d entries, aged %0d, expected %0d entries, aged %0d", what,
+                          batch_log[n].endpoint, batch_log[n].size, batch_log[n].aged, sizes[i], aged));
+          for (int j = 0; j < sizes[i]; j++) begin
+            bit present;
+            present = 1'b0;
+            for (int k = 0; k < sizes[i]; k++) if (batch_log[n].entries[k] == slot_sent[slots[i]][j]) present = 1'b1;
+            check(present, $sformatf("%s: batch of endpoint %0d lacks entry %0d of its slot", what, batch_log[n].endpoint, j));
+          end
+        end
+      end
+      check(found == 8, $sformatf("%s: slot %0d sent %0d batches, expected one from each bank", what, slots[i], found));
+      repeat (sizes[i]) void'(slot_sent[slots[i]].pop_front());
+    end
+  endtask
+
+  // Seal at four with SMALL_BATCH set and at eight with it clear, in every bank
+  task automatic test_small_seal();
+    int pool[$];
+    int slots[$];
+    int earlier;
+    int fours;
+
+    shuffled_slots(pool);
+    slots = pool[0:4];
+    set_group_base(15'(rand32()));
+    set_age_limit(32'h0000);
+    program_slot_groups(slots);
+    log_batches = 1'b1;
+    ready_percent = 100;
+    set_control(1);
+
+    // bit clear: seven entries wait, the eighth seals
+    earlier = batch_log.size();
+    send_slot(slots[0], 7);
+    expect_no_slot_batch(earlier, '{slots[0]}, "seven entries, SMALL_BATCH clear");
+    send_slot(slots[0], 1);
+    expect_slot_batches(earlier, '{slots[0]}, '{8}, 1'b0, "eighth entry, SMALL_BATCH clear");
+
+    // bit set: three entries wait, the fourth seals
+    set_control(CONTROL_SMALL);
+    expect_read(ADDR_CONTROL, CONTROL_SMALL, "CONTROL with SMALL_BATCH");
+    earlier = batch_log.size();
+    send_slot(slots[1], 3);
+    expect_no_slot_batch(earlier, '{slots[1]}, "three entries, SMALL_BATCH set");
+    send_slot(slots[1], 1);
+    expect_slot_batches(earlier, '{slots[1]}, '{4}, 1'b0, "fourth entry, SMALL_BATCH set");
+
+    // twelve entries back to back leave as three batches of four in every bank
+    earlier = batch_log.size();
+    send_slot(slots[2], 12);
+    wait_sent(400);
+    wait_batches(earlier + 24, 600);
+    tick(40);
+    fours = 0;
+    for (int n = earlier; n < batch_log.size(); n++) if (batch_log[n].size == 4 && !batch_log[n].aged) fours++;
+    check(batch_log.size() == earlier + 24 && fours == 24,
+          $sformatf("twelve entries to each endpoint of slot %0d left as %0d batches, %0d of them four entries by size",
+                    slots[2], batch_log.size() - earlier, fours));
+    slot_sent[slots[2]].delete();
+
+    // an age seal below four, L = 1
+    set_age_limit(32'h0020);
+    earlier = batch_log.size();
+    send_slot(slots[3], 3);
+    expect_slot_batches(earlier, '{slots[3]}, '{3}, 1'b1, "three entries sealed by age, SMALL_BATCH set");
+
+    // bit clear again
+    set_age_limit(32'h0000);
+    set_control(1);
+    earlier = batch_log.size();
+    send_slot(slots[4], 7);
+    expect_no_slot_batch(earlier, '{slots[4]}, "seven entries after SMALL_BATCH was cleared");
+    send_slot(slots[4], 1);
+    expect_slot_batches(earlier, '{slots[4]}, '{8}, 1'b0, "eighth entry after SMALL_BATCH was cleared");
+
+    drain("small seal");
+    check_counters(STALLS_IGNORED);
+  endtask
+
+  // SMALL_BATCH set over buffers holding three to seven entries, and cleared over buffers holding one to seven
+  task automatic test_small_fill();
+    int pool[$];
+    int set_slots[$];
+    int clear_slots[$];
+    int sizes[$];
+    int earlier;
+
+    shuffled_slots(pool);
+    set_slots = pool[0:4];
+    clear_slots = pool[5:11];
+    set_group_base(15'(rand32()));
+    set_age_limit(32'h0000);
+    program_slot_groups(pool[0:11]);
+    log_batches = 1'b1;
+    ready_percent = 100;
+    set_control(1);
+
+    // set over three to seven entries: nothing seals until the next append, which seals with one entry more
+    earlier = batch_log.size();
+    foreach (set_slots[i]) send_slot(set_slots[i], 3 + i);
+    expect_no_slot_batch(earlier, set_slots, "three to seven entries, SMALL_BATCH clear");
+    set_control(CONTROL_SMALL);
+    expect_no_slot_batch(earlier, set_slots, "SMALL_BATCH set over three to seven entries");
+    sizes.delete();
+    foreach (set_slots[i]) begin
+      send_slot(set_slots[i], 1);
+      sizes.push_back(4 + i);
+    end
+    expect_slot_batches(earlier, set_slots, sizes, 1'b0, "first append after SMALL_BATCH was set");
+    earlier = batch_log.size();
+    foreach (set_slots[i]) send_slot(set_slots[i], 4);
+    expect_slot_batches(earlier, set_slots, '{4, 4, 4, 4, 4}, 1'b0, "four appends after the first small batch");
+
+    // the same with nine appends back to back to each slot: one entry more, then two batches of four
+    set_control(1);
+    earlier = batch_log.size();
+    foreach (set_slots[i]) send_slot(set_slots[i], 3 + i);
+    expect_no_slot_batch(earlier, set_slots, "three to seven entries, SMALL_BATCH clear again");
+    set_control(CONTROL_SMALL);
+    foreach (set_slots[i]) begin
+      for (int k = 0; k < 9; k++) send(make_update(SLOT_GROUPS + set_slots[i]));
+    end
+    wait_sent(600);
+    wait_batches(earlier + 3 * 8 * set_slots.size(), 800);
+    tick(40);
+    foreach (set_slots[i]) begin
+      for (int b = 0; b < 8; b++) begin
+        int order[$];
+        for (int n = earlier; n < batch_log.size(); n++) begin
+          if (batch_log[n].endpoint == endpoint_of(set_slots[i], b) && !batch_log[n].aged) order.push_back(batch_log[n].size);
+        end
+        check(order.size() == 3 && order[0] == 4 + i && order[1] == 4 && order[2] == 4,
+              $sformatf("SMALL_BATCH set over %0d entries, then nine appends back to back: endpoint %0d sent batches of %p",
+                        3 + i, endpoint_of(set_slots[i], b), order));
+      end
+      slot_sent[set_slots[i]].delete();
+    end
+
+    // cleared over one to three entries filled in the mode, and over four to seven filled before it was set
+    set_control(1);
+    earlier = batch_log.size();
+    for (int i = 3; i < 7; i++) send_slot(clear_slots[i], 1 + i);
+    expect_no_slot_batch(earlier, clear_slots, "four to seven entries, SMALL_BATCH clear");
+    set_control(CONTROL_SMALL);
+    for (int i = 0; i < 3; i++) send_slot(clear_slots[i], 1 + i);
+    expect_no_slot_batch(earlier, clear_slots, "one to seven entries, SMALL_BATCH set");
+    set_control(1);
+    foreach (clear_slots[i]) send_slot(clear_slots[i], 6 - i);
+    expect_no_slot_batch(earlier, clear_slots, "seven entries after SMALL_BATCH was cleared");
+    foreach (clear_slots[i]) send_slot(clear_slots[i], 1);
+    expect_slot_batches(earlier, clear_slots, '{8, 8, 8, 8, 8, 8, 8}, 1'b0, "eighth entry after SMALL_BATCH was cleared");
+
+    drain("small fill");
+    check_counters(STALLS_IGNORED);
+  endtask
+
+  // SMALL_BATCH toggled while traffic runs, some changes with the egress held
+  task automatic test_small_traffic();
+    int groups[$];
+    int avoid[$];
+    int sizes [9];
+    bit small_batch;
+
+    set_group_base(15'(rand32()));
+    set_age_limit(32'(32 * (2 + random_below(3))));
+    program_traffic_groups('h0E0, 'h2E0, 12, 24, avoid, groups);
+    log_batches = 1'b1;
+    set_control(1);
+    ready_percent = 90;
+    feed_groups = groups;
+    feed_in_order = 1'b0;
+    feeding = 1'b1;
+    small_batch = 1'b0;
+    for (int change = 0; change < 12; change++) begin
+      tick(300 + random_below(900));
+      if (random_below(3) == 0) ready_percent = 0;
+      tick(random_below(100));
+      small_batch = !small_batch;
+      set_control(small_batch ? CONTROL_SMALL : 32'h1);
+      tick(random_below(100));
+      ready_percent = 90;
+    end
+    tick(1500);
+    drain("small traffic");
+    check_counters(STALLS_IGNORED);
+
+    foreach (sizes[n]) sizes[n] = 0;
+    foreach (batch_log[n]) if (!batch_log[n].aged) sizes[batch_log[n].size]++;
+    info($sformatf("batches sealed by size: %0d of four, %0d of five to seven, %0d of eight, %0d judged across a change",
+                   sizes[4], sizes[5] + sizes[6] + sizes[7], sizes[8], model.mixed_batches));
+    check(sizes[4] > 0 && sizes[8] > 0, "the traffic did not seal batches in both modes");
+  endtask
+
+  // Register-port reset alone while SMALL_BATCH is set, with an access in the first cycle after each
+  task automatic test_small_reg_reset();
+    int groups[$];
+    int slot;
+    int earlier;
+
+    slot = random_below(32);
+    set_group_base(15'h0456);
+    set_age_limit(32'h0000);
+    program_slot_groups('{slot});
+    program_traffic_groups('h0E0, 'h2E0, 8, NUM_ENDPOINTS, '{slot}, groups);
+    log_batches = 1'b1;
+    ready_percent = 90;
+    set_control(CONTROL_SMALL);
+    earlier = batch_log.size();
+    send_slot(slot, 2);
+    feed_groups = groups;
+    feed_in_order = 1'b0;
+    feeding = 1'b1;
+    tick(400);
+
+    // first reset in mid-traffic, CONTROL read in the first cycle after it
+    #(random_offset_ns(REG_PERIOD_NS));
+    reg_reset_assert();
+    fork
+      begin
+        #(ENABLE_CLOSE_NS);
+        expect_closed = 1'b1;
+      end
+      reg_reset_release();
+    join
+    reg_defaults();
+    expect_read(ADDR_CONTROL, 32'h0, "first access after a register reset with SMALL_BATCH set");
+    flush_ingress();
+    tick(2);
+    expect_closed = 1'b0;
+
+    // until the bit is written again the banks seal at eight, and the slot keeps its two entries
+    set_group_base(15'h0456);
+    set_age_limit(32'h1FE0);
+    set_control(1);
+    check(slot_batches(earlier, slot) == 0, "the slot sent a batch of two entries");
+    send_slot(slot, 5);
+    expect_no_slot_batch(earlier, '{slot}, "seven entries after a register reset");
+    send_slot(slot, 1);
+    expect_slot_batches(earlier, '{slot}, '{8}, 1'b0, "eighth entry after a register reset");
+
+    // the bit written again
+    set_control(CONTROL_SMALL);
+    earlier = batch_log.size();
+    send_slot(slot, 4);
+    expect_slot_batches(earlier, '{slot}, '{4}, 1'b0, "four entries once SMALL_BATCH was written again");
+
+    // second reset, SMALL_BATCH written in the first cycle after it
+    earlier = batch_log.size();
+    send_slot(slot, 2);
+    expect_no_slot_batch(earlier, '{slot}, "two entries before the second register reset");
+    #(random_offset_ns(REG_PERIOD_NS));
+    reg_reset_assert();
+    reg_reset_release();
+    reg_defaults();
+    set_control(CONTROL_SMALL);
+    set_group_base(15'h0456);
+    set_age_limit(32'h1FE0);
+    earlier = batch_log.size();
+    send_slot(slot, 2);
+    expect_slot_batches(earlier, '{slot}, '{4}, 1'b0, "two entries and two more across a register reset");
+
+    set_age_limit(32'h0020);
+    drain("small register reset");
+    check_counters(STALLS_IGNORED);
+  endtask
+
+  // Core reset alone while SMALL_BATCH is set, with an update and an access in the first cycle after each
+  task automatic test_small_core_reset();
+    int groups[$];
+    int slot;
+    int earlier;
+
+    slot = random_below(32);
+    set_group_base(15'h0321);
+    set_age_limit(32'h0000);
+    program_slot_groups('{slot});
+    program_traffic_groups('h0E0, 'h2E0, 8, NUM_ENDPOINTS, '{slot}, groups);
+    log_batches = 1'b1;
+    ready_percent = 80;
+    set_control(CONTROL_SMALL);
+    send_slot(slot, 2);
+    feed_groups = groups;
+    feed_in_order = 1'b0;
+    feeding = 1'b1;
+    tick(400);
+
+    // first reset in mid-traffic: the slot's two entries are lost, and four updates wait at the ingress
+    #(random_offset_ns(core_period_ns));
+    core_reset_assert();
+    flush_ingress();
+    slot_sent[slot].delete();
+    send_slot(slot, 4);
+    earlier = batch_log.size();
+    core_reset_release();
+    expect_read(ADDR_CONTROL, CONTROL_SMALL, "first access after a core reset with SMALL_BATCH set");
+    expect_slot_batches(earlier, '{slot}, '{4}, 1'b0, "four updates sent across a core reset");
+
+    // second reset, SMALL_BATCH cleared in the first cycle after it
+    earlier = batch_log.size();
+    send_slot(slot, 2);
+    expect_no_slot_batch(earlier, '{slot}, "two entries before the second core reset");
+    #(random_offset_ns(core_period_ns));
+    core_reset_assert();
+    slot_sent[slot].delete();
+    core_reset_release();
+    set_control(1);
+    earlier = batch_log.size();
+    send_slot(slot, 7);
+    expect_no_slot_batch(earlier, '{slot}, "seven entries after a core reset, SMALL_BATCH cleared");
+    send_slot(slot, 1);
+    expect_slot_batches(earlier, '{slot}, '{8}, 1'b0, "eighth entry after a core reset, SMALL_BATCH cleared");
+
+    set_age_limit(32'h0020);
+    drain("small core reset");
+    check_counters(STALLS_IGNORED);
+  endtask
+
+  // Sustained workload of test_workload with SMALL_BATCH set
+  task automatic test_small_rate();
+    localparam int GROUPS = 64;
+    localparam int WARMUP_CYCLES = 3000;
+    localparam int WINDOW_CYCLES = 16384;
+    int slot_order [8][$];
+    int bank_order[$];
+    int groups[$];
+    logic [31:0] idle_start;
+    logic [31:0] idle_end;
+    logic [31:0] stalls;
+    longint handshakes_start;
+    longint beats_start;
+    longint window_handshakes;
+    longint window_beats;
+    int stall_total;
+    real rate;
+
+    set_group_base(15'(rand32()));
+    set_age_limit(32'h0800);
+
+    // four endpoints in four banks per group, every endpoint in exactly one group
+    for (int b = 0; b < 8; b++) begin
+      int order[$];
+      shuffled_slots(order);
+      slot_order[b] = order;
+    end
+    for (int g = 0; g < GROUPS; g++) begin
+      int endpoints[$];
+      if (g % 2 == 0) begin
+        shuffled_slots(bank_order);
+        bank_order = bank_order.find(x) with (x < 8);
+      end
+      for (int j = 0; j < 4; j++) begin
+        int bank;
+        bank = bank_order[4 * (g % 2) + j];
+        endpoints.push_back(endpoint_of(slot_order[bank][g / 2], bank));
+      end
+      program_list((g * 37 + 5) % NUM_GROUPS, ((g % 4) << 8) | (16 + g / 4), endpoints);
+      groups.push_back((g * 37 + 5) % NUM_GROUPS);
+    end
+
+    set_control(CONTROL_SMALL);
+    ready_percent = 100;
+    offer_percent = 100;
+    feed_groups = groups;
+    feed_in_order = 1'b0;
+    feeding = 1'b1;
+    tick(WARMUP_CYCLES);
+
+    read_counter(ADDR_UNIT_COUNTERS + 5, idle_start);
+    handshakes_start = handshakes;
+    beats_start = beat_count;
+    tick(WINDOW_CYCLES);
+    window_handshakes = handshakes - handshakes_start;
+    window_beats = beat_count - beats_start;
+    rate = real'(window_handshakes) / real'(WINDOW_CYCLES);
+    read_counter(ADDR_UNIT_COUNTERS + 5, idle_end);
+    feeding = 1'b0;
+
+    $display("FIGURE small_batch_updates_per_cycle %0.4f", rate);
+    stall_total = 0;
+    for (int b = 0; b < 8; b++) begin
+      read_counter(ADDR_BANK_COUNTERS + 16'(8 * b + 4), stalls);
+      stall_total += int'(stalls);
+    end
+    info($sformatf("%0d handshakes and %0d beats in %0d cycles, egress idle counter %0d then %0d, %0d stall cycles",
+                   window_handshakes, window_beats, WINDOW_CYCLES, idle_start, idle_end, stall_total));
+    check(idle_end == idle_start, $sformatf("egress idle counter moved by %0d in the window", idle_end - idle_start));
+    check(rate >= 1.0, $sformatf("small_batch_updates_per_cycle %0.4f is below 1.0", rate));
+
+    drain("small rate");
     check_counters(STALLS_IGNORED);
   endtask
 
@@ -2819,7 +3313,9 @@
 
     bring_up();
     if (!(test_name inside {"workload", "burst", "hot_group", "tables", "duplicates", "age", "errors", "core_reset",
-                            "reg_reset", "reset_xfer", "config", "random", "age_phase", "idle_count"})) begin
+                            "reg_reset", "reset_xfer", "config", "random", "age_phase", "idle_count",
+                            "small_seal", "small_fill", "small_traffic", "small_reg_reset", "small_core_reset",
+                            "small_rate"})) begin
       fail($sformatf("unknown test '%s'", test_name));
     end
     started = 1'b1;
@@ -2919,6 +3415,54 @@
       finish_run();
     end
   end
+
+  initial begin
+    wait (started);
+    if (test_name == "small_seal") begin
+      test_small_seal();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "small_fill") begin
+      test_small_fill();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "small_traffic") begin
+      test_small_traffic();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "small_reg_reset") begin
+      test_small_reg_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "small_core_reset") begin
+      test_small_core_reset();
+      finish_run();
+    end
+  end
+
+  initial begin
+    wait (started);
+    if (test_name == "small_rate") begin
+      test_small_rate();
+      finish_run();
+    end
+  end
 
   initial begin
     wait (started);
