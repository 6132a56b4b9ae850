// ============================================================================
// fec_rx_four_state_tb.sv    Control outputs known from an unknown start
// ============================================================================

module fec_rx_four_state_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // ==========================================================================
  // Constants
  // ==========================================================================

  localparam int       LANES         = 4;
  localparam int       WORD_BITS     = 200;
  localparam int       PERIOD_WORDS  = 2049;
  localparam int       CONTROLS      = 7;
  localparam int       ARM_EDGES     = 4;
  localparam realtime  CORE_PERIOD   = 0.941;
  localparam realtime  RING_PERIOD   = 5.0;
  localparam logic [7:0] PORT_ID     = 8'hB4;
  localparam logic [WORD_BITS-1:0] MARKER = 200'h8622a62b54d8aa86f8be0097d7fb5f86a13ab654fb7d645a37;

  // Lane clocks run at the core period with phases of their own
  localparam realtime LANE_PHASE [LANES] = '{0.13, 0.37, 0.61, 0.85};

  // Lock takes two markers, so traffic needs three lane periods at most
  localparam int TRAFFIC_LIMIT = 3 * PERIOD_WORDS;

  // ==========================================================================
  // Device under test
  // ==========================================================================

  logic                 lane_clk   [LANES];
  logic                 lane_rst_n [LANES];
  logic [WORD_BITS-1:0] rx_data    [LANES];
  logic                 core_clk   = 1'b0;
  logic                 core_rst_n;
  logic                 ring_clk   = 1'b0;
  logic                 ring_rst_n;
  logic                 ring_in_valid;
  logic [63:0]          ring_in_data;
  logic [7:0]           port_id;
  logic                 scan_enable;
  logic                 test_mode;
  logic [63:0]          scan_in;

  logic                 mac_spec_valid;
  logic                 mac_spec_last;
  logic [799:0]         mac_spec_data;
  logic                 mac_chk_valid;
  logic                 mac_chk_last;
  logic                 mac_chk_corrected;
  logic                 mac_chk_uncorrectable;
  logic [799:0]         mac_chk_data;
  logic                 ring_out_valid;
  logic [63:0]          ring_out_data;
  logic [63:0]          scan_out;

  fec_rx dut (
    .lane0_clk             (lane_clk[0]),
    .lane0_rst_n           (lane_rst_n[0]),
    .lane0_rx_data         (rx_data[0]),
    .lane1_clk             (lane_clk[1]),
    .lane1_rst_n           (lane_rst_n[1]),
    .lane1_rx_data         (rx_data[1]),
    .lane2_clk             (lane_clk[2]),
    .lane2_rst_n           (lane_rst_n[2]),
    .lane2_rx_data         (rx_data[2]),
    .lane3_clk             (lane_clk[3]),
    .lane3_rst_n           (lane_rst_n[3]),
    .lane3_rx_data         (rx_data[3]),
    .core_clk              (core_clk),
    .core_rst_n            (core_rst_n),
    .mac_spec_valid        (mac_spec_valid),
    .mac_spec_last         (mac_spec_last),
    .mac_spec_data         (mac_spec_data),
    .mac_chk_valid         (mac_chk_valid),
    .mac_chk_last          (mac_chk_last),
    .mac_chk_corrected     (mac_chk_corrected),
    .mac_chk_uncorrectable (mac_chk_uncorrectable),
    .mac_chk_data          (mac_chk_data),
    .ring_clk              (ring_clk),
    .ring_rst_n            (ring_rst_n),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .port_id               (port_id),
    .scan_enable           (scan_enable),
    .test_mode             (test_mode),
    .scan_in               (scan_in),
    .scan_out              (scan_out)
  );

  // ==========================================================================
  // Clocks and lane streams
  // ==========================================================================

  always #(CORE_PERIOD / 2.0) core_clk = ~core_clk;
  always #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;

  // Each lane sends a marker every 2049 words and random words between
  // them, presented at the falling edge ahead of the edge that samples them
  for (genvar k = 0; k < LANES; k++) begin : g_lane
    initial begin : transmitter
      int unsigned word_number;
      word_number = 0;
      lane_clk[k] = 1'b0;
      rx_data[k]  = 'x;
      #(LANE_PHASE[k]);
      forever begin
        lane_clk[k] = 1'b1;
        #(CORE_PERIOD / 2.0);
        lane_clk[k] = 1'b0;
        if (lane_rst_n[k] !== 1'bx) begin
          word_number++;
          if (word_number % PERIOD_WORDS == 0)
            rx_data[k] = MARKER;
          else
            rx_data[k] = WORD_BITS'({$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom});
        end
        #(CORE_PERIOD / 2.0);
      end
    end
  end

  // ==========================================================================
  // Checks at every core and ring edge
  // ==========================================================================

  string names [CONTROLS] = '{"mac_spec_valid", "mac_spec_last", "mac_chk_valid", "mac_chk_last",
                              "mac_chk_corrected", "mac_chk_uncorrectable", "ring_out_valid"};
  logic [CONTROLS-1:0] controls;
  int    checked  [CONTROLS];
  int    unknown  [CONTROLS];
  int    core_edges_since_release = -1;
  int    ring_edges_since_release = -1;
  int    spec_beats = 0;
  int    checked_beats = 0;
  int    ring_messages = 0;

  assign controls = {ring_out_valid, mac_chk_uncorrectable, mac_chk_corrected, mac_chk_last,
                     mac_chk_valid, mac_spec_last, mac_spec_valid};

  // The MAC outputs belong to the core domain and ring_out_valid to the
  // ring domain. Each is checked at every edge of either clock once its own
  // clock has seen four edges since its reset was first released.
  function automatic bit armed(int index);
    if (index == CONTROLS - 1)
      return ring_edges_since_release >= ARM_EDGES;
    return core_edges_since_release >= ARM_EDGES;
  endfunction

  function automatic void check_controls(string clock);
    for (int index = 0; index < CONTROLS; index++) begin
      if (!armed(index))
        continue;
      checked[index]++;
      if ($isunknown(controls[index])) begin
        if (unknown[index] < 5)
          $display("UNKNOWN %s = %b at the %s edge of %0.3f ns", names[index], controls[index], clock, $realtime);
        unknown[index]++;
      end
    end
  endfunction

  always @(posedge core_clk) begin
    if (core_edges_since_release >= 0)
      core_edges_since_release++;
    check_controls("core");
    if (mac_spec_valid === 1'b1)
      spec_beats++;
    if (mac_chk_valid === 1'b1)
      checked_beats++;
  end

  always @(posedge ring_clk) begin
    if (ring_edges_since_release >= 0)
      ring_edges_since_release++;
    check_controls("ring");
    if (ring_out_valid === 1'b1)
      ring_messages++;
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic ring_read(int node, int address, int tag);
    @(negedge ring_clk);
    ring_in_valid = 1'b1;
    ring_in_data  = {1'b0, 1'b0, 2'd0, PORT_ID, 4'(node), 8'(address), 8'(tag), 32'd0};
    @(negedge ring_clk);
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
  endtask

  task automatic wait_core(int edges);
    repeat (edges) @(posedge core_clk);
  endtask

  initial begin : stimulus
    int waited;

    // Every input but the clocks starts unknown
    for (int k = 0; k < LANES; k++)
      lane_rst_n[k] = 1'bx;
    core_rst_n    = 1'bx;
    ring_rst_n    = 1'bx;
    ring_in_valid = 1'bx;
    ring_in_data  = 'x;
    port_id       = 'x;
    scan_enable   = 1'bx;
    test_mode     = 1'bx;
    scan_in       = 'x;
    for (int index = 0; index < CONTROLS; index++) begin
      checked[index] = 0;
      unknown[index] = 0;
    end

    // Resets asserted, static inputs set
    #3.3;
    for (int k = 0; k < LANES; k++)
      lane_rst_n[k] = 1'b0;
    core_rst_n    = 1'b0;
    ring_rst_n    = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data  = '0;
    port_id       = PORT_ID;
    scan_enable   = 1'b0;
    test_mode     = 1'b0;
    scan_in       = '0;

    // Release lanes, then core, then ring, away from their edges
    #30.2;
    for (int k = 0; k < LANES; k++)
      lane_rst_n[k] = 1'b1;
    #1.7;
    core_rst_n = 1'b1;
    core_edges_since_release = 0;
    @(negedge ring_clk);
    #1.1;
    ring_rst_n = 1'b1;
    ring_edges_since_release = 0;

    // Traffic on both streams
    waited = 0;
    while (spec_beats == 0 && waited < TRAFFIC_LIMIT) begin
      wait_core(1);
      waited++;
    end
    wait_core(200);
    $display("traffic after %0d core cycles: %0d speculative and %0d checked beats", waited, spec_beats, checked_beats);

    // Reads of a lane node and the top node
    ring_read(0, 'h00, 1);
    ring_read(4, 'h00, 2);
    repeat (40) @(posedge ring_clk);

    // Each reset alone in mid-traffic
    #0.29 core_rst_n = 1'b0;
    #9.41 core_rst_n = 1'b1;
    wait_core(200);
    #0.53 lane_rst_n[1] = 1'b0;
    #9.41 lane_rst_n[1] = 1'b1;
    wait_core(200);
    #1.9 ring_rst_n = 1'b0;
    #20.0 ring_rst_n = 1'b1;
    repeat (20) @(posedge ring_clk);
    ring_read(2, 'h00, 3);
    repeat (40) @(posedge ring_clk);

    report();
    $finish;
  end

  // ==========================================================================
  // Result
  // ==========================================================================

  function automatic void report();
    int faults = 0;
    $display("");
    $display("%24s %8s %8s", "output", "checked", "unknown");
    for (int index = 0; index < CONTROLS; index++) begin
      $display("%24s %8d %8d", names[index], checked[index], unknown[index]);
      faults += unknown[index];
      if (checked[index] == 0)
        faults++;
    end
    $display("%24s %8d", "speculative beats", spec_beats);
    $display("%24s %8d", "checked beats", checked_beats);
    $display("%24s %8d", "ring messages out", ring_messages);
    $display("");
    if (spec_beats == 0 || checked_beats == 0) begin
      $display("FAIL four_state: no traffic reached the MAC streams");
      $error("no traffic");
    end else if (faults > 0) begin
      $display("FAIL four_state: %0d unknown or unchecked control samples", faults);
      $error("unknown control outputs");
    end else begin
      $display("PASS four_state: no control output unknown from the fourth edge after reset");
    end
  endfunction

endmodule
