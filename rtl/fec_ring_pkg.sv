// ============================================================================
// fec_ring_pkg.sv    Register ring message fields and status codes
// ============================================================================

package fec_ring_pkg;

  // Message bit positions
  localparam int MSG_RESPONSE   = 63;
  localparam int MSG_WRITE      = 62;
  localparam int MSG_STATUS_LSB = 60;
  localparam int MSG_PORT_LSB   = 52;
  localparam int MSG_NODE_LSB   = 48;
  localparam int MSG_ADDR_LSB   = 40;

  // Response status
  localparam logic [1:0] STATUS_OK      = 2'd0;
  localparam logic [1:0] STATUS_RESET   = 2'd1;
  localparam logic [1:0] STATUS_REFUSED = 2'd2;

endpackage
