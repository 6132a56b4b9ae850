// ============================================================================
// fec_partial_syndrome.sv    Lane partial syndromes over a codeword's two words
// ============================================================================

module fec_partial_syndrome
  import fec_gf_pkg::*;
(
  input  logic         core_clk,
  input  logic [199:0] read_word,
  input  logic         read_valid,
  input  logic         read_first,
  output logic [39:0]  core_syndrome
);

  localparam int ROOTS   = 4;
  localparam int SYMBOLS = 20;

  symbol_t weighted    [ROOTS][SYMBOLS];
  symbol_t word_sum    [ROOTS];
  symbol_t first_sum   [ROOTS];
  symbol_t first_term  [ROOTS];

  // Word contribution W_j, symbol m weighted by alpha^(4j(19-m))
  for (genvar root = 0; root < ROOTS; root++) begin : g_root
    for (genvar symbol = 0; symbol < SYMBOLS; symbol++) begin : g_symbol
      localparam symbol_t WEIGHT = gf_alpha_pow(4 * root * (SYMBOLS - 1 - symbol));
      assign weighted[root][symbol] = gf_mul(read_word[SYMBOL_BITS*symbol +: SYMBOL_BITS], WEIGHT);
    end

    localparam symbol_t SECOND_WORD_SHIFT = gf_alpha_pow(4 * root * SYMBOLS);
    assign first_term[root] = gf_mul(first_sum[root], SECOND_WORD_SHIFT);
  end

  always_comb begin
    for (int root = 0; root < ROOTS; root++) begin
      word_sum[root] = '0;
      for (int symbol = 0; symbol < SYMBOLS; symbol++) begin
        word_sum[root] = word_sum[root] ^ weighted[root][symbol];
      end
    end
  end

  // Horner step across the two words
  always_ff @(posedge core_clk) begin
    if (read_valid && read_first) begin
      first_sum <= word_sum;
    end
  end

  always_ff @(posedge core_clk) begin
    for (int root = 0; root < ROOTS; root++) begin
      core_syndrome[SYMBOL_BITS*root +: SYMBOL_BITS] <= first_term[root] ^ word_sum[root];
    end
  end

endmodule
