--- a/rtl/core_access.sv
+++ b/rtl/core_access.sv
@@ -20,11 +20,13 @@
   input  logic [7:0]  load_age_limit,
   output logic        load_ack,
   input  logic        control_enable,
+  input  logic        control_small_batch,
 
   // CONFIGURATION
   output logic        ingress_open,
   output logic [14:0] group_base,
   output logic [7:0]  age_limit,
+  output logic        small_batch,
 
   // GROUP TABLE
   output logic        table_request,
@@ -84,6 +86,17 @@
     .q   (enable_synced)
   );
 
+  // The banks take the mode without a reset term, because no append is decided while the
+  // core is in reset.
+  synchronizer #(
+    .STAGES (3),
+    .WIDTH  (1)
+  ) u_small_batch_sync (
+    .clk (clk),
+    .d   (control_small_batch),
+    .q   (small_batch)
+  );
+
   // SHADOW LOAD
   // Both acknowledges have no reset and fall only with their request. One that is up when
   // a core reset starts stays up, so reg_port always sees it and the core never serves
--- a/rtl/queue_bank.sv
+++ b/rtl/queue_bank.sv
@@ -17,6 +17,7 @@
 
   // CONFIGURATION
   input  logic [7:0]  age_limit,          // seal after this many 32-cycle visits, 0 disables
+  input  logic        small_batch,        // seal at four entries
 
   // DRAIN
   output logic        batch_valid,
@@ -595,13 +596,43 @@
     end
   end
 
-  // Seal compare, kept as a small cone beside the macros. It is a module of its own
-  // through mapping, so its output stays a net that the flow gives the ECO margin.
+  // SMALL-BATCH MODE
+  // The mode is registered beside the seal compare, so the wire from core_access stays off
+  // the decision. It loads in every cycle, reset included.
+  logic small_mode;
+
+  always_ff @(posedge clk) begin
+    small_mode <= small_batch;
+  end
+
+  // Seal compare, kept as a small cone beside the macros. Both limits are compared in
+  // full on the next view's index and the mode picks one result in the last gate, so the
+  // index's path is one compare and the select. Each compare and the select are modules
+  // of their own through mapping, because ABC folded the select into the compares, and
+  // shared a gate between the two compares, even with their wires kept.
+  logic seal_full_small;
+  logic seal_full_large;
+
+  seal_compare #(
+    .LIMIT (SMALL_LAST_ENTRY)
+  ) u_compare_small (
+    .index    (index_next),
+    .at_limit (seal_full_small)
+  );
+
   seal_compare #(
     .LIMIT (LAST_ENTRY)
   ) u_compare_large (
     .index    (index_next),
-    .at_limit (seal_full)
+    .at_limit (seal_full_large)
+  );
+
+  seal_select u_seal_select (
+    .select      (small_mode),
+    .select_n    (~small_mode),
+    .set_value   (seal_full_small),
+    .clear_value (seal_full_large),
+    .result      (seal_full)
   );
 
   always_ff @(posedge clk) begin
@@ -700,3 +731,19 @@
   assign at_limit = index >= 3'(LIMIT);
 
 endmodule
+
+// Two-way select of the seal compares, mapped on its own.
+(* keep_hierarchy *)
+module seal_select (
+  input  logic select,
+  input  logic select_n,      // complement of select
+  input  logic set_value,     // taken while select is high
+  input  logic clear_value,
+  output logic result
+);
+
+  // Both polarities come in, so the select maps to one AND-OR gate. The mode flop's
+  // inverted output gives select_n without a gate.
+  assign result = (select & set_value) | (select_n & clear_value);
+
+endmodule
--- a/rtl/reg_port.sv
+++ b/rtl/reg_port.sv
@@ -27,7 +27,8 @@
   output logic [14:0] load_group_base,
   output logic [7:0]  load_age_limit,
   input  logic        load_ack,
-  output logic        control_enable
+  output logic        control_enable,
+  output logic        control_small_batch
 );
 
   typedef enum logic [1:0] {
@@ -79,7 +80,7 @@
   always_comb begin
     local_rdata = '0;
     case (reg_addr)
-      ADDR_CONTROL: local_rdata[0] = control_enable;
+      ADDR_CONTROL: local_rdata[1:0] = {control_small_batch, control_enable};
       ADDR_GROUP_BASE: local_rdata[14:0] = group_base;
       ADDR_AGE_LIMIT: local_rdata[12:0] = age_limit;
       default: local_rdata = '0;
@@ -147,11 +148,12 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       control_enable <= 1'b0;
+      control_small_batch <= 1'b0;
       group_base <= '0;
       age_limit <= AGE_LIMIT_DEFAULT[12:0];
     end else if (config_write) begin
       case (reg_addr)
-        ADDR_CONTROL: control_enable <= reg_wdata[0];
+        ADDR_CONTROL: {control_small_batch, control_enable} <= reg_wdata[1:0];
         ADDR_GROUP_BASE: group_base <= reg_wdata[14:0];
         ADDR_AGE_LIMIT: age_limit <= reg_wdata[12:0];
         default: ;
--- a/rtl/yalu_mbu.sv
+++ b/rtl/yalu_mbu.sv
@@ -94,6 +94,7 @@
   logic [7:0]  load_age_limit;
   logic        load_ack;
   logic        control_enable;
+  logic        control_small_batch;
 
   reg_port u_reg_port (
     .clk             (reg_clk),
@@ -115,13 +116,15 @@
     .load_group_base (load_group_base),
     .load_age_limit  (load_age_limit),
     .load_ack        (load_ack),
-    .control_enable  (control_enable)
+    .control_enable  (control_enable),
+    .control_small_batch (control_small_batch)
   );
 
   // CORE ACCESS
   logic        ingress_open;
   logic [14:0] group_base;
   logic [7:0]  age_limit;
+  logic        small_batch;
   logic [2:0]  count_select;
   logic [31:0] ingress_count;
   logic [31:0] lookup_count;
@@ -157,9 +160,11 @@
     .load_age_limit    (load_age_limit),
     .load_ack          (load_ack),
     .control_enable    (control_enable),
+    .control_small_batch (control_small_batch),
     .ingress_open      (ingress_open),
     .group_base        (group_base),
     .age_limit         (age_limit),
+    .small_batch       (small_batch),
     .table_request     (table_request),
     .table_write       (table_write),
     .table_index       (table_index),
@@ -314,6 +319,7 @@
       .next_select    (next_select[bank]),
       .grant_retire   (grant_retire[bank]),
       .age_limit      (age_limit),
+      .small_batch    (small_batch),
       .batch_valid    (batch_valid[bank]),
       .batch_slot     (batch_slot[bank]),
       .batch_count    (batch_count[bank]),
--- a/rtl/yalu_pkg.sv
+++ b/rtl/yalu_pkg.sv
@@ -6,6 +6,7 @@
   localparam int NUM_SLOTS = 32;
   localparam int BATCH_ENTRIES = 8;
   localparam int LAST_ENTRY = 7;
+  localparam int SMALL_LAST_ENTRY = 3;     // with CONTROL.SMALL_BATCH
   localparam int LANE_FIFO_DEPTH = 6;
   localparam int WINDOW_ENTRIES = 8;
   localparam int NUM_ENGINES = 4;
