deliberate test bug: PHASE is no longer masked by BUSY, so an idle core with DONE reads phase 1

--- a/build/eco/src/rtl/rime_ring_node.sv
+++ b/build/eco/src/rtl/rime_ring_node.sv
@@ -222,8 +222,7 @@
                           ring_command_pending,
                           ring_status_snap_valid,
                           ring_core_ready,
-                          ring_status_phase[1],
-                          ring_status_phase[0] && ring_status_busy,
+                          ring_status_phase,
                           ring_status_busy};
 
     always_comb begin
