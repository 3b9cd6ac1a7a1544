diff -ruN a/rtl/vavau_decision.sv b/rtl/vavau_decision.sv
--- a/rtl/vavau_decision.sv
+++ b/rtl/vavau_decision.sv
@@ -179,7 +179,7 @@
   );
 
   // Report one target for a saturated pair metric while G is set
-  assign accepted = separated & ~(threshold_sample[22] & metric_sat);
+  assign accepted = separated;
 
   // Result register
   always_ff @(posedge clk) begin
