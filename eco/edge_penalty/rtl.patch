diff -ruN a/rtl/balaton_sgm.sv b/rtl/balaton_sgm.sv
--- a/rtl/balaton_sgm.sv
+++ b/rtl/balaton_sgm.sv
@@ -77,6 +77,7 @@
   logic [39:0]            s1_column_right;
   logic [CENSUS_BITS-1:0] s3_left_code;
   logic [CENSUS_BITS-1:0] s3_right_code;
+  logic                   s3_edge;
 
   // window and costs
   logic [BASE_BITS-1:0]                 s2_base;
@@ -97,6 +98,7 @@
   logic [6:0] cfg_p1;
   logic [6:0] cfg_p2;
   logic [7:0] cfg_uniqueness;
+  logic [7:0] cfg_edge_threshold;
 
   // Release the pixel reset
   sgm_reset_sync u_pix_reset_sync (
@@ -154,14 +156,16 @@
   );
 
   sgm_census u_census (
-    .pix_clk         (pix_clk),
-    .scan_en         (scan_en),
-    .s1_valid        (s1_valid),
-    .s1_column_left  (s1_column_left),
-    .s1_column_right (s1_column_right),
-    .s2_valid        (s2_valid),
-    .s3_left_code    (s3_left_code),
-    .s3_right_code   (s3_right_code)
+    .pix_clk            (pix_clk),
+    .scan_en            (scan_en),
+    .s1_valid           (s1_valid),
+    .s1_column_left     (s1_column_left),
+    .s1_column_right    (s1_column_right),
+    .s2_valid           (s2_valid),
+    .cfg_edge_threshold (cfg_edge_threshold),
+    .s3_left_code       (s3_left_code),
+    .s3_right_code      (s3_right_code),
+    .s3_edge            (s3_edge)
   );
 
   sgm_window_predictor u_window_predictor (
@@ -241,6 +245,7 @@
     .s5_shift_u     (s5_shift_u),
     .s5_shift_ur    (s5_shift_ur),
     .s6_cost        (s6_cost),
+    .s3_edge        (s3_edge),
     .cfg_p1         (cfg_p1),
     .cfg_p2         (cfg_p2),
     .cfg_uniqueness (cfg_uniqueness),
@@ -252,30 +257,31 @@
 
   // Registers and crossings
   sgm_regs u_regs (
-    .hclk              (hclk),
-    .hresetn           (hresetn),
-    .hsel              (hsel),
-    .haddr             (haddr),
-    .htrans            (htrans),
-    .hwrite            (hwrite),
-    .hsize             (hsize),
-    .hwdata            (hwdata),
-    .hready            (hready),
-    .hreadyout         (hreadyout),
-    .hrdata            (hrdata),
-    .hresp             (hresp),
-    .pix_clk           (pix_clk),
-    .pix_rst_n         (pix_rst_n),
-    .pix_rst_sync_n    (pix_rst_sync_n),
-    .test_mode         (test_mode),
-    .scan_en           (scan_en),
-    .shadow_load       (shadow_load),
-    .evt_line_error    (evt_line_error),
-    .evt_pred_underrun (evt_pred_underrun),
-    .evt_pred_error    (evt_pred_error),
-    .cfg_p1            (cfg_p1),
-    .cfg_p2            (cfg_p2),
-    .cfg_uniqueness    (cfg_uniqueness)
+    .hclk               (hclk),
+    .hresetn            (hresetn),
+    .hsel               (hsel),
+    .haddr              (haddr),
+    .htrans             (htrans),
+    .hwrite             (hwrite),
+    .hsize              (hsize),
+    .hwdata             (hwdata),
+    .hready             (hready),
+    .hreadyout          (hreadyout),
+    .hrdata             (hrdata),
+    .hresp              (hresp),
+    .pix_clk            (pix_clk),
+    .pix_rst_n          (pix_rst_n),
+    .pix_rst_sync_n     (pix_rst_sync_n),
+    .test_mode          (test_mode),
+    .scan_en            (scan_en),
+    .shadow_load        (shadow_load),
+    .evt_line_error     (evt_line_error),
+    .evt_pred_underrun  (evt_pred_underrun),
+    .evt_pred_error     (evt_pred_error),
+    .cfg_p1             (cfg_p1),
+    .cfg_p2             (cfg_p2),
+    .cfg_uniqueness     (cfg_uniqueness),
+    .cfg_edge_threshold (cfg_edge_threshold)
   );
 
   // Scan chains are stitched after placement
diff -ruN a/rtl/sgm_aggregator.sv b/rtl/sgm_aggregator.sv
--- a/rtl/sgm_aggregator.sv
+++ b/rtl/sgm_aggregator.sv
@@ -21,6 +21,7 @@
   input  logic signed [SHIFT_BITS-1:0]       s5_shift_u,
   input  logic signed [SHIFT_BITS-1:0]       s5_shift_ur,
   input  logic [DISPARITIES*COST_BITS-1:0]   s6_cost,
+  input  logic                               s3_edge,
   input  logic [6:0]                         cfg_p1,
   input  logic [6:0]                         cfg_p2,
   input  logic [7:0]                         cfg_uniqueness,
@@ -112,11 +113,13 @@
   logic                 s4_last_col;
   logic                 s4_first_row;
   logic [1:0]           s4_tuser;
+  logic                 s4_edge;
   logic [COL_BITS-1:0]  s5_col;
   logic                 s5_first_col;
   logic                 s5_last_col;
   logic                 s5_first_row;
   logic [1:0]           s5_tuser;
+  logic                 s5_edge;
   logic [COL_BITS-1:0]  s6_col;
   logic                 s6_last_col;
   logic [1:0]           s6_tuser;
@@ -142,6 +145,7 @@
     s4_last_col <= s3_last_col;
     s4_first_row <= s3_first_row;
     s4_tuser <= s3_tuser;
+    s4_edge <= s3_edge;
   end
 
   always_ff @(posedge s5_clk) begin
@@ -150,6 +154,7 @@
     s5_last_col <= s4_last_col;
     s5_first_row <= s4_first_row;
     s5_tuser <= s4_tuser;
+    s5_edge <= s4_edge;
   end
 
   always_ff @(posedge s6_clk) begin
@@ -203,6 +208,11 @@
   assign upper_left_fresh = up_fresh | s5_first_col;
   assign upper_right_fresh = up_fresh | s5_last_col;
 
+  // halve P2 past a left-image edge
+  logic [6:0] s5_p2;
+
+  assign s5_p2 = s5_edge ? {1'b0, cfg_p2[6:1]} : cfg_p2;
+
   // run the four path recursions
   sgm_path #(
     .FEEDBACK (1'b1)
@@ -215,7 +225,7 @@
     .s5_shift    (s5_shift_left),
     .s5_fresh    (s5_first_col),
     .cfg_p1      (cfg_p1),
-    .cfg_p2      (cfg_p2),
+    .cfg_p2      (s5_p2),
     .s6_cost     (s6_cost),
     .s7_path     (s7_left)
   );
@@ -231,7 +241,7 @@
     .s5_shift    (s5_shift_ul),
     .s5_fresh    (upper_left_fresh),
     .cfg_p1      (cfg_p1),
-    .cfg_p2      (cfg_p2),
+    .cfg_p2      (s5_p2),
     .s6_cost     (s6_cost),
     .s7_path     (s7_upper_left)
   );
@@ -247,7 +257,7 @@
     .s5_shift    (s5_shift_u),
     .s5_fresh    (up_fresh),
     .cfg_p1      (cfg_p1),
-    .cfg_p2      (cfg_p2),
+    .cfg_p2      (s5_p2),
     .s6_cost     (s6_cost),
     .s7_path     (s7_up)
   );
