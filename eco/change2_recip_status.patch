--- a/rtl/mlse_regs.sv
+++ b/rtl/mlse_regs.sv
@@ -22,2 +22,3 @@
   input  logic                       saturated,
+  input  logic                       recip_saturated,
   input  logic                       symbol_done,
@@ -179,4 +180,3 @@
   assign sticky_event[1] = saturated;
-  // tied low until the respin connects the reciprocal saturation
-  assign sticky_event[2] = 1'b0;
+  assign sticky_event[2] = recip_saturated;
 
--- a/rtl/peridot_mlse.sv
+++ b/rtl/peridot_mlse.sv
@@ -148,2 +148,5 @@
     .saturated          (saturated),
+    // the reciprocal registers its flag in every cycle from whatever d its request stage selects,
+    // so only a valid result in a busy slot is an event
+    .recip_saturated    (recip_saturated & recip_valid & desc_b.busy),
     .symbol_done        (symbol_equalized),
