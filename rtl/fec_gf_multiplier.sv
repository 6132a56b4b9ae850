// ============================================================================
// fec_gf_multiplier.sv    General GF(2^10) multiplier
// ============================================================================

module fec_gf_multiplier
  import fec_gf_pkg::*;
(
  input  symbol_t a,
  input  symbol_t b,
  output symbol_t product
);

  localparam product_masks_t MASKS = gf_product_masks();

  logic [PRODUCT_TERMS-1:0] partial;

  // Partial products
  always_comb begin
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      for (int j = 0; j < SYMBOL_BITS; j++) begin
        partial[SYMBOL_BITS*i+j] = a[i] & b[j];
      end
    end
  end

  // Reduced sums, one flat tree per bit
  always_comb begin
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      product[k] = ^(partial & MASKS[k]);
    end
  end

endmodule
