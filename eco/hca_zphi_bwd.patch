--- a/rtl/hca_zphi_bwd.sv
+++ b/rtl/hca_zphi_bwd.sv
@@ -143,6 +143,7 @@
   logic             integral_valid;
   logic             integral_far;
   logic [24:0]      integral;
+  logic [15:0]      term_addend;
   logic [25:0]      integral_sum;
   logic [12:0]      t_log;
   logic [12:0]      integral_t_log;
@@ -151,7 +152,10 @@
   logic             integral_clock;
   logic             integral_zphi_clock;
 
-  assign integral_sum = (term_far ? 26'd0 : 26'(integral)) + 26'(term_t);
+  // A gate with an uncorrectable word adds nothing to the integral. Its zero
+  // term also gives it a zero A, which keeps it out of the attenuation integral.
+  assign term_addend = term_gate.uncorrectable ? 16'd0 : term_t;
+  assign integral_sum = (term_far ? 26'd0 : 26'(integral)) + 26'(term_addend);
 
   hca_log2 #(.WIDTH(16)) u_log_t (
     .x   (term_t),
@@ -179,7 +183,7 @@
     integral_gate <= term_gate;
     integral <= integral_sum[25] ? 25'h1ffffff : integral_sum[24:0];
     integral_t_log <= t_log;
-    integral_t_nonzero <= (term_t != 16'd0);
+    integral_t_nonzero <= (term_addend != 16'd0);
   end
 
   hca_clock_gate u_integral_zphi_gate (
