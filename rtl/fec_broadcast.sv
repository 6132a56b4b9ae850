// ============================================================================
// fec_broadcast.sv    Descriptor repeater for one half of the strip
// ============================================================================

module fec_broadcast (
  input  logic       clk,
  input  logic       srst,
  input  logic       bypass,

  input  logic       in_valid,
  input  logic       in_corrected,
  input  logic [7:0] in_position1,
  input  logic [9:0] in_value1,
  input  logic [7:0] in_position2,
  input  logic [9:0] in_value2,
  input  logic [7:0] in_sequence,

  output logic       desc_valid,
  output logic       desc_apply,
  output logic [7:0] desc_position1,
  output logic [9:0] desc_value1,
  output logic [7:0] desc_position2,
  output logic [9:0] desc_value2,
  output logic [7:0] desc_sequence
);

  always_ff @(posedge clk) begin
    if (srst) begin
      desc_valid <= 1'b0;
    end else begin
      desc_valid <= in_valid;
    end
  end

  // Bypass is applied here, at the decoder, so that both beats of a
  // codeword see the same setting.
  always_ff @(posedge clk) begin
    desc_apply     <= in_corrected && !bypass;
    desc_position1 <= in_position1;
    desc_value1    <= in_value1;
    desc_position2 <= in_position2;
    desc_value2    <= in_value2;
    desc_sequence  <= in_sequence;
  end

endmodule
