--- a/tb/fayette_tb_pkg.sv
+++ b/tb/fayette_tb_pkg.sv
@@ -46,7 +46,7 @@
     localparam int STATUS_HOLDING = 3;
 
     // STATUS bits 15:8 from release 1.3, the release in two BCD digits
-    localparam logic [7:0] REVISION = 8'h13;
+    localparam logic [7:0] REVISION = 8'h14;
 
     // Interface section 4.2
     localparam logic [3:0] OPCODE_WRITE    = 4'd1;
