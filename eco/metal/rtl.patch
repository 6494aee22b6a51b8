--- a/rtl/slc_config_regs.sv
+++ b/rtl/slc_config_regs.sv
@@ -66,6 +66,7 @@
   logic        write_ctrl;
   logic        write_base_high;
   logic        write_desc_commit;
+  logic        write_read_only;
   logic        command;
   logic        command_request;
   logic        command_ack;
@@ -81,7 +82,8 @@
   assign write_ctrl = write_address == CTRL;
   assign write_base_high = write_address == BASE_HI;
   assign write_desc_commit = write_address == DESC_COMMIT;
-  assign write_error = write_address > DROP_COUNT;
+  assign write_read_only = write_address == STATUS || (write_address >= HIT_COUNT && write_address <= DROP_COUNT);
+  assign write_error = write_address > DROP_COUNT || write_read_only;
   assign command = (|write_strobe) & (write_ctrl | write_base_high | write_desc_commit);
   assign command_request = (write_ctrl & ctrl_request) | (write_base_high & base_request) | (write_desc_commit & desc_request);
   assign command_ack = (write_ctrl & ctrl_ack) | (write_base_high & base_ack) | (write_desc_commit & desc_ack);
@@ -199,7 +201,7 @@
       DESC_INDEX:       read_data = {22'b0, desc_index};
       DESC_DATA_LO:     read_data = desc_data_low;
       DESC_DATA_HI:     read_data = desc_data_high;
-      DESC_COMMIT:      read_data = '0;
+      DESC_COMMIT:      read_error = 1'b1;
       HIT_COUNT:        read_data = hit_count;
       MISS_COUNT:       read_data = miss_count;
       FILL_COUNT:       read_data = fill_count;
