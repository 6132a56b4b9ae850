// ============================================================================
// fec_top_ring_node.sv    Top ring node, decoder counters and configuration
// ============================================================================

module fec_top_ring_node
  import fec_ring_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_srst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [11:0] node_id,
  input  logic        core_clk,
  input  logic        core_srst,
  input  logic        count_codeword,
  input  logic        count_corrected,
  input  logic        count_uncorrectable,
  input  logic [1:0]  count_symbols,
  input  logic        count_deskew_loss,
  input  logic        count_deskew_timeout,
  input  logic        count_seq_error,
  input  logic        status_deskewed,
  input  logic [3:0]  status_lane_up,
  output logic        cfg_bypass
);

  // Register map
  localparam logic [7:0] ADDR_NODE_ID         = 8'h00;
  localparam logic [7:0] ADDR_CONTROL         = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH         = 8'h02;
  localparam logic [7:0] ADDR_STATUS          = 8'h03;
  localparam logic [7:0] ADDR_CODEWORDS       = 8'h04;
  localparam logic [7:0] ADDR_CORRECTED       = 8'h05;
  localparam logic [7:0] ADDR_UNCORRECTABLE   = 8'h06;
  localparam logic [7:0] ADDR_SYMBOL_ERRORS   = 8'h07;
  localparam logic [7:0] ADDR_DESKEW_LOSSES   = 8'h08;
  localparam logic [7:0] ADDR_DESKEW_TIMEOUTS = 8'h09;
  localparam logic [7:0] ADDR_SEQ_ERRORS      = 8'h0A;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic        control_bypass;
  logic [31:0] scratch;
  logic        core_register;
  logic        local_valid;
  logic [1:0]  local_status;
  logic [31:0] local_data;
  logic        snapshot_start;
  logic        snapshot_done;
  logic        snapshot_aborted;
  logic [31:0] snapshot_value;
  logic [31:0] core_value;
  logic [31:0] codewords;
  logic [31:0] corrected;
  logic [31:0] uncorrectable;
  logic [31:0] symbol_errors;
  logic [31:0] deskew_losses;
  logic [31:0] deskew_timeouts;
  logic [31:0] seq_errors;

  fec_ring_station u_station (
    .ring_clk        (ring_clk),
    .ring_srst       (ring_srst),
    .ring_in_valid   (ring_in_valid),
    .ring_in_data    (ring_in_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_data   (ring_out_data),
    .node_id         (node_id),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_status (response_status),
    .response_data   (response_data)
  );

  // --------------------------------------------------------------------------
  // Ring-domain registers and access decode
  // --------------------------------------------------------------------------

  assign core_register = (request_address >= ADDR_STATUS) & (request_address <= ADDR_SEQ_ERRORS);

  always_comb begin
    local_status = STATUS_OK;
    local_data   = 32'd0;
    case (request_address)
      ADDR_NODE_ID: begin
        local_data = {20'd0, node_id};
      end
      ADDR_CONTROL: begin
        local_data = {31'd0, control_bypass};
      end
      ADDR_SCRATCH: begin
        local_data = scratch;
      end
      default: begin
        local_status = STATUS_REFUSED;
      end
    endcase
    if (request_write) begin
      if ((request_address == ADDR_CONTROL) || (request_address == ADDR_SCRATCH)) begin
        local_data = request_data;
      end else begin
        local_status = STATUS_REFUSED;
        local_data   = 32'd0;
      end
    end else if (local_status == STATUS_REFUSED) begin
      local_data = 32'd0;
    end
  end

  assign local_valid    = request_valid & (request_write | !core_register);
  assign snapshot_start = request_valid & !request_write & core_register;

  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      control_bypass <= 1'b0;
      scratch        <= 32'd0;
    end else if (request_valid && request_write) begin
      if (request_address == ADDR_CONTROL) begin
        control_bypass <= request_data[0];
      end
      if (request_address == ADDR_SCRATCH) begin
        scratch <= request_data;
      end
    end
  end

  always_comb begin
    response_valid  = local_valid | snapshot_done | snapshot_aborted;
    response_status = local_status;
    response_data   = local_data;
    if (snapshot_aborted) begin
      response_status = STATUS_RESET;
      response_data   = 32'd0;
    end else if (snapshot_done) begin
      response_status = STATUS_OK;
      response_data   = snapshot_value;
    end
  end

  // --------------------------------------------------------------------------
  // Core-domain registers
  // --------------------------------------------------------------------------

  fec_sync2 u_bypass_sync (
    .clk (core_clk),
    .rst (core_srst),
    .d   (control_bypass),
    .q   (cfg_bypass)
  );

  always_ff @(posedge core_clk) begin
    if (core_srst) begin
      codewords       <= 32'd0;
      corrected       <= 32'd0;
      uncorrectable   <= 32'd0;
      symbol_errors   <= 32'd0;
      deskew_losses   <= 32'd0;
      deskew_timeouts <= 32'd0;
      seq_errors      <= 32'd0;
    end else begin
      if (count_codeword) begin
        codewords <= codewords + 32'd1;
      end
      if (count_corrected) begin
        corrected     <= corrected + 32'd1;
        symbol_errors <= symbol_errors + 32'(count_symbols);
      end
      if (count_uncorrectable) begin
        uncorrectable <= uncorrectable + 32'd1;
      end
      if (count_deskew_loss) begin
        deskew_losses <= deskew_losses + 32'd1;
      end
      if (count_deskew_timeout) begin
        deskew_timeouts <= deskew_timeouts + 32'd1;
      end
      if (count_seq_error) begin
        seq_errors <= seq_errors + 32'd1;
      end
    end
  end

  // The address is held in the station for the whole handshake, and the
  // snapshot captures this selection only after its request has crossed.
  always_comb begin
    case (request_address[3:0])
      ADDR_STATUS[3:0]:          core_value = {24'd0, status_lane_up, 3'd0, status_deskewed};
      ADDR_CODEWORDS[3:0]:       core_value = codewords;
      ADDR_CORRECTED[3:0]:       core_value = corrected;
      ADDR_UNCORRECTABLE[3:0]:   core_value = uncorrectable;
      ADDR_SYMBOL_ERRORS[3:0]:   core_value = symbol_errors;
      ADDR_DESKEW_LOSSES[3:0]:   core_value = deskew_losses;
      ADDR_DESKEW_TIMEOUTS[3:0]: core_value = deskew_timeouts;
      default:                   core_value = seq_errors;
    endcase
  end

  fec_snapshot #(
    .WIDTH (32)
  ) u_core_snapshot (
    .ring_clk  (ring_clk),
    .ring_srst (ring_srst),
    .start     (snapshot_start),
    .done      (snapshot_done),
    .aborted   (snapshot_aborted),
    .value     (snapshot_value),
    .far_clk   (core_clk),
    .far_rst   (core_srst),
    .far_value (core_value)
  );

endmodule
