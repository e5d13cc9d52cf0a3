--- a/rtl/register_bank.sv
+++ b/rtl/register_bank.sv
@@ -30,8 +30,8 @@
 
     localparam logic [31:0] ID_VALUE = 32'h4642_5347;
 
-    // STATUS.REVISION: the release as two BCD digits (release 1.3)
-    localparam logic [7:0]  REVISION = 8'h13;
+    // STATUS.REVISION: the release as two BCD digits (release 1.4)
+    localparam logic [7:0]  REVISION = 8'h14;
 
     logic        request_sync;
     logic [1:0]  access_stage;
