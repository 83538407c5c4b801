--- a/model/shaula_model.py
+++ b/model/shaula_model.py
@@ -375,8 +375,12 @@
     result: SearchResult = None
 
     @property
+    def faded(self):
+        return int(bool(self.detected) and bin(self.kept_mask).count("1") < REPETITIONS)
+
+    @property
     def word(self):
-        return self.locked << 18 | self.detected << 17 | 1 << 16 | (self.count & 0xFFFF)
+        return self.faded << 19 | self.locked << 18 | self.detected << 17 | 1 << 16 | (self.count & 0xFFFF)
 
 
 def track(detects, timeline, timing, horizon, start_search):
--- a/model/generate_cases.py
+++ b/model/generate_cases.py
@@ -53,6 +53,7 @@
     locked: int
     detected: int
     hypothesis: int = None
+    faded: int = 0
 
 
 @dataclass
@@ -149,8 +150,8 @@
     for faded in [(7,), (0,), (1, 2, 3, 4), (0, 1, 2, 3, 4)]:
         peaks.append(stream.preamble(faded=faded))
         stream.payload(FRAME - PREAMBLE_LEN if len(peaks) < 4 else 300)
-    expected = [Expected(peaks[0] + 1, 0, 1, winner), Expected(peaks[1] + 1, 1, 1, winner),
-                Expected(peaks[2] + 1, 1, 1, winner), Expected(peaks[3] + 1, 1, 0)]
+    expected = [Expected(peaks[0] + 1, 0, 1, winner, faded=1), Expected(peaks[1] + 1, 1, 1, winner, faded=1),
+                Expected(peaks[2] + 1, 1, 1, winner, faded=1), Expected(peaks[3] + 1, 1, 0)]
     summary = ("Four frames at Doppler rate "
                f"{rate_of(winner)} (hypothesis {winner}) with minimum kept count 4: the last repetition faded, the "
                "first repetition faded, repetitions 1 to 4 faded, and repetitions 0 to 4 faded (three kept, so the "
@@ -253,6 +254,31 @@
         Expected(fifth + 1, 0, 1, winner)])
 
 
+# both end repetitions faded, none, one in the middle, and one in the middle again with the tagged slot idle, so
+# the faded bit changes between every pair of visible tags and is held off an empty slot
+def faded_tags():
+    winner = 9
+    stream = Stream(seed=121, amplitude=AMPLITUDE, noise=1.0, frequency=-0.0025, rate=rate_of(winner),
+                    rotation=0.7, rotation_speed=1e-5, retardance=-0.4)
+    stream.config(setup(detect_threshold=FADES_DETECT_THRESHOLD))
+    stream.payload(LEAD_IN)
+    both_ends = stream.preamble(faded=(0, 7))
+    stream.payload(FRAME - PREAMBLE_LEN)
+    all_kept = stream.preamble()
+    stream.payload(FRAME - PREAMBLE_LEN)
+    middle = stream.preamble(faded=(3,))
+    stream.payload(FRAME - PREAMBLE_LEN)
+    hidden = stream.preamble(faded=(4,))
+    stream.idle(1)
+    stream.payload(600)
+    summary = (f"Four frames at Doppler rate {rate_of(winner)} (hypothesis {winner}) with minimum kept count 6: the "
+               "first and the last repetition faded, all eight kept, repetition 3 faded, and repetition 4 faded with "
+               "the tagged slot idle, so that faded tag is not shown while its estimate still leaves.")
+    return Case("faded_tags", summary, stream.render(), [
+        Expected(both_ends + 1, 0, 1, winner, faded=1), Expected(all_kept + 1, 1, 1, winner),
+        Expected(middle + 1, 1, 1, winner, faded=1), Expected(hidden + 1, 1, 1, winner, faded=1)])
+
+
 # a threshold placed exactly at a frame's metric, so any change of the live energy moves the outcome. Both
 # polarizations carry P at 110 per component, which puts every stored energy above 2^17.
 MARGIN_MATRIX = np.array([[1j, 0], [1j, 0]])
@@ -315,7 +341,8 @@
                f"of the amplitude. The fade threshold of the first frame equals the power of that repetition "
                f"({first_power:,}), so it is kept, and that of the second is one above it ({second_power + 1:,}), "
                "so it is faded.")
-    return Case("fade_edges", summary, stream.render(), [Expected(first + 1, 0, 1, 2), Expected(second + 1, 1, 1, 2)])
+    return Case("fade_edges", summary, stream.render(),
+                [Expected(first + 1, 0, 1, 2), Expected(second + 1, 1, 1, 2, faded=1)])
 
 
 # repetition signs whose kept pairs cancel (the last repetition is faded) or sum to one pair
