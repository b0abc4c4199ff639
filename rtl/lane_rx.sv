// ----------------------------------------------------------------------
// lane_rx.sv
// eDP lane symbol lock, 8b/10b decode and descrambler
// ----------------------------------------------------------------------

module lane_rx (
  input  logic        clock,
  input  logic        reset,
  input  logic [39:0] lane_data,
  output logic [37:0] entry,
  output logic        locked
);

  // ----------------------------------------------------------------------
  // Codes
  // ----------------------------------------------------------------------

  // K28.5 in line order abcdei fghj with a at bit 0
  localparam logic [9:0]  COMMA_NEGATIVE = 10'b0101111100;
  localparam logic [9:0]  COMMA_POSITIVE = 10'b1010000011;
  localparam logic [7:0]  CODE_SR        = 8'h1C;
  localparam logic [15:0] SCRAMBLE_SEED  = 16'hFFFF;
  localparam logic [15:0] SCRAMBLE_TAPS  = 16'h0039;

  typedef struct packed {
    logic       k;
    logic [7:0] data;
    logic       error;
    logic       disparity;
  } decoded_t;

  // ----------------------------------------------------------------------
  // 8b/10b symbol decoder
  // ----------------------------------------------------------------------

  function automatic decoded_t decode_symbol(input logic [9:0] code, input logic disparity_in);
    logic [5:0] six;
    logic [3:0] four;
    logic [3:0] four_effective;
    logic [2:0] six_ones;
    logic [2:0] four_ones;
    logic [4:0] six_value;
    logic [2:0] four_value;
    logic       six_valid;
    logic       four_valid;
    logic       comma_six;
    logic       six_disparity;
    logic       six_disparity_error;
    logic       four_disparity_error;
    logic       alternate;
    logic       primary;
    logic       low_minus;
    logic       high_plus;
    logic       control_value;
    logic       alternate_allowed;
    logic       primary_forbidden;
    decoded_t   result;

    six  = {code[0], code[1], code[2], code[3], code[4], code[5]};
    four = {code[6], code[7], code[8], code[9]};

    six_ones  = 3'(six[0]) + 3'(six[1]) + 3'(six[2]) + 3'(six[3]) + 3'(six[4]) + 3'(six[5]);
    four_ones = 3'(four[0]) + 3'(four[1]) + 3'(four[2]) + 3'(four[3]);

    // 6b sub-block
    six_valid = 1'b1;
    case (six)
      6'b000101: six_value = 5'd23;
      6'b000110: six_value = 5'd8;
      6'b000111: six_value = 5'd7;
      6'b001001: six_value = 5'd27;
      6'b001010: six_value = 5'd4;
      6'b001011: six_value = 5'd20;
      6'b001100: six_value = 5'd24;
      6'b001101: six_value = 5'd12;
      6'b001110: six_value = 5'd28;
      6'b010001: six_value = 5'd29;
      6'b010010: six_value = 5'd2;
      6'b010011: six_value = 5'd18;
      6'b010100: six_value = 5'd31;
      6'b010101: six_value = 5'd10;
      6'b010110: six_value = 5'd26;
      6'b010111: six_value = 5'd15;
      6'b011000: six_value = 5'd0;
      6'b011001: six_value = 5'd6;
      6'b011010: six_value = 5'd22;
      6'b011011: six_value = 5'd16;
      6'b011100: six_value = 5'd14;
      6'b011101: six_value = 5'd1;
      6'b011110: six_value = 5'd30;
      6'b100001: six_value = 5'd30;
      6'b100010: six_value = 5'd1;
      6'b100011: six_value = 5'd17;
      6'b100100: six_value = 5'd16;
      6'b100101: six_value = 5'd9;
      6'b100110: six_value = 5'd25;
      6'b100111: six_value = 5'd0;
      6'b101000: six_value = 5'd15;
      6'b101001: six_value = 5'd5;
      6'b101010: six_value = 5'd21;
      6'b101011: six_value = 5'd31;
      6'b101100: six_value = 5'd13;
      6'b101101: six_value = 5'd2;
      6'b101110: six_value = 5'd29;
      6'b110001: six_value = 5'd3;
      6'b110010: six_value = 5'd19;
      6'b110011: six_value = 5'd24;
      6'b110100: six_value = 5'd11;
      6'b110101: six_value = 5'd4;
      6'b110110: six_value = 5'd27;
      6'b111000: six_value = 5'd7;
      6'b111001: six_value = 5'd8;
      6'b111010: six_value = 5'd23;
      6'b001111: six_value = 5'd28;
      6'b110000: six_value = 5'd28;
      default: begin
        six_value = 5'd0;
        six_valid = 1'b0;
      end
    endcase

    comma_six = (six == 6'b001111) | (six == 6'b110000);

    six_disparity_error = ((six_ones > 3'd3) & disparity_in)
                        | ((six_ones < 3'd3) & !disparity_in)
                        | ((six == 6'b000111) & !disparity_in)
                        | ((six == 6'b111000) & disparity_in);

    if ((six_ones > 3'd3) | (six == 6'b000111)) begin
      six_disparity = 1'b1;
    end else if ((six_ones < 3'd3) | (six == 6'b111000)) begin
      six_disparity = 1'b0;
    end else begin
      six_disparity = disparity_in;
    end

    // 4b sub-block
    // K28 sent from positive disparity carries the alternating neutral codes inverted.
    if ((six == 6'b110000) & (four[3] ^ four[2]) & (four[1] ^ four[0])) begin
      four_effective = ~four;
    end else begin
      four_effective = four;
    end

    four_valid = 1'b1;
    case (four_effective)
      4'b1011: four_value = 3'd0;
      4'b0100: four_value = 3'd0;
      4'b1001: four_value = 3'd1;
      4'b0101: four_value = 3'd2;
      4'b1100: four_value = 3'd3;
      4'b0011: four_value = 3'd3;
      4'b1101: four_value = 3'd4;
      4'b0010: four_value = 3'd4;
      4'b1010: four_value = 3'd5;
      4'b0110: four_value = 3'd6;
      4'b1110: four_value = 3'd7;
      4'b0001: four_value = 3'd7;
      4'b0111: four_value = 3'd7;
      4'b1000: four_value = 3'd7;
      default: begin
        four_value = 3'd0;
        four_valid = 1'b0;
      end
    endcase

    four_disparity_error = ((four_ones == 3'd3) & six_disparity)
                         | ((four_ones == 3'd1) & !six_disparity)
                         | ((four == 4'b0011) & !six_disparity)
                         | ((four == 4'b1100) & six_disparity);

    if ((four_ones == 3'd3) | (four == 4'b0011)) begin
      result.disparity = 1'b1;
    end else if ((four_ones == 3'd1) | (four == 4'b1100)) begin
      result.disparity = 1'b0;
    end else begin
      result.disparity = six_disparity;
    end

    // Alternate and primary x.7
    alternate     = (four == 4'b0111) | (four == 4'b1000);
    primary       = (four == 4'b1110) | (four == 4'b0001);
    low_minus     = ((six_value == 5'd17) | (six_value == 5'd18) | (six_value == 5'd20)) & !six_disparity;
    high_plus     = ((six_value == 5'd11) | (six_value == 5'd13) | (six_value == 5'd14)) & six_disparity;
    control_value = (six_value == 5'd23) | (six_value == 5'd27) | (six_value == 5'd29) | (six_value == 5'd30);

    alternate_allowed = comma_six | control_value | low_minus | high_plus;
    primary_forbidden = comma_six | low_minus | high_plus;

    result.k     = comma_six | (alternate & control_value);
    result.data  = {four_value, six_value};
    result.error = !six_valid
                 | !four_valid
                 | six_disparity_error
                 | four_disparity_error
                 | (alternate & !alternate_allowed)
                 | (primary & primary_forbidden);

    return result;
  endfunction

  // ----------------------------------------------------------------------
  // Input register and comma search
  // ----------------------------------------------------------------------

  logic [39:0] data_register;
  logic [39:0] previous_word;
  logic [48:0] window;
  logic [39:0] comma_match;
  logic        comma_found;
  logic [3:0]  comma_offset;

  always_ff @(posedge clock) begin
    data_register <= lane_data;
    previous_word <= data_register;
  end

  assign window = {data_register[8:0], previous_word};

  // Earliest comma in the window wins
  always_comb begin
    comma_offset = 4'd0;
    for (int q = 39; q >= 0; q--) begin
      comma_match[q] = (window[q +: 10] == COMMA_NEGATIVE) | (window[q +: 10] == COMMA_POSITIVE);
      if (comma_match[q]) begin
        comma_offset = 4'(q % 10);
      end
    end
  end

  assign comma_found = |comma_match;

  // ----------------------------------------------------------------------
  // Symbol lock
  // ----------------------------------------------------------------------

  logic [48:0] window_register;
  logic [3:0]  offset;
  logic        lock_word;
  logic [1:0]  error_run;
  logic [9:0]  aligned [4];
  logic        disparity_chain [5];
  logic        running_disparity;
  decoded_t [3:0] symbol;
  logic        word_error;

  always_ff @(posedge clock) begin
    window_register <= window;
  end

  // Four consecutive words with a code error drop lock. The word that locks is not judged,
  // because the disparity of its symbols ahead of the comma is unknown.
  always_ff @(posedge clock) begin
    if (reset) begin
      locked    <= 1'b0;
      offset    <= 4'd0;
      lock_word <= 1'b0;
      error_run <= 2'd0;
    end else if (!locked) begin
      locked    <= comma_found;
      lock_word <= comma_found;
      error_run <= 2'd0;
      if (comma_found) begin
        offset <= comma_offset;
      end
    end else begin
      lock_word <= 1'b0;
      if (word_error) begin
        error_run <= error_run + 2'd1;
        if (error_run == 2'd3) begin
          locked <= 1'b0;
        end
      end else begin
        error_run <= 2'd0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Decode
  // ----------------------------------------------------------------------

  for (genvar i = 0; i < 4; i++) begin : g_align
    assign aligned[i] = window_register[10 * i + int'(offset) +: 10];
  end

  // Disparity runs through the four symbols in line order
  always_comb begin
    disparity_chain[0] = running_disparity;
    for (int i = 0; i < 4; i++) begin
      symbol[i]              = decode_symbol(aligned[i], disparity_chain[i]);
      disparity_chain[i + 1] = symbol[i].disparity;
    end
  end

  assign word_error = locked
                    & !lock_word
                    & (symbol[0].error | symbol[1].error | symbol[2].error | symbol[3].error);

  logic [3:0]  decoded_k;
  logic [7:0]  decoded_data [4];
  logic        decoded_locked;
  logic        decoded_error;

  always_ff @(posedge clock) begin
    if (reset) begin
      running_disparity <= 1'b0;
      decoded_locked    <= 1'b0;
      decoded_error     <= 1'b0;
    end else begin
      running_disparity <= disparity_chain[4];
      decoded_locked    <= locked;
      decoded_error     <= word_error;
    end
  end

  always_ff @(posedge clock) begin
    for (int i = 0; i < 4; i++) begin
      decoded_k[i]    <= symbol[i].k;
      decoded_data[i] <= symbol[i].data;
    end
  end

  // ----------------------------------------------------------------------
  // Descrambler
  // ----------------------------------------------------------------------

  logic [15:0] scrambler;
  logic [15:0] scrambler_chain [5];
  logic [7:0]  scramble_mask [4];
  logic [3:0]  decoded_sr;
  logic [8:0]  plain [4];
  logic        synced;
  logic        word_has_sr;
  logic        word_valid;

  // Eight steps of x^16 + x^5 + x^4 + x^3 + 1, output first
  function automatic logic [23:0] scramble_step8(input logic [15:0] state_in);
    logic [15:0] state;
    logic [7:0]  mask;

    state = state_in;
    for (int step = 0; step < 8; step++) begin
      mask[step] = state[15];
      state      = {state[14:0], 1'b0} ^ (state[15] ? SCRAMBLE_TAPS : 16'h0000);
    end
    return {mask, state};
  endfunction

  always_comb begin
    scrambler_chain[0] = scrambler;
    for (int i = 0; i < 4; i++) begin
      decoded_sr[i] = decoded_k[i] & (decoded_data[i] == CODE_SR);
      if (decoded_sr[i]) begin
        scramble_mask[i]       = 8'h00;
        scrambler_chain[i + 1] = SCRAMBLE_SEED;
      end else begin
        {scramble_mask[i], scrambler_chain[i + 1]} = scramble_step8(scrambler_chain[i]);
      end
      plain[i] = decoded_k[i] ? {1'b1, decoded_data[i]} : {1'b0, decoded_data[i] ^ scramble_mask[i]};
    end
  end

  assign word_has_sr = |decoded_sr;
  assign word_valid  = decoded_locked & (synced | word_has_sr);

  always_ff @(posedge clock) begin
    if (reset) begin
      scrambler <= SCRAMBLE_SEED;
      synced    <= 1'b0;
    end else begin
      scrambler <= scrambler_chain[4];
      synced    <= word_valid;
    end
  end

  // ----------------------------------------------------------------------
  // Entry register
  // ----------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      entry <= '0;
    end else begin
      entry <= {decoded_error, word_valid, plain[3], plain[2], plain[1], plain[0]};
    end
  end

endmodule
