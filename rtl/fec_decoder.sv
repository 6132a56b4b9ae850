// ============================================================================
// fec_decoder.sv    Closed-form two-error RS(160,156) decoder
// ============================================================================

module fec_decoder
  import fec_gf_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_srst,
  input  logic         in_valid,
  input  logic         in_cut,
  input  logic [7:0]   in_sequence,
  input  logic [159:0] lane_syndrome,
  output logic         desc_valid,
  output logic         desc_uncorrectable,
  output logic         desc_corrected,
  output logic [1:0]   desc_count,
  output logic [7:0]   desc_position1,
  output logic [9:0]   desc_value1,
  output logic [7:0]   desc_position2,
  output logic [9:0]   desc_value2,
  output logic [7:0]   desc_sequence
);

  // Registers ahead of the descriptor
  localparam int STAGES = 6;

  localparam symbol_map_t TO_COMPOSITE = gf_to_composite_rows();
  localparam symbol_map_t QUADRATIC    = gf_quadratic_rows();
  localparam symbol_t     TRACE_MASK   = gf_trace_mask();

  // ==========================================================================
  // Valid, cut and sequence
  // ==========================================================================

  logic [STAGES-1:0] stage_valid;
  logic [STAGES-1:0] stage_cut;
  logic [7:0]        stage_sequence [STAGES];

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[STAGES-2:0], in_valid};
    end
  end

  always_ff @(posedge core_clk) begin
    stage_cut         <= {stage_cut[STAGES-2:0], in_cut};
    stage_sequence[0] <= in_sequence;
    for (int s = 1; s < STAGES; s++) begin
      stage_sequence[s] <= stage_sequence[s-1];
    end
  end

  // ==========================================================================
  // Syndrome sum
  // ==========================================================================

  symbol_t [3:0] syndrome_next;
  symbol_t [3:0] syndrome;

  fec_syndrome_sum u_syndrome_sum (
    .lane_syndrome (lane_syndrome),
    .syndrome      (syndrome_next)
  );

  always_ff @(posedge core_clk) begin
    syndrome <= syndrome_next;
  end

  // ==========================================================================
  // Products D, N1 and N2
  // ==========================================================================

  symbol_t s0_s2;
  symbol_t s0_s3;
  symbol_t s1_s2;
  symbol_t s1_s3;
  symbol_t d_next;
  symbol_t n1_next;
  symbol_t n2_next;
  logic    d_zero_next;

  fec_gf_multiplier u_s0_s2 (
    .a       (syndrome[0]),
    .b       (syndrome[2]),
    .product (s0_s2)
  );

  fec_gf_multiplier u_s0_s3 (
    .a       (syndrome[0]),
    .b       (syndrome[3]),
    .product (s0_s3)
  );

  fec_gf_multiplier u_s1_s2 (
    .a       (syndrome[1]),
    .b       (syndrome[2]),
    .product (s1_s2)
  );

  fec_gf_multiplier u_s1_s3 (
    .a       (syndrome[1]),
    .b       (syndrome[3]),
    .product (s1_s3)
  );

  assign d_next      = s0_s2 ^ gf_square(syndrome[1]);
  assign n1_next     = s0_s3 ^ s1_s2;
  assign n2_next     = s1_s3 ^ gf_square(syndrome[2]);
  assign d_zero_next = (d_next == '0);

  symbol_t product_d;
  symbol_t product_n1;
  symbol_t product_n2;
  symbol_t product_d_composite;
  symbol_t product_n1_composite;
  symbol_t product_s0;
  symbol_t product_s1;
  logic    product_d_zero;
  logic    product_clean;
  logic    product_single;

  // The inverter operands are mapped to the composite basis here, to
  // shorten the inversion stage. With D = 0 the inverter of D takes S0,
  // for the single-error locator.
  // A zero S0, S1, N1 or N2 where the decode needs it non-zero gives a zero
  // locator, which no position matches, so those tests are left out.
  always_ff @(posedge core_clk) begin
    product_d                 <= d_next;
    product_n1                <= n1_next;
    product_n2                <= n2_next;
    product_d_composite  <= gf_apply(TO_COMPOSITE, d_zero_next ? syndrome[0] : d_next);
    product_n1_composite <= gf_apply(TO_COMPOSITE, n1_next);
    product_s0           <= syndrome[0];
    product_s1           <= syndrome[1];
    product_d_zero       <= d_zero_next;
    product_clean        <= (syndrome == '0);
    product_single       <= d_zero_next & (n1_next == '0) & (n2_next == '0);
  end

  // ==========================================================================
  // Inversions
  // ==========================================================================

  symbol_t d_inverse_next;
  symbol_t n1_inverse_next;
  symbol_t d_n2_next;

  fec_gf_inverter u_d_inverter (
    .composite (product_d_composite),
    .inverse   (d_inverse_next)
  );

  fec_gf_inverter u_n1_inverter (
    .composite (product_n1_composite),
    .inverse   (n1_inverse_next)
  );

  fec_gf_multiplier u_d_n2 (
    .a       (product_d),
    .b       (product_n2),
    .product (d_n2_next)
  );

  symbol_t inverse_d_inverse;
  symbol_t inverse_n1_inverse;
  symbol_t inverse_d_n2;
  symbol_t inverse_d;
  symbol_t inverse_n1;
  symbol_t inverse_s0;
  symbol_t inverse_s1;
  logic    inverse_d_zero;
  logic    inverse_clean;
  logic    inverse_single;

  always_ff @(posedge core_clk) begin
    inverse_d_inverse  <= d_inverse_next;
    inverse_n1_inverse <= n1_inverse_next;
    inverse_d_n2       <= d_n2_next;
    inverse_d          <= product_d;
    inverse_n1         <= product_n1;
    inverse_s0         <= product_s0;
    inverse_s1         <= product_s1;
    inverse_d_zero     <= product_d_zero;
    inverse_clean      <= product_clean;
    inverse_single     <= product_single;
  end

  // ==========================================================================
  // Locator L1, quadratic constant c and 1/L1
  // ==========================================================================

  // L1 = N1/D for two errors, and S1/S0 (the single locator) when D = 0
  symbol_t l1_numerator;
  symbol_t l1_next;
  symbol_t n1_inverse_square;
  symbol_t c_next;
  symbol_t l1_inverse_next;
  symbol_t root_next;

  assign l1_numerator = inverse_d_zero ? inverse_s1 : inverse_n1;

  fec_gf_multiplier u_l1 (
    .a       (l1_numerator),
    .b       (inverse_d_inverse),
    .product (l1_next)
  );

  // c = L2/L1^2 = D N2/N1^2
  assign n1_inverse_square = gf_square(inverse_n1_inverse);

  fec_gf_multiplier u_c (
    .a       (inverse_d_n2),
    .b       (n1_inverse_square),
    .product (c_next)
  );

  // 1/L1 = D/N1
  fec_gf_multiplier u_l1_inverse (
    .a       (inverse_d),
    .b       (inverse_n1_inverse),
    .product (l1_inverse_next)
  );

  // Root y of y^2 + y = c, forced to 1 for a single error so that X1 = L1
  assign root_next = inverse_d_zero ? symbol_t'(1) : gf_apply(QUADRATIC, c_next);

  symbol_t locator_l1;
  symbol_t locator_l1_inverse;
  symbol_t locator_root;
  symbol_t locator_s0;
  symbol_t locator_s1;
  logic    locator_d_zero;
  logic    locator_clean;
  logic    locator_single;
  logic    locator_double;

  // Two errors need D non-zero and c of trace 0, else the roots lie outside the field
  always_ff @(posedge core_clk) begin
    locator_l1         <= l1_next;
    locator_l1_inverse <= l1_inverse_next;
    locator_root       <= root_next;
    locator_s0         <= inverse_s0;
    locator_s1         <= inverse_s1;
    locator_d_zero     <= inverse_d_zero;
    locator_clean      <= inverse_clean;
    locator_single     <= inverse_single;
    locator_double     <= !inverse_d_zero & !(^(c_next & TRACE_MASK));
  end

  // ==========================================================================
  // Roots X1, X2 and value numerator
  // ==========================================================================

  symbol_t x1_next;
  symbol_t x2_next;
  symbol_t s0_x2;

  fec_gf_multiplier u_x1 (
    .a       (locator_l1),
    .b       (locator_root),
    .product (x1_next)
  );

  // The roots sum to L1
  assign x2_next = x1_next ^ locator_l1;

  fec_gf_multiplier u_s0_x2 (
    .a       (locator_s0),
    .b       (x2_next),
    .product (s0_x2)
  );

  symbol_t root_x1;
  symbol_t root_x2;
  symbol_t root_numerator;
  symbol_t root_l1_inverse;
  symbol_t root_s0;
  logic    root_d_zero;
  logic    root_clean;
  logic    root_single;
  logic    root_double;

  always_ff @(posedge core_clk) begin
    root_x1         <= x1_next;
    root_x2         <= x2_next;
    root_numerator  <= locator_s1 ^ s0_x2;
    root_l1_inverse <= locator_l1_inverse;
    root_s0         <= locator_s0;
    root_d_zero     <= locator_d_zero;
    root_clean      <= locator_clean;
    root_single     <= locator_single;
    root_double     <= locator_double;
  end

  // ==========================================================================
  // Positions and error values
  // ==========================================================================

  logic [7:0] position1_next;
  logic [7:0] position2_next;
  logic       found1_next;
  logic       found2_next;
  symbol_t    quotient;
  symbol_t    value1_next;

  fec_decoder_position u_position1 (
    .locator  (root_x1),
    .position (position1_next),
    .found    (found1_next)
  );

  fec_decoder_position u_position2 (
    .locator  (root_x2),
    .position (position2_next),
    .found    (found2_next)
  );

  // Y1 = (S1 + S0 X2)/L1 for two errors, and S0 for one. Two distinct
  // roots with D non-zero always give non-zero Y1 and Y2, because
  // D = Y1 Y2 (X1 + X2)^2, so the values need no test.
  fec_gf_multiplier u_value1 (
    .a       (root_numerator),
    .b       (root_l1_inverse),
    .product (quotient)
  );

  assign value1_next = root_d_zero ? root_s0 : quotient;

  logic [7:0] position_position1;
  logic [7:0] position_position2;
  symbol_t    position_value1;
  symbol_t    position_value2;
  logic       position_clean;
  logic       position_single;
  logic       position_double;

  always_ff @(posedge core_clk) begin
    position_position1 <= position1_next;
    position_position2 <= position2_next;
    position_value1    <= value1_next;
    position_value2    <= value1_next ^ root_s0;
    position_clean     <= root_clean;
    position_single    <= root_single & found1_next;
    position_double    <= root_double & found1_next & found2_next;
  end

  // ==========================================================================
  // Descriptor
  // ==========================================================================

  logic corrected;

  assign corrected = !stage_cut[STAGES-1] & (position_single | position_double);

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= stage_valid[STAGES-1];
    end
  end

  always_ff @(posedge core_clk) begin
    desc_uncorrectable <= stage_cut[STAGES-1] | !(position_clean | position_single | position_double);
    desc_corrected     <= corrected;
    desc_count         <= corrected ? (position_double ? 2'd2 : 2'd1) : 2'd0;
    desc_position1     <= corrected ? position_position1 : '0;
    desc_value1        <= corrected ? position_value1 : '0;
    desc_position2     <= (corrected & position_double) ? position_position2 : '0;
    desc_value2        <= (corrected & position_double) ? position_value2 : '0;
    desc_sequence      <= stage_sequence[STAGES-1];
  end

endmodule
