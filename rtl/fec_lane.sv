// ============================================================================
// fec_lane.sv    Lane partition, alignment to partial syndromes
// ============================================================================

module fec_lane #(
  parameter int EB_DEPTH = 10
) (
  input  logic         lane_clk,
  input  logic         lane_rst_n,
  input  logic [199:0] rx_data,
  input  logic         core_clk,
  input  logic         core_srst,
  input  logic         core_read,
  output logic [199:0] core_data,
  output logic         core_data_ok,
  output logic         core_data_first,
  output logic         core_data_marker,
  output logic [39:0]  core_syndrome,
  output logic [3:0]   core_fill,
  output logic         core_head_first,
  output logic         core_head_marker,
  output logic         core_lane_up,
  output logic         core_overflow,
  input  logic         ring_clk,
  input  logic         ring_srst,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [11:0]  node_id,
  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [11:0]  scan_in,
  output logic [11:0]  scan_out
);

  logic                lane_reset_raw;
  logic                lane_rst;
  logic                lane_reset_view;
  logic                test_enable;
  logic [2:0]          miss_limit;
  logic                hunt_hold;
  logic                word_valid;
  logic [199:0]        word_data;
  logic                word_first;
  logic                word_marker;
  logic                locked;
  logic [7:0]          offset;
  logic                lock_lost;
  logic [EB_DEPTH-1:0] write_pointer;
  logic [EB_DEPTH-1:0] read_pointer;
  logic [201:0]        entry [EB_DEPTH];
  logic                overflow;
  logic                overflow_toggle;
  logic [199:0]        read_word;
  logic                read_first;
  logic                read_valid;
  logic                buffer_reset;

  // Scan chains are stitched after placement
  assign scan_out    = '0;
  assign test_enable = scan_enable | test_mode;

  // --------------------------------------------------------------------------
  // Lane reset
  // --------------------------------------------------------------------------

  fec_reset_sync u_lane_reset_sync (
    .clk       (lane_clk),
    .rst_n_in  (lane_rst_n),
    .test_mode (test_mode),
    .rst       (lane_reset_raw)
  );

  always_ff @(posedge lane_clk) begin
    lane_rst <= lane_reset_raw;
  end

  // The ring node's view of the lane reset asserts with the synchronizer,
  // with or without a lane clock edge, and is released with lane_rst
  assign lane_reset_view = lane_reset_raw | lane_rst;

  // --------------------------------------------------------------------------
  // Lane clock
  // --------------------------------------------------------------------------

  fec_aligner u_aligner (
    .lane_clk    (lane_clk),
    .lane_rst    (lane_rst),
    .rx_data     (rx_data),
    .miss_limit  (miss_limit),
    .hunt_hold   (hunt_hold),
    .word_valid  (word_valid),
    .word_data   (word_data),
    .word_first  (word_first),
    .word_marker (word_marker),
    .locked      (locked),
    .offset      (offset),
    .lock_lost   (lock_lost)
  );

  fec_eb_write #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb_write (
    .lane_clk        (lane_clk),
    .lane_rst        (lane_rst),
    .test_enable     (test_enable),
    .core_srst       (core_srst),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .word_first      (word_first),
    .word_marker     (word_marker),
    .read_pointer    (read_pointer),
    .write_pointer   (write_pointer),
    .entry           (entry),
    .overflow        (overflow),
    .overflow_toggle (overflow_toggle)
  );

  // --------------------------------------------------------------------------
  // Core clock
  // --------------------------------------------------------------------------

  fec_eb_read #(
    .EB_DEPTH (EB_DEPTH)
  ) u_eb_read (
    .core_clk         (core_clk),
    .core_srst        (core_srst),
    .lane_rst_n       (lane_rst_n),
    .test_mode        (test_mode),
    .test_enable      (test_enable),
    .core_read        (core_read),
    .write_pointer    (write_pointer),
    .entry            (entry),
    .locked           (locked),
    .overflow_toggle  (overflow_toggle),
    .read_pointer     (read_pointer),
    .read_word        (read_word),
    .read_first       (read_first),
    .read_valid       (read_valid),
    .core_data        (core_data),
    .core_data_ok     (core_data_ok),
    .core_data_first  (core_data_first),
    .core_data_marker (core_data_marker),
    .core_fill        (core_fill),
    .core_head_first  (core_head_first),
    .core_head_marker (core_head_marker),
    .core_lane_up     (core_lane_up),
    .core_overflow    (core_overflow),
    .buffer_reset     (buffer_reset)
  );

  fec_partial_syndrome u_partial_syndrome (
    .core_clk      (core_clk),
    .read_word     (read_word),
    .read_valid    (read_valid),
    .read_first    (read_first),
    .core_syndrome (core_syndrome)
  );

  // --------------------------------------------------------------------------
  // Ring clock
  // --------------------------------------------------------------------------

  fec_lane_ring_node u_ring_node (
    .ring_clk        (ring_clk),
    .ring_srst       (ring_srst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .node_id         (node_id),
    .lane_clk        (lane_clk),
    .lane_rst        (lane_rst),
    .lane_reset_view (lane_reset_view),
    .lane_locked     (locked),
    .lane_offset     (offset),
    .lane_lock_lost  (lock_lost),
    .lane_overflow   (overflow),
    .lane_miss_limit (miss_limit),
    .lane_hunt_hold  (hunt_hold),
    .core_clk        (core_clk),
    .core_srst       (core_srst),
    .core_fill       (core_fill),
    .core_lane_up    (core_lane_up),
    .core_buffer_reset (buffer_reset)
  );

endmodule
