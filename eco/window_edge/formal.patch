--- a/tests/formal/regs_miter.sv
+++ b/tests/formal/regs_miter.sv
@@ -17,7 +17,9 @@
   input wire        shadow_load,
   input wire        evt_line_error,
   input wire        evt_pred_underrun,
-  input wire        evt_pred_error
+  input wire        evt_pred_error,
+  input wire        evt_window_edge,
+  input wire        frame_start
 );
 
   // Release the pixel reset as the top does
@@ -46,7 +48,7 @@
     .pix_clk (pix_clk), .pix_rst_n (pix_rst_n), .pix_rst_sync_n (pix_rst_sync_n),
     .test_mode (1'b0), .scan_en (1'b0), .shadow_load (shadow_load),
     .evt_line_error (evt_line_error), .evt_pred_underrun (evt_pred_underrun),
-    .evt_pred_error (evt_pred_error),
+    .evt_pred_error (evt_pred_error), .evt_window_edge (evt_window_edge), .frame_start (frame_start),
     .cfg_p1 (gold_p1), .cfg_p2 (gold_p2), .cfg_uniqueness (gold_uniqueness),
     .cfg_edge_threshold (gold_edge_threshold)
   );
@@ -58,7 +60,7 @@
     .pix_clk (pix_clk), .pix_rst_n (pix_rst_n), .pix_rst_sync_n (pix_rst_sync_n),
     .test_mode (1'b0), .scan_en (1'b0), .shadow_load (shadow_load),
     .evt_line_error (evt_line_error), .evt_pred_underrun (evt_pred_underrun),
-    .evt_pred_error (evt_pred_error),
+    .evt_pred_error (evt_pred_error), .evt_window_edge (evt_window_edge), .frame_start (frame_start),
     .cfg_p1 (mutant_p1), .cfg_p2 (mutant_p2), .cfg_uniqueness (mutant_uniqueness),
     .cfg_edge_threshold (mutant_edge_threshold)
   );
