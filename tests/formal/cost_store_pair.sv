// Original and mutant cost store side by side

import sgm_pkg::*;

module sgm_cost_store (
  input                               pix_clk,
  input                               rst_n,
  input                               scan_en,
  input                               s2_valid,
  input  [8:0]                        s2_col,
  input                               s4_valid,
  output [DISPARITIES*PATH_BITS-1:0]  s5_upper_left,
  output [DISPARITIES*PATH_BITS-1:0]  s5_up,
  output [DISPARITIES*PATH_BITS-1:0]  s5_upper_right,
  input                               s7_out,
  input  [8:0]                        s7_col,
  input  [DISPARITIES*PATH_BITS-1:0]  s7_upper_left,
  input  [DISPARITIES*PATH_BITS-1:0]  s7_up,
  input  [DISPARITIES*PATH_BITS-1:0]  s7_upper_right
);

  // widths of the package's window and macro count
  localparam int PATH_WORD = DISPARITIES * PATH_BITS;
  localparam int WORD_BITS = 32 * STORE_MACROS;

  wire [PATH_WORD-1:0] gold_upper_left, gold_up, gold_upper_right;
  wire [PATH_WORD-1:0] mutant_upper_left, mutant_up, mutant_upper_right;

  sgm_cost_store_gold u_gold (
    .pix_clk (pix_clk), .rst_n (rst_n), .scan_en (scan_en),
    .s2_valid (s2_valid), .s2_col (s2_col), .s4_valid (s4_valid),
    .s5_upper_left (gold_upper_left), .s5_up (gold_up), .s5_upper_right (gold_upper_right),
    .s7_out (s7_out), .s7_col (s7_col),
    .s7_upper_left (s7_upper_left), .s7_up (s7_up), .s7_upper_right (s7_upper_right)
  );

  sgm_cost_store_mutant u_mutant (
    .pix_clk (pix_clk), .rst_n (rst_n), .scan_en (scan_en),
    .s2_valid (s2_valid), .s2_col (s2_col), .s4_valid (s4_valid),
    .s5_upper_left (mutant_upper_left), .s5_up (mutant_up), .s5_upper_right (mutant_upper_right),
    .s7_out (s7_out), .s7_col (s7_col),
    .s7_upper_left (s7_upper_left), .s7_up (s7_up), .s7_upper_right (s7_upper_right)
  );

  // The proof script joins these wires, after flattening, to the miter's
  // tracked address and to the stores' own signals
  wire [8:0] tracked_address;
  wire       gold_write;
  wire [8:0] gold_write_col;
  wire       mutant_write;
  wire [8:0] mutant_write_col;
  wire       gold_read;
  wire       mutant_read;

  // Tag each word read at the tracked address. The tags follow the read
  // data through the macro latch, the capture flip-flop and the stage-5
  // registers.
  reg read_tag_s3 = 1'b0;
  reg read_tag_s4 = 1'b0;
  reg upper_right_tag = 1'b0;
  reg up_pending_tag = 1'b0;
  reg up_tag = 1'b0;
  reg upper_left_pending_tag_0 = 1'b0;
  reg upper_left_pending_tag_1 = 1'b0;
  reg upper_left_tag = 1'b0;

  always @(posedge pix_clk) begin
    read_tag_s3 <= s2_col + 9'd1 == tracked_address;
    read_tag_s4 <= read_tag_s3;
    if (s4_valid) begin
      upper_right_tag <= read_tag_s4;
      up_pending_tag <= read_tag_s4;
      up_tag <= up_pending_tag;
      upper_left_pending_tag_0 <= read_tag_s4;
      upper_left_pending_tag_1 <= upper_left_pending_tag_0;
      upper_left_tag <= upper_left_pending_tag_1;
    end
  end

  // Mark the tracked word clean while both memories hold the same word. The
  // write-back register counts as written once the original has written it,
  // so that a later write of the same register by the mutant alone is
  // harmless.
  reg clean = 1'b0;
  reg register_written = 1'b0;
  reg store_loaded = 1'b0;

  wire gold_writes_tracked = gold_write && gold_write_col == tracked_address;
  wire mutant_writes_tracked = mutant_write && mutant_write_col == tracked_address;

  always @(posedge pix_clk) begin
    register_written <= !s7_out && (gold_write || register_written);
    if (gold_writes_tracked)
      clean <= 1'b1;
    else if (mutant_writes_tracked && !register_written)
      clean <= 1'b0;
    if (s7_out)
      store_loaded <= 1'b1;
  end

  // Carry whether each read was clean and made by both stores
  wire read_result = clean && gold_read && mutant_read;

  reg read_ok_s3 = 1'b0;
  reg read_ok_s4 = 1'b0;
  reg upper_right_ok = 1'b0;
  reg up_pending_ok = 1'b0;
  reg up_ok = 1'b0;
  reg upper_left_pending_ok_0 = 1'b0;
  reg upper_left_pending_ok_1 = 1'b0;
  reg upper_left_ok = 1'b0;

  always @(posedge pix_clk) begin
    read_ok_s3 <= read_result;
    read_ok_s4 <= read_ok_s3;
    if (s4_valid) begin
      upper_right_ok <= read_ok_s4;
      up_pending_ok <= read_ok_s4;
      up_ok <= up_pending_ok;
      upper_left_pending_ok_0 <= read_ok_s4;
      upper_left_pending_ok_1 <= upper_left_pending_ok_0;
      upper_left_ok <= upper_left_pending_ok_1;
    end
  end

  // Outputs and invariants of the proof step, copied in by the script
  `include "cost_store_checks.vh"

endmodule
