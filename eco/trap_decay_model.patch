diff -ruN a/model/raffia_dpd_model.py b/model/raffia_dpd_model.py
--- a/model/raffia_dpd_model.py	2026-12-23 19:38:26.254128814 +0000
+++ b/model/raffia_dpd_model.py	2026-12-23 19:38:26.257777052 +0000
@@ -16,12 +16,16 @@
 OFFSET_ID = 0x000
 OFFSET_STATUS = 0x004
 OFFSET_COMMIT = 0x008
+OFFSET_TRAP = 0x00C
 OFFSET_LAG = 0x010
 OFFSET_TABLE = 0x400
 
 GAIN_MASK = (1 << 24) - 1
 SLOPE_MASK = ((1 << 16) - 1) << 24
 UNITY_GAIN = 1024
+DECAY_SHIFT_RESET = 10
+DECAY_SHIFT_MIN = 6
+DECAY_SHIFT_MAX = 13
 
 
 def signed(value, bits):
@@ -41,10 +45,15 @@
     return (value >> 10) & 31, (value >> 2) & 255
 
 
-def trap_update(trap, peak):
+def trap_update(trap, peak, decay_shift=DECAY_SHIFT_RESET):
     if (peak << 10) > trap:
         return peak << 10
-    return trap - (trap >> 10)
+    return trap - (trap >> decay_shift)
+
+
+def trap_rest(decay_shift):
+    """T where the decay stops with no jumps, the largest value below 2^k."""
+    return (1 << decay_shift) - 1
 
 
 def interpolate(gain, slope, fraction):
@@ -76,6 +85,7 @@
     bank: int
     sample_lags: tuple
     magnitude_lags: tuple
+    decay_shift: int = DECAY_SHIFT_RESET
 
 
 class UnknownTableWord(Exception):
@@ -95,6 +105,7 @@
     def apb_reset(self):
         self.shadow_sample_lags = [0] * self.branches
         self.shadow_magnitude_lags = [0] * (self.branches - 1)
+        self.shadow_decay_shift = DECAY_SHIFT_RESET
         self.committed = Configuration(False, 0, (0,) * self.branches, (0,) * (self.branches - 1))
         self.active = self.committed
         self.pending = False
@@ -108,6 +119,8 @@
             return "status", None, None
         if offset == OFFSET_COMMIT:
             return "commit", None, None
+        if offset == OFFSET_TRAP:
+            return "trap", None, None
         if OFFSET_LAG <= offset < OFFSET_LAG + 4 * self.branches:
             return "lag", (offset - OFFSET_LAG) >> 2, None
         if OFFSET_TABLE <= offset < OFFSET_TABLE + 0x100 * self.branches:
@@ -129,6 +142,8 @@
             if branch < self.branches - 1:
                 data |= (self.shadow_magnitude_lags[branch] & 0x1F) << 8
             return data, False
+        if kind == "trap":
+            return self.shadow_decay_shift, False
         if kind in ("commit", "gain", "slope"):
             return 0, False
         return 0, True
@@ -144,7 +159,8 @@
                 self.committed = Configuration(True,
                                                self.committed.bank ^ 1,
                                                tuple(self.shadow_sample_lags),
-                                               tuple(self.shadow_magnitude_lags))
+                                               tuple(self.shadow_magnitude_lags),
+                                               self.shadow_decay_shift)
                 self.pending = True
             return False
 
@@ -161,6 +177,13 @@
                 self.shadow_magnitude_lags[branch] = magnitude_lag
             return False
 
+        if kind == "trap":
+            decay_shift = data & 0xF
+            if not DECAY_SHIFT_MIN <= decay_shift <= DECAY_SHIFT_MAX:
+                return True
+            self.shadow_decay_shift = decay_shift
+            return False
+
         # gain or slope, into the shadow bank
         word_address = (self.committed.bank ^ 1) << 5 | entry
         if kind == "gain":
@@ -196,10 +219,13 @@
         stream holds (valid, i0, q0, i1, q1) per cycle. Output n is what leaves
         right after the edge LATENCY cycles after pair n was captured.
         configurations, if given, holds the configuration that pair n meets at
