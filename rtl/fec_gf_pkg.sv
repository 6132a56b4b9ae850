// ============================================================================
// fec_gf_pkg.sv    GF(2^10) arithmetic for the RS(160,156) code
// ============================================================================

package fec_gf_pkg;

  // Field x^10 + x^3 + 1, generator roots alpha^0 to alpha^3
  localparam int          SYMBOL_BITS = 10;
  localparam int          FIELD_SIZE  = 1023;
  localparam logic [10:0] FIELD_POLY  = 11'h409;
  localparam int          CODE_N      = 160;
  localparam int          CODE_K      = 156;

  typedef logic [SYMBOL_BITS-1:0] symbol_t;

  // Product of two field elements
  function automatic symbol_t gf_mul(input symbol_t a, input symbol_t b);
    logic [18:0] product;
    product = '0;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      if (b[i]) begin
        product = product ^ (19'(a) << i);
      end
    end
    for (int i = 18; i >= SYMBOL_BITS; i--) begin
      if (product[i]) begin
        product = product ^ (19'(FIELD_POLY) << (i - SYMBOL_BITS));
      end
    end
    return product[SYMBOL_BITS-1:0];
  endfunction

  // alpha^exponent, for constants
  function automatic symbol_t gf_alpha_pow(input int exponent);
    symbol_t value;
    int      reduced;
    reduced = exponent % FIELD_SIZE;
    if (reduced < 0) begin
      reduced = reduced + FIELD_SIZE;
    end
    value = symbol_t'(1);
    for (int i = 0; i < reduced; i++) begin
      value = gf_mul(value, symbol_t'(2));
    end
    return value;
  endfunction

  // Square, which is linear over GF(2)
  function automatic symbol_t gf_square(input symbol_t a);
    return gf_mul(a, a);
  endfunction

endpackage
