diff -ruN a/tb/balaton_sgm_tb.sv b/tb/balaton_sgm_tb.sv
--- a/tb/balaton_sgm_tb.sv
+++ b/tb/balaton_sgm_tb.sv
@@ -9,6 +9,7 @@
   localparam bit [31:0] ID_VALUE = 32'h53474D0C;
   localparam bit [31:0] PENALTY_RESET = 32'h0000_2008;
   localparam bit [31:0] UNIQUENESS_RESET = 32'h0000_0004;
+  localparam bit [31:0] EDGE_RESET = 32'h0000_00FF;
   localparam bit [11:0] ADDRESS_ID = 12'h000;
   localparam bit [11:0] ADDRESS_PENALTY = 12'h004;
   localparam bit [11:0] ADDRESS_UNIQUENESS = 12'h008;
@@ -21,6 +22,7 @@
   localparam real CONFIG_WINDOW_NS = 400.0;
   localparam real RESET_LENGTH_NS = 80.0;
   localparam bit [31:0] CASE_TAG = 32'h53470001;
+  localparam bit [31:0] EDGE_CASE_TAG = 32'h53470002;
   localparam bit [31:0] END_TAG = 32'h454E4421;
 
   // Ports of the design
@@ -209,6 +211,7 @@
   // Case files
 
   localparam int CASE_LIMIT = 16;
+  localparam int CONFIG_LIMIT = 4;
   localparam int STORE_WORDS = 1 << 17;
 
   bit [31:0] store [STORE_WORDS];
@@ -220,8 +223,9 @@
   bit [31:0] case_late [CASE_LIMIT] = '{default: 0};
   bit        case_frame [CASE_LIMIT] = '{default: 0};
   int        case_configs [CASE_LIMIT] = '{default: 0};
-  bit [31:0] case_penalty [CASE_LIMIT][2];
-  bit [31:0] case_uniqueness [CASE_LIMIT][2];
+  bit [31:0] case_penalty [CASE_LIMIT][CONFIG_LIMIT];
+  bit [31:0] case_uniqueness [CASE_LIMIT][CONFIG_LIMIT];
+  bit [31:0] case_threshold [CASE_LIMIT][CONFIG_LIMIT];
   int        case_pixels [CASE_LIMIT] = '{default: 0};
   int        case_predictions [CASE_LIMIT] = '{default: 0};
   int        case_expected [CASE_LIMIT] = '{default: 0};
