diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -80,7 +80,7 @@
     expect("both negative", model.threshold_test(100, 200, 0, 256), 2)
     expect("both negative, below", model.threshold_test(100, 200, 1, 256), 1)
 
-    # Minimum separation: S in bits [21:16], bits [31:22] unused
+    # Minimum separation: S in bits [21:16]
     expect("S 0", model.target_count(300, 200, 400, 10, 11, 256), 2)
     expect("S 1", model.target_count(300, 200, 400, 10, 11, 256 | 1 << 16), 2)
     expect("S one over", model.target_count(300, 200, 400, 10, 11, 256 | 2 << 16), 1)
@@ -89,7 +89,17 @@
     expect("S 63", model.target_count(300, 200, 400, 0, 63, 256 | 63 << 16), 2)
     expect("S 63, one below", model.target_count(300, 200, 400, 1, 63, 256 | 63 << 16), 1)
     expect("S, T failing", model.target_count(299, 200, 400, 0, 63, 256 | 1 << 16), 1)
-    expect("unused bits", model.target_count(300, 200, 400, 10, 11, 256 | 0xFFC0 << 16), 2)
+
+    # Saturation guard: G in bit 22, bits [31:23] unused
+    top = model.METRIC_MAX
+    expect("G 0, saturated", model.target_count(top, 200, 400, 10, 16, 256, True), 2)
+    expect("G 1, saturated", model.target_count(top, 200, 400, 10, 16, 256 | 1 << 22, True), 1)
+    expect("G 1, not saturated", model.target_count(300, 200, 400, 10, 16, 256 | 1 << 22), 2)
+    expect("G 1, T failing", model.target_count(299, 200, 400, 10, 16, 256 | 1 << 22), 1)
+    expect("G 1, saturated, S failing",
+           model.target_count(top, 200, 400, 10, 11, 256 | 2 << 16 | 1 << 22, True), 1)
+    expect("G 0, saturated, S failing", model.target_count(top, 200, 400, 10, 11, 256 | 2 << 16, True), 1)
+    expect("unused bits", model.target_count(300, 200, 400, 10, 11, 256 | 0xFF80 << 16, True), 2)
 
     # Result fields
     result = {"P1": 0x11223344, "P2": 0x55667788, "E": 0x99AABBCC, "K1": 63,
@@ -167,7 +177,91 @@
         failures += model.check_case(os.path.join(make_cases.CASES_FOLDER, name))
 
 
+# Results of a case's stream under a THRESHOLD word with G clear and set
+
+def guard_results(folder, word):
+    tables, beats, params, expected, expected_other = model.load_case(folder)
+    guard_bit = 1 << model.GUARD_SHIFT
+    clear, framing_count = model.stream(tables, beats, word & ~guard_bit)
+    guarded, framing_count = model.stream(tables, beats, word | guard_bit)
+    return [(model.unpack_result(first), model.unpack_result(second))
+            for (tag, first), (tag_second, second) in zip(clear, guarded)]
+
+
+# With G clear every existing case keeps release 1.3's results, and G set
+# changes only saturated detections with two targets
+
+def check_release_1_3():
+    global failures
+    print("checking G = 0 and G = 1 against release 1.3's results on every case")
+    for name in sorted(os.listdir(make_cases.CASES_FOLDER)):
+        folder = os.path.join(make_cases.CASES_FOLDER, name)
+        tables, beats, params, expected, expected_other = model.load_case(folder)
+        kept = 0
+        changed = 0
+        for word, want in ((params[0], expected), (params[1], expected_other)):
+            if word >> model.GUARD_SHIFT:
+                failures += 1
+                print("FAIL %s: params.hex word %08x has bits above 21 set" % (name, word))
+            pairs = guard_results(folder, word)
+            for index, ((clear, guarded), (tag, data)) in enumerate(zip(pairs, want)):
+                release = model.unpack_result(data)
+                if clear != release:
+                    failures += 1
+                    print("FAIL %s: result %d with G = 0 differs from release 1.3's" % (name, index))
+                elif guarded == clear:
+                    kept += 1
+                elif clear["METRIC_SAT"] and clear["TARGETS"] == 2 \
+                        and guarded == dict(clear, TARGETS=1):
+                    changed += 1
+                else:
+                    failures += 1
+                    print("FAIL %s: result %d changes with G = 1 beyond TARGETS of a saturated detection"
+                          % (name, index))
+            if len(pairs) != len(want):
+                failures += 1
+                print("FAIL %s: %d results with G = 0, %d expected" % (name, len(pairs), len(want)))
+        print("  %s: G = 0 gives release 1.3's results under both words (%d); G = 1 keeps %d and "
+              "turns %d saturated ones from two targets to one"
+              % (name, len(expected) + len(expected_other), kept, changed))
+
+
+# On each case with THRESHOLD words, release 1.3's test (G clear) declares
+# two targets for every saturated detection that passes it, and G set one
+
+def check_guard_cases():
+    global failures
+    print("checking the saturation cases")
+    cases = 0
+    for name in sorted(os.listdir(make_cases.CASES_FOLDER)):
+        folder = os.path.join(make_cases.CASES_FOLDER, name)
+        guard = model.load_guard(folder)
+        if guard is None:
+            continue
+        cases += 1
+        for label, word in zip("AB", guard[0]):
+            pairs = guard_results(folder, word)
+            passing = [index for index, (clear, guarded) in enumerate(pairs)
+                       if clear["METRIC_SAT"] and clear["TARGETS"] == 2]
+            for index in passing:
+                expect("%s %s result %d with G = 1" % (name, label, index), pairs[index][1]["TARGETS"], 1)
+            unsaturated = [index for index, (clear, guarded) in enumerate(pairs) if not clear["METRIC_SAT"]]
+            for index in unsaturated:
+                expect("%s %s result %d, not saturated" % (name, label, index), pairs[index][1], pairs[index][0])
+            print("  %s, word %s %06x: %d saturated detections pass both tests and give two targets "
+                  "with G = 0 (release 1.3) and one with G = 1; %d unsaturated detections keep their results"
+                  % (name, label, word, len(passing), len(unsaturated)))
+            if label == "A" and not passing:
+                failures += 1
+                print("FAIL %s: no saturated detection passes both tests under word A" % name)
+    if cases == 0:
+        failures += 1
+        print("FAIL no case holds THRESHOLD words with G")
+
+
 check_hand_numbers()
+check_guard_cases()
+check_release_1_3()
 check_framing()
 check_float("workload", 0.01)
 check_float("reload", 0.01)
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -12,7 +12,8 @@
 import vavau_model as model
 
 HEADER = ("// Generated by model/make_cases.py from the reference model in "
-          "model/vavau_model.py; do not edit.")
+          "model/vavau_model.py, with eco/eco2/model.patch applied (make eco2-source); "
+          "do not edit.")
 
 CASES_FOLDER = os.path.join(os.path.dirname(os.path.abspath(__file__)),
                             "..", "tests", "cases")
