diff -ruN a/model/rivulet_model.py b/model/rivulet_model.py
--- a/model/rivulet_model.py	2026-12-23 15:37:23.572014529 +0000
+++ b/model/rivulet_model.py	2026-12-23 15:37:29.020490628 +0000
@@ -411,8 +411,12 @@
     return 0
 
 
-def unwrap_channel(g, state, age):
-    """One channel update; returns (16-bit output, new 64-bit state word)."""
+def unwrap_channel(g, state, age, factor=1, run_limit=3):
+    """One channel update; returns (16-bit output, new 64-bit state word).
+
+    A step is an outlier when its magnitude exceeds D << (factor + 1) while fewer than run_limit
+    outliers are held; the defaults give the fixed rule of release 1.0.
+    """
     g &= 0xFFFF
     P, R, D, run = unpack_state(state)
 
@@ -423,7 +427,7 @@
         e = wrap16(g - P - R)
         rate = max(-32767, min(32767, R + e))
         magnitude = abs(e)
-        if magnitude > 4 * D and run < 3:
+        if magnitude > D << (factor + 1) and run < run_limit:
             return R & 0xFFFF, pack_state(g, R, D, run + 1)
         deviation = max(D + ((magnitude - D) >> 3), 64)
         return rate & 0xFFFF, pack_state(g, rate, deviation, 0)
@@ -458,20 +462,22 @@
         self.H2 = 0
         self.K = 0
 
-    def run_frame(self, g, count=CHANNELS, prime=False, missed=0):
+    def run_frame(self, g, count=CHANNELS, prime=False, missed=0, factor=1, run_limit=3):
+        if not 0 <= factor <= 3 or not 0 <= run_limit <= 15:
+            raise ValueError("outlier factor must be 0..3 and run limit 0..15")
         self.H1, self.H2 = frame_history(self.H1, self.H2, self.K, prime, missed)
         self.K = 0
         rates = []
         for c in range(count):
             age = channel_age(c, self.H1, self.H2)
-            out, self.memory[c] = unwrap_channel(g[c], self.memory[c], age)
+            out, self.memory[c] = unwrap_channel(g[c], self.memory[c], age, factor, run_limit)
             rates.append(out)
             self.K = c + 1
         return frame_words(rates, count)
 
 
 def run_frames(frames, unwrapper=None):
-    """Run whole frames; each frame is a dict with g and optional count, prime, missed.
+    """Run whole frames; each frame is a dict with g and optional count, prime, missed, factor, run_limit.
 
     Returns the 512 output words of every frame. A frame's g can also be given as
     samples plus k_c and G, which are then run through the chain.
@@ -483,7 +489,8 @@
         if g is None:
             g = frame_gauge(frame["samples"], frame["k_c"], frame["G"], frame.get("seg", 128))
         result.append(unwrapper.run_frame(g, frame.get("count", CHANNELS),
-                                          frame.get("prime", False), frame.get("missed", 0)))
+                                          frame.get("prime", False), frame.get("missed", 0),
+                                          frame.get("factor", 1), frame.get("run_limit", 3)))
     return result
 
 
diff -ruN a/model/test_model.py b/model/test_model.py
--- a/model/test_model.py	2026-12-23 15:37:23.572077538 +0000
+++ b/model/test_model.py	2026-12-23 15:55:12.145172128 +0000
@@ -236,3 +236,69 @@
     assert aborted[151:] == [model.PAD_WORD] * (model.FRAME_WORDS - 151)
     assert frames[2][0] == (50 << 16) | 50
     assert frames[2][200] == (50 << 16) | 50
+
+
+# Outlier setting of revision 1.1
+
+def test_outlier_defaults_give_release_rule():
+    rng = np.random.default_rng(5)
+    for _ in range(2000):
+        state = model.pack_state(*[int(v) for v in rng.integers(0, [65536, 65536, 4096, 4])])
+        g = int(rng.integers(0, 65536))
+        assert model.unwrap_channel(g, state, 1) == model.unwrap_channel(g, state, 1, 1, 3)
+
+
+def test_outlier_factor_thresholds():
+    # D = 64 and a phase error of 300: held at factors 2 and 4, taken at 8
+    state = model.pack_state(0, 0, 64, 0)
+    for factor, held in ((0, True), (1, True), (2, False), (3, False)):
+        out, after = model.unwrap_channel(300, state, 1, factor, 3)
+        assert (model.unpack_state(after)[3] == 1) == held
+        assert out == (0 if held else 300)
+
+
+@pytest.mark.parametrize("factor", [0, 1, 2, 3])
+def test_outlier_threshold_is_exclusive(factor):
+    threshold = 100 << (factor + 1)
+    state = model.pack_state(0, 0, 100, 0)
+    _, at = model.unwrap_channel(threshold, state, 1, factor, 3)
+    _, above = model.unwrap_channel(threshold + 1, state, 1, factor, 3)
+    assert model.unpack_state(at)[3] == 0
+    assert model.unpack_state(above)[3] == 1
+
+
+@pytest.mark.parametrize("limit", [0, 1, 4, 8, 15])
+def test_run_limit_holds_that_many(limit):
+    state = model.pack_state(0, 100, 64, 0)
+    held = 0
+    for _ in range(17):
+        P, R, _, run = model.unpack_state(state)
+        out, state = model.unwrap_channel(P + R + 20000, state, 1, 1, limit)
+        if out == 100:
+            held += 1
+            assert model.unpack_state(state)[3] == held
+        else:
+            break
+    assert held == limit
+    assert model.unpack_state(state)[1:] == (20100, 64 + ((20000 - 64) >> 3), 0)
+
+
+def test_lowered_limit_takes_next_outlier():
+    state = model.pack_state(0, 100, 64, 5)
+    out, state = model.unwrap_channel(20100, state, 1, 1, 4)
+    assert out == 20100 and model.unpack_state(state)[3] == 0
+    out, state = model.unwrap_channel(20100 + 20100 + 20000, model.pack_state(20100, 100, 64, 3), 1, 1, 4)
+    assert out == 100 and model.unpack_state(state)[3] == 4
+
+
+def test_outlier_setting_per_frame():
+    g = [(7 * c) & 0xFFFF for c in range(model.CHANNELS)]
+    jump = [(v + 50 + (12000 if c == 10 else 0)) & 0xFFFF for c, v in enumerate(g)]
+    plain = model.run_frames([{"g": g}, {"g": g}, {"g": jump}])
+    open_rule = model.run_frames([{"g": g}, {"g": g}, {"g": jump, "run_limit": 0}])
+    assert plain[2][5] == (50 << 16) | 0
+    assert open_rule[2][5] == (50 << 16) | 12050
+    with pytest.raises(ValueError):
+        model.Unwrapper().run_frame(g, factor=4)
+    with pytest.raises(ValueError):
+        model.Unwrapper().run_frame(g, run_limit=16)
