// ============================================================================
// fec_deskew.sv    Lane deskew and lockstep codeword release
// ============================================================================

module fec_deskew (
  input  logic        clk,
  input  logic        srst,

  input  logic [3:0]  lane_up,
  input  logic [3:0]  lane_overflow,
  input  logic [15:0] lane_fill,
  input  logic [3:0]  head_first,
  input  logic [3:0]  head_marker,
  output logic [3:0]  lane_read,

  input  logic [3:0]  data_ok,
  input  logic [3:0]  data_first,
  input  logic [3:0]  data_marker,

  output logic        beat_valid,
  output logic        beat_last,
  output logic [7:0]  beat_sequence,

  output logic        decode_valid,
  output logic        decode_cut,
  output logic [7:0]  decode_sequence,

  output logic        count_loss,
  output logic        count_timeout,
  output logic        status_deskewed
);

  // A held head is dropped once its buffer shows this many words
  localparam logic [3:0] HOLD_LIMIT = 4'd9;

  // ==========================================================================
  // Pops in flight
  // ==========================================================================

  // popping_q is the pop at the last edge, which the fill does not show yet,
  // and while it is set that lane's head tags are stale
  logic [3:0] popping_q;
  logic       popped_valid;
  logic       popped_last;

  logic [3:0] settled;
  logic [3:0] available;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      settled[k]   = !popping_q[k];
      available[k] = lane_fill[4*k +: 4] > 4'(popping_q[k]);
    end
  end

  // ==========================================================================
  // Hunt
  // ==========================================================================

  // An overflow leaves a gap in the buffer, and the lane writes again from
  // the next marker. Everything ahead of the gap is discarded, marker or not,
  // until the buffer has drained.
  logic [3:0] spoiled;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 4; k++) begin
      if (srst) begin
        spoiled[k] <= 1'b0;
      end else if (lane_overflow[k]) begin
        spoiled[k] <= 1'b1;
      end else if (settled[k] && lane_fill[4*k +: 4] == 4'd0) begin
        spoiled[k] <= 1'b0;
      end
    end
  end

  logic [3:0] head_ready;
  logic [3:0] head_stray;
  logic [3:0] head_full;

  always_comb begin
    for (int k = 0; k < 4; k++) begin
      head_ready[k] = settled[k] && lane_up[k] && available[k] && !spoiled[k] && head_marker[k] && head_first[k];
      head_stray[k] = settled[k] && lane_up[k] && available[k] && (spoiled[k] || !head_marker[k]);
      head_full[k]  = head_ready[k] && (&lane_up) && (lane_fill[4*k +: 4] >= HOLD_LIMIT);
    end
  end

  // A lane that is down holds the others without a timeout, since its
  // markers return only after it relocks. One timeout at a time, so that
  // each is counted.
  logic [3:0] timeout_lane;

  always_comb begin
    timeout_lane = '0;
    for (int k = 3; k >= 0; k--) begin
      if (head_full[k]) begin
        timeout_lane = 4'b0001 << k;
      end
    end
  end

  // ==========================================================================
  // Run
  // ==========================================================================

  logic running;
  logic tag_fault;
  logic loss;
  logic start;
  logic second_due;
  logic release_next;

  always_comb begin
    tag_fault = 1'b0;
    for (int k = 0; k < 4; k++) begin
      if (data_first[k] == beat_last || data_marker[k] != data_marker[0]) begin
        tag_fault = 1'b1;
      end
    end
  end

  assign loss         = !(&lane_up) || (|lane_overflow) || (beat_valid && (!(&data_ok) || tag_fault));
  assign start        = !running && (&head_ready);
  assign second_due   = popped_valid && !popped_last;
  assign release_next = start || (running && !loss && (&available) && !second_due);

  always_ff @(posedge clk) begin
    if (srst) begin
      running <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
    end else if (loss) begin
      running <= 1'b0;
    end
  end

  // The pop is decided from the registered lane status in the same cycle,
  // with no register before core_read, so that the deskew loop takes one
  // cycle. A registered decision would need more buffer entries than the
  // elastic buffer has for 2.5 ns of skew.
  logic release_now;
  logic release_last_now;

  always_comb begin
    lane_read        = '0;
    release_now      = 1'b0;
    release_last_now = 1'b0;
    if (srst) begin
      lane_read = '0;
    end else if (second_due) begin
      lane_read        = '1;
      release_now      = 1'b1;
      release_last_now = 1'b1;
    end else if (release_next) begin
      lane_read   = '1;
      release_now = 1'b1;
    end else if (!running) begin
      lane_read = head_stray | timeout_lane;
    end
  end

  // ==========================================================================
  // Released beats
  // ==========================================================================

  logic cut_first_q;

  always_ff @(posedge clk) begin
    if (srst) begin
      popping_q    <= '0;
      popped_valid <= 1'b0;
      popped_last  <= 1'b0;
      beat_valid   <= 1'b0;
      beat_last    <= 1'b0;
      decode_valid <= 1'b0;
    end else begin
      popping_q    <= lane_read;
      popped_valid <= release_now;
      popped_last  <= release_last_now;
      beat_valid   <= popped_valid;
      beat_last    <= popped_last;
      decode_valid <= popped_valid && popped_last;
    end
  end

  // Sequence number, the same on both beats
  always_ff @(posedge clk) begin
    if (srst) begin
      beat_sequence <= '0;
    end else if (beat_valid && beat_last) begin
      beat_sequence <= beat_sequence + 8'd1;
    end
  end

  assign decode_sequence = beat_sequence;

  // The second word's status arrives with the syndromes, so it joins the cut
  // after the register.
  always_ff @(posedge clk) begin
    if (srst) begin
      cut_first_q <= 1'b0;
    end else begin
      cut_first_q <= beat_valid && !beat_last && !(&data_ok);
    end
  end

  assign decode_cut = cut_first_q || !(&data_ok);

  // ==========================================================================
  // Status and counter pulses
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (srst) begin
      count_loss    <= 1'b0;
      count_timeout <= 1'b0;
    end else begin
      count_loss    <= running && loss;
      count_timeout <= !running && !second_due && !start && (|timeout_lane);
    end
  end

  assign status_deskewed = running;

endmodule
