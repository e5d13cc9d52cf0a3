--- a/rtl/beacon_group.sv
+++ b/rtl/beacon_group.sv
@@ -140,7 +140,7 @@
 
         sram_256x64 u_sram (
             .clk      (clk_core),
-            .enable   (mem_enable),
+            .enable   (mem_enable & ~scan_en),
             .write    (mem_write),
             .read     (mem_read),
             .address  (mem_address),
@@ -187,7 +187,7 @@
 
     sram_256x32 u_message_sram (
         .clk      (clk_core),
-        .enable   (message_enable),
+        .enable   (message_enable & ~scan_en),
         .write    (message_write),
         .read     (message_mem_read),
         .address  (message_address),
@@ -230,7 +230,7 @@
 
     sram_256x32 u_schedule_sram (
         .clk      (clk_core),
-        .enable   (schedule_enable),
+        .enable   (schedule_enable & ~scan_en),
         .write    (schedule_write),
         .read     (schedule_mem_read),
         .address  (schedule_address),
