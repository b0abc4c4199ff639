// ----------------------------------------------------------------------
// rs_encoder.sv
// RS(240,224) encoder, four bytes a cycle
// ----------------------------------------------------------------------

module rs_encoder (
  input  logic        clock,
  input  logic        reset,
  input  logic [31:0] word_in,
  input  logic        start_in,
  output logic [31:0] word_out,
  output logic        start_out
);

  // ----------------------------------------------------------------------
  // Code constants
  // ----------------------------------------------------------------------

  localparam int          PARITY_BYTES = 16;
  localparam int          STATE_WIDTH  = 8 * PARITY_BYTES;
  localparam logic [7:0]  FIELD_POLY   = 8'h1D;
  localparam logic [5:0]  PARITY_FIRST = 6'd56;
  localparam logic [5:0]  IDLE_INDEX   = 6'd60;

  function automatic logic [7:0] gf_multiply(input logic [7:0] left, input logic [7:0] right);
    logic [7:0] product;
    logic [7:0] shifted;
    product = '0;
    shifted = left;
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      if (right[bit_index]) begin
        product = product ^ shifted;
      end
      shifted = {shifted[6:0], 1'b0} ^ (shifted[7] ? FIELD_POLY : 8'h00);
    end
    return product;
  endfunction

  // g(x) = (x + 1)(x + alpha)...(x + alpha^15), monic, coefficient i at byte i
  function automatic logic [STATE_WIDTH-1:0] generator_poly();
    logic [7:0] coefficient [PARITY_BYTES+1];
    logic [7:0] root;
    logic [STATE_WIDTH-1:0] packed_poly;
    for (int k = 0; k <= PARITY_BYTES; k++) begin
      coefficient[k] = '0;
    end
    coefficient[0] = 8'h01;
    root = 8'h01;
    for (int factor = 0; factor < PARITY_BYTES; factor++) begin
      for (int k = factor + 1; k > 0; k--) begin
        coefficient[k] = coefficient[k-1] ^ gf_multiply(coefficient[k], root);
      end
      coefficient[0] = gf_multiply(coefficient[0], root);
      root = gf_multiply(root, 8'h02);
    end
    for (int k = 0; k < PARITY_BYTES; k++) begin
      packed_poly[8*k +: 8] = coefficient[k];
    end
    return packed_poly;
  endfunction

  // Remainder of t(x) * x^16 mod g(x), t = four feedback bytes, byte 0 highest
  function automatic logic [STATE_WIDTH-1:0] feedback_remainder(input logic [31:0] feedback);
    logic [STATE_WIDTH-1:0] generator;
    logic [STATE_WIDTH-1:0] remainder;
    logic [7:0]             top;
    generator = generator_poly();
    remainder = '0;
    for (int step = 0; step < 4; step++) begin
      top = feedback[8*step +: 8] ^ remainder[STATE_WIDTH-8 +: 8];
      remainder = {remainder[STATE_WIDTH-9:0], 8'h00};
      for (int k = 0; k < PARITY_BYTES; k++) begin
        remainder[8*k +: 8] = remainder[8*k +: 8] ^ gf_multiply(generator[8*k +: 8], top);
      end
    end
    return remainder;
  endfunction

  // Row r, at bits [32r+31:32r]: the feedback bits that reach state bit r
  function automatic logic [32*STATE_WIDTH-1:0] update_matrix();
    logic [32*STATE_WIDTH-1:0] matrix;
    logic [STATE_WIDTH-1:0]    column;
    for (int input_bit = 0; input_bit < 32; input_bit++) begin
      column = feedback_remainder(32'(1) << input_bit);
      for (int row = 0; row < STATE_WIDTH; row++) begin
        matrix[32*row + input_bit] = column[row];
      end
    end
    return matrix;
  endfunction

  localparam logic [32*STATE_WIDTH-1:0] UPDATE_MATRIX = update_matrix();

  // ----------------------------------------------------------------------
  // Word position
  // ----------------------------------------------------------------------

  logic [5:0] word_index;
  logic       parity_cycle;
  logic       frame_idle;

  // Words 56 to 59 of a frame carry parity, the index idles at 60
  assign parity_cycle = (word_index[5:2] == PARITY_FIRST[5:2]);
  assign frame_idle   = (word_index == IDLE_INDEX);

  always_ff @(posedge clock) begin
    if (reset) begin
      word_index <= IDLE_INDEX;
    end else if (start_in) begin
      word_index <= 6'd1;
    end else if (!frame_idle) begin
      word_index <= word_index + 6'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Parity register
  // ----------------------------------------------------------------------

  logic [STATE_WIDTH-1:0] parity_state;
  logic [31:0]            state_top;
  logic [31:0]            feedback;
  logic [STATE_WIDTH-1:0] feedback_term;
  logic [STATE_WIDTH-1:0] state_next;

  // Highest-degree byte in bits [7:0]
  assign state_top = {parity_state[12*8 +: 8], parity_state[13*8 +: 8],
                      parity_state[14*8 +: 8], parity_state[15*8 +: 8]};

  // Parity words shift the register with no feedback
  assign feedback = parity_cycle ? '0 : (word_in ^ state_top);

  always_comb begin
    for (int row = 0; row < STATE_WIDTH; row++) begin
      feedback_term[row] = ^(feedback & UPDATE_MATRIX[32*row +: 32]);
    end
  end

  assign state_next = feedback_term ^ {parity_state[STATE_WIDTH-33:0], 32'h0};

  // Four parity words empty the register. It is held clear between frames,
  // so start_in stays out of the feedback path.
  always_ff @(posedge clock) begin
    if (reset || (frame_idle && !start_in)) begin
      parity_state <= '0;
    end else begin
      parity_state <= state_next;
    end
  end

  // ----------------------------------------------------------------------
  // Output register
  // ----------------------------------------------------------------------

  always_ff @(posedge clock) begin
    word_out <= parity_cycle ? state_top : word_in;
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      start_out <= 1'b0;
    end else begin
      start_out <= start_in;
    end
  end

endmodule
