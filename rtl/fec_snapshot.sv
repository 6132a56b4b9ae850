// ============================================================================
// fec_snapshot.sv    Toggle handshake reading a value into the ring domain
// ============================================================================

module fec_snapshot #(
  parameter int WIDTH = 32,
  parameter int HOLD  = 6
) (
  input  logic             ring_clk,
  input  logic             ring_srst,
  input  logic             start,
  output logic             done,
  output logic             aborted,
  output logic [WIDTH-1:0] value,
  input  logic             far_clk,
  input  logic             far_rst,      // asserts at once, released on far_clk
  input  logic [WIDTH-1:0] far_value
);

  logic             request_toggle;
  logic             acknowledge_ring;
  logic             far_down_ring;
  logic             pending;
  logic             launched;
  logic             idle;
  logic             request_far;
  logic             acknowledge_toggle;
  logic             far_down;
  logic [3:0]       hold_count;
  logic [WIDTH-1:0] far_capture;

  // --------------------------------------------------------------------------
  // Ring side
  // --------------------------------------------------------------------------

  fec_sync2 u_acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (acknowledge_toggle),
    .q   (acknowledge_ring)
  );

  fec_sync2 u_far_down_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (far_down),
    .q   (far_down_ring)
  );

  assign idle    = (acknowledge_ring == request_toggle);
  assign aborted = pending & far_down_ring;
  assign done    = pending & launched & idle & !far_down_ring;

  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      request_toggle <= 1'b0;
      pending        <= 1'b0;
      launched       <= 1'b0;
    end else if (start) begin
      pending  <= 1'b1;
      launched <= idle;
      if (idle) begin
        request_toggle <= !request_toggle;
      end
    end else if (aborted || done) begin
      pending  <= 1'b0;
      launched <= 1'b0;
    end else if (pending && !launched && idle) begin
      request_toggle <= !request_toggle;
      launched       <= 1'b1;
    end
  end

  // --------------------------------------------------------------------------
  // Far side
  // --------------------------------------------------------------------------

  fec_sync2 u_request_sync (
    .clk (far_clk),
    .rst (1'b0),
    .d   (request_toggle),
    .q   (request_far)
  );

  // The acknowledge follows the request through every far reset and is never
  // cleared, so it can only ever complete the handshake in flight. A request
  // met while the far side is down is acknowledged without a capture, at a
  // far edge after far_down has risen, so the ring sees far_down no later
  // than the acknowledge.
  always_ff @(posedge far_clk) begin
    acknowledge_toggle <= request_far;
  end

  always_ff @(posedge far_clk) begin
    if ((request_far != acknowledge_toggle) && !far_down) begin
      far_capture <= far_value;
    end
  end

  // Stretch a short far reset past one ring period so the ring cannot miss it
  always_ff @(posedge far_clk) begin
    if (far_rst) begin
      hold_count <= 4'(HOLD);
    end else if (hold_count != 4'd0) begin
      hold_count <= hold_count - 4'd1;
    end
  end

  // far_rst asserts without a far clock edge and is released on one, so the
  // far side is down from the moment its reset asserts, with its clock
  // running or stopped, and until HOLD edges after the release.
  always_ff @(posedge far_clk or posedge far_rst) begin
    if (far_rst) begin
      far_down <= 1'b1;
    end else begin
      far_down <= (hold_count != 4'd0);
    end
  end

  assign value = far_capture;

endmodule
