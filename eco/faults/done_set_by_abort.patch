deliberate test bug: ABORT no longer clears DONE, so an ABORT in mid-search sets it

--- a/build/eco/src/rtl/rime_sequencer.sv
+++ b/build/eco/src/rtl/rime_sequencer.sv
@@ -221,7 +221,7 @@
     // and reads as DONE. The next ABORT taken clears it, and an accepted ACQUIRE or SEARCH leaves idle.
     logic done_next;
 
-    assign done_next = stat_phase[0] && !abort_take;
+    assign done_next = stat_phase[0];
 
     always_ff @(posedge clk) begin
         if (!rst_sync_n) begin
