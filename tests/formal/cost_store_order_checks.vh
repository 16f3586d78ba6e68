// Access-order checks of the cost-store proof

  // The proof script joins these wires to the stream input's and the
  // aggregator's own signals
  wire       beat_valid;
  wire       beat_stripe_start;
  wire       beat_last;
  wire       take_beat;
  wire       running;
  wire       first_line;
  wire [8:0] col_count;
  wire [8:0] width_last;
  wire [2:0] row_count;
  wire       s0_valid;
  wire       s1_valid;
  wire       s3_valid;
  wire       s5_valid;
  wire [8:0] s0_col;
  wire [8:0] s1_col;
  wire       s0_last;
  wire       s1_last;
  wire       s0_row_out;
  wire       s1_row_out;
  wire       s0_row_first;
  wire       s1_row_first;
  wire       s2_out;
  wire       s2_first_row;
  wire       s2_first_col;
  wire       s2_last_col;
  wire       s3_out;
  wire       s4_out;
  wire       s5_out;
  wire       s6_out;
  wire [8:0] s3_col;
  wire [8:0] s4_col;
  wire [8:0] s5_col;
  wire [8:0] s6_col;
  wire       s3_first_row;
  wire       s4_first_row;
  wire       s5_first_row;
  wire       s3_first_col;
  wire       s4_first_col;
  wire       s5_first_col;
  wire       s3_last_col;
  wire       s4_last_col;
  wire       s5_last_col;

`ifdef COST_STORE_REACH
  // flag every tagged word, so that a path that reads one fails
  assign s5_upper_left = {PATH_WORD{upper_left_tag}};
  assign s5_up = {PATH_WORD{up_tag}};
  assign s5_upper_right = {PATH_WORD{upper_right_tag}};
`else
  // flag a tagged word that was not read clean by both stores
  assign s5_upper_left = {PATH_WORD{upper_left_tag && !upper_left_ok}};
  assign s5_up = {PATH_WORD{up_tag && !up_ok}};
  assign s5_upper_right = {PATH_WORD{upper_right_tag && !upper_right_ok}};
