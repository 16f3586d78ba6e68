// Cost-store mutant miter on the pixel pipeline

import sgm_pkg::*;

module cost_store_miter (
  input                              pix_clk,
  input                              pix_rst_n,
  input  [15:0]                      s_pix_tdata,
  input                              s_pix_tvalid,
  input                              s_pix_tlast,
  input  [1:0]                       s_pix_tuser,
  input  [4:0]                       s5_base,
  input                              s5_row_valid,
  input                              s5_up_valid,
  input  [2:0]                       s5_shift_left,
  input  [2:0]                       s5_shift_ul,
  input  [2:0]                       s5_shift_u,
  input  [2:0]                       s5_shift_ur,
  input  [DISPARITIES*COST_BITS-1:0] s6_cost,
`ifdef AGGREGATOR_EDGE
  input                              s3_edge,
`endif
  input  [6:0]                       cfg_p1,
  input  [6:0]                       cfg_p2,
  input  [7:0]                       cfg_uniqueness
);

  // pick the tracked column and hold it
  (* keep *) wire [8:0] tracked_address = $anyconst;

  // release the pixel reset as the top does
  wire pix_rst_sync_n;

  sgm_reset_sync u_pix_reset_sync (
    .clk       (pix_clk),
    .rst_n_in  (pix_rst_n),
    .test_mode (1'b0),
    .rst_n_out (pix_rst_sync_n)
  );

  // front end and aggregator as at the top
  wire       s0_valid, s0_stripe_start, s0_line_start, s0_block_top, s0_block_first;
  wire [15:0] s0_pixel;
  wire [8:0] s0_col, s1_col, s2_col, line_read_column;
  wire       line_read_enable, s1_valid, s2_valid, s2_out;
  wire       s2_first_col, s2_last_col, s2_first_row;
  wire [1:0] s2_tuser;
  wire       s3_valid, s4_valid, s5_valid, shadow_load, evt_line_error;
  wire [15:0] m_dsp_tdata;
  wire       m_dsp_tvalid, m_dsp_tlast;
  wire [1:0] m_dsp_tuser;

  sgm_stream_in u_stream_in (
    .pix_clk (pix_clk), .rst_n (pix_rst_sync_n), .scan_en (1'b0),
    .s_pix_tdata (s_pix_tdata), .s_pix_tvalid (s_pix_tvalid),
    .s_pix_tlast (s_pix_tlast), .s_pix_tuser (s_pix_tuser),
    .line_read_enable (line_read_enable), .line_read_column (line_read_column),
    .s0_valid (s0_valid), .s0_pixel (s0_pixel), .s0_col (s0_col),
    .s0_stripe_start (s0_stripe_start), .s0_line_start (s0_line_start),
    .s0_block_top (s0_block_top), .s0_block_first (s0_block_first),
    .s1_valid (s1_valid), .s1_col (s1_col),
    .s2_valid (s2_valid), .s2_out (s2_out), .s2_col (s2_col),
    .s2_first_col (s2_first_col), .s2_last_col (s2_last_col),
    .s2_first_row (s2_first_row), .s2_tuser (s2_tuser),
    .s3_valid (s3_valid), .s4_valid (s4_valid), .s5_valid (s5_valid),
    .shadow_load (shadow_load), .evt_line_error (evt_line_error)
  );

  sgm_aggregator u_aggregator (
    .pix_clk (pix_clk), .rst_n (pix_rst_sync_n), .scan_en (1'b0),
    .s2_valid (s2_valid), .s2_out (s2_out), .s2_col (s2_col),
    .s2_first_col (s2_first_col), .s2_last_col (s2_last_col),
    .s2_first_row (s2_first_row), .s2_tuser (s2_tuser),
    .s5_base (s5_base), .s5_row_valid (s5_row_valid), .s5_up_valid (s5_up_valid),
    .s5_shift_left (s5_shift_left), .s5_shift_ul (s5_shift_ul),
    .s5_shift_u (s5_shift_u), .s5_shift_ur (s5_shift_ur),
    .s6_cost (s6_cost), .cfg_p1 (cfg_p1), .cfg_p2 (cfg_p2), .cfg_uniqueness (cfg_uniqueness),
`ifdef AGGREGATOR_EDGE
    // The edge flag only halves P2 at the paths, which the stand-in ignores
    .s3_edge (s3_edge),
`endif
    .m_dsp_tdata (m_dsp_tdata), .m_dsp_tvalid (m_dsp_tvalid),
    .m_dsp_tlast (m_dsp_tlast), .m_dsp_tuser (m_dsp_tuser)
  );

  // Start in reset with the clock low, and toggle the clock in every step
  reg started = 1'b0;
  reg pix_clk_past = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    pix_clk_past <= pix_clk;
  end

  initial begin
    assume (!pix_rst_n);
    assume (!pix_clk);
  end

  always @* begin
    if (started)
      assume (pix_clk != pix_clk_past);
  end

endmodule
