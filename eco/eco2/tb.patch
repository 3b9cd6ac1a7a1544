diff -ruN a/tb/vavau_doa_tb.sv b/tb/vavau_doa_tb.sv
--- a/tb/vavau_doa_tb.sv	2026-12-23 15:17:11.276513351 +0000
+++ b/tb/vavau_doa_tb.sv	2026-12-23 15:24:59.738731491 +0000
@@ -179,6 +179,8 @@
   logic [159:0] expected_file [MAX_RESULTS];
   logic [159:0] expected_alt_file [MAX_RESULTS];
   logic [31:0]  params_file [5];
+  logic [31:0]  guard_file [2];
+  bit guarded [CASE_SLOTS];
 
   // Read one case folder into a slot
   task automatic read_case(int slot, string name);
@@ -189,7 +191,8 @@
     int results;
     int units;
     int differ;
-    folder = {"build/eco/src/tests/cases/", name, "/"};
+    int words;
+    folder = {"build/eco2/src/tests/cases/", name, "/"};
     case_name[slot] = name;
     foreach (beats_file[i]) begin
       beats_file[i] = {4'hf, 160'h0};
@@ -203,6 +206,16 @@
     $readmemh({folder, "expected.hex"}, expected_file);
     $readmemh({folder, "expected_alt.hex"}, expected_alt_file);
     $readmemh({folder, "params.hex"}, params_file);
+
+    // Take the whole THRESHOLD words and their results where the case has them
+    words = $fopen({folder, "guard.hex"}, "r");
+    guarded[slot] = words != 0;
+    if (guarded[slot]) begin
+      $fclose(words);
+      $readmemh({folder, "guard.hex"}, guard_file);
+      $readmemh({folder, "expected_guard.hex"}, expected_file);
+      $readmemh({folder, "expected_guard_alt.hex"}, expected_alt_file);
+    end
     foreach (manifold_file[i]) begin
       manifold[slot][i] = manifold_file[i];
     end
@@ -223,8 +236,8 @@
       result_count[slot] = 0;
       return;
     end
-    threshold_a[slot] = params_file[0];
-    threshold_b[slot] = params_file[1];
+    threshold_a[slot] = guarded[slot] ? guard_file[0] : params_file[0];
+    threshold_b[slot] = guarded[slot] ? guard_file[1] : params_file[1];
     beat_count[slot] = int'(params_file[2]);
     result_count[slot] = int'(params_file[3]);
     framing_count[slot] = int'(params_file[4]);
@@ -1049,7 +1062,7 @@
     scan_en = 1'b0;
     reset_both("after the scan_en window");
     read_expect(CTRL_ADDRESS, 32'h0, 32'hffffffff, "CTRL after the scan_en window");
-    read_expect(THRESHOLD_ADDRESS, 32'h0, 32'hffffffff, "THRESHOLD after the scan_en window");
+    read_expect(THRESHOLD_ADDRESS, THRESHOLD_RESET, 32'hffffffff, "THRESHOLD after the scan_en window");
     read_expect(STATUS_ADDRESS, 32'h1, 32'hffffffff, "STATUS after the scan_en window");
   endtask
 
@@ -1354,6 +1367,9 @@
     energy = longint'({32'h0, beat[95:64]});
     threshold = longint'({48'h0, value[15:0]});
     distance = int'(beat[113:108]) - int'(beat[107:102]);
