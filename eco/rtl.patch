--- a/rtl/rsc_output.sv
+++ b/rtl/rsc_output.sv
@@ -18,7 +18,7 @@
   input  logic [1:0][7:0] level_paper,
   input  logic [1:0][7:0] level_center,
   input  logic [1:0][7:0] contone,
-  // An unmatched edge pixel takes the interpolated value when set
+  // An unmatched edge pixel takes the interpolated value and tag 0 when set
   input  logic            unmatched_interp,
 
   // Halftoner
@@ -57,7 +57,8 @@
         tag[lane] = 2'd0;
         value[lane] = contone[lane];
       end else if (!hit[lane]) begin
-        tag[lane] = 2'd1;
+        // With unmatched_interp set the halftoner screens the value as contone
+        tag[lane] = unmatched_interp ? 2'd0 : 2'd1;
         value[lane] = unmatched_interp ? contone[lane] : level_center[lane];
       end else if (!ink[lane]) begin
         tag[lane] = 2'd2;
