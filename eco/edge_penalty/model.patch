diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -12,6 +12,7 @@
 import sgm_model as model
 
 FORMAT_TAG = 0x53470001
+EDGE_FORMAT_TAG = 0x53470002
 END_TAG = 0x454E4421
 REPOSITORY = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
 CASES_FOLDER = os.path.join(REPOSITORY, "tests", "cases")
@@ -130,6 +131,12 @@
     return (p2 << 8) | p1
 
 
+# Thresholds of the edge_middle case. Steps equal to each occur, and between
+# them they tell every bit of the step apart at the comparison.
+EDGE_MIDDLE = 48
+EDGE_ODD = 57
+
+
 # cases
 
 def case_workload():
@@ -262,6 +269,54 @@
     return case
 
 
+def edge_scene(seed, objects):
+    width, height = 40, 16
+    prng = Prng(seed)
+    background = Surface(prng, width, height)
+    surfaces = [Surface(prng, width, height, rectangle=rectangle, disparity=disparity)
+                for rectangle, disparity in objects]
+    scene = Scene(width, height, background, lambda x, y: 96 + 2 * x + 3 * y, surfaces)
+    left, right = scene.images(prng, 2)
+    return dict(width=width, height=height, left=left, right=right, frame=0,
+                predictions=scene.predictions(), late_rows=set())
+
+
+def case_edge_zero():
+    case = edge_scene(1111, [((12, 26, 3, 13), 22)])
+    case["config"] = (penalty_word(6, 45), 3, 0)
+    return case
+
+
+def case_edge_middle():
+    # P1 stays above the halved P2, and the threshold is written alone between stripes
+    case = edge_scene(1212, [((8, 20, 0, 10), 17), ((24, 34, 6, 16), 25)])
+    case["config"] = (penalty_word(30, 51), 2, EDGE_MIDDLE)
+    case["more_configs"] = [(penalty_word(30, 51), 2, 255), (penalty_word(30, 51), 2, EDGE_ODD)]
+    return case
+
+
+def check_first_column(case):
+    # Every first-column pixel must have a step above the threshold
+    threshold = case["config"][2]
+    steps = [abs(case["left"][y][2] - case["left"][y][1]) for y in range(2, case["height"] - 2)]
+    print("  first-column steps %d to %d, threshold %d" % (min(steps), max(steps), threshold))
+    if min(steps) <= threshold:
+        raise ValueError("a first-column pixel has a step at or below the threshold")
+
+
+def case_edge_first():
+    # bright object from column 2 on a dark background
+    width, height = 33, 12
+    prng = Prng(750)
+    background = Surface(prng, width, height, low=16, high=110)
+    bright = Surface(prng, width, height, low=160, high=239, rectangle=(2, 6, 0, height), disparity=2)
+    scene = Scene(width, height, background, lambda x, y: 24, [bright])
+    left, right = scene.images(prng, 2)
+    return dict(width=width, height=height, left=left, right=right, frame=0,
+                predictions=scene.predictions(), late_rows=set(),
+                config=(penalty_word(27, 43), 15, 49), check=check_first_column)
+
+
 def case_edges():
     width, height = 48, 16
     prng = Prng(909)
@@ -290,6 +345,9 @@
     "limits_max": case_limits_max,
     "limits_p1": case_limits_p1,
     "edges": case_edges,
+    "edge_zero": case_edge_zero,
+    "edge_middle": case_edge_middle,
+    "edge_first": case_edge_first,
 }
 
 
@@ -297,17 +332,27 @@
 def case_words(case, events):
     width = case["width"]
     height = case["height"]
-    configs = [(model.PENALTY_RESET, model.UNIQUENESS_RESET), case["config"]]
+    own = [case["config"]] + case.get("more_configs", [])
     late_mask = sum(1 << k for k in case["late_rows"])
 
+    # Write the older format, without the threshold, for a case that leaves it at reset
+    edge = len(own[0]) == 3
+    if edge:
+        configs = [(model.PENALTY_RESET, model.UNIQUENESS_RESET, model.EDGE_THRESHOLD_RESET)] + own
+    else:
+        configs = [(model.PENALTY_RESET, model.UNIQUENESS_RESET)] + own
+
     lines = [HEADER]
     lines.append("// format, X, Y, late rows, frame, configurations")
-    header = [FORMAT_TAG, width, height, late_mask, case["frame"], len(configs)]
+    header = [EDGE_FORMAT_TAG if edge else FORMAT_TAG, width, height, late_mask, case["frame"], len(configs)]
     lines += ["%08x" % word for word in header]
 
-    lines.append("// PENALTY and UNIQUENESS writes")
-    for penalty, uniqueness in configs:
-        lines += ["%08x" % penalty, "%08x" % uniqueness]
+    if edge:
+        lines.append("// PENALTY, UNIQUENESS and EDGE_THRESHOLD writes")
+    else:
+        lines.append("// PENALTY and UNIQUENESS writes")
+    for config in configs:
+        lines += ["%08x" % word for word in config]
 
     lines.append("// pixels, right luma and left luma")
     for y in range(height):
