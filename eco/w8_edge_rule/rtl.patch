diff --git a/rtl/balaton_sgm.sv b/rtl/balaton_sgm.sv
index 2f8fbc3..f4efa4e 100644
--- a/rtl/balaton_sgm.sv
+++ b/rtl/balaton_sgm.sv
@@ -100,6 +100,7 @@ module balaton_sgm_w8 import sgm_pkg::*; (
   logic [6:0] cfg_p1;
   logic [6:0] cfg_p2;
   logic [7:0] cfg_uniqueness;
+  logic       cfg_edge_valid;
   logic [7:0] cfg_edge_threshold;
 
   // Release the pixel reset
@@ -251,6 +252,7 @@ module balaton_sgm_w8 import sgm_pkg::*; (
     .cfg_p1         (cfg_p1),
     .cfg_p2         (cfg_p2),
     .cfg_uniqueness (cfg_uniqueness),
+    .cfg_edge_valid (cfg_edge_valid),
     .m_dsp_tdata    (m_dsp_tdata),
     .m_dsp_tvalid   (m_dsp_tvalid),
     .m_dsp_tlast    (m_dsp_tlast),
@@ -287,6 +289,7 @@ module balaton_sgm_w8 import sgm_pkg::*; (
     .cfg_p1             (cfg_p1),
     .cfg_p2             (cfg_p2),
     .cfg_uniqueness     (cfg_uniqueness),
+    .cfg_edge_valid     (cfg_edge_valid),
     .cfg_edge_threshold (cfg_edge_threshold)
   );
 
diff --git a/rtl/sgm_aggregator.sv b/rtl/sgm_aggregator.sv
index 1c84ead..add5789 100644
--- a/rtl/sgm_aggregator.sv
+++ b/rtl/sgm_aggregator.sv
@@ -25,6 +25,7 @@ module sgm_aggregator
   input  logic [6:0]                         cfg_p1,
   input  logic [6:0]                         cfg_p2,
   input  logic [7:0]                         cfg_uniqueness,
+  input  logic                               cfg_edge_valid,
   output logic [15:0]                        m_dsp_tdata,
   output logic                               m_dsp_tvalid,
   output logic                               m_dsp_tlast,
@@ -295,6 +296,7 @@ module sgm_aggregator
     .s7_up          (s7_up),
     .s7_upper_right (s7_upper_right),
     .cfg_uniqueness (cfg_uniqueness),
+    .cfg_edge_valid (cfg_edge_valid),
     .m_dsp_tdata    (m_dsp_tdata),
     .m_dsp_tvalid   (m_dsp_tvalid),
     .m_dsp_tlast    (m_dsp_tlast),
diff --git a/rtl/sgm_regs.sv b/rtl/sgm_regs.sv
index e96873f..1e3e012 100644
--- a/rtl/sgm_regs.sv
+++ b/rtl/sgm_regs.sv
@@ -27,6 +27,7 @@ module sgm_regs (
   output logic [6:0]  cfg_p1,
   output logic [6:0]  cfg_p2,
   output logic [7:0]  cfg_uniqueness,
+  output logic        cfg_edge_valid,
   output logic [7:0]  cfg_edge_threshold
 );
 
@@ -37,6 +38,7 @@ module sgm_regs (
   localparam logic [11:0] ADDR_UNIQUENESS = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
   localparam logic [11:0] ADDR_EDGE_THRESHOLD = 12'h010;
+  localparam logic [11:0] ADDR_EDGE_RULE = 12'h014;
   localparam logic [31:0] ID_VALUE = {24'h53474D, 8'(DISPARITIES)};
   localparam logic [6:0] P2_LIMIT = 7'(P2_MAX);
 
@@ -112,6 +114,22 @@ module sgm_regs (
     end
   end
 
+  // Edge rule flags. The edge rule's registers reset synchronously because
+  // the spare flip-flops that hold them have no reset pin. Both clocks run
+  // during either reset.
+  logic write_edge_rule;
+  logic read_edge_rule;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      write_edge_rule <= 1'b0;
+      read_edge_rule <= 1'b0;
+    end else begin
+      write_edge_rule <= bus_write & (haddr == ADDR_EDGE_RULE);
+      read_edge_rule <= bus_read & bus_word & (haddr == ADDR_EDGE_RULE);
+    end
+  end
+
   assign hresp = 1'b0;
 
   // Clamp penalties, P2 first
@@ -174,6 +192,17 @@ module sgm_regs (
     end
   end
 
+  // Edge rule register
+  logic edge_valid;
+
+  always_ff @(posedge hclk) begin
+    if (!hresetn) begin
+      edge_valid <= 1'b0;
+    end else if (write_edge_rule) begin
+      edge_valid <= hwdata[0];
+    end
+  end
+
   // Pass only the first window-edge event of a frame. The bit then records
   // frames, a clearing write holds until the next frame, and the toggle
   // below changes at most once a frame, far slower than hclk can follow.
@@ -317,6 +346,7 @@ module sgm_regs (
   // Read data, loaded in the wait state
   logic        read_clk;
   logic [31:0] read_word;
+  logic [31:0] read_data;
 
   always_comb begin
     read_word = '0;
@@ -337,6 +367,10 @@ module sgm_regs (
     end
   end
 
+  // Select bit 0 of the edge rule on its read. The read flags are exclusive,
+  // so the other bits are zero then.
+  assign read_data = {read_word[31:1], read_edge_rule ? edge_valid : read_word[0]};
+
   sgm_clock_gate u_read_gate (
     .clk     (hclk),
     .enable  (~hreadyout),
@@ -348,7 +382,7 @@ module sgm_regs (
     if (!hresetn) begin
       hrdata <= '0;
     end else begin
-      hrdata <= read_word;
+      hrdata <= read_data;
     end
   end
 
@@ -366,7 +400,7 @@ module sgm_regs (
       transfer_pending <= 1'b1;
       transfer_req <= 1'b0;
     end else begin
-      transfer_pending <= write_penalty | write_uniqueness | write_edge_threshold | (transfer_pending & ~transfer_start);
+      transfer_pending <= write_penalty | write_uniqueness | write_edge_threshold | write_edge_rule | (transfer_pending & ~transfer_start);
       if (transfer_start) begin
         transfer_req <= 1'b1;
       end else if (transfer_ack_synced) begin
@@ -396,6 +430,14 @@ module sgm_regs (
     transfer_edge_threshold <= edge_threshold;
   end
 
+  logic transfer_edge_valid;
+
+  always_ff @(posedge hclk) begin
+    if (transfer_start) begin
+      transfer_edge_valid <= edge_valid;
+    end
+  end
+
   // Request into the pixel domain
   logic transfer_req_synced;
   logic taken_ack;
@@ -456,6 +498,16 @@ module sgm_regs (
     end
   end
 
+  logic taken_edge_valid;
+
+  always_ff @(posedge pix_clk) begin
+    if (!crossing_pix_rst_n) begin
+      taken_edge_valid <= 1'b0;
+    end else if (take) begin
+      taken_edge_valid <= transfer_edge_valid;
+    end
+  end
+
   // Shadows, loaded at the stripe's row 4
   logic shadow_clk;
 
@@ -480,4 +532,15 @@ module sgm_regs (
     end
   end
 
+  // Mask the taken bit with the crossing reset. It resets synchronously, so
+  // in the first cycle of a lone hresetn it still holds its old value while
+  // the other taken fields already read their reset values.
+  always_ff @(posedge pix_clk) begin
+    if (!pix_rst_sync_n) begin
+      cfg_edge_valid <= 1'b0;
+    end else if (shadow_load) begin
+      cfg_edge_valid <= taken_edge_valid & crossing_pix_rst_n;
+    end
+  end
+
 endmodule
diff --git a/rtl/sgm_winner.sv b/rtl/sgm_winner.sv
index c124436..563dc52 100644
--- a/rtl/sgm_winner.sv
+++ b/rtl/sgm_winner.sv
@@ -16,6 +16,7 @@ module sgm_winner
   input  logic [DISPARITIES*PATH_BITS-1:0] s7_up,
   input  logic [DISPARITIES*PATH_BITS-1:0] s7_upper_right,
   input  logic [7:0]                       cfg_uniqueness,
+  input  logic                             cfg_edge_valid,
   output logic [15:0]                      m_dsp_tdata,
   output logic                             m_dsp_tvalid,
   output logic                             m_dsp_tlast,
@@ -192,14 +193,14 @@ module sgm_winner
   assign window_edge = (s9_position == '0) | (s9_position == POSITION_BITS'(DISPARITIES - 1));
 
   // Count an edge winner as an event even when another term already makes
-  // it invalid.
+  // it invalid, and whatever EDGE_VALID holds.
   assign evt_window_edge = s9_out & window_edge;
   assign frame_start = s9_out & s9_tuser[1];
 
   // load the output register
   always_ff @(posedge s10_clk) begin
     m_dsp_tdata[6:0] <= disparity;
-    m_dsp_tdata[7] <= s9_row_invalid | not_unique | window_edge;
+    m_dsp_tdata[7] <= s9_row_invalid | not_unique | (window_edge & ~cfg_edge_valid);
     m_dsp_tdata[15:8] <= confidence;
   end
 
