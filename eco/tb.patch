diff -ruN a/tb/vavau_doa_tb.sv b/tb/vavau_doa_tb.sv
--- a/tb/vavau_doa_tb.sv	2026-12-23 12:55:11.118324463 +0000
+++ b/tb/vavau_doa_tb.sv	2026-12-23 15:15:28.475463961 +0000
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
 
@@ -300,6 +300,8 @@
   int results_new_threshold = 0;
   int results_either_threshold = 0;
   int max_latency = 0;
+  int last_latency = 0;
+  logic [159:0] last_result = '0;
   bit check_latency = 1'b0;
   longint result_cycle [$];
   realtime result_time [$];
@@ -360,6 +362,7 @@
     logic [159:0] want_b;
     int latency;
     results_received++;
+    last_result = beat;
     result_cycle.push_back(cycle);
     result_time.push_back($realtime);
     threshold_choice(handed, may_a, may_b);
@@ -375,6 +378,7 @@
           results_new_threshold++;
         end
         latency = int'(cycle - entry.last_cycle);
+        last_latency = latency;
         if (latency > max_latency) begin
           max_latency = latency;
         end
@@ -879,7 +883,7 @@
     expect_response(reply, RESPONSE_OKAY, what, 1'b1);
     switch_cycle.push_back(reply.done_cycle);
     switch_alt.push_back(alt);
-    read_expect(THRESHOLD_ADDRESS, value, 32'h0000ffff, {what, ", read back"});
+    read_expect(THRESHOLD_ADDRESS, value & THRESHOLD_BITS, 32'hffffffff, {what, ", read back"});
   endtask
 
   // Pulse the asynchronous core reset
@@ -1274,6 +1278,371 @@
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
+  endtask
+
+  // Target count by the interface rule, from the fields of a result
+  function automatic logic [1:0] rule_targets(logic [159:0] beat, logic [31:0] value);
+    longint single;
+    longint pair;
+    longint energy;
+    longint threshold;
+    int distance;
+    single = longint'({32'h0, beat[31:0]});
+    pair = longint'({32'h0, beat[63:32]});
+    energy = longint'({32'h0, beat[95:64]});
+    threshold = longint'({48'h0, value[15:0]});
+    distance = int'(beat[113:108]) - int'(beat[107:102]);
+    if (256 * (pair - single) >= threshold * (energy - pair) && distance >= int'(value[21:16])) begin
+      return 2'd2;
+    end
+    return 2'd1;
+  endfunction
+
+  // Give a case the expected results of two other THRESHOLD values
+  // Only TARGETS depends on THRESHOLD, so the model's other fields stand and
+  // TARGETS follows the rule, which must first agree with the model on
+  // every result of the case's own two values.
+  task automatic retarget_case(int slot, logic [31:0] value_a, logic [31:0] value_b);
+    int disagree;
+    disagree = 0;
+    for (int result = 0; result < result_count[slot]; result++) begin
+      if (rule_targets(expected[slot][result], threshold_a[slot]) != expected[slot][result][115:114] ||
+          rule_targets(expected_alt[slot][result], threshold_b[slot]) != expected_alt[slot][result][115:114]) begin
+        disagree++;
+      end
+    end
+    if (disagree > 0) begin
+      fail($sformatf("case %s: the bench's target rule disagrees with the model on %0d results under 0x%06h and 0x%06h",
+                     case_name[slot], disagree, threshold_a[slot], threshold_b[slot]));
+    end
+    for (int result = 0; result < result_count[slot]; result++) begin
+      expected[slot][result][115:114] = rule_targets(expected[slot][result], value_a);
+      expected_alt[slot][result][115:114] = rule_targets(expected_alt[slot][result], value_b);
+    end
+    threshold_a[slot] = value_a;
+    threshold_b[slot] = value_b;
+  endtask
+
+  // First detection of a case whose result differs between T_A and T_B
+  function automatic int unit_apart(int slot);
+    for (int unit = 0; unit < unit_count[slot]; unit++) begin
+      if (unit_result[slot][unit] >= 0 &&
+          expected[slot][unit_result[slot][unit]] != expected_alt[slot][unit_result[slot][unit]]) begin
+        return unit;
+      end
+    end
+    return -1;
+  endfunction
+
+  // Write THRESHOLD from one of a case's values to the other while one
+  // detection is being decided, at points one hclk period apart from 80
+  // cycles before its result is handed over, and count the results that
+  // took the old value and the new one
+  // A write lands in the core at an hclk edge, so points one hclk apart
+  // meet the decision at one clk_core phase in four. Each point is run at
+  // as many phases, the detection sent one cycle later at each, so that
+  // four phases meet it in every cycle of the window.
+  task automatic threshold_window(int slot, int unit, bit reverse, int points, int phases, string what,
+                                  output int took_old, output int took_new);
+    int sent;
+    int latency;
+    int lead;
+    int result;
+    logic [31:0] old_value;
+    logic [31:0] new_value;
+    logic [159:0] old_result;
+    logic [159:0] new_result;
+    result = unit_result[slot][unit];
+    old_value = reverse ? threshold_a[slot] : threshold_b[slot];
+    new_value = reverse ? threshold_b[slot] : threshold_a[slot];
+    old_result = reverse ? expected[slot][result] : expected_alt[slot][result];
+    new_result = reverse ? expected_alt[slot][result] : expected[slot][result];
+    took_old = 0;
+    took_new = 0;
+    set_threshold(old_value, !reverse, $sformatf("%s: THRESHOLD 0x%06h to time detection %0d", what, old_value, unit));
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(slot, unit, unit);
+    wait_drained(4000, $sformatf("%s: detection %0d under 0x%06h", what, unit, old_value));
+    latency = last_latency;
+    for (int point = 0; point < points * phases; point++) begin
+      set_threshold(old_value, !reverse, $sformatf("%s: THRESHOLD 0x%06h before the window", what, old_value));
+      wait_cycles(2 * CROSSING_CYCLES + point % phases);
+      sent = units_sent;
+      queue_units(slot, unit, unit);
+      while (units_sent == sent) begin
+        @(posedge clk_core);
+      end
+      lead = latency - 80 + int'($rtoi((point / phases) * hclk_period_ns / core_period_ns));
+      if (lead > 0) begin
+        wait_cycles(lead);
+      end
+      set_threshold(new_value, reverse, $sformatf("%s: THRESHOLD 0x%06h %0d cycles after the last beat", what, new_value, lead));
+      wait_drained(4000, $sformatf("%s: detection %0d across the write at point %0d", what, unit, point));
+      if (old_result != new_result && last_result == old_result) begin
+        took_old++;
+      end else if (old_result != new_result && last_result == new_result) begin
+        took_new++;
+      end
+    end
+    note($sformatf("%s: detection %0d, result %0d cycles after its last beat, %0d writes at %0d points, %0d took 0x%06h and %0d took 0x%06h%s",
+                   what, unit, latency, points * phases, points, took_old, old_value, took_new, new_value,
+                   old_result == new_result ? " (both give the same result)" : ""));
+  endtask
+
+  // Write (T_A, S_A) then (T_B, S_B) across a decision, the reverse of
+  // run_separation_window. On the case's last detection only T of the new
+  // write with S of the old one gives two targets, so this direction shows
+  // a T taken later than S, here at every clk_core phase. A detection that
+  // tells the pairs apart must see both, or the window has missed the
+  // decision.
+  task automatic run_separation_window_reverse(string name);
+    int apart;
+    int took_old;
+    int took_new;
+    read_case(1, name);
+    apart = unit_apart(1);
+    if (apart < 0) begin
+      fail($sformatf("case %s has no detection whose result differs between its pairs", name));
+      return;
+    end
+    threshold_window(1, apart, 1'b1, 24, 1, name, took_old, took_new);
+    if (took_old == 0 || took_new == 0) begin
+      fail($sformatf("%s: the window took one pair only (%0d and %0d points), so it missed the decision", name,
+                     took_old, took_new));
+    end
+    threshold_window(1, unit_count[1] - 1, 1'b1, 24, 4, name, took_old, took_new);
+  endtask
+
+  // THRESHOLD with S around each reset alone, and the first accesses after them
+  task automatic run_separation_resets();
+    reply_t reply;
+    int apart [$];
+    int first_cycle_writes;
+    int later_writes;
+    bit alt;
+    logic [31:0] value;
+    read_case(0, "separation");
+    start_engine(0, 1'b0);
+    for (int unit = 0; unit < unit_count[0]; unit++) begin
+      if (unit_result[0][unit] >= 0 && expected[0][unit_result[0][unit]] != expected_alt[0][unit_result[0][unit]]) begin
+        apart.push_back(unit);
+      end
+    end
+
+    // Core reset in mid-detection, THRESHOLD read and written in it
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 3, 2, 5000, "separation_resets");
+    fork
+      begin
+        #(80.0 + 0.123);
+        core_reset_release();
+      end
+    join_none
+    core_reset_assert("in mid-detection with S set");
+    repeat (5) @(posedge hclk);
+    read_expect(THRESHOLD_ADDRESS, threshold_a[0], 32'hffffffff, "THRESHOLD with S in a core reset");
+    set_threshold(threshold_b[0], 1'b1, "THRESHOLD (T_B, S_B) written in a core reset");
+    wait (rst_core_n);
+    bus_edge();
+    bus_single(word_request(THRESHOLD_ADDRESS, 1'b0, '0), reply, 1'b1);
+    expect_response(reply, RESPONSE_OKAY, "THRESHOLD read right after the core reset", 1'b1);
+    if (reply.response == RESPONSE_OKAY && reply.data != threshold_b[0]) begin
+      fail($sformatf("THRESHOLD read 0x%08h right after the core reset, expected 0x%08h", reply.data, threshold_b[0]));
+    end
+    check_restart("the core reset with S written in it");
+    wait_drained(unit_count[0] * 800 + 4000, "separation after the core reset, under (T_B, S_B)");
+
+    // Write THRESHOLD in each of the first hclk cycles after a core reset
+    // The update that reloads the core copies meets these writes, and the
+    // last value written must be the one that the detections after it use.
+    first_cycle_writes = 0;
+    later_writes = 0;
+    for (int attempt = 0; attempt < 6; attempt++) begin
+      alt = attempt % 2 == 1;
+      value = alt ? threshold_b[0] : threshold_a[0];
+      core_reset_pulse(10.0, $sformatf("CORE_RESET read %0d hclk cycles after the release, then THRESHOLD written",
+                                       attempt));
+      repeat (attempt) @(posedge hclk);
+      #(bus_skew_ns);
+      bus_claim();
+      requests.delete();
+      requests.push_back(word_request(CORE_RESET_ADDRESS, 1'b0, '0));
+      requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b1, value));
+      requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b0, '0));
+      bus_execute(1'b1);
+      bus_busy = 1'b0;
+      expect_response(replies[0], RESPONSE_OKAY, "CORE_RESET read as the core reset ends", 1'b1);
+      expect_response(replies[1], RESPONSE_OKAY, "THRESHOLD write as the core reset ends", 1'b1);
+      expect_response(replies[2], RESPONSE_OKAY, "THRESHOLD read back as the core reset ends", 1'b1);
+      if (replies[2].data != value) begin
+        fail($sformatf("THRESHOLD read 0x%08h after a write of 0x%08h as the core reset ended", replies[2].data, value));
+      end
+      if (replies[0].data[0]) begin
+        first_cycle_writes++;
+      end else begin
+        later_writes++;
+      end
+      switch_cycle.push_back(replies[1].done_cycle);
+      switch_alt.push_back(alt);
+      wait_core_ready("after the THRESHOLD write");
+      foreach (apart[i]) begin
+        queue_units(0, apart[i], apart[i]);
+      end
+      wait_drained(apart.size() * 800 + 4000, $sformatf("separation under 0x%06h written as the core reset ended", value));
+    end
+    note($sformatf("%0d THRESHOLD writes followed a read of CORE_IN_RESET as 1, %0d a read of 0", first_cycle_writes,
+                   later_writes));
+    if (first_cycle_writes == 0 || later_writes == 0) begin
+      fail("the THRESHOLD writes did not straddle the fall of CORE_RESET.CORE_IN_RESET");
+    end
+
+    // AHB reset alone in mid-traffic with S set, THRESHOLD read in the first cycle
+    set_threshold(threshold_a[0], 1'b0, "THRESHOLD (T_A, S_A) before an AHB reset");
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 2, 2, 5000, "separation_resets");
+    bus_edge();
+    note("ahb_hresetn low alone in mid-traffic, with S set");
+    ahb_hresetn = 1'b0;
+    repeat (4) bus_edge();
+    ahb_hresetn = 1'b1;
+    bus_single(word_request(THRESHOLD_ADDRESS, 1'b0, '0), reply, 1'b1);
+    expect_response(reply, RESPONSE_OKAY, "THRESHOLD read in the first cycle after ahb_hresetn", 1'b1);
+    if (reply.response == RESPONSE_OKAY && reply.data != 32'h0) begin
+      fail($sformatf("THRESHOLD read 0x%08h in the first cycle after ahb_hresetn, expected 0", reply.data));
+    end
+    wait_cycles(3000);
+    wait_results(results_received + mandatory_pending(), 6000, "drain under (T_A, S_A) after the AHB reset");
+    wait_idle(5000.0, "idle after the AHB reset with S set");
+
+    // A CTRL write alone then carries the cleared T and S to the core
+    retarget_case(0, 32'h0, threshold_b[0]);
+    write_word(CTRL_ADDRESS, 32'h1, reply);
+    expect_response(reply, RESPONSE_OKAY, "CTRL.RUN set alone after the AHB reset", 1'b1);
+    switch_cycle.push_back(reply.done_cycle);
+    switch_alt.push_back(1'b0);
+    wait_drained(unit_count[0] * 800 + 4000, "separation under T = 0 and S = 0 after the AHB reset");
+
+    // AHB reset alone, then (T_B, S_B) written in the first cycle
+    bus_edge();
+    note("ahb_hresetn low alone with the engine idle");
+    ahb_hresetn = 1'b0;
+    repeat (4) bus_edge();
+    ahb_hresetn = 1'b1;
+    bus_claim();
+    requests.delete();
+    requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b1, threshold_b[0]));
+    requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b0, '0));
+    requests.push_back(word_request(CTRL_ADDRESS, 1'b1, 32'h1));
+    bus_execute(1'b1);
+    bus_busy = 1'b0;
+    expect_response(replies[0], RESPONSE_OKAY, "THRESHOLD write in the first cycle after ahb_hresetn", 1'b1);
+    expect_response(replies[1], RESPONSE_OKAY, "THRESHOLD read back after ahb_hresetn", 1'b1);
+    expect_response(replies[2], RESPONSE_OKAY, "CTRL.RUN set after ahb_hresetn", 1'b1);
+    if (replies[1].data != threshold_b[0]) begin
+      fail($sformatf("THRESHOLD read 0x%08h after a write of 0x%08h in the first cycle after ahb_hresetn",
+                     replies[1].data, threshold_b[0]));
+    end
+    switch_cycle.push_back(replies[0].done_cycle);
+    switch_alt.push_back(1'b1);
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_drained(unit_count[0] * 800 + 4000, "separation under (T_B, S_B) written in the first cycle");
+  endtask
+
+  // Every value of S, written with the engine idle, on the detections of
+  // both separation cases that pass the threshold test under T_A
+  task automatic run_separation_sweep();
+    int passing [$];
+    logic [15:0] threshold;
+    read_case(0, "separation");
+    read_case(1, "separation_low");
+    start_engine(0, 1'b0);
+    threshold = threshold_a[0][15:0];
+    if (threshold_a[1][15:0] != threshold) begin
+      fail("the separation cases differ in T_A");
+    end
+    for (int slot = 0; slot < CASE_SLOTS; slot++) begin
+      retarget_case(slot, {16'h0, threshold}, threshold_b[slot]);
+      for (int unit = 0; unit < unit_count[slot]; unit++) begin
+        if (unit_result[slot][unit] >= 0 && expected[slot][unit_result[slot][unit]][115:114] == 2'd2) begin
+          passing.push_back(key_of(slot, unit));
+        end
+      end
+    end
+    note($sformatf("%0d detections of the two cases pass the threshold test under T 0x%04h", passing.size(), threshold));
+    for (int separation = 0; separation < 64; separation++) begin
+      for (int slot = 0; slot < CASE_SLOTS; slot++) begin
+        retarget_case(slot, {10'h0, 6'(separation), threshold}, threshold_b[slot]);
+      end
+      set_threshold({10'h0, 6'(separation), threshold}, 1'b0, $sformatf("THRESHOLD with S %0d", separation));
+      wait_cycles(2 * CROSSING_CYCLES);
+      foreach (passing[i]) begin
+        queue_units(passing[i] / 65536, passing[i] % 65536, passing[i] % 65536);
+      end
+      wait_drained(passing.size() * 800 + 4000, $sformatf("S %0d", separation));
+    end
   endtask
 
   // Register map limits, then the limits case
@@ -1299,7 +1668,11 @@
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
@@ -1596,6 +1969,17 @@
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
@@ -1709,6 +2093,26 @@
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
@@ -1838,19 +2242,39 @@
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
+      "separation_resets": begin
+        note("MIN_SEPARATION through each reset alone, THRESHOLD in a core reset and in the first cycles after each reset");
+        run_separation_resets();
+      end
+      "separation_window_reverse": begin
+        note("MIN_SEPARATION written across a decision from (T_A, S_A) to (T_B, S_B)");
+        read_case(0, "threshold");
+        start_engine(0, 1'b0);
+        run_separation_window_reverse("separation_low");
+      end
+      "separation_sweep": begin
+        note("every value of MIN_SEPARATION on the detections that pass the threshold test");
+        run_separation_sweep();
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
--- a/tb/vavau_doa_tb_pkg.sv	2026-12-23 12:55:11.118473285 +0000
+++ b/tb/vavau_doa_tb_pkg.sv	2026-12-23 12:55:11.128221011 +0000
@@ -5,6 +5,7 @@
   // Register map
   localparam logic [15:0] CTRL_ADDRESS = 16'h0000;
   localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0004;
+  localparam logic [31:0] THRESHOLD_BITS = 32'h003f_ffff;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
   localparam logic [15:0] CORE_RESET_ADDRESS = 16'h000C;
   localparam logic [15:0] MANIFOLD_BASE = 16'h1000;
