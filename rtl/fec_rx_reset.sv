// ============================================================================
// fec_rx_reset.sv    Reset synchronizer and distribution register
// ============================================================================

module fec_rx_reset (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic srst
);

  logic reset_sync;

  fec_reset_sync u_sync (
    .clk       (clk),
    .rst_n_in  (rst_n),
    .test_mode (test_mode),
    .rst       (reset_sync)
  );

  // Asserted with the synchronizer and released one edge after it. Every
  // destination of the domain sees the same depth.
  always_ff @(posedge clk or posedge reset_sync) begin
    if (reset_sync) begin
      srst <= 1'b1;
    end else begin
      srst <= 1'b0;
    end
  end

endmodule