@@ -340,7 +367,7 @@
                "has unit amplitude in silence, with thresholds to suit, and its pairs sum to one, so the lag-one "
                "sum is exactly 2^16.")
     return Case("pairs", summary, stream.render(),
-                [Expected(first + 1, 0, 1, None), Expected(second + 1, 1, 1, None)])
+                [Expected(first + 1, 0, 1, None, faded=1), Expected(second + 1, 1, 1, None)])
 
 
 # an odd frame length just above the clamp, so the coast decisions fall an odd number of cycles apart
@@ -369,7 +396,7 @@
 
 
 CASES = [workload, doppler_first, doppler_three, doppler_four, doppler_five, doppler_six, doppler_eight, doppler_last,
-         rate_outside, fades, fade_edges, margins, pairs, noise, gaps, config, limits, flywheel]
+         rate_outside, fades, fade_edges, faded_tags, margins, pairs, noise, gaps, config, limits, flywheel]
 
 
 # checks
@@ -392,13 +419,13 @@
     if len(shown) != len(case.expected):
         problems.append(f"{len(shown)} tags, expected {len(case.expected)}")
     for tag, expected in zip(shown, case.expected):
-        got = (tag.slot, tag.locked, tag.detected, tag.result.hypothesis if tag.result else None)
-        want = (expected.slot, expected.locked, expected.detected, expected.hypothesis)
+        got = (tag.slot, tag.locked, tag.detected, tag.faded, tag.result.hypothesis if tag.result else None)
+        want = (expected.slot, expected.locked, expected.detected, expected.faded, expected.hypothesis)
 
         # a frame whose lag-one sum is fixed has no particular winner
         if expected.detected and expected.hypothesis is None:
-            got = got[:3]
-            want = want[:3]
+            got = got[:4]
+            want = want[:4]
         if got != want:
             problems.append(f"tag {tag.count}: got {got}, expected {want}")
     if reference.estimates and reference.estimates[-1][0] >= horizon:
@@ -455,12 +482,15 @@
         "start from reset with no configuration applied, and the model takes the correlator history before",
         "line 0 as idle slots.",
         "",
+        "Bit 19 of the tag (faded) is 1 on a detected tag whose detection kept fewer than eight repetitions, so it",
+        "equals kept_count < 8 in beat 2 of the estimate that follows. It is 0 on coasted tags, and bits 23:20 are 0.",
+        "",
         "Every case gives identical outputs at LANES from 3 to 6. The generator also checks that the outputs do",
         "not depend on the configuration apply latency, on the detector pipeline depth, on whether a candidate",
         "in the confirming cycle of a peak is held, or on whether a detection in the cycle that the last tag",
         "leaves is dropped.",
         "",
-        "  case            cycles  samples  est  tags (slot:locked,detected,hypothesis)",
+        "  case            cycles  samples  est  tags (slot:locked,detected,faded,hypothesis)",
     ]
     for name, cycles, samples, estimates, tags, _ in rows:
         lines.append(f"  {name:<14} {cycles:>7} {samples:>8} {estimates:>4}  {tags}")
@@ -485,8 +515,8 @@
         outcome = check_case(case)
         files = case_files(case, outcome)
         shown = visible_tags(case, outcome)
-        tags = " ".join(f"{tag.slot}:{tag.locked},{tag.detected},{tag.result.hypothesis if tag.result else '-'}"
-                        for tag in shown) or "none"
+        tags = " ".join(f"{tag.slot}:{tag.locked},{tag.detected},{tag.faded},"
+                        f"{tag.result.hypothesis if tag.result else '-'}" for tag in shown) or "none"
         rows.append((case.name, len(case.stimulus), len(outcome.samples), len(outcome.estimates), tags, case.summary))
         print(f"{case.name}: {len(case.stimulus)} cycles, {len(outcome.samples)} samples, "
               f"{len(outcome.estimates)} estimate beats, tags {tags}")
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -1,3 +1,4 @@
+import functools
 import os
 import re
 import subprocess
@@ -31,12 +32,17 @@
 
 
 def tag_list(case, outcome):
