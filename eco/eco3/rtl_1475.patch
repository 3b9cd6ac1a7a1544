diff -ruN a/rtl/vavau_config.sv b/rtl/vavau_config.sv
--- a/rtl/vavau_config.sv
+++ b/rtl/vavau_config.sv
@@ -18,6 +18,7 @@
   output logic        ahb_hresp,
 
   output logic        core_rst_n,
+  output logic        port_rst_n,
   output logic        run,
   output logic [21:0] threshold,
   input  logic        engine_idle,
@@ -38,9 +39,16 @@
   vavau_sync_reset u_core_reset (
     .clk       (clk_core),
     .rst_in_n  (rst_core_n),
-    .rst_out_n (core_rst_n)
+    .rst_out_n (port_rst_n)
   );
 
+  // Delay the core reset one edge behind the reset of the stream port
+  // registers, so that no handshake completes on an edge that resets the
+  // logic behind its port
+  always_ff @(posedge clk_core) begin
+    core_rst_n <= port_rst_n;
+  end
+
   vavau_sync_reset u_core_reset_hclk (
     .clk       (hclk),
     .rst_in_n  (rst_core_n),
diff -ruN a/rtl/vavau_decision.sv b/rtl/vavau_decision.sv
--- a/rtl/vavau_decision.sv
+++ b/rtl/vavau_decision.sv
@@ -5,6 +5,7 @@
 ) (
   input  logic                clk,
   input  logic                rst_n,
+  input  logic                port_rst_n,
   input  logic [21:0]         threshold,
 
   input  logic                desc_push,
@@ -177,9 +178,9 @@
     .separated  (separated)
   );
 
-  // Result register
+  // Result register, cleared from the edge before the logic behind it
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       m_axis_res_tvalid <= 1'b0;
     end else if (load) begin
       m_axis_res_tvalid <= 1'b1;
diff -ruN a/rtl/vavau_doa.sv b/rtl/vavau_doa.sv
--- a/rtl/vavau_doa.sv
+++ b/rtl/vavau_doa.sv
@@ -37,6 +37,7 @@
 
   // Core reset and configuration
   logic        core_rst_n;
+  logic        port_rst_n;
   logic        run;
   logic [21:0] threshold;
 
@@ -104,6 +105,7 @@
     .ahb_hreadyout     (ahb_hreadyout),
     .ahb_hresp         (ahb_hresp),
     .core_rst_n        (core_rst_n),
+    .port_rst_n        (port_rst_n),
     .run               (run),
     .threshold         (threshold),
     .engine_idle       (input_idle & scan_idle & (&lane_idle) & decision_idle),
@@ -118,6 +120,7 @@
   vavau_input #(.LANES(LANES)) u_input (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
+    .port_rst_n        (port_rst_n),
     .run               (run),
     .s_axis_det_tvalid (s_axis_det_tvalid),
     .s_axis_det_tready (s_axis_det_tready),
@@ -194,6 +197,7 @@
   vavau_decision #(.LANES(LANES)) u_decision (
     .clk               (clk_core),
     .rst_n             (core_rst_n),
+    .port_rst_n        (port_rst_n),
     .threshold         (threshold),
     .desc_push         (stage_take),
     .desc_tag          (stage_tag),
diff -ruN a/rtl/vavau_input.sv b/rtl/vavau_input.sv
--- a/rtl/vavau_input.sv
+++ b/rtl/vavau_input.sv
@@ -7,6 +7,7 @@
 ) (
   input  logic         clk,
   input  logic         rst_n,
+  input  logic         port_rst_n,
   input  logic         run,
 
   input  logic         s_axis_det_tvalid,
@@ -140,10 +141,18 @@
 
   assign idle_next = ~transfer & (position_next == 2'd0) & ~discarding_next & ~(|full_next);
 
-  // Port and entry control
+  // Port register, cleared from the edge before the logic behind it
   always_ff @(posedge clk) begin
-    if (!rst_n) begin
+    if (!rst_n || !port_rst_n) begin
       s_axis_det_tready <= 1'b0;
+    end else begin
+      s_axis_det_tready <= tready_next;
+    end
+  end
+
+  // Entry control
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
       position <= 2'd0;
       discarding <= 1'b0;
       fill_entry <= 1'b0;
@@ -157,7 +166,6 @@
       input_idle <= 1'b0;
       boundary_valid <= 1'b0;
     end else begin
-      s_axis_det_tready <= tready_next;
       position <= position_next;
       discarding <= discarding_next;
       fill_entry <= fill_entry_next;
