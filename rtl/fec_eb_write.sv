// ============================================================================
// fec_eb_write.sv    Elastic buffer entries and write side
// ============================================================================

module fec_eb_write #(
  parameter int EB_DEPTH = 10
) (
  input  logic                lane_clk,
  input  logic                lane_rst,
  input  logic                test_enable,
  input  logic                core_srst,
  input  logic                word_valid,
  input  logic [199:0]        word_data,
  input  logic                word_first,
  input  logic                word_marker,
  input  logic [EB_DEPTH-1:0] read_pointer,
  output logic [EB_DEPTH-1:0] write_pointer,
  output logic [201:0]        entry [EB_DEPTH],
  output logic                overflow,
  output logic                overflow_toggle
);

  logic                core_reset_lane;
  logic [EB_DEPTH-1:0] read_pointer_lane;
  logic [EB_DEPTH-1:0] write_select;
  logic [EB_DEPTH-1:0] entry_clk;
  logic                full;
  logic                attempt;
  logic                write;
  logic                dropping;

  // --------------------------------------------------------------------------
  // Crossings from the core side
  // --------------------------------------------------------------------------

  fec_sync2 #(
    .WIDTH       (1),
    .RESET_VALUE (1'b1)
  ) u_core_reset_sync (
    .clk (lane_clk),
    .rst (lane_rst),
    .d   (core_srst),
    .q   (core_reset_lane)
  );

  fec_sync2 #(
    .WIDTH (EB_DEPTH)
  ) u_read_pointer_sync (
    .clk (lane_clk),
    .rst (lane_rst),
    .d   (read_pointer),
    .q   (read_pointer_lane)
  );

  // --------------------------------------------------------------------------
  // Write control
  // --------------------------------------------------------------------------

  // Johnson pointers count 2 x EB_DEPTH states, so a full buffer is the
  // complement of the read pointer and all EB_DEPTH entries can hold words.
  assign full    = (write_pointer == ~read_pointer_lane);
  assign attempt = word_valid & !core_reset_lane & (!dropping | word_marker);
  assign write   = attempt & !full;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      write_pointer <= '0;
    end else if (write) begin
      write_pointer <= {write_pointer[EB_DEPTH-2:0], !write_pointer[EB_DEPTH-1]};
    end
  end

  // After an overflow or a core reset, words are dropped up to the next
  // marker so that the buffer only ever holds whole codewords.
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      dropping        <= 1'b0;
      overflow        <= 1'b0;
      overflow_toggle <= 1'b0;
    end else begin
      overflow <= attempt & full;
      if (attempt && full) begin
        overflow_toggle <= !overflow_toggle;
      end
      if (core_reset_lane || (attempt && full)) begin
        dropping <= 1'b1;
      end else if (write) begin
        dropping <= 1'b0;
      end
    end
  end

  // --------------------------------------------------------------------------
  // Entries, one clock gate each
  // --------------------------------------------------------------------------

  assign write_select[0] = (write_pointer[0] == write_pointer[EB_DEPTH-1]);

  for (genvar index = 1; index < EB_DEPTH; index++) begin : g_select
    assign write_select[index] = (write_pointer[index-1] != write_pointer[index]);
  end

  for (genvar index = 0; index < EB_DEPTH; index++) begin : g_entry
    logic [201:0] storage;

    fec_clock_gate u_gate (
      .clk         (lane_clk),
      .enable      (write & write_select[index]),
      .test_enable (test_enable),
      .gated_clk   (entry_clk[index])
    );

    always_ff @(posedge entry_clk[index]) begin
      storage <= {word_marker, word_first, word_data};
    end

    assign entry[index] = storage;
  end

endmodule
