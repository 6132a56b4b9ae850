// ============================================================================
// fec_sram_64x64.sv    Two-port 64 x 64 SRAM wrapper
// ============================================================================

module fec_sram_64x64 (
  input  logic        clk,
  input  logic        read_enable,
  input  logic [5:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [5:0]  write_address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask
);

  // The write port runs on the falling edge, half a cycle after the data
  // registers launch, which gives the macro's write pins half a period of hold.
  logic write_clk;

  assign write_clk = ~clk;

  fakeregfile_64x64 u_regfile (
    .rclk      (clk),
    .wclk      (write_clk),
    .rdata_out (read_data),
    .wen_in    (write_enable),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .waddr_in  (write_address),
    .wdata_in  (write_data),
    .wmask_in  (write_mask)
  );

endmodule
