// ============================================================================
// fec_decoder_tb.sv    Self-checking testbench of the decoder alone
// ============================================================================

`timescale 1ns/1ps

module fec_decoder_tb;

  localparam real PERIOD_NS    = 0.941;
  localparam int  MAX_VECTORS  = 4096;
  localparam int  VECTOR_BITS  = 204;
  localparam int  LATENCY      = 7;
  localparam int  REPORT_LIMIT = 10;

  // Every 5th slot is left idle
  localparam int  IDLE_EVERY   = 5;

  // ==========================================================================
  // Design
  // ==========================================================================

  logic         core_clk = 1'b0;
  logic         core_srst;
  logic         in_valid;
  logic         in_cut;
  logic [7:0]   in_sequence;
  logic [159:0] lane_syndrome;
  logic         desc_valid;
  logic         desc_uncorrectable;
  logic         desc_corrected;
  logic [1:0]   desc_count;
  logic [7:0]   desc_position1;
  logic [9:0]   desc_value1;
  logic [7:0]   desc_position2;
  logic [9:0]   desc_value2;
  logic [7:0]   desc_sequence;

  fec_decoder dut (
    .core_clk           (core_clk),
    .core_srst          (core_srst),
    .in_valid           (in_valid),
    .in_cut             (in_cut),
    .in_sequence        (in_sequence),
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

  always #(PERIOD_NS / 2.0) core_clk = ~core_clk;

  // ==========================================================================
  // Vectors
  // ==========================================================================

  logic [VECTOR_BITS-1:0] vectors [MAX_VECTORS];
  string                  vector_file;
  int                     vector_count;

  initial begin
    for (int i = 0; i < MAX_VECTORS; i++) begin
      vectors[i] = '1;
    end
    if (!$value$plusargs("vectors=%s", vector_file)) begin
      vector_file = "decoder.vectors.hex";
    end
    $readmemh(vector_file, vectors);
    vector_count = 0;
    while (vector_count < MAX_VECTORS && vectors[vector_count][203:200] != 4'hF) begin
      vector_count++;
    end
  end

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  int sent;
  int received;
  int mismatches;

  initial begin
    core_srst     = 1'b1;
    in_valid      = 1'b0;
    in_cut        = 1'b0;
    in_sequence   = '0;
    lane_syndrome = '0;
    sent          = 0;
    repeat (4) @(negedge core_clk);
    core_srst = 1'b0;

    for (int slot = 0; sent < vector_count; slot++) begin
      @(negedge core_clk);
      if (slot % IDLE_EVERY == IDLE_EVERY - 1) begin
        in_valid      = 1'b0;
        in_cut        = 1'b0;
        lane_syndrome = '0;
      end else begin
        in_valid      = 1'b1;
        in_cut        = vectors[sent][200];
        lane_syndrome = vectors[sent][199:40];
        in_sequence   = sent[7:0];
        sent++;
      end
    end
    @(negedge core_clk);
    in_valid = 1'b0;

    repeat (LATENCY + 4) @(negedge core_clk);
    if (received != vector_count) begin
      $display("descriptors: %0d of %0d came out", received, vector_count);
      mismatches++;
    end
    $display("FIGURE mismatches %0d", mismatches);
    $display("checked %0d descriptors, %0d mismatches", received, mismatches);
    if (mismatches == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

  // ==========================================================================
  // Check
  // ==========================================================================

  logic [39:0] expected;
  logic [39:0] actual;
  logic [17:0] first;
  logic [17:0] second;

  initial begin
    received   = 0;
    mismatches = 0;
    @(negedge core_clk);
    forever begin
      @(negedge core_clk);
      if (!core_srst && desc_valid === 1'b1) begin
        expected = (received < vector_count) ? vectors[received][39:0] : 'x;

        // Two errors may come out in either order
        first  = {desc_position1, desc_value1};
        second = {desc_position2, desc_value2};
        if (desc_count == 2'd2 && desc_position2 < desc_position1) begin
          first  = {desc_position2, desc_value2};
          second = {desc_position1, desc_value1};
        end
        actual = {desc_uncorrectable, desc_corrected, desc_count, first, second};

        if (actual !== expected || desc_sequence !== received[7:0]) begin
          if (mismatches < REPORT_LIMIT) begin
            $display("descriptor %0d: got %h sequence %h, expected %h sequence %h",
                     received, actual, desc_sequence, expected, received[7:0]);
          end
          mismatches++;
        end
        received++;
      end else if (desc_valid !== 1'b0 && !core_srst) begin
        $display("desc_valid is %b after descriptor %0d", desc_valid, received);
        mismatches++;
      end
    end
  end

  // ==========================================================================
  // Watchdog
  // ==========================================================================

  initial begin
    #(PERIOD_NS * 4000.0);
    $display("watchdog: no end after 4000 cycles");
    $display("BENCH FAIL");
    $finish;
  end

endmodule
