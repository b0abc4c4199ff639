// ----------------------------------------------------------------------
// tx_scheduler.sv
// Frame cadence, replay reads and fill frames
// ----------------------------------------------------------------------

module tx_scheduler
  import argyle_pkg::*;
(
  input  logic        clock,
  input  logic        reset,

  // Offer from link_ctrl
  input  logic        next_frame_stored,
  input  logic [10:0] next_frame_address,
  output logic        frame_taken,

  // Replay buffer read port
  output logic        read_valid,
  output logic [10:0] read_address,
  input  logic        read_ready,
  input  logic [63:0] read_data,
  input  logic        read_data_valid,

  // Line words to rs_encoder
  output logic [31:0] word_out,
  output logic        start_out
);

  // ----------------------------------------------------------------------
  // Cadence
  // ----------------------------------------------------------------------

  // Entry e of a stored frame is requested at position 2e and arrives at
  // position 2e + 3, so word w leaves at position w + 3. Position 0 falls on a
  // read phase because the replay buffer's phase flop leaves reset with it.

  localparam logic [5:0] LAST_POSITION    = 6'(LINE_FRAME_WORDS - 1);
  localparam logic [5:0] LAST_REQUEST     = 6'(2 * (SLOT_ENTRIES - 1));
  localparam logic [5:0] READ_LATENCY     = 6'd3;
  localparam logic [5:0] FIRST_WORD       = READ_LATENCY;
  localparam logic [5:0] CRC_WORD         = READ_LATENCY + 6'(FRAME_WORDS - 1);
  localparam logic [31:0] FILL_START_WORD = {24'd0, MARKER};

  // CRC-32 of a fill frame (start word 32'h000000D5, zero payload)
  localparam logic [31:0] FILL_CRC_WORD   = 32'h2AFF_4667;

  logic [5:0] frame_position;
  logic       boundary;
  logic       request_due;
  logic       frame_stored;
  logic [10:0] next_address;

  always_ff @(posedge clock) begin
    if (reset) begin
      frame_position <= LAST_POSITION;
      boundary       <= 1'b0;
      request_due    <= 1'b0;
      frame_stored   <= 1'b0;
    end else begin
      frame_position <= (frame_position == LAST_POSITION) ? 6'd0 : frame_position + 6'd1;
      boundary       <= frame_position == LAST_POSITION;

      // Requests of entries 1..27, on the read phases after the boundary
      request_due    <= frame_position[0] && (frame_position < LAST_REQUEST);

      if (boundary) begin
        frame_stored <= next_frame_stored;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Read requests
  // ----------------------------------------------------------------------

  // The boundary request goes straight from link_ctrl's registers to the
  // SRAMs, which keeps the replay decision to one cycle of the NAK latency.

  assign frame_taken  = boundary && next_frame_stored;
  assign read_valid   = boundary ? next_frame_stored : (frame_stored && request_due);
  assign read_address = boundary ? next_frame_address : next_address;

  always_ff @(posedge clock) begin
    if (read_valid) begin
      next_address <= read_address + 11'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Line words
  // ----------------------------------------------------------------------

  logic       in_frame;
  logic [31:0] fill_word;
  logic [31:0] stored_word;

  assign in_frame    = (frame_position >= FIRST_WORD) && (frame_position <= CRC_WORD);
  assign stored_word = frame_position[0] ? read_data[31:0] : read_data[63:32];

  always_comb begin
    if (frame_position == FIRST_WORD) begin
      fill_word = FILL_START_WORD;
    end else if (frame_position == CRC_WORD) begin
      fill_word = FILL_CRC_WORD;
    end else begin
      fill_word = 32'd0;
    end
  end

  // Words 56..59 are left zero for the encoder's parity.
  always_ff @(posedge clock) begin
    if (reset) begin
      word_out  <= 32'd0;
      start_out <= 1'b0;
    end else begin
      word_out  <= !in_frame ? 32'd0 : (frame_stored ? stored_word : fill_word);
      start_out <= frame_position == FIRST_WORD;
    end
  end

  // ----------------------------------------------------------------------
  // Checks
  // ----------------------------------------------------------------------

  boundary_on_read_phase : assert property (@(posedge clock) disable iff (reset)
    !boundary || read_ready);

  stored_word_arrives : assert property (@(posedge clock) disable iff (reset)
    !(frame_stored && in_frame && frame_position[0]) || read_data_valid);

endmodule
