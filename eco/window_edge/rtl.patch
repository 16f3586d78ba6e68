Window-edge rejection: RTL

diff --git a/rtl/balaton_sgm.sv b/rtl/balaton_sgm.sv
index 15139fb..ef26ed9 100644
--- a/rtl/balaton_sgm.sv
+++ b/rtl/balaton_sgm.sv
@@ -93,6 +93,8 @@ module balaton_sgm import sgm_pkg::*; (
   logic [DISPARITIES*COST_BITS-1:0]     s6_cost;
   logic                                 evt_pred_underrun;
   logic                                 evt_pred_error;
+  logic                                 evt_window_edge;
+  logic                                 frame_start;
 
   // configuration
   logic [6:0] cfg_p1;
@@ -252,7 +254,9 @@ module balaton_sgm import sgm_pkg::*; (
     .m_dsp_tdata    (m_dsp_tdata),
     .m_dsp_tvalid   (m_dsp_tvalid),
     .m_dsp_tlast    (m_dsp_tlast),
-    .m_dsp_tuser    (m_dsp_tuser)
+    .m_dsp_tuser    (m_dsp_tuser),
+    .evt_window_edge (evt_window_edge),
+    .frame_start     (frame_start)
   );
 
   // Registers and crossings
@@ -278,6 +282,8 @@ module balaton_sgm import sgm_pkg::*; (
     .evt_line_error     (evt_line_error),
     .evt_pred_underrun  (evt_pred_underrun),
     .evt_pred_error     (evt_pred_error),
+    .evt_window_edge    (evt_window_edge),
+    .frame_start        (frame_start),
     .cfg_p1             (cfg_p1),
     .cfg_p2             (cfg_p2),
     .cfg_uniqueness     (cfg_uniqueness),
diff --git a/rtl/sgm_aggregator.sv b/rtl/sgm_aggregator.sv
index 9619033..1c84ead 100644
--- a/rtl/sgm_aggregator.sv
+++ b/rtl/sgm_aggregator.sv
@@ -28,7 +28,9 @@ module sgm_aggregator
   output logic [15:0]                        m_dsp_tdata,
   output logic                               m_dsp_tvalid,
   output logic                               m_dsp_tlast,
-  output logic [1:0]                         m_dsp_tuser
+  output logic [1:0]                         m_dsp_tuser,
+  output logic                               evt_window_edge,
+  output logic                               frame_start
 );
 
   // pipeline the valids
@@ -296,7 +298,9 @@ module sgm_aggregator
     .m_dsp_tdata    (m_dsp_tdata),
     .m_dsp_tvalid   (m_dsp_tvalid),
     .m_dsp_tlast    (m_dsp_tlast),
-    .m_dsp_tuser    (m_dsp_tuser)
+    .m_dsp_tuser    (m_dsp_tuser),
+    .evt_window_edge (evt_window_edge),
+    .frame_start     (frame_start)
   );
 
 endmodule
