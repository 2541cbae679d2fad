--- a/rtl/rime_sequencer.sv
+++ b/rtl/rime_sequencer.sv
@@ -109,6 +109,7 @@
     logic       size_bad;
     logic [2:0] refuse;
     logic       run;
+    logic       abort_take;
     logic [8:0] pass_end;
 
     assign take = cmd_valid && !cmd_take;
@@ -119,7 +120,8 @@
     assign refuse[1] = cmd_code == CODE_SEARCH && !snap_valid;
     assign refuse[2] = is_run && size_bad;
     assign run = take && is_run && refuse == 3'b000;
-    assign flush = take && cmd_code == CODE_ABORT && stat_busy;
+    assign abort_take = take && cmd_code == CODE_ABORT;
+    assign flush = abort_take && stat_busy;
 
     always_ff @(posedge clk) begin
         if (!rst_sync_n) begin
@@ -213,6 +215,13 @@
         end
     end
 
+    // DONE has no flop of its own. Bit 0 of the phase is 1 in capture, start delay and search, and of
+    // these only the search goes idle without an ABORT, after its last report, so the bit is kept then
+    // and reads as DONE. The next ABORT taken clears it, and an accepted ACQUIRE or SEARCH leaves idle.
+    logic done_next;
+
+    assign done_next = stat_phase[0] && !abort_take;
+
     always_ff @(posedge clk) begin
         if (!rst_sync_n) begin
             state <= IDLE;
@@ -226,7 +235,7 @@
                 LOAD:    stat_phase <= PHASE_LOAD;
                 DELAY:   stat_phase <= PHASE_SEARCH;
                 PASS:    stat_phase <= PHASE_SEARCH;
-                default: stat_phase <= PHASE_IDLE;
+                default: stat_phase <= {1'b0, done_next};
             endcase
         end
     end
--- a/rtl/rime_ring_node.sv
+++ b/rtl/rime_ring_node.sv
@@ -35,6 +35,7 @@
 
     localparam logic [7:0]  NODE_ID = 8'h2C;
     localparam logic [15:0] BLOCK_ID = 16'h4C32;
+    localparam logic [7:0]  REVISION = 8'd1;
 
     localparam logic [6:0] ADDRESS_ID = 7'd0;
     localparam logic [6:0] ADDRESS_CONTROL = 7'd1;
@@ -82,6 +83,7 @@
     logic [31:0] dop_step;
     logic [23:0] search_size;
 
+    logic        status_done;
     logic [31:0] status_word;
     logic [31:0] read_value;
 
@@ -208,20 +210,24 @@
         end
     end
 
-    // Register read
+    // Register read. The core sends DONE as phase code 1 with BUSY at 0, so DONE and BUSY come from one
+    // status copy and PHASE is masked while idle.
+    assign status_done = ring_status_phase[0] && !ring_status_busy;
     assign status_word = {10'd0,
                           error_flags,
                           ring_status_tag,
-                          2'b00,
+                          1'b0,
+                          status_done,
                           ring_command_pending,
                           ring_status_snap_valid,
                           ring_core_ready,
-                          ring_status_phase,
+                          ring_status_phase[1],
+                          ring_status_phase[0] && ring_status_busy,
                           ring_status_busy};
 
     always_comb begin
         case (ring_in_data[6:0])
-            ADDRESS_ID: read_value = {8'd0, 8'(LANES), BLOCK_ID};
+            ADDRESS_ID: read_value = {REVISION, 8'(LANES), BLOCK_ID};
             ADDRESS_STATUS: read_value = status_word;
             ADDRESS_CODE_INIT: read_value = {5'd0, code_init};
             ADDRESS_DOP_START: read_value = dop_start;
