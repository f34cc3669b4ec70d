--- a/rtl/mlse_acs.sv
+++ b/rtl/mlse_acs.sv
@@ -130 +130 @@
-  assign known_qualified = desc_b.known & desc_b.in_preamble;
+  assign known_qualified = desc_b.known;
