--- a/model/rsc_model.py
+++ b/model/rsc_model.py
@@ -181,7 +181,7 @@
     template = template_hit(frame, cfg, r, c)
     if template is None:
         if cfg.unmatched_interp:
-            return contone_value(frame, cfg, r, c, pv, ph), 1
+            return contone_value(frame, cfg, r, c, pv, ph), 0
         return source_pixel(frame, r, c), 1
     q = 2 * (pv >> 3) + (ph >> 3)
     if (cfg.quadrant[template] >> q) & 1:
@@ -297,7 +297,7 @@
             return self.contone(c, ph), 0
         if template is None:
             if self.cfg.unmatched_interp:
-                return self.contone(c, ph), 1
+                return self.contone(c, ph), 0
             return self.center[self.column(c)], 1
         q = 2 * (self.pv >> 3) + (ph >> 3)
         if (self.cfg.quadrant[template] >> q) & 1:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -143,11 +143,25 @@
         # output (5, 3) sits at r 1, c 2, both phases 8: P(1, 2) is 42, and the
         # cubic taps over columns 1 to 4 and rows 0 to 3 give 101,808 >> 10 = 99
         self.assertEqual(lanes(beats[0][3 * 8 + 2])[1], (42, 1))
-        self.assertEqual(lanes(beats[1][3 * 8 + 2])[1], (99, 1))
+        self.assertEqual(lanes(beats[1][3 * 8 + 2])[1], (99, 0))
 
-        # at phase 0 on both axes the interpolated value is P(r, c) itself
+        # at phase 0 on both axes the interpolated value is P(r, c) itself, so
+        # only the tag tells the two settings apart
         self.assertEqual(lanes(beats[0][4 * 8 + 3])[0], (220, 1))
-        self.assertEqual(lanes(beats[1][4 * 8 + 3])[0], (220, 1))
+        self.assertEqual(lanes(beats[1][4 * 8 + 3])[0], (220, 0))
+
+    def test_unmatched_tag_follows_setting(self):
+        frame = Frame(5, 2, 5, 2, flat(77, 5, 2))
+        for setting, tag in ((0, 1), (1, 0)):
+            model = configured(thresholds=(128, 0, 0, setting))
+            model.feed(words(frame_packets(frame.rows, 5, 2)))
+            self.assertEqual(render_frame_literal(frame, model.frames[0]["config"]), model.beats)
+
+            # every pixel is an edge that no template takes; lane 1 of the odd last beat stays 0
+            self.assertEqual(model.beats[0], (77 | (77 << 8), tag | (tag << 2), 0b11, False, False))
+            self.assertEqual(model.beats[1], (77 | (77 << 8), tag | (tag << 2), 0b11, False, False))
+            self.assertEqual(model.beats[2], (77, tag, 0b01, True, False))
+            self.assertEqual(model.beats[5], (77, tag, 0b01, True, True))
 
     def test_unmatched_setting_leaves_other_tags(self):
         image = [[30 + 6 * x if x < 8 else 240 for x in range(12)] for _ in range(7)]
@@ -161,10 +175,11 @@
         tags = [0, 0, 0, 0]
         changed = 0
         for clear, interpolated in zip(*beats):
-            self.assertEqual(clear.tag, interpolated.tag)
+            self.assertEqual(clear.keep, interpolated.keep)
             for lane in range(2):
                 tag = (clear.tag >> (2 * lane)) & 3
                 tags[tag] += 1
+                self.assertEqual((interpolated.tag >> (2 * lane)) & 3, 0 if tag == 1 else tag)
                 if (clear.data >> (8 * lane)) & 0xFF != (interpolated.data >> (8 * lane)) & 0xFF:
                     self.assertEqual(tag, 1)
                     changed += 1
