# ============================================================================
# model.patch  Revision B's rule of tuser[6] in the reference model
# ============================================================================

--- a/model/pce_model_pkg.sv
+++ b/model/pce_model_pkg.sv
@@ -1,7 +1,11 @@
 // ============================================================================
-// pce_model_pkg.sv    Reference model of the post-compensation engine
+// pce_model_pkg.sv    Reference model of revision B
 // ============================================================================
 
+// Made by make from the locked model and eco/model.patch, with one change.
+// The uncorrectable flag of a beat also holds those of the earlier beats of
+// its group symbol.
+
 package pce_model_pkg;
 
   // --------------------------------------------------------------------------
@@ -608,6 +612,10 @@
           symbol.flags[b][0] = symbol.flags[b][0] | result.corrected;
           symbol.flags[b][1] = symbol.flags[b][1] | result.uncorrectable;
         end
+        // Uncorrectable flag held to the last beat
+        if (b > 0) begin
+          symbol.flags[b][1] = symbol.flags[b][1] | symbol.flags[b - 1][1];
+        end
       end
 
       expected[beam][entry.group].put(symbol);
