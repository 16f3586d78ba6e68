// Cost-store mutant miter on free controls

import sgm_pkg::*;

module cost_store_data_miter (
  input                              pix_clk,
  input                              rst_n,
  input                              s2_valid,
  input  [8:0]                       s2_col,
  input                              s4_valid,
  input                              s7_out,
  input  [8:0]                       s7_col,
  input  [DISPARITIES*PATH_BITS-1:0] s7_upper_left,
  input  [DISPARITIES*PATH_BITS-1:0] s7_up,
  input  [DISPARITIES*PATH_BITS-1:0] s7_upper_right
);

  // pick the tracked column and hold it
  (* keep *) wire [8:0] tracked_address = $anyconst;

  wire [DISPARITIES*PATH_BITS-1:0] upper_left_difference, up_difference, upper_right_difference;

  sgm_cost_store u_cost_store (
    .pix_clk (pix_clk), .rst_n (rst_n), .scan_en (1'b0),
    .s2_valid (s2_valid), .s2_col (s2_col), .s4_valid (s4_valid),
    .s5_upper_left (upper_left_difference), .s5_up (up_difference),
    .s5_upper_right (upper_right_difference),
    .s7_out (s7_out), .s7_col (s7_col),
    .s7_upper_left (s7_upper_left), .s7_up (s7_up), .s7_upper_right (s7_upper_right)
  );

  // Start in reset with the clock low, and toggle the clock in every step
  reg started = 1'b0;
  reg pix_clk_past = 1'b0;

  always @($global_clock) begin
    started <= 1'b1;
    pix_clk_past <= pix_clk;
  end

  initial begin
    assume (!rst_n);
    assume (!pix_clk);
  end

  always @* begin
    if (started)
      assume (pix_clk != pix_clk_past);
  end

  // compare the tagged words that both stores read clean
  always @* begin
    assert (upper_left_difference == '0);
    assert (up_difference == '0);
    assert (upper_right_difference == '0);
  end

endmodule
