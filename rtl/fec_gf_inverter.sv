// ============================================================================
// fec_gf_inverter.sv    GF(2^10) inverse in the basis of GF((2^5)^2)
// ============================================================================

module fec_gf_inverter
  import fec_gf_pkg::*;
(
  input  symbol_t composite,
  output symbol_t inverse
);

  localparam symbol_map_t     FROM_COMPOSITE   = gf_from_composite_rows();
  localparam subfield_table_t SUBFIELD_INVERSE = gf32_inverse_table();

  subsymbol_t low;
  subsymbol_t high;
  subsymbol_t low_plus_high;
  subsymbol_t norm;
  subsymbol_t norm_inverse;
  subsymbol_t inverse_low;
  subsymbol_t inverse_high;

  // The caller maps its operand into the composite basis, a stage earlier
  assign low           = composite[SUBFIELD_BITS-1:0];
  assign high          = composite[SYMBOL_BITS-1:SUBFIELD_BITS];
  assign low_plus_high = low ^ high;

  // Norm a0^2 + a0 a1 + a1^2 lies in the subfield
  assign norm         = gf32_mul(low, low_plus_high) ^ gf32_square(high);
  assign norm_inverse = SUBFIELD_INVERSE[norm];

  // (a1 beta + a0)^-1 = (a1 beta + a0 + a1) / norm
  assign inverse_high = gf32_mul(high, norm_inverse);
  assign inverse_low  = gf32_mul(low_plus_high, norm_inverse);

  // Polynomial basis
  assign inverse = gf_apply(FROM_COMPOSITE, {inverse_high, inverse_low});

endmodule
