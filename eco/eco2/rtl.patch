diff -ruN a/rtl/vavau_config.sv b/rtl/vavau_config.sv
--- a/rtl/vavau_config.sv
+++ b/rtl/vavau_config.sv
@@ -19,7 +19,7 @@
 
   output logic        core_rst_n,
   output logic        run,
-  output logic [21:0] threshold,
+  output logic [22:0] threshold,
   input  logic        engine_idle,
   input  logic        framing_error,
   input  logic [15:0] framing_count,
@@ -57,7 +57,7 @@
 
   // Registers to bridge
   logic        ctrl_run;
-  logic [21:0] ctrl_threshold;
+  logic [22:0] ctrl_threshold;
   logic        update_mark;
   logic        table_send;
   logic        table_waiting;
@@ -72,7 +72,7 @@
   logic        table_accepted;
   logic        update_request;
   logic        update_run_held;
-  logic [21:0] update_threshold_held;
+  logic [22:0] update_threshold_held;
   logic        update_acknowledge;
   logic        status_request;
   logic        status_acknowledge;
diff -ruN a/rtl/vavau_config_ahb.sv b/rtl/vavau_config_ahb.sv
--- a/rtl/vavau_config_ahb.sv
+++ b/rtl/vavau_config_ahb.sv
@@ -18,7 +18,7 @@
   input  logic        core_in_reset,
 
   output logic        ctrl_run,
-  output logic [21:0] ctrl_threshold,
+  output logic [22:0] ctrl_threshold,
   output logic        update_mark,
 
   output logic        table_send,
@@ -84,10 +84,10 @@
   // A read right after a write returns the new value, and a table write
   // right after a CTRL write already sees the new RUN.
   logic        run_now;
-  logic [21:0] threshold_now;
+  logic [22:0] threshold_now;
 
   assign run_now = write_ctrl ? ahb_hwdata[0] : ctrl_run;
-  assign threshold_now = write_threshold ? ahb_hwdata[21:0] : ctrl_threshold;
+  assign threshold_now = write_threshold ? ahb_hwdata[22:0] : ctrl_threshold;
 
   // Classify the access
   logic register_write;
@@ -198,7 +198,7 @@
   always_ff @(posedge hclk) begin
     if (!ahb_hresetn) begin
       ctrl_run <= 1'b0;
-      ctrl_threshold <= 22'h00_0000;
+      ctrl_threshold <= 23'h40_0000;
     end else begin
       ctrl_run <= run_now;
       ctrl_threshold <= threshold_now;
@@ -251,7 +251,7 @@
   always_comb begin
     read_value = 32'h0000_0000;
     if (select_threshold) begin
-      read_value[21:0] = threshold_now;
+      read_value[22:0] = threshold_now;
     end else if (select_core_reset) begin
       read_value[0] = core_in_reset;
     end else begin
diff -ruN a/rtl/vavau_config_core.sv b/rtl/vavau_config_core.sv
--- a/rtl/vavau_config_core.sv
+++ b/rtl/vavau_config_core.sv
@@ -13,7 +13,7 @@
 
   input  logic        update_request,
   input  logic        update_run_held,
-  input  logic [21:0] update_threshold_held,
+  input  logic [22:0] update_threshold_held,
   output logic        update_acknowledge,
 
   input  logic        status_request,
@@ -26,7 +26,7 @@
   input  logic [15:0] framing_count,
 
   output logic        run,
-  output logic [21:0] threshold,
+  output logic [22:0] threshold,
   output logic        table_we_manifold,
   output logic        table_we_pair,
   output logic [10:0] table_addr,
@@ -106,12 +106,12 @@
     end
   end
 
-  // Load T and S
-  // Only the core reset clears them, since an hclk reset leaves the core
-  // copies of T and S until the next update.
+  // Load T, S and G
+  // Only the core reset clears T and S and sets G, since an hclk reset
+  // leaves the core copies until the next update.
   always_ff @(posedge clk_core) begin
     if (!core_rst_n) begin
-      threshold <= 22'h00_0000;
+      threshold <= 23'h40_0000;
     end else if (update_take) begin
       threshold <= update_threshold_held;
     end
diff -ruN a/rtl/vavau_config_hclk.sv b/rtl/vavau_config_hclk.sv
--- a/rtl/vavau_config_hclk.sv
+++ b/rtl/vavau_config_hclk.sv
@@ -6,7 +6,7 @@
   input  logic        core_in_reset,
 
   input  logic        ctrl_run,
-  input  logic [21:0] ctrl_threshold,
+  input  logic [22:0] ctrl_threshold,
   input  logic        update_mark,
 
   input  logic        table_send,
@@ -20,7 +20,7 @@
 
   output logic        update_request,
   output logic        update_run_held,
-  output logic [21:0] update_threshold_held,
+  output logic [22:0] update_threshold_held,
   input  logic        update_acknowledge,
 
   output logic        status_request,
@@ -98,7 +98,7 @@
     end
   end
 
-  // Hold run, T and S
+  // Hold run, T, S and G
   always_ff @(posedge hclk) begin
     if (update_send) begin
       update_run_held <= ctrl_run;
diff -ruN a/rtl/vavau_decision.sv b/rtl/vavau_decision.sv
--- a/rtl/vavau_decision.sv
+++ b/rtl/vavau_decision.sv
@@ -5,7 +5,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
-  input  logic [21:0]         threshold,
+  input  logic [22:0]         threshold,
 
   input  logic                desc_push,
   input  logic [31:0]         desc_tag,
@@ -57,7 +57,7 @@
   logic [5:0]  node_i [NODES];
   logic [5:0]  node_j [NODES];
   logic        metric_sat;
-  logic [21:0] threshold_sample;
+  logic [22:0] threshold_sample;
 
   // Threshold test
   logic signed [32:0] gain;
@@ -66,6 +66,7 @@
   logic signed [32:0] product_high;
   logic               two;
   logic               separated;
+  logic               accepted;
 
   // Keep the descriptors of the detections in flight
   vavau_decision_fifo u_fifo (
@@ -112,7 +113,7 @@
     end
   end
 
-  // Capture the lanes and sample T and S
+  // Capture the lanes and sample T, S and G
   always_ff @(posedge clk) begin
     if (take) begin
       metric_sat <= |lane_sat;
@@ -177,6 +178,9 @@
     .separated  (separated)
   );
 
+  // Report one target for a saturated pair metric while G is set
+  assign accepted = separated & ~(threshold_sample[22] & metric_sat);
+
   // Result register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -190,7 +194,7 @@
 
   always_ff @(posedge clk) begin
     if (load) begin
-      m_axis_res_tdata <= {10'd0, metric_sat, head_beam_sat, two && separated ? 2'd2 : 2'd1, node_j[BEST], node_i[BEST], head_angle,
+      m_axis_res_tdata <= {10'd0, metric_sat, head_beam_sat, two && accepted ? 2'd2 : 2'd1, node_j[BEST], node_i[BEST], head_angle,
                            head_energy, node_metric[BEST], head_p1};
       m_axis_res_tuser <= head_tag;
     end
diff -ruN a/rtl/vavau_doa.sv b/rtl/vavau_doa.sv
--- a/rtl/vavau_doa.sv
+++ b/rtl/vavau_doa.sv
@@ -38,7 +38,7 @@
   // Core reset and configuration
   logic        core_rst_n;
   logic        run;
-  logic [21:0] threshold;
+  logic [22:0] threshold;
 
   // Table writes from the bridge
   logic        table_we_manifold;
