Window-edge rejection: reference model and case generator

diff --git a/model/gen_cases.py b/model/gen_cases.py
index 15cfd01..d215d07 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -309,6 +309,55 @@ def case_edges():
                 config=(penalty_word(5, 70), 8))
 
 
+def case_window_pair():
+    # The seed gives edge winners at x = 2 and 3 only. A single output line
+    # is used because the first pixel of every line is an edge winner.
+    width, height = 24, 5
+    prng = Prng(1210)
+    background = Surface(prng, width, height)
+    scene = Scene(width, height, background, lambda x, y: 48)
+    left, right = scene.images(prng, 2)
+    return dict(width=width, height=height, left=left, right=right, frame=1,
+                predictions=scene.predictions(), late_rows=set(),
+                config=(penalty_word(6, 40), 3), window_pair=True)
+
+
+def case_window_late():
+    # block row 0 late, so that every output pixel is in an invalid row
+    width, height = 24, 10
+    prng = Prng(1620)
+    background = Surface(prng, width, height)
+    scene = Scene(width, height, background, lambda x, y: 320 + 2 * x)
+    left, right = scene.images(prng, 2)
+    return dict(width=width, height=height, left=left, right=right, frame=1,
+                predictions=scene.predictions(), late_rows={0},
+                config=(penalty_word(6, 40), 0))
+
+
+def case_window_first():
+    # base 24 from x = 2 on, so the first beat is an edge winner from a tie
+    width, height = 24, 10
+    prng = Prng(1780)
+    background = Surface(prng, width, height)
+    scene = Scene(width, height, background, lambda x, y: 480 + 2 * x)
+    left, right = scene.images(prng, 2)
+    return dict(width=width, height=height, left=left, right=right, frame=1,
+                predictions=scene.predictions(), late_rows=set(),
+                config=(penalty_word(6, 40), 0))
+
+
+def case_window_top():
+    # disparity 127 through windows at the top base, at their last position
+    width, height = 144, 10
+    prng = Prng(1900)
+    background = Surface(prng, width, height)
+    scene = Scene(width, height, background, lambda x, y: 127 * 16)
+    left, right = scene.images(prng, 2)
+    return dict(width=width, height=height, left=left, right=right, frame=1,
+                predictions=scene.predictions(), late_rows=set(),
+                config=(penalty_word(6, 40), 3))
+
+
 CASES = {
     "workload": case_workload,
     "gaps": case_gaps,
@@ -348,11 +397,28 @@ CASES = {
     "edge_zero": case_edge_zero,
     "edge_middle": case_edge_middle,
     "edge_first": case_edge_first,
+    "window_pair": case_window_pair,
+    "window_late": case_window_late,
+    "window_first": case_window_first,
+    "window_top": case_window_top,
 }
 
 
 # file writing
 
+def edge_winners(case, beats):
+    """Indices of the beats whose winner is at either end of its window."""
+    bases = model.block_bases(case["predictions"], case["width"], case["height"], case["late_rows"])
+    found = []
+    index = 0
+    for y in range(2, case["height"] - 2):
+        for x in range(2, case["width"] - 2):
+            if model.window_edge((beats[index].tdata & 0x7F) - bases[y // 8][x // 8]):
+                found.append(index)
+            index += 1
+    return found
+
+
 def case_words(case, events):
     width = case["width"]
     height = case["height"]
@@ -376,6 +442,10 @@ def case_words(case, events):
                                  case["late_rows"], p1, p2, u, case["frame"], events=events,
                                  threshold=threshold)
         lines += ["%08x" % beat.tdata for beat in beats]
+        if case.get("window_pair"):
+            found = edge_winners(case, beats)
+            if len(found) != 2 or found[1] != found[0] + 1 or beats[found[0]].tlast:
+                raise ValueError("configuration %d has edge winners at beats %s, not two adjacent ones" % (number, found))
 
     lines.append("%08x" % END_TAG)
     return lines
@@ -409,7 +479,7 @@ def generate(folder):
 # coverage summary
 
 def features():
-    rows = ["invalid_row", "invalid_margin", "left_edge_cost", "tie", "confidence_clamp",
+    rows = ["invalid_row", "invalid_margin", "window_edge", "left_edge_cost", "tie", "confidence_clamp",
             "prediction_low", "prediction_high", "prediction_over_127",
             "edge_halved", "edge_odd_halved", "edge_step_at_threshold", "edge_first_column"]
     for name, _, _ in model.PATHS:
diff --git a/model/sgm_model.py b/model/sgm_model.py
index 18d41ad..afe16c2 100644
--- a/model/sgm_model.py
+++ b/model/sgm_model.py
@@ -135,6 +135,11 @@ def path_step(costs, neighbor, offset, p1, p2):
     return result
 
 
+def window_edge(best, disparities=DISPARITIES):
+    """Winner at either end of its window, whatever the base."""
+    return best in (0, disparities - 1)
+
+
 def winner(sums):
     best = 0
     for i in range(1, len(sums)):
@@ -199,12 +204,14 @@ def run_stripe(width, height, left, right, predictions, late_rows, p1, p2, uniqu
             # winner and uniqueness
             best, lowest, second = winner(sums)
             confidence = min(second - lowest, CONFIDENCE_MAX)
-            invalid = not row_valid or confidence < uniqueness
+            at_end = window_edge(best, disparities)
+            invalid = not row_valid or confidence < uniqueness or at_end
             if events is not None:
                 events["tie"] += sums.count(lowest) > 1
                 events["confidence_clamp"] += second - lowest > CONFIDENCE_MAX
                 events["invalid_row"] += not row_valid
                 events["invalid_margin"] += row_valid and confidence < uniqueness
+                events["window_edge"] += at_end
 
             tdata = (base + best) | (invalid << 7) | (confidence << 8)
             tuser = (1 | (bool(frame) << 1)) if (x, y) == (2, 2) else 0
diff --git a/model/test_model.py b/model/test_model.py
index a7b7640..b332e9d 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -126,6 +126,43 @@ def test_winner_confidence_clamp():
     assert max(beat.tdata >> 8 for beat in beats) == 255
 
 
+def test_window_edge_rule():
+    assert model.window_edge(0) and model.window_edge(11)
+    assert not any(model.window_edge(i) for i in range(1, 11))
+    assert model.window_edge(7, 8) and not model.window_edge(11, 8)
+
+
+def test_window_edge_rejection():
+    width, height = 24, 8
+    image = noise_image(width, height, 9)
+
+    # disparity 0 seen through a window at 8 to 19: winners at either end are invalid
+    events = Counter()
+    beats = model.run_stripe(width, height, image, image, [[12] * 3], set(), 8, 32, 0, events=events)
+    ends = [beat.tdata & 0x7F in (8, 19) for beat in beats]
+    assert [bool(beat.tdata & 0x80) for beat in beats] == ends
+    assert events["window_edge"] == sum(ends) > 0
+
+    # at base 0 the same scene wins at disparity 0, which is invalid too
+    events = Counter()
+    beats = model.run_stripe(width, height, image, image, [[0] * 3], set(), 8, 32, 0, events=events)
+    assert all(beat.tdata & 0xFF == 0x80 for beat in beats)
+    assert events["window_edge"] == len(beats)
+
+
+def test_window_edge_left_column():
+    width, height = 24, 8
+    left = noise_image(width, height, 5)
+    right = [row[4:] + row[:4] for row in noise_image(width, height, 5)]
+
+    # x = 2 has one position inside the stripe at base 0 and none above it
+    for prediction in (0, 12, 40):
+        beats = model.run_stripe(width, height, left, right, [[prediction] * 3], set(), 8, 32, 0)
+        first = [beat for index, beat in enumerate(beats) if index % (width - 4) == 0]
+        assert all(beat.tdata & 0x80 for beat in first)
+        assert all(beat.tdata & 0x7F == model.window_base(prediction) for beat in first)
+
+
 # register writes
 
 def test_penalty_clamp():
@@ -169,7 +206,7 @@ def test_invalid_block_row():
         assert beat.tdata & 0x80
         assert beat.tdata & 0x7F < 12
     for beat in late[14 * columns:]:
-        assert not beat.tdata & 0x80
+        assert bool(beat.tdata & 0x80) == model.window_edge((beat.tdata & 0x7F) - 8)
 
     # upper paths below it start afresh, as in a stripe whose first output row is 16
     cropped = model.run_stripe(width, 10, left[14:], right[14:], [[12, 12]] * 2, set(), 8, 32, 0)
