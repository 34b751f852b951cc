--- a/rtl/bank_slice.sv
+++ b/rtl/bank_slice.sv
@@ -30,6 +30,7 @@
   input  logic         commit_read_valid,
   input  logic [3:0]   commit_read_bank,
   input  logic [7:0]   commit_read_set,
+  input  logic         commit_first,
   output logic         commit_read_grant,
 
   // LOADS
@@ -49,6 +50,7 @@
   logic         fill_here;
   logic         commit_read_here;
   logic [1:0]   load_here;
+  logic         commit_read_keeps;
   logic         load_blocked;
   logic         macro_enable;
   logic         macro_write;
@@ -72,8 +74,16 @@
   assign fill_grant = fill_here && !commit_write_here && !evict_here;
   assign commit_read_grant = commit_read_here && !commit_write_here && !evict_here && !fill_here && !fill_pending;
 
+  // COMMIT READ AGAINST LOADS
+  // A load takes the bank from a commit read unless the way's commits have lost twice running. The grant
+  // above stays the base's: the commit control masks it once for all banks, so that the loads' late
+  // requests reach only this bank's load block and address select. A load is granted only where it
+  // asks, so the load block takes the commit read with commit_first alone, and the address select
+  // keeps the commit read's set while commit_first is set or no load asks for the bank.
+  assign commit_read_keeps = commit_first || !(load_here[0] || load_here[1]);
+
   // LOAD ARBITRATION
-  assign load_blocked = commit_write_here || evict_here || fill_here || commit_read_here || fill_pending;
+  assign load_blocked = commit_write_here || evict_here || fill_here || (commit_read_here && commit_first) || fill_pending;
   assign load_grant[0] = load_here[0] && !load_blocked && !(load_here[1] && load1_first);
   assign load_grant[1] = load_here[1] && !load_blocked && !(load_here[0] && !load1_first);
 
@@ -92,7 +102,7 @@
       macro_address = evict_set;
     end else if (fill_here) begin
       macro_address = fill_set;
-    end else if (commit_read_here) begin
+    end else if (commit_read_here && commit_read_keeps) begin
       macro_address = commit_read_set;
     end else if (load_here[1] && (!load_here[0] || load1_first)) begin
       macro_address = load_set[1];
--- a/rtl/swiftlet_stb.sv
+++ b/rtl/swiftlet_stb.sv
@@ -214,10 +214,17 @@
   logic [15:0]             bank_evict_grant;
   logic [15:0]             bank_fill_grant;
   logic [15:0]             bank_commit_read_grant;
+  logic                    commit_read_won;
+  logic                    commit_read_yield;
+  logic                    commit_read_lost;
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
@@ -571,6 +578,7 @@
       .commit_read_valid (commit_read_valid),
       .commit_read_bank  (commit_read_bank),
       .commit_read_set   (commit_read_set),
+      .commit_first      (commit_first[bank / 4]),
       .commit_read_grant (bank_commit_read_grant[bank]),
       .load_valid        (load_bank_valid),
       .load_bank         (load_bank_index),
@@ -592,7 +600,36 @@
 
   assign evict_grant = |bank_evict_grant;
   assign fill_grant = |bank_fill_grant;
-  assign commit_read_grant = |bank_commit_read_grant;
+  assign commit_read_won = |bank_commit_read_grant;
+
+  // COMMIT READ YIELD
+  // Computed once from registers: a load port asks for the read's bank and the read's way has not lost
+  // twice running. It masks the banks' grant OR, and a read that the bank would have granted but that
+  // yields is a loss for the way.
+  assign commit_read_yield = !commit_first[commit_read_bank[3:2]]
+    && ((load_bank_valid[0] && (load_bank_index[0] == commit_read_bank))
+     || (load_bank_valid[1] && (load_bank_index[1] == commit_read_bank)));
+  assign commit_read_grant = commit_read_won && !commit_read_yield;
+  assign commit_read_lost = commit_read_won && commit_read_yield;
+
+  // COMMIT PRIORITY PER WAY
+  // At a count of two the commit read takes the bank and no loss is reported, so the count stops there
+  // without a compare, and its upper bit alone feeds the way's arbiters from a flop.
+  always_ff @(posedge clk) begin
+    for (int way = 0; way < 4; way++) begin
+      if (!core_rst_n) begin
+        commit_lost[way] <= 2'd0;
+      end else if (commit_read_grant && (commit_read_bank[3:2] == 2'(way))) begin
+        commit_lost[way] <= 2'd0;
+      end else if (commit_read_lost && (commit_read_bank[3:2] == 2'(way))) begin
+        commit_lost[way] <= commit_lost[way] + 2'd1;
+      end
+    end
+  end
+
+  for (genvar way = 0; way < 4; way++) begin : g_way
+    assign commit_first[way] = commit_lost[way][1];
+  end
 
   // READ SELECT
   read_select u_read_select (
