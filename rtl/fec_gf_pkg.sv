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

  // ==========================================================================
  // Linear maps over GF(2)
  // ==========================================================================

  // Row k of a map selects the input bits that sum to output bit k
  typedef logic [SYMBOL_BITS-1:0][SYMBOL_BITS-1:0] symbol_map_t;

  function automatic symbol_t gf_apply(input symbol_map_t rows, input symbol_t value);
    symbol_t result;
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      result[k] = ^(rows[k] & value);
    end
    return result;
  endfunction

  // Rows of the map whose column j is the image of bit j
  function automatic symbol_map_t gf_rows_of_columns(input symbol_map_t columns);
    symbol_map_t rows;
    for (int k = 0; k < SYMBOL_BITS; k++) begin
      for (int j = 0; j < SYMBOL_BITS; j++) begin
        rows[k][j] = columns[j][k];
      end
    end
    return rows;
  endfunction

  // Multiplication by a constant
  function automatic symbol_map_t gf_constant_rows(input symbol_t factor);
    symbol_map_t columns;
    for (int j = 0; j < SYMBOL_BITS; j++) begin
      columns[j] = gf_mul(symbol_t'(1) << j, factor);
    end
    return gf_rows_of_columns(columns);
  endfunction

  // Partial product a[i] b[j] sits at bit 10i + j
  localparam int PRODUCT_TERMS = SYMBOL_BITS * SYMBOL_BITS;

  typedef logic [SYMBOL_BITS-1:0][PRODUCT_TERMS-1:0] product_masks_t;

  // Partial products that sum to each bit of a reduced product
  function automatic product_masks_t gf_product_masks();
    product_masks_t masks;
    symbol_t        reduced;
    for (int i = 0; i < SYMBOL_BITS; i++) begin
      for (int j = 0; j < SYMBOL_BITS; j++) begin
        reduced = gf_mul(symbol_t'(1) << i, symbol_t'(1) << j);
        for (int k = 0; k < SYMBOL_BITS; k++) begin
          masks[k][SYMBOL_BITS*i+j] = reduced[k];
        end
      end
    end
    return masks;
  endfunction

  // Absolute trace, 0 or 1
  function automatic logic gf_trace(input symbol_t value);
    symbol_t power;
    symbol_t sum;
    power = value;
    sum   = value;
    for (int i = 1; i < SYMBOL_BITS; i++) begin
      power = gf_square(power);
      sum   = sum ^ power;
    end
    return sum[0];
  endfunction

  // Bits whose parity is the trace
  function automatic symbol_t gf_trace_mask();
    symbol_t mask;
    for (int j = 0; j < SYMBOL_BITS; j++) begin
      mask[j] = gf_trace(symbol_t'(1) << j);
    end
    return mask;
  endfunction

  // ==========================================================================
  // Quadratic y^2 + y = c
  // ==========================================================================

  // Column j solves y^2 + y = e_j + trace(e_j) w for a fixed w of trace 1.
  // The w terms cancel for every c of trace 0, so the map solves those c.
  // The search takes the root with bit 0 clear, so the other root is y + 1.
  function automatic symbol_map_t gf_quadratic_rows();
    symbol_map_t columns;
    symbol_t     offset;
    symbol_t     target;
    symbol_t     root;
    offset = '0;
    for (int w = SYMBOL_BITS - 1; w >= 0; w--) begin
      if (gf_trace(symbol_t'(1) << w)) begin
        offset = symbol_t'(1) << w;
      end
    end
    for (int j = 0; j < SYMBOL_BITS; j++) begin
      target = symbol_t'(1) << j;
      if (gf_trace(target)) begin
        target = target ^ offset;
      end
      root = '0;
      for (int y = FIELD_SIZE; y >= 0; y--) begin
        if ((gf_square(symbol_t'(y)) ^ symbol_t'(y)) == target) begin
          root = symbol_t'(y);
        end
      end
      columns[j] = root;
    end
    return gf_rows_of_columns(columns);
  endfunction

  // ==========================================================================
  // Composite field GF((2^5)^2)
  // ==========================================================================

  // Subfield w^5 + w^2 + 1. The extension is z^2 + z + 1, irreducible
  // because trace(1) is 1 in GF(2^5), so its root beta is a cube root of 1.
  localparam int         SUBFIELD_BITS      = 5;
  localparam logic [5:0] SUBFIELD_POLY      = 6'h25;
  localparam int         CUBE_ROOT_EXPONENT = 341;

  typedef logic [SUBFIELD_BITS-1:0] subsymbol_t;

  function automatic subsymbol_t gf32_mul(input subsymbol_t a, input subsymbol_t b);
    logic [8:0] product;
    product = '0;
    for (int i = 0; i < SUBFIELD_BITS; i++) begin
      if (b[i]) begin
        product = product ^ (9'(a) << i);
      end
    end
    for (int i = 8; i >= SUBFIELD_BITS; i--) begin
      if (product[i]) begin
        product = product ^ (9'(SUBFIELD_POLY) << (i - SUBFIELD_BITS));
      end
    end
    return product[SUBFIELD_BITS-1:0];
  endfunction

  function automatic subsymbol_t gf32_square(input subsymbol_t a);
    return gf32_mul(a, a);
  endfunction

  // Inverse table, with 0 mapped to 0
  typedef subsymbol_t [31:0] subfield_table_t;

  function automatic subfield_table_t gf32_inverse_table();
    subfield_table_t table_out;
    table_out = '0;
    for (int a = 1; a < 32; a++) begin
      for (int b = 1; b < 32; b++) begin
        if (gf32_mul(subsymbol_t'(a), subsymbol_t'(b)) == subsymbol_t'(1)) begin
          table_out[a] = subsymbol_t'(b);
        end
      end
    end
    return table_out;
  endfunction

  // Root of w^5 + w^2 + 1 in GF(2^10), searched among the subfield's
  // elements alpha^(33k), smallest k first
  function automatic symbol_t gf_subfield_root();
    symbol_t step;
    symbol_t candidate;
    symbol_t root;
    step      = gf_alpha_pow(FIELD_SIZE / 31);
    candidate = step;
    root      = '0;
    for (int k = 1; k < 31; k++) begin
      if (root == '0) begin
        if ((gf_mul(gf_square(gf_square(candidate)), candidate) ^ gf_square(candidate)) == symbol_t'(1)) begin
          root = candidate;
        end
      end
      candidate = gf_mul(candidate, step);
    end
    return root;
  endfunction

  // A composite element holds a0 in bits 4:0 and a1 in bits 9:5 of
  // a1 beta + a0, each over the subfield basis 1, w, ..., w^4.
  function automatic symbol_map_t gf_from_composite_rows();
    symbol_map_t columns;
    symbol_t     power;
    symbol_t     beta;
    symbol_t     root;
    power = symbol_t'(1);
    beta  = gf_alpha_pow(CUBE_ROOT_EXPONENT);
    root  = gf_subfield_root();
    for (int i = 0; i < SUBFIELD_BITS; i++) begin
      columns[i]                 = power;
      columns[SUBFIELD_BITS + i] = gf_mul(power, beta);
      power                      = gf_mul(power, root);
    end
    return gf_rows_of_columns(columns);
  endfunction

  // Inverse of the map above, found column by column
  function automatic symbol_map_t gf_to_composite_rows();
    symbol_map_t from_rows;
    symbol_map_t columns;
    from_rows = gf_from_composite_rows();
    columns   = '0;
    for (int j = 0; j < SYMBOL_BITS; j++) begin
      for (int v = 0; v <= FIELD_SIZE; v++) begin
        if (gf_apply(from_rows, symbol_t'(v)) == (symbol_t'(1) << j)) begin
          columns[j] = symbol_t'(v);
        end
      end
    end
    return gf_rows_of_columns(columns);
  endfunction

  // ==========================================================================
  // Error locators of the code
  // ==========================================================================

  // Entry i is alpha^(159 - i), the locator of symbol i
  typedef symbol_t [CODE_N-1:0] locator_table_t;

  function automatic locator_table_t gf_locator_table();
    locator_table_t table_out;
    symbol_t        power;
    power = symbol_t'(1);
    for (int i = CODE_N - 1; i >= 0; i--) begin
      table_out[i] = power;
      power        = gf_mul(power, symbol_t'(2));
    end
    return table_out;
  endfunction

endpackage
