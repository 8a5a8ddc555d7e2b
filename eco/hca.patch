--- a/rtl/hca.sv
+++ b/rtl/hca.sv
@@ -161,6 +161,7 @@
   logic          ray_done_bank;
   logic          busy;
   logic          ecc_corrected_event;
+  logic          ecc_withheld_event;
   logic          table_req;
   logic          table_we;
   logic [1:0]    table_sel;
@@ -201,7 +202,7 @@
     .ray_done_bank       (ray_done_bank),
     .busy                (busy),
     .ecc_corrected_event (ecc_corrected_event),
-    .reserved_event      (1'b0),
+    .reserved_event      (ecc_withheld_event),
     .table_req           (table_req),
     .table_we            (table_we),
     .table_sel           (table_sel),
@@ -505,6 +506,8 @@
     .busy                (ray_buffer_busy)
   );
 
+  assign ecc_withheld_event = adv && read_valid && read_uncorrectable;
+
   // ZPHI BACKWARD PASS
   logic          corr_valid;
   hca_pkg::out_t corr_gate;