+    if (value[22] && beat[117]) begin
+      return 2'd1;
+    end
     if (256 * (pair - single) >= threshold * (energy - pair) && distance >= int'(value[21:16])) begin
       return 2'd2;
     end
@@ -1570,15 +1586,16 @@
     ahb_hresetn = 1'b1;
     bus_single(word_request(THRESHOLD_ADDRESS, 1'b0, '0), reply, 1'b1);
     expect_response(reply, RESPONSE_OKAY, "THRESHOLD read in the first cycle after ahb_hresetn", 1'b1);
-    if (reply.response == RESPONSE_OKAY && reply.data != 32'h0) begin
-      fail($sformatf("THRESHOLD read 0x%08h in the first cycle after ahb_hresetn, expected 0", reply.data));
+    if (reply.response == RESPONSE_OKAY && reply.data != THRESHOLD_RESET) begin
+      fail($sformatf("THRESHOLD read 0x%08h in the first cycle after ahb_hresetn, expected 0x%08h", reply.data,
+                     THRESHOLD_RESET));
     end
     wait_cycles(3000);
     wait_results(results_received + mandatory_pending(), 6000, "drain under (T_A, S_A) after the AHB reset");
     wait_idle(5000.0, "idle after the AHB reset with S set");
 
-    // A CTRL write alone then carries the cleared T and S to the core
-    retarget_case(0, 32'h0, threshold_b[0]);
+    // A CTRL write alone then carries the cleared T and S, and G set, to the core
+    retarget_case(0, THRESHOLD_RESET, threshold_b[0]);
     write_word(CTRL_ADDRESS, 32'h1, reply);
     expect_response(reply, RESPONSE_OKAY, "CTRL.RUN set alone after the AHB reset", 1'b1);
     switch_cycle.push_back(reply.done_cycle);
@@ -1645,6 +1662,432 @@
     end
   endtask
 
+  // SAT_GUARD, from release 1.4 of grade 1600
+
+  // Read a case whose THRESHOLD words carry T, S and G
+  task automatic read_guard_case(int slot, string name);
+    read_case(slot, name);
+    if (!guarded[slot]) begin
+      fail($sformatf("case %s has no THRESHOLD words with G", name));
+    end
+  endtask
+
+  function automatic bit same_tables(int first, int second);
+    for (int word = 0; word < MANIFOLD_WORDS; word++) begin
+      if (manifold[first][word] !== manifold[second][word]) begin
+        return 1'b0;
+      end
+    end
+    for (int line = 0; line < PAIR_LINES; line++) begin
+      if (pairs[first][line] !== pairs[second][line]) begin
+        return 1'b0;
+      end
+    end
+    return 1'b1;
+  endfunction
+
+  function automatic void expect_word(reply_t reply, logic [31:0] want, string what);
+    expect_response(reply, RESPONSE_OKAY, what, 1'b1);
+    if (reply.response == RESPONSE_OKAY && reply.data != want) begin
+      fail($sformatf("%s read 0x%08h, expected 0x%08h", what, reply.data, want));
+    end
+  endfunction
+
+  // Take T, S and G each from one word or the other (mask bits 0, 1 and 2)
+  function automatic logic [31:0] word_mix(logic [31:0] first, logic [31:0] second, int mask);
+    logic [31:0] taken;
+    taken = (mask[0] ? 32'h0000_ffff : 32'h0) | (mask[1] ? 32'h003f_0000 : 32'h0) | (mask[2] ? SAT_GUARD : 32'h0);
+    return (first & ~taken) | (second & taken);
+  endfunction
+
+  // First detection of a case with one result under both words and another
+  // under some mix of the two
+  function automatic int unit_mixed(int slot);
+    logic [159:0] want;
+    for (int unit = 0; unit < unit_count[slot]; unit++) begin
+      if (unit_result[slot][unit] >= 0) begin
+        want = expected[slot][unit_result[slot][unit]];
+        if (want == expected_alt[slot][unit_result[slot][unit]]) begin
+          for (int mask = 1; mask < 7; mask++) begin
+            if (rule_targets(want, word_mix(threshold_a[slot], threshold_b[slot], mask)) != want[115:114]) begin
+              return unit;
+            end
+          end
+        end
+      end
+    end
+    return -1;
+  endfunction
+
+  // Pulse ahb_hresetn for four hclk cycles and return just after the edge
+  // that first samples it high, where a transfer is in its first cycle
+  task automatic ahb_reset_pulse(string what);
+    bus_edge();
+    note($sformatf("ahb_hresetn low alone: %s", what));
+    ahb_hresetn = 1'b0;
+    repeat (4) bus_edge();
+    ahb_hresetn = 1'b1;
+  endtask
+
+  // Check that a case has the detections that the guard tests need
+  task automatic check_guard_classes(int slot);
+    logic [159:0] want;
+    logic [31:0] clear;
+    int guarded_pass;
+    int guarded_fail;
+    int beam_only;
+    int plain;
+    guarded_pass = 0;
+    guarded_fail = 0;
+    beam_only = 0;
+    plain = 0;
+    clear = threshold_a[slot] & ~SAT_GUARD;
+    for (int result = 0; result < result_count[slot]; result++) begin
+      want = expected[slot][result];
+      if (want[117] && rule_targets(want, clear) == 2'd2) begin
+        guarded_pass++;
+      end else if (want[117]) begin
+        guarded_fail++;
+      end else if (want[116]) begin
+        beam_only++;
+      end else begin
+        plain++;
+      end
+    end
+    note($sformatf("case %s: METRIC_SAT with both tests passing %0d, with a test failing %0d; BEAM_SAT alone %0d; neither %0d",
+                   case_name[slot], guarded_pass, guarded_fail, beam_only, plain));
+    if (guarded_pass == 0 || beam_only == 0 || plain == 0) begin
+      fail($sformatf("case %s lacks a class of detection that the guard tests need", case_name[slot]));
+    end
+  endtask
+
+  // G through both resets at power-up, each reset alone in mid-traffic, and
+  // THRESHOLD read or written in the first cycle after each reset
+  task automatic run_sat_guard_reset();
+    reply_t reply;
+    read_guard_case(0, "saturation");
+    if (threshold_a[0][22] || !threshold_b[0][22]) begin
+      fail("case saturation: word A must clear G and word B set it");
+    end
+
+    // Both resets at power-up: no THRESHOLD write, so T = 0, S = 0, G = 1
+    read_expect(THRESHOLD_ADDRESS, THRESHOLD_RESET, 32'hffffffff, "THRESHOLD with G set after both resets");
+    load_tables(0);
+    retarget_case(0, THRESHOLD_RESET, threshold_b[0]);
+    switch_cycle.delete();
+    switch_alt.delete();
+    alt_initial = 1'b0;
+    write_expect(CTRL_ADDRESS, 32'h1, RESPONSE_OKAY, "CTRL.RUN set with THRESHOLD as reset", 1'b1);
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under THRESHOLD as reset");
+    read_guard_case(0, "saturation");
+
+    // Core reset alone in mid-traffic with G clear, THRESHOLD read in it and after it
+    set_threshold(threshold_a[0], 1'b0, "saturation: THRESHOLD A, G clear");
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 3, 2, 5000, "sat_guard_reset");
+    fork
+      begin
+        #(40.0 + 0.123);
+        core_reset_release();
+      end
+    join_none
+    core_reset_assert("in mid-detection with G clear");
+    repeat (5) @(posedge hclk);
+    read_expect(THRESHOLD_ADDRESS, threshold_a[0], 32'hffffffff, "THRESHOLD with G clear in a core reset");
+    wait (rst_core_n);
+    bus_edge();
+    bus_single(word_request(THRESHOLD_ADDRESS, 1'b0, '0), reply, 1'b1);
+    expect_word(reply, threshold_a[0], "THRESHOLD in the first hclk cycle after the core reset");
+    check_restart("the core reset with G clear");
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under A after the core reset");
+
+    // Minimum core pulse in mid-traffic, THRESHOLD B written in the first cycle and read back
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 5, 1, 8000, "sat_guard_reset");
+    core_reset_pulse(10.0, "minimum pulse in mid-detection with G clear");
+    bus_edge();
+    bus_claim();
+    requests.delete();
+    requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b1, threshold_b[0]));
+    requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b0, '0));
+    bus_execute(1'b1);
+    bus_busy = 1'b0;
+    expect_response(replies[0], RESPONSE_OKAY, "THRESHOLD B written in the first hclk cycle after the core reset", 1'b1);
+    expect_word(replies[1], threshold_b[0], "THRESHOLD read back after the core reset");
+    switch_cycle.push_back(replies[0].done_cycle);
+    switch_alt.push_back(1'b1);
+    check_restart("the minimum pulse");
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under B written after the core reset");
+
+    // AHB reset alone in mid-traffic with G set, THRESHOLD read in the first cycle
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 2, 2, 5000, "sat_guard_reset");
+    ahb_reset_pulse("in mid-traffic with G set");
+    bus_single(word_request(THRESHOLD_ADDRESS, 1'b0, '0), reply, 1'b1);
+    expect_word(reply, THRESHOLD_RESET, "THRESHOLD in the first cycle after ahb_hresetn");
+    wait_cycles(3000);
+    wait_results(results_received + mandatory_pending(), 6000, "drain under B after the AHB reset");
+    wait_idle(5000.0, "idle after the AHB reset with G set");
+
+    // AHB reset alone, THRESHOLD A written in the first cycle and read back
+    ahb_reset_pulse("with the engine idle");
+    bus_claim();
+    requests.delete();
+    requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b1, threshold_a[0]));
+    requests.push_back(word_request(THRESHOLD_ADDRESS, 1'b0, '0));
+    requests.push_back(word_request(CTRL_ADDRESS, 1'b1, 32'h1));
+    bus_execute(1'b1);
+    bus_busy = 1'b0;
+    expect_response(replies[0], RESPONSE_OKAY, "THRESHOLD A written in the first cycle after ahb_hresetn", 1'b1);
+    expect_word(replies[1], threshold_a[0], "THRESHOLD read back after ahb_hresetn");
+    expect_response(replies[2], RESPONSE_OKAY, "CTRL.RUN set after ahb_hresetn", 1'b1);
+    switch_cycle.push_back(replies[0].done_cycle);
+    switch_alt.push_back(1'b0);
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under A written after the AHB reset");
+  endtask
+
+  // Run every detection of a slot under each of its words, written with the engine idle
+  task automatic run_both_words(int slot);
+    for (int alt = 0; alt < 2; alt++) begin
+      set_threshold(alt ? threshold_b[slot] : threshold_a[slot], alt[0],
+                    $sformatf("%s: THRESHOLD %s with the engine idle", case_name[slot], alt ? "B" : "A"));
+      wait_cycles(2 * CROSSING_CYCLES);
+      queue_units(slot, 0, unit_count[slot] - 1);
+      wait_drained(unit_count[slot] * 800 + 4000, $sformatf("%s under %s", case_name[slot], alt ? "B" : "A"));
+    end
+  endtask
+
+  // Stop the engine and load another case's tables
+  task automatic reload_tables(int slot);
+    write_expect(CTRL_ADDRESS, 32'h0, RESPONSE_OKAY, "CTRL.RUN clear for a table load", 1'b1);
+    wait_idle(5000.0, "idle before a table load");
+    load_tables(slot);
+    write_expect(CTRL_ADDRESS, 32'h1, RESPONSE_OKAY, "CTRL.RUN set after a table load", 1'b1);
+  endtask
+
+  // G clear and set on saturated and unsaturated detections
+  task automatic run_sat_guard_results();
+    read_guard_case(0, "saturation");
+    read_guard_case(1, "saturation_mixed");
+    check_guard_classes(0);
+    start_engine(0, 1'b0);
+
+    // The model's results of both cases under their own words
+    run_both_words(0);
+    set_threshold(threshold_a[0], 1'b0, "saturation: THRESHOLD A again with the engine idle");
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under A again");
+    if (!same_tables(0, 1)) begin
+      reload_tables(1);
+    end
+    run_both_words(1);
+
+    // G set on the limits and threshold cases, whose words are T alone, and
+    // cleared again on limits
+    read_case(0, "limits");
+    reload_tables(0);
+    retarget_case(0, threshold_a[0] | SAT_GUARD, threshold_b[0]);
+    run_both_words(0);
+    read_case(1, "threshold");
+    reload_tables(1);
+    retarget_case(1, threshold_a[1] | SAT_GUARD, threshold_b[1] | SAT_GUARD);
+    run_both_words(1);
+  endtask
+
+  // Window on one detection, failing where it missed the decision
+  task automatic guard_window(int slot, int unit, bit reverse, int phases, bit straddle);
+    int took_old;
+    int took_new;
+    threshold_window(slot, unit, reverse, 24, phases, case_name[slot], took_old, took_new);
+    if (straddle && (took_old == 0 || took_new == 0)) begin
+      fail($sformatf("%s: the window took one word only (%0d and %0d points), so it missed the decision",
+                     case_name[slot], took_old, took_new));
+    end
+  endtask
+
+  // (T, S, G) written in one write with the engine idle, in flight and
+  // across a decision
+  // A detection whose result differs between the words shows that the
+  // window meets the decision, written both ways.
+  task automatic run_sat_guard_window();
+    int target;
+    int apart;
+    read_guard_case(0, "saturation");
+    read_guard_case(1, "saturation_mixed");
+    start_engine(0, 1'b0);
+    if (!same_tables(0, 1)) begin
+      fail("the saturation cases have different tables");
+    end
+
+    // Idle, then in flight both ways
+    for (int slot = 0; slot < CASE_SLOTS; slot++) begin
+      run_both_words(slot);
+      for (int alt = 0; alt < 2; alt++) begin
+        target = results_received + result_count[slot] / 2;
+        queue_units(slot, 0, unit_count[slot] - 1);
+        wait_results(target, 20000, $sformatf("%s, first half", case_name[slot]));
+        set_threshold(alt ? threshold_b[slot] : threshold_a[slot], alt[0],
+                      $sformatf("%s: THRESHOLD %s in flight", case_name[slot], alt ? "B" : "A"));
+        wait_drained(unit_count[slot] * 800 + 4000, $sformatf("%s across the change", case_name[slot]));
+      end
+    end
+
+    // Across a decision, both ways
+    for (int slot = 0; slot < CASE_SLOTS; slot++) begin
+      apart = unit_apart(slot);
+      if (apart < 0) begin
+        fail($sformatf("case %s has no detection whose result differs between its words", case_name[slot]));
+      end else begin
+        guard_window(slot, apart, 1'b0, 1, 1'b1);
+        guard_window(slot, apart, 1'b1, 1, 1'b1);
+      end
+    end
+  endtask
+
+  // (T, S, G) written across a decision at every clk_core phase
+  // On saturation_mixed one detection gives the same result under both
+  // words and another under S of one with G of the other, so written both
+  // ways the window shows G taken before or after S.
+  task automatic run_sat_guard_mix();
+    int mixed;
+    read_guard_case(0, "saturation_mixed");
+    start_engine(0, 1'b0);
+    mixed = unit_mixed(0);
+    if (mixed < 0) begin
+      fail("case saturation_mixed has no detection that shows a mix of its words");
+      return;
+    end
+    guard_window(0, mixed, 1'b0, 4, 1'b0);
+    guard_window(0, mixed, 1'b1, 4, 1'b0);
+  endtask
+
+  // The core copy of G through a lone core reset
+  // The reset sets the copy and the update after the release reloads it,
+  // with run. The input stays stopped until then, so no detection is
+  // decided with the copy as reset. The run checks that the reload carries
+  // THRESHOLD's G as it stood before, during or just after the reset.
+  task automatic run_sat_guard_core_reset();
+    int apart [$];
+    int first_cycle_writes;
+    int later_writes;
+    bit alt;
+    logic [31:0] value;
+    read_guard_case(0, "saturation");
+    start_engine(0, 1'b0);
+    for (int unit = 0; unit < unit_count[0]; unit++) begin
+      if (unit_result[0][unit] >= 0 && expected[0][unit_result[0][unit]] != expected_alt[0][unit_result[0][unit]]) begin
+        apart.push_back(unit);
+      end
+    end
+
+    // Mid-traffic with G clear: the detections after the reset keep it
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 3, 2, 5000, "sat_guard_core_reset");
+    core_reset_pulse(10.0, "minimum pulse in mid-detection with G clear");
+    check_restart("the minimum pulse with G clear");
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under A after the core reset");
+
+    // THRESHOLD written in a long reset, G set and then cleared
+    for (int attempt = 0; attempt < 2; attempt++) begin
+      alt = attempt == 0;
+      value = alt ? threshold_b[0] : threshold_a[0];
+      queue_units(0, 0, unit_count[0] - 1);
+      wait_beats_into(0, 2, 2, 5000, "sat_guard_core_reset");
+      fork
+        begin
+          #(60.0 + 0.21);
+          core_reset_release();
+        end
+      join_none
+      core_reset_assert($sformatf("in mid-detection, THRESHOLD 0x%06h to be written in it", value));
+      repeat (5) @(posedge hclk);
+      set_threshold(value, alt, $sformatf("THRESHOLD 0x%06h written in a core reset", value));
+      wait (rst_core_n);
+      check_restart("the long core reset");
+      wait_drained(unit_count[0] * 800 + 4000, $sformatf("saturation under 0x%06h written in the core reset", value));
+    end
+
+    // THRESHOLD written in each of the first hclk cycles after a core reset
+    first_cycle_writes = 0;
+    later_writes = 0;
+    for (int attempt = 0; attempt < 6; attempt++) begin
+      alt = attempt % 2 == 0;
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
+      expect_word(replies[2], value, "THRESHOLD read back as the core reset ends");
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
+      wait_drained(apart.size() * 800 + 4000, $sformatf("saturation under 0x%06h written as the core reset ended", value));
+    end
+    note($sformatf("%0d THRESHOLD writes followed a read of CORE_IN_RESET as 1, %0d a read of 0", first_cycle_writes,
+                   later_writes));
+    if (first_cycle_writes == 0 || later_writes == 0) begin
+      fail("the THRESHOLD writes did not straddle the fall of CORE_RESET.CORE_IN_RESET");
+    end
+  endtask
+
+  // Detections in flight through a lone AHB reset keep their G, and the
+  // next update carries THRESHOLD as reset unless THRESHOLD is written first
+  task automatic run_sat_guard_ahb_reset();
+    reply_t reply;
+    read_guard_case(0, "saturation");
+    start_engine(0, 1'b0);
+
+    // G clear in flight, then CTRL alone
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 2, 2, 5000, "sat_guard_ahb_reset");
+    ahb_reset_pulse("in mid-traffic with G clear");
+    bus_single(word_request(THRESHOLD_ADDRESS, 1'b0, '0), reply, 1'b1);
+    expect_word(reply, THRESHOLD_RESET, "THRESHOLD in the first cycle after ahb_hresetn");
+    wait_cycles(3000);
+    wait_results(results_received + mandatory_pending(), 6000, "drain under A after the AHB reset");
+    wait_idle(5000.0, "idle after the AHB reset with G clear");
+    retarget_case(0, THRESHOLD_RESET, threshold_b[0]);
+    write_word(CTRL_ADDRESS, 32'h1, reply);
+    expect_response(reply, RESPONSE_OKAY, "CTRL.RUN set alone after the AHB reset", 1'b1);
+    switch_cycle.push_back(reply.done_cycle);
+    switch_alt.push_back(1'b0);
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under THRESHOLD as reset after the AHB reset");
+
+    // G set in flight, then THRESHOLD A written before CTRL
+    read_guard_case(0, "saturation");
+    set_threshold(threshold_b[0], 1'b1, "saturation: THRESHOLD B, G set");
+    wait_cycles(2 * CROSSING_CYCLES);
+    queue_units(0, 0, unit_count[0] - 1);
+    wait_beats_into(0, 2, 2, 5000, "sat_guard_ahb_reset");
+    ahb_reset_pulse("in mid-traffic with G set");
+    wait_cycles(3000);
+    wait_results(results_received + mandatory_pending(), 6000, "drain under B after the AHB reset");
+    wait_idle(5000.0, "idle after the AHB reset with G set");
+    set_threshold(threshold_a[0], 1'b0, "saturation: THRESHOLD A after the AHB reset");
+    write_expect(CTRL_ADDRESS, 32'h1, RESPONSE_OKAY, "CTRL.RUN set after THRESHOLD", 1'b1);
+    wait_drained(unit_count[0] * 800 + 4000, "saturation under A after the AHB reset");
+  endtask
+
   // Register map limits, then the limits case
   task automatic run_limits();
     reply_t reply;
@@ -1668,8 +2111,10 @@
     write_expect(CTRL_ADDRESS, 32'hffff_fffe, RESPONSE_OKAY, "CTRL write of unused bits", 1'b1);
     read_expect(CTRL_ADDRESS, 32'h0, 32'hffffffff, "CTRL unused bits");
     write_expect(THRESHOLD_ADDRESS, 32'hffff_1234, RESPONSE_OKAY, "THRESHOLD write of unused bits", 1'b1);
-    read_expect(THRESHOLD_ADDRESS, 32'h003f_1234, 32'hffffffff, "THRESHOLD with S at 63 and unused bits");
-    write_expect(THRESHOLD_ADDRESS, 32'hffc0_0000, RESPONSE_OKAY, "THRESHOLD write of unused bits alone", 1'b1);
+    read_expect(THRESHOLD_ADDRESS, 32'h007f_1234, 32'hffffffff, "THRESHOLD with S at 63, G set and unused bits");
+    write_expect(THRESHOLD_ADDRESS, 32'hffc0_0000, RESPONSE_OKAY, "THRESHOLD write of G and unused bits", 1'b1);
+    read_expect(THRESHOLD_ADDRESS, 32'h0040_0000, 32'hffffffff, "THRESHOLD with G alone and unused bits");
+    write_expect(THRESHOLD_ADDRESS, 32'hff80_0000, RESPONSE_OKAY, "THRESHOLD write of unused bits alone", 1'b1);
     read_expect(THRESHOLD_ADDRESS, 32'h0000_0000, 32'hffffffff, "THRESHOLD unused bits alone");
     write_expect(THRESHOLD_ADDRESS, 32'h0015_0000, RESPONSE_OKAY, "THRESHOLD write of S alone", 1'b1);
     read_expect(THRESHOLD_ADDRESS, 32'h0015_0000, 32'hffffffff, "THRESHOLD with S at 21 and T at 0");
@@ -2018,7 +2463,7 @@
     if (reply.data != 32'h0) begin
       fail($sformatf("CTRL reads 0x%08h after an AHB reset, expected 0", reply.data));
     end
-    read_expect(THRESHOLD_ADDRESS, 32'h0, 32'hffffffff, "THRESHOLD after an AHB reset");
+    read_expect(THRESHOLD_ADDRESS, THRESHOLD_RESET, 32'hffffffff, "THRESHOLD after an AHB reset");
 
     // The engine drains with its own T and stops
     wait_cycles(3000);
@@ -2083,9 +2528,9 @@
     end
     expect_response(replies[3], RESPONSE_OKAY, "CTRL read after a lone AHB reset", 1'b1);
     expect_response(replies[4], RESPONSE_OKAY, "THRESHOLD read after a lone AHB reset", 1'b1);
-    if (replies[3].data != 32'h0 || replies[4].data != 32'h0) begin
-      fail($sformatf("CTRL 0x%08h and THRESHOLD 0x%08h after a lone AHB reset, expected 0", replies[3].data,
-                     replies[4].data));
+    if (replies[3].data != 32'h0 || replies[4].data != THRESHOLD_RESET) begin
+      fail($sformatf("CTRL 0x%08h and THRESHOLD 0x%08h after a lone AHB reset, expected 0 and 0x%08h", replies[3].data,
+                     replies[4].data, THRESHOLD_RESET));
     end
 
     // Run on the mended table
@@ -2106,7 +2551,7 @@
     ahb_hresetn = 1'b0;
     repeat (4) bus_edge();
     ahb_hresetn = 1'b1;
-    read_expect(THRESHOLD_ADDRESS, 32'h0, 32'hffffffff, "THRESHOLD after an AHB reset with S set");
+    read_expect(THRESHOLD_ADDRESS, THRESHOLD_RESET, 32'hffffffff, "THRESHOLD after an AHB reset with S set");
     wait_cycles(3000);
     wait_results(results_received + mandatory_pending(), 6000, "drain under (T_A, S_A) after the AHB reset");
     wait_idle(5000.0, "idle after the AHB reset with S set");
@@ -2213,7 +2658,7 @@
 
     // Check the reset values
     read_expect(CTRL_ADDRESS, 32'h0, 32'hffffffff, "CTRL after reset");
-    read_expect(THRESHOLD_ADDRESS, 32'h0, 32'hffffffff, "THRESHOLD after reset");
+    read_expect(THRESHOLD_ADDRESS, THRESHOLD_RESET, 32'hffffffff, "THRESHOLD after reset");
     read_expect(STATUS_ADDRESS, 32'h1, 32'hffffffff, "STATUS after reset");
 
     case (test_name)
@@ -2265,6 +2710,30 @@
         note("every value of MIN_SEPARATION on the detections that pass the threshold test");
         run_separation_sweep();
       end
+      "sat_guard_reset": begin
+        note("SAT_GUARD after both resets, after each reset alone in mid-traffic and in the first cycle after each");
+        run_sat_guard_reset();
+      end
+      "sat_guard_results": begin
+        note("SAT_GUARD clear and set on saturated and unsaturated detections");
+        run_sat_guard_results();
+      end
+      "sat_guard_window": begin
+        note("THRESHOLD (T, S, G) written while idle, in flight and across a decision");
+        run_sat_guard_window();
+      end
+      "sat_guard_mix": begin
+        note("THRESHOLD (T, S, G) written across a decision at every clk_core phase, on a detection that shows a mix");
+        run_sat_guard_mix();
+      end
+      "sat_guard_core_reset": begin
+        note("the core copy of SAT_GUARD through a lone core reset and the reload after it");
+        run_sat_guard_core_reset();
+      end
+      "sat_guard_ahb_reset": begin
+        note("SAT_GUARD of the detections in flight through a lone AHB reset, and the update after it");
+        run_sat_guard_ahb_reset();
+      end
       "limits": begin
         note("register map limits and the limits case");
         run_limits();
diff -ruN a/tb/vavau_doa_tb_pkg.sv b/tb/vavau_doa_tb_pkg.sv
--- a/tb/vavau_doa_tb_pkg.sv	2026-12-23 15:17:11.276441607 +0000
+++ b/tb/vavau_doa_tb_pkg.sv	2026-12-23 14:45:15.662544847 +0000
@@ -5,7 +5,9 @@
   // Register map
   localparam logic [15:0] CTRL_ADDRESS = 16'h0000;
   localparam logic [15:0] THRESHOLD_ADDRESS = 16'h0004;
-  localparam logic [31:0] THRESHOLD_BITS = 32'h003f_ffff;
+  localparam logic [31:0] THRESHOLD_BITS = 32'h007f_ffff;
+  localparam logic [31:0] SAT_GUARD = 32'h0040_0000;
+  localparam logic [31:0] THRESHOLD_RESET = SAT_GUARD;
   localparam logic [15:0] STATUS_ADDRESS = 16'h0008;
   localparam logic [15:0] CORE_RESET_ADDRESS = 16'h000C;
   localparam logic [15:0] MANIFOLD_BASE = 16'h1000;
