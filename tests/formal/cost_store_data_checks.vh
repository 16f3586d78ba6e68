// Data checks of the cost-store proof

  // The proof script joins these wires to the stores' and macros' own
  // registers, all macros in one vector
  wire [WORD_BITS-1:0]      gold_word;
  wire [WORD_BITS-1:0]      mutant_word;
  wire [WORD_BITS-1:0]      gold_tracked;
  wire [WORD_BITS-1:0]      mutant_tracked;
  wire [WORD_BITS-1:0]      gold_data0;
  wire [WORD_BITS-1:0]      mutant_data0;
  wire [9*STORE_MACROS-1:0] gold_address0;
  wire [9*STORE_MACROS-1:0] mutant_address0;
  wire [STORE_MACROS-1:0]   gold_select0;
  wire [STORE_MACROS-1:0]   mutant_select0;
  wire [STORE_MACROS-1:0]   gold_write0;
  wire [STORE_MACROS-1:0]   mutant_write0;
  wire [PATH_WORD-1:0]      gold_up_pending;
  wire [PATH_WORD-1:0]      mutant_up_pending;
  wire [PATH_WORD-1:0]      gold_upper_left_pending_0;
  wire [PATH_WORD-1:0]      mutant_upper_left_pending_0;
  wire [PATH_WORD-1:0]      gold_upper_left_pending_1;
  wire [PATH_WORD-1:0]      mutant_upper_left_pending_1;

  // compare tagged words that both stores read clean
  assign s5_upper_left = upper_left_tag && upper_left_ok ? gold_upper_left ^ mutant_upper_left : '0;
  assign s5_up = up_tag && up_ok ? gold_up ^ mutant_up : '0;
  assign s5_upper_right = upper_right_tag && upper_right_ok ? gold_upper_right ^ mutant_upper_right : '0;

  // Take the tracked word as it stands once the write latched at the last
  // rising edge is done
  wire [WORD_BITS-1:0]      gold_settled;
  wire [WORD_BITS-1:0]      mutant_settled;

  genvar bank;
  generate
    for (bank = 0; bank < STORE_MACROS; bank = bank + 1) begin : g_settled
      assign gold_settled[bank*32 +: 32] =
        gold_select0[bank] && gold_write0[bank] && gold_address0[bank*9 +: 9] == tracked_address
        ? gold_data0[bank*32 +: 32] : gold_tracked[bank*32 +: 32];
      assign mutant_settled[bank*32 +: 32] =
        mutant_select0[bank] && mutant_write0[bank] && mutant_address0[bank*9 +: 9] == tracked_address
        ? mutant_data0[bank*32 +: 32] : mutant_tracked[bank*32 +: 32];
    end
  endgenerate

  // hold the invariants
  always @* begin
    assert (!store_loaded || (gold_word == mutant_word && gold_write_col == mutant_write_col));
    assert (!clean || gold_settled == mutant_settled);
    assert (!(register_written && gold_write_col == tracked_address) || gold_settled == gold_word);
    assert (!(up_pending_tag && up_pending_ok) || gold_up_pending == mutant_up_pending);
    assert (!(upper_left_pending_tag_0 && upper_left_pending_ok_0)
            || gold_upper_left_pending_0 == mutant_upper_left_pending_0);
    assert (!(upper_left_pending_tag_1 && upper_left_pending_ok_1)
            || gold_upper_left_pending_1 == mutant_upper_left_pending_1);
  end
