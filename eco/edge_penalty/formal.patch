--- a/tests/formal/regs_miter.sv
+++ b/tests/formal/regs_miter.sv
@@ -37,6 +37,7 @@
   wire [6:0]  gold_p1, mutant_p1;
   wire [6:0]  gold_p2, mutant_p2;
   wire [7:0]  gold_uniqueness, mutant_uniqueness;
+  wire [7:0]  gold_edge_threshold, mutant_edge_threshold;
 
   sgm_regs u_gold (
     .hclk (hclk), .hresetn (hresetn), .hsel (hsel), .haddr (haddr), .htrans (htrans),
@@ -46,7 +47,8 @@
     .test_mode (1'b0), .scan_en (1'b0), .shadow_load (shadow_load),
     .evt_line_error (evt_line_error), .evt_pred_underrun (evt_pred_underrun),
     .evt_pred_error (evt_pred_error),
-    .cfg_p1 (gold_p1), .cfg_p2 (gold_p2), .cfg_uniqueness (gold_uniqueness)
+    .cfg_p1 (gold_p1), .cfg_p2 (gold_p2), .cfg_uniqueness (gold_uniqueness),
+    .cfg_edge_threshold (gold_edge_threshold)
   );
 
   sgm_regs_mutant u_mutant (
@@ -57,7 +59,8 @@
     .test_mode (1'b0), .scan_en (1'b0), .shadow_load (shadow_load),
     .evt_line_error (evt_line_error), .evt_pred_underrun (evt_pred_underrun),
     .evt_pred_error (evt_pred_error),
-    .cfg_p1 (mutant_p1), .cfg_p2 (mutant_p2), .cfg_uniqueness (mutant_uniqueness)
+    .cfg_p1 (mutant_p1), .cfg_p2 (mutant_p2), .cfg_uniqueness (mutant_uniqueness),
+    .cfg_edge_threshold (mutant_edge_threshold)
   );
 
   // Count each clock's rising edges while each reset is low
@@ -124,6 +127,7 @@
     assert (gold_p1 == mutant_p1);
     assert (gold_p2 == mutant_p2);
     assert (gold_uniqueness == mutant_uniqueness);
+    assert (gold_edge_threshold == mutant_edge_threshold);
   end
 
   // Reach a set status bit and a written penalty, so that the assumptions leave traffic possible