-        the table address registers. resets, if given, is true for every cycle in
-        which the internal datapath reset acts at the capturing edge. The stream
-        starts from the state that a datapath reset leaves, and pairs after its
-        end are taken as invalid.
+        the table address registers. The trap update of pair n takes its decay
+        shift from configurations[n - 4], because that select and that update
+        read the clk_dpd copy at the same edge (the first four pairs take
+        configurations[0]). resets, if given, is true for every cycle in which
+        the internal datapath reset acts at the capturing edge. The stream starts
+        from the state that a datapath reset leaves, and pairs after its end are
+        taken as invalid.
         """
         count = len(stream)
         branches = self.branches
@@ -237,7 +263,8 @@
         traps = []
         for pair in range(count):
             peak = max(magnitudes[2 * pair], magnitudes[2 * pair + 1])
-            trap = trap_update(trap, peak)
+            decay_shift = configurations[max(0, pair - 4)].decay_shift
+            trap = trap_update(trap, peak, decay_shift)
             if trap_cleared[pair]:
                 trap = 0
             traps.append(trap)
@@ -416,6 +443,66 @@
     check("read-only write", model.apb_write(OFFSET_STATUS, 1), True)
     check("commit with bit 0 clear", (model.apb_write(OFFSET_COMMIT, 2), model.pending), (False, False))
 
+    # Decay shift: rest values, full scale at k = 6, and k = 10 as release 1.0
+    full_scale = trap_update(0, magnitude(32767, 0), 6)
+    for decay_shift, level in ((6, 0), (10, 0), (13, 1)):
+        trap = full_scale
+        while trap_update(trap, 0, decay_shift) != trap:
+            trap = trap_update(trap, 0, decay_shift)
+        check(f"rest at k = {decay_shift}", (trap, trap >> 12), (trap_rest(decay_shift), level))
+    check("k = 6 from 16384.0 (E-2)", trap_update(1 << 24, 0, 6), 16128 << 10)
+    check("k = 6 from full scale", trap_update(full_scale, 0, 6), full_scale - 524272)
+    check("k = 13 rest holds against M = 7", trap_update(8191, 7, 13), 8191)
+    check("k = 13 rest jumps on M = 8", trap_update(8191, 8, 13), 8192)
+    sequence = [trap_update(0, 10000, 10)]
+    for _ in range(2):
+        sequence.append(trap_update(sequence[-1], 0, 10))
+    check("k = 10 jump and decay as release 1.0", sequence, [10240000, 10230000, 10220010])
+
+    # A change of k reaches the update of pair n from configuration n - 4 on. The jump to
+    # 16384.0 comes just before the first update with the new k at an e3 landing (E-3).
+    model = RaffiaDpdModel()
+    for _ in range(2):
+        for branch in range(3):
+            _load_constant(model, branch, 0, 0)
+        if model.committed.loaded:
+            assert not model.apb_write(OFFSET_TRAP, 6)
+            check("TRAP write leaves the committed k alone", model.committed.decay_shift, 10)
+        assert not model.apb_write(OFFSET_COMMIT, 1)
+        model.finish_commit()
+        if model.active.decay_shift == 10:
+            old = model.active
+    new = model.active
+    stream = [_pair(0, 0, 900, 0)] * 5 + [_pair(16384, 0, 0, 0)] + [_pair(0, 0, 900, 0)] * 3
+    for switch, expected in ((2, (16384, 16128, 15876)), (3, (16384, 16368, 16112))):
+        configurations = [old] * switch + [new] * (len(stream) - switch)
+        trace = []
+        model.run(stream, configurations=configurations, trace=trace)
+        levels = [(index, fraction) for pair, lane, branch, index, fraction in trace
+                  if branch == 2 and lane == 0 and pair >= 5]
+        check(f"k from 10 to 6, new configuration from pair {switch} (E-3)", levels[:3],
+              [split_magnitude(value) for value in expected])
+
+    # TRAP register outcomes
+    model = RaffiaDpdModel()
+    check("TRAP after presetn", model.apb_read(OFFSET_TRAP), (10, False))
+    check("TRAP through bits [1:0]", model.apb_read(OFFSET_TRAP + 2), (10, False))
+    refused = [value for value in range(16) if model.apb_write(OFFSET_TRAP, 0xFFFF_FFF0 | value)]
+    check("TRAP values outside 6 to 13 refused", refused, [0, 1, 2, 3, 4, 5, 14, 15])
+    check("TRAP bits 31:4 ignored and read 0", (model.apb_write(OFFSET_TRAP, 0xA5A5_A5A7),
+                                                  model.apb_read(OFFSET_TRAP)), (False, (7, False)))
+    check("TRAP refused value changes nothing", (model.apb_write(OFFSET_TRAP, 5), model.apb_read(OFFSET_TRAP)),
+          (True, (7, False)))
+    model.apb_write(OFFSET_COMMIT, 1)
+    check("TRAP write while pending", (model.apb_write(OFFSET_TRAP, 9), model.apb_read(OFFSET_TRAP)),
+          (True, (7, False)))
+    check("COMMIT carries k", model.committed.decay_shift, 7)
+    model.finish_commit()
+    check("copy takes k", model.active.decay_shift, 7)
+    model.apb_reset()
+    check("presetn returns k to 10", (model.apb_read(OFFSET_TRAP)[0], model.committed.decay_shift,
+                                       model.active.decay_shift), (10, 10, 10))
+
     # Datapath reset drops pairs in flight and clears the trap state
     model = _gain_model(UNITY_GAIN, 0)
     stream = [_pair(300, 0, 0, 0)] * 30
