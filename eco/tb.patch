diff -ruN a/tb/vavau_doa_tb.sv b/tb/vavau_doa_tb.sv
--- a/tb/vavau_doa_tb.sv	2026-12-23 04:15:24.887118964 +0000
+++ b/tb/vavau_doa_tb.sv	2026-12-23 04:18:25.677571277 +0000
@@ -189,7 +189,7 @@
     int results;
     int units;
     int differ;
-    folder = {"tests/cases/", name, "/"};
+    folder = {"build/eco/src/tests/cases/", name, "/"};
     case_name[slot] = name;
     foreach (beats_file[i]) begin
       beats_file[i] = {4'hf, 160'h0};
@@ -278,7 +278,7 @@
         differ++;
       end
     end
-    note($sformatf("case %s: %0d beats, %0d detections, %0d results, %0d framing errors, T_A 0x%04h, T_B 0x%04h, %0d results differ between them",
+    note($sformatf("case %s: %0d beats, %0d detections, %0d results, %0d framing errors, T_A 0x%06h, T_B 0x%06h, %0d results differ between them",
                    name, beat_count[slot], units, results, framing, threshold_a[slot], threshold_b[slot], differ));
   endtask
 
@@ -300,6 +300,7 @@
   int results_new_threshold = 0;
   int results_either_threshold = 0;
   int max_latency = 0;
+  int last_latency = 0;
   bit check_latency = 1'b0;
   longint result_cycle [$];
   realtime result_time [$];
@@ -375,6 +376,7 @@
           results_new_threshold++;
         end
         latency = int'(cycle - entry.last_cycle);
+        last_latency = latency;
         if (latency > max_latency) begin
           max_latency = latency;
         end
@@ -879,7 +881,7 @@
     expect_response(reply, RESPONSE_OKAY, what, 1'b1);
     switch_cycle.push_back(reply.done_cycle);
     switch_alt.push_back(alt);
-    read_expect(THRESHOLD_ADDRESS, value, 32'h0000ffff, {what, ", read back"});
+    read_expect(THRESHOLD_ADDRESS, value & THRESHOLD_BITS, 32'hffffffff, {what, ", read back"});
   endtask
 
   // Pulse the asynchronous core reset
@@ -1274,6 +1276,68 @@
     wait_drained(unit_count[0] * 800 + 4000, "threshold case");
     note($sformatf("%0d results that depend on T matched T_B alone, %0d fell where either T is allowed",
                    results_new_threshold, results_either_threshold));
+
+    // MIN_SEPARATION, from release 1.2
+    run_separation("separation");
+    run_separation("separation_low");
+    run_separation_window("separation_low");
+  endtask
+
+  // Write THRESHOLD while one detection is being decided, at 24 points one
+  // hclk period apart across the 80 cycles before its result is handed
+  // over. The detection is the case's last, whose result under T_B with S_A
+  // differs from both (T_A, S_A) and (T_B, S_B): T and S cross to the core
+  // in the same update and are taken together, so every result must be one
+  // of the two pairs and never a mix of T of one write with S of the other
+  // (interface, THRESHOLD written with detections in flight).
+  task automatic run_separation_window(string name);
+    int unit;
+    int sent;
+    int latency;
+    int lead;
+    read_case(1, name);
+    unit = unit_count[1] - 1;
+    set_threshold(threshold_b[1], 1'b1, {name, ": THRESHOLD (T_B, S_B) to time the last detection"});
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(1, unit, unit);
+    wait_drained(4000, {name, ": last detection under (T_B, S_B)"});
+    latency = last_latency;
+    note($sformatf("%s: detection %0d hands its result over %0d cycles after its last beat", name, unit, latency));
+    for (int point = 0; point < 24; point++) begin
+      set_threshold(threshold_b[1], 1'b1, {name, ": THRESHOLD (T_B, S_B) before the window"});
+      wait_cycles(2 * CROSSING_CYCLES);
+      sent = units_sent;
+      queue_units(1, unit, unit);
+      while (units_sent == sent) begin
+        @(posedge clk_core);
+      end
+      lead = latency - 80 + int'($rtoi(point * hclk_period_ns / core_period_ns));
+      if (lead > 0) begin
+        wait_cycles(lead);
+      end
+      set_threshold(threshold_a[1], 1'b0, $sformatf("%s: THRESHOLD (T_A, S_A) %0d cycles after the last beat", name, lead));
+      wait_drained(4000, $sformatf("%s: detection %0d across the write at point %0d", name, unit, point));
+    end
+  endtask
+
+  // Write (T, S) with the engine idle and run the case under each value,
+  // then change it with detections in flight (DR-16)
+  task automatic run_separation(string name);
+    int target;
+    read_case(1, name);
+    set_threshold(threshold_a[1], 1'b0, {name, ": THRESHOLD (T_A, S_A) with the engine idle"});
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(1, 0, unit_count[1] - 1);
+    wait_drained(unit_count[1] * 800 + 4000, {name, " under (T_A, S_A)"});
+    set_threshold(threshold_b[1], 1'b1, {name, ": THRESHOLD (T_B, S_B) with the engine idle"});
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(1, 0, unit_count[1] - 1);
+    wait_drained(unit_count[1] * 800 + 4000, {name, " under (T_B, S_B)"});
+    target = results_received + result_count[1] / 2;
+    queue_units(1, 0, unit_count[1] - 1);
+    wait_results(target, 20000, {name, ", first half"});
+    set_threshold(threshold_a[1], 1'b0, {name, ": THRESHOLD back to (T_A, S_A) in flight"});
+    wait_drained(unit_count[1] * 800 + 4000, {name, " across the change"});
   endtask
 
   // Register map limits, then the limits case
@@ -1299,7 +1363,11 @@
     write_expect(CTRL_ADDRESS, 32'hffff_fffe, RESPONSE_OKAY, "CTRL write of unused bits", 1'b1);
     read_expect(CTRL_ADDRESS, 32'h0, 32'hffffffff, "CTRL unused bits");
     write_expect(THRESHOLD_ADDRESS, 32'hffff_1234, RESPONSE_OKAY, "THRESHOLD write of unused bits", 1'b1);
-    read_expect(THRESHOLD_ADDRESS, 32'h0000_1234, 32'hffffffff, "THRESHOLD unused bits");
+    read_expect(THRESHOLD_ADDRESS, 32'h003f_1234, 32'hffffffff, "THRESHOLD with S at 63 and unused bits");
+    write_expect(THRESHOLD_ADDRESS, 32'hffc0_0000, RESPONSE_OKAY, "THRESHOLD write of unused bits alone", 1'b1);
+    read_expect(THRESHOLD_ADDRESS, 32'h0000_0000, 32'hffffffff, "THRESHOLD unused bits alone");
+    write_expect(THRESHOLD_ADDRESS, 32'h0015_0000, RESPONSE_OKAY, "THRESHOLD write of S alone", 1'b1);
+    read_expect(THRESHOLD_ADDRESS, 32'h0015_0000, 32'hffffffff, "THRESHOLD with S at 21 and T at 0");
 
     // Unused addresses and wrong directions
     write_expect(16'h0010, 32'h1, RESPONSE_ERROR, "write of 0x0010");
@@ -1596,6 +1664,17 @@
     write_expect(CTRL_ADDRESS, 32'h1, RESPONSE_OKAY, "CTRL.RUN set after the resets", 1'b1);
     queue_units(0, 10, 13);
     wait_drained(12000, "detections after the resets in table writes");
+
+    // Core reset alone in mid-traffic with S set: the core copies of T and S
+    // clear and the update that follows reloads both (DR-19)
+    read_case(1, "separation");
+    set_threshold(threshold_a[1], 1'b0, "separation: THRESHOLD (T_A, S_A) before a core reset");
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(1, 0, unit_count[1] - 1);
+    wait_beats_into(1, 3, 2, 5000, "core_reset with S set");
+    core_reset_pulse(10.0, "minimum pulse in mid-detection with S set");
+    check_restart("the core reset with S set");
+    wait_drained(unit_count[1] * 800 + 4000, "separation after the core reset");
   endtask
 
   // AHB reset alone, in mid-traffic and in a table write
@@ -1709,6 +1788,26 @@
     write_expect(CTRL_ADDRESS, 32'h1, RESPONSE_OKAY, "CTRL.RUN set after the lone AHB reset", 1'b1);
     queue_units(0, 0, 3);
     wait_drained(6000, "detections after the lone AHB reset");
+
+    // AHB reset alone in mid-traffic with S set: THRESHOLD clears in hclk, and
+    // the detections in flight finish with the T and S that they had (DR-19)
+    read_case(1, "separation");
+    set_threshold(threshold_a[1], 1'b0, "separation: THRESHOLD (T_A, S_A) before an AHB reset");
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(1, 0, unit_count[1] - 1);
+    wait_beats_into(1, 2, 2, 5000, "ahb_reset with S set");
+    bus_edge();
+    note("ahb_hresetn low alone in mid-traffic, with S set");
+    ahb_hresetn = 1'b0;
+    repeat (4) bus_edge();
+    ahb_hresetn = 1'b1;
+    read_expect(THRESHOLD_ADDRESS, 32'h0, 32'hffffffff, "THRESHOLD after an AHB reset with S set");
+    wait_cycles(3000);
+    wait_results(results_received + mandatory_pending(), 6000, "drain under (T_A, S_A) after the AHB reset");
+    wait_idle(5000.0, "idle after the AHB reset with S set");
+    set_threshold(threshold_b[1], 1'b1, "separation: THRESHOLD (T_B, S_B) after the AHB reset");
+    write_expect(CTRL_ADDRESS, 32'h1, RESPONSE_OKAY, "CTRL.RUN set after the AHB reset with S set", 1'b1);
+    wait_drained(unit_count[1] * 800 + 4000, "separation after the AHB reset");
   endtask
 
   // Status polled through a long core reset
@@ -1838,19 +1937,25 @@
         run_run_toggle();
       end
       "threshold": begin
-        note("THRESHOLD changed in mid-stream");
+        note("THRESHOLD changed in mid-stream, MIN_SEPARATION written while idle, in flight and across a decision (DR-16)");
         run_threshold();
       end
+      "separation_window": begin
+        note("MIN_SEPARATION written across a decision alone, for the planted faults of the compare");
+        read_case(0, "threshold");
+        start_engine(0, 1'b0);
+        run_separation_window("separation_low");
+      end
       "limits": begin
         note("register map limits and the limits case");
         run_limits();
       end
       "core_reset": begin
-        note("core reset alone, in mid-detection, table write, status read and table request crossing (DR-05)");
+        note("core reset alone, in mid-detection, table write, status read and table request crossing (DR-05), with S set (DR-19)");
         run_core_reset();
       end
       "ahb_reset": begin
-        note("AHB reset alone, in mid-traffic and table write, first transfers after it (DR-07, DR-14)");
+        note("AHB reset alone, in mid-traffic and table write, first transfers after it (DR-07, DR-14), with S set (DR-19)");
         run_ahb_reset();
       end
       "status_poll": begin
diff -ruN a/tb/vavau_doa_tb_pkg.sv b/tb/vavau_doa_tb_pkg.sv
--- a/tb/vavau_doa_tb_pkg.sv	2026-12-23 04:15:24.887194345 +0000
+++ b/tb/vavau_doa_tb_pkg.sv	2026-12-23 04:15:24.890961957 +0000
@@ -5,6 +5,7 @@
   // Register map
   localparam logic [15:0] CTRL_ADDRESS = 16'h0000;
   localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0004;
+  localparam logic [31:0] THRESHOLD_BITS = 32'h003f_ffff;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
   localparam logic [15:0] CORE_RESET_ADDRESS = 16'h000C;
   localparam logic [15:0] MANIFOLD_BASE = 16'h1000;
