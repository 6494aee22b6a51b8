--- a/rtl/slc_hold_match.sv
+++ b/rtl/slc_hold_match.sv
@@ -17,11 +17,25 @@
 
   logic       newest_valid;
   logic [8:0] newest_bank_set;
+  logic [3:0] newest_tag_low;
 
-  // pending misses of the entering record's set
+  // identifier bits 12:9 of the entering record, of each pending miss and of each window record
+  logic [3:0]                   enter_group;
+  logic [7:0][3:0]              tracker_group;
+  logic [WINDOW_DEPTH-1:0][3:0] entry_group;
+
+  assign enter_group = enter_tag_low[3:0];
+  for (genvar t = 0; t < 8; t++) begin : g_tracker_group
+    assign tracker_group[t] = tracker_tag_low[t][3:0];
+  end
+  for (genvar e = 0; e < WINDOW_DEPTH; e++) begin : g_entry_group
+    assign entry_group[e] = entry_tag_low[e][3:0];
+  end
+
+  // pending misses of the entering record's group: set and identifier bits 12:9
   always_comb begin
     for (int t = 0; t < 8; t++)
-      enter_hold[t] = tracker_pending[t] & (tracker_bank_set[t] == enter_bank_set);
+      enter_hold[t] = tracker_pending[t] & (tracker_bank_set[t] == enter_bank_set) & (tracker_group[t] == enter_group);
   end
 
   // newest miss
@@ -35,13 +49,14 @@
   always_ff @(posedge clk) begin
     if (enter_allocated) begin
       newest_bank_set <= enter_bank_set;
+      newest_tag_low <= enter_group;
     end
   end
 
-  // every record of the newest miss's set, older ones included, sits out one select cycle
+  // every record of the newest miss's group, older ones included, sits out one select cycle
   always_comb begin
     for (int e = 0; e < WINDOW_DEPTH; e++)
-      newest_match[e] = newest_valid & (entry_bank_set[e] == newest_bank_set);
+      newest_match[e] = newest_valid & (entry_bank_set[e] == newest_bank_set) & (entry_group[e] == newest_tag_low);
   end
 
 endmodule
