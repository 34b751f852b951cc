--- a/rtl/bank_slice.sv
+++ b/rtl/bank_slice.sv
@@ -30,7 +30,9 @@
   input  logic         commit_read_valid,
   input  logic [3:0]   commit_read_bank,
   input  logic [7:0]   commit_read_set,
+  input  logic         commit_first,
   output logic         commit_read_grant,
+  output logic         commit_read_lost,
 
   // LOADS
   input  logic [1:0]   load_valid,
@@ -49,6 +51,8 @@
   logic         fill_here;
   logic         commit_read_here;
   logic [1:0]   load_here;
+  logic         bank_held;
+  logic         commit_read_yields;
   logic         load_blocked;
   logic         macro_enable;
   logic         macro_write;
@@ -70,10 +74,17 @@
   // FIXED PRIORITY
   assign evict_grant = evict_here && !commit_write_here;
   assign fill_grant = fill_here && !commit_write_here && !evict_here;
-  assign commit_read_grant = commit_read_here && !commit_write_here && !evict_here && !fill_here && !fill_pending;
+  assign bank_held = commit_write_here || evict_here || fill_here || fill_pending;
+
+  // COMMIT READ AGAINST LOADS
+  // A load takes the bank from a commit read unless the way's commits have lost twice running. Only a
+  // read refused by a load alone is reported as lost.
+  assign commit_read_yields = !commit_first && (load_here[0] || load_here[1]);
+  assign commit_read_grant = commit_read_here && !bank_held && !commit_read_yields;
+  assign commit_read_lost = commit_read_here && !bank_held && commit_read_yields;
 
   // LOAD ARBITRATION
-  assign load_blocked = commit_write_here || evict_here || fill_here || commit_read_here || fill_pending;
+  assign load_blocked = bank_held || (commit_read_here && !commit_read_yields);
   assign load_grant[0] = load_here[0] && !load_blocked && !(load_here[1] && load1_first);
   assign load_grant[1] = load_here[1] && !load_blocked && !(load_here[0] && !load1_first);
 
@@ -92,7 +103,7 @@
       macro_address = evict_set;
     end else if (fill_here) begin
       macro_address = fill_set;
-    end else if (commit_read_here) begin
+    end else if (commit_read_here && !commit_read_yields) begin
       macro_address = commit_read_set;
     end else if (load_here[1] && (!load_here[0] || load1_first)) begin
       macro_address = load_set[1];
--- a/rtl/swiftlet_stb.sv
+++ b/rtl/swiftlet_stb.sv
@@ -214,10 +214,15 @@
   logic [15:0]             bank_evict_grant;
   logic [15:0]             bank_fill_grant;
   logic [15:0]             bank_commit_read_grant;
+  logic [15:0]             bank_commit_read_lost;
   logic [15:0][1:0]        bank_load_grant;
   logic [15:0][1:0][127:0] bank_load_data;
   logic [15:0][127:0]      bank_evict_data;
 
+  // COMMIT PRIORITY
+  logic [3:0][1:0]         commit_lost;      // counted losses to loads, per way
+  logic [3:0]              commit_first;
+
   // RESET SYNCHRONIZERS
   reset_sync u_core_reset (
     .clk      (clk),
@@ -571,7 +576,9 @@
       .commit_read_valid (commit_read_valid),
       .commit_read_bank  (commit_read_bank),
       .commit_read_set   (commit_read_set),
+      .commit_first      (commit_first[bank / 4]),
       .commit_read_grant (bank_commit_read_grant[bank]),
+      .commit_read_lost  (bank_commit_read_lost[bank]),
       .load_valid        (load_bank_valid),
       .load_bank         (load_bank_index),
       .load_set          (load_bank_set),
@@ -594,6 +601,25 @@
   assign fill_grant = |bank_fill_grant;
   assign commit_read_grant = |bank_commit_read_grant;
 
+  // COMMIT PRIORITY PER WAY
+  // At a count of two the commit read takes the bank and no loss is reported, so the count stops there
+  // without a compare, and its upper bit alone feeds the way's arbiters from a flop.
+  always_ff @(posedge clk) begin
+    for (int way = 0; way < 4; way++) begin
+      if (!core_rst_n) begin
+        commit_lost[way] <= 2'd0;
+      end else if (|bank_commit_read_grant[4*way +: 4]) begin
+        commit_lost[way] <= 2'd0;
+      end else if (|bank_commit_read_lost[4*way +: 4]) begin
+        commit_lost[way] <= commit_lost[way] + 2'd1;
+      end
+    end
+  end
+
+  for (genvar way = 0; way < 4; way++) begin : g_way
+    assign commit_first[way] = commit_lost[way][1];
+  end
+
   // READ SELECT
   read_select u_read_select (
     .bank_load_data (bank_load_data),
