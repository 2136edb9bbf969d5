--- a/rtl/azi_status.sv
+++ b/rtl/azi_status.sv
@@ -18,7 +18,8 @@
   output logic status_pivot
 );
 
-  // a flag raised in the cycle of a CLEAR survives it
+  // a flag raised in the cycle of a CLEAR survives it, and status_pivot,
+  // which reports on the weight tables, is cleared by a core reset only
   always_ff @(posedge core_clk or negedge core_rst_sync_n) begin
     if (!core_rst_sync_n) begin
       status_round_active <= 1'b0;
@@ -35,7 +36,7 @@
       status_err_refused <= (status_err_refused & ~clear) | set_refused;
       status_err_dropped <= (status_err_dropped & ~clear) | set_dropped;
       status_clamp <= (status_clamp & ~clear) | set_clamp;
-      status_pivot <= (status_pivot & ~clear) | set_pivot;
+      status_pivot <= status_pivot | set_pivot;
     end
   end
 
