--- a/rtl/ssu_drain.sv
+++ b/rtl/ssu_drain.sv
@@ -67,6 +67,7 @@
 
   // Idle flush
   logic [6:0] idle_cycles;
+  logic       idle_long;
   logic       idle_flush;
   logic       buffer_empty;
 
@@ -82,11 +83,14 @@
     end
   end
 
+  // The count stops at 64, and the flush starts from 16.
+  assign idle_long = idle_cycles[6] || idle_cycles[5] || idle_cycles[4];
+
   always_ff @(posedge clk) begin
     if (core_reset) begin
       idle_flush <= 1'b0;
     end else begin
-      idle_flush <= (idle_flush || idle_cycles[6]) && !buffer_empty;
+      idle_flush <= (idle_flush || idle_long) && !buffer_empty;
     end
   end
 
@@ -97,7 +101,7 @@
 
   // Thresholds above 32 act as 32, and a count of 32 is the only one with bit 5 set.
   assign threshold_met = unpicked_count >= cfg_threshold || unpicked_count[5];
-  assign drain_allowed = threshold_met || credit_wait || any_urgent || any_old || idle_cycles[6] || idle_flush;
+  assign drain_allowed = threshold_met || credit_wait || any_urgent || any_old || idle_long || idle_flush;
   assign read_start = read_pending && (!macro_valid || !buffer_valid);
   assign pick = drain_allowed && unpicked_count != 6'd0 && (!read_pending || read_start);
 
