diff -ruN a/rtl/vavau_config_ahb.sv b/rtl/vavau_config_ahb.sv
--- a/rtl/vavau_config_ahb.sv
+++ b/rtl/vavau_config_ahb.sv
@@ -198,7 +198,7 @@
   always_ff @(posedge hclk) begin
     if (!ahb_hresetn) begin
       ctrl_run <= 1'b0;
-      ctrl_threshold <= 23'h40_0000;
+      ctrl_threshold <= 23'h00_0000;
     end else begin
       ctrl_run <= run_now;
       ctrl_threshold <= threshold_now;
diff -ruN a/rtl/vavau_config_core.sv b/rtl/vavau_config_core.sv
--- a/rtl/vavau_config_core.sv
+++ b/rtl/vavau_config_core.sv
@@ -111,7 +111,7 @@
   // leaves the core copies until the next update.
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
-      threshold <= 23'h40_0000;
+      threshold <= 23'h00_0000;
     end else if (update_take) begin
       threshold <= update_threshold_held;
     end