@@ -29,6 +30,7 @@
 THRESHOLD_ONE = 0x0100
 THRESHOLD_QUARTER = 0x0040
 SEPARATION_SHIFT = model.SEPARATION_SHIFT
+GUARD_SHIFT = model.GUARD_SHIFT
 
 
 def grid_angle(k):
@@ -161,12 +163,13 @@
 
 class Case:
 
-    def __init__(self, name, tables, threshold_a, threshold_b, tag_base):
+    def __init__(self, name, tables, threshold_a, threshold_b, tag_base, guard=None):
         self.name = name
         self.tables = tables
         self.threshold_a = threshold_a
         self.threshold_b = threshold_b
         self.tag_base = tag_base
+        self.guard = guard
         self.beats = []
         self.detections = 0
         self.framing_errors = 0
@@ -202,6 +205,15 @@
                     [hex_line(value, 8) for value in
                      (self.threshold_a, self.threshold_b, len(self.beats),
                       len(results), framing_count)])
+        if self.guard is not None:
+            guard_results, guard_results_other = model.stream(
+                self.tables, self.beats, self.guard[0], self.guard[1])[:2]
+            write_lines(os.path.join(folder, "guard.hex"),
+                        [hex_line(value, 8) for value in self.guard])
+            write_lines(os.path.join(folder, "expected_guard.hex"),
+                        [hex_line((tag << 128) | data, 40) for tag, data in guard_results])
+            write_lines(os.path.join(folder, "expected_guard_alt.hex"),
+                        [hex_line((tag << 128) | data, 40) for tag, data in guard_results_other])
         two_a = sum(1 for tag, data in results
                     if model.unpack_result(data)["TARGETS"] == 2)
         two_b = sum(1 for tag, data in results_other
@@ -686,6 +698,113 @@
     make_separation_case("separation_low", (THRESHOLD_ONE, THRESHOLD_QUARTER), (1, 2), (), 0xCA5E7000, 22)
 
 
+# Saturation cases. The pair store gives four pairs the largest c, as for
+# an ill-conditioned pair, so that a strong source near the second beam of
+# one clips its metric. Distances 3, 5, 6 and 8 fall in lanes 0 to 3. The
+# large c also lifts P2 above E for every detection, so that the threshold
+# test always passes here and only S and G decide.
+
+GUARD_PAIRS = [(2, 5), (10, 16), (22, 27), (44, 52)]
+GUARD_TRIES = 5000
+
+
+def guard_tables():
+    array = ArrayTables(NORMAL_POSITIONS)
+    manifold, pair_terms = array.tables()
+    pair_terms = list(pair_terms)
+    for i, j in GUARD_PAIRS:
+        p = model.pair_index(i, j)
+        pair_terms[p] = (pair_terms[p][0], pair_terms[p][1], 0xFFFF)
+    return array, (manifold, pair_terms)
+
+
+GUARD_AMPLITUDES = {(False, False): (1000.0, 8000.0), (False, True): (14000.0, 32000.0),
+                    (True, False): (6000.0, 16000.0), (True, True): (16000.0, 32000.0)}
+
+
+def guard_scene(array, generator, distance, metric_sat, beam_sat):
+    # Put the stronger source near the second beam of the pair
+    second = next(j for i, j in GUARD_PAIRS if j - i == distance)
+    low, high = GUARD_AMPLITUDES[(metric_sat, beam_sat)]
+    amplitude = math.exp(generator.uniform(math.log(low), math.log(high)))
+    angle = grid_angle(second) + generator.uniform(-2.0, 2.0)
+    sources = [(angle, amplitude, generator.uniform(0.0, 2 * math.pi))]
+    if generator.random() < 0.5:
+        sources.append((angle + generator.uniform(-6.0, 6.0), amplitude * generator.uniform(0.2, 1.0),
+                        generator.uniform(0.0, 2 * math.pi)))
+    return scene(array, sources, generator.uniform(1.0, 100.0), generator)
+
+
+def make_guard_case(name, words, wanted, tag_base, seed):
+    # Search a detection for each wanted (METRIC_SAT, BEAM_SAT, J2 - I2)
+    array, tables = guard_tables()
+    threshold = words[0] & model.THRESHOLD_BITS
+    case = Case(name, tables, threshold, threshold, tag_base, words)
+    generator = random.Random(seed)
+    found = []
+    for metric_sat, beam_sat, distance in wanted:
+        for attempt in range(GUARD_TRIES):
+            samples = guard_scene(array, generator, distance, metric_sat, beam_sat)
+            result = model.detect(tables, samples, words[0])
+            if (result["METRIC_SAT"], result["BEAM_SAT"], result["J2"] - result["I2"]) \
+                    == (metric_sat, beam_sat, distance):
+                break
+        else:
+            raise SystemExit("%s: no detection with metric_sat %d, beam_sat %d and the pair %d apart"
+                             % (name, metric_sat, beam_sat, distance))
+        case.add_detection(samples)
+        found.append(samples)
+    case.write()
+
+    # Show each detection under both words, under release 1.3's test and
+    # under the words mixed: S of one with G of the other
+    guard_bit = 1 << GUARD_SHIFT
+    mixes = [(words[0] & ~guard_bit) | (words[1] & guard_bit), (words[1] & ~guard_bit) | (words[0] & guard_bit)]
+    print("  THRESHOLD A %06x (S %d, G %d), B %06x (S %d, G %d), mixed %06x and %06x"
+          % (words[0], words[0] >> SEPARATION_SHIFT & model.SEPARATION_BITS, words[0] >> GUARD_SHIFT & 1,
+             words[1], words[1] >> SEPARATION_SHIFT & model.SEPARATION_BITS, words[1] >> GUARD_SHIFT & 1,
+             mixes[0], mixes[1]))
+    shown = [0, 0]
+    for samples in found:
+        result_a, result_b = model.detect_both(tables, samples, words[0], words[1])
+        arguments = (result_a["P2"], result_a["P1"], result_a["E"], result_a["I2"], result_a["J2"])
+        plain = [model.target_count(*arguments, word) for word in words]
+        mixed = [model.target_count(*arguments, word, result_a["METRIC_SAT"]) for word in mixes]
+        for index in (0, 1):
+            if mixed[index] not in (result_a["TARGETS"], result_b["TARGETS"]):
+                shown[index] += 1
+        print("  metric_sat %d beam_sat %d lane %d pair (%2d, %2d): A gives %d, B gives %d, "
+              "without the guard %d and %d, mixed %d and %d"
+              % (result_a["METRIC_SAT"], result_a["BEAM_SAT"], result_a["p"] // LANE_PAIRS,
+                 result_a["I2"], result_a["J2"], result_a["TARGETS"], result_b["TARGETS"],
+                 plain[0], plain[1], mixed[0], mixed[1]))
+    print("  mixed words shown by %d and %d detections" % tuple(shown))
+    separations = [word >> SEPARATION_SHIFT & model.SEPARATION_BITS for word in words]
+    if separations[0] != separations[1] and not shown[0]:
+        raise SystemExit("%s: no detection shows S of A with G of B" % name)
+
+
+def make_saturation():
+    # A and B differ in G alone, S of 4 passes the pairs 5, 6 and 8 apart.
+    # The last detection gives two targets under A and one under B.
+    words = (THRESHOLD_ONE | 4 << SEPARATION_SHIFT, THRESHOLD_ONE | 4 << SEPARATION_SHIFT | 1 << GUARD_SHIFT)
+    wanted = [(True, False, 6), (False, False, 8), (True, False, 5), (False, True, 6),
+              (True, True, 8), (False, False, 3), (False, True, 3), (True, True, 3),
+              (False, False, 5), (True, True, 6), (True, False, 8)]
+    make_guard_case("saturation", words, wanted, 0xCA5E8000, 31)
+
+
+def make_saturation_mixed():
+    # A has G set and S of 4, B has G clear and S of 6. A saturated pair 5
+    # apart then gives one target under A and B, but two under S of A with G
+    # of B, so that a mixed word shows. The last detection is such a pair.
+    words = (THRESHOLD_ONE | 4 << SEPARATION_SHIFT | 1 << GUARD_SHIFT, THRESHOLD_ONE | 6 << SEPARATION_SHIFT)
+    wanted = [(True, False, 5), (False, False, 5), (True, False, 8), (True, True, 5),
+              (False, False, 6), (True, False, 6), (False, True, 8), (True, True, 3),
+              (False, False, 3), (True, False, 5)]
+    make_guard_case("saturation_mixed", words, wanted, 0xCA5E9000, 32)
+
+
 CASE_MAKERS = {
     "workload": make_workload,
     "reload": make_reload,
@@ -694,6 +813,8 @@
     "threshold": make_threshold,
     "separation": make_separation,
     "separation_low": make_separation_low,
+    "saturation": make_saturation,
+    "saturation_mixed": make_saturation_mixed,
 }
 
 
diff -ruN a/model/vavau_model.py b/model/vavau_model.py
--- a/model/vavau_model.py
+++ b/model/vavau_model.py
@@ -20,10 +20,12 @@
 METRIC_MAX = 2**32 - 1
 FRAMING_COUNT_MAX = 65535
 
-# THRESHOLD holds T in bits [15:0] and MIN_SEPARATION (S) in bits [21:16]
+# THRESHOLD holds T in bits [15:0], MIN_SEPARATION (S) in bits [21:16] and
+# SAT_GUARD (G) in bit 22
 THRESHOLD_BITS = 0xFFFF
 SEPARATION_SHIFT = 16
 SEPARATION_BITS = 0x3F
+GUARD_SHIFT = 22
 
 
 # Field helpers
@@ -163,10 +165,14 @@
     return 1
 
 
-# Two targets also need the pair at least S grid steps apart
+# Two targets also need the pair at least S grid steps apart, and with G set
+# a best pair metric that was not clipped
 
-def target_count(p2, p1, total_energy, i2, j2, threshold):
+def target_count(p2, p1, total_energy, i2, j2, threshold, metric_sat=False):
     separation = (threshold >> SEPARATION_SHIFT) & SEPARATION_BITS
+    guard = (threshold >> GUARD_SHIFT) & 1
+    if guard and metric_sat:
+        return 1
     if threshold_test(p2, p1, total_energy, threshold) == 2 and j2 - i2 >= separation:
         return 2
     return 1
@@ -185,7 +191,7 @@
     i2, j2 = PAIR_LIST[best_p]
     return {"E": total_energy, "P1": p1, "P2": p2, "K1": k1, "I2": i2,
             "J2": j2, "p": best_p,
-            "TARGETS": target_count(p2, p1, total_energy, i2, j2, threshold),
+            "TARGETS": target_count(p2, p1, total_energy, i2, j2, threshold, metric_sat),
             "BEAM_SAT": beam_sat, "METRIC_SAT": metric_sat}
 
 
@@ -193,7 +199,8 @@
     result_a = detect(tables, samples, threshold_a)
     result_b = dict(result_a)
     result_b["TARGETS"] = target_count(result_a["P2"], result_a["P1"], result_a["E"],
-                                       result_a["I2"], result_a["J2"], threshold_b)
+                                       result_a["I2"], result_a["J2"], threshold_b,
+                                       result_a["METRIC_SAT"])
     return result_a, result_b
 
 
