Window-edge rejection: testbench

diff --git a/tb/balaton_sgm_tb.sv b/tb/balaton_sgm_tb.sv
index 9183f2a..4d175ab 100644
--- a/tb/balaton_sgm_tb.sv
+++ b/tb/balaton_sgm_tb.sv
@@ -18,6 +18,9 @@ module balaton_sgm_tb;
   localparam bit [31:0] LINE_ERROR = 32'h1;
   localparam bit [31:0] PRED_UNDERRUN = 32'h2;
   localparam bit [31:0] PRED_ERROR = 32'h4;
+  localparam bit [31:0] WINDOW_EDGE = 32'h8;
+  // WINDOW_EDGE is set within 4 hclk cycles of the output beat, and a read samples it a cycle before its end
+  localparam real WINDOW_SETTLE_NS = 100.0;
   localparam real HCLK_NS = 20.0;
   localparam real CONFIG_WINDOW_NS = 400.0;
   localparam real RESET_LENGTH_NS = 80.0;
@@ -263,6 +266,11 @@ module balaton_sgm_tb;
     return base;
   endfunction
 
+  // Winner at either end of its window
+  function automatic bit window_end(int position);
+    return position == 0 || position == WINDOW - 1;
+  endfunction
+
   function automatic int blocks_across(int c);
     return (case_width[c] + 7) / 8;
   endfunction
@@ -287,18 +295,38 @@ module balaton_sgm_tb;
     return store[case_expected[c] + config_index * across * down + (y - 2) * across + (x - 2)][15:0];
   endfunction
 