@@ -263,7 +273,7 @@
     .s5_shift    (s5_shift_ur),
     .s5_fresh    (upper_right_fresh),
     .cfg_p1      (cfg_p1),
-    .cfg_p2      (cfg_p2),
+    .cfg_p2      (s5_p2),
     .s6_cost     (s6_cost),
     .s7_path     (s7_upper_right)
   );
diff -ruN a/rtl/sgm_census.sv b/rtl/sgm_census.sv
--- a/rtl/sgm_census.sv
+++ b/rtl/sgm_census.sv
@@ -9,10 +9,12 @@
   input  logic [39:0]            s1_column_left,
   input  logic [39:0]            s1_column_right,
 
-  // stage 3 codes
+  // stage 3 codes and edge flag
   input  logic                   s2_valid,
+  input  logic [7:0]             cfg_edge_threshold,
   output logic [CENSUS_BITS-1:0] s3_left_code,
-  output logic [CENSUS_BITS-1:0] s3_right_code
+  output logic [CENSUS_BITS-1:0] s3_right_code,
+  output logic                   s3_edge
 );
 
   // windows indexed [row][column], row 0 on top and column 0 at the west
@@ -55,6 +57,17 @@
     end
   end
 
+  // Compare the step to the left neighbor with the threshold. A negative
+  // difference is compared in its ones' complement, one below the step, with
+  // >= instead of >, which saves the negation's increment.
+  logic [8:0] left_difference;
+  logic [7:0] left_magnitude;
+  logic       left_edge;
+
+  assign left_difference = {1'b0, left_window[2][2]} - {1'b0, left_window[2][1]};
+  assign left_magnitude = left_difference[7:0] ^ {8{left_difference[8]}};
+  assign left_edge = left_difference[8] ? (left_magnitude >= cfg_edge_threshold) : (left_magnitude > cfg_edge_threshold);
+
   // Stage 3, codes
   sgm_clock_gate u_gate_code (
     .clk     (pix_clk),
@@ -66,6 +79,7 @@
   always_ff @(posedge code_clk) begin
     s3_left_code <= census_code(left_window);
     s3_right_code <= census_code(right_window);
+    s3_edge <= left_edge;
   end
 
 endmodule
diff -ruN a/rtl/sgm_pkg.sv b/rtl/sgm_pkg.sv
--- a/rtl/sgm_pkg.sv
+++ b/rtl/sgm_pkg.sv
@@ -39,5 +39,6 @@
   localparam logic [6:0] P1_RESET = 7'd8;
   localparam logic [6:0] P2_RESET = 7'd32;
   localparam logic [7:0] UNIQUENESS_RESET = 8'd4;
+  localparam logic [7:0] EDGE_THRESHOLD_RESET = 8'd255;
 
 endpackage
diff -ruN a/rtl/sgm_regs.sv b/rtl/sgm_regs.sv
--- a/rtl/sgm_regs.sv
+++ b/rtl/sgm_regs.sv
@@ -24,7 +24,8 @@
   input  logic        evt_pred_error,
   output logic [6:0]  cfg_p1,
   output logic [6:0]  cfg_p2,
-  output logic [7:0]  cfg_uniqueness
+  output logic [7:0]  cfg_uniqueness,
+  output logic [7:0]  cfg_edge_threshold
 );
 
   import sgm_pkg::*;
