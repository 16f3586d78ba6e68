// Pixel stream input

module sgm_stream_in import sgm_pkg::*; (
  input  logic                pix_clk,
  input  logic                rst_n,
  input  logic                scan_en,

  // pixel stream
  input  logic [15:0]         s_pix_tdata,
  input  logic                s_pix_tvalid,
  input  logic                s_pix_tlast,
  input  logic [1:0]          s_pix_tuser,

  // line-buffer read port
  output logic                line_read_enable,
  output logic [COL_BITS-1:0] line_read_column,

  // stage 0 beat
  output logic                s0_valid,
  output logic [15:0]         s0_pixel,
  output logic [COL_BITS-1:0] s0_col,
  output logic                s0_stripe_start,
  output logic                s0_line_start,
  output logic                s0_block_top,
  output logic                s0_block_first,

  // stage 1 beat
  output logic                s1_valid,
  output logic [COL_BITS-1:0] s1_col,

  // stage 2 beat, to the aggregator
  output logic                s2_valid,
  output logic                s2_out,
  output logic [COL_BITS-1:0] s2_col,
  output logic                s2_first_col,
  output logic                s2_last_col,
  output logic                s2_first_row,
  output logic [1:0]          s2_tuser,

  // later stage valids
  output logic                s3_valid,
  output logic                s4_valid,
  output logic                s5_valid,

  // register block strobes
  output logic                shadow_load,
  output logic                evt_line_error
);

  localparam logic [2:0] ROW_FIRST_OUT = 3'd4;
  localparam logic [2:0] ROW_SATURATED = 3'd5;
  localparam logic [2:0] BLOCK_PHASE_START = 3'd6;

  // stripe state, advanced on every beat
  logic                running;
  logic                first_line;
  logic [COL_BITS-1:0] col_count;
  logic [COL_BITS-1:0] width_last;
  logic [2:0]          row_count;
  logic [2:0]          block_phase;
  logic                frame_flag;

  // stage 0 fields
  logic                s0_last;
  logic                s0_row_out;
  logic                s0_row_first;
  logic                s0_frame;

  // stage 1 fields
  logic                s1_last;
  logic                s1_row_out;
  logic                s1_row_first;
  logic                s1_frame;

  // beat decision
  logic stripe_start;
  logic line_in_progress;
  logic length_error;
  logic take_beat;
  logic line_error;

  logic beat_clk;
  logic stage1_clk;
  logic stage2_clk;

  assign stripe_start = s_pix_tuser[0];
  assign line_in_progress = running && (col_count != '0);

  // Check the line length against the first line or the stripe width
  always_comb begin
    if (stripe_start) begin
      length_error = s_pix_tlast;
    end else if (first_line) begin
      if (s_pix_tlast) begin
        length_error = col_count < COL_BITS'(MIN_COLUMNS - 1);
      end else begin
        length_error = col_count == COL_BITS'(MAX_COLUMNS - 1);
      end
    end else begin
      length_error = s_pix_tlast != (col_count == width_last);
    end
  end

  // Take the beat or drop it, and flag the error
  always_comb begin
    if (stripe_start) begin
      take_beat = !length_error;
      line_error = line_in_progress || length_error;
    end else begin
      take_beat = running && !length_error;
      line_error = running && length_error;
    end
  end

  // Clock the stripe state and the input register on beats only
  sgm_clock_gate u_gate_beat (
    .clk     (pix_clk),
    .enable  (s_pix_tvalid),
    .scan_en (scan_en),
    .gclk    (beat_clk)
  );

  // Advance the stripe state
  always_ff @(posedge beat_clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      first_line <= 1'b0;
      col_count <= '0;
      width_last <= '0;
      row_count <= '0;
      block_phase <= '0;
      frame_flag <= 1'b0;
    end else if (stripe_start) begin
      running <= !length_error;
      first_line <= 1'b1;
      col_count <= length_error ? COL_BITS'(0) : COL_BITS'(1);
      row_count <= '0;
      block_phase <= BLOCK_PHASE_START;
      frame_flag <= s_pix_tuser[1];
    end else if (running) begin
      if (length_error) begin
        running <= 1'b0;
        col_count <= '0;
      end else if (s_pix_tlast) begin
        col_count <= '0;
        first_line <= 1'b0;
        if (first_line) begin
          width_last <= col_count;
        end
        if (row_count != ROW_SATURATED) begin
          row_count <= row_count + 3'd1;
        end
        block_phase <= block_phase + 3'd1;
      end else begin
        col_count <= col_count + COL_BITS'(1);
      end
    end
  end

  // Capture the beat with its position
  always_ff @(posedge beat_clk) begin
    s0_pixel <= s_pix_tdata;
    s0_last <= s_pix_tlast;
    if (stripe_start) begin
      s0_col <= '0;
      s0_line_start <= 1'b1;
      s0_row_out <= 1'b0;
      s0_row_first <= 1'b0;
      s0_block_top <= 1'b0;
      s0_block_first <= 1'b0;
      s0_frame <= s_pix_tuser[1];
    end else begin
      s0_col <= col_count;
      s0_line_start <= col_count == '0;
      s0_row_out <= row_count >= ROW_FIRST_OUT;
      s0_row_first <= row_count == ROW_FIRST_OUT;
      s0_block_top <= block_phase == '0;
      s0_block_first <= row_count == 3'd2;
      s0_frame <= frame_flag;
    end
  end

  // Pulse the valid, the stripe start, the shadow load and the error. The
  // stripe start pulses also for a start beat that carries tlast, which is
  // dropped, because the DMA still sends that stripe's block rows.
  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      s0_valid <= 1'b0;
      s0_stripe_start <= 1'b0;
      shadow_load <= 1'b0;
      evt_line_error <= 1'b0;
    end else begin
      s0_valid <= s_pix_tvalid && take_beat;
      s0_stripe_start <= s_pix_tvalid && stripe_start;
      shadow_load <= s_pix_tvalid && take_beat && !stripe_start && (col_count == '0) && (row_count == ROW_FIRST_OUT);
      evt_line_error <= s_pix_tvalid && line_error;
    end
  end

  // The read port latches the column of the next beat at that beat's own edge
  assign line_read_enable = running;
  assign line_read_column = col_count;

  // Stage 1
  sgm_clock_gate u_gate_stage1 (
    .clk     (pix_clk),
    .enable  (s0_valid),
    .scan_en (scan_en),
    .gclk    (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    s1_col <= s0_col;
    s1_last <= s0_last;
    s1_row_out <= s0_row_out;
    s1_row_first <= s0_row_first;
    s1_frame <= s0_frame;
  end

  // Stage 2, output pixel position
  sgm_clock_gate u_gate_stage2 (
    .clk     (pix_clk),
    .enable  (s1_valid),
    .scan_en (scan_en),
    .gclk    (stage2_clk)
  );

  always_ff @(posedge stage2_clk or negedge rst_n) begin
    if (!rst_n) begin
      s2_col <= '0;
      s2_first_col <= 1'b0;
      s2_last_col <= 1'b0;
      s2_first_row <= 1'b0;
      s2_tuser <= '0;
    end else begin
      s2_col <= s1_col - COL_BITS'(2);
      s2_first_col <= s1_col == COL_BITS'(4);
      s2_last_col <= s1_last;
      s2_first_row <= s1_row_first;
      s2_tuser[0] <= (s1_col == COL_BITS'(4)) && s1_row_first;
      s2_tuser[1] <= (s1_col == COL_BITS'(4)) && s1_row_first && s1_frame;
    end
  end

  // Run the valid chain on the free clock
  always_ff @(posedge pix_clk or negedge rst_n) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
      s2_valid <= 1'b0;
      s2_out <= 1'b0;
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
      s5_valid <= 1'b0;
    end else begin
      s1_valid <= s0_valid;
      s2_valid <= s1_valid;
      s2_out <= s1_valid && s1_row_out && (s1_col >= COL_BITS'(4));
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
      s5_valid <= s4_valid;
    end
  end

endmodule