+  function automatic int pixel_base(int c, int x, int y);
+    return case_late[c][y / 8] ? 0 : window_base(int'(prediction_word(c, x / 8, y / 8)));
+  endfunction
+
   // Expected output word of a configuration, with the invalid flag formed for margin uniqueness
   function automatic bit [15:0] expected_word(int c, int config_index, bit [7:0] uniqueness, int x, int y);
     bit [15:0] word;
     bit row_invalid;
+    int base;
     word = model_word(c, config_index, x, y);
     if (uniqueness != case_uniqueness[c][config_index][7:0]) begin
       row_invalid = case_late[c][y / 8];
-      word[7] = row_invalid || (word[15:8] < uniqueness);
+      base = pixel_base(c, x, y);
+      word[7] = row_invalid || (word[15:8] < uniqueness) || window_end(int'(word[6:0]) - base);
     end
     return word;
   endfunction
 
+  // Whether an output word has its winner at a window end
+  function automatic bit edge_winner(int c, bit [15:0] word, int x, int y);
+    return window_end(int'(word[6:0]) - pixel_base(c, x, y));
+  endfunction
+
+  // Output indices of the edge winners in a configuration of a case
+  function automatic void case_edge_winners(int c, int config_index, ref int found [$]);
+    found.delete();
+    for (int y = 2; y < case_height[c] - 2; y++)
+      for (int x = 2; x < case_width[c] - 2; x++)
+        if (edge_winner(c, model_word(c, config_index, x, y), x, y))
+          found.push_back((y - 2) * (case_width[c] - 4) + (x - 2));
+  endfunction
+
   task automatic load_case(input string name, output int index);
     string path;
     int base;
@@ -329,7 +357,7 @@ module balaton_sgm_tb;
     width = int'(store[base + 1]);
     height = int'(store[base + 2]);
     configs = int'(store[base + 5]);
-    if (width < 16 || width > 512 || height < 6 || height > 256 || configs < 2 || configs > CONFIG_LIMIT
+    if (width < 16 || width > 512 || height < 5 || height > 256 || configs < 2 || configs > CONFIG_LIMIT
         || (words == 2 && configs != 2)) begin
       fail($sformatf("case %s: header out of range (X %0d, Y %0d, %0d configurations)", name, width, height, configs));
       verdict();
@@ -370,7 +398,8 @@ module balaton_sgm_tb;
           word = model_word(index, k, x, y);
           row_invalid = case_late[index][y / 8];
           base_value = row_invalid ? 0 : window_base(int'(prediction_word(index, x / 8, y / 8)));
-          if (word[7] != (row_invalid || word[15:8] < case_uniqueness[index][k][7:0])
+          if (word[7] != (row_invalid || word[15:8] < case_uniqueness[index][k][7:0]
+                          || window_end(int'(word[6:0]) - base_value))
               || int'(word[6:0]) < base_value || int'(word[6:0]) >= base_value + WINDOW) begin
             problems++;
             if (problems <= 3)
@@ -392,6 +421,56 @@ module balaton_sgm_tb;
   bit [31:0] reg_threshold = EDGE_RESET;
   bit [31:0] status_expect = '0;
 
+  // Window-edge flag of the pixel side and the STATUS bit that it sets. An
+  // edge winner near hresetn may be lost, so the bit may then read either way.
+  localparam int FLAG_CLEAR = 0;
+  localparam int FLAG_SET = 1;
+  localparam int FLAG_EITHER = 2;
+
+  bit      frame_rejected = 1'b0;
+  int      window_state = FLAG_CLEAR;
+  realtime window_set_time = 0.0;
+  realtime window_hold_until = 0.0;
+  int      edge_winners_seen = 0;
+
+  function automatic void window_frame_start();
+    frame_rejected = 1'b0;
+  endfunction
+
+  function automatic void window_event(realtime at);
+    edge_winners_seen++;
+    if (at < window_hold_until) begin
+      if (window_state == FLAG_CLEAR) begin
+        window_state = FLAG_EITHER;
+        window_set_time = at;
+      end
+    end else if (!frame_rejected) begin
+      frame_rejected = 1'b1;
+      if (window_state != FLAG_SET)
+        window_set_time = at;
+      window_state = FLAG_SET;
+    end
+  endfunction
+
+  // Expected bit 3 of a STATUS read that ended at end_time, where seen is the bit read
+  function automatic bit window_bit(realtime end_time, bit seen);
+    if (window_state == FLAG_CLEAR)
+      return 1'b0;
+    if (end_time < window_set_time + WINDOW_SETTLE_NS)
+      return seen;
+    if (window_state == FLAG_EITHER)
+      window_state = seen ? FLAG_SET : FLAG_CLEAR;
+    return window_state == FLAG_SET;
+  endfunction
+
+  // A clear wins only once the event has crossed
+  function automatic void window_clear(realtime end_time);
+    if (window_state != FLAG_CLEAR && end_time < window_set_time + WINDOW_SETTLE_NS)
+      window_state = FLAG_EITHER;
+    else
+      window_state = FLAG_CLEAR;
+  endfunction
+
   // Each event gives the register state after it. A stripe may use the state
   // of any event that lies in the window before its row-4 beat.
   localparam int EVENT_LIMIT = 8192;
@@ -585,6 +664,8 @@ module balaton_sgm_tb;
     want_last = (beat.x == case_width[c] - 3);
     want_user[0] = (beat.x == 2 && beat.y == 2);
     want_user[1] = want_user[0] && case_frame[c];
+    if (want_user[1])
+      window_frame_start();
     if (last != want_last || user != want_user)
       fail($sformatf("stripe %0d (%s) pixel (%0d, %0d): tlast %0d tuser %0d, expected tlast %0d tuser %0d",
                      stripe, case_name[c], beat.x, beat.y, last, user, want_last, want_user));
@@ -593,6 +674,8 @@ module balaton_sgm_tb;
         fail($sformatf("stripe %0d (%s) pixel (%0d, %0d) of an invalid block row: %04h, expected the invalid flag and base 0",
                        stripe, case_name[c], beat.x, beat.y, data));
         stripe_failed[stripe]++;
+      end else if (window_end(int'(data[6:0]))) begin
+        window_event(edge_time(edge_number));
       end
     end else begin
       if (!stripe_resolved[stripe])
@@ -617,6 +700,8 @@ module balaton_sgm_tb;
           if (choice_alive[stripe][i] && expected_word(c, choice_config[stripe][i], choice_uniqueness[stripe][i], beat.x, beat.y) != data)
             choice_alive[stripe][i] = 1'b0;
         end
+        if (edge_winner(c, data, beat.x, beat.y))
+          window_event(edge_time(edge_number));
       end
     end
     stripe_checked[stripe]++;
@@ -812,7 +897,11 @@ module balaton_sgm_tb;
               reg_uniqueness = uniqueness_read(request.data);
               config_event(end_time, end_time);
             end
-            ADDRESS_STATUS: status_expect &= ~(request.data & 32'h7);
+            ADDRESS_STATUS: begin
+              status_expect &= ~(request.data & 32'h7);
+              if (request.data[3])
+                window_clear(end_time);
+            end
             ADDRESS_EDGE: begin
               reg_threshold = threshold_read(request.data);
               config_event(end_time, end_time);
@@ -825,6 +914,8 @@ module balaton_sgm_tb;
         if (data_waits != 1)
           fail($sformatf("read of %03h had %0d wait states, expected 1", request.address, data_waits));
         want = (request.check == CHECK_VALUE) ? request.value : register_value(request.address, request.size);
+        if (request.check == CHECK_MODEL && request.address == ADDRESS_STATUS && request.size == 3'd2)
+          want[3] = window_bit(end_time, rdata_seen[3]);
         if (request.check != CHECK_NONE && rdata_seen != want)
           fail($sformatf("read of %03h (size %0d): %08h, expected %08h", request.address, request.size, rdata_seen, want));
       end
@@ -890,6 +981,7 @@ module balaton_sgm_tb;
       reg_uniqueness = UNIQUENESS_RESET;
       reg_threshold = EDGE_RESET;
       status_expect = '0;
+      window_state = FLAG_CLEAR;
       config_event(hreset_fall_time, 1.0e15);
       hreset_event = event_total - 1;
     end
@@ -899,6 +991,7 @@ module balaton_sgm_tb;
         hresetn = 1'b1;
         hreset_release_at = -1.0;
         hreset_release_time = $realtime;
+        window_hold_until = $realtime + 4.0 * period_ns;
         if (hreset_event >= 0)
           event_firm[hreset_event] = $realtime;
       end
@@ -983,11 +1076,17 @@ module balaton_sgm_tb;
     ahb_read(ADDRESS_EDGE);
   endtask
 
-  // Read STATUS once its events have crossed, then clear it
-  task automatic check_status(bit [31:0] expected, string what);
+  // Read STATUS once its events have crossed, then clear it. Bit 3 follows
+  // the bench's window-edge model unless window_expected gives it.
+  task automatic check_status(bit [31:0] expected, string what, int window_expected = -1);
     bit [31:0] value;
+    bit window_model;
     #(600.0);
     ahb_read_back(ADDRESS_STATUS, value);
+    window_model = window_bit($realtime, value[3]);
+    if (window_expected >= 0 && window_model != window_expected[0])
+      fail($sformatf("%s: the bench's window-edge model gives bit 3 as %0d, the case as %0d", what, window_model, window_expected));
+    expected[3] = (window_expected >= 0) ? window_expected[0] : window_model;
     if (value != expected)
       fail($sformatf("%s: STATUS %08h, expected %08h", what, value, expected));
     else
@@ -1006,6 +1105,9 @@ module balaton_sgm_tb;
 
   task automatic hreset_assert();
     hresetn = 1'b0;
+    frame_rejected = 1'b0;
+    window_state = FLAG_CLEAR;
+    window_hold_until = 1.0e15;
     hreset_fell = 1'b1;
     hreset_fall_time = $realtime;
   endtask
@@ -1019,6 +1121,7 @@ module balaton_sgm_tb;
 
   task automatic pix_reset_assert();
     pix_rst_n = 1'b0;
+    frame_rejected = 1'b0;
     pix_abort = 1'b1;
     foreach (expect_queue[i])
       stripe_expected[expect_queue[i].stripe]--;
@@ -1075,6 +1178,9 @@ module balaton_sgm_tb;
   int plan_error_column = 0;
   int plan_stop_line = -1;
   int plan_stop_column = 0;
+  int plan_pause_row = -1;
+  int plan_pause_column = 0;
+  int plan_pause_cycles = 0;
   longint  error_edge = 0;
   realtime error_time = 0.0;
 
@@ -1104,6 +1210,9 @@ module balaton_sgm_tb;
     plan_error_column = 0;
     plan_stop_line = -1;
     plan_stop_column = 0;
+    plan_pause_row = -1;
+    plan_pause_column = 0;
+    plan_pause_cycles = 0;
     dma_gap_percent = 0;
     dma_pace = 0;
     dma_pace_row = 1;
@@ -1174,6 +1283,9 @@ module balaton_sgm_tb;
           repeat (random_range(1, plan_gap_longest))
             pixel_idle();
         end
+        if (row == plan_pause_row && column == plan_pause_column)
+          repeat (plan_pause_cycles)
+            pixel_idle();
         data = (column < width) ? pixel_word(c, column, row) : 16'(random_next());
         user = (row == 0 && column == 0) ? {case_frame[c], 1'b1} : 2'b00;
         pixel_beat(data, column == length - 1, user);
@@ -2987,6 +3099,368 @@ module balaton_sgm_tb;
     check_registers();
   endtask
 
+  // Send one stripe of a case and its predictions, then check STATUS
+  task automatic window_stripe(int c, int lead, bit window_expected, string what, bit [31:0] expected = '0);
+    int stripe;
+    stripe = new_stripe(c);
+    fork
+      begin
+        repeat (lead)
+          pixel_idle();
+        start_stripe(stripe);
+      end
+      dma_after_start(stripe);
+    join
+    drain_outputs();
+    check_status(expected, what, window_expected);
+  endtask
+
+  // Send the first four lines of a frame-start stripe, which give no output pixel
+  task automatic window_short_stripe(int c, string what);
+    int stripe;
+    stripe = new_stripe(c);
+    plan_rows = 4;
+    fork
+      start_stripe(stripe);
+      dma_after_start(stripe);
+    join
+    plan_defaults();
+    drain_outputs();
+    check_status('0, what, 0);
+  endtask
+
+  // Window-edge winners and their per-frame STATUS bit
+  task automatic run_window_edge();
+    int pair;
+    int many;
+    int later;
+    int late;
+    int first;
+    int top;
+    int found [$];
+    int toggle_offset;
+    bit top_reached;
+    load_case("window_pair", pair);
+    load_case("edges", many);
+    load_case("config", later);
+    load_case("window_late", late);
+    load_case("window_first", first);
+    load_case("window_top", top);
+    plan_defaults();
+
+    // Hold the cases to what the checks below need
+    for (int k = 0; k < 2; k++) begin
+      case_edge_winners(pair, k, found);
+      if (found.size() != 2 || found[1] != found[0] + 1 || (found[0] + 1) % (case_width[pair] - 4) == 0)
+        fail($sformatf("case %s, configuration %0d: edge winners %p, expected two adjacent ones", case_name[pair], k, found));
+      case_edge_winners(later, k, found);
+      if (found.size() == 0)
+        fail($sformatf("case %s, configuration %0d: no edge winner", case_name[later], k));
+      case_edge_winners(many, k, found);
+      if (found.size() < 10)
+        fail($sformatf("case %s, configuration %0d: %0d edge winners, expected many", case_name[many], k, found.size()));
+      case_edge_winners(late, k, found);
+      if (found.size() == 0 || case_late[late] != 32'h1 || case_height[late] > 10)
+        fail($sformatf("case %s, configuration %0d: expected edge winners in a late block row 0 only", case_name[late], k));
+      case_edge_winners(first, k, found);
+      if (found.size() == 0 || found[0] != 0)
+        fail($sformatf("case %s, configuration %0d: no edge winner on the first beat", case_name[first], k));
+    end
+    top_reached = 1'b0;
+    for (int y = 2; y < case_height[top] - 2; y++)
+      for (int x = 2; x < case_width[top] - 2; x++)
+        if (model_word(top, 0, x, y)[6:0] == 7'd127)
+          top_reached = 1'b1;
+    if (!top_reached)
+      fail($sformatf("case %s: no winner at disparity 127", case_name[top]));
+    if (case_height[pair] > 8)
+      fail($sformatf("case %s: four lines of it must hold its whole first block row", case_name[pair]));
+    if (!case_frame[pair] || !case_frame[many] || case_frame[later] || !case_frame[late] || !case_frame[first] || !case_frame[top])
+      fail("the window-edge cases do not start and continue frames as the checks need");
+
+    // Find the edge at which the first edge winner of the pair toggles the crossing
+    case_edge_winners(pair, 0, found);
+    toggle_offset = (found[0] / (case_width[pair] - 4) + 4) * (case_width[pair] + 32)
+                  + found[0] % (case_width[pair] - 4) + 4 + LATENCY - 1;
+
+    // Sweep the two adjacent edge winners across the phases of hclk
+    for (int round = 0; round < 12; round++) begin
+      real target;
+      real phase;
+      real best_distance;
+      int lead;
+      target = HCLK_NS * (real'(round) + 0.5) / 12.0;
+      best_distance = HCLK_NS;
+      lead = 0;
+      @(negedge pix_clk);
+      for (int trial = 0; trial < 64; trial++) begin
+        real distance;
+        phase = edge_time(edge_count + 2 + trial + toggle_offset) - hclk_posedge_time;
+        phase = phase - HCLK_NS * $floor(phase / HCLK_NS);
+        distance = (phase > target) ? phase - target : target - phase;
+        if (distance > HCLK_NS / 2.0)
+          distance = HCLK_NS - distance;
+        if (distance < best_distance) begin
+          best_distance = distance;
+          lead = trial;
+        end
+      end
+      phase = edge_time(edge_count + 2 + lead + toggle_offset) - hclk_posedge_time;
+      phase = phase - HCLK_NS * $floor(phase / HCLK_NS);
+      window_stripe(pair, lead, 1'b1, $sformatf("two adjacent edge winners, crossing toggled %0.1f ns after an hclk edge", phase));
+    end
+
+    // Sweep clearing writes across the first edge winner of a frame
+    begin
+      realtime delta [$];
+      bit kept [$];
+      realtime first_clear;
+      realtime last_set;
+      first_clear = 1.0e9;
+      last_set = -1.0e9;
+      for (int offset = -3; offset <= 10; offset++) begin
+        int stripe;
+        int id;
+        realtime event_at;
+        realtime first_bus_edge;
+        bit [31:0] value;
+        stripe = new_stripe(pair);
+        @(negedge pix_clk);
+        event_at = edge_time(edge_count + 2 + toggle_offset + 1);
+        first_bus_edge = hclk_posedge_time;
+        while (first_bus_edge < event_at)
+          first_bus_edge += HCLK_NS;
+        id = ahb_post(KIND_SLAVE, 1'b1, ADDRESS_STATUS, WINDOW_EDGE, 3'd2, CHECK_MODEL, '0,
+                      first_bus_edge + real'(offset - 1) * HCLK_NS - 1.0);
+        fork
+          start_stripe(stripe);
+          dma_after_start(stripe);
+        join
+        drain_outputs();
+        ahb_wait(id);
+        #(800.0);
+        ahb_read_back(ADDRESS_STATUS, value);
+        delta.push_back(ahb_end_time[id] - event_at);
+        kept.push_back(value[3]);
+        if ((value & ~WINDOW_EDGE) != 0)
+          fail($sformatf("WINDOW_EDGE trial: STATUS %08h has other bits set", value));
+        if (value != 0) begin
+          ahb_write(ADDRESS_STATUS, value);
+          ahb_read_value(ADDRESS_STATUS, '0);
+        end
+      end
+      for (int i = 0; i < delta.size(); i++) begin
+        if (delta[i] < 0.0 && !kept[i])
+          fail($sformatf("WINDOW_EDGE: a clear %0.1f ns before the edge winner lost it", -delta[i]));
+        if (delta[i] > WINDOW_SETTLE_NS && kept[i])
+          fail($sformatf("WINDOW_EDGE: a clear %0.1f ns after the edge winner left the bit set", delta[i]));
+        if (kept[i] && delta[i] > last_set)
+          last_set = delta[i];
+        if (!kept[i] && delta[i] < first_clear)
+          first_clear = delta[i];
+      end
+      if (last_set > first_clear)
+        fail($sformatf("WINDOW_EDGE: the bit stays set for a clear %0.1f ns after the edge winner but not for one %0.1f ns after it",
+                       last_set, first_clear));
+      note($sformatf("WINDOW_EDGE: set for clears up to %0.1f ns after the edge winner, cleared from %0.1f ns on", last_set, first_clear));
+    end
+
+    // Every output line begins with an edge winner at x = 2, so only a stripe
+    // that ends before its first output pixel has none.
+    window_short_stripe(pair, "frame-start stripe of four lines, without edge winners");
+
+    // Many in one frame, more later in the same frame, then the next frame
+    window_stripe(many, 0, 1'b1, "frame with many edge winners");
+    window_stripe(later, 0, 1'b0, "edge winners later in the same frame, after a clear");
+    window_stripe(many, 0, 1'b1, "edge winners in the next frame");
+
+    // Each reset alone in mid-frame clears the pixel side's flag
+    window_stripe(later, 0, 1'b0, "same frame before a pixel reset");
+    pix_reset_pulse();
+    window_stripe(later, 0, 1'b1, "same frame after a pixel reset");
+    window_stripe(later, 0, 1'b0, "same frame, second stripe after the pixel reset");
+    #(100.0);
+    while (near_edge($realtime))
+      #(0.37);
+    hreset_assert();
+    hreset_release($realtime + RESET_LENGTH_NS);
+    ahb_read_value(ADDRESS_STATUS, '0);
+    window_stripe(later, 0, 1'b1, "same frame after a register reset");
+
+    // Edge winners that other terms make invalid
+    ahb_write(ADDRESS_UNIQUENESS, 32'h0000_00FF);
+    window_stripe(pair, 0, 1'b1, "edge winners below the uniqueness margin");
+    ahb_write(ADDRESS_UNIQUENESS, UNIQUENESS_RESET);
+    window_stripe(late, 0, 1'b1, "edge winners in an invalid block row only", PRED_UNDERRUN);
+
+    // An edge winner on the first beat of a frame, after a frame with edge winners
+    window_stripe(many, 0, 1'b1, "frame with edge winners before one that starts with an edge winner");
+    write_config(first, 1);
+    window_stripe(first, 0, 1'b1, "edge winner on the first beat of a frame");
+
+    // A clearing write in a pause after the first beat of a frame holds for the rest of the frame
+    begin
+      int stripe;
+      stripe = new_stripe(first);
+      plan_pause_row = 4;
+      plan_pause_column = 5;
+      plan_pause_cycles = 150;
+      fork
+        start_stripe(stripe);
+        dma_after_start(stripe);
+        begin
+          while (stripe_checked[stripe] < 1)
+            @(negedge hclk);
+          #(300.0);
+          ahb_write(ADDRESS_STATUS, WINDOW_EDGE);
+        end
+      join
+      plan_defaults();
+      drain_outputs();
+      check_status('0, "clearing write in a pause after the first beat of a frame", 0);
+    end
+
+    // The winner registers keep the last pixel of that stripe across a register reset
+    #(100.0);
+    while (near_edge($realtime))
+      #(0.37);
+    hreset_assert();
+    hreset_release($realtime + RESET_LENGTH_NS);
+    window_short_stripe(pair, "frame-start stripe of four lines after a register reset");
+
+    // Disparity 127 at the top base is an edge winner
+    window_stripe(top, 0, 1'b1, "winners at disparity 127 in windows at the top base");
+    note($sformatf("%0d edge winners seen", edge_winners_seen));
+  endtask
+
+  // Window-edge flag behind a status word
+
+  localparam int BEHIND_TRIES = 6;
+  localparam int BEHIND_GAPS = 9;
+
+  // A frame-start stripe of narrow cut after pixel (2, 2), its only output
+  // pixel and an edge winner, by a stripe start without s_pix_tlast g idle
+  // cycles after column 4 of input row 4. Its LINE_ERROR takes the status
+  // crossing 0 to 8 pix_clk edges before the edge winner does. Each try
+  // starts after a pixel reset and a lead of 0 to 39 idle cycles, so that the
+  // output beat falls at a random phase of hclk.
+  task automatic run_window_edge_behind_word();
+    int c;
+    bit taken;
+    load_case("narrow", c);
+
+    // Hold the case to what the checks below need
+    if (!case_frame[c] || case_width[c] != 16 || window_base(int'(prediction_word(c, 0, 0))) != 0
+        || !model_word(c, 0, 2, 2)[7] || !edge_winner(c, model_word(c, 0, 2, 2), 2, 2))
+      fail($sformatf("case %s: expected a frame start of 16 columns whose pixel (2, 2) is an edge winner at base 0",
+                     case_name[c]));
+    write_config(c, 0);
+    #(CONFIG_WINDOW_NS);
+
+    for (int gap = 0; gap < BEHIND_GAPS; gap++) begin
+      int kept;
+      kept = 0;
+      for (int trial = 0; trial < BEHIND_TRIES; trial++) begin
+        int        stripe;
+        int        id;
+        longint    output_edge;
+        realtime   output_at;
+        realtime   read_end;
+        realtime   phase;
+        bit        second_started;
+        bit [15:0] data;
+        bit [1:0]  user;
+        bit [31:0] value;
+        plan_defaults();
+        ahb_drain();
+
+        // Start the reset after a rising edge, clear of the falling edge at which the monitor samples
+        @(posedge pix_clk);
+        #(1.0);
+        pix_reset_pulse();
+        repeat (random_below(40))
+          pixel_idle();
+
+        // Send rows 0 to 3 and row 4 up to column 4, then the next stripe's
+        // first beat, and the block row 0 of both stripes with every base 0
+        stripe = new_stripe(c);
+        plan_stop_line = 4;
+        plan_stop_column = 5;
+        second_started = 1'b0;
+        fork
+          begin
+            start_stripe(stripe);
+            output_edge = edge_count + 1 + LATENCY;
+            output_at = edge_time(output_edge);
+            phase = output_at - hclk_posedge_time;
+            phase -= HCLK_NS * $floor(phase / HCLK_NS);
+
+            // Read STATUS with a data phase that ends at the first hclk edge
+            // at least 5 hclk cycles after the output beat of (2, 2)
+            read_end = hclk_posedge_time;
+            while (read_end < output_at + 5.0 * HCLK_NS - 0.001)
+              read_end += HCLK_NS;
+            id = ahb_post(KIND_SLAVE, 1'b0, ADDRESS_STATUS, '0, 3'd2, CHECK_NONE, '0, read_end - 2.0 * HCLK_NS - 1.0);
+            repeat (gap)
+              pixel_idle();
+            pixel_beat(16'(random_next()), 1'b0, 2'b01);
+            second_started = 1'b1;
+            pixel_idle();
+
+            // Check the output beat of (2, 2): invalid, a winner at a window end of base 0, and the frame start
+            while (edge_count + 1 < output_edge)
+              @(negedge pix_clk);
+            data = m_dsp_tdata;
+            user = m_dsp_tuser;
+            if (!m_dsp_tvalid || !data[7] || !window_end(int'(data[6:0])) || user != 2'b11)
+              fail($sformatf("WINDOW_EDGE behind LINE_ERROR, g %0d, try %0d: output beat of (2, 2) valid %0d data %04h tuser %0d, expected an invalid edge winner with tuser 3",
+                             gap, trial, m_dsp_tvalid, data, user));
+          end
+          begin
+            wait_started(stripe);
+            for (int j = 0; j < blocks_across(c); j++)
+              dma_beat(8'd0, j == 0, j == blocks_across(c) - 1, taken);
+            dma_idle();
+            while (!second_started)
+              dma_idle();
+            for (int j = 0; j < blocks_across(c); j++)
+              dma_beat(8'd0, j == 0, j == blocks_across(c) - 1, taken);
+            dma_idle();
+          end
+        join
+        plan_defaults();
+
+        // Judge WINDOW_EDGE at the timed read, then both bits once every event has crossed
+        ahb_wait(id);
+        value = ahb_read_data[id];
+        if (ahb_end_time[id] < read_end - 0.001 || ahb_end_time[id] > read_end + 0.001)
+          fail($sformatf("WINDOW_EDGE behind LINE_ERROR, g %0d, try %0d: the STATUS read ended %0.2f ns after the output beat, planned %0.2f ns",
+                         gap, trial, ahb_end_time[id] - output_at, read_end - output_at));
+        if (value[3])
+          kept++;
+        else
+          fail($sformatf("WINDOW_EDGE behind LINE_ERROR, g %0d, try %0d, output beat %0.2f ns after an hclk edge: STATUS %08h at a read that ended %0.2f ns after it, WINDOW_EDGE clear",
+                         gap, trial, phase, value, ahb_end_time[id] - output_at));
+        #(20.0 * HCLK_NS);
+        ahb_read_back(ADDRESS_STATUS, value);
+        if (value != (LINE_ERROR | WINDOW_EDGE))
+          fail($sformatf("WINDOW_EDGE behind LINE_ERROR, g %0d, try %0d: STATUS %08h 20 hclk cycles later, expected %08h",
+                         gap, trial, value, LINE_ERROR | WINDOW_EDGE));
+        if (value != 0) begin
+          ahb_write(ADDRESS_STATUS, value);
+          ahb_read_value(ADDRESS_STATUS, '0);
+        end
+      end
+      note($sformatf("WINDOW_EDGE behind LINE_ERROR, g %0d: set at the read 5 hclk cycles after the edge winner in %0d of %0d tries",
+                     gap, kept, BEHIND_TRIES));
+    end
+
+    // End with a pixel reset, since the last try leaves a stripe open
+    @(posedge pix_clk);
+    #(1.0);
+    pix_reset_pulse();
+  endtask
+
   // Main
 
   initial begin
@@ -3019,7 +3493,11 @@ module balaton_sgm_tb;
       "h_reset_even": run_h_reset_even();
       "both_resets": run_both_resets();
       "config_phase": run_config_phase();
-      "w1c": run_w1c();
+      "w1c": begin
+        run_w1c();
+        run_window_edge();
+        run_window_edge_behind_word();
+      end
       "errors": run_errors();
       "widths": run_widths();
       "limits": run_limits();
