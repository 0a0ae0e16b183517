--- a/model/yalu_model.sv
+++ b/model/yalu_model.sv
@@ -63,9 +63,20 @@
     int unsigned age_seals [8];
     int unsigned endpoint_received [NUM_ENDPOINTS];
 
+    // SMALL-BATCH MODE
+    bit small_batch;
+    bit mode_changing;
+    longint mode_cycle;
+    bit batch_from_before;
+    int unsigned mixed_batches;
+
     function new();
       group_base = '0;
       problem = "";
+      small_batch = 1'b0;
+      mode_changing = 1'b0;
+      mode_cycle = -1;
+      mixed_batches = 0;
       for (int g = 0; g < NUM_GROUPS; g++) begin
         group_table[g] = '0;
         group_known[g] = 1'b0;
@@ -104,6 +115,7 @@
         endpoint_received[e] = 0;
       end
       tag_seen.delete();
+      batch_from_before = 1'b0;
       updates = 0;
       misses = 0;
       list_errors = 0;
@@ -212,6 +224,7 @@
         end
       end
       if (chosen < 0) return 1'b0;
+      if (pending[endpoint][chosen].cycle <= mode_cycle) batch_from_before = 1'b1;
       pending[endpoint][chosen].received++;
       received[endpoint % 8]++;
       endpoint_received[endpoint]++;
@@ -230,6 +243,41 @@
       batches++;
       if (aged) age_seals[endpoint % 8]++;
       else full_seals[endpoint % 8]++;
+      batch_from_before = 1'b0;
+    endfunction
+
+    // SEAL SIZE
+    // A CONTROL write that changes SMALL_BATCH is marked at its start and at its
+    // acknowledge. A batch that holds an entry accepted before the acknowledge may have
+    // been sealed in either mode, or may have taken its last append after the change with
+    // up to seven entries from before it.
+    function void mode_write_start(bit value, longint cycle);
+      if (value != small_batch) begin
+        small_batch = value;
+        mode_changing = 1'b1;
+        mode_cycle = cycle;
+      end
+    endfunction
+
+    function void mode_write_done(longint cycle);
+      if (mode_changing) mode_cycle = cycle;
+      mode_changing = 1'b0;
+    endfunction
+
+    function int seal_size();
+      return small_batch ? 4 : 8;
+    endfunction
+
+    function string batch_problem(int size, bit aged);
+      if (mode_changing || batch_from_before) begin
+        mixed_batches++;
+        if (aged && size >= 8) return $sformatf("was sealed by age with %0d entries", size);
+        if (!aged && size < 4) return $sformatf("was sealed by size with %0d entries", size);
+      end else begin
+        if (aged && size >= seal_size()) return $sformatf("was sealed by age with %0d entries, SMALL_BATCH %0d", size, small_batch);
+        if (!aged && size != seal_size()) return $sformatf("was sealed by size with %0d entries, SMALL_BATCH %0d", size, small_batch);
+      end
+      return "";
     endfunction
 
     // DRAIN STATE