@@ -242,6 +246,10 @@
     return {24'd0, written[7:0]};
   endfunction
 
+  function automatic bit [31:0] threshold_read(bit [31:0] written);
+    return {24'd0, written[7:0]};
+  endfunction
+
   function automatic int window_base(int prediction);
     int base;
     base = 4 * (prediction / 4) - 4;
@@ -294,6 +302,7 @@
     int width;
     int height;
     int configs;
+    int words;
     int total;
     int problems;
     for (int i = 0; i < case_total; i++) begin
@@ -307,14 +316,18 @@
     path = {case_folder, "/", name, ".mem"};
     store[base] = '0;
     $readmemh(path, store, base);
-    if (store[base] != CASE_TAG) begin
-      fail($sformatf("case %s: %s does not start with the format tag", name, path));
+    if (store[base] != CASE_TAG && store[base] != EDGE_CASE_TAG) begin
+      fail($sformatf("case %s: %s does not start with a format tag", name, path));
       verdict();
     end
+
+    // Read the threshold of each configuration where the format carries it, else take the reset value
+    words = (store[base] == EDGE_CASE_TAG) ? 3 : 2;
     width = int'(store[base + 1]);
     height = int'(store[base + 2]);
     configs = int'(store[base + 5]);
-    if (width < 16 || width > 512 || height < 6 || height > 256 || configs != 2) begin
+    if (width < 16 || width > 512 || height < 6 || height > 256 || configs < 2 || configs > CONFIG_LIMIT
+        || (words == 2 && configs != 2)) begin
       fail($sformatf("case %s: header out of range (X %0d, Y %0d, %0d configurations)", name, width, height, configs));
       verdict();
     end
@@ -326,10 +339,11 @@
     case_frame[index] = store[base + 4][0];
     case_configs[index] = configs;
     for (int k = 0; k < configs; k++) begin
-      case_penalty[index][k] = store[base + 6 + 2 * k];
-      case_uniqueness[index][k] = store[base + 7 + 2 * k];
+      case_penalty[index][k] = store[base + 6 + words * k];
+      case_uniqueness[index][k] = store[base + 7 + words * k];
+      case_threshold[index][k] = (words == 3) ? store[base + 8 + words * k] : EDGE_RESET;
     end
-    case_pixels[index] = base + 6 + 2 * configs;
+    case_pixels[index] = base + 6 + words * configs;
     case_predictions[index] = case_pixels[index] + width * height;
     case_expected[index] = case_predictions[index] + ((width + 7) / 8) * ((height + 7) / 8);
     total = case_expected[index] + configs * (width - 4) * (height - 4) + 1 - base;
@@ -338,7 +352,8 @@
       verdict();
     end
     store_used = base + total;
-    if (penalty_read(case_penalty[index][0]) != PENALTY_RESET || uniqueness_read(case_uniqueness[index][0]) != UNIQUENESS_RESET)
+    if (penalty_read(case_penalty[index][0]) != PENALTY_RESET || uniqueness_read(case_uniqueness[index][0]) != UNIQUENESS_RESET
+        || threshold_read(case_threshold[index][0]) != EDGE_RESET)
       fail($sformatf("case %s: configuration 0 is not the reset values", name));
 
     // Hold the expected words to the rules of the winner and the window
@@ -362,14 +377,16 @@
         end
       end
     end
-    note($sformatf("case %s: %0d x %0d, late rows %0h, frame %0d, configuration 1 PENALTY %08h UNIQUENESS %08h",
-                   name, width, height, case_late[index], case_frame[index], case_penalty[index][1], case_uniqueness[index][1]));
+    note($sformatf("case %s: %0d x %0d, late rows %0h, frame %0d, configuration 1 PENALTY %08h UNIQUENESS %08h EDGE_THRESHOLD %08h",
+                   name, width, height, case_late[index], case_frame[index], case_penalty[index][1], case_uniqueness[index][1],
+                   case_threshold[index][1]));
   endtask
 
   // Register reference and configuration history
 
   bit [31:0] reg_penalty = PENALTY_RESET;
   bit [31:0] reg_uniqueness = UNIQUENESS_RESET;
+  bit [31:0] reg_threshold = EDGE_RESET;
   bit [31:0] status_expect = '0;
 
   // Each event gives the register state after it. A stripe may use the state
@@ -380,6 +397,7 @@
   realtime   event_firm [EVENT_LIMIT];
   bit [31:0] event_penalty [EVENT_LIMIT];
   bit [31:0] event_uniqueness [EVENT_LIMIT];
+  bit [31:0] event_threshold [EVENT_LIMIT];
   int        hreset_event = -1;
 
   function automatic void config_event(realtime candidate, realtime firm);
@@ -391,6 +409,7 @@
     event_firm[event_total] = firm;
     event_penalty[event_total] = reg_penalty;
     event_uniqueness[event_total] = reg_uniqueness;
+    event_threshold[event_total] = reg_threshold;
     event_total++;
   endfunction
 
@@ -441,18 +460,18 @@
     return stripe;
   endfunction
 
-  function automatic void add_choice(int stripe, bit [31:0] penalty, bit [31:0] uniqueness);
+  function automatic void add_choice(int stripe, bit [31:0] penalty, bit [31:0] uniqueness, bit [31:0] threshold);
     int c;
     int found;
     c = stripe_case[stripe];
     found = -1;
     for (int k = 0; k < case_configs[c]; k++) begin
-      if (found < 0 && penalty_read(case_penalty[c][k]) == penalty)
+      if (found < 0 && penalty_read(case_penalty[c][k]) == penalty && threshold_read(case_threshold[c][k]) == threshold)
         found = k;
     end
     if (found < 0) begin
-      note($sformatf("stripe %0d may run on PENALTY %08h, which no configuration of case %s gives; that choice is not checked",
-                     stripe, penalty, case_name[c]));
+      note($sformatf("stripe %0d may run on PENALTY %08h EDGE_THRESHOLD %08h, which no configuration of case %s gives; that choice is not checked",
+                     stripe, penalty, threshold, case_name[c]));
       return;
     end
     for (int i = 0; i < stripe_choices[stripe]; i++) begin
@@ -479,12 +498,12 @@
         firm = i;
     end
     if (firm < 0)
-      add_choice(stripe, PENALTY_RESET, UNIQUENESS_RESET);
+      add_choice(stripe, PENALTY_RESET, UNIQUENESS_RESET, EDGE_RESET);
     else
-      add_choice(stripe, event_penalty[firm], event_uniqueness[firm]);
+      add_choice(stripe, event_penalty[firm], event_uniqueness[firm], event_threshold[firm]);
     for (int i = firm + 1; i < event_total; i++) begin
       if (event_candidate[i] <= row4)
-        add_choice(stripe, event_penalty[i], event_uniqueness[i]);
+        add_choice(stripe, event_penalty[i], event_uniqueness[i], event_threshold[i]);
     end
     if (stripe_choices[stripe] == 0)
       fail($sformatf("stripe %0d has no configuration that its case can check", stripe));
@@ -496,7 +515,8 @@
     bit [31:0] penalty;
     c = stripe_case[stripe];
     penalty = penalty_read(case_penalty[c][choice_config[stripe][i]]);
-    return $sformatf("P1 %0d P2 %0d U %0d", penalty[6:0], penalty[14:8], choice_uniqueness[stripe][i]);
+    return $sformatf("P1 %0d P2 %0d U %0d T %0d", penalty[6:0], penalty[14:8], choice_uniqueness[stripe][i],
+                     case_threshold[c][choice_config[stripe][i]][7:0]);
   endfunction
 
   // Output monitor
@@ -751,6 +771,7 @@
       ADDRESS_PENALTY: return reg_penalty;
       ADDRESS_UNIQUENESS: return reg_uniqueness;
       ADDRESS_STATUS: return status_expect;
+      ADDRESS_EDGE: return reg_threshold;
       default: return '0;
     endcase
   endfunction
@@ -775,6 +796,10 @@
               config_event(end_time, end_time);
             end
             ADDRESS_STATUS: status_expect &= ~(request.data & 32'h7);
+            ADDRESS_EDGE: begin
+              reg_threshold = threshold_read(request.data);
+              config_event(end_time, end_time);
+            end
             default: ;
           endcase
         end
@@ -846,6 +871,7 @@
       data_busy = 1'b0;
       reg_penalty = PENALTY_RESET;
       reg_uniqueness = UNIQUENESS_RESET;
+      reg_threshold = EDGE_RESET;
       status_expect = '0;
       config_event(hreset_fall_time, 1.0e15);
       hreset_event = event_total - 1;
@@ -924,9 +950,12 @@
       @(negedge hclk);
   endtask
 
+  // Write the threshold only where it differs, so that cases without one run as before
   task automatic write_config(int c, int k);
     ahb_write(ADDRESS_PENALTY, case_penalty[c][k]);
     ahb_write(ADDRESS_UNIQUENESS, case_uniqueness[c][k]);
+    if (reg_threshold != threshold_read(case_threshold[c][k]))
+      ahb_write(ADDRESS_EDGE, case_threshold[c][k]);
   endtask
 
   task automatic check_registers();
@@ -1285,6 +1314,15 @@
     write_config(c, k);
   endtask
 
+  // The threshold alone for the next stripe, once this stripe has taken its own
+  task automatic threshold_after_row4(int stripe, int c, int k);
+    while (!stripe_row4_seen[stripe])
+      @(negedge hclk);
+    while ($realtime < stripe_row4_time[stripe] + 100.0)
+      @(negedge hclk);
+    ahb_write(ADDRESS_EDGE, case_threshold[c][k]);
+  endtask
+
   task automatic drain_outputs();
     int guard;
     guard = 0;
@@ -2346,29 +2384,41 @@
     check_status('0, "widths");
   endtask
 
-  // Penalties at their limits, and the stripe's edges
+  // Penalties at their limits, the stripe's edges, and the edge-aware penalty
   task automatic run_limits();
-    string names [4];
-    int cases [4];
-    int stripes [5];
+    localparam int STRIPES = 10;
+    string names [7];
+    int cases [7];
+    int stripes [STRIPES];
     names[0] = "limits_zero";
     names[1] = "limits_max";
     names[2] = "limits_p1";
     names[3] = "edges";
-    for (int i = 0; i < 4; i++)
+    names[4] = "edge_zero";
+    names[5] = "edge_middle";
+    names[6] = "edge_first";
+    for (int i = 0; i < 7; i++)
       load_case(names[i], cases[i]);
     for (int i = 0; i < 4; i++)
       stripes[i] = new_stripe(cases[i]);
     stripes[4] = new_stripe(cases[3]);
+
+    // Threshold 0, then 48, then 255 and 57 by threshold writes alone
+    stripes[5] = new_stripe(cases[4]);
+    for (int i = 6; i < 9; i++)
+      stripes[i] = new_stripe(cases[5]);
+
+    // Steps above the threshold in the first output column
+    stripes[9] = new_stripe(cases[6]);
     write_config(cases[0], 1);
     check_registers();
     fork
       begin
-        for (int i = 0; i < 5; i++)
+        for (int i = 0; i < STRIPES; i++)
           start_stripe(stripes[i]);
       end
       begin
-        for (int i = 0; i < 5; i++) begin
+        for (int i = 0; i < STRIPES; i++) begin
           if (i == 0)
             dma_stripe(stripes[i]);
           else begin
@@ -2382,6 +2432,16 @@
           write_after_row4(stripes[i], cases[(i < 3) ? i + 1 : 3], (i < 3) ? 1 : 0);
           check_registers();
         end
+        write_after_row4(stripes[4], cases[4], 1);
+        check_registers();
+        write_after_row4(stripes[5], cases[5], 1);
+        check_registers();
+        threshold_after_row4(stripes[6], cases[5], 2);
+        check_registers();
+        threshold_after_row4(stripes[7], cases[5], 3);
+        check_registers();
+        write_after_row4(stripes[8], cases[6], 1);
+        check_registers();
       end
     join
     drain_outputs();
@@ -2301,6 +2355,7 @@
       for (int i = 0; i < 10; i++) begin
         void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_PENALTY, corners[i]));
         void'(ahb_post(KIND_SLAVE, 1'b0, ADDRESS_PENALTY, '0));
+        void'(ahb_post(KIND_SLAVE, 1'b0, ADDRESS_EDGE, '0, 3'd2, CHECK_VALUE, EDGE_RESET));
         void'(ahb_post(KIND_SLAVE, 1'b1, ADDRESS_UNIQUENESS, ~corners[i]));
         void'(ahb_post(KIND_SLAVE, 1'b0, ADDRESS_UNIQUENESS, '0));
       end
@@ -2346,7 +2401,9 @@
                        0.0, 2'b10, random_below(4)));
       end else if (pick < 94) begin
         // Read right after a write of the same register
-        address = (random_below(2) == 0) ? ADDRESS_PENALTY : ADDRESS_UNIQUENESS;
+        address = listed[1 + random_below(3)];
+        if (address == ADDRESS_STATUS)
+          address = ADDRESS_EDGE;
         void'(ahb_post(KIND_SLAVE, 1'b1, address, random_next()));
         void'(ahb_post(KIND_SLAVE, 1'b0, address, '0, 3'd2, CHECK_MODEL, '0, 0.0, 2'b11));
       end else begin
@@ -2368,6 +2425,14 @@
     join
     drain_outputs();
     check_status('0, "registers");
+
+    // Check that hresetn returns a written threshold to 255
+    ahb_write(ADDRESS_EDGE, 32'h0000_005A);
+    ahb_read_value(ADDRESS_EDGE, 32'h0000_005A);
+    hreset_assert();
+    hreset_release($realtime + RESET_LENGTH_NS);
+    ahb_read_value(ADDRESS_EDGE, EDGE_RESET);
+    check_registers();
   endtask
 
   // Main