@@ -33,6 +34,7 @@
   localparam logic [11:0] ADDR_PENALTY = 12'h004;
   localparam logic [11:0] ADDR_UNIQUENESS = 12'h008;
   localparam logic [11:0] ADDR_STATUS = 12'h00C;
+  localparam logic [11:0] ADDR_EDGE_THRESHOLD = 12'h010;
   localparam logic [31:0] ID_VALUE = {24'h53474D, 8'(DISPARITIES)};
   localparam logic [6:0] P2_LIMIT = 7'(P2_MAX);
 
@@ -75,10 +77,12 @@
   logic write_penalty;
   logic write_uniqueness;
   logic write_status;
+  logic write_edge_threshold;
   logic read_id;
   logic read_penalty;
   logic read_uniqueness;
   logic read_status;
+  logic read_edge_threshold;
 
   always_ff @(posedge hclk or negedge hresetn) begin
     if (!hresetn) begin
@@ -86,19 +90,23 @@
       write_penalty <= 1'b0;
       write_uniqueness <= 1'b0;
       write_status <= 1'b0;
+      write_edge_threshold <= 1'b0;
       read_id <= 1'b0;
       read_penalty <= 1'b0;
       read_uniqueness <= 1'b0;
       read_status <= 1'b0;
+      read_edge_threshold <= 1'b0;
     end else begin
       hreadyout <= ~bus_read;
       write_penalty <= bus_write & (haddr == ADDR_PENALTY);
       write_uniqueness <= bus_write & (haddr == ADDR_UNIQUENESS);
       write_status <= bus_write & (haddr == ADDR_STATUS);
