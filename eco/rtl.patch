--- a/rtl/fec_rx.sv
+++ b/rtl/fec_rx.sv
@@ -286,6 +286,7 @@
   logic       count_corrected;
   logic       count_uncorrectable;
   logic [1:0] count_symbols;
+  logic [7:0] count_lane_symbols;
   logic       count_seq_error;
   logic       cfg_bypass;
 
@@ -294,6 +295,19 @@
   assign count_uncorrectable = desc_valid && desc_uncorrectable;
   assign count_symbols       = (desc_valid && desc_corrected) ? desc_count : 2'd0;
 
+  // Symbol i of a codeword travels on lane i mod 4
+  always_comb begin
+    for (int lane = 0; lane < 4; lane++) begin
+      count_lane_symbols[2*lane +: 2] = 2'd0;
+      if (desc_valid && desc_corrected && (desc_position1[1:0] == 2'(lane))) begin
+        count_lane_symbols[2*lane +: 2] = count_lane_symbols[2*lane +: 2] + 2'd1;
+      end
+      if (desc_valid && desc_corrected && (desc_count == 2'd2) && (desc_position2[1:0] == 2'(lane))) begin
+        count_lane_symbols[2*lane +: 2] = count_lane_symbols[2*lane +: 2] + 2'd1;
+      end
+    end
+  end
+
   fec_top_ring_node u_ring_node (
     .ring_clk             (ring_clk),
     .ring_srst            (ring_srst),
@@ -308,6 +322,7 @@
     .count_corrected      (count_corrected),
     .count_uncorrectable  (count_uncorrectable),
     .count_symbols        (count_symbols),
+    .count_lane_symbols   (count_lane_symbols),
     .count_deskew_loss    (count_deskew_loss),
     .count_deskew_timeout (count_deskew_timeout),
     .count_seq_error      (count_seq_error),
--- a/rtl/fec_top_ring_node.sv
+++ b/rtl/fec_top_ring_node.sv
@@ -18,6 +18,7 @@
   input  logic        count_corrected,
   input  logic        count_uncorrectable,
   input  logic [1:0]  count_symbols,
+  input  logic [7:0]  count_lane_symbols,
   input  logic        count_deskew_loss,
   input  logic        count_deskew_timeout,
   input  logic        count_seq_error,
@@ -27,17 +28,21 @@
 );
 
   // Register map
-  localparam logic [7:0] ADDR_NODE_ID         = 8'h00;
-  localparam logic [7:0] ADDR_CONTROL         = 8'h01;
-  localparam logic [7:0] ADDR_SCRATCH         = 8'h02;
-  localparam logic [7:0] ADDR_STATUS          = 8'h03;
-  localparam logic [7:0] ADDR_CODEWORDS       = 8'h04;
-  localparam logic [7:0] ADDR_CORRECTED       = 8'h05;
-  localparam logic [7:0] ADDR_UNCORRECTABLE   = 8'h06;
-  localparam logic [7:0] ADDR_SYMBOL_ERRORS   = 8'h07;
-  localparam logic [7:0] ADDR_DESKEW_LOSSES   = 8'h08;
-  localparam logic [7:0] ADDR_DESKEW_TIMEOUTS = 8'h09;
-  localparam logic [7:0] ADDR_SEQ_ERRORS      = 8'h0A;
+  localparam logic [7:0] ADDR_NODE_ID             = 8'h00;
+  localparam logic [7:0] ADDR_CONTROL             = 8'h01;
+  localparam logic [7:0] ADDR_SCRATCH             = 8'h02;
+  localparam logic [7:0] ADDR_STATUS              = 8'h03;
+  localparam logic [7:0] ADDR_CODEWORDS           = 8'h04;
+  localparam logic [7:0] ADDR_CORRECTED           = 8'h05;
+  localparam logic [7:0] ADDR_UNCORRECTABLE       = 8'h06;
+  localparam logic [7:0] ADDR_SYMBOL_ERRORS       = 8'h07;
+  localparam logic [7:0] ADDR_DESKEW_LOSSES       = 8'h08;
+  localparam logic [7:0] ADDR_DESKEW_TIMEOUTS     = 8'h09;
+  localparam logic [7:0] ADDR_SEQ_ERRORS          = 8'h0A;
+  localparam logic [7:0] ADDR_SYMBOL_ERRORS_LANE0 = 8'h0B;
+  localparam logic [7:0] ADDR_SYMBOL_ERRORS_LANE1 = 8'h0C;
+  localparam logic [7:0] ADDR_SYMBOL_ERRORS_LANE2 = 8'h0D;
+  localparam logic [7:0] ADDR_SYMBOL_ERRORS_LANE3 = 8'h0E;
 
   logic        request_valid;
   logic        request_write;
@@ -64,6 +69,10 @@
   logic [31:0] deskew_losses;
   logic [31:0] deskew_timeouts;
   logic [31:0] seq_errors;
+  logic [31:0] symbol_errors_lane0;
+  logic [31:0] symbol_errors_lane1;
+  logic [31:0] symbol_errors_lane2;
+  logic [31:0] symbol_errors_lane3;
 
   fec_ring_station u_station (
     .ring_clk        (ring_clk),
@@ -86,7 +95,7 @@
   // Ring-domain registers and access decode
   // --------------------------------------------------------------------------
 
-  assign core_register = (request_address >= ADDR_STATUS) & (request_address <= ADDR_SEQ_ERRORS);
+  assign core_register = (request_address >= ADDR_STATUS) & (request_address <= ADDR_SYMBOL_ERRORS_LANE3);
 
   always_comb begin
     local_status = STATUS_OK;
@@ -160,13 +169,17 @@
 
   always_ff @(posedge core_clk) begin
     if (core_srst) begin
-      codewords       <= 32'd0;
-      corrected       <= 32'd0;
-      uncorrectable   <= 32'd0;
-      symbol_errors   <= 32'd0;
-      deskew_losses   <= 32'd0;
-      deskew_timeouts <= 32'd0;
-      seq_errors      <= 32'd0;
+      codewords           <= 32'd0;
+      corrected           <= 32'd0;
+      uncorrectable       <= 32'd0;
+      symbol_errors       <= 32'd0;
+      deskew_losses       <= 32'd0;
+      deskew_timeouts     <= 32'd0;
+      seq_errors          <= 32'd0;
+      symbol_errors_lane0 <= 32'd0;
+      symbol_errors_lane1 <= 32'd0;
+      symbol_errors_lane2 <= 32'd0;
+      symbol_errors_lane3 <= 32'd0;
     end else begin
       if (count_codeword) begin
         codewords <= codewords + 32'd1;
@@ -187,6 +200,10 @@
       if (count_seq_error) begin
         seq_errors <= seq_errors + 32'd1;
       end
+      symbol_errors_lane0 <= symbol_errors_lane0 + 32'(count_lane_symbols[1:0]);
+      symbol_errors_lane1 <= symbol_errors_lane1 + 32'(count_lane_symbols[3:2]);
+      symbol_errors_lane2 <= symbol_errors_lane2 + 32'(count_lane_symbols[5:4]);
+      symbol_errors_lane3 <= symbol_errors_lane3 + 32'(count_lane_symbols[7:6]);
     end
   end
 
@@ -194,14 +211,18 @@
   // snapshot captures this selection only after its request has crossed.
   always_comb begin
     case (request_address[3:0])
-      ADDR_STATUS[3:0]:          core_value = {24'd0, status_lane_up, 3'd0, status_deskewed};
-      ADDR_CODEWORDS[3:0]:       core_value = codewords;
-      ADDR_CORRECTED[3:0]:       core_value = corrected;
-      ADDR_UNCORRECTABLE[3:0]:   core_value = uncorrectable;
-      ADDR_SYMBOL_ERRORS[3:0]:   core_value = symbol_errors;
-      ADDR_DESKEW_LOSSES[3:0]:   core_value = deskew_losses;
-      ADDR_DESKEW_TIMEOUTS[3:0]: core_value = deskew_timeouts;
-      default:                   core_value = seq_errors;
+      ADDR_STATUS[3:0]:              core_value = {24'd0, status_lane_up, 3'd0, status_deskewed};
+      ADDR_CODEWORDS[3:0]:           core_value = codewords;
+      ADDR_CORRECTED[3:0]:           core_value = corrected;
+      ADDR_UNCORRECTABLE[3:0]:       core_value = uncorrectable;
+      ADDR_SYMBOL_ERRORS[3:0]:       core_value = symbol_errors;
+      ADDR_DESKEW_LOSSES[3:0]:       core_value = deskew_losses;
+      ADDR_DESKEW_TIMEOUTS[3:0]:     core_value = deskew_timeouts;
+      ADDR_SYMBOL_ERRORS_LANE0[3:0]: core_value = symbol_errors_lane0;
+      ADDR_SYMBOL_ERRORS_LANE1[3:0]: core_value = symbol_errors_lane1;
+      ADDR_SYMBOL_ERRORS_LANE2[3:0]: core_value = symbol_errors_lane2;
+      ADDR_SYMBOL_ERRORS_LANE3[3:0]: core_value = symbol_errors_lane3;
+      default:                       core_value = seq_errors;
     endcase
   end
 
