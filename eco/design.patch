--- a/design.json
+++ b/design.json
@@ -1,25 +1,25 @@
 {
  "top": "rsc",
  "files": [
-  "rtl/rsc_pkg.sv",
-  "rtl/rsc.sv",
-  "rtl/rsc_clock_gate.sv",
-  "rtl/rsc_config.sv",
-  "rtl/rsc_core.sv",
-  "rtl/rsc_hfilter.sv",
-  "rtl/rsc_input.sv",
-  "rtl/rsc_linebuf.sv",
-  "rtl/rsc_match.sv",
-  "rtl/rsc_output.sv",
-  "rtl/rsc_parser.sv",
-  "rtl/rsc_reset_sync.sv",
-  "rtl/rsc_scan_gate.sv",
-  "rtl/rsc_segment.sv",
-  "rtl/rsc_sram.sv",
-  "rtl/rsc_stepper.sv",
-  "rtl/rsc_sync.sv",
-  "rtl/rsc_vfilter.sv",
-  "rtl/rsc_window.sv"
+  "build/rsc_compact_eco/src/rtl/rsc_pkg.sv",
+  "build/rsc_compact_eco/src/rtl/rsc.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_clock_gate.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_config.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_core.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_hfilter.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_input.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_linebuf.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_match.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_output.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_parser.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_reset_sync.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_scan_gate.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_segment.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_sram.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_stepper.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_sync.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_vfilter.sv",
+  "build/rsc_compact_eco/src/rtl/rsc_window.sv"
  ],
  "inc": [],
  "clocks": [
@@ -49,11 +49,11 @@
  "bench": {
   "top": "rsc_ratio_tb",
   "files": [
-   "tb/rsc_ratio_tb.sv"
+   "build/rsc_compact_eco/src/tb/rsc_ratio_tb.sv"
   ],
   "inc": [],
   "data": [
-   "tests/cases/*"
+   "build/rsc_compact_eco/src/tests/cases/*"
   ],
   "seconds": 40,
   "plusargs": [
@@ -66,11 +66,12 @@
    "+test=malformed",
    "+test=sizes",
    "+test=stalls",
-   "+test=unmatched"
+   "+test=unmatched",
+   "+test=unmatched_tag"
   ]
  },
  "spec": "doc/spec.rst",
- "model": "model/rsc_model.py",
+ "model": "build/rsc_compact_eco/src/model/rsc_model.py",
  "macros": [
   "sky130_sram_2kbyte_1rw1r_32x512_8"
  ],
