// ============================================================================
// fec_slice.sv    Output slice: SRAM delay line and correction
// ============================================================================

module fec_slice #(
  parameter  int INDEX = 0,
  localparam int BASE  = 64 * INDEX,
  localparam int WIDTH = (BASE + 64 > 800) ? 800 - BASE : 64
) (
  input  logic             clk,
  input  logic             srst,

  input  logic [WIDTH-1:0] beat_data,
  input  logic [7:0]       beat_sequence,
  output logic [WIDTH-1:0] spec_data,

  input  logic             desc_valid,
  input  logic             desc_apply,
  input  logic [7:0]       desc_position1,
  input  logic [9:0]       desc_value1,
  input  logic [7:0]       desc_position2,
  input  logic [9:0]       desc_value2,
  input  logic [7:0]       desc_sequence,

  input  logic             read_due,
  input  logic             check_first,
  output logic [WIDTH-1:0] chk_data,
  output logic             seq_error
);

  import fec_gf_pkg::SYMBOL_BITS;

  localparam int BEAT_SYMBOLS = 80;
  localparam int FIRST_SYMBOL = BASE / SYMBOL_BITS;
  localparam int SYMBOLS      = (BASE + WIDTH - 1) / SYMBOL_BITS - FIRST_SYMBOL + 1;
  localparam int DELAY        = 9;

  // ==========================================================================
  // Input and speculative registers
  // ==========================================================================

  logic [WIDTH-1:0] data_q;
  logic [5:0]       write_address;

  always_ff @(posedge clk) begin
    data_q    <= beat_data;
    spec_data <= data_q;
  end

  always_ff @(posedge clk) begin
    if (srst) begin
      write_address <= '0;
    end else begin
      write_address <= write_address + 6'd1;
    end
  end

  // ==========================================================================
  // SRAM delay line
  // ==========================================================================

  logic        read_request_q;
  logic        read_enable;
  logic [5:0]  read_address;
  logic [63:0] write_data;
  logic [63:0] write_mask;
  logic [63:0] read_data;

  always_ff @(posedge clk) begin
    if (srst) begin
      read_request_q <= 1'b0;
    end else begin
      read_request_q <= read_due;
    end
  end

  // Read controls are launched on the falling edge for half a period of hold
  // at the macro. The address is taken before the write address advances at
  // the read edge, so the read trails the write by DELAY entries.
  always_ff @(negedge clk) begin
    read_enable  <= read_request_q;
    read_address <= write_address - 6'(DELAY - 1);
  end

  fec_sram_64x64 u_sram (
    .clk           (clk),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data),
    .write_enable  (1'b1),
    .write_address (write_address),
    .write_data    (write_data),
    .write_mask    (write_mask)
  );

  // ==========================================================================
  // Descriptor and correction masks
  // ==========================================================================

  logic             held_apply;
  logic [7:0]       held_position1;
  logic [9:0]       held_value1;
  logic [7:0]       held_position2;
  logic [9:0]       held_value2;

  always_ff @(posedge clk) begin
    if (desc_valid) begin
      held_apply     <= desc_apply;
      held_position1 <= desc_position1;
      held_value1    <= desc_value1;
      held_position2 <= desc_position2;
      held_value2    <= desc_value2;
    end
  end

  // The descriptor as it arrives gives the first beat's mask, and the held
  // copy gives the second beat's in the next cycle. The choice is made by a
  // local register so that the repeater's valid only drives load enables.
  logic second_beat;

  always_ff @(posedge clk) begin
    second_beat <= desc_valid;
  end

  logic             select_apply;
  logic [7:0]       select_position1;
  logic [9:0]       select_value1;
  logic [7:0]       select_position2;
  logic [9:0]       select_value2;

  always_comb begin
    if (second_beat) begin
      select_apply     = held_apply;
      select_position1 = held_position1;
      select_value1    = held_value1;
      select_position2 = held_position2;
      select_value2    = held_value2;
    end else begin
      select_apply     = desc_apply;
      select_position1 = desc_position1;
      select_value1    = desc_value1;
      select_position2 = desc_position2;
      select_value2    = desc_value2;
    end
  end

  // Positions within the beat, out of range for the other beat
  logic [7:0] beat_position1;
  logic [7:0] beat_position2;

  assign beat_position1 = second_beat ? select_position1 - 8'(BEAT_SYMBOLS) : select_position1;
  assign beat_position2 = second_beat ? select_position2 - 8'(BEAT_SYMBOLS) : select_position2;

  logic [SYMBOLS-1:0] hit1;
  logic [SYMBOLS-1:0] hit2;

  always_comb begin
    for (int k = 0; k < SYMBOLS; k++) begin
      hit1[k] = select_apply && (beat_position1 == 8'(FIRST_SYMBOL + k));
      hit2[k] = select_apply && (beat_position2 == 8'(FIRST_SYMBOL + k));
    end
  end

  logic [WIDTH-1:0] mask_next;
  logic [WIDTH-1:0] mask_q;

  always_comb begin
    for (int j = 0; j < WIDTH; j++) begin
      mask_next[j] = (hit1[(BASE + j) / SYMBOL_BITS - FIRST_SYMBOL] & select_value1[(BASE + j) % SYMBOL_BITS])
                   | (hit2[(BASE + j) / SYMBOL_BITS - FIRST_SYMBOL] & select_value2[(BASE + j) % SYMBOL_BITS]);
    end
  end

  always_ff @(posedge clk) begin
    mask_q   <= mask_next;
    chk_data <= read_data[WIDTH-1:0] ^ mask_q;
  end

  // ==========================================================================
  // Sequence tag in the spare bits
  // ==========================================================================

  if (WIDTH < 64) begin : g_tagged

    logic [7:0] sequence_q;
    logic [7:0] held_sequence;

    always_ff @(posedge clk) begin
      sequence_q <= beat_sequence;
    end

    always_ff @(posedge clk) begin
      if (desc_valid) begin
        held_sequence <= desc_sequence;
      end
    end

    assign write_data = {{(56 - WIDTH){1'b0}}, sequence_q, data_q};
    assign write_mask = {{(56 - WIDTH){1'b0}}, {(WIDTH + 8){1'b1}}};

    // Diagnostic only, compared on the first beat
    always_ff @(posedge clk) begin
      if (srst) begin
        seq_error <= 1'b0;
      end else begin
        seq_error <= check_first && (read_data[WIDTH +: 8] != held_sequence);
      end
    end

  end else begin : g_untagged

    assign write_data = data_q;
    assign write_mask = '1;
    assign seq_error  = 1'b0;

  end

endmodule
