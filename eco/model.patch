diff -ruN a/model/check_model.py b/model/check_model.py
--- a/model/check_model.py
+++ b/model/check_model.py
@@ -80,6 +80,17 @@
     expect("both negative", model.threshold_test(100, 200, 0, 256), 2)
     expect("both negative, below", model.threshold_test(100, 200, 1, 256), 1)
 
+    # Minimum separation: S in bits [21:16], bits [31:22] unused
+    expect("S 0", model.target_count(300, 200, 400, 10, 11, 256), 2)
+    expect("S 1", model.target_count(300, 200, 400, 10, 11, 256 | 1 << 16), 2)
+    expect("S one over", model.target_count(300, 200, 400, 10, 11, 256 | 2 << 16), 1)
+    expect("S equal", model.target_count(300, 200, 400, 10, 15, 256 | 5 << 16), 2)
+    expect("S one below", model.target_count(300, 200, 400, 10, 14, 256 | 5 << 16), 1)
+    expect("S 63", model.target_count(300, 200, 400, 0, 63, 256 | 63 << 16), 2)
+    expect("S 63, one below", model.target_count(300, 200, 400, 1, 63, 256 | 63 << 16), 1)
+    expect("S, T failing", model.target_count(299, 200, 400, 0, 63, 256 | 1 << 16), 1)
+    expect("unused bits", model.target_count(300, 200, 400, 10, 11, 256 | 0xFFC0 << 16), 2)
+
     # Result fields
     result = {"P1": 0x11223344, "P2": 0x55667788, "E": 0x99AABBCC, "K1": 63,
               "I2": 1, "J2": 62, "TARGETS": 2, "BEAM_SAT": True, "METRIC_SAT": False}
diff -ruN a/model/make_cases.py b/model/make_cases.py
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -28,6 +28,7 @@
 
 THRESHOLD_ONE = 0x0100
 THRESHOLD_QUARTER = 0x0040
+SEPARATION_SHIFT = model.SEPARATION_SHIFT
 
 
 def grid_angle(k):
@@ -617,12 +618,82 @@
     case.write()
 
 
+# Separation cases: best pairs at S - 1, S and S + 1 grid steps for each of
+# the case's two values of S, with the threshold test passing and failing.
+# Where T differs too, one more detection gives two targets only under T of
+# the second write with S of the first, so that a mixed pair shows.
+
+SEPARATION_TRIES = 200000
+
+
+def separation_scene(array, generator, distance, passing):
+    first = generator.randrange(0, model.BEAMS - distance)
+    offset = generator.uniform(-0.1, 0.1)
+    amplitude = generator.uniform(1500.0, 5000.0)
+    share = generator.uniform(0.6, 1.0) if passing else generator.uniform(0.05, 0.3)
+    sources = [(grid_angle(first) + offset, amplitude, generator.uniform(0.0, 2 * math.pi)),
+               (grid_angle(first + distance) + offset, amplitude * share,
+                generator.uniform(0.0, 2 * math.pi))]
+    return scene(array, sources, generator.uniform(20.0, 100.0), generator)
+
+
+def make_separation_case(name, thresholds, separations, extra, tag_base, seed):
+    array = ArrayTables(NORMAL_POSITIONS)
+    threshold_a = thresholds[0] | separations[0] << SEPARATION_SHIFT
+    threshold_b = thresholds[1] | separations[1] << SEPARATION_SHIFT
+    mixed = thresholds[1] | separations[0] << SEPARATION_SHIFT
+    case = Case(name, array.tables(), threshold_a, threshold_b, tag_base)
+    generator = random.Random(seed)
+    distances = sorted({d for s in separations for d in (s - 1, s, s + 1) if 1 <= d <= 63} | set(extra))
+    wanted = [(distance, passing) for distance in distances for passing in (True, False)]
+    if thresholds[0] != thresholds[1]:
+        wanted.append((separations[0], "mixed"))
+    found = {}
+    for attempt in range(SEPARATION_TRIES):
+        if len(found) == len(wanted):
+            break
+        distance, passing = wanted[attempt % len(wanted)]
+        if (distance, passing) in found:
+            continue
+        samples = separation_scene(array, generator, distance, passing is not False)
+        result_a, result_b = model.detect_both(case.tables, samples, threshold_a, threshold_b)
+        result_mixed = model.detect(case.tables, samples, mixed)
+        key = (result_a["J2"] - result_a["I2"],
+               model.threshold_test(result_a["P2"], result_a["P1"], result_a["E"], threshold_a) == 2)
+        if passing == "mixed" and key[0] == distance and result_mixed["TARGETS"] == 2 \
+                and result_a["TARGETS"] == 1 and result_b["TARGETS"] == 1:
+            found[(distance, passing)] = (samples, result_a, result_b)
+        elif passing != "mixed" and key == (distance, passing):
+            found[key] = (samples, result_a, result_b)
+    for key in wanted:
+        if key not in found:
+            raise SystemExit("%s: no detection for the pair %d apart and the test %s"
+                             % (name, key[0], key[1]))
+        case.add_detection(found[key][0])
+    case.write()
+    for distance, passing in wanted:
+        samples, result_a, result_b = found[(distance, passing)]
+        test = {True: "passes", False: "fails", "mixed": "fails T_A, passes T_B"}[passing]
+        print("  pair %2d apart, threshold test %s: T_A with S %2d gives %d, T_B with S %2d gives %d"
+              % (distance, test, separations[0], result_a["TARGETS"], separations[1], result_b["TARGETS"]))
+
+
+def make_separation():
+    make_separation_case("separation", (THRESHOLD_ONE, THRESHOLD_ONE), (32, 63), (3,), 0xCA5E6000, 21)
+
+
+def make_separation_low():
+    make_separation_case("separation_low", (THRESHOLD_ONE, THRESHOLD_QUARTER), (1, 2), (), 0xCA5E7000, 22)
+
+
 CASE_MAKERS = {
     "workload": make_workload,
     "reload": make_reload,
     "framing": make_framing,
     "limits": make_limits,
     "threshold": make_threshold,
+    "separation": make_separation,
+    "separation_low": make_separation_low,
 }
 
 