@@ -317,12 +362,19 @@
     for row in case["predictions"]:
         lines += ["%08x" % value for value in row]
 
-    for number, (penalty, uniqueness) in enumerate(configs):
-        p1, p2 = model.penalty_write(penalty)
-        u = model.uniqueness_write(uniqueness)
-        lines.append("// expected output, configuration %d (P1 %d, P2 %d, U %d)" % (number, p1, p2, u))
+    for number, config in enumerate(configs):
+        p1, p2 = model.penalty_write(config[0])
+        u = model.uniqueness_write(config[1])
+        if edge:
+            threshold = model.edge_threshold_write(config[2])
+            lines.append("// expected output, configuration %d (P1 %d, P2 %d, U %d, threshold %d)"
+                         % (number, p1, p2, u, threshold))
+        else:
+            threshold = model.EDGE_THRESHOLD_RESET
+            lines.append("// expected output, configuration %d (P1 %d, P2 %d, U %d)" % (number, p1, p2, u))
         beats = model.run_stripe(width, height, case["left"], case["right"], case["predictions"],
-                                 case["late_rows"], p1, p2, u, case["frame"], events=events)
+                                 case["late_rows"], p1, p2, u, case["frame"], events=events,
+                                 threshold=threshold)
         lines += ["%08x" % beat.tdata for beat in beats]
 
     lines.append("%08x" % END_TAG)
@@ -358,7 +410,8 @@
 
 def features():
     rows = ["invalid_row", "invalid_margin", "left_edge_cost", "tie", "confidence_clamp",
-            "prediction_low", "prediction_high", "prediction_over_127"]
+            "prediction_low", "prediction_high", "prediction_over_127",
+            "edge_halved", "edge_odd_halved", "edge_step_at_threshold", "edge_first_column"]
     for name, _, _ in model.PATHS:
         for label in ("-2", "-1", "0", "+1", "+2", "none"):
             rows.append(("offset", name, label))
diff -ruN a/model/sgm_model.py b/model/sgm_model.py
--- a/model/sgm_model.py
+++ b/model/sgm_model.py
@@ -8,6 +8,7 @@
 CONFIDENCE_MAX = 255
 PENALTY_RESET = 0x00002008
 UNIQUENESS_RESET = 0x00000004
