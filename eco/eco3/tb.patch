diff -ruN a/tb/vavau_doa_reset_checker.sv b/tb/vavau_doa_reset_checker.sv
--- /dev/null
+++ b/tb/vavau_doa_reset_checker.sv
@@ -0,0 +1,46 @@
+// Reset handshake checker
+
+module vavau_doa_reset_checker #(
+  parameter string TRANSFER = "transfer"
+) (
+  input logic clk,
+  input logic rst_n,
+  input logic valid,
+  input logic ready
+);
+
+  timeunit 1ns;
+  timeprecision 1ps;
+
+  import vavau_doa_tb_pkg::*;
+
+  // Count the instance, so that the test knows it is bound
+  initial begin
+    reset_checkers++;
+  end
+
+  // Flag a handshake on an edge at which the logic behind the port is in reset
+  always @(posedge clk) begin
+    if (valid && ready && !rst_n) begin
+      reset_check_failures++;
+      $display("MISMATCH [%0.1f ns] %m: a %s is accepted on a clk_core edge with rst_n low, %s", $realtime, TRANSFER,
+               "against the rule that no handshake completes while the logic behind the port is in reset");
+    end
+  end
+
+endmodule
+
+// Check the input stage and the decision
+bind vavau_input vavau_doa_reset_checker #(.TRANSFER("detection beat")) u_reset_checker (
+  .clk   (clk),
+  .rst_n (rst_n),
+  .valid (s_axis_det_tvalid),
+  .ready (s_axis_det_tready)
+);
+
+bind vavau_decision vavau_doa_reset_checker #(.TRANSFER("result")) u_reset_checker (
+  .clk   (clk),
+  .rst_n (rst_n),
+  .valid (m_axis_res_tvalid),
+  .ready (m_axis_res_tready)
+);
diff -ruN a/tb/vavau_doa_tb.sv b/tb/vavau_doa_tb.sv
--- a/tb/vavau_doa_tb.sv
+++ b/tb/vavau_doa_tb.sv
@@ -457,6 +457,11 @@
   longint first_beat_cycle = -1;
   longint stop_guard_cycle = -1;
 
+  // The handshake test keeps a beat offered while rst_core_n is low, as a
+  // source may, and clears this before the release so that the abandoned
+  // detection is sent again from its first beat.
+  bit source_hold = 1'b0;
+
   function automatic int key_of(int slot, int unit);
     return slot * 65536 + unit;
   endfunction
