// ============================================================================
// fec_rx.sv    RS(160,156) receiver strip, top level
// ============================================================================

module fec_rx (
  input  logic         lane0_clk,
  input  logic         lane0_rst_n,
  input  logic [199:0] lane0_rx_data,
  input  logic         lane1_clk,
  input  logic         lane1_rst_n,
  input  logic [199:0] lane1_rx_data,
  input  logic         lane2_clk,
  input  logic         lane2_rst_n,
  input  logic [199:0] lane2_rx_data,
  input  logic         lane3_clk,
  input  logic         lane3_rst_n,
  input  logic [199:0] lane3_rx_data,

  input  logic         core_clk,
  input  logic         core_rst_n,
  output logic         mac_spec_valid,
  output logic         mac_spec_last,
  output logic [799:0] mac_spec_data,
  output logic         mac_chk_valid,
  output logic         mac_chk_last,
  output logic         mac_chk_corrected,
  output logic         mac_chk_uncorrectable,
  output logic [799:0] mac_chk_data,

  input  logic         ring_clk,
  input  logic         ring_rst_n,
  input  logic         ring_in_valid,
  input  logic [63:0]  ring_in_data,
  output logic         ring_out_valid,
  output logic [63:0]  ring_out_data,
  input  logic [7:0]   port_id,

  input  logic         scan_enable,
  input  logic         test_mode,
  input  logic [63:0]  scan_in,
  output logic [63:0]  scan_out
);

  // ==========================================================================
  // Resets
  // ==========================================================================

  logic core_srst;
  logic ring_srst;

  fec_rx_reset u_core_reset (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .test_mode (test_mode),
    .srst      (core_srst)
  );

  fec_rx_reset u_ring_reset (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .test_mode (test_mode),
    .srst      (ring_srst)
  );

  // ==========================================================================
  // Lane partitions
  // ==========================================================================

  logic [199:0] lane_data [4];
  logic [3:0]   lane_data_ok;
  logic [3:0]   lane_data_first;
  logic [3:0]   lane_data_marker;
  logic [159:0] lane_syndrome;
  logic [15:0]  lane_fill;
  logic [3:0]   lane_head_first;
  logic [3:0]   lane_head_marker;
  logic [3:0]   lane_up;
  logic [3:0]   lane_overflow;
  logic [3:0]   lane_read;

  logic         ring_lane0_valid;
  logic [63:0]  ring_lane0_data;
  logic         ring_lane1_valid;
  logic [63:0]  ring_lane1_data;
  logic         ring_node_valid;
  logic [63:0]  ring_node_data;
  logic         ring_lane2_valid;
  logic [63:0]  ring_lane2_data;

  fec_lane u_lane0 (
    .lane_clk         (lane0_clk),
    .lane_rst_n       (lane0_rst_n),
    .rx_data          (lane0_rx_data),
    .core_clk         (core_clk),
    .core_srst        (core_srst),
    .core_read        (lane_read[0]),
    .core_data        (lane_data[0]),
    .core_data_ok     (lane_data_ok[0]),
    .core_data_first  (lane_data_first[0]),
    .core_data_marker (lane_data_marker[0]),
    .core_syndrome    (lane_syndrome[39:0]),
    .core_fill        (lane_fill[3:0]),
    .core_head_first  (lane_head_first[0]),
    .core_head_marker (lane_head_marker[0]),
    .core_lane_up     (lane_up[0]),
    .core_overflow    (lane_overflow[0]),
    .ring_clk         (ring_clk),
    .ring_srst        (ring_srst),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_lane0_valid),
    .ring_out_data    (ring_lane0_data),
    .node_id          ({port_id, 4'd0}),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[11:0]),
    .scan_out         (scan_out[11:0])
  );

  fec_lane u_lane1 (
    .lane_clk         (lane1_clk),
    .lane_rst_n       (lane1_rst_n),
    .rx_data          (lane1_rx_data),
    .core_clk         (core_clk),
    .core_srst        (core_srst),
    .core_read        (lane_read[1]),
    .core_data        (lane_data[1]),
    .core_data_ok     (lane_data_ok[1]),
    .core_data_first  (lane_data_first[1]),
    .core_data_marker (lane_data_marker[1]),
    .core_syndrome    (lane_syndrome[79:40]),
    .core_fill        (lane_fill[7:4]),
    .core_head_first  (lane_head_first[1]),
    .core_head_marker (lane_head_marker[1]),
    .core_lane_up     (lane_up[1]),
    .core_overflow    (lane_overflow[1]),
    .ring_clk         (ring_clk),
    .ring_srst        (ring_srst),
    .ring_in_valid    (ring_lane0_valid),
    .ring_in_data     (ring_lane0_data),
    .ring_out_valid   (ring_lane1_valid),
    .ring_out_data    (ring_lane1_data),
    .node_id          ({port_id, 4'd1}),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[23:12]),
    .scan_out         (scan_out[23:12])
  );

  fec_lane u_lane2 (
    .lane_clk         (lane2_clk),
    .lane_rst_n       (lane2_rst_n),
    .rx_data          (lane2_rx_data),
    .core_clk         (core_clk),
    .core_srst        (core_srst),
    .core_read        (lane_read[2]),
    .core_data        (lane_data[2]),
    .core_data_ok     (lane_data_ok[2]),
    .core_data_first  (lane_data_first[2]),
    .core_data_marker (lane_data_marker[2]),
    .core_syndrome    (lane_syndrome[119:80]),
    .core_fill        (lane_fill[11:8]),
    .core_head_first  (lane_head_first[2]),
    .core_head_marker (lane_head_marker[2]),
    .core_lane_up     (lane_up[2]),
    .core_overflow    (lane_overflow[2]),
    .ring_clk         (ring_clk),
    .ring_srst        (ring_srst),
    .ring_in_valid    (ring_node_valid),
    .ring_in_data     (ring_node_data),
    .ring_out_valid   (ring_lane2_valid),
    .ring_out_data    (ring_lane2_data),
    .node_id          ({port_id, 4'd2}),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[35:24]),
    .scan_out         (scan_out[35:24])
  );

  fec_lane u_lane3 (
    .lane_clk         (lane3_clk),
    .lane_rst_n       (lane3_rst_n),
    .rx_data          (lane3_rx_data),
    .core_clk         (core_clk),
    .core_srst        (core_srst),
    .core_read        (lane_read[3]),
    .core_data        (lane_data[3]),
    .core_data_ok     (lane_data_ok[3]),
    .core_data_first  (lane_data_first[3]),
    .core_data_marker (lane_data_marker[3]),
    .core_syndrome    (lane_syndrome[159:120]),
    .core_fill        (lane_fill[15:12]),
    .core_head_first  (lane_head_first[3]),
    .core_head_marker (lane_head_marker[3]),
    .core_lane_up     (lane_up[3]),
    .core_overflow    (lane_overflow[3]),
    .ring_clk         (ring_clk),
    .ring_srst        (ring_srst),
    .ring_in_valid    (ring_lane2_valid),
    .ring_in_data     (ring_lane2_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .node_id          ({port_id, 4'd3}),
    .scan_enable      (scan_enable),
    .test_mode        (test_mode),
    .scan_in          (scan_in[47:36]),
    .scan_out         (scan_out[47:36])
  );
  // Scan chains of the top are stitched after placement
  assign scan_out[63:48] = '0;

  // ==========================================================================
  // Deskew
  // ==========================================================================

  logic       beat_valid;
  logic       beat_last;
  logic [7:0] beat_sequence;
  logic       decode_valid;
  logic       decode_cut;
  logic [7:0] decode_sequence;
  logic       count_deskew_loss;
  logic       count_deskew_timeout;
  logic       status_deskewed;

  fec_deskew u_deskew (
    .clk             (core_clk),
    .srst            (core_srst),
    .lane_up         (lane_up),
    .lane_overflow   (lane_overflow),
    .lane_fill       (lane_fill),
    .head_first      (lane_head_first),
    .head_marker     (lane_head_marker),
    .lane_read       (lane_read),
    .data_ok         (lane_data_ok),
    .data_first      (lane_data_first),
    .data_marker     (lane_data_marker),
    .beat_valid      (beat_valid),
    .beat_last       (beat_last),
    .beat_sequence   (beat_sequence),
    .decode_valid    (decode_valid),
    .decode_cut      (decode_cut),
    .decode_sequence (decode_sequence),
    .count_loss      (count_deskew_loss),
    .count_timeout   (count_deskew_timeout),
    .status_deskewed (status_deskewed)
  );

  // ==========================================================================
  // Decoder
  // ==========================================================================

  logic       desc_valid;
  logic       desc_uncorrectable;
  logic       desc_corrected;
  logic [1:0] desc_count;
  logic [7:0] desc_position1;
  logic [9:0] desc_value1;
  logic [7:0] desc_position2;
  logic [9:0] desc_value2;
  logic [7:0] desc_sequence;

  fec_decoder u_decoder (
    .core_clk           (core_clk),
    .core_srst          (core_srst),
    .in_valid           (decode_valid),
    .in_cut             (decode_cut),
    .in_sequence        (decode_sequence),
    .lane_syndrome      (lane_syndrome),
    .desc_valid         (desc_valid),
    .desc_uncorrectable (desc_uncorrectable),
    .desc_corrected     (desc_corrected),
    .desc_count         (desc_count),
    .desc_position1     (desc_position1),
    .desc_value1        (desc_value1),
    .desc_position2     (desc_position2),
    .desc_value2        (desc_value2),
    .desc_sequence      (desc_sequence)
  );

  // ==========================================================================
  // Register ring node
  // ==========================================================================

  logic       count_codeword;
  logic       count_corrected;
  logic       count_uncorrectable;
  logic [1:0] count_symbols;
  logic       count_seq_error;
  logic       cfg_bypass;

  assign count_codeword      = desc_valid;
  assign count_corrected     = desc_valid && desc_corrected;
  assign count_uncorrectable = desc_valid && desc_uncorrectable;
  assign count_symbols       = (desc_valid && desc_corrected) ? desc_count : 2'd0;

  fec_top_ring_node u_ring_node (
    .ring_clk             (ring_clk),
    .ring_srst            (ring_srst),
    .ring_in_valid        (ring_lane1_valid),
    .ring_in_data         (ring_lane1_data),
    .ring_out_valid       (ring_node_valid),
    .ring_out_data        (ring_node_data),
    .node_id              ({port_id, 4'd4}),
    .core_clk             (core_clk),
    .core_srst            (core_srst),
    .count_codeword       (count_codeword),
    .count_corrected      (count_corrected),
    .count_uncorrectable  (count_uncorrectable),
    .count_symbols        (count_symbols),
    .count_deskew_loss    (count_deskew_loss),
    .count_deskew_timeout (count_deskew_timeout),
    .count_seq_error      (count_seq_error),
    .status_deskewed      (status_deskewed),
    .status_lane_up       (lane_up),
    .cfg_bypass           (cfg_bypass)
  );

  // ==========================================================================
  // Descriptor repeaters
  // ==========================================================================

  logic       west_valid;
  logic       west_apply;
  logic [7:0] west_position1;
  logic [9:0] west_value1;
  logic [7:0] west_position2;
  logic [9:0] west_value2;
  logic [7:0] west_sequence;

  logic       east_valid;
  logic       east_apply;
  logic [7:0] east_position1;
  logic [9:0] east_value1;
  logic [7:0] east_position2;
  logic [9:0] east_value2;
  logic [7:0] east_sequence;

  fec_broadcast u_broadcast_west (
    .clk            (core_clk),
    .srst           (core_srst),
    .bypass         (cfg_bypass),
    .in_valid       (desc_valid),
    .in_corrected   (desc_corrected),
    .in_position1   (desc_position1),
    .in_value1      (desc_value1),
    .in_position2   (desc_position2),
    .in_value2      (desc_value2),
    .in_sequence    (desc_sequence),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence)
  );

  fec_broadcast u_broadcast_east (
    .clk            (core_clk),
    .srst           (core_srst),
    .bypass         (cfg_bypass),
    .in_valid       (desc_valid),
    .in_corrected   (desc_corrected),
    .in_position1   (desc_position1),
    .in_value1      (desc_value1),
    .in_position2   (desc_position2),
    .in_value2      (desc_value2),
    .in_sequence    (desc_sequence),
    .desc_valid     (east_valid),
    .desc_apply     (east_apply),
    .desc_position1 (east_position1),
    .desc_value1    (east_value1),
    .desc_position2 (east_position2),
    .desc_value2    (east_value2),
    .desc_sequence  (east_sequence)
  );

  // ==========================================================================
  // MAC stream control
  // ==========================================================================

  logic read_due;
  logic check_first;

  fec_rx_stream u_stream (
    .clk                   (core_clk),
    .srst                  (core_srst),
    .beat_valid            (beat_valid),
    .beat_last             (beat_last),
    .mac_spec_valid        (mac_spec_valid),
    .mac_spec_last         (mac_spec_last),
    .desc_valid            (desc_valid),
    .desc_corrected        (desc_corrected),
    .desc_uncorrectable    (desc_uncorrectable),
    .read_due              (read_due),
    .check_first           (check_first),
    .mac_chk_valid         (mac_chk_valid),
    .mac_chk_last          (mac_chk_last),
    .mac_chk_corrected     (mac_chk_corrected),
    .mac_chk_uncorrectable (mac_chk_uncorrectable)
  );

  // ==========================================================================
  // Shuffle from lane order to beat order
  // ==========================================================================

  // Lane k symbol m goes to beat symbol 4m + k
  logic [799:0] beat;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      for (int m = 0; m < 20; m++) begin
        beat[40*m + 10*k +: 10] = lane_data[k][10*m +: 10];
      end
    end
  end

  // ==========================================================================
  // Output slices
  // ==========================================================================

  fec_slice #(.INDEX(0)) u_slice0 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[63:0]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[63:0]),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[63:0]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(1)) u_slice1 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[127:64]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[127:64]),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[127:64]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(2)) u_slice2 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[191:128]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[191:128]),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[191:128]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(3)) u_slice3 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[255:192]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[255:192]),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[255:192]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(4)) u_slice4 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[319:256]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[319:256]),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[319:256]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(5)) u_slice5 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[383:320]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[383:320]),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[383:320]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(6)) u_slice6 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[447:384]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[447:384]),
    .desc_valid     (west_valid),
    .desc_apply     (west_apply),
    .desc_position1 (west_position1),
    .desc_value1    (west_value1),
    .desc_position2 (west_position2),
    .desc_value2    (west_value2),
    .desc_sequence  (west_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[447:384]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(7)) u_slice7 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[511:448]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[511:448]),
    .desc_valid     (east_valid),
    .desc_apply     (east_apply),
    .desc_position1 (east_position1),
    .desc_value1    (east_value1),
    .desc_position2 (east_position2),
    .desc_value2    (east_value2),
    .desc_sequence  (east_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[511:448]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(8)) u_slice8 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[575:512]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[575:512]),
    .desc_valid     (east_valid),
    .desc_apply     (east_apply),
    .desc_position1 (east_position1),
    .desc_value1    (east_value1),
    .desc_position2 (east_position2),
    .desc_value2    (east_value2),
    .desc_sequence  (east_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[575:512]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(9)) u_slice9 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[639:576]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[639:576]),
    .desc_valid     (east_valid),
    .desc_apply     (east_apply),
    .desc_position1 (east_position1),
    .desc_value1    (east_value1),
    .desc_position2 (east_position2),
    .desc_value2    (east_value2),
    .desc_sequence  (east_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[639:576]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(10)) u_slice10 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[703:640]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[703:640]),
    .desc_valid     (east_valid),
    .desc_apply     (east_apply),
    .desc_position1 (east_position1),
    .desc_value1    (east_value1),
    .desc_position2 (east_position2),
    .desc_value2    (east_value2),
    .desc_sequence  (east_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[703:640]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(11)) u_slice11 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[767:704]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[767:704]),
    .desc_valid     (east_valid),
    .desc_apply     (east_apply),
    .desc_position1 (east_position1),
    .desc_value1    (east_value1),
    .desc_position2 (east_position2),
    .desc_value2    (east_value2),
    .desc_sequence  (east_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[767:704]),
    .seq_error      ()
  );

  fec_slice #(.INDEX(12)) u_slice12 (
    .clk            (core_clk),
    .srst           (core_srst),
    .beat_data      (beat[799:768]),
    .beat_sequence  (beat_sequence),
    .spec_data      (mac_spec_data[799:768]),
    .desc_valid     (east_valid),
    .desc_apply     (east_apply),
    .desc_position1 (east_position1),
    .desc_value1    (east_value1),
    .desc_position2 (east_position2),
    .desc_value2    (east_value2),
    .desc_sequence  (east_sequence),
    .read_due       (read_due),
    .check_first    (check_first),
    .chk_data       (mac_chk_data[799:768]),
    .seq_error      (count_seq_error)
  );
endmodule
