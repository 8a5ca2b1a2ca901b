deliberate test bug: an unmatched edge pixel keeps tag 1 with unmatched_interp set, as in release 3.0, which the unmatched and unmatched_tag runs must catch
--- a/build/rsc_compact_eco/src/rtl/rsc_output.sv
+++ b/build/rsc_compact_eco/src/rtl/rsc_output.sv
@@ -58,7 +58,7 @@
         value[lane] = contone[lane];
       end else if (!hit[lane]) begin
         // With unmatched_interp set the halftoner screens the value as contone
-        tag[lane] = unmatched_interp ? 2'd0 : 2'd1;
+        tag[lane] = 2'd1;
         value[lane] = unmatched_interp ? contone[lane] : level_center[lane];
       end else if (!ink[lane]) begin
         tag[lane] = 2'd2;
