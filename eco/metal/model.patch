--- a/tb/slc_ref_model.sv
+++ b/tb/slc_ref_model.sv
@@ -790,9 +790,9 @@
     bit quiet;
     word = int'(addr[11:2]);
     last_read_data = int'(data);
-    if (word > 13) begin
+    if (word > 13 || word == 7) begin
       if (resp != 2'b10 || data != 0)
-        fail($sformatf("read of unmapped %03h answered %0d data %0h, expected SLVERR and 0", addr, resp, data));
+        fail($sformatf("read of unmapped or write-only %03h answered %0d data %0h, expected SLVERR and 0", addr, resp, data));
       return;
     end
     if (resp != 2'b00)
@@ -827,8 +827,6 @@
            fail($sformatf("DESC_DATA_LO reads %0h, expected %0h", data, c_dlo));
       6: if (data != c_dhi)
            fail($sformatf("DESC_DATA_HI reads %0h, expected %0h", data, c_dhi));
-      7: if (data != 0)
-           fail($sformatf("DESC_COMMIT reads %0h", data));
       8: if (quiet && data != 32'(cnt_hit))
            fail($sformatf("HIT_COUNT reads %0d, expected %0d", data, cnt_hit));
       9: if (quiet && data != 32'(cnt_miss))
@@ -845,6 +843,11 @@
     endcase
   endtask
 
+  // STATUS and the six counters
+  function automatic bit read_only(int word);
+    return word == 1 || (word >= 8 && word <= 13);
+  endfunction
+
   // write taken on both channels
   task automatic on_write();
     int word;
@@ -906,9 +909,9 @@
     end
     wr_taken = 0;
     main_side = (wr_kind == 0 || wr_kind == 3 || wr_kind == 7);
-    if (wr_kind == 14) begin
+    if (wr_kind == 14 || read_only(wr_kind)) begin
       if (b_resp_q != 2'b10)
-        fail($sformatf("write to unmapped %03h answered %0d, expected SLVERR", aw_addr_q, b_resp_q));
+        fail($sformatf("write to unmapped or read-only %03h answered %0d, expected SLVERR", aw_addr_q, b_resp_q));
     end else if (b_resp_q != 2'b00)
       fail($sformatf("write to %03h answered %0d", aw_addr_q, b_resp_q));
     waited = (b_first - wr_h) / 2;
