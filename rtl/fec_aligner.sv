// ============================================================================
// fec_aligner.sv    Lane capture, marker hunt, lock and word alignment
// ============================================================================

module fec_aligner (
  input  logic         lane_clk,
  input  logic         lane_rst,
  input  logic [199:0] rx_data,
  input  logic [2:0]   miss_limit,
  input  logic         hunt_hold,
  output logic         word_valid,
  output logic [199:0] word_data,
  output logic         word_first,
  output logic         word_marker,
  output logic         locked,
  output logic [7:0]   offset,
  output logic         lock_lost
);

  localparam logic [199:0] MARKER      = 200'h8622a62b54d8aa86f8be0097d7fb5f86a13ab654fb7d645a37;
  localparam int           PREFIX_BITS = 40;
  localparam logic [11:0]  SLOT_COUNT  = 12'd2048;

  typedef enum logic [1:0] {
    HUNT   = 2'd0,
    VERIFY = 2'd1,
    LOCK   = 2'd2
  } align_state_t;

  logic [199:0] capture_word;
  logic [199:0] previous_word;
  logic [199:0] older_word;
  logic         capture_valid;
  logic         previous_valid;
  logic [399:0] compare_window;
  logic [199:0] prefix_hit;
  logic [7:0]   candidate;
  logic         shift_valid;
  logic [399:0] shift_window;
  logic [7:0]   shift_select;
  logic [399:0] shift_stage [0:8];
  logic [199:0] aligned_word;
  logic [7:0]   aligned_offset;
  logic         aligned_valid;
  logic         is_marker;
  align_state_t state;
  logic [11:0]  word_count;
  logic [2:0]   miss_count;
  logic [2:0]   miss_threshold;
  logic         slot;

  // --------------------------------------------------------------------------
  // Capture
  // --------------------------------------------------------------------------

  always_ff @(posedge lane_clk) begin
    capture_word  <= rx_data;
    previous_word <= capture_word;
    older_word    <= previous_word;
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      capture_valid  <= 1'b0;
      previous_valid <= 1'b0;
    end else begin
      capture_valid  <= 1'b1;
      previous_valid <= capture_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Prefix compare at every offset
  // --------------------------------------------------------------------------

  assign compare_window = {capture_word, previous_word};

  always_comb begin
    for (int position = 0; position < 200; position++) begin
      prefix_hit[position] = (compare_window[position +: PREFIX_BITS] == MARKER[PREFIX_BITS-1:0]);
    end
  end

  // Hits are OR-encoded. Two hits in one window give a wrong offset, which
  // the full-word check then rejects, so no priority logic is spent on them.
  always_comb begin
    candidate = 8'd0;
    for (int position = 0; position < 200; position++) begin
      if (prefix_hit[position]) begin
        candidate = candidate | 8'(position);
      end
    end
  end

  // The select is registered here so the shifter stage starts from a flop.
  // It follows the lock state one cycle late, so the word right after a
  // change of state is shifted by the old select. No marker is due there.
  always_ff @(posedge lane_clk) begin
    if (state == HUNT) begin
      shift_select <= candidate;
    end else begin
      shift_select <= offset;
    end
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      shift_valid <= 1'b0;
    end else begin
      shift_valid <= capture_valid & previous_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Log shifter, one stage behind the compare
  // --------------------------------------------------------------------------

  assign shift_window = {previous_word, older_word};

  always_comb begin
    shift_stage[8] = shift_window;
    for (int level = 7; level >= 0; level--) begin
      if (shift_select[level]) begin
        shift_stage[level] = shift_stage[level+1] >> (1 << level);
      end else begin
        shift_stage[level] = shift_stage[level+1];
      end
    end
  end

  always_ff @(posedge lane_clk) begin
    aligned_word   <= shift_stage[0][199:0];
    aligned_offset <= shift_select;
  end

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      aligned_valid <= 1'b0;
    end else begin
      aligned_valid <= shift_valid;
    end
  end

  // --------------------------------------------------------------------------
  // Lock state
  // --------------------------------------------------------------------------

  // locked is its own flop, set with each move into or out of LOCK, because
  // it crosses into the core domain and a decode of the state would put two
  // flops ahead of that synchronizer

  assign is_marker      = (aligned_word == MARKER);
  assign slot           = (word_count == SLOT_COUNT);
  assign miss_threshold = (miss_limit == 3'd0) ? 3'd1 : miss_limit;

  always_ff @(posedge lane_clk) begin
    if (lane_rst) begin
      state      <= HUNT;
      locked     <= 1'b0;
      word_count <= 12'd0;
      miss_count <= 3'd0;
      offset     <= 8'd0;
      lock_lost  <= 1'b0;
    end else begin
      lock_lost <= 1'b0;
      if (aligned_valid) begin
        word_count <= slot ? 12'd0 : word_count + 12'd1;
        if (hunt_hold) begin
          state     <= HUNT;
          locked    <= 1'b0;
          lock_lost <= (state == LOCK);
        end else begin
          case (state)
            HUNT: begin
              if (is_marker) begin
                state      <= VERIFY;
                offset     <= aligned_offset;
                word_count <= 12'd0;
              end
            end
            VERIFY: begin
              if (slot) begin
                state      <= is_marker ? LOCK : HUNT;
                locked     <= is_marker;
                miss_count <= 3'd0;
              end
            end
            default: begin
              if (slot && is_marker) begin
                miss_count <= 3'd0;
              end else if (slot && (miss_count + 3'd1 >= miss_threshold)) begin
                state     <= HUNT;
                locked    <= 1'b0;
                lock_lost <= 1'b1;
              end else if (slot) begin
                miss_count <= miss_count + 3'd1;
              end
            end
          endcase
        end
      end
    end
  end

  // --------------------------------------------------------------------------
  // Data words of a locked lane
  // --------------------------------------------------------------------------

  assign word_valid  = aligned_valid & locked & !slot;
  assign word_data   = aligned_word;
  assign word_first  = !word_count[0];
  assign word_marker = (word_count == 12'd0);

endmodule
