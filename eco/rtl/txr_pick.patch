# ============================================================================
# txr_pick.patch  ECO revision: hold enable set out of reset
# ============================================================================
--- a/rtl/txr_pick.sv
+++ b/rtl/txr_pick.sv
@@ -140,14 +140,12 @@
     end
   end
 
-  // The hold enable is an ECO provision. It resets to zero and is never set
-  // in this revision. Synthesis keeps it as a flop, so the hold logic stays
-  // in the netlist.
+  // Hold enable, set in every cycle out of reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       hold_enable_q <= 1'b0;
     end else begin
-      hold_enable_q <= hold_enable_q;
+      hold_enable_q <= 1'b1;
     end
   end
 
