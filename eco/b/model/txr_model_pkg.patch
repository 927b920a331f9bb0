# ============================================================================
# txr_model_pkg.patch  Revision b's ID in the reference model
# ============================================================================
--- a/model/txr_model_pkg.sv
+++ b/model/txr_model_pkg.sv
@@ -65,7 +65,7 @@
 
   // Revision b has the metal revision's function and its own ID. Its model
   // is this file with REVISION_B set by revision b's patch.
-  localparam bit REVISION_B = 1'b0;
+  localparam bit REVISION_B = 1'b1;
 
   // ==========================================================================
   // Slice pins
