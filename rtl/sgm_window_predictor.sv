// Window predictor

module sgm_window_predictor import sgm_pkg::*; (
  input  logic                         pix_clk,
  input  logic                         rst_n,
  input  logic                         scan_en,

  // prediction stream, whose two low bits never change the base
  input  logic [7:2]                   s_pred_tdata,
  input  logic                         s_pred_tvalid,
  input  logic                         s_pred_tuser,
  input  logic                         s_pred_tlast,
  output logic                         s_pred_tready,

  // pixel beat at stage 0
  input  logic                         s0_valid,
  input  logic [COL_BITS-1:0]          s0_col,
  input  logic                         s0_stripe_start,
  input  logic                         s0_line_start,
  input  logic                         s0_block_top,
  input  logic                         s0_block_first,

  // later stage valids
  input  logic                         s1_valid,
  input  logic                         s2_valid,
  input  logic                         s3_valid,
  input  logic                         s4_valid,

  // own base for the tap select and the cost
  output logic [BASE_BITS-1:0]         s2_base,
  output logic [BASE_BITS-1:0]         s3_base,

  // window of the beat at stage 5, to the aggregator
  output logic [BASE_BITS-1:0]         s5_base,
  output logic                         s5_row_valid,
  output logic                         s5_up_valid,
  output logic signed [SHIFT_BITS-1:0] s5_shift_left,
  output logic signed [SHIFT_BITS-1:0] s5_shift_ul,
  output logic signed [SHIFT_BITS-1:0] s5_shift_u,
  output logic signed [SHIFT_BITS-1:0] s5_shift_ur,

  // error events
  output logic                         evt_pred_underrun,
  output logic                         evt_pred_error
);

  localparam int BLOCK_BITS = 6;
  localparam int COUNT_BITS = 7;
  localparam logic [2:0] LATE_MAX = 3'd7;
  localparam int LEAD_BITS = 4;
  localparam logic signed [LEAD_BITS-1:0] LEAD_NEXT = LEAD_BITS'(1);
  localparam logic signed [LEAD_BITS-1:0] LEAD_PREVIOUS = LEAD_BITS'(-1);

  // offset limits, where the windows no longer overlap
  localparam logic signed [BASE_BITS:0]    DIFFERENCE_HIGH = (BASE_BITS + 1)'(SHIFT_NONE);
  localparam logic signed [BASE_BITS:0]    DIFFERENCE_LOW = (BASE_BITS + 1)'(-SHIFT_NONE);
  localparam logic signed [SHIFT_BITS-1:0] SHIFT_HIGH = SHIFT_BITS'(SHIFT_NONE);
  localparam logic signed [SHIFT_BITS-1:0] SHIFT_LOW = SHIFT_BITS'(-SHIFT_NONE);

  // intake register
  logic                  pending;
  logic [5:0]            pending_quarter;
  logic                  pending_first;
  logic                  pending_last;

  // next slot and intake state
  logic [COUNT_BITS-1:0] slot_count;
  logic                  slot_complete;
  logic                  slot_first_row;
  logic                  intake_waiting;
  logic [2:0]            late_count;
  logic                  first_row_late;

  // stripes begun on the prediction stream less those on the pixel stream
  logic signed [LEAD_BITS-1:0] stripe_lead;
  logic signed [LEAD_BITS-1:0] lead_up;
  logic signed [LEAD_BITS-1:0] lead_down;
  logic                        lead_next_stripe;
  logic                        event_past;
  logic                        count_stripe;

  // bases of three block rows in units of 4, 0 past a row's last prediction
  logic [BLOCKS-1:0][BASE_BITS-1:0] next_base;
  logic [BLOCKS-1:0][BASE_BITS-1:0] current_base;
  logic [BLOCKS-1:0][BASE_BITS-1:0] previous_base;
  logic                             current_valid;
  logic                             previous_valid;

  // pixel events
  logic stripe_event;
  logic move_event;

  // intake next state
  logic [COUNT_BITS-1:0] event_count;
  logic                  event_complete;
  logic                  event_first_row;
  logic                  event_waiting;
  logic [2:0]            event_late;
  logic                  event_first_late;
  logic                  take_slot;
  logic                  underrun;
  logic [BLOCKS-1:0]     slot_filled;
  logic                  consume;
  logic                  store;
  logic [BLOCK_BITS-1:0] store_index;
  logic                  prediction_error;
  logic [COUNT_BITS-1:0] count_next;
  logic                  complete_next;
  logic                  first_row_next;
  logic                  waiting_next;
  logic [2:0]            late_next;
  logic                  first_late_next;
  logic signed [LEAD_BITS-1:0] lead_next;
  logic [BASE_BITS-1:0]  pending_base;

  // one-hot block column of x, stage 1
  logic [BLOCKS-1:0]     s1_block_select;
  logic                  s1_first_in_block;
  logic                  s1_last_in_block;
  logic                  s1_block_top;

  // neighbor bases, stage 2
  logic [BASE_BITS-1:0]  s2_base_left;
  logic [BASE_BITS-1:0]  s2_base_ul;
  logic [BASE_BITS-1:0]  s2_base_u;
  logic [BASE_BITS-1:0]  s2_base_ur;
  logic                  s2_row_valid;
  logic                  s2_up_valid;

  // offsets, stages 3 and 4
  logic                         s3_row_valid;
  logic                         s3_up_valid;
  logic signed [SHIFT_BITS-1:0] s3_shift_left;
  logic signed [SHIFT_BITS-1:0] s3_shift_ul;
  logic signed [SHIFT_BITS-1:0] s3_shift_u;
  logic signed [SHIFT_BITS-1:0] s3_shift_ur;
  logic [BASE_BITS-1:0]         s4_base;
  logic                         s4_row_valid;
  logic                         s4_up_valid;
  logic signed [SHIFT_BITS-1:0] s4_shift_left;
  logic signed [SHIFT_BITS-1:0] s4_shift_ul;
  logic signed [SHIFT_BITS-1:0] s4_shift_u;
  logic signed [SHIFT_BITS-1:0] s4_shift_ur;

  // lookups at the block columns of x, x-1 and x+1
  logic [BASE_BITS-1:0] current_own;
  logic [BASE_BITS-1:0] current_west;
  logic [BASE_BITS-1:0] current_east;
  logic [BASE_BITS-1:0] previous_own;
  logic [BASE_BITS-1:0] previous_west;
  logic [BASE_BITS-1:0] previous_east;
  logic [BASE_BITS-1:0] current_left;
  logic [BASE_BITS-1:0] current_right;
  logic [BASE_BITS-1:0] previous_left;
  logic [BASE_BITS-1:0] previous_right;
  logic [COL_BITS-1:0]  s0_x;

  logic intake_clk;
  logic state_clk;
  logic current_clk;
  logic previous_clk;
  logic stage1_clk;
  logic stage2_clk;
  logic stage3_clk;
  logic stage4_clk;
  logic stage5_clk;
  logic [BLOCKS-1:0] entry_clk;

  // Map a prediction p to its base, clamp(floor(p / 4) - 1, 0, BASE_MAX)
  function automatic logic [BASE_BITS-1:0] window_base(input logic [5:0] quarter);
    if (quarter == '0) begin
      return '0;
    end else if (quarter > 6'(BASE_MAX + 1)) begin
      return BASE_BITS'(BASE_MAX);
    end else begin
      return BASE_BITS'(quarter - 6'd1);
    end
  endfunction

  // Read the base at a one-hot block column, or 0 in an invalid row
  function automatic logic [BASE_BITS-1:0] block_base(
    input logic [BLOCKS-1:0][BASE_BITS-1:0] bases,
    input logic                             valid,
    input logic [BLOCKS-1:0]                select
  );
    logic [BASE_BITS-1:0] picked;
    picked = '0;
    for (int block = 0; block < BLOCKS; block++) begin
      picked |= bases[block] & {BASE_BITS{select[block]}};
    end
    return valid ? picked : '0;
  endfunction

  // Offset of a neighbor's window in units of 4, saturated where no position overlaps
  function automatic logic signed [SHIFT_BITS-1:0] window_shift(
    input logic [BASE_BITS-1:0] neighbor,
    input logic [BASE_BITS-1:0] own
  );
    logic signed [BASE_BITS:0] difference;
    difference = $signed({1'b0, neighbor}) - $signed({1'b0, own});
    if (difference >= DIFFERENCE_HIGH) begin
      return SHIFT_HIGH;
    end else if (difference <= DIFFERENCE_LOW) begin
      return SHIFT_LOW;
    end else begin
      return difference[SHIFT_BITS-1:0];
    end
  endfunction

  // Capture the prediction beat while ready is high. A beat held from the
  // cycle before is always taken at that same edge.
  sgm_clock_gate u_gate_intake (
    .clk     (pix_clk),
    .enable  (s_pred_tready),
    .scan_en (scan_en),
    .gclk    (intake_clk)
  );

  always_ff @(posedge intake_clk) begin
    pending_quarter <= s_pred_tdata;
    pending_first <= s_pred_tuser;
    pending_last <= s_pred_tlast;
  end

  assign stripe_event = s0_stripe_start;
  assign move_event = s0_valid && s0_line_start && s0_block_top;

  // Place the stream against the pixel stripes. At +1 the slot holds the
  // next stripe's row 0, at 0 the beats are the running stripe's, and below
  // 0 they belong to a stripe that has ended. The pixel stream may run at
  // most 8 stripes ahead, down to -8.
  assign lead_up = stripe_lead + LEAD_BITS'(1);
  assign lead_down = stripe_lead - LEAD_BITS'(1);
  assign lead_next_stripe = stripe_lead == LEAD_NEXT;
  assign event_past = stripe_event ? stripe_lead[LEAD_BITS-1] : stripe_lead < LEAD_PREVIOUS;

  // Apply the pixel event first, then the held beat
  always_comb begin
    event_count = slot_count;
    event_complete = slot_complete;
    event_first_row = slot_first_row;
    event_waiting = intake_waiting;
    event_late = late_count;
    event_first_late = first_row_late;
    take_slot = 1'b0;
    underrun = 1'b0;

    // Keep only the next stripe's row 0 over a stripe start
    if (stripe_event) begin
      event_late = '0;
      event_first_late = 1'b0;
      if (!lead_next_stripe) begin
        event_count = '0;
        event_complete = 1'b0;
        event_first_row = 1'b0;
        event_waiting = 1'b1;
      end
    end else if (move_event) begin
      if (slot_complete && !(slot_first_row && !s0_block_first)) begin
        take_slot = 1'b1;
        event_count = '0;
        event_complete = 1'b0;
        event_first_row = 1'b0;
      end else begin
        underrun = 1'b1;
        if (!(slot_first_row && !s0_block_first)) begin
          event_count = '0;
          event_first_row = 1'b0;
          event_complete = 1'b0;
          event_late = late_count + 3'(late_count != LATE_MAX);
        end

        // Mark row 0 late when none of it has come. Its first beat will
        // carry s_pred_tuser and must not start a new row 0.
        if (s0_block_first && !slot_first_row) begin
          event_first_late = 1'b1;
        end
      end
    end

    consume = pending && !event_complete;
    store = 1'b0;
    store_index = event_count[BLOCK_BITS-1:0];
    prediction_error = 1'b0;
    count_next = event_count;
    complete_next = event_complete;
    first_row_next = event_first_row;
    waiting_next = event_waiting;
    late_next = event_late;
    first_late_next = event_first_late;
    count_stripe = 1'b0;

    if (consume) begin
      if (pending_first && event_past) begin
        count_stripe = 1'b1;
      end else if (pending_first && event_first_late) begin
        count_stripe = 1'b1;
        waiting_next = 1'b0;
        late_next = event_late - 3'(pending_last);
        first_late_next = 1'b0;
      end else if (pending_first) begin
        prediction_error = event_count != '0;

        // Restart a partial row 0 as the same stripe's, so that a DMA that
        // sends the row again stays in step
        count_stripe = !(event_first_row && prediction_error);
        store = 1'b1;
        store_index = '0;
        count_next = COUNT_BITS'(1);
        complete_next = pending_last;
        first_row_next = 1'b1;
        waiting_next = 1'b0;
        late_next = '0;
      end else if (!event_waiting) begin
        if (event_late != '0) begin
          late_next = event_late - 3'(pending_last);
        end else if (event_count == COUNT_BITS'(BLOCKS)) begin
          prediction_error = 1'b1;
          complete_next = pending_last;
        end else begin
          store = 1'b1;
          count_next = event_count + COUNT_BITS'(1);
          complete_next = pending_last;
        end
      end
    end

    // Count the stripe starts of both streams
    lead_next = stripe_lead;
    if (count_stripe && !stripe_event) begin
      lead_next = lead_up;
    end else if (stripe_event && !count_stripe) begin
      lead_next = lead_down;
    end
  end

  // Ready leaves a flip-flop. It falls one cycle after the beat that
  // completes the slot is taken, so a beat taken in that cycle waits in the
  // intake register until a move-on or stripe start leaves the slot not
  // complete.
  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= 1'b0;
      s_pred_tready <= 1'b0;
      evt_pred_underrun <= 1'b0;
      evt_pred_error <= 1'b0;
    end else begin
      pending <= (s_pred_tvalid && s_pred_tready) || (pending && !consume);
      s_pred_tready <= !complete_next;
      evt_pred_underrun <= underrun;
      evt_pred_error <= prediction_error;
    end
  end

  // Intake state, changed by a held beat or a pixel event
  sgm_clock_gate u_gate_state (
    .clk     (pix_clk),
    .enable  (pending || stripe_event || move_event),
    .scan_en (scan_en),
    .gclk    (state_clk)
  );

  always_ff @(posedge state_clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_count <= '0;
      slot_complete <= 1'b0;
      slot_first_row <= 1'b0;
      intake_waiting <= 1'b1;
      late_count <= '0;
      first_row_late <= 1'b0;
      stripe_lead <= '0;
    end else begin
      slot_count <= count_next;
      slot_complete <= complete_next;
      slot_first_row <= first_row_next;
      intake_waiting <= waiting_next;
      late_count <= late_next;
      first_row_late <= first_late_next;
      stripe_lead <= lead_next;
    end
  end

  // Next slot, one clock gate for each block column
  assign pending_base = window_base(pending_quarter);

  for (genvar block = 0; block < BLOCKS; block++) begin : g_entry
    logic [BASE_BITS-1:0] stored_base;

    sgm_clock_gate u_gate_entry (
      .clk     (pix_clk),
      .enable  (store && (store_index == BLOCK_BITS'(block))),
      .scan_en (scan_en),
      .gclk    (entry_clk[block])
    );

    always_ff @(posedge entry_clk[block]) begin
      stored_base <= pending_base;
    end

    assign next_base[block] = stored_base;
  end

  // Current row, loaded from a complete slot
  sgm_clock_gate u_gate_current (
    .clk     (pix_clk),
    .enable  (take_slot),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  // Load 0 past the last prediction, where the slot holds older entries
  always_comb begin
    for (int block = 0; block < BLOCKS; block++) begin
      slot_filled[block] = slot_count > COUNT_BITS'(block);
    end
  end

  always_ff @(posedge current_clk) begin
    for (int block = 0; block < BLOCKS; block++) begin
      current_base[block] <= slot_filled[block] ? next_base[block] : '0;
    end
  end

  // Previous row, loaded from the current one as the rows move on
  sgm_clock_gate u_gate_previous (
    .clk     (pix_clk),
    .enable  (move_event),
    .scan_en (scan_en),
    .gclk    (previous_clk)
  );

  always_ff @(posedge previous_clk) begin
    previous_base <= current_base;
  end

  // Row valid flags, on the same gate
  always_ff @(posedge previous_clk or negedge rst_n) begin
    if (!rst_n) begin
      current_valid <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      current_valid <= take_slot;
      previous_valid <= current_valid;
    end
  end

  // Stage 1, decode the block column of x
  sgm_clock_gate u_gate_stage1 (
    .clk     (pix_clk),
    .enable  (s0_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  assign s0_x = s0_col - COL_BITS'(2);

  always_ff @(posedge stage1_clk) begin
    for (int block = 0; block < BLOCKS; block++) begin
      s1_block_select[block] <= s0_x[COL_BITS-1:3] == BLOCK_BITS'(block);
    end
    s1_first_in_block <= s0_x[2:0] == 3'd0;
    s1_last_in_block <= s0_x[2:0] == 3'd7;
    s1_block_top <= s0_block_top;
  end

  // Stage 2, look the bases up. On the top row of a block row, row y-1 lies
  // in the previous block row.
  assign current_own = block_base(current_base, current_valid, s1_block_select);
  assign current_west = block_base(current_base, current_valid, s1_block_select >> 1);
  assign current_east = block_base(current_base, current_valid, s1_block_select << 1);
  assign previous_own = block_base(previous_base, previous_valid, s1_block_select);
  assign previous_west = block_base(previous_base, previous_valid, s1_block_select >> 1);
  assign previous_east = block_base(previous_base, previous_valid, s1_block_select << 1);

  assign current_left = s1_first_in_block ? current_west : current_own;
  assign current_right = s1_last_in_block ? current_east : current_own;
  assign previous_left = s1_first_in_block ? previous_west : previous_own;
  assign previous_right = s1_last_in_block ? previous_east : previous_own;

  sgm_clock_gate u_gate_stage2 (
    .clk     (pix_clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_base <= '0;
      s2_base_left <= '0;
      s2_base_ul <= '0;
      s2_base_u <= '0;
      s2_base_ur <= '0;
      s2_row_valid <= 1'b0;
      s2_up_valid <= 1'b0;
    end else begin
      s2_base <= current_own;
      s2_base_left <= current_left;
      s2_base_ul <= s1_block_top ? previous_left : current_left;
      s2_base_u <= s1_block_top ? previous_own : current_own;
      s2_base_ur <= s1_block_top ? previous_right : current_right;
      s2_row_valid <= current_valid;
      s2_up_valid <= s1_block_top ? previous_valid : current_valid;
    end
  end

  // Stage 3, neighbor offsets
  sgm_clock_gate u_gate_stage3 (
    .clk     (pix_clk),
    .enable  (s2_valid),
    .scan_en (scan_en),
    .gclk    (stage3_clk)
  );

  always_ff @(posedge stage3_clk or negedge rst_n) begin
    if (!rst_n) begin
      s3_base <= '0;
      s3_row_valid <= 1'b0;
      s3_up_valid <= 1'b0;
      s3_shift_left <= '0;
      s3_shift_ul <= '0;
      s3_shift_u <= '0;
      s3_shift_ur <= '0;
    end else begin
      s3_base <= s2_base;
      s3_row_valid <= s2_row_valid;
      s3_up_valid <= s2_up_valid;
      s3_shift_left <= window_shift(s2_base_left, s2_base);
      s3_shift_ul <= window_shift(s2_base_ul, s2_base);
      s3_shift_u <= window_shift(s2_base_u, s2_base);
      s3_shift_ur <= window_shift(s2_base_ur, s2_base);
    end
  end

  // Stage 4
  sgm_clock_gate u_gate_stage4 (
    .clk     (pix_clk),
    .enable  (s3_valid),
    .scan_en (scan_en),
    .gclk    (stage4_clk)
  );

  always_ff @(posedge stage4_clk or negedge rst_n) begin
    if (!rst_n) begin
      s4_base <= '0;
      s4_row_valid <= 1'b0;
      s4_up_valid <= 1'b0;
      s4_shift_left <= '0;
      s4_shift_ul <= '0;
      s4_shift_u <= '0;
      s4_shift_ur <= '0;
    end else begin
      s4_base <= s3_base;
      s4_row_valid <= s3_row_valid;
      s4_up_valid <= s3_up_valid;
      s4_shift_left <= s3_shift_left;
      s4_shift_ul <= s3_shift_ul;
      s4_shift_u <= s3_shift_u;
      s4_shift_ur <= s3_shift_ur;
    end
  end

  // Stage 5, to the aggregator
  sgm_clock_gate u_gate_stage5 (
    .clk     (pix_clk),
    .enable  (s4_valid),
    .scan_en (scan_en),
    .gclk    (stage5_clk)
  );

  always_ff @(posedge stage5_clk or negedge rst_n) begin
    if (!rst_n) begin
      s5_base <= '0;
      s5_row_valid <= 1'b0;
      s5_up_valid <= 1'b0;
      s5_shift_left <= '0;
      s5_shift_ul <= '0;
      s5_shift_u <= '0;
      s5_shift_ur <= '0;
    end else begin
      s5_base <= s4_base;
      s5_row_valid <= s4_row_valid;
      s5_up_valid <= s4_up_valid;
      s5_shift_left <= s4_shift_left;
      s5_shift_ul <= s4_shift_ul;
      s5_shift_u <= s4_shift_u;
      s5_shift_ur <= s4_shift_ur;
    end
  end

endmodule
