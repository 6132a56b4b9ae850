// ============================================================================
// fec_ring_station.sv    Ring message take, forward and response insert
// ============================================================================

module fec_ring_station
  import fec_ring_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_srst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [11:0] node_id,
  output logic        request_valid,
  output logic        request_write,
  output logic [7:0]  request_address,
  output logic [31:0] request_data,
  input  logic        response_valid,
  input  logic [1:0]  response_status,
  input  logic [31:0] response_data
);

  logic        held;
  logic        held_ready;
  logic [62:0] held_message;
  logic        addressed;
  logic        take;
  logic        forward;
  logic        insert;

  // Request decode
  assign addressed = ring_in_valid
                   & !ring_in_data[MSG_RESPONSE]
                   & (ring_in_data[MSG_PORT_LSB +: 8] == node_id[11:4])
                   & (ring_in_data[MSG_NODE_LSB +: 4] == node_id[3:0]);
  assign take      = addressed & !held;
  assign forward   = ring_in_valid & !take;
  assign insert    = held_ready & !forward;

  // Control
  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      ring_out_valid <= 1'b0;
      request_valid  <= 1'b0;
      held           <= 1'b0;
      held_ready     <= 1'b0;
    end else begin
      ring_out_valid <= forward | insert;
      request_valid  <= take;
      if (take) begin
        held <= 1'b1;
      end else if (insert) begin
        held <= 1'b0;
      end
      if (insert) begin
        held_ready <= 1'b0;
      end else if (held && response_valid) begin
        held_ready <= 1'b1;
      end
    end
  end

  // Held request, turned into its response in place
  always_ff @(posedge ring_clk) begin
    if (take) begin
      held_message                      <= ring_in_data[62:0];
      held_message[MSG_STATUS_LSB +: 2] <= STATUS_OK;
    end else if (held && !held_ready && response_valid) begin
      held_message[MSG_STATUS_LSB +: 2] <= response_status;
      held_message[31:0]                <= response_data;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (forward) begin
      ring_out_data <= ring_in_data;
    end else begin
      ring_out_data <= {1'b1, held_message};
    end
  end

  // Local register interface
  assign request_write   = held_message[MSG_WRITE];
  assign request_address = held_message[MSG_ADDR_LSB +: 8];
  assign request_data    = held_message[31:0];

endmodule