diff --git a/rtl/sgm_regs.sv b/rtl/sgm_regs.sv
index d3e7ee8..e96873f 100644
--- a/rtl/sgm_regs.sv
+++ b/rtl/sgm_regs.sv
@@ -22,6 +22,8 @@ module sgm_regs (
   input  logic        evt_line_error,
   input  logic        evt_pred_underrun,
   input  logic        evt_pred_error,
+  input  logic        evt_window_edge,
+  input  logic        frame_start,
   output logic [6:0]  cfg_p1,
   output logic [6:0]  cfg_p2,
   output logic [7:0]  cfg_uniqueness,
@@ -172,6 +174,33 @@ module sgm_regs (
     end
   end
 
+  // Pass only the first window-edge event of a frame. The bit then records
+  // frames, a clearing write holds until the next frame, and the toggle
+  // below changes at most once a frame, far slower than hclk can follow.
+  logic window_edge_seen;
+  logic window_edge_first;
+
+  assign window_edge_first = evt_window_edge & (frame_start | ~window_edge_seen);
+
+  always_ff @(posedge pix_clk or negedge crossing_pix_rst_n) begin
+    if (!crossing_pix_rst_n) begin
+      window_edge_seen <= 1'b0;
+    end else begin
+      window_edge_seen <= evt_window_edge | (window_edge_seen & ~frame_start);
+    end
+  end
+
+  // Toggle on the frame's first edge winner, reset by hresetn alone
+  logic window_edge_toggle;
+
+  always_ff @(posedge pix_clk or negedge hreset_pix_n) begin
+    if (!hreset_pix_n) begin
+      window_edge_toggle <= 1'b0;
+    end else begin
+      window_edge_toggle <= window_edge_toggle ^ window_edge_first;
+    end
+  end
+
   // Status events of the pixel domain
   logic [2:0] pixel_events;
   logic [2:0] status_pending;
@@ -241,16 +270,38 @@ module sgm_regs (
     .q     (status_ack_synced)
   );
 
+  // Detect a change of the window-edge toggle on hclk
+  logic window_edge_synced;
+  logic window_edge_taken;
+  logic window_edge_take;
+
+  sgm_sync u_window_edge_sync (
+    .clk   (hclk),
+    .rst_n (hresetn),
+    .d     (window_edge_toggle),
+    .q     (window_edge_synced)
+  );
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      window_edge_taken <= 1'b0;
+    end else begin
+      window_edge_taken <= window_edge_synced;
+    end
+  end
+
+  assign window_edge_take = window_edge_synced ^ window_edge_taken;
+
   // Sticky status, an event wins over a clear in the same cycle
   logic       status_clk;
-  logic [2:0] status_clear;
-  logic [2:0] status_flags;
+  logic [3:0] status_clear;
+  logic [3:0] status_flags;
 
-  assign status_clear = {3{write_status}} & hwdata[2:0];
+  assign status_clear = {4{write_status}} & hwdata[3:0];
 
   sgm_clock_gate u_status_gate (
     .clk     (hclk),
-    .enable  (write_status | status_take),
+    .enable  (write_status | status_take | window_edge_take),
     .scan_en (scan_en),
     .gclk    (status_clk)
   );
@@ -259,7 +310,7 @@ module sgm_regs (
     if (!hresetn) begin
       status_flags <= '0;
     end else begin
-      status_flags <= (status_flags & ~status_clear) | (status_send & {3{status_take}});
+      status_flags <= (status_flags & ~status_clear) | {window_edge_take, status_send & {3{status_take}}};
     end
   end
 
@@ -279,7 +330,7 @@ module sgm_regs (
       read_word = {24'd0, uniqueness_margin};
     end
     if (read_status) begin
-      read_word = {29'd0, status_flags};
+      read_word = {28'd0, status_flags};
     end
     if (read_edge_threshold) begin
       read_word = {24'd0, edge_threshold};
diff --git a/rtl/sgm_winner.sv b/rtl/sgm_winner.sv
index 8056c5e..c124436 100644
--- a/rtl/sgm_winner.sv
+++ b/rtl/sgm_winner.sv
@@ -19,7 +19,9 @@ module sgm_winner
   output logic [15:0]                      m_dsp_tdata,
   output logic                             m_dsp_tvalid,
   output logic                             m_dsp_tlast,
-  output logic [1:0]                       m_dsp_tuser
+  output logic [1:0]                       m_dsp_tuser,
+  output logic                             evt_window_edge,
+  output logic                             frame_start
 );
 
   localparam int POSITION_BITS = $clog2(DISPARITIES);
@@ -184,10 +186,20 @@ module sgm_winner
   assign not_unique = margin < SUM_BITS'(cfg_uniqueness);
   assign disparity = {s9_base, 2'b00} + 7'(s9_position);
 
+  // flag winners at either window end
+  logic window_edge;
+
+  assign window_edge = (s9_position == '0) | (s9_position == POSITION_BITS'(DISPARITIES - 1));
+
+  // Count an edge winner as an event even when another term already makes
+  // it invalid.
+  assign evt_window_edge = s9_out & window_edge;
+  assign frame_start = s9_out & s9_tuser[1];
+
   // load the output register
   always_ff @(posedge s10_clk) begin
     m_dsp_tdata[6:0] <= disparity;
-    m_dsp_tdata[7] <= s9_row_invalid | not_unique;
+    m_dsp_tdata[7] <= s9_row_invalid | not_unique | window_edge;
     m_dsp_tdata[15:8] <= confidence;
   end
 
