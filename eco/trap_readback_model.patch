diff -ruN a/model/raffia_dpd_model.py b/model/raffia_dpd_model.py
--- a/model/raffia_dpd_model.py	2026-12-24 03:12:47.486100644 +0000
+++ b/model/raffia_dpd_model.py	2026-12-24 03:12:56.321836881 +0000
@@ -143,7 +143,7 @@
                 data |= (self.shadow_magnitude_lags[branch] & 0x1F) << 8
             return data, False
         if kind == "trap":
-            return self.shadow_decay_shift, False
+            return self.committed.decay_shift << 8 | self.shadow_decay_shift, False
         if kind in ("commit", "gain", "slope"):
             return 0, False
         return 0, True
@@ -485,23 +485,27 @@
 
     # TRAP register outcomes
     model = RaffiaDpdModel()
-    check("TRAP after presetn", model.apb_read(OFFSET_TRAP), (10, False))
-    check("TRAP through bits [1:0]", model.apb_read(OFFSET_TRAP + 2), (10, False))
+    check("TRAP after presetn", model.apb_read(OFFSET_TRAP), (0x0A0A, False))
+    check("TRAP through bits [1:0]", model.apb_read(OFFSET_TRAP + 2), (0x0A0A, False))
     refused = [value for value in range(16) if model.apb_write(OFFSET_TRAP, 0xFFFF_FFF0 | value)]
     check("TRAP values outside 6 to 13 refused", refused, [0, 1, 2, 3, 4, 5, 14, 15])
-    check("TRAP bits 31:4 ignored and read 0", (model.apb_write(OFFSET_TRAP, 0xA5A5_A5A7),
-                                                  model.apb_read(OFFSET_TRAP)), (False, (7, False)))
+    check("TRAP bits 31:4 ignored, [11:8] included", (model.apb_write(OFFSET_TRAP, 0xA5A5_A5A7),
+                                                        model.apb_read(OFFSET_TRAP)), (False, (0x0A07, False)))
     check("TRAP refused value changes nothing", (model.apb_write(OFFSET_TRAP, 5), model.apb_read(OFFSET_TRAP)),
-          (True, (7, False)))
+          (True, (0x0A07, False)))
     model.apb_write(OFFSET_COMMIT, 1)
     check("TRAP write while pending", (model.apb_write(OFFSET_TRAP, 9), model.apb_read(OFFSET_TRAP)),
-          (True, (7, False)))
+          (True, (0x0707, False)))
     check("COMMIT carries k", model.committed.decay_shift, 7)
     model.finish_commit()
     check("copy takes k", model.active.decay_shift, 7)
+    check("TRAP [11:8] keeps the committed k over a write", (model.apb_write(OFFSET_TRAP, 0x0000_0F0C),
+                                                             model.apb_read(OFFSET_TRAP)), (False, (0x070C, False)))
+    model.run([_pair(300, 0, 0, 0)] * 8, resets=[True] * 8)
+    check("rst_dpd_n leaves TRAP", model.apb_read(OFFSET_TRAP), (0x070C, False))
     model.apb_reset()
     check("presetn returns k to 10", (model.apb_read(OFFSET_TRAP)[0], model.committed.decay_shift,
-                                       model.active.decay_shift), (10, 10, 10))
+                                       model.active.decay_shift), (0x0A0A, 10, 10))
 
     # Datapath reset drops pairs in flight and clears the trap state
     model = _gain_model(UNITY_GAIN, 0)