diff -ruN a/model/vavau_model.py b/model/vavau_model.py
--- a/model/vavau_model.py
+++ b/model/vavau_model.py
@@ -20,6 +20,11 @@
 METRIC_MAX = 2**32 - 1
 FRAMING_COUNT_MAX = 65535
 
+# THRESHOLD holds T in bits [15:0] and MIN_SEPARATION (S) in bits [21:16]
+THRESHOLD_BITS = 0xFFFF
+SEPARATION_SHIFT = 16
+SEPARATION_BITS = 0x3F
+
 
 # Field helpers
 
@@ -152,11 +157,21 @@
 # Threshold test
 
 def threshold_test(p2, p1, total_energy, threshold):
+    threshold &= THRESHOLD_BITS
     if 256 * (p2 - p1) >= threshold * (total_energy - p2):
         return 2
     return 1
 
 
+# Two targets also need the pair at least S grid steps apart
+
+def target_count(p2, p1, total_energy, i2, j2, threshold):
+    separation = (threshold >> SEPARATION_SHIFT) & SEPARATION_BITS
+    if threshold_test(p2, p1, total_energy, threshold) == 2 and j2 - i2 >= separation:
+        return 2
+    return 1
+
+
 # Detection
 
 def detect(tables, samples, threshold):
@@ -170,15 +185,15 @@
     i2, j2 = PAIR_LIST[best_p]
     return {"E": total_energy, "P1": p1, "P2": p2, "K1": k1, "I2": i2,
             "J2": j2, "p": best_p,
-            "TARGETS": threshold_test(p2, p1, total_energy, threshold),
+            "TARGETS": target_count(p2, p1, total_energy, i2, j2, threshold),
             "BEAM_SAT": beam_sat, "METRIC_SAT": metric_sat}
 
 
 def detect_both(tables, samples, threshold_a, threshold_b):
     result_a = detect(tables, samples, threshold_a)
     result_b = dict(result_a)
-    result_b["TARGETS"] = threshold_test(result_a["P2"], result_a["P1"],
-                                         result_a["E"], threshold_b)
+    result_b["TARGETS"] = target_count(result_a["P2"], result_a["P1"], result_a["E"],
+                                       result_a["I2"], result_a["J2"], threshold_b)
     return result_a, result_b
 
 
@@ -396,7 +411,7 @@
 
     two_a = sum(1 for tag, data in results if unpack_result(data)["TARGETS"] == 2)
     two_b = sum(1 for tag, data in results_other if unpack_result(data)["TARGETS"] == 2)
-    print("%s: %d beats, %d results (T_A %04x: %d one, %d two; T_B %04x: %d one, %d two), "
+    print("%s: %d beats, %d results (T_A %06x: %d one, %d two; T_B %06x: %d one, %d two), "
           "framing count %d, %s"
           % (name, len(beats), len(results), threshold_a, len(results) - two_a, two_a,
              threshold_b, len(results_other) - two_b, two_b, framing_count,
