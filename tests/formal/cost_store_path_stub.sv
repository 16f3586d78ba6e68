// Path stand-in for the cost-store proof

module sgm_path
  import sgm_pkg::*;
#(
  parameter bit FEEDBACK = 1'b0
) (
  input  logic                                pix_clk,
  input  logic                                scan_en,
  input  logic                                s5_beat,
  input  logic                                s6_beat,
  input  logic [DISPARITIES*PATH_BITS-1:0]    s5_neighbor,
  input  logic signed [SHIFT_BITS-1:0]        s5_shift,
  input  logic                                s5_fresh,
  input  logic [6:0]                          cfg_p1,
  input  logic [6:0]                          cfg_p2,
  input  logic [DISPARITIES*COST_BITS-1:0]    s6_cost,
  output logic [DISPARITIES*PATH_BITS-1:0]    s7_path
);

  // The result is left undriven, so that the proof takes it as free data
  // in every step. Both cost stores get the same result.

  // A path uses its neighbor word only at a beat where it does not start
  // afresh, and the pair's flags must be clear there.
  always_comb begin
    if (s5_beat && !s5_fresh)
      assert (s5_neighbor == '0);
  end

endmodule
