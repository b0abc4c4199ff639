// ----------------------------------------------------------------------
// argyle_model_pkg.sv
// Bit-exact reference model of the link layer
// ----------------------------------------------------------------------

package argyle_model_pkg;

  import argyle_pkg::*;

  typedef logic [31:0] word_t;
  typedef word_t       stored_frame_t [FRAME_WORDS];
  typedef word_t       line_frame_t   [LINE_FRAME_WORDS];
  typedef int          tap_set_t      [FIR_TAPS];
  typedef int          ffe_set_t      [4];

  // ----------------------------------------------------------------------
  // Control symbols
  // ----------------------------------------------------------------------

  localparam logic [7:0] K28_5 = 8'hBC;
  localparam logic [7:0] K28_0 = 8'h1C;
  localparam logic [7:0] K27_7 = 8'hFB;

  // ----------------------------------------------------------------------
  // 8b/10b
  // ----------------------------------------------------------------------

  // 6b codes for a negative running disparity, written abcdei
  function automatic logic [5:0] code6_negative(input logic [4:0] x);
    /*verilator no_inline_task*/
    case (x)
      5'd0:    return 6'b100111;
      5'd1:    return 6'b011101;
      5'd2:    return 6'b101101;
      5'd3:    return 6'b110001;
      5'd4:    return 6'b110101;
      5'd5:    return 6'b101001;
      5'd6:    return 6'b011001;
      5'd7:    return 6'b111000;
      5'd8:    return 6'b111001;
      5'd9:    return 6'b100101;
      5'd10:   return 6'b010101;
      5'd11:   return 6'b110100;
      5'd12:   return 6'b001101;
      5'd13:   return 6'b101100;
      5'd14:   return 6'b011100;
      5'd15:   return 6'b010111;
      5'd16:   return 6'b011011;
      5'd17:   return 6'b100011;
      5'd18:   return 6'b010011;
      5'd19:   return 6'b110010;
      5'd20:   return 6'b001011;
      5'd21:   return 6'b101010;
      5'd22:   return 6'b011010;
      5'd23:   return 6'b111010;
      5'd24:   return 6'b110011;
      5'd25:   return 6'b100110;
      5'd26:   return 6'b010110;
      5'd27:   return 6'b110110;
      5'd28:   return 6'b001110;
      5'd29:   return 6'b101110;
      5'd30:   return 6'b011110;
      default: return 6'b101011;
    endcase
  endfunction

  // 4b codes for a negative running disparity, written fghj
  function automatic logic [3:0] code4_negative(input logic [2:0] y, input logic k, input logic alternate);
    /*verilator no_inline_task*/
    if (k) begin
      case (y)
        3'd0:    return 4'b1011;
        3'd1:    return 4'b0110;
        3'd2:    return 4'b1010;
        3'd3:    return 4'b1100;
        3'd4:    return 4'b1101;
        3'd5:    return 4'b0101;
        3'd6:    return 4'b1001;
        default: return 4'b0111;
      endcase
    end
    case (y)
      3'd0:    return 4'b1011;
      3'd1:    return 4'b1001;
      3'd2:    return 4'b0101;
      3'd3:    return 4'b1100;
      3'd4:    return 4'b1101;
      3'd5:    return 4'b1010;
      3'd6:    return 4'b0110;
      default: return alternate ? 4'b0111 : 4'b1110;
    endcase
  endfunction

  function automatic int ones6(input logic [5:0] v);
    /*verilator no_inline_task*/
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]) + int'(v[4]) + int'(v[5]);
  endfunction

  function automatic int ones4(input logic [3:0] v);
    /*verilator no_inline_task*/
    return int'(v[0]) + int'(v[1]) + int'(v[2]) + int'(v[3]);
  endfunction

  // Running disparity after a sub-block (IEEE 802.3 clause 36 rule)
  function automatic logic disparity_after6(input logic [5:0] c, input logic rd);
    /*verilator no_inline_task*/
    if (ones6(c) > 3) return 1'b1;
    if (ones6(c) < 3) return 1'b0;
    if (c == 6'b000111) return 1'b1;
    if (c == 6'b111000) return 1'b0;
    return rd;
  endfunction

  function automatic logic disparity_after4(input logic [3:0] c, input logic rd);
    /*verilator no_inline_task*/
    if (ones4(c) > 2) return 1'b1;
    if (ones4(c) < 2) return 1'b0;
    if (c == 4'b0011) return 1'b1;
    if (c == 4'b1100) return 1'b0;
    return rd;
  endfunction

  function automatic logic [5:0] reverse6(input logic [5:0] v);
    /*verilator no_inline_task*/
    return {v[0], v[1], v[2], v[3], v[4], v[5]};
  endfunction

  function automatic logic [3:0] reverse4(input logic [3:0] v);
    /*verilator no_inline_task*/
    return {v[0], v[1], v[2], v[3]};
  endfunction

  // Sub-blocks, written abcdei and fghj, for the running disparity rd (1 = positive)
  function automatic void encode_blocks(input logic [7:0] data, input logic k, input logic rd,
                                        output logic [5:0] block6, output logic [3:0] block4);
    /*verilator no_inline_task*/
    logic [4:0] x;
    logic [2:0] y;
    logic       rd_middle;
    logic       alternate;
    x = data[4:0];
    y = data[7:5];
    block6 = (k && x == 5'd28) ? 6'b001111 : code6_negative(x);
    if (rd && (ones6(block6) != 3 || (x == 5'd7 && !(k && x == 5'd28))))
      block6 = ~block6;
    rd_middle = disparity_after6(block6, rd);
    alternate = (!rd_middle && (x == 5'd17 || x == 5'd18 || x == 5'd20)) ||
                ( rd_middle && (x == 5'd11 || x == 5'd13 || x == 5'd14));
    block4 = code4_negative(y, k, alternate);
    if (rd_middle && (k || ones4(block4) != 2 || y == 3'd3))
      block4 = ~block4;
  endfunction

  // Symbol as sent, a at bit 0
  function automatic logic [9:0] encode_8b10b(input logic [7:0] data, input logic k, inout logic rd);
    /*verilator no_inline_task*/
    logic [5:0] block6;
    logic [3:0] block4;
    encode_blocks(data, k, rd, block6, block4);
    rd = disparity_after4(block4, disparity_after6(block6, rd));
    return {reverse4(block4), reverse6(block6)};
  endfunction

  // A symbol with an invalid 6b sub-block and the disparity of a valid one
  function automatic logic [9:0] encode_code_error(input logic [7:0] data, inout logic rd);
    /*verilator no_inline_task*/
    logic [5:0] block6;
    logic [3:0] block4;
    logic       rd_middle;
    block6 = rd ? 6'b000011 : 6'b111100;
    rd_middle = disparity_after6(block6, rd);
    block4 = code4_negative(data[7:5], 1'b0, 1'b0);
    if (rd_middle && (ones4(block4) != 2 || data[7:5] == 3'd3))
      block4 = ~block4;
    rd = disparity_after4(block4, rd_middle);
    return {reverse4(block4), reverse6(block6)};
  endfunction

  // A valid symbol of the wrong disparity column; data must have an unbalanced 6b code
  function automatic logic [9:0] encode_disparity_error(input logic [7:0] data, inout logic rd);
    /*verilator no_inline_task*/
    logic [5:0] block6;
    logic [3:0] block4;
    logic       wrong;
    wrong = ~rd;
    encode_blocks(data, 1'b0, wrong, block6, block4);
    rd = disparity_after4(block4, disparity_after6(block6, rd));
    return {reverse4(block4), reverse6(block6)};
  endfunction

  function automatic logic unbalanced6(input logic [7:0] data);
    /*verilator no_inline_task*/
    return ones6(code6_negative(data[4:0])) != 3;
  endfunction

  // Decoder, used by the model check; error = code or disparity error
  function automatic void decode_8b10b(input logic [9:0] symbol, inout logic rd,
                                       output logic [7:0] data, output logic k,
                                       output logic code_error, output logic disparity_error);
    /*verilator no_inline_task*/
    logic [9:0] candidate;
    logic       rd_trial;
    logic       found;
    logic [5:0] block6;
    logic [3:0] block4;
    found = 1'b0;
    data = 8'h00;
    k = 1'b0;
    disparity_error = 1'b0;
    for (int column = 0; column < 2 && !found; column++) begin
      for (int value = 0; value < 512 && !found; value++) begin
        logic [7:0] byte_value;
        logic       k_value;
        byte_value = value[7:0];
        k_value = value[8];
        if (k_value && !(byte_value == K28_5 || byte_value == K28_0 || byte_value == K27_7 ||
                         byte_value == 8'h3C || byte_value == 8'h5C || byte_value == 8'h7C ||
                         byte_value == 8'h9C || byte_value == 8'hDC || byte_value == 8'hFC ||
                         byte_value == 8'hF7 || byte_value == 8'hFD || byte_value == 8'hFE))
          continue;
        rd_trial = (column == 0) ? rd : ~rd;
        candidate = encode_8b10b(byte_value, k_value, rd_trial);
        if (candidate == symbol) begin
          found = 1'b1;
          data = byte_value;
          k = k_value;
          disparity_error = (column == 1);
        end
      end
    end
    code_error = !found;
    block6 = reverse6(symbol[5:0]);
    block4 = reverse4(symbol[9:6]);
    rd = disparity_after4(block4, disparity_after6(block6, rd));
  endfunction

  // ----------------------------------------------------------------------
  // eDP scrambler, x^16+x^5+x^4+x^3+1
  // ----------------------------------------------------------------------

  localparam logic [15:0] SCRAMBLER_SEED = 16'hFFFF;

  // Advances eight steps; a K symbol passes unchanged
  function automatic logic [7:0] scramble(inout logic [15:0] lfsr, input logic [7:0] data, input logic k);
    /*verilator no_inline_task*/
    logic [7:0] mask;
    for (int i = 0; i < 8; i++) begin
      mask[i] = lfsr[15];
      lfsr = {lfsr[14:0], 1'b0} ^ (mask[i] ? 16'h0039 : 16'h0000);
    end
    return k ? data : (data ^ mask);
  endfunction

  // ----------------------------------------------------------------------
  // CRC-32 (zlib) and CRC-8 (0x07)
  // ----------------------------------------------------------------------

  function automatic logic [31:0] crc32_update(input logic [31:0] crc, input logic [7:0] data);
    /*verilator no_inline_task*/
    crc = crc ^ {24'h0, data};
    for (int i = 0; i < 8; i++)
      crc = crc[0] ? ((crc >> 1) ^ 32'hEDB88320) : (crc >> 1);
    return crc;
  endfunction

  function automatic logic [31:0] crc32_words(input stored_frame_t words, input int count);
    /*verilator no_inline_task*/
    logic [31:0] crc;
    crc = 32'hFFFFFFFF;
    for (int w = 0; w < count; w++)
      for (int b = 0; b < 4; b++)
        crc = crc32_update(crc, words[w][8*b +: 8]);
    return ~crc;
  endfunction

  function automatic logic [7:0] crc8_update(input logic [7:0] crc, input logic [7:0] data);
    /*verilator no_inline_task*/
    crc = crc ^ data;
    for (int i = 0; i < 8; i++)
      crc = crc[7] ? ((crc << 1) ^ 8'h07) : (crc << 1);
    return crc;
  endfunction

  function automatic logic [7:0] packet_crc(input logic [7:0] header, input logic [7:0] b1,
                                            input logic [7:0] b2, input logic [7:0] b3);
    /*verilator no_inline_task*/
    logic [7:0] crc;
    crc = 8'h00;
    crc = crc8_update(crc, header);
    crc = crc8_update(crc, b1);
    crc = crc8_update(crc, b2);
    crc = crc8_update(crc, b3);
    return crc;
  endfunction

  // Five bytes, header first in [7:0]
  function automatic logic [39:0] make_packet(input logic [3:0] kind, input logic [7:0] b1,
                                              input logic [7:0] b2, input logic [7:0] b3);
    /*verilator no_inline_task*/
    logic [7:0] header;
    header = {4'hA, kind};
    return {packet_crc(header, b1, b2, b3), b3, b2, b1, header};
  endfunction

  // ----------------------------------------------------------------------
  // GF(2^8) and RS(240,224)
  // ----------------------------------------------------------------------

  function automatic int gf_multiply(input int a, input int b);
    /*verilator no_inline_task*/
    int product;
    product = 0;
    for (int i = 0; i < 8; i++)
      if (b & (1 << i)) product = product ^ (a << i);
    for (int i = 15; i >= 8; i--)
      if (product & (1 << i)) product = product ^ ('h11D << (i - 8));
    return product;
  endfunction

  // g(x) = prod (x - alpha^i), i = 0..15, alpha = 2; coefficient of x^j at generator[j]
  function automatic void rs_generator(output int generator [17]);
    /*verilator no_inline_task*/
    int root;
    for (int j = 0; j < 17; j++)
      generator[j] = 0;
    generator[0] = 1;
    root = 1;
    for (int i = 0; i < 16; i++) begin
      for (int j = i + 1; j > 0; j--)
        generator[j] = generator[j - 1] ^ gf_multiply(generator[j], root);
      generator[0] = gf_multiply(generator[0], root);
      root = gf_multiply(root, 2);
    end
  endfunction

  // Parity of the 224 bytes of a stored frame, first parity byte in [7:0] of the first word
  function automatic void rs_parity(input stored_frame_t words, output word_t parity [4]);
    /*verilator no_inline_task*/
    int remainder [16];
    int feedback;
    int generator [17];
    rs_generator(generator);
    for (int i = 0; i < 16; i++)
      remainder[i] = 0;
    for (int w = 0; w < FRAME_WORDS; w++) begin
      for (int b = 0; b < 4; b++) begin
        feedback = int'(words[w][8*b +: 8]) ^ remainder[15];
        for (int i = 15; i > 0; i--)
          remainder[i] = remainder[i - 1] ^ gf_multiply(feedback, generator[i]);
        remainder[0] = gf_multiply(feedback, generator[0]);
      end
    end
    for (int p = 0; p < 16; p++)
      parity[p / 4][8*(p % 4) +: 8] = remainder[15 - p][7:0];
  endfunction

  // Syndromes of a 240-byte line frame; all zero for a codeword
  function automatic bit rs_syndromes_zero(input line_frame_t words);
    /*verilator no_inline_task*/
    int syndrome;
    int root;
    root = 1;
    for (int i = 0; i < 16; i++) begin
      syndrome = 0;
      for (int w = 0; w < LINE_FRAME_WORDS; w++)
        for (int b = 0; b < 4; b++)
          syndrome = gf_multiply(syndrome, root) ^ int'(words[w][8*b +: 8]);
      if (syndrome != 0) return 1'b0;
      root = gf_multiply(root, 2);
    end
    return 1'b1;
  endfunction

  // ----------------------------------------------------------------------
  // Frames
  // ----------------------------------------------------------------------

  function automatic word_t start_word(input logic [1:0] frame_type, input logic [7:0] seq,
                                       input logic line_start, input logic picture_start,
                                       input int count);
    /*verilator no_inline_task*/
    return {6'b0, 6'(count), picture_start, line_start, frame_type, seq, MARKER};
  endfunction

  // Stored frame from a start word and 54 payload words, with its CRC
  function automatic void build_stored_frame(input word_t start, input word_t payload [PAYLOAD_WORDS],
                                             output stored_frame_t frame);
    /*verilator no_inline_task*/
    frame[0] = start;
    for (int i = 0; i < PAYLOAD_WORDS; i++)
      frame[i + 1] = payload[i];
    frame[FRAME_WORDS - 1] = 32'h0;
    frame[FRAME_WORDS - 1] = crc32_words(frame, FRAME_WORDS - 1);
  endfunction

  function automatic void build_line_frame(input stored_frame_t frame, output line_frame_t line);
    /*verilator no_inline_task*/
    word_t parity [4];
    rs_parity(frame, parity);
    for (int i = 0; i < FRAME_WORDS; i++)
      line[i] = frame[i];
    for (int i = 0; i < 4; i++)
      line[FRAME_WORDS + i] = parity[i];
  endfunction

  function automatic void fill_frame(output line_frame_t line);
    /*verilator no_inline_task*/
    word_t         payload [PAYLOAD_WORDS];
    stored_frame_t frame;
    for (int i = 0; i < PAYLOAD_WORDS; i++)
      payload[i] = 32'h0;
    build_stored_frame(start_word(TYPE_FILL, 8'h00, 1'b0, 1'b0, 0), payload, frame);
    build_line_frame(frame, line);
  endfunction

  function automatic word_t read_response_word(input logic [7:0] address, input logic [15:0] data);
    /*verilator no_inline_task*/
    return {data, 8'h00, address};
  endfunction

  // Frame check: marker, reserved bits, count, zero padding, CRC and RS parity
  function automatic string frame_error(input line_frame_t line);
    /*verilator no_inline_task*/
    stored_frame_t frame;
    word_t         parity [4];
    int            count;
    for (int i = 0; i < FRAME_WORDS; i++)
      frame[i] = line[i];
    rs_parity(frame, parity);
    for (int i = 0; i < 4; i++)
      if (parity[i] != line[FRAME_WORDS + i]) return "RS parity";
    if (crc32_words(frame, FRAME_WORDS - 1) != line[FRAME_WORDS - 1]) return "CRC-32";
    if (line[0][7:0] != MARKER) return "marker";
    if (line[0][31:26] != 6'b0) return "reserved bits";
    count = int'(line[0][25:20]);
    if (count > PAYLOAD_WORDS) return "count";
    for (int i = count; i < PAYLOAD_WORDS; i++)
      if (line[i + 1] != 32'h0) return "padding";
    return "";
  endfunction

  // ----------------------------------------------------------------------
  // Framer from a token stream
  // ----------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  kind;
    logic [31:0] data;
  } token_t;

  // Each frame appended as 55 words: start word (seq 0) and 54 payload words
  function automatic void frames_from_tokens(input token_t tokens [$], output word_t frames [$]);
    /*verilator no_inline_task*/
    word_t payload [PAYLOAD_WORDS];
    int    count;
    logic  line_start;
    logic  picture_start;
    frames = {};
    count = 0;
    line_start = 1'b0;
    picture_start = 1'b0;
    for (int t = 0; t <= tokens.size(); t++) begin
      logic close;
      logic last;
      last = (t == tokens.size());
      close = last;
      if (!last && count > 0)
        close = (tokens[t].kind == TOKEN_END) || (tokens[t].kind == TOKEN_LINE_START) ||
                (tokens[t].kind == TOKEN_PICTURE_START);
      if (close && count > 0) begin
        frames.push_back(start_word(TYPE_DATA, 8'h00, line_start, picture_start, count));
        for (int i = 0; i < PAYLOAD_WORDS; i++)
          frames.push_back(i < count ? payload[i] : 32'h0);
        count = 0;
      end
      if (last) break;
      if (tokens[t].kind == TOKEN_END) continue;
      if (count == 0) begin
        line_start = (tokens[t].kind == TOKEN_LINE_START);
        picture_start = (tokens[t].kind == TOKEN_PICTURE_START);
      end
      payload[count] = tokens[t].data;
      count++;
      if (count == PAYLOAD_WORDS) begin
        frames.push_back(start_word(TYPE_DATA, 8'h00, line_start, picture_start, count));
        for (int i = 0; i < PAYLOAD_WORDS; i++)
          frames.push_back(payload[i]);
        count = 0;
      end
    end
  endfunction

  // ----------------------------------------------------------------------
  // PAM4 mapping and precoding
  // ----------------------------------------------------------------------

  function automatic int gray_encode(input logic [1:0] bits);
    /*verilator no_inline_task*/
    case (bits)
      2'b00:   return 0;
      2'b01:   return 1;
      2'b11:   return 2;
      default: return 3;
    endcase
  endfunction

  function automatic logic [1:0] gray_decode(input int symbol);
    /*verilator no_inline_task*/
    case (symbol)
      0:       return 2'b00;
      1:       return 2'b01;
      2:       return 2'b11;
      default: return 2'b10;
    endcase
  endfunction

  // 16 precoded symbols of a word; previous is the last symbol before it
  function automatic void map_word(input word_t word, inout int previous, output int symbols [16]);
    /*verilator no_inline_task*/
    int gray;
    for (int k = 0; k < 16; k++) begin
      gray = gray_encode({word[2*k], word[2*k + 1]});
      symbols[k] = (gray - previous + 4) % 4;
      previous = symbols[k];
    end
  endfunction

  function automatic word_t unmap_word(input int symbols [16], inout int previous);
    /*verilator no_inline_task*/
    word_t      word;
    logic [1:0] bits;
    for (int k = 0; k < 16; k++) begin
      bits = gray_decode((symbols[k] + previous) % 4);
      word[2*k] = bits[1];
      word[2*k + 1] = bits[0];
      previous = symbols[k];
    end
    return word;
  endfunction

  function automatic int level(input int symbol);
    /*verilator no_inline_task*/
    return 2 * symbol - 3;
  endfunction

  // ----------------------------------------------------------------------
  // Taps and FIR
  // ----------------------------------------------------------------------

  function automatic int binomial(input int n, input int k);
    /*verilator no_inline_task*/
    int value;
    value = 1;
    for (int i = 0; i < k; i++)
      value = value * (n - i) / (i + 1);
    return value;
  endfunction

  function automatic int ffe_bound(input int index, input int value);
    /*verilator no_inline_task*/
    int low;
    int high;
    low = (index == 1) ? 0 : -64;
    high = (index == 1) ? 127 : 63;
    if (value < low) return low;
    if (value > high) return high;
    return value;
  endfunction

  // Tap update: step clamped to +-4, then added with saturation
  function automatic int ffe_step(input int index, input int value, input logic [7:0] step);
    /*verilator no_inline_task*/
    int delta;
    delta = int'($signed(step));
    if (delta > 4) delta = 4;
    if (delta < -4) delta = -4;
    return ffe_bound(index, value + delta);
  endfunction

  // Register write: bits 7:0 signed, then bounded
  function automatic int ffe_written(input int index, input logic [15:0] data);
    /*verilator no_inline_task*/
    return ffe_bound(index, int'($signed(data[7:0])));
  endfunction

  function automatic void combine_taps(input ffe_set_t ffe, output tap_set_t taps);
    /*verilator no_inline_task*/
    int acc;
    int shift;
    shift = FIR_TAPS - 4;
    for (int j = 0; j < FIR_TAPS; j++) begin
      acc = 0;
      for (int i = 0; i < 4; i++)
        if (j - i >= 0 && j - i <= FIR_TAPS - 4)
          acc = acc + ffe[i] * binomial(FIR_TAPS - 4, j - i);
      acc = (acc + (1 << (FIR_TAPS - 5))) >>> shift;
      taps[j] = int'($signed(10'(acc)));
    end
  endfunction

  function automatic void default_ffe(output ffe_set_t ffe);
    /*verilator no_inline_task*/
    ffe[0] = 0;
    ffe[1] = 40;
    ffe[2] = 0;
    ffe[3] = 0;
  endfunction

  function automatic int dac_clamp(input int value);
    /*verilator no_inline_task*/
    value = value + 128;
    if (value < 0) return 0;
    if (value > 255) return 255;
    return value;
  endfunction

  // DAC code of symbol n from levels a(n+1) down to a(n+2-FIR_TAPS), newest first
  function automatic int fir_output(input tap_set_t taps, input int levels [FIR_TAPS]);
    /*verilator no_inline_task*/
    int sum;
    sum = 0;
    for (int j = 0; j < FIR_TAPS; j++)
      sum = sum + taps[j] * levels[j];
    return dac_clamp(sum);
  endfunction

endpackage
