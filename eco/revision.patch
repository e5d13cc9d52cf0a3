--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -30,6 +30,9 @@
 
     localparam logic [31:0] ID_VALUE = 32'h4642_5347;
 
+    // STATUS.REVISION: the release as two BCD digits (release 1.3)
+    localparam logic [7:0]  REVISION = 8'h13;
+
     logic        request_sync;
     logic [1:0]  access_stage;
     logic        take;
@@ -57,7 +60,7 @@
         local_read = 1'b1;
         case (access_address)
             10'd0: local_value = ID_VALUE;
-            10'd1: local_value = {28'd0, holding, active_bank, armed, running};
+            10'd1: local_value = {16'd0, REVISION, 4'd0, holding, active_bank, armed, running};
             10'd2: local_value = epoch_count;
             10'd3: local_value = offgrid_count;
             10'd4: local_value = dropped_count;
