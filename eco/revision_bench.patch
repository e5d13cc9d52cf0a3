--- a/tb/fayette_tb_pkg.sv
+++ b/tb/fayette_tb_pkg.sv
@@ -45,6 +45,9 @@
     localparam int STATUS_BANK    = 2;
     localparam int STATUS_HOLDING = 3;
 
+    // STATUS bits 15:8 from release 1.3, the release in two BCD digits
+    localparam logic [7:0] REVISION = 8'h13;
+
     // Interface section 4.2
     localparam logic [3:0] OPCODE_WRITE    = 4'd1;
     localparam logic [3:0] OPCODE_ARM      = 4'd2;
--- a/tb/fayette_tb.sv
+++ b/tb/fayette_tb.sv
@@ -315,6 +315,8 @@
             return;
         apb_done      = 1;
         apb_done_time = $realtime;
+        if (!write && address[11:2] == ADDR_STATUS[11:2] && apb_error === 1'b0)
+            check_status_fields(address, apb_rdata);
         @(negedge clk_apb);
         if (rst_apb_n === 1'b1)
             apb_release_bus();
@@ -354,6 +356,14 @@
     // STATUS and counters
     // ========================================================================
 
+    // Judged on every STATUS read that completes without apb_pslverr
+    function automatic void check_status_fields(logic [11:0] address, logic [31:0] status);
+        if (status[15:8] !== REVISION)
+            fail($sformatf("STATUS (%03h) reads %08h: REVISION is %02h, %02h expected", address, status, status[15:8], REVISION));
+        if (status[31:16] !== '0 || status[7:4] !== '0)
+            fail($sformatf("STATUS (%03h) reads %08h: reserved bits set", address, status));
+    endfunction
+
     // armed and holding: 1 or 0 to judge, -1 to leave unjudged
     task automatic check_status(int armed, int holding, string what);
         logic [31:0] status;
@@ -364,8 +374,6 @@
         if (!apb_done || apb_error)
             return;
         settled = last_epoch == epoch_before && (last_epoch < 0 || issued > last_epoch + 8);
-        if (status[31:4] !== '0)
-            fail($sformatf("%s: STATUS %08h has reserved bits set", what, status));
         if (armed >= 0 && status[STATUS_ARMED] !== armed[0])
             fail($sformatf("%s: STATUS.armed is %b, %0d expected", what, status[STATUS_ARMED], armed));
         if (holding >= 0 && status[STATUS_HOLDING] !== holding[0])
@@ -557,8 +565,6 @@
         if (swap >= 0 && epoch_status[STATUS_ARMED] !== swap[0])
             fail($sformatf("%s: STATUS.armed read %b before the epoch, the model expects a swap of %0d",
                            what, epoch_status[STATUS_ARMED], swap));
-        if (epoch_status[31:4] !== '0)
-            fail($sformatf("%s: STATUS %08h has reserved bits set", what, epoch_status));
         if (previous < 0 || at_edge - STATUS_LEAD > previous + 8) begin
             if (epoch_status[STATUS_RUNNING] !== was_running)
                 fail($sformatf("%s: STATUS.running read %b before the epoch, %b expected", what, epoch_status[STATUS_RUNNING], was_running));
@@ -1290,6 +1296,7 @@
         logic [11:0] unmapped[10] = '{12'h014, 12'h018, 12'h0fc, 12'h0f8, 12'h140, 12'h144, 12'h200, 12'h7fc, 12'h800, 12'hffc};
         logic [11:0] read_only[5] = '{ADDR_ID, ADDR_STATUS, ADDR_EPOCH_COUNT, ADDR_OFFGRID_COUNT, ADDR_DROPPED_COUNT};
         logic [31:0] data;
+        logic [31:0] status_before;
         logic [31:0] stream[$];
         int          arm;
         int          dropped;
@@ -1300,7 +1307,7 @@
         // Reset values; the address bits below the word are not decoded
         for (int low = 0; low < 4; low++)
             apb_expect(ADDR_ID + 12'(low), ID_VALUE, "ID");
-        apb_expect(ADDR_STATUS, 32'h0, "STATUS after reset");
+        check_status(0, 0, "after reset");
         check_counters("after reset", 0);
         for (int g = 0; g < 4; g++)
             for (int n = 0; n < 4; n++)
@@ -1317,7 +1324,7 @@
             for (int n = 0; n < 4; n++)
                 apb_expect(crosspoint_address(g, n), 32'h0, "a crosspoint after writes to other addresses");
         apb_expect(ADDR_ID, ID_VALUE, "ID after a write");
-        apb_expect(ADDR_STATUS, 32'h0, "STATUS after a write");
+        check_status(0, 0, "after writes to read-only registers");
         check_counters("after writes to read-only registers", 0);
 
         // Every crosspoint holds its own pattern
@@ -1363,6 +1370,17 @@
         wait_host_stall(base, "commands behind the ARM");
         check_status(1, 1, "commands behind the ARM");
 
+        // A STATUS write of every bit inverted, with armed and holding set
+        apb_read(ADDR_STATUS, status_before);
+        apb_transfer(1, ADDR_STATUS, ~status_before);
+        if (!apb_done)
+            fail("STATUS write did not complete");
+        else if (apb_error !== 1'b1 || apb_rdata !== '0)
+            fail($sformatf("STATUS write returned apb_pslverr %b and apb_prdata %08h, 1 and 00000000 expected", apb_error, apb_rdata));
+        apb_read(ADDR_STATUS, data);
+        if (data !== status_before)
+            fail($sformatf("STATUS reads %08h after a write of %08h, %08h before it", data, ~status_before, status_before));
+
         run_events(0);
         wait_host_drained("commands released by the swap");
         wait_core_cycles(4 * FRAME_CYCLES);