+      write_edge_threshold <= bus_write & (haddr == ADDR_EDGE_THRESHOLD);
       read_id <= bus_read & bus_word & (haddr == ADDR_ID);
       read_penalty <= bus_read & bus_word & (haddr == ADDR_PENALTY);
       read_uniqueness <= bus_read & bus_word & (haddr == ADDR_UNIQUENESS);
       read_status <= bus_read & bus_word & (haddr == ADDR_STATUS);
+      read_edge_threshold <= bus_read & bus_word & (haddr == ADDR_EDGE_THRESHOLD);
     end
   end
 
@@ -152,6 +160,18 @@
     end
   end
 
+  // Load the edge threshold through an enable on the ungated hclk, because
+  // flip-flops added after placement must join existing clock leaves.
+  logic [7:0] edge_threshold;
+
+  always_ff @(posedge hclk or negedge hresetn) begin
+    if (!hresetn) begin
+      edge_threshold <= EDGE_THRESHOLD_RESET;
+    end else if (write_edge_threshold) begin
+      edge_threshold <= hwdata[7:0];
+    end
+  end
+
   // Status events of the pixel domain
   logic [2:0] pixel_events;
   logic [2:0] status_pending;
@@ -261,6 +281,9 @@
     if (read_status) begin
       read_word = {29'd0, status_flags};
     end
+    if (read_edge_threshold) begin
+      read_word = {24'd0, edge_threshold};
+    end
   end
 
   sgm_clock_gate u_read_gate (
@@ -292,7 +315,7 @@
       transfer_pending <= 1'b1;
       transfer_req <= 1'b0;
     end else begin
-      transfer_pending <= write_penalty | write_uniqueness | (transfer_pending & ~transfer_start);
+      transfer_pending <= write_penalty | write_uniqueness | write_edge_threshold | (transfer_pending & ~transfer_start);
       if (transfer_start) begin
         transfer_req <= 1'b1;
       end else if (transfer_ack_synced) begin
@@ -306,6 +329,7 @@
   logic [6:0] transfer_p1;
   logic [6:0] transfer_p2;
   logic [7:0] transfer_uniqueness;
+  logic [7:0] transfer_edge_threshold;
 
   sgm_clock_gate u_transfer_gate (
     .clk     (hclk),
@@ -318,6 +342,7 @@
     transfer_p1 <= penalty_p1;
     transfer_p2 <= penalty_p2;
     transfer_uniqueness <= uniqueness_margin;
+    transfer_edge_threshold <= edge_threshold;
   end
 
   // Request into the pixel domain
@@ -357,6 +382,7 @@
   logic [6:0] taken_p1;
   logic [6:0] taken_p2;
   logic [7:0] taken_uniqueness;
+  logic [7:0] taken_edge_threshold;
 
   sgm_clock_gate u_taken_gate (
     .clk     (pix_clk),
@@ -370,10 +396,12 @@
       taken_p1 <= P1_RESET;
       taken_p2 <= P2_RESET;
       taken_uniqueness <= UNIQUENESS_RESET;
+      taken_edge_threshold <= EDGE_THRESHOLD_RESET;
     end else begin
       taken_p1 <= transfer_p1;
       taken_p2 <= transfer_p2;
       taken_uniqueness <= transfer_uniqueness;
+      taken_edge_threshold <= transfer_edge_threshold;
     end
   end
 
@@ -392,10 +420,12 @@
       cfg_p1 <= P1_RESET;
       cfg_p2 <= P2_RESET;
       cfg_uniqueness <= UNIQUENESS_RESET;
+      cfg_edge_threshold <= EDGE_THRESHOLD_RESET;
     end else begin
       cfg_p1 <= taken_p1;
       cfg_p2 <= taken_p2;
       cfg_uniqueness <= taken_uniqueness;
+      cfg_edge_threshold <= taken_edge_threshold;
     end
   end
 