-    return [(tag.slot, tag.locked, tag.detected, tag.result.hypothesis if tag.result else None)
+    return [(tag.slot, tag.locked, tag.detected, tag.result.hypothesis if tag.result else None, tag.faded)
             for tag in generate_cases.visible_tags(case, outcome)]
 
 
 def expected_list(case):
-    return [(e.slot, e.locked, e.detected, e.hypothesis) for e in case.expected]
+    return [(e.slot, e.locked, e.detected, e.hypothesis, e.faded) for e in case.expected]
+
+
+@functools.cache
+def outcome_of(builder):
+    return run(builder().stimulus)
 
 
 # constants and tables
@@ -169,6 +175,7 @@
     masks = [tag.kept_mask for tag in outcome.tags if tag.detected]
     assert masks == [0x7F, 0xFE, 0xE1]
     assert len(outcome.estimates) == 9
+    assert [tag.faded for tag in outcome.tags] == [1, 1, 1, 0]
 
 
 def test_margins():
@@ -198,6 +205,7 @@
     assert power[first.peak - SEGMENT_LEN * (REPETITIONS - 1)] == thresholds[0]
     assert power[second.peak - SEGMENT_LEN * (REPETITIONS - 1)] == thresholds[1] - 1
     assert (first.kept_mask, second.kept_mask) == (0xFF, 0xFE)
+    assert (first.faded, second.faded) == (0, 1)
 
 
 def lag_sum_at(case, outcome, tag):
@@ -212,10 +220,68 @@
     assert [tag[:3] for tag in tag_list(case, outcome)] == [tag[:3] for tag in expected_list(case)]
     first, second = [tag for tag in outcome.tags if tag.detected]
     assert first.kept_mask == 0x7F and second.kept_mask == 0xFF
+    assert (first.faded, second.faded) == (1, 0)
     assert lag_sum_at(case, outcome, first) == (0, 0)
     assert lag_sum_at(case, outcome, second) == (1 << 16, 0)
 
 
+# faded tag bit
+
+@pytest.mark.parametrize("detected, mask, faded", [
+    (1, 0xFF, 0), (1, 0x7F, 1), (1, 0xFE, 1), (1, 0x7E, 1), (1, 0xF7, 1), (1, 0x01, 1), (0, None, 0),
+])
+def test_faded_word(detected, mask, faded):
+    for locked in (0, 1):
+        tag = Tag(600, 0xFFFF, locked, detected, 640, 599 if detected else None, mask)
+        assert tag.faded == faded
+        assert tag.word == faded << 19 | locked << 18 | detected << 17 | 1 << 16 | 0xFFFF
+        assert tag.word >> 20 == 0
+
+
+def test_faded_tags():
+    case = generate_cases.faded_tags()
+    outcome = run(case.stimulus)
+    assert tag_list(case, outcome) == expected_list(case)
+    tags = [tag for tag in outcome.tags if tag.detected]
+    assert [tag.kept_mask for tag in tags] == [0x7E, 0xFF, 0xF7, 0xEF]
+    assert [tag.faded for tag in tags] == [1, 0, 1, 1]
+    assert [beat >> 40 & 0xF for _, beat in outcome.estimates[2::3]] == [6, 8, 7, 7]
+
+    # the last tag's slot is idle, so its faded bit never reaches the port while its estimate does
+    shown = {cycle - LATENCY: tuser for cycle, tuser, _ in outcome.samples if tuser}
+    assert sorted(shown) == [tag.slot for tag in tags[:3]]
+    assert [shown[tag.slot] >> 19 & 1 for tag in tags[:3]] == [1, 0, 1]
+    assert tags[3].slot + LATENCY in [cycle for cycle, _ in outcome.estimates]
+
+
+def test_faded_situations_present():
+    cases = {}
+    for builder in generate_cases.CASES:
+        for tag in outcome_of(builder).tags:
+            if tag.detected:
+                cases.setdefault(tag.kept_mask, set()).add(builder.__name__)
+    assert {"faded_tags"} <= cases[0x7E] & cases[0xF7] & cases[0xFF]
+    assert "fades" in cases[0x7F] & cases[0xFE] & cases[0xE1]
+
+
+@pytest.mark.parametrize("builder", generate_cases.CASES, ids=lambda builder: builder.__name__)
+def test_faded_bit_in_outputs(builder):
+    outcome = outcome_of(builder)
+    estimates = dict(outcome.estimates)
+    tagged = {tag.slot + LATENCY: tag for tag in outcome.tags}
+    for cycle, tuser, _ in outcome.samples:
+        tag = tagged.get(cycle)
+        if tag is None:
+            assert tuser == 0
+            continue
+        assert tuser >> 20 == 0
+        assert tuser >> 19 & 1 == tag.faded
+        if tag.detected:
+            assert tuser >> 19 & 1 == int(estimates[cycle + 2] >> 40 & 0xF < REPETITIONS)
+        else:
+            assert tuser >> 19 & 1 == 0
+
+
 def test_limits():
     case = generate_cases.limits()
     outcome = run(case.stimulus)