+EDGE_THRESHOLD_RESET = 0x000000FF
 
 # path name, neighbor offset in x and y
 PATHS = (
@@ -36,6 +37,19 @@
     return word & 0xFF
 
 
+def edge_threshold_write(word):
+    return word & 0xFF
+
+
+# edge-aware penalty
+
+def large_penalty(left_row, x, p2, threshold):
+    """P2 of output pixel x, halved where the left-image step to x - 1 exceeds the threshold."""
+    if abs(left_row[x] - left_row[x - 1]) > threshold:
+        return p2 >> 1
+    return p2
+
+
 # census and cost
 
 def census_code(image, x, y):
@@ -131,7 +147,7 @@
 # whole stripe
 
 def run_stripe(width, height, left, right, predictions, late_rows, p1, p2, uniqueness,
-               frame=False, disparities=DISPARITIES, events=None):
+               frame=False, disparities=DISPARITIES, events=None, threshold=EDGE_THRESHOLD_RESET):
     """Output beats of one stripe in raster order.
 
     left and right are height x width lists of luma, predictions a list of
@@ -154,6 +170,15 @@
             if events is not None and x - base < 2:
                 events["left_edge_cost"] += 1
 
+            # large penalty of this pixel
+            pixel_p2 = large_penalty(left[y], x, p2, threshold)
+            if events is not None:
+                step = abs(left[y][x] - left[y][x - 1])
+                events["edge_halved"] += pixel_p2 != p2
+                events["edge_odd_halved"] += pixel_p2 != p2 and p2 % 2 == 1
+                events["edge_step_at_threshold"] += step == threshold
+                events["edge_first_column"] += x == 2 and step > threshold
+
             # path costs
             sums = [0] * disparities
             for name, dx, dy in PATHS:
@@ -164,7 +189,7 @@
                     values = costs
                 else:
                     offset = bases[ny // 8][nx // 8] - base
-                    values = path_step(costs, paths[name][ny][nx], offset, p1, p2)
+                    values = path_step(costs, paths[name][ny][nx], offset, p1, pixel_p2)
                     if events is not None:
                         events["offset", name, offset_label(offset, disparities)] += 1
                 paths[name][y][x] = values
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -232,3 +232,113 @@
     image = noise_image(width, height, 5)
     beats = model.run_stripe(width, height, image, image, [[255] * 3], set(), 8, 32, 0, disparities=8)
     assert all(120 <= beat.tdata & 0x7F <= 127 for beat in beats)
+
+
+# edge-aware penalty
+
+def edge_row():
+    # steps to the left neighbor: x = 2 has 90, x = 3 has 40, x = 4 has 41, x = 5 has 0
+    return [10, 10, 100, 60, 101, 101, 101, 101]
+
+
+def test_edge_threshold_write():
+    assert model.edge_threshold_write(0x12345678) == 0x78
+    assert model.edge_threshold_write(0x000000FF) == 255
+
+
+def test_large_penalty_rule():
+    row = edge_row()
+
+    # strictly above the threshold, halved with the floor
+    assert model.large_penalty(row, 3, 51, 39) == 25
+    assert model.large_penalty(row, 3, 51, 40) == 51
+    assert model.large_penalty(row, 4, 51, 40) == 25
+    assert model.large_penalty(row, 4, 103, 0) == 51
+
+    # the step is taken in both directions, and a flat pair is never halved
+    assert model.large_penalty([0, 0, 0, 60, 20], 4, 32, 39) == 16
+    assert model.large_penalty(row, 5, 32, 0) == 32
+
+    # the first output column follows its step to x = 1, and 255 leaves every pixel alone
+    assert model.large_penalty(row, 2, 32, 89) == 16
+    assert model.large_penalty(row, 2, 32, 90) == 32
+    assert all(model.large_penalty([0, 255] * 4, x, 32, 255) == 32 for x in range(2, 7))
+
+
+def test_edge_threshold_reset_is_base():
+    width, height = 24, 10
+    left = noise_image(width, height, 21)
+    right = [row[2:] + row[:2] for row in noise_image(width, height, 21)]
+    predictions = [[8] * 3] * 2
+    default = model.run_stripe(width, height, left, right, predictions, set(), 8, 32, 4)
+    reset = model.run_stripe(width, height, left, right, predictions, set(), 8, 32, 4, threshold=255)
+    halved = model.run_stripe(width, height, left, right, predictions, set(), 8, 32, 4, threshold=0)
+    assert reset == default
+    assert halved != default
+
+
+def test_p1_above_halved_p2_needs_no_clamp():
+    # P1 over the halved P2 gives the same step as P1 clamped to it
+    for p1 in (26, 40, 103):
+        assert model.path_step(COSTS, NEIGHBOR, 0, p1, 25) == model.path_step(COSTS, NEIGHBOR, 0, 25, 25)
+        assert model.path_step(COSTS, NEIGHBOR, 4, p1, 25) == model.path_step(COSTS, NEIGHBOR, 4, 25, 25)
+
+
+def test_edge_cases_tell_the_rules_apart():
+    # The edge cases must give other outputs under each near miss of the rule,
+    # so that the bench catches an RTL that implements one.
+    import gen_cases
+
+    def outputs(case, config, rule):
+        p1, p2 = model.penalty_write(config[0])
+        saved = model.large_penalty
+        model.large_penalty = rule
+        try:
+            beats = model.run_stripe(case["width"], case["height"], case["left"], case["right"],
+                                     case["predictions"], case["late_rows"], p1, p2,
+                                     model.uniqueness_write(config[1]), case["frame"], threshold=config[2])
+        finally:
+            model.large_penalty = saved
+        return [beat.tdata for beat in beats]
+
+    rule = model.large_penalty
+    near_misses = {
+        "at or above": lambda row, x, p2, t: p2 >> 1 if abs(row[x] - row[x - 1]) >= t else p2,
+        "first column kept": lambda row, x, p2, t: p2 if x == 2 else rule(row, x, p2, t),
+        "rounded up": lambda row, x, p2, t: (p2 + 1) >> 1 if rule(row, x, p2, t) != p2 else p2,
+        "right neighbor": lambda row, x, p2, t: p2 >> 1 if abs(row[x] - row[x + 1]) > t else p2,
+        "signed step": lambda row, x, p2, t: p2 >> 1 if row[x] - row[x - 1] > t else p2,
+    }
+    for name in ("edge_zero", "edge_middle", "edge_first"):
+        case = gen_cases.CASES[name]()
+        expected = outputs(case, case["config"], rule)
+        for label, near_miss in near_misses.items():
+            assert outputs(case, case["config"], near_miss) != expected, (name, label)
+
+
+def test_first_column_halved():
+    # At P1 27, P2 43, U 15 and threshold 49, pixel (2, 5) of edge_first has
+    # confidence 44 with P2' = 21 on its up and upper-right paths, and 57
+    # where the first column keeps P2.
+    import gen_cases
+    case = gen_cases.CASES["edge_first"]()
+    p1, p2 = model.penalty_write(case["config"][0])
+    uniqueness = model.uniqueness_write(case["config"][1])
+    threshold = model.edge_threshold_write(case["config"][2])
+    assert (p1, p2, uniqueness, threshold) == (27, 43, 15, 49)
+    assert all(abs(row[2] - row[1]) > threshold for row in case["left"][2:-2])
+
+    def confidence(rule):
+        saved = model.large_penalty
+        model.large_penalty = rule
+        try:
+            beats = model.run_stripe(case["width"], case["height"], case["left"], case["right"],
+                                     case["predictions"], case["late_rows"], p1, p2, uniqueness,
+                                     case["frame"], threshold=threshold)
+        finally:
+            model.large_penalty = saved
+        return beats[3 * (case["width"] - 4)].tdata >> 8
+
+    rule = model.large_penalty
+    assert confidence(rule) == 44
+    assert confidence(lambda row, x, p2, t: p2 if x == 2 else rule(row, x, p2, t)) == 57