`endif

  // Ghost record of each accepted beat: column, late row (row 5 on), output
  // row (row 4 on), first output row, last column, stripe start, row 1 on,
  // stripe width, and the result of its read (from stage 3 on)
  localparam REC = 25;
  localparam COL = 0;
  localparam LATE = 9;
  localparam ROW_OUT = 10;
  localparam FIRST = 11;
  localparam LAST = 12;
  localparam START = 13;
  localparam ROW1 = 14;
  localparam WIDTH = 15;
  localparam OK = 24;

  wire       accept = beat_valid && take_beat;
  wire       late_now = running && !first_line && row_count == 3'd5;
  wire       row_out_now = row_count >= 3'd4;
  wire       first_now = row_count == 3'd4;

  wire [REC-1:0] accept_record = {1'b0, width_last, !beat_stripe_start && !first_line, beat_stripe_start,
                                  beat_last, !beat_stripe_start && first_now, !beat_stripe_start && row_out_now,
                                  !beat_stripe_start && late_now, beat_stripe_start ? 9'd0 : col_count};
  wire [REC-1:0] stream_record = {1'b0, width_last, !first_line, 1'b0, 1'b0, first_now, row_out_now, late_now,
                                  col_count};

  // move the records along with the valid chain
  reg [8*REC-1:0] records;
  reg [7:0]       record_valid = 8'd0;
  reg [REC-1:0]   passed;
  reg [REC-1:0]   passed_2;
  reg             passed_known = 1'b0;
  reg             passed_known_2 = 1'b0;
  reg [REC-1:0]   passed_out;
  reg             passed_out_known = 1'b0;
  reg [REC-1:0]   stage4_last;
  reg [REC-1:0]   stage4_last_2;
  reg             stage4_known = 1'b0;
  reg             stage4_known_2 = 1'b0;
  reg             stage4_live = 1'b0;
  reg             stage4_live_2 = 1'b0;
  reg [REC-1:0]   stage5_before;
  reg [REC-1:0]   stage5_before_2;
  reg             stage5_known = 1'b0;
  reg             stage5_known_2 = 1'b0;

  wire [REC-1:0] record_2 = records[2*REC +: REC];
  wire [REC-1:0] record_3 = records[3*REC +: REC];
  wire [REC-1:0] record_4 = records[4*REC +: REC];
  wire [REC-1:0] record_5 = records[5*REC +: REC];
  wire [REC-1:0] record_7 = records[7*REC +: REC];

  wire record_7_out = record_7[ROW_OUT] && record_7[COL +: 9] >= 9'd4 && !record_7[START];

  always @(posedge pix_clk) begin
    if (!rst_n) begin
      record_valid <= 8'd0;
      stage4_live <= 1'b0;
      stage4_live_2 <= 1'b0;
    end else begin
      record_valid <= {record_valid[6:0], accept};
      if (record_valid[4]) begin
        stage4_live <= 1'b1;
        stage4_live_2 <= stage4_live;
      end
    end
    records <= {records[7*REC-1:3*REC], read_result, record_2[REC-2:0], records[2*REC-1:0], accept_record};
    if (rst_n && record_valid[7]) begin
      passed <= record_7;
      passed_2 <= passed;
      passed_known <= 1'b1;
      passed_known_2 <= passed_known;
      if (record_7_out) begin
        passed_out <= record_7;
        passed_out_known <= 1'b1;
      end
    end
    if (rst_n && record_valid[4]) begin
      stage4_last <= record_4;
      stage4_last_2 <= stage4_last;
      stage4_known <= 1'b1;
      stage4_known_2 <= stage4_known;
      stage5_before <= stage4_last;
      stage5_before_2 <= stage4_last_2;
      stage5_known <= stage4_known;
      stage5_known_2 <= stage4_known_2;
    end
  end

  // Chain of elements, newest first: the stream input, stages 0 to 7 and
  // the last two beats that left stage 7. Find for each element the nearest
  // and second nearest valid older element, and whether that one is past
  // stage 4 (element 6 on).
  wire [11*REC-1:0] element = {passed_2, passed, records, stream_record};
  wire [10:0]       element_valid = {passed_known_2, passed_known, record_valid, running};

  wire [11*REC-1:0] near;
  wire [11*REC-1:0] near_2;
  wire [10:0]       near_ok;
  wire [10:0]       near_ok_2;
  wire [10:0]       near_far;
  wire [10:0]       near_far_2;

  assign near[10*REC +: REC] = {REC{1'b0}};
  assign near_2[10*REC +: REC] = {REC{1'b0}};
  assign near_ok[10] = 1'b0;
  assign near_ok_2[10] = 1'b0;
  assign near_far[10] = 1'b0;
  assign near_far_2[10] = 1'b0;

  genvar i;
  generate
    for (i = 0; i < 10; i = i + 1) begin : g_near
      wire older_valid = element_valid[i+1];
      assign near[i*REC +: REC] = older_valid ? element[(i+1)*REC +: REC] : near[(i+1)*REC +: REC];
      assign near_2[i*REC +: REC] = older_valid ? near[(i+1)*REC +: REC] : near_2[(i+1)*REC +: REC];
      assign near_ok[i] = older_valid || near_ok[i+1];
      assign near_ok_2[i] = older_valid ? near_ok[i+1] : near_ok_2[i+1];
      assign near_far[i] = older_valid ? (i + 1 >= 6) : near_far[i+1];
      assign near_far_2[i] = older_valid ? near_far[i+1] : near_far_2[i+1];
    end
  endgenerate

  // Each element follows the previous beat of its row, or the last beat of
  // the row above at column 0
  generate
    for (i = 0; i < 10; i = i + 1) begin : g_chain
      wire [REC-1:0] self = element[i*REC +: REC];
      wire [REC-1:0] older = near[i*REC +: REC];
      wire           follows = element_valid[i] && !self[START];

      always @* begin
        assert (!(follows && self[COL +: 9] != 9'd0)
                || (near_ok[i] && older[COL +: 9] == self[COL +: 9] - 9'd1 && older[LATE] == self[LATE]
                    && older[ROW_OUT] == self[ROW_OUT] && older[FIRST] == self[FIRST] && older[ROW1] == self[ROW1]
                    && (!self[ROW1] || older[WIDTH +: 9] == self[WIDTH +: 9])));
        assert (!(follows && self[COL +: 9] == 9'd0)
                || (self[ROW1] && near_ok[i] && older[COL +: 9] == self[WIDTH +: 9] && older[LAST]
                    && (!self[LATE] || (older[ROW_OUT] && older[ROW1] && older[WIDTH +: 9] == self[WIDTH +: 9]))));
      end
    end

    for (i = 1; i < 11; i = i + 1) begin : g_record
      wire [REC-1:0] self = element[i*REC +: REC];

      always @* begin
        assert (!(element_valid[i] && self[ROW1])
                || (self[WIDTH +: 9] >= 9'd15 && self[COL +: 9] <= self[WIDTH +: 9]
                    && self[LAST] == (self[COL +: 9] == self[WIDTH +: 9])));
        assert (!(element_valid[i] && self[LATE]) || (self[ROW1] && self[ROW_OUT] && !self[FIRST] && !self[START]));
        assert (!(element_valid[i] && self[FIRST]) || (self[ROW1] && self[ROW_OUT] && !self[LATE]));
        assert (!(element_valid[i] && self[START])
                || (self[COL +: 9] == 9'd0 && !self[ROW1] && !self[LATE] && !self[ROW_OUT] && !self[FIRST]));
        assert (!(element_valid[i] && self[ROW_OUT]) || self[ROW1]);
      end
    end

    // an element at stage 4 or newer whose older beats have passed stage 4
    for (i = 0; i < 6; i = i + 1) begin : g_stage4
      wire [REC-1:0] self = element[i*REC +: REC];
      wire           follows = element_valid[i] && !self[START];

      always @* begin
        assert (!(follows && self[COL +: 9] != 9'd0 && near_ok[i] && near_far[i]) || stage4_live);
        assert (!(follows && self[COL +: 9] >= 9'd2 && near_ok_2[i] && near_far_2[i])
                || (stage4_live && (!near_far[i] || stage4_live_2)));
      end
    end
  endgenerate

  // stream input
  always @* begin
    assert (!(running && !first_line) || (width_last >= 9'd15 && col_count <= width_last));
    assert (!running || first_line == (row_count == 3'd0));
    assert (row_count <= 3'd5);
  end

  // stage registers against the records
  always @* begin
    assert (!rst_n || record_valid[5:0] == {s5_valid, s4_valid, s3_valid, s2_valid, s1_valid, s0_valid});
    assert (!(rst_n && record_valid[0]) || (s0_col == records[0 +: 9] && s0_last == records[LAST]
                                            && s0_row_first == records[FIRST] && s0_row_out == records[ROW_OUT]));
    assert (!(rst_n && record_valid[1]) || (s1_col == records[REC +: 9] && s1_last == records[REC+LAST]
                                            && s1_row_first == records[REC+FIRST] && s1_row_out == records[REC+ROW_OUT]));
    assert (!(rst_n && record_valid[2]) || (s2_col + 9'd2 == record_2[COL +: 9] && s2_first_row == record_2[FIRST]
                                            && s2_first_col == (record_2[COL +: 9] == 9'd4) && s2_last_col == record_2[LAST]));
  end

  generate
    for (i = 2; i < 8; i = i + 1) begin : g_out
      wire [REC-1:0] self = records[i*REC +: REC];
      wire           stage_out = i == 2 ? s2_out : i == 3 ? s3_out : i == 4 ? s4_out : i == 5 ? s5_out
                               : i == 6 ? s6_out : s7_out;
      wire [8:0]     stage_col = i == 3 ? s3_col : i == 4 ? s4_col : i == 5 ? s5_col : i == 6 ? s6_col : s7_col;

      always @* begin
        assert (!rst_n || stage_out == (record_valid[i] && self[ROW_OUT] && self[COL +: 9] >= 9'd4 && !self[START]));
        assert (!(rst_n && stage_out && i >= 3) || stage_col + 9'd2 == self[COL +: 9]);
      end
    end
  endgenerate

  always @* begin
    assert (!(rst_n && s3_out) || (s3_first_row == record_3[FIRST] && s3_first_col == (record_3[COL +: 9] == 9'd4)
                                   && s3_last_col == record_3[LAST]));
    assert (!(rst_n && s4_out) || (s4_first_row == record_4[FIRST] && s4_first_col == (record_4[COL +: 9] == 9'd4)
                                   && s4_last_col == record_4[LAST]));
    assert (!(rst_n && s5_out) || (s5_first_row == record_5[FIRST] && s5_first_col == (record_5[COL +: 9] == 9'd4)
                                   && s5_last_col == record_5[LAST]));
  end

  // write-back register and the beats that left stage 7
  always @* begin
    assert (!passed_known_2 || passed_known);
    assert (!(passed_known && !passed_known_2) || passed[START]);
    assert (!stage4_known_2 || stage4_known);
    assert (!stage5_known_2 || stage5_known);
    assert (!stage4_live_2 || stage4_live);
    assert (passed_out_known == store_loaded);
    assert (!passed_out_known || (gold_write_col + 9'd2 == passed_out[COL +: 9] && mutant_write_col == gold_write_col));
    assert (!(passed_known && passed[ROW_OUT] && passed[COL +: 9] >= 9'd4 && !passed[START])
            || (passed_out_known && passed_out[COL +: 9] == passed[COL +: 9]));
    assert (!(passed_known && passed[LATE] && passed[COL +: 9] < 9'd4)
            || (passed_out_known && passed_out[COL +: 9] == passed[WIDTH +: 9]));
  end

  // words that passed stage 4 and wait in the stage-5 registers
  wire [REC-1:0] past4 = near[5*REC +: REC];
  wire [REC-1:0] past4_2 = near_2[5*REC +: REC];
  wire [REC-1:0] before_5 = near[6*REC +: REC];
  wire [REC-1:0] before_5_2 = near_2[6*REC +: REC];

  always @* begin
    assert (!stage4_live || (stage4_known && near_ok[5] && stage4_last == past4));
    assert (!stage4_live_2 || (stage4_known_2 && near_ok_2[5] && stage4_last_2 == past4_2));
    assert (!(rst_n && record_valid[4] && !record_4[START] && record_4[COL +: 9] >= 9'd1)
            || (stage4_live && stage4_last == past4));
    assert (!(rst_n && record_valid[4] && !record_4[START] && record_4[COL +: 9] >= 9'd2)
            || (stage4_live_2 && stage4_last_2 == past4_2));
    assert (!(rst_n && record_valid[5] && !record_5[START] && record_5[COL +: 9] >= 9'd1)
            || (stage5_known && stage5_before == before_5));
    assert (!(rst_n && record_valid[5] && !record_5[START] && record_5[COL +: 9] >= 9'd2)
            || (stage5_known_2 && stage5_before_2 == before_5_2));
  end

  // tags against the records
  always @* begin
    assert (!(rst_n && record_valid[3])
            || (read_tag_s3 == (tracked_address == record_3[COL +: 9] - 9'd1) && read_ok_s3 == record_3[OK]));
    assert (!(rst_n && record_valid[4])
            || (read_tag_s4 == (tracked_address == record_4[COL +: 9] - 9'd1) && read_ok_s4 == record_4[OK]));
    assert (!stage4_known
            || (up_pending_tag == (tracked_address == stage4_last[COL +: 9] - 9'd1) && up_pending_ok == stage4_last[OK]
                && upper_left_pending_tag_0 == up_pending_tag && upper_left_pending_ok_0 == up_pending_ok));
    assert (!stage4_known_2
            || (upper_left_pending_tag_1 == (tracked_address == stage4_last_2[COL +: 9] - 9'd1)
                && upper_left_pending_ok_1 == stage4_last_2[OK]));
    assert (!(rst_n && record_valid[5])
            || (upper_right_tag == (tracked_address == record_5[COL +: 9] - 9'd1) && upper_right_ok == record_5[OK]));
    assert (!stage5_known
            || (up_tag == (tracked_address == stage5_before[COL +: 9] - 9'd1) && up_ok == stage5_before[OK]));
    assert (!stage5_known_2
            || (upper_left_tag == (tracked_address == stage5_before_2[COL +: 9] - 9'd1)
                && upper_left_ok == stage5_before_2[OK]));
  end

  // A read of the tracked column by a late-row beat, with the column inside
  // the output columns of the stripe, is clean and made by both stores
  function eligible;
    input [REC-1:0] record;
    input [8:0]     address;
    eligible = record[LATE] && address >= 9'd2 && {1'b0, address} + 10'd2 <= {1'b0, record[WIDTH +: 9]}
               && address == record[COL +: 9] - 9'd1;
  endfunction

  always @* begin
    assert (!(rst_n && record_valid[2] && eligible(record_2, tracked_address))
            || (clean && gold_write_col != tracked_address));
    assert (!(stage4_known && eligible(stage4_last, tracked_address)) || stage4_last[OK]);
    assert (!(stage4_known_2 && eligible(stage4_last_2, tracked_address)) || stage4_last_2[OK]);
    assert (!(stage5_known && eligible(stage5_before, tracked_address)) || stage5_before[OK]);
    assert (!(stage5_known_2 && eligible(stage5_before_2, tracked_address)) || stage5_before_2[OK]);
    assert (!(passed_known && eligible(passed, tracked_address)) || passed[OK]);
    assert (!(passed_known_2 && eligible(passed_2, tracked_address)) || passed_2[OK]);
  end

  generate
    for (i = 3; i < 8; i = i + 1) begin : g_eligible
      always @* begin
        assert (!(record_valid[i] && eligible(records[i*REC +: REC], tracked_address)) || records[i*REC+OK]);
      end
    end
  endgenerate

  // Follow the last pass of the tracked column in an output row. A pass
  // that has aged 10 edges has written both memories.
  wire       output_beat = accept && !beat_stripe_start && row_out_now && col_count >= 9'd4;
  wire       tracked_pass = output_beat && col_count - 9'd2 == tracked_address;
  wire [9:0] tracked_wide = {1'b0, tracked_address};
  wire [9:0] col_wide = {1'b0, col_count};
  wire [9:0] width_wide = {1'b0, width_last};
  wire       in_range = tracked_address >= 9'd2 && tracked_wide + 10'd2 <= width_wide;

  reg       tracked_seen = 1'b0;
  reg [3:0] tracked_age = 4'd0;
  reg       tracked_done = 1'b0;

  always @(posedge pix_clk) begin
    if (!rst_n || (accept && beat_stripe_start)) begin
      tracked_seen <= 1'b0;
      tracked_done <= 1'b0;
    end else begin
      if (tracked_pass)
        tracked_seen <= 1'b1;
      if (tracked_seen && tracked_age >= 4'd10)
        tracked_done <= 1'b1;
    end
    if (rst_n && tracked_pass)
      tracked_age <= 4'd0;
    else if (tracked_age != 4'd15)
      tracked_age <= tracked_age + 4'd1;
  end

  function [3:0] saturate;
    input [9:0] value;
    saturate = value > 10'd15 ? 4'd15 : value[3:0];
  endfunction

  wire [3:0] age_in_row = saturate(col_wide - tracked_wide - 10'd3);
  wire [3:0] age_across_rows = saturate(width_wide - tracked_wide - 10'd2 + col_wide);

  always @* begin
    assert (!(tracked_seen && tracked_age >= 4'd10) || clean);
    assert (!(tracked_seen && tracked_age >= 4'd11) || tracked_done);
    assert (!tracked_done || clean);
    assert (!(running && !first_line && row_count >= 3'd4 && in_range && col_wide >= tracked_wide + 10'd3)
            || (tracked_seen && tracked_age >= age_in_row));
    assert (!(late_now && in_range && col_wide <= tracked_wide + 10'd2)
            || (tracked_seen && tracked_age >= age_across_rows));
    assert (!(late_now && in_range && col_wide >= tracked_wide + 10'd3) || tracked_done);
    assert (!(late_now && in_range && col_count == 9'd0 && near_ok[0] && near[LATE]) || tracked_done);
  end