@@ -365,6 +372,23 @@
     return (manifold, pair_terms), beats, params, expected, expected_other
 
 
+# The cases of SAT_GUARD keep T alone in params.hex, so that the models of
+# earlier releases still check them. guard.hex holds the two whole THRESHOLD
+# words (T, S and G), and expected_guard.hex and expected_guard_alt.hex their
+# results.
+
+def load_guard(folder):
+    path = os.path.join(folder, "guard.hex")
+    if not os.path.exists(path):
+        return None
+    thresholds = read_hex(path)
+    expected = [(line >> 128, line & (2**128 - 1))
+                for line in read_hex(os.path.join(folder, "expected_guard.hex"))]
+    expected_other = [(line >> 128, line & (2**128 - 1))
+                      for line in read_hex(os.path.join(folder, "expected_guard_alt.hex"))]
+    return thresholds, expected, expected_other
+
+
 def describe(tag, data):
     fields = unpack_result(data)
     return ("tag %08x P1 %d P2 %d E %d K1 %d pair (%d, %d) targets %d beam_sat %d metric_sat %d"
@@ -416,6 +440,19 @@
           % (name, len(beats), len(results), threshold_a, len(results) - two_a, two_a,
              threshold_b, len(results_other) - two_b, two_b, framing_count,
              "match" if errors == 0 else "%d mismatches" % errors))
+
+    guard = load_guard(folder)
+    if guard is not None:
+        (guard_a, guard_b), expected_guard, expected_guard_other = guard
+        results, results_other, framing_count = stream(tables, beats, guard_a, guard_b)
+        guard_errors = compare(name + " guard A", results, expected_guard)
+        guard_errors += compare(name + " guard B", results_other, expected_guard_other)
+        two_a = sum(1 for tag, data in results if unpack_result(data)["TARGETS"] == 2)
+        two_b = sum(1 for tag, data in results_other if unpack_result(data)["TARGETS"] == 2)
+        print("%s: THRESHOLD A %06x gives %d one and %d two, B %06x gives %d one and %d two, %s"
+              % (name, guard_a, len(results) - two_a, two_a, guard_b, len(results_other) - two_b,
+                 two_b, "match" if guard_errors == 0 else "%d mismatches" % guard_errors))
+        errors += guard_errors
     return errors
 
 
