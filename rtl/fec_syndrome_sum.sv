// ============================================================================
// fec_syndrome_sum.sv    Weighted sum of the four lane syndromes
// ============================================================================

module fec_syndrome_sum
  import fec_gf_pkg::*;
(
  input  logic [159:0]  lane_syndrome,
  output symbol_t [3:0] syndrome
);

  localparam int LANES = 4;

  typedef symbol_map_t [LANES-1:0][3:0] weight_table_t;

  // Lane k of S_j is weighted by alpha^(j(3-k))
  function automatic weight_table_t lane_weights();
    weight_table_t weights;
    for (int k = 0; k < LANES; k++) begin
      for (int j = 0; j < 4; j++) begin
        weights[k][j] = gf_constant_rows(gf_alpha_pow(j * (LANES - 1 - k)));
      end
    end
    return weights;
  endfunction

  localparam weight_table_t WEIGHTS = lane_weights();

  always_comb begin
    for (int j = 0; j < 4; j++) begin
      syndrome[j] = '0;
      for (int k = 0; k < LANES; k++) begin
        syndrome[j] = syndrome[j] ^ gf_apply(WEIGHTS[k][j], lane_syndrome[40*k+10*j +: SYMBOL_BITS]);
      end
    end
  end

endmodule
