// ============================================================================
// fec_lane_ring_node.sv    Lane ring node, status, counters and control
// ============================================================================

module fec_lane_ring_node
  import fec_ring_pkg::*;
(
  input  logic        ring_clk,
  input  logic        ring_srst,
  input  logic        ring_in_valid,
  input  logic [63:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [63:0] ring_out_data,
  input  logic [11:0] node_id,
  input  logic        lane_clk,
  input  logic        lane_rst,
  input  logic        lane_reset_view,
  input  logic        lane_locked,
  input  logic [7:0]  lane_offset,
  input  logic        lane_lock_lost,
  input  logic        lane_overflow,
  output logic [2:0]  lane_miss_limit,
  output logic        lane_hunt_hold,
  input  logic        core_clk,
  input  logic        core_srst,
  input  logic [3:0]  core_fill,
  input  logic        core_lane_up,
  input  logic        core_buffer_reset
);

  // Register map
  localparam logic [7:0] ADDR_NODE_ID      = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_SCRATCH      = 8'h02;
  localparam logic [7:0] ADDR_LANE_STATUS  = 8'h03;
  localparam logic [7:0] ADDR_LOCK_LOSSES  = 8'h04;
  localparam logic [7:0] ADDR_EB_OVERFLOWS = 8'h05;
  localparam logic [7:0] ADDR_EB_STATUS    = 8'h06;

  logic        request_valid;
  logic        request_write;
  logic [7:0]  request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic [1:0]  response_status;
  logic [31:0] response_data;
  logic [2:0]  miss_limit;
  logic        hunt_hold;
  logic [31:0] scratch;
  logic        lane_register;
  logic        core_register;
  logic        local_valid;
  logic [1:0]  local_status;
  logic [31:0] local_data;
  logic        lane_start;
  logic        lane_done;
  logic        lane_aborted;
  logic [31:0] lane_snapshot;
  logic [31:0] lane_value;
  logic        core_start;
  logic        core_done;
  logic        core_aborted;
  logic [4:0]  core_snapshot;
  logic [31:0] lock_losses;
  logic [31:0] eb_overflows;
  logic [3:0]  control_next;
  logic        control_idle;
  logic        control_request;
  logic [3:0]  control_held;
  logic        control_acknowledge_ring;
  logic        control_request_lane;
  logic        control_acknowledge;
  logic        control_armed;
  logic [3:0]  lane_control;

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

  assign lane_register = (request_address >= ADDR_LANE_STATUS) & (request_address <= ADDR_EB_OVERFLOWS);
  assign core_register = (request_address == ADDR_EB_STATUS);

  always_comb begin
    local_status = STATUS_OK;
    local_data   = 32'd0;
    case (request_address)
      ADDR_NODE_ID: begin
        local_data = {20'd0, node_id};
      end
      ADDR_CONTROL: begin
        local_data = {23'd0, hunt_hold, 5'd0, miss_limit};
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

  assign local_valid = request_valid & (request_write | !(lane_register | core_register));
  assign lane_start  = request_valid & !request_write & lane_register;
  assign core_start  = request_valid & !request_write & core_register;

  always_ff @(posedge ring_clk) begin
    if (ring_srst) begin
      miss_limit <= 3'd3;
      hunt_hold  <= 1'b0;
      scratch    <= 32'd0;
    end else if (request_valid && request_write) begin
      if (request_address == ADDR_CONTROL) begin
        miss_limit <= request_data[2:0];
        hunt_hold  <= request_data[8];
      end
      if (request_address == ADDR_SCRATCH) begin
        scratch <= request_data;
      end
    end
  end

  always_comb begin
    response_valid  = local_valid | lane_done | lane_aborted | core_done | core_aborted;
    response_status = local_status;
    response_data   = local_data;
    if (lane_aborted || core_aborted) begin
      response_status = STATUS_RESET;
      response_data   = 32'd0;
    end else if (lane_done) begin
      response_status = STATUS_OK;
      response_data   = lane_snapshot;
    end else if (core_done) begin
      response_status = STATUS_OK;
      response_data   = {27'd0, core_snapshot};
    end
  end

  // --------------------------------------------------------------------------
  // Lane-domain registers
  // --------------------------------------------------------------------------

  // CONTROL crosses whole. The node copies the register into control_held
  // and flips control_request whenever the previous copy has been
  // acknowledged, so copies follow one another continuously, through a ring
  // reset too: the request follows the inverse of the synchronized
  // acknowledge, which is a flip when the handshake is idle and no change
  // while a copy is crossing, and control_held changes only when idle. While
  // the ring is in reset the copies carry the register's reset value. The
  // lane side takes the held copy at the one edge at which the synchronized
  // request differs from its acknowledge.
  assign control_next = ring_srst ? 4'b0011
                      : (request_valid && request_write && (request_address == ADDR_CONTROL))
                      ? {request_data[8], request_data[2:0]} : {hunt_hold, miss_limit};
  assign control_idle = (control_acknowledge_ring == control_request);

  always_ff @(posedge ring_clk) begin
    control_request <= !control_acknowledge_ring;
    if (control_idle) begin
      control_held <= control_next;
    end
  end

  fec_sync2 u_control_acknowledge_sync (
    .clk (ring_clk),
    .rst (1'b0),
    .d   (control_acknowledge),
    .q   (control_acknowledge_ring)
  );

  fec_sync2 u_control_request_sync (
    .clk (lane_clk),
    .rst (1'b0),
    .d   (control_request),
    .q   (control_request_lane)
  );

  // A lane reset clears the acknowledge, which gives the handshake its
  // first known state. At the first lane edge out of reset the acknowledge
  // follows the request again without taking a copy, so the lane keeps the
  // reset value 0x3 until the next flip of the request reaches it. The ring
  // side changes control_held only once it has seen the acknowledge equal to
  // the request, so a copy that the lane takes is never changing.
  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      control_acknowledge <= 1'b0;
      control_armed       <= 1'b0;
    end else begin
      control_acknowledge <= control_request_lane;
      control_armed       <= 1'b1;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lane_control <= 4'b0011;
    end else if (control_armed && (control_request_lane != control_acknowledge)) begin
      lane_control <= control_held;
    end
  end

  assign {lane_hunt_hold, lane_miss_limit} = lane_control;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      lock_losses  <= 32'd0;
      eb_overflows <= 32'd0;
    end else begin
      if (lane_lock_lost) begin
        lock_losses <= lock_losses + 32'd1;
      end
      if (lane_overflow) begin
        eb_overflows <= eb_overflows + 32'd1;
      end
    end
  end

  // The address is held in the station for the whole handshake, and the
  // snapshot captures this selection only after its request has crossed.
  always_comb begin
    case (request_address[1:0])
      ADDR_LANE_STATUS[1:0]: lane_value = {16'd0, lane_offset, 7'd0, lane_locked};
      ADDR_LOCK_LOSSES[1:0]: lane_value = lock_losses;
      default:               lane_value = eb_overflows;
    endcase
  end

  fec_snapshot #(
    .WIDTH (32)
  ) u_lane_snapshot (
    .ring_clk  (ring_clk),
    .ring_srst (ring_srst),
    .start     (lane_start),
    .done      (lane_done),
    .aborted   (lane_aborted),
    .value     (lane_snapshot),
    .far_clk   (lane_clk),
    .far_rst   (lane_reset_view),
    .far_value (lane_value)
  );

  // --------------------------------------------------------------------------
  // Core-domain register
  // --------------------------------------------------------------------------

  fec_snapshot #(
    .WIDTH (5)
  ) u_core_snapshot (
    .ring_clk  (ring_clk),
    .ring_srst (ring_srst),
    .start     (core_start),
    .done      (core_done),
    .aborted   (core_aborted),
    .value     (core_snapshot),
    .far_clk   (core_clk),
    .far_rst   (core_buffer_reset),
    .far_value ({core_lane_up, core_fill})
  );

endmodule
