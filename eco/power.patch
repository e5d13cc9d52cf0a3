--- a/rtl/beacon_group.sv
+++ b/rtl/beacon_group.sv
@@ -78,6 +78,7 @@
     logic [4:0]                   step_beacon;
     logic [4:0]                   fetch_beacon;
     logic                         step;
+    logic                         slot_cancel;
 
     slot_sequencer u_sequencer (
         .clk                 (clk_core),
@@ -97,7 +98,9 @@
         .line_beacon         (line_beacon),
         .step_beacon         (step_beacon),
         .fetch_beacon        (fetch_beacon),
-        .step                (step)
+        .step                (step),
+        .scan_en             (scan_en),
+        .slot_cancel         (slot_cancel)
     );
 
     // ------------------------------------------------------------------------
@@ -124,6 +127,7 @@
             .test_mode     (test_mode),
             .read_request  (state_read),
             .read_address  (state_read_address),
+            .read_skip     (1'b0),
             .write_request (state_write),
             .write_address (state_write_address),
             .write_data    (state_write_data[word]),
@@ -155,6 +159,7 @@
 
     logic        message_read;
     logic [7:0]  message_read_address;
+    logic        message_skip;
     logic [31:0] message_dout;
     logic        message_enable;
     logic        message_write;
@@ -171,6 +176,7 @@
         .test_mode     (test_mode),
         .read_request  (message_read),
         .read_address  (message_read_address),
+        .read_skip     (message_skip),
         .write_request (1'b0),
         .write_address (8'd0),
         .write_data    (32'd0),
@@ -204,6 +210,7 @@
     logic [7:0]  schedule_address;
     logic [31:0] schedule_data;
     logic        schedule_accept;
+    logic        schedule_skip;
 
     memory_port #(
         .WIDTH (32)
@@ -214,6 +221,7 @@
         .test_mode     (test_mode),
         .read_request  (schedule_read),
         .read_address  (schedule_read_address),
+        .read_skip     (schedule_skip),
         .write_request (1'b0),
         .write_address (8'd0),
         .write_data    (32'd0),
@@ -298,10 +306,14 @@
         .step_oqpsk            (step_oqpsk),
         .message_read          (message_read),
         .message_read_address  (message_read_address),
+        .message_skip          (message_skip),
         .message_data          (message_dout),
         .schedule_read         (schedule_read),
         .schedule_read_address (schedule_read_address),
+        .schedule_skip         (schedule_skip),
         .schedule_data         (schedule_dout),
+        .slot_cancel           (slot_cancel),
+        .schedule_host_write   (schedule_accept),
         .biphase               (biphase),
         .phase_i               (phase_i),
         .phase_q               (phase_q),
--- a/rtl/memory_port.sv
+++ b/rtl/memory_port.sv
@@ -13,6 +13,7 @@
     // Slot accesses
     input  logic             read_request,
     input  logic [7:0]       read_address,
+    input  logic             read_skip,
     input  logic             write_request,
     input  logic [7:0]       write_address,
     input  logic [WIDTH-1:0] write_data,
@@ -32,12 +33,16 @@
 );
 
     logic             slot_access;
+    logic             read_now;
     logic             write_now;
     logic [7:0]       address_next;
     logic [WIDTH-1:0] data_next;
 
-    // Request selection
+    // Request selection. A skipped read still takes its cycle, so that host
+    // writes land in the same cycles as before. The macro is not enabled,
+    // and its output keeps the data of the last read.
     assign slot_access  = read_request | write_request;
+    assign read_now     = read_request & ~read_skip;
     assign host_accept  = host_request & ~slot_access;
     assign write_now    = (write_request & ~read_request) | host_accept;
     assign address_next = read_request ? read_address : (write_request ? write_address : host_address);
@@ -51,9 +56,9 @@
             mem_read    <= 1'b0;
             mem_address <= '0;
         end else begin
-            mem_enable  <= read_request | write_now;
+            mem_enable  <= read_now | write_now;
             mem_write   <= write_now;
-            mem_read    <= read_request;
+            mem_read    <= read_now;
             mem_address <= address_next;
         end
     end
--- a/rtl/slot_sequencer.sv
+++ b/rtl/slot_sequencer.sv
@@ -26,7 +26,12 @@
     output logic [4:0]                   line_beacon,
     output logic [4:0]                   step_beacon,
     output logic [4:0]                   fetch_beacon,
-    output logic                         step
+    output logic                         step,
+
+    // Scan enable of the stage clock gates, and the cut that cancels the
+    // tokens in flight
+    input  logic                         scan_en,
+    output logic                         slot_cancel
 );
 
     logic                          running;
@@ -119,24 +124,143 @@
 
     assign slot_live = slot_valid & ~kill;
 
+    // A cut cancels the tokens of its frame that are in flight
+    assign slot_cancel = |(slot_valid & kill);
+
     // Token pipeline
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
-            slot_valid      <= '0;
-            slot_address    <= '0;
-            slot_write_back <= '0;
-            slot_step       <= '0;
-            slot_satellite  <= '0;
-            slot_first      <= '0;
-            slot_last       <= '0;
+            slot_valid <= '0;
         end else begin
-            slot_valid      <= {slot_live[SLOT_AGES-2:0], state_read};
-            slot_address    <= {slot_address[AGE_FETCH-1:0], state_read_address};
-            slot_write_back <= {slot_write_back[AGE_STEP-1:0], ({1'b0, path_next} >= replay_next)};
-            slot_step       <= {slot_step[AGE_STEP-1:0], (frame_index_next == 10'd0)};
-            slot_satellite  <= {slot_satellite[AGE_ACCUMULATE-1:0], path_next[1:0]};
-            slot_first      <= {slot_first[AGE_ACCUMULATE-1:0], (path_next[6:2] == 5'd0)};
-            slot_last       <= {slot_last[AGE_COPY-1:0], (path_next == 7'd127)};
+            slot_valid <= {slot_live[SLOT_AGES-2:0], state_read};
+        end
+    end
+
+    // Each slot's address, write-back and step flags, satellite and first
+    // and last marks move one age a cycle beside its token, and are read
+    // only at an age where the token is valid. A stage must therefore load
+    // whenever the token that moves into it is live (stage 0 with the read
+    // request, stage k with the live token of age k - 1), and what it loads
+    // in other cycles is never read. A slot's token stands at every second
+    // age, so the stages are gated in two groups, each opened by any token
+    // that moves into one of its stages: stage 0 and the even ages load in
+    // the cycles of the read requests, the odd ages in the cycles between.
+    logic [SLOT_AGES-1:0] stage_load;
+    logic                 load_even;
+    logic                 load_odd;
+    logic                 even_clk;
+    logic                 odd_clk;
+
+    assign stage_load = {slot_live[SLOT_AGES-2:0], state_read};
+
+    always_comb begin
+        load_even = 1'b0;
+        load_odd  = 1'b0;
+        for (int age = 0; age < SLOT_AGES; age++) begin
+            if (age % 2 == 0) begin
+                load_even = load_even | stage_load[age];
+            end else begin
+                load_odd = load_odd | stage_load[age];
+            end
+        end
+    end
+
+    clock_gate u_even_gate (
+        .clk       (clk),
+        .enable    (load_even),
+        .scan_en   (scan_en),
+        .gated_clk (even_clk)
+    );
+
+    clock_gate u_odd_gate (
+        .clk       (clk),
+        .enable    (load_odd),
+        .scan_en   (scan_en),
+        .gated_clk (odd_clk)
+    );
+
+    // Next value of every stage
+    logic [AGE_FETCH:0][7:0]       slot_address_next;
+    logic [AGE_STEP:0]             slot_write_back_next;
+    logic [AGE_STEP:0]             slot_step_next;
+    logic [AGE_ACCUMULATE:0][1:0]  slot_satellite_next;
+    logic [AGE_ACCUMULATE:0]       slot_first_next;
+    logic [AGE_COPY:0]             slot_last_next;
+
+    assign slot_address_next    = {slot_address[AGE_FETCH-1:0], state_read_address};
+    assign slot_write_back_next = {slot_write_back[AGE_STEP-1:0], ({1'b0, path_next} >= replay_next)};
+    assign slot_step_next       = {slot_step[AGE_STEP-1:0], (frame_index_next == 10'd0)};
+    assign slot_satellite_next  = {slot_satellite[AGE_ACCUMULATE-1:0], path_next[1:0]};
+    assign slot_first_next      = {slot_first[AGE_ACCUMULATE-1:0], (path_next[6:2] == 5'd0)};
+    assign slot_last_next       = {slot_last[AGE_COPY-1:0], (path_next == 7'd127)};
+
+    for (genvar age = 0; age < SLOT_AGES; age++) begin : g_stage
+        logic stage_clk;
+
+        assign stage_clk = (age % 2 == 0) ? even_clk : odd_clk;
+
+        if (age <= AGE_FETCH) begin : g_address
+            logic [7:0] address;
+
+            always_ff @(posedge stage_clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    address <= '0;
+                end else begin
+                    address <= slot_address_next[age];
+                end
+            end
+
+            assign slot_address[age] = address;
+        end
+
+        if (age <= AGE_STEP) begin : g_flags
+            logic write_back;
+            logic step_flag;
+
+            always_ff @(posedge stage_clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    write_back <= 1'b0;
+                    step_flag  <= 1'b0;
+                end else begin
+                    write_back <= slot_write_back_next[age];
+                    step_flag  <= slot_step_next[age];
+                end
+            end
+
+            assign slot_write_back[age] = write_back;
+            assign slot_step[age]       = step_flag;
+        end
+
+        if (age <= AGE_ACCUMULATE) begin : g_satellite
+            logic [1:0] satellite;
+            logic       first;
+
+            always_ff @(posedge stage_clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    satellite <= '0;
+                    first     <= 1'b0;
+                end else begin
+                    satellite <= slot_satellite_next[age];
+                    first     <= slot_first_next[age];
+                end
+            end
+
+            assign slot_satellite[age] = satellite;
+            assign slot_first[age]     = first;
+        end
+
+        if (age <= AGE_COPY) begin : g_last
+            logic last;
+
+            always_ff @(posedge stage_clk or negedge rst_n) begin
+                if (!rst_n) begin
+                    last <= 1'b0;
+                end else begin
+                    last <= slot_last_next[age];
+                end
+            end
+
+            assign slot_last[age] = last;
         end
     end
 
--- a/rtl/chip_generator.sv
+++ b/rtl/chip_generator.sv
@@ -30,11 +30,18 @@
     // Message and schedule macros
     output logic                     message_read,
     output logic [7:0]               message_read_address,
+    output logic                     message_skip,
     input  logic [31:0]              message_data,
     output logic                     schedule_read,
     output logic [7:0]               schedule_read_address,
+    output logic                     schedule_skip,
     input  logic [31:0]              schedule_data,
 
+    // Events after which held schedule words may be stale: a cut that
+    // cancels slots in flight, and a host write of the schedule
+    input  logic                     slot_cancel,
+    input  logic                     schedule_host_write,
+
     // Chips and phases of both branches
     output logic                     biphase,
     output logic [4:0]               phase_i,
@@ -133,29 +140,113 @@
     assign schedule_read         = step_live | fetch_live;
     assign schedule_read_address = step_live ? {step_beacon, 3'd0} : {fetch_beacon, 3'd1};
 
+    // The window's last word is read again only where it lies past the first
+    // one. Otherwise the macro's output still holds the first word, read in
+    // the cycle before with no access between.
+    assign message_skip = ~step_live & fetch_live & (high_word_fetch == window_fetch[7:5]);
+
+    // Schedule words 0 and 1 are the same for a beacon's four satellite
+    // slots. Each is held from its last read with the beacon it belongs to,
+    // and a read of a held word is skipped: the request still takes its
+    // cycle, and the macro is not enabled. Word 1 (the spreading code) is
+    // read only for an OQPSK beacon, since a biphase-L beacon never uses
+    // it. A cut that cancels slots in flight and a host write of the
+    // schedule end what is held, so that the next slot reads again.
+    logic       word0_held;
+    logic       word1_held;
+    logic [4:0] word0_beacon;
+    logic [4:0] word1_beacon;
+    logic       word0_hit;
+    logic       word1_hit;
+    logic       word0_read;
+    logic       word1_read;
+    logic [1:0] word0_pending;
+    logic [1:0] word1_pending;
+
+    assign word0_hit     = word0_held & (word0_beacon == step_beacon);
+    assign word1_hit     = ~oqpsk_fetch | (word1_held & (word1_beacon == fetch_beacon));
+    assign word0_read    = step_live & ~word0_hit;
+    assign word1_read    = ~step_live & fetch_live & ~word1_hit;
+    assign schedule_skip = step_live ? word0_hit : (fetch_live & word1_hit);
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            word0_held   <= 1'b0;
+            word1_held   <= 1'b0;
+            word0_beacon <= '0;
+            word1_beacon <= '0;
+        end else if (slot_cancel || schedule_host_write) begin
+            word0_held   <= 1'b0;
+            word1_held   <= 1'b0;
+        end else begin
+            if (word0_read) begin
+                word0_held   <= 1'b1;
+                word0_beacon <= step_beacon;
+            end
+            if (word1_read) begin
+                word1_held   <= 1'b1;
+                word1_beacon <= fetch_beacon;
+            end
+        end
+    end
+
+    // A read's data is on the macro's output two cycles after its request
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            word0_pending <= '0;
+            word1_pending <= '0;
+        end else begin
+            word0_pending <= {word0_pending[0], word0_read};
+            word1_pending <= {word1_pending[0], word1_read};
+        end
+    end
+
     // Read data straight from the macros
     slot_register #(
-        .WIDTH (97)
+        .WIDTH (87)
     ) u_low (
         .clk     (clk),
         .rst_n   (rst_n),
         .scan_en (scan_en),
         .load    (low_load),
         .d       ({oqpsk_fetch, index_i_fetch, index_q_fetch, window_fetch, phase_i_fetch, phase_q_top_fetch,
-                   message_data, schedule_data[31], schedule_data[8:0]}),
+                   message_data}),
         .q       ({oqpsk, index_i, index_q, window_start, phase_i_chip, phase_q_top_chip,
-                   message_low, enable, length})
+                   message_low})
     );
 
     slot_register #(
-        .WIDTH (71)
+        .WIDTH (39)
     ) u_high (
         .clk     (clk),
         .rst_n   (rst_n),
         .scan_en (scan_en),
         .load    (high_load),
-        .d       ({message_data, schedule_data, ~oqpsk, phase_i_chip, phase_q_top_chip}),
-        .q       ({message_high, schedule_word1, biphase, phase_i, phase_q_top})
+        .d       ({message_data, ~oqpsk, phase_i_chip, phase_q_top_chip}),
+        .q       ({message_high, biphase, phase_i, phase_q_top})
+    );
+
+    // Schedule words load only from a read of their own, and hold between
+    slot_register #(
+        .WIDTH (10)
+    ) u_word0 (
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .load    (low_load & word0_pending[1]),
+        .d       ({schedule_data[31], schedule_data[8:0]}),
+        .q       ({enable, length})
+    );
+
+    slot_register #(
+        .WIDTH (32)
+    ) u_word1 (
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .load    (high_load & word1_pending[1]),
+        .d       (schedule_data),
+        .q       (schedule_word1)
     );
 
     assign phase_q = {phase_q_top, phase_i[3:0]};
--- a/rtl/carrier_rotator.sv
+++ b/rtl/carrier_rotator.sv
@@ -91,15 +91,36 @@
     always_ff @(posedge clk or negedge rst_n) begin
         if (!rst_n) begin
             sample_reg <= '0;
-            sine       <= '0;
-            cosine     <= '0;
         end else begin
             sample_reg <= sample;
-            sine       <= sine_value;
-            cosine     <= cosine_value;
         end
     end
 
+    // Sine and cosine follow the phase a cycle later. The phase changes only
+    // where its last stage loads, so they load in the cycle after that (and
+    // in the first cycle after reset), and keep their value in the others,
+    // where loading again would give the same value.
+    logic phase_steady;
+
+    always_ff @(posedge clk or negedge rst_n) begin
+        if (!rst_n) begin
+            phase_steady <= 1'b0;
+        end else begin
+            phase_steady <= ~phase_load_late;
+        end
+    end
+
+    slot_register #(
+        .WIDTH (26)
+    ) u_sine_cosine (
+        .clk     (clk),
+        .rst_n   (rst_n),
+        .scan_en (scan_en),
+        .load    (~phase_steady),
+        .d       ({sine_value, cosine_value}),
+        .q       ({sine, cosine})
+    );
+
     // Each half's sample times cosine and sine
     pipelined_multiplier #(
         .A_WIDTH     (13),