@@ -517,7 +522,7 @@
       word = {3'h0, s_axis_det_tlast, s_axis_det_tuser, s_axis_det_tdata};
 
       // Abandon a part-sent detection in reset and send it again afterwards
-      if (!rst_core_n) begin
+      if (!rst_core_n && !source_hold) begin
         if (source_key >= 0) begin
           send_queue.push_front(source_key);
           source_key = -1;
@@ -1817,6 +1822,201 @@
     end
   endtask
 
+  // Watch both stream ports through a core reset
+  // The core enters reset at the second clk_core edge after the fall and
+  // leaves it at the second edge after the rise. Each cycle is sampled at the
+  // falling edge in its middle, and a beat or result offered and accepted
+  // there completes its handshake on the next edge.
+  task automatic watch_reset_handshakes(int phase, int low_cycles, bit result_ready, output int early_beats,
+                                        output int third_beats, output int third_results, output int faults);
+    string port_rule;
+    string handshake_rule;
+    int beats_before;
+    int results_before;
+    int ready_cycles;
+    int valid_cycles;
+    int beats_taken;
+    int results_taken;
+    port_rule = "against the rule that both stream ports are low from the third edge until the core leaves reset";
+    handshake_rule = "against the rule that no handshake completes from the fourth edge until the core leaves reset";
+    ready_cycles = 0;
+    valid_cycles = 0;
+    beats_taken = 0;
+    results_taken = 0;
+    beats_before = beats_accepted;
+    results_before = results_received;
+    early_beats = 0;
+    third_beats = 0;
+    third_results = 0;
+    for (int edge_index = 1; edge_index <= low_cycles + 1; edge_index++) begin
+      @(posedge clk_core);
+      @(negedge clk_core);
+
+      // Raise the result side's ready from the second edge on
+      if (edge_index == 1 && result_ready) begin
+        sink_ready_percent = 100;
+      end
+
+      // Drop the held beat one edge before the release
+      if (edge_index == low_cycles - 1) begin
+        source_hold = 1'b0;
+      end
+
+      // Count the handshakes of the first three edges
+      if (edge_index == 2) begin
+        early_beats = beats_accepted - beats_before;
+        results_before = results_received;
+      end
+      if (edge_index == 3) begin
+        third_beats = beats_accepted - beats_before - early_beats;
+        third_results = results_received - results_before;
+      end
+
+      // Either value is allowed between the second and third edges
+      if (edge_index < 3) begin
+        continue;
+      end
+
+      // Check both ports
+      if (s_axis_det_tready) begin
+        if (ready_cycles == 0) begin
+          fail($sformatf("phase %0d: s_axis_det_tready high after clk_core edge %0d since rst_core_n fell, %s", phase,
+                         edge_index, port_rule));
+        end
+        ready_cycles++;
+      end
+      if (m_axis_res_tvalid) begin
+        if (valid_cycles == 0) begin
+          fail($sformatf("phase %0d: m_axis_res_tvalid high after clk_core edge %0d since rst_core_n fell, %s", phase,
+                         edge_index, port_rule));
+        end
+        valid_cycles++;
+      end
+
+      // Check both handshakes
+      if (s_axis_det_tvalid && s_axis_det_tready) begin
+        if (beats_taken == 0) begin
+          fail($sformatf("phase %0d: a detection beat is accepted on clk_core edge %0d since rst_core_n fell, %s", phase,
+                         edge_index + 1, handshake_rule));
+        end
+        beats_taken++;
+      end
+      if (m_axis_res_tvalid && m_axis_res_tready) begin
+        if (results_taken == 0) begin
+          fail($sformatf("phase %0d: the result is taken on clk_core edge %0d since rst_core_n fell, %s", phase,
+                         edge_index + 1, handshake_rule));
+        end
+        results_taken++;
+      end
+    end
+    faults = ready_cycles + valid_cycles + beats_taken + results_taken;
+  endtask
+
+  // Both stream handshakes through a core reset, at phases of its fall across a clk_core period
+  // Each phase holds a result at the port with m_axis_res_tready low and
+  // offers the first beat of the next detection with s_axis_det_tready high
+  // as rst_core_n falls. Odd phases raise m_axis_res_tready from the second
+  // edge, so that a result still valid at the third edge is taken there. The
+  // checkers bound to the input stage and the decision flag a handshake on
+  // an edge at which their logic is in reset. A flat netlist has no such
+  // modules, and the test then checks the ports alone.
+  task automatic run_reset_handshake();
+    int phases;
+    int low_cycles;
+    int unit;
+    int faults;
+    int early_beats;
+    int third_beats;
+    int third_results;
+    int beat_phases;
+    int result_phases;
+    int failed_phases;
+    int errors_before;
+    int checks_before;
+    bit result_ready;
+    bit failed;
+    real fall_ns;
+    longint give_up;
+    phases = 16;
+
+    // Find the checkers of the logic behind the ports
+    if (reset_checkers == 0) begin
+      note("no reset checker is bound, so only the ports are checked");
+    end else if (reset_checkers == 2) begin
+      note("2 reset checkers bound, on the input stage and the decision");
+    end else begin
+      fail($sformatf("%0d reset checkers bound, where the input stage and the decision take one each", reset_checkers));
+    end
+    read_case(0, "workload");
+    start_engine(0, 1'b0);
+
+    // Hold the pin low for whole cycles, so that it rises at the phase where it fell
+    low_cycles = int'($ceil(15.0 / core_period_ns));
+    note($sformatf("rst_core_n held low for %0d clk_core cycles at each of %0d phases", low_cycles, phases));
+    unit = 0;
+    beat_phases = 0;
+    result_phases = 0;
+    failed_phases = 0;
+    for (int phase = 0; phase < phases; phase++) begin
+      errors_before = errors;
+      checks_before = reset_check_failures;
+      fall_ns = (real'(phase) + 0.5) * core_period_ns / real'(phases);
+      result_ready = phase % 2 == 1;
+
+      // Hold a result at the port
+      sink_ready_percent = 0;
+      queue_units(0, unit % unit_count[0], unit % unit_count[0]);
+      unit++;
+      give_up = cycle + 2 * LATENCY_BOUND;
+      do begin
+        @(negedge clk_core);
+      end while (!m_axis_res_tvalid && cycle < give_up);
+      if (!m_axis_res_tvalid || !s_axis_det_tready) begin
+        fail($sformatf("phase %0d: m_axis_res_tvalid %b and s_axis_det_tready %b after %0d cycles, %s", phase,
+                       m_axis_res_tvalid, s_axis_det_tready, 2 * LATENCY_BOUND, "so no reset can be tested"));
+        sink_ready_percent = 100;
+        return;
+      end
+
+      // Offer the next detection's first beat as the pin falls
+      source_hold = 1'b1;
+      queue_units(0, unit % unit_count[0], unit % unit_count[0]);
+      @(posedge clk_core);
+      #(fall_ns);
+      core_reset_assert($sformatf("phase %0d of %0d, %0.3f ns after a clk_core edge, m_axis_res_tready %s", phase,
+                                  phases, fall_ns, result_ready ? "raised from the second edge" : "held low"));
+      fork
+        begin
+          #(low_cycles * core_period_ns);
+          core_reset_release();
+        end
+      join_none
+      watch_reset_handshakes(phase, low_cycles, result_ready, early_beats, third_beats, third_results, faults);
+      sink_ready_percent = 100;
+      if (third_beats > 0) begin
+        beat_phases++;
+      end
+      if (third_results > 0) begin
+        result_phases++;
+      end
+
+      // Send the abandoned detection again
+      check_restart($sformatf("the reset of phase %0d", phase));
+      wait_drained(2 * LATENCY_BOUND, $sformatf("phase %0d, detection %0d sent again", phase, unit % unit_count[0]));
+      unit++;
+      failed = errors > errors_before || reset_check_failures > checks_before;
+      if (failed) begin
+        failed_phases++;
+      end
+      note($sformatf("phase %0d of %0d: beats %0d on edges 1 and 2, beats %0d and results %0d on edge 3, %s, %s", phase,
+                     phases, early_beats, third_beats, third_results,
+                     $sformatf("port faults %0d, handshakes in reset %0d", faults, reset_check_failures - checks_before),
+                     failed ? "FAILED" : "passed"));
+    end
+    note($sformatf("reset_handshake: %0d of %0d phases failed, a beat on the third edge in %0d and a result in %0d",
+                   failed_phases, phases, beat_phases, result_phases));
+  endtask
+
   // Core reset alone, in mid-detection, mid table write and mid status read
   task automatic run_core_reset();
     reply_t reply;
@@ -2273,6 +2473,10 @@
         note("core reset alone, in mid-detection, table write, status read and table request crossing (DR-05), with S set (DR-19)");
         run_core_reset();
       end
+      "reset_handshake": begin
+        note("both stream handshakes through a core reset at 16 phases of its fall, and the detection after it");
+        run_reset_handshake();
+      end
       "ahb_reset": begin
         note("AHB reset alone, in mid-traffic and table write, first transfers after it (DR-07, DR-14), with S set (DR-19)");
         run_ahb_reset();
@@ -2299,10 +2503,11 @@
     end
     note($sformatf("run %s: %0d results checked, %0d abandoned by resets, longest latency %0d cycles, %0d protocol failures",
                    test_name, results_received, results_missing, max_latency, protocol_failures));
-    if (errors == 0 && protocol_failures == 0) begin
+    if (errors == 0 && protocol_failures == 0 && reset_check_failures == 0) begin
       $display("BENCH PASS");
     end else begin
-      $display("BENCH FAIL (%0d mismatches, %0d protocol failures)", errors, protocol_failures);
+      $display("BENCH FAIL (%0d mismatches, %0d protocol failures, %0d handshakes in reset)", errors, protocol_failures,
+               reset_check_failures);
     end
     $finish;
   end
diff -ruN a/tb/vavau_doa_tb_pkg.sv b/tb/vavau_doa_tb_pkg.sv
--- a/tb/vavau_doa_tb_pkg.sv
+++ b/tb/vavau_doa_tb_pkg.sv
@@ -125,4 +125,8 @@
     endcase
   endfunction
 
+  // Bound reset checkers and the handshakes that they flag
+  int reset_checkers = 0;
+  int reset_check_failures = 0;
+
 endpackage
