--- a/tb/rsc_tb.sv
+++ b/tb/rsc_tb.sv
@@ -81,6 +81,7 @@
   );
 
   // Vectors
+  localparam string CASES = "build/rsc_compact_eco/src/tests/cases/";
   logic [35:0] stream_memory [0:STREAM_WORDS-1];
   logic [27:0] expect_memory [0:EXPECT_BEATS-1];
   int segment_start [0:MAX_SEGMENTS-1];
@@ -148,9 +149,9 @@
     int index;
     int start;
 
-    stream_file = {"tests/cases/", test_name, "_stream.hex"};
-    expect_file = {"tests/cases/", test_name, "_expect.hex"};
-    select_file = {"tests/cases/", test_name, "_selects.hex"};
+    stream_file = {CASES, test_name, "_stream.hex"};
+    expect_file = {CASES, test_name, "_expect.hex"};
+    select_file = {CASES, test_name, "_selects.hex"};
     for (int i = 0; i < STREAM_WORDS; i++) begin
       stream_memory[i] = '0;
     end
@@ -725,6 +726,27 @@
     end
   endfunction
 
+  // Tags of each group in lane 0, in lane 1 and in lane 0 of odd last beats
+  int tag_counts [0:MAX_GROUPS-1][0:2][0:3];
+
+  function automatic void count_tags(logic [23:0] beat);
+    int group;
+    if (beat[21:20] == 2'b01 && (beat[19:18] != 2'd0 || beat[15:8] != 8'h00)) begin
+      fail($sformatf("beat %0d has lane 1 off but not zero: %s", beats_taken, beat_text(beat)));
+    end
+    if (slot_first.size() == 0 || slot_count[0] != 1) begin
+      return;
+    end
+    group = slot_first[0];
+    if (beat[21:20] == 2'b01) begin
+      tag_counts[group][2][beat[17:16]]++;
+    end
+    else begin
+      tag_counts[group][0][beat[17:16]]++;
+      tag_counts[group][1][beat[19:18]]++;
+    end
+  endfunction
+
   function automatic void measure_beat(logic [23:0] beat);
     longint overhead;
     longint gap;
@@ -831,6 +853,7 @@
           fail($sformatf("beat %0d has m_frame_last without m_last", beats_taken));
         end
         measure_beat(beat);
+        count_tags(beat);
         check_beat(beat);
         beats_taken++;
         last_progress_cycle = pix_cycle;
@@ -1124,6 +1147,39 @@
     check_status(4'b1111, group_status[group], what);
   endfunction
 
+  // Two groups of the same frames that differ in unmatched_interp alone. With the
+  // bit set every tag 1 of the clear group must turn into tag 0 and no other tag
+  // may move, and with it clear in both the tags must be equal. The clear group
+  // must hold unmatched edge pixels in both lanes.
+  function automatic void check_unmatched_tags(int set_group, int clear_group, bit interpolating);
+    string places [0:2];
+    int expected;
+    places[0] = "lane 0";
+    places[1] = "lane 1";
+    places[2] = "lane 0 of odd last beats";
+    for (int place = 0; place < 3; place++) begin
+      for (int tag = 0; tag < 4; tag++) begin
+        expected = tag_counts[clear_group][place][tag];
+        if (interpolating && tag == 0) begin
+          expected += tag_counts[clear_group][place][1];
+        end
+        if (interpolating && tag == 1) begin
+          expected = 0;
+        end
+        if (tag_counts[set_group][place][tag] != expected) begin
+          fail($sformatf("group %0d has %0d pixels of tag %0d in %s, and group %0d with unmatched_interp clear gives %0d",
+                         set_group, tag_counts[set_group][place][tag], tag, places[place], clear_group, expected));
+        end
+      end
+    end
+    if (tag_counts[clear_group][0][1] == 0 || tag_counts[clear_group][1][1] == 0) begin
+      fail($sformatf("group %0d has no unmatched edge pixel in lane 0 or in lane 1", clear_group));
+    end
+    $display("tag 1 in lane 0, lane 1 and lane 0 of odd last beats: %0d, %0d and %0d pixels of group %0d, %0d, %0d and %0d of group %0d",
+             tag_counts[clear_group][0][1], tag_counts[clear_group][1][1], tag_counts[clear_group][2][1], clear_group,
+             tag_counts[set_group][0][1], tag_counts[set_group][1][1], tag_counts[set_group][2][1], set_group);
+  endfunction
+
   // Both resets from whatever state the simulator starts in. The test pins
   // are walked while the resets are held, and the resets then stay asserted
   // for their minimum length in functional mode.
@@ -1854,6 +1910,29 @@
     expect_group(7);
     wait_done("the default configuration and a frame after a pixel reset");
     check_group_status(7, "the frame after the pixel reset");
+    for (int g = 0; g < 8; g += 2) begin
+      check_unmatched_tags(g, g + 1, test_name == "unmatched");
+    end
+  endtask
+
+  // Groups 0 and 2 with unmatched_interp set, and 1 and 3 the same frames with it
+  // clear: at 1x with the default templates, where only the tag differs, then at 2x
+  // with every template disabled. Both output widths are odd.
+  task automatic run_unmatched_tag();
+    need_vectors(4, 4);
+    power_on();
+    for (int g = 0; g < 4; g++) begin
+      send(g);
+      expect_group(g);
+    end
+    wait_done("frames with unmatched_interp set and clear at 1x and 2x");
+    check_group_status(3, "the frames with unmatched_interp set and clear");
+    for (int g = 0; g < 4; g += 2) begin
+      check_unmatched_tags(g, g + 1, 1'b1);
+      if (tag_counts[g + 1][2][1] == 0) begin
+        fail($sformatf("group %0d has no unmatched edge pixel in lane 0 of an odd last beat", g + 1));
+      end
+    end
   endtask
 
   // Main
@@ -1901,6 +1980,7 @@
     else if (test_name == "sizes") run_sizes();
     else if (test_name == "stalls") run_stalls();
     else if (test_name == "unmatched" || test_name == "unmatched_clear") run_unmatched();
+    else if (test_name == "unmatched_tag") run_unmatched_tag();
     else fail({"unknown run ", test_name});
 
     if (mismatches > 0) begin
--- a/tb/rsc_ratio_tb.sv
+++ b/tb/rsc_ratio_tb.sv
@@ -81,6 +81,7 @@
   );
 
   // Vectors
+  localparam string CASES = "build/rsc_compact_eco/src/tests/cases/";
   logic [35:0] stream_memory [0:STREAM_WORDS-1];
   logic [27:0] expect_memory [0:EXPECT_BEATS-1];
   int segment_start [0:MAX_SEGMENTS-1];
@@ -148,9 +149,9 @@
     int index;
     int start;
 
-    stream_file = {"tests/cases/", test_name, "_stream.hex"};
-    expect_file = {"tests/cases/", test_name, "_expect.hex"};
-    select_file = {"tests/cases/", test_name, "_selects.hex"};
+    stream_file = {CASES, test_name, "_stream.hex"};
+    expect_file = {CASES, test_name, "_expect.hex"};
+    select_file = {CASES, test_name, "_selects.hex"};
     for (int i = 0; i < STREAM_WORDS; i++) begin
       stream_memory[i] = '0;
     end
@@ -738,6 +739,27 @@
     end
   endfunction
 
+  // Tags of each group in lane 0, in lane 1 and in lane 0 of odd last beats
+  int tag_counts [0:MAX_GROUPS-1][0:2][0:3];
+
+  function automatic void count_tags(logic [23:0] beat);
+    int group;
+    if (beat[21:20] == 2'b01 && (beat[19:18] != 2'd0 || beat[15:8] != 8'h00)) begin
+      fail($sformatf("beat %0d has lane 1 off but not zero: %s", beats_taken, beat_text(beat)));
+    end
+    if (slot_first.size() == 0 || slot_count[0] != 1) begin
+      return;
+    end
+    group = slot_first[0];
+    if (beat[21:20] == 2'b01) begin
+      tag_counts[group][2][beat[17:16]]++;
+    end
+    else begin
+      tag_counts[group][0][beat[17:16]]++;
+      tag_counts[group][1][beat[19:18]]++;
+    end
+  endfunction
+
   function automatic void measure_beat(logic [23:0] beat);
     longint overhead;
     longint gap;
@@ -844,6 +866,7 @@
           fail($sformatf("beat %0d has m_frame_last without m_last", beats_taken));
         end
         measure_beat(beat);
+        count_tags(beat);
         check_beat(beat);
         beats_taken++;
         last_progress_cycle = pix_cycle;
@@ -1137,6 +1160,39 @@
     check_status(4'b1111, group_status[group], what);
   endfunction
 
+  // Two groups of the same frames that differ in unmatched_interp alone. With the
+  // bit set every tag 1 of the clear group must turn into tag 0 and no other tag
+  // may move, and with it clear in both the tags must be equal. The clear group
+  // must hold unmatched edge pixels in both lanes.
+  function automatic void check_unmatched_tags(int set_group, int clear_group, bit interpolating);
+    string places [0:2];
+    int expected;
+    places[0] = "lane 0";
+    places[1] = "lane 1";
+    places[2] = "lane 0 of odd last beats";
+    for (int place = 0; place < 3; place++) begin
+      for (int tag = 0; tag < 4; tag++) begin
+        expected = tag_counts[clear_group][place][tag];
+        if (interpolating && tag == 0) begin
+          expected += tag_counts[clear_group][place][1];
+        end
+        if (interpolating && tag == 1) begin
+          expected = 0;
+        end
+        if (tag_counts[set_group][place][tag] != expected) begin
+          fail($sformatf("group %0d has %0d pixels of tag %0d in %s, and group %0d with unmatched_interp clear gives %0d",
+                         set_group, tag_counts[set_group][place][tag], tag, places[place], clear_group, expected));
+        end
+      end
+    end
+    if (tag_counts[clear_group][0][1] == 0 || tag_counts[clear_group][1][1] == 0) begin
+      fail($sformatf("group %0d has no unmatched edge pixel in lane 0 or in lane 1", clear_group));
+    end
+    $display("tag 1 in lane 0, lane 1 and lane 0 of odd last beats: %0d, %0d and %0d pixels of group %0d, %0d, %0d and %0d of group %0d",
+             tag_counts[clear_group][0][1], tag_counts[clear_group][1][1], tag_counts[clear_group][2][1], clear_group,
+             tag_counts[set_group][0][1], tag_counts[set_group][1][1], tag_counts[set_group][2][1], set_group);
+  endfunction
+
   // Both resets from whatever state the simulator starts in. The test pins
   // are walked while the resets are held, and the resets then stay asserted
   // for their minimum length in functional mode.
@@ -1867,6 +1923,29 @@
     expect_group(7);
     wait_done("the default configuration and a frame after a pixel reset");
     check_group_status(7, "the frame after the pixel reset");
+    for (int g = 0; g < 8; g += 2) begin
+      check_unmatched_tags(g, g + 1, test_name == "unmatched");
+    end
+  endtask
+
+  // Groups 0 and 2 with unmatched_interp set, and 1 and 3 the same frames with it
+  // clear: at 1x with the default templates, where only the tag differs, then at 2x
+  // with every template disabled. Both output widths are odd.
+  task automatic run_unmatched_tag();
+    need_vectors(4, 4);
+    power_on();
+    for (int g = 0; g < 4; g++) begin
+      send(g);
+      expect_group(g);
+    end
+    wait_done("frames with unmatched_interp set and clear at 1x and 2x");
+    check_group_status(3, "the frames with unmatched_interp set and clear");
+    for (int g = 0; g < 4; g += 2) begin
+      check_unmatched_tags(g, g + 1, 1'b1);
+      if (tag_counts[g + 1][2][1] == 0) begin
+        fail($sformatf("group %0d has no unmatched edge pixel in lane 0 of an odd last beat", g + 1));
+      end
+    end
   endtask
 
   // Main
@@ -1914,6 +1993,7 @@
     else if (test_name == "sizes") run_sizes();
     else if (test_name == "stalls") run_stalls();
     else if (test_name == "unmatched" || test_name == "unmatched_clear") run_unmatched();
+    else if (test_name == "unmatched_tag") run_unmatched_tag();
     else fail({"unknown run ", test_name});
 
     if (mismatches > 0) begin
--- a/tb/rsc_latency_tb.sv
+++ b/tb/rsc_latency_tb.sv
@@ -128,8 +128,8 @@
     for (int i = 0; i < EXPECT_LINES; i++) begin
       expect_memory[i] = '0;
     end
-    $readmemh("tests/cases/latency_stream.hex", stream_memory);
-    $readmemh("tests/cases/latency_expect.hex", expect_memory);
+    $readmemh("build/rsc_compact_eco/src/tests/cases/latency_stream.hex", stream_memory);
+    $readmemh("build/rsc_compact_eco/src/tests/cases/latency_expect.hex", expect_memory);
 
     while (stream_length < STREAM_WORDS && !stream_memory[stream_length][35]) begin
       stream_length++;
--- a/tb/rsc_xprop_tb.sv
+++ b/tb/rsc_xprop_tb.sv
@@ -91,7 +91,7 @@
     for (int i = 0; i < STREAM_WORDS; i++) begin
       stream_memory[i] = '0;
     end
-    $readmemh("tests/cases/sizes_stream.hex", stream_memory);
+    $readmemh("build/rsc_compact_eco/src/tests/cases/sizes_stream.hex", stream_memory);
     while (index < STREAM_WORDS && markers < SEGMENTS) begin
       if (stream_memory[index][35]) begin
         if (stream_memory[index][34]) break;
@@ -103,7 +103,7 @@
       index++;
     end
     if (markers != SEGMENTS) begin
-      $display("BENCH FAIL: tests/cases/sizes_stream.hex holds fewer than %0d segments", SEGMENTS);
+      $display("BENCH FAIL: build/rsc_compact_eco/src/tests/cases/sizes_stream.hex holds fewer than %0d segments", SEGMENTS);
       $fatal(1);
     end
   endtask
