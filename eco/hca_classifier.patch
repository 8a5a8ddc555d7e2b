--- a/rtl/hca_classifier.sv
+++ b/rtl/hca_classifier.sv
@@ -521,7 +521,7 @@
     end
   end
 
-  assign force_unknown = !sums_pass.dv;
+  assign force_unknown = !sums_pass.dv || sums_pass.uncorrectable;
 
   always_comb begin
     class_next.ray = sums_pass.ray;
