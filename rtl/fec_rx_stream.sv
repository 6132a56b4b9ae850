// ============================================================================
// fec_rx_stream.sv    Valid, last and flag pipeline of the MAC streams
// ============================================================================

module fec_rx_stream (
  input  logic clk,
  input  logic srst,

  input  logic beat_valid,
  input  logic beat_last,
  output logic mac_spec_valid,
  output logic mac_spec_last,

  input  logic desc_valid,
  input  logic desc_corrected,
  input  logic desc_uncorrectable,

  output logic read_due,
  output logic check_first,

  output logic mac_chk_valid,
  output logic mac_chk_last,
  output logic mac_chk_corrected,
  output logic mac_chk_uncorrectable
);

  // ==========================================================================
  // Speculative stream
  // ==========================================================================

  logic input_valid;
  logic input_last;

  always_ff @(posedge clk) begin
    if (srst) begin
      input_valid    <= 1'b0;
      input_last     <= 1'b0;
      mac_spec_valid <= 1'b0;
      mac_spec_last  <= 1'b0;
    end else begin
      input_valid    <= beat_valid;
      input_last     <= beat_last;
      mac_spec_valid <= input_valid;
      mac_spec_last  <= input_last;
    end
  end

  // ==========================================================================
  // Checked stream, nine cycles behind
  // ==========================================================================

  // Stage 8 is the mac_chk register. The slices read the SRAM at the edge
  // that loads stage 6 and compare the sequence tag at stage 8.
  logic [8:0] chk_valid;
  logic [8:0] chk_last;

  always_ff @(posedge clk) begin
    if (srst) begin
      chk_valid <= '0;
      chk_last  <= '0;
    end else begin
      chk_valid <= {chk_valid[7:0], mac_spec_valid};
      chk_last  <= {chk_last[7:0], mac_spec_last};
    end
  end

  assign read_due      = chk_valid[5];
  assign check_first   = chk_valid[7] && !chk_last[7];
  assign mac_chk_valid = chk_valid[8];
  assign mac_chk_last  = chk_last[8];

  // ==========================================================================
  // Codeword flags
  // ==========================================================================

  logic stage_valid;
  logic stage_corrected;
  logic stage_uncorrectable;
  logic held_corrected;
  logic held_uncorrectable;

  always_ff @(posedge clk) begin
    if (srst) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= desc_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage_corrected     <= desc_corrected;
    stage_uncorrectable <= desc_uncorrectable;
  end

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      held_corrected     <= stage_corrected;
      held_uncorrectable <= stage_uncorrectable;
    end
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      mac_chk_corrected     <= 1'b0;
      mac_chk_uncorrectable <= 1'b0;
    end else begin
      mac_chk_corrected     <= chk_valid[7] && held_corrected;
      mac_chk_uncorrectable <= chk_valid[7] && held_uncorrectable;
    end
  end

endmodule
