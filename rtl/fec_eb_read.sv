// ============================================================================
// fec_eb_read.sv    Elastic buffer read side in the core clock
// ============================================================================

module fec_eb_read #(
  parameter int EB_DEPTH = 10
) (
  input  logic                core_clk,
  input  logic                core_srst,
  input  logic                lane_rst_n,
  input  logic                test_mode,
  input  logic                test_enable,
  input  logic                core_read,
  input  logic [EB_DEPTH-1:0] write_pointer,
  input  logic [201:0]        entry [EB_DEPTH],
  input  logic                locked,
  input  logic                overflow_toggle,
  output logic [EB_DEPTH-1:0] read_pointer,
  output logic [199:0]        read_word,
  output logic                read_first,
  output logic                read_valid,
  output logic [199:0]        core_data,
  output logic                core_data_ok,
  output logic                core_data_first,
  output logic                core_data_marker,
  output logic [3:0]          core_fill,
  output logic                core_head_first,
  output logic                core_head_marker,
  output logic                core_lane_up,
  output logic                core_overflow,
  output logic                buffer_reset
);

  localparam int COUNT_BITS = $clog2(2 * EB_DEPTH);

  logic                  lane_reset_raw;
  logic                  lane_reset_core;
  logic [EB_DEPTH-1:0]   write_pointer_core;
  logic                  lane_up_core;
  logic                  overflow_core;
  logic                  overflow_seen;
  logic [2:0]            clear_hold;
  logic                  clearing;
  logic                  nonempty;
  logic                  pop;
  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] read_count;
  logic [COUNT_BITS-1:0] difference;
  logic [3:0]            fill;
  logic [EB_DEPTH-1:0]   read_select;
  logic [201:0]          head;
  logic                  read_clk;
  logic                  read_marker;

  // Johnson state to its position in 0 .. 2 x EB_DEPTH - 1
  function automatic logic [COUNT_BITS-1:0] johnson_count(input logic [EB_DEPTH-1:0] pointer);
    logic [COUNT_BITS-1:0] ones;
    ones = '0;
    for (int bit_index = 0; bit_index < EB_DEPTH; bit_index++) begin
      ones = ones + COUNT_BITS'(pointer[bit_index]);
    end
    if (pointer[EB_DEPTH-1]) begin
      return COUNT_BITS'(2 * EB_DEPTH) - ones;
    end
    return ones;
  endfunction

  // --------------------------------------------------------------------------
  // Crossings from the lane side
  // --------------------------------------------------------------------------

  fec_reset_sync u_lane_reset_sync (
    .clk       (core_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst       (lane_reset_raw)
  );

  always_ff @(posedge core_clk) begin
    lane_reset_core <= lane_reset_raw;
  end

  fec_sync2 #(
    .WIDTH (EB_DEPTH)
  ) u_write_pointer_sync (
    .clk (core_clk),
    .rst (lane_reset_core),
    .d   (write_pointer),
    .q   (write_pointer_core)
  );

  fec_sync2 u_lane_up_sync (
    .clk (core_clk),
    .rst (lane_reset_core),
    .d   (locked),
    .q   (lane_up_core)
  );

  // The overflow toggle synchronizer has no reset, to avoid a false edge
  // when either side leaves reset with the toggle high.
  fec_sync2 u_overflow_sync (
    .clk (core_clk),
    .rst (1'b0),
    .d   (overflow_toggle),
    .q   (overflow_core)
  );

  always_ff @(posedge core_clk) begin
    overflow_seen <= overflow_core;
  end

  // --------------------------------------------------------------------------
  // Clear and pointer
  // --------------------------------------------------------------------------

  // After a core reset the read side keeps following the write pointer for
  // a few more cycles, until the last words written before the lane saw the
  // reset have crossed.
  always_ff @(posedge core_clk) begin
    if (core_srst || lane_reset_core) begin
      clear_hold <= 3'd7;
    end else if (clear_hold != 3'd0) begin
      clear_hold <= clear_hold - 3'd1;
    end
  end

  // The ring node's view of the buffer's reset asserts with either reset
  // input, with or without a core clock edge, and is released with
  // lane_reset_core
  assign buffer_reset = core_srst | lane_reset_raw | lane_reset_core;
  assign clearing    = core_srst | lane_reset_core | (clear_hold != 3'd0) | !lane_up_core;
  assign write_count = johnson_count(write_pointer_core);
  assign read_count  = johnson_count(read_pointer);
  assign difference  = write_count - read_count;
  assign fill        = (write_count >= read_count) ? 4'(difference) : 4'(difference + COUNT_BITS'(2 * EB_DEPTH));
  assign nonempty    = (write_pointer_core != read_pointer);
  assign pop         = core_read & !clearing & nonempty;

  // While clearing, the read pointer reloads from the synchronized write
  // pointer, so it only moves through states that the lane side can sample.
  always_ff @(posedge core_clk) begin
    if (clearing) begin
      read_pointer <= write_pointer_core;
    end else if (pop) begin
      read_pointer <= {read_pointer[EB_DEPTH-2:0], !read_pointer[EB_DEPTH-1]};
    end
  end

  // --------------------------------------------------------------------------
  // Head select and read register
  // --------------------------------------------------------------------------

  assign read_select[0] = (read_pointer[0] == read_pointer[EB_DEPTH-1]);

  for (genvar index = 1; index < EB_DEPTH; index++) begin : g_select
    assign read_select[index] = (read_pointer[index-1] != read_pointer[index]);
  end

  always_comb begin
    head = '0;
    for (int index = 0; index < EB_DEPTH; index++) begin
      head = head | (entry[index] & {202{read_select[index]}});
    end
  end

  fec_clock_gate u_read_gate (
    .clk         (core_clk),
    .enable      (pop),
    .test_enable (test_enable),
    .gated_clk   (read_clk)
  );

  always_ff @(posedge read_clk) begin
    read_word   <= head[199:0];
    read_first  <= head[200];
    read_marker <= head[201];
  end

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= pop;
    end
  end

  // --------------------------------------------------------------------------
  // Outputs
  // --------------------------------------------------------------------------

  always_ff @(posedge core_clk) begin
    core_data <= read_word;
  end

  always_ff @(posedge core_clk) begin
    core_data_ok     <= read_valid & !clearing;
    core_data_first  <= read_valid & read_first;
    core_data_marker <= read_valid & read_marker;
    core_fill        <= clearing ? 4'd0 : fill;
    core_head_first  <= !clearing & nonempty & head[200];
    core_head_marker <= !clearing & nonempty & head[201];
    core_lane_up     <= !core_srst & !lane_reset_core & lane_up_core;
    core_overflow    <= !core_srst & !lane_reset_core & (overflow_core != overflow_seen);
  end

endmodule
