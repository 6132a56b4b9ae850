// ============================================================================
// fec_decoder_position.sv    Error locator to codeword symbol index
// ============================================================================

module fec_decoder_position
  import fec_gf_pkg::*;
(
  input  symbol_t    locator,
  output logic [7:0] position,
  output logic       found
);

  localparam locator_table_t LOCATORS = gf_locator_table();

  // The 160 locators are distinct, so the matches are ORed without priority
  always_comb begin
    position = '0;
    found    = 1'b0;
    for (int i = 0; i < CODE_N; i++) begin
      if (locator == LOCATORS[i]) begin
        position = position | 8'(i);
        found    = 1'b1;
      end
    end
  end

endmodule
