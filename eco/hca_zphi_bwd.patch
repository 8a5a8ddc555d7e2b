--- a/rtl/hca_zphi_bwd.sv
+++ b/rtl/hca_zphi_bwd.sv
@@ -145,6 +145,7 @@
   logic             integral_valid;
   logic             integral_far;
   logic [24:0]      integral;
+  logic [15:0]      term_addend;
   logic [25:0]      integral_sum;
   logic             integral_t_nonzero;
   logic [12:0]      i0_log;
@@ -153,7 +154,10 @@
   logic             integral_clock;
   logic             integral_late_clock;
 
-  assign integral_sum = (term_far ? 26'd0 : 26'(integral)) + 26'(term_t);
+  // A gate with an uncorrectable word adds nothing to the integral. Its zero
+  // term also leaves S as it was, which keeps it out of the attenuation integral.
+  assign term_addend = term_gate.uncorrectable ? 16'd0 : term_t;
+  assign integral_sum = (term_far ? 26'd0 : 26'(integral)) + 26'(term_addend);
 
   hca_log2 #(.WIDTH(25)) u_log_i0 (
     .x   (term_zphi.i0),
@@ -180,7 +184,7 @@
   always_ff @(posedge integral_clock) begin
     integral_gate <= term_gate;
     integral <= integral_sum[25] ? 25'h1ffffff : integral_sum[24:0];
-    integral_t_nonzero <= (term_t != 16'd0);
+    integral_t_nonzero <= (term_addend != 16'd0);
   end
 
   hca_clock_gate u_integral_late_gate (
