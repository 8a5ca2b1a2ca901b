--- a/tests/gen_cases.py
+++ b/tests/gen_cases.py
@@ -137,6 +137,7 @@
     def __init__(self, name):
         self.name = name
         self.model = RscModel(H_TAPS)
+        self.models = [self.model]
         self.taken = 0
         self.segments = []
         self.groups = []
@@ -145,6 +146,7 @@
     def restart_model(self):
         """A pixel reset: the configuration and every state start again from zero."""
         self.model = RscModel(H_TAPS)
+        self.models.append(self.model)
         self.taken = 0
 
     def segment(self, words, feed=True):
@@ -220,12 +222,18 @@
             select_lines.append("%08x\n" % ((3 << 28) | (int(selects is None) << 16) | number))
         select_lines.append("%08x\n" % (4 << 28))
 
-        with open(os.path.join(CASES, self.name + "_stream.hex"), "w") as handle:
-            handle.writelines(stream_lines)
-        with open(os.path.join(CASES, self.name + "_expect.hex"), "w") as handle:
-            handle.writelines(expect_lines)
-        with open(os.path.join(CASES, self.name + "_selects.hex"), "w") as handle:
-            handle.writelines(select_lines)
+        # unmatched_interp moves only the expected beats of frames that have it set, so
+        # every other file must come out equal to the one it replaces
+        interpolating = any(record["config"].unmatched_interp for model in self.models for record in model.frames)
+        for suffix, lines in (("_stream.hex", stream_lines), ("_expect.hex", expect_lines),
+                              ("_selects.hex", select_lines)):
+            path = os.path.join(CASES, self.name + suffix)
+            text = "".join(lines)
+            if os.path.exists(path) and not (interpolating and suffix == "_expect.hex"):
+                with open(path) as handle:
+                    assert handle.read() == text, "%s would change" % os.path.relpath(path, ROOT)
+            with open(path, "w") as handle:
+                handle.write(text)
         beats = sum(len(beats) for beats, _ in self.groups)
         words = sum(len(words) for words in self.segments)
         print("%-15s %3d segments %6d words %3d groups %6d beats" % (
@@ -639,40 +647,101 @@
     return case, interpolated
 
 
+def unmatched_tag_run():
+    """Unmatched edge pixels in both lanes and in lane 0 of odd last beats, with
+    unmatched_interp set in groups 0 and 2 and clear in groups 1 and 3. Each clear
+    group repeats the frame before it with only the bit changed. At 1x the default
+    taps give P(r, c) itself, so groups 0 and 1 differ in the tag alone. Groups 2
+    and 3 are at 2x with every template disabled, so every edge pixel is unmatched."""
+    case = Case("unmatched_tag")
+    disabled = packets.config_packet(0x010, [0] * 64)
+
+    def thresholds(setting):
+        return (128, 64, 192, setting)
+
+    first = image(25, 6, 90)
+    case.segment(configuration(SCALE_1X, SCALE_1X, thresholds(1)) + frame(first, 25, 6))
+    case.group()
+    clear = packets.config_packet(0x000, [packets.thresholds_word(*thresholds(0))])
+    case.segment(packets.words([clear]) + frame(first, 25, 6))
+    case.group()
+
+    second = image(13, 5, 91)
+    for setting in (1, 0):
+        words = packets.words([thresholds_and_scale(SCALE_2X, SCALE_2X, thresholds(setting)), disabled])
+        case.segment(words + frame(second, 25, 10))
+        case.group()
+    return case
+
+
 def lane_pixels(beats):
+    """(lane, value, tag, odd last beat) of every pixel that m_keep marks."""
     pixels = []
     for beat in beats:
         for lane in range(2):
             if beat.keep >> lane & 1:
-                pixels.append((lane, (beat.data >> (8 * lane)) & 0xFF, (beat.tag >> (2 * lane)) & 3))
+                pixels.append((lane, (beat.data >> (8 * lane)) & 0xFF, (beat.tag >> (2 * lane)) & 3, beat.keep == 1))
     return pixels
 
 
+def unmatched_changes(what, beats, clear_beats, interpolating):
+    """Hold a group against the same stream with unmatched_interp clear. With the bit
+    set, every tag 1 of the clear stream becomes tag 0 and only those pixels may change
+    value. Returns the unmatched edge pixels per lane, those in lane 0 of an odd last
+    beat, and the changed values per lane."""
+    assert len(beats) == len(clear_beats), what
+    assert [(beat.keep, beat.last, beat.frame_last) for beat in beats] == \
+        [(beat.keep, beat.last, beat.frame_last) for beat in clear_beats], what
+    unmatched = [0, 0]
+    odd_last = 0
+    changed = [0, 0]
+    for (lane, value, tag, odd), (_, clear_value, clear_tag, _) in zip(lane_pixels(beats), lane_pixels(clear_beats)):
+        expected = 0 if interpolating and clear_tag == 1 else clear_tag
+        assert tag == expected, "%s: tag %d where %d is expected" % (what, tag, expected)
+        if clear_tag == 1:
+            unmatched[lane] += 1
+            odd_last += odd
+        if value != clear_value:
+            assert clear_tag == 1, "%s: a pixel of tag %d changed" % (what, clear_tag)
+            changed[lane] += 1
+    return unmatched, odd_last, changed
+
+
 def check_unmatched(interpolating, clear, interpolated):
     """Every group with the bit set must differ from the bit-clear model on the same
-    stream, in both lanes and in tag-1 pixels alone, and every other group must not."""
+    stream, in both lanes and in unmatched edge pixels alone, and every other group must not."""
     assert interpolated == [0, 2, 4, 6], interpolated
     assert len(interpolating.segments) == len(clear.segments) == len(interpolating.groups) == len(clear.groups)
     for number in range(len(interpolating.groups)):
         beats, status = interpolating.groups[number]
         clear_beats, clear_status = clear.groups[number]
-        assert status == clear_status and len(beats) == len(clear_beats), number
-        assert [(beat.keep, beat.tag, beat.last, beat.frame_last) for beat in beats] == \
-            [(beat.keep, beat.tag, beat.last, beat.frame_last) for beat in clear_beats], number
-        changed = [0, 0]
-        unmatched = 0
-        for (lane, value, tag), (_, clear_value, _) in zip(lane_pixels(beats), lane_pixels(clear_beats)):
-            unmatched += tag == 1
-            if value != clear_value:
-                assert tag == 1, "group %d: a pixel of tag %d changed" % (number, tag)
-                changed[lane] += 1
+        assert status == clear_status, number
+        what = "%s group %d" % (interpolating.name, number)
+        unmatched, _, changed = unmatched_changes(what, beats, clear_beats, number in interpolated)
         if number in interpolated:
-            assert min(changed) > 0, "group %d: unmatched_interp changes lanes %s of %d unmatched pixels" % (
-                number, changed, unmatched)
+            assert min(changed) > 0, "%s: unmatched_interp changes lanes %s of %s unmatched pixels" % (
+                what, changed, unmatched)
         else:
-            assert changed == [0, 0], "group %d has the bit clear but differs" % number
+            assert changed == [0, 0], "%s has the bit clear but differs" % what
         print("%-15s group %d: %4d unmatched edge pixels, %3d and %3d changed in lanes 0 and 1" % (
-            interpolating.name, number, unmatched, changed[0], changed[1]))
+            interpolating.name, number, sum(unmatched), changed[0], changed[1]))
+
+
+def check_unmatched_tag(case):
+    for number in (0, 2):
+        (beats, status), (clear_beats, clear_status) = case.groups[number], case.groups[number + 1]
+        assert status == clear_status, number
+        what = "%s groups %d and %d" % (case.name, number, number + 1)
+        unmatched, odd_last, changed = unmatched_changes(what, beats, clear_beats, True)
+        assert min(unmatched) > 0 and odd_last > 0, "%s: unmatched edge pixels %s, %d at odd last beats" % (
+            what, unmatched, odd_last)
+        if number == 0:
+            assert changed == [0, 0], "%s: values differ at 1x" % what
+        else:
+            assert min(changed) > 0, "%s: values change in lanes %s" % (what, changed)
+        print("%-15s groups %d and %d: %3d and %3d unmatched edge pixels in lanes 0 and 1, %d at odd last beats, "
+              "%3d and %3d values changed" % (case.name, number, number + 1, unmatched[0], unmatched[1], odd_last,
+                                               changed[0], changed[1]))
 
 
 def main():
@@ -691,7 +760,9 @@
     interpolating, interpolated = unmatched_run("unmatched", True)
     clear, _ = unmatched_run("unmatched_clear", False)
     check_unmatched(interpolating, clear, interpolated)
-    cases += [interpolating, clear]
+    tag = unmatched_tag_run()
+    check_unmatched_tag(tag)
+    cases += [interpolating, clear, tag]
     for case in cases:
         case.write()
 
--- a/tests/gen_latency_cases.py
+++ b/tests/gen_latency_cases.py
@@ -111,11 +111,17 @@
         stream_lines.append("%09x\n" % (int(last) << 32 | data))
     stream_lines.append("%09x\n" % (1 << 35))
 
+    # Every frame has unmatched_interp clear, so both files must come out equal to the ones they replace
+    assert not any(record["config"].unmatched_interp for record in model.frames)
     cases = os.path.join(ROOT, "tests", "cases")
-    with open(os.path.join(cases, "latency_stream.hex"), "w") as handle:
-        handle.writelines(stream_lines)
-    with open(os.path.join(cases, "latency_expect.hex"), "w") as handle:
-        handle.writelines(lines)
+    for name, content in (("latency_stream.hex", stream_lines), ("latency_expect.hex", lines)):
+        path = os.path.join(cases, name)
+        text = "".join(content)
+        if os.path.exists(path):
+            with open(path) as handle:
+                assert handle.read() == text, "tests/cases/%s would change" % name
+        with open(path, "w") as handle:
+            handle.write(text)
     print("%d stream words" % len(stream))
 
 
--- a/tests/cases/unmatched_expect.hex
+++ b/tests/cases/unmatched_expect.hex
@@ -5,8 +5,8 @@
 030665e
 030726c
 030807a
-035c899
-031f3e9
+030c899
+030f3e9
 030f2f4
 030f0f0
 030eff1
@@ -29,8 +29,8 @@
 0306d65
 0307b73
 0308983
-034af92
-031f3db
+030af92
+030f3db
 030f1f4
 030efef
 030ebef
@@ -44,17 +44,17 @@
 030f1f5
 030efee
 030f5f4
-035c7e4
+030c7e4
 03ff7f7
 07ff7f7
 0302b2c
-0345035
+0305035
 0306761
 030776f
 030857e
 0308d8d
-03788ee
-036ea45
+03388ee
+032ea45
 030f2f5
 030efee
 030eff1
@@ -68,17 +68,17 @@
 030eff5
 030ece9
 030f4f3
-03df7c8
+03cf7c8
 03a0101
 07a0101
 0302b2c
-0355939
+0305939
 0306f6b
 0308179
 0308986
 03c9e85
-03761eb
-036d945
+03361eb
+032d945
 030f2f7
 030f1ef
 030f4f4
@@ -96,14 +96,14 @@
 0300b10
 0700d0a
 0302b28
-035623d
+030623d
 0307d77
 0308a85
-0347a89
+0307a89
 0335a9f
 0305755
-0394c7a
-031f2ed
+0384c7a
+030f2ed
 030f3f0
 030f4f5
 030eef2
@@ -116,18 +116,18 @@
 030eff4
 030ece9
 030eef0
-03908c5
+03808c5
 03a0101
 07a0101
 0302821
-035683f
+030683f
 0308780
 030948e
-0346688
+0306688
 0304d4e
 0305f56
-0394c6f
-031f1db
+0384c6f
+030f1db
 030f1ef
 030f5f4
 030eff4
@@ -140,7 +140,7 @@
 030f1f4
 030efee
 030f1f2
-035c9e2
+030c9e2
 03fffff
 0fff7ff
 8080000
@@ -295,9 +295,9 @@
 0305752
 0305c59
 0306360
-0355c67
+0305c67
 03a5757
-035e1d8
+030e1d8
 030d8d5
 030e1e1
 030e2de
@@ -319,9 +319,9 @@
 0306057
 0305a5e
 030565a
-0357f66
+0307f66
 03ee957
-035d9d7
+030d9d7
 030dad5
 030e1e1
 030dfde
@@ -340,106 +340,106 @@
 0301f1f
 030161f
 0303c1f
-035695d
+030695d
 0305964
-0355457
+0305457
 03a5757
 03a5757
-035d2d8
+030d2d8
 030dbd5
 030e1e1
 030dcde
 030dadb
 030d5d8
-035ded5
-035d4e1
+030ded5
+030d4e1
 03fe1e1
 03fe1e1
 03fe1e1
-035dbd5
-035e1e1
+030dbd5
+030e1e1
 030dcde
 030d9db
 070d8d8
 0302021
 030141f
 0303e1e
-0356f63
+0306f63
 030596a
-035795f
+030795f
 03ee957
 03ee957
-035d8e2
+030d8e2
 030dad5
 030e2e1
 030dcde
 030dbdb
 030e4da
-035add5
-0356e80
+030add5
+0306e80
 03fe1e1
 03fe1e1
 03fe1e1
-035bc94
-035e8e1
+030bc94
+030e8e1
 030dbde
 030d9db
 070d8d8
 0301f1f
 030151f
-035411f
-0357368
-035636f
+030411f
+0307368
+030636f
 03a5252
 03a5757
-035e2db
+030e2db
 030dfe9
 030d9d5
 030e2e1
 030dcde
 030dadb
 030f0d8
-0357cd5
+0307cd5
 03b1ee1
 03a1e1e
 03a1e1e
 03a2121
 03ee124
-035f0e1
+030f0e1
 030d9de
 030d9db
 070d8d8
 030160e
 030161f
-035441f
-0356f6d
-0358470
+030441f
+0306f6d
+0308470
 03ee152
 03ee957
-035dedb
+030dedb
 030dbe2
 030dad5
 030e2e1
 030dcde
 030dadb
 030f2d8
-03576d6
+03076d6
 03a1e1e
 03a1e1e
 03a1e1e
 03a2121
 03a2424
-035f4e1
+030f4e1
 030d7de
 030d8d9
 070d8d8
 0300f00
 030171f
-035461f
-0357273
+030461f
+0307273
 03a1f1f
 03a5757
-035dade
+030dade
 030dadb
 030d5d8
 030dbd5
@@ -459,11 +459,11 @@
 070d8d8
 030160e
 030141f
-035451f
-035937c
+030451f
+030937c
 03ee11f
 03ee157
-035dade
+030dade
 030d9db
 030d4d7
 030dbd5
@@ -483,10 +483,10 @@
 070d8d8
 0301f1f
 030111f
-035441f
+030441f
 03a1f1f
-035e3d5
-035dfe1
+030e3d5
+030dfe1
 030dcde
 030dadb
 030d5d8
@@ -507,10 +507,10 @@
 070d8d8
 0302021
 030111f
-035441f
+030441f
 03ee11f
-035e6db
-035dfe1
+030e6db
+030dfe1
 030dcde
 030dadb
 030d5d8
@@ -777,12 +777,12 @@
 030dcdc
 030d1d5
 030baca
-0357ca0
-0353954
-035513b
-035aa79
-035e2d0
-035d8e3
+0307ca0
+0303954
+030513b
+030aa79
+030e2d0
+030d8e3
 030c8cd
 030cbc9
 030c7ca
@@ -801,12 +801,12 @@
 030dddd
 030cfd5
 030b5c6
-0357e9e
-035485d
-035614c
-035b185
-035e1d2
-035d7e1
+0307e9e
+030485d
+030614c
+030b185
+030e1d2
+030d7e1
 030c8cd
 030cbc9
 030c8ca
@@ -825,12 +825,12 @@
 030dedf
 030ccd5
 030aec0
-035829a
-0355d6a
-0357965
-035bb98
-035e0d5
-035d7e0
+030829a
+0305d6a
+0307965
+030bb98
+030e0d5
+030d7e0
 030c9cd
 030cac9
 030c9ca
@@ -849,12 +849,12 @@
 030dfe0
 030cad5
 030a8ba
-0358597
-0357377
-035907e
-035c2a8
-035ded5
-035d5dd
+0308597
+0307377
+030907e
+030c2a8
+030ded5
+030d5dd
 030c9cd
 030cac9
 030c9ca
@@ -873,12 +873,12 @@
 030dfe0
 030c8d5
 030a4b7
-0358895
-0358281
+0308895
+0308281
 0309d8e
 030c2af
-035d7d0
-035d2d7
+030d7d0
+030d2d7
 030cacd
 030caca
 030c9ca
@@ -897,12 +897,12 @@
 030e4e5
 030cbd9
 030a5b9
-0358b96
-0358885
+0308b96
+0308885
 0309c92
 030b4a7
-035c8c0
-035cecd
+030c8c0
+030cecd
 030cdce
 030cccd
 030c9ca
@@ -921,12 +921,12 @@
 030ebeb
 030d2e0
 030a9be
-0358d98
-0358787
+0308d98
+0308787
 030928e
 0309d96
-035b4a9
-035c9c0
+030b4a9
+030c9c0
 030d1cf
 030ced1
 030c8ca
@@ -945,12 +945,12 @@
 030ebec
 030d4e1
 030acc1
-0358e9a
-0358587
+0308e9a
+0308587
 0308587
 0308683
-035a092
-035c4b2
+030a092
+030c4b2
 030d5d0
 030cfd4
 030c7ca
@@ -967,16 +967,16 @@
 03fd5d5
 03fd5d5
 03fd5d5
-035cad5
-035a9bb
-0358e99
-0358487
+030cad5
+030a9bb
+0308e99
+0308487
 0307d83
 0307877
-0359383
-035bda8
-035d4cd
-035d0d5
+0309383
+030bda8
+030d4cd
+030d0d5
 030c7ca
 030c7c7
 030c5c7
@@ -991,16 +991,16 @@
 03fd5d5
 03fd5d5
 03fd5d5
-035adb2
-0359da6
-0358e94
-0358589
+030adb2
+0309da6
+0308e94
+0308589
 0307d83
 0307676
-0358e80
-035b6a1
-035cec6
-035ced0
+0308e80
+030b6a1
+030cec6
+030ced0
 030c8ca
 030c8c8
 030c5c7
@@ -1015,16 +1015,16 @@
 03fd5d5
 03fd5d5
 03fd5d5
-0358380
-0358b87
-0358c8d
-035878a
+0308380
+0308b87
+0308c8d
+030878a
 0307f84
 0307b7b
-0358e84
-035ad9d
-035c4bb
-035cbc9
+0308e84
+030ad9d
+030c4bb
+030cbc9
 030c9ca
 030c9c9
 030c5c7
@@ -1039,16 +1039,16 @@
 03fd5d5
 03fd5d5
 03fd5d5
-035584d
-0357968
-0358b85
-035898c
+030584d
+0307968
+0308b85
+030898c
 0308286
 0308381
-035908a
-035a599
-035bab0
-035c7c2
+030908a
+030a599
+030bab0
+030c7c2
 030cbca
 030c9cb
 030c4c7
@@ -1065,14 +1065,14 @@
 03a2a2a
 03a2a2a
 03fd5d5
-0358a80
-0358a8c
+0308a80
+0308a8c
 0308587
 0308885
 030928e
 0309f97
-035b2a9
-035c5bc
+030b2a9
+030c5bc
 030ccca
 030cacc
 030c4c7
@@ -1089,14 +1089,14 @@
 03a2a2a
 03a2a2a
 03fd5d5
-035897e
-0358a8d
+030897e
+0308a8d
 0308587
 0308a86
 030928f
 0309d96
-035b0a7
-035c4bb
+030b0a7
+030c4bb
 030ccca
 030cacd
 030c4c7
@@ -1113,14 +1113,14 @@
 03a2a2a
 03a2a2a
 03a2a2a
-035897f
-0358a8d
+030897f
+0308a8d
 0308587
 0308a86
 030928f
 0309d96
-035b0a7
-035c4bb
+030b0a7
+030c4bb
 030ccca
 030cacd
 030c4c7
@@ -1137,14 +1137,14 @@
 03a2a2a
 03a2a2a
 03a2a2a
-0358a7f
-0358a8d
+0308a7f
+0308a8d
 0308587
 0308986
 030928e
 0309e97
-035b2a8
-035c5bc
+030b2a8
+030c5bc
 030ccca
 030cacc
 030c4c7
@@ -1542,14 +1542,14 @@
 0f0cdcc
 8080005
 0302727
-0342724
-0355735
+0302724
+0305735
 0307a73
 030817b
 0308a85
 030938f
-03d9da0
-0363b2e
+03c9da0
+0323b2e
 030474b
 03ec344
 033c6c3
@@ -1565,14 +1565,14 @@
 030b8ba
 05000b7
 0302927
-0341b1d
-0357547
+0301b1d
+0307547
 030817b
 0307f81
 0309986
 030769c
-0392e5c
-036492e
+0382e5c
+032492e
 0304552
 03ec344
 033c4c3
@@ -1588,17 +1588,17 @@
 030b8b9
 05000b7
 0301f27
-0355731
-0357f73
+0305731
+0307f73
 030807d
 030747a
 0309f8e
 03b2ebd
 033459e
 030534f
-035635a
-036b944
-031c3c6
+030635a
+032b944
+030c3c6
 030b3c0
 030bab0
 030b6b9
@@ -1611,17 +1611,17 @@
 030b8b9
 05000b7
 0300b27
-035d85f
-0356baf
+030d85f
+0306baf
 0307376
 0306868
-0348e98
+0308e98
 03b2ebd
 0305338
 030545a
-0359b61
-036b744
-031c4bd
+0309b61
+032b744
+030c4bd
 030bec0
 030babc
 030aebb
@@ -1634,17 +1634,17 @@
 030b8ba
 05000b7
 0301127
-035e06a
-03564ae
+030e06a
+03064ae
 0305d6f
 030a075
-0345586
+0305586
 03a2e2e
 0305a4d
 0305462
-0359854
-036b744
-031c2bb
+0309854
+032b744
+030c2bb
 030bfc0
 030babd
 030b6b8
@@ -1657,16 +1657,16 @@
 030b8ba
 05000b7
 0301327
-036d827
-03927a5
+032d827
+03827a5
 0306967
 032c049
-0343976
+0303976
 0305c54
 030625e
-0346665
+0306665
 03a4848
-031b7c0
+030b7c0
 030cbc5
 030bdc0
 030babc
@@ -1680,14 +1680,14 @@
 030b8ba
 05000b7
 0300b27
-036d827
-03927a2
-0359a5e
-036b249
-0392e73
+032d827
+03827a2
+0309a5e
+032b249
+0382e73
 030615b
 0306964
-0348662
+0308662
 03a5353
 030b7b3
 030ded8
--- /dev/null
+++ b/tests/cases/unmatched_tag_stream.hex
@@ -0,0 +1,560 @@
+// Generated by tests/gen_cases.py from the reference model; do not edit.
+020000001
+080c04080
+110001000
+02010003f
+000062000
+0900628c0
+0000008c0
+0820628c0
+000030800
+088032980
+000002180
+084032980
+000063180
+09e0739c0
+000042100
+0800739c0
+0000318c0
+09e0739c0
+000010840
+0800739c0
+000073800
+09e0739c0
+000070000
+0800739c0
+0000039c0
+09e0739c0
+0000001c0
+0800739c0
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+100000000
+02080003f
+000000000
+000000080
+000000000
+000000000
+0000001fc
+00000007f
+000000005
+000000000
+0000001fa
+00000007b
+00000000c
+0000001ff
+0000001f8
+000000076
+000000014
+0000001fe
+0000001f7
+00000006f
+00000001d
+0000001fd
+0000001f7
+000000066
+000000027
+0000001fc
+0000001f7
+00000005d
+000000032
+0000001fa
+0000001f7
+000000053
+00000003d
+0000001f9
+0000001f8
+000000048
+000000048
+0000001f8
+0000001f9
+00000003d
+000000053
+0000001f7
+0000001fa
+000000032
+00000005d
+0000001f7
+0000001fc
+000000027
+000000066
+0000001f7
+0000001fd
+00000001d
+00000006f
+0000001f7
+0000001fe
+000000014
+000000076
+0000001f8
+0000001ff
+00000000c
+00000007b
+0000001fa
+000000000
+000000005
+00000007f
+1000001fc
+02100007f
+000000000
+000000000
+000000080
+000000000
+000000000
+000000000
+000000000
+000000000
+000000001
+0000001fa
+000000080
+000000007
+0000001fe
+000000000
+000000000
+000000000
+000000003
+0000001f5
+00000007d
+00000000f
+0000001fc
+000000000
+000000000
+000000000
+000000003
+0000001f1
+000000079
+000000019
+0000001fa
+000000000
+000000000
+000000000
+000000004
+0000001ef
+000000073
+000000023
+0000001f7
+000000000
+000000000
+000000000
+000000004
+0000001ed
+00000006c
+00000002e
+0000001f5
+000000000
+000000000
+000000000
+000000004
+0000001ed
+000000064
+000000039
+0000001f2
+000000000
+000000000
+000000000
+000000004
+0000001ed
+00000005a
+000000045
+0000001f0
+000000000
+000000000
+000000000
+000000003
+0000001ee
+000000051
+000000050
+0000001ee
+000000000
+000000000
+000000000
+000000003
+0000001f0
+000000045
+00000005b
+0000001ed
+000000000
+000000000
+000000000
+000000002
+0000001f2
+00000003a
+000000066
+0000001ec
+000000000
+000000000
+000000000
+000000001
+0000001f4
+00000002f
+00000006f
+0000001ed
+000000000
+000000000
+000000000
+000000001
+0000001f7
+000000024
+000000076
+0000001ee
+000000000
+000000000
+000000000
+000000001
+0000001fa
+000000019
+00000007b
+0000001f1
+000000000
+000000000
+000000000
+000000000
+0000001fc
+000000010
+00000007f
+0000001f5
+000000000
+000000000
+000000000
+000000000
+0000001fe
+000000007
+000000081
+0000001fa
+000000000
+000000000
+100000000
+010050018
+100050018
+030000000
+0670f320f
+0837c756e
+09f98918a
+0dcd0d3d5
+0d0d3d6d9
+0d8d6d9dc
+1000000d0
+030000001
+0720f0f0f
+08e87808a
+04a439c95
+0fdd0d351
+0d0d3d6d9
+0d3d6d9dc
+1000000d0
+030000002
+07d0f0f0f
+098928b84
+0554e4740
+0dcd0635c
+0d0ccd6d9
+0d3d6d9dc
+1000000d0
+030000003
+0880f0f0f
+0449d968f
+0606f524b
+0dc756e67
+02fd3d6d9
+02c292023
+1000000d0
+030000004
+093160f0f
+04f48419a
+06b645d56
+087805a72
+02fd3d6d9
+02c292623
+1000000ed
+030000005
+09e0f0f0f
+05a533645
+0766f6861
+0928b847d
+02fd3d676
+02c292623
+1000000d0
+800000000
+020000000
+100c04080
+010050018
+100050018
+030000000
+0670f320f
+0837c756e
+09f98918a
+0dcd0d3d5
+0d0d3d6d9
+0d8d6d9dc
+1000000d0
+030000001
+0720f0f0f
+08e87808a
+04a439c95
+0fdd0d351
+0d0d3d6d9
+0d3d6d9dc
+1000000d0
+030000002
+07d0f0f0f
+098928b84
+0554e4740
+0dcd0635c
+0d0ccd6d9
+0d3d6d9dc
+1000000d0
+030000003
+0880f0f0f
+0449d968f
+0606f524b
+0dc756e67
+02fd3d6d9
+02c292023
+1000000d0
+030000004
+093160f0f
+04f48419a
+06b645d56
+087805a72
+02fd3d6d9
+02c292623
+1000000ed
+030000005
+09e0f0f0f
+05a533645
+0766f6861
+0928b847d
+02fd3d676
+02c292623
+1000000d0
+800000001
+020000001
+080c04080
+108000800
+02010003f
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+100000000
+01004000c
+100090018
+030000000
+074151515
+0eee6e97b
+01916221f
+10000001c
+030000001
+07f151515
+0e3948d86
+01928221f
+10000001c
+030000002
+08a251515
+0469f9891
+01916221f
+10000001c
+030000003
+095151515
+0514a569c
+0e6e95f58
+1000000e3
+030000004
+040151515
+05c554e47
+0e6716a75
+1000000e3
+800000002
+020000001
+000c04080
+108000800
+02010003f
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+000000000
+100000000
+01004000c
+100090018
+030000000
+074151515
+0eee6e97b
+01916221f
+10000001c
+030000001
+07f151515
+0e3948d86
+01928221f
+10000001c
+030000002
+08a251515
+0469f9891
+01916221f
+10000001c
+030000003
+095151515
+0514a569c
+0e6e95f58
+1000000e3
+030000004
+040151515
+05c554e47
+0e6716a75
+1000000e3
+800000003
+c00000000
--- /dev/null
+++ b/tests/cases/unmatched_tag_expect.hex
@@ -0,0 +1,422 @@
+// Generated by tests/gen_cases.py from the reference model; do not edit.
+030320f
+030670f
+030756e
+030837c
+030918a
+03cd598
+030d3d5
+030dcd0
+030d6d9
+030d0d3
+030d9dc
+030d8d6
+05000d0
+0300f0f
+030720f
+030808a
+0308e87
+03c9f95
+03b43d5
+03a4a43
+030fdd0
+030d6d9
+030d0d3
+030d9dc
+030d3d6
+05000d0
+0300f0f
+0380f0f
+0308b84
+03c9d92
+033479d
+030554e
+0384a5c
+032dc51
+030d6d9
+030d0cc
+03fdcdc
+033d3ed
+05000d0
+0300f0f
+0380f0f
+030968f
+03f9d9d
+030524b
+030606f
+0306e67
+030dc75
+030d6d9
+03cdcd3
+03a2020
+03a2020
+05000d0
+0300f0f
+032930f
+03f9e9e
+0304f48
+0305d56
+0306b64
+0305a72
+032875a
+030d6d9
+03b20dc
+0302623
+0382029
+05300ed
+0300f0f
+0329e0f
+033369e
+0305a53
+0306861
+030766f
+030847d
+030928b
+030d676
+03b20d9
+0302623
+0382029
+0d300ed
+8080000
+030320f
+035670f
+030756e
+030837c
+030918a
+03dd598
+035d3d5
+030dcd0
+030d6d9
+030d0d3
+030d9dc
+030d8d6
+05000d0
+0300f0f
+035720f
+030808a
+0308e87
+03c9f95
+03b43d5
+03a4a43
+031fdd0
+030d6d9
+030d0d3
+030d9dc
+030d3d6
+05000d0
+0300f0f
+0390f0f
+0308b84
+03c9d92
+033479d
+030554e
+0394a5c
+036dc51
+030d6d9
+035d0cc
+03fdcdc
+037d3ed
+05100d0
+0300f0f
+0390f0f
+030968f
+03f9d9d
+030524b
+030606f
+0346e67
+035dc75
+030d6d9
+03ddcd3
+03a2020
+03a2020
+05100d0
+0300f0f
+036930f
+03f9e9e
+0304f48
+0305d56
+0306b64
+0305a72
+036875a
+031d6d9
+03b20dc
+0302623
+0382029
+05300ed
+0300f0f
+0369e0f
+033369e
+0305a53
+0306861
+030766f
+030847d
+030928b
+035d676
+03b20d9
+0302623
+0382029
+0d300ed
+8080001
+0301515
+0300815
+0304215
+0307374
+030af7b
+030f3e9
+030ffe6
+0308aee
+0300a1f
+0302122
+0301616
+0301b19
+050001c
+0301515
+0300615
+0304414
+0308079
+0309a80
+030baba
+030f3bc
+03092f2
+030071f
+0302722
+0301c20
+0301a19
+050001c
+0301515
+0300615
+0304715
+0308e7f
+0308786
+030868d
+030d694
+0308de3
+030071f
+0302c22
+0302128
+0301919
+050001c
+0301415
+0300b15
+030501e
+0309385
+0308b8c
+0309791
+030a89a
+0305893
+030111c
+0301d1e
+0300e13
+0300d0c
+0500010
+0301315
+0300f15
+0305725
+030988a
+0309291
+030a998
+0307a9f
+0302846
+030201f
+0301d22
+0301616
+0301b19
+050001c
+0301415
+0300915
+030581e
+030ac96
+030899d
+0307978
+0305d75
+0303741
+030333a
+0306440
+0308b86
+0307d80
+0500080
+0301515
+0300315
+0305215
+030b195
+0307a9c
+0304756
+0304d4a
+0305551
+0304958
+030a35f
+030f8e9
+030e1e6
+05000e3
+0301515
+0300815
+0303d14
+0307e6b
+0306072
+030464e
+0304e4a
+0306257
+030606a
+0308768
+030e0ba
+030f6f3
+05000f0
+0301515
+0300f15
+0302915
+0304740
+0304947
+030514e
+0305655
+0306a5c
+0307175
+0305b6a
+030ab71
+030f2e6
+05000e3
+0301515
+0301015
+0302615
+030413b
+0304642
+030524e
+0305656
+0306c5d
+0307477
+030576b
+030a66a
+030f3e6
+0d000e3
+8080002
+0301515
+0300815
+0351515
+0357474
+0357b7b
+035e9e9
+035e6e6
+035eeee
+0351f1f
+0302122
+0301616
+0301b19
+050001c
+0301515
+0300615
+0351515
+0357474
+0357b7b
+035e9e9
+035e6e6
+035eeee
+0351f1f
+0302722
+0301c20
+0301a19
+050001c
+0301515
+0300615
+0351515
+0357f7f
+0308786
+0358d8d
+0359494
+035e3e3
+0351f1f
+0302c22
+0302128
+0301919
+050001c
+0301415
+0300b15
+0351515
+0357f7f
+0308b8c
+0358d8d
+0359494
+035e3e3
+0351f1f
+0301d1e
+0300e13
+0300d0c
+0500010
+0301315
+0300f15
+0352525
+0358a8a
+0309291
+030a998
+0359f9f
+0354646
+0351f1f
+0352222
+0351616
+0351919
+051001c
+0301415
+0300915
+0352525
+0358a8a
+030899d
+0307978
+0359f9f
+0354646
+0351f1f
+0352222
+0351616
+0351919
+051001c
+0301515
+0300315
+0351515
+0359595
+0359c9c
+0355656
+0354a4a
+0305551
+0304958
+0355f5f
+035e9e9
+035e6e6
+05100e3
+0301515
+0300815
+0351515
+0359595
+0359c9c
+0355656
+0354a4a
+0306257
+030606a
+0355f5f
+035e9e9
+035e6e6
+05100e3
+0301515
+0300f15
+0351515
+0354040
+0354747
+030514e
+0305655
+0306a5c
+0307175
+0356a6a
+0357171
+035e6e6
+05000e3
+0301515
+0301015
+0351515
+0354040
+0354747
+030524e
+0305656
+0306c5d
+0307477
+0356a6a
+0357171
+035e6e6
+0d000e3
+8080003
+c000000
--- /dev/null
+++ b/tests/cases/unmatched_tag_selects.hex
@@ -0,0 +1,60 @@
+// Generated by tests/gen_cases.py from the reference model; do not edit.
+10000007
+10010007
+10020007
+10030007
+10040007
+10050007
+2007000f
+200f000f
+201f000f
+203e000f
+203c000f
+2038000f
+30000000
+10000007
+10010007
+10020007
+10030007
+10040007
+10050007
+2007000f
+200f000f
+201f000f
+203e000f
+203c000f
+2038000f
+30000001
+10000004
+10010004
+10020004
+10030004
+10040004
+2007000f
+2007000f
+200f000f
+200f000f
+201f000f
+201f000f
+201e000f
+201e000f
+201c000f
+201c000f
+30000002
+10000004
+10010004
+10020004
+10030004
+10040004
+2007000f
+2007000f
+200f000f
+200f000f
+201f000f
+201f000f
+201e000f
+201e000f
+201c000f
+201c000f
+30000003
+40000000
