// ----------------------------------------------------------------------
// argyle_model_tb.sv
// Known-value check of the reference model
// ----------------------------------------------------------------------

module argyle_model_tb;

  import argyle_pkg::*;
  import argyle_model_pkg::*;

  int errors = 0;

  task automatic expect_equal(input string what, input longint seen, input longint expected);
    if (seen != expected) begin
      $display("MODEL FAIL %s: seen %0h expected %0h", what, seen, expected);
      errors++;
    end
  endtask

  initial begin
    string         text;
    logic [31:0]   crc;
    logic [7:0]    crc8;
    logic          rd;
    logic          rd_check;
    logic [9:0]    symbol;
    logic [7:0]    data;
    logic          k;
    logic          code_error;
    logic          disparity_error;
    stored_frame_t frame;
    line_frame_t   line;
    word_t         parity [4];
    int            symbols [16];
    int            previous;
    int            previous_check;
    word_t         word;
    ffe_set_t      ffe;
    tap_set_t      taps;
    token_t        tokens [$];
    word_t         frames [$];
    logic [31:0]   seed;

    // CRC-32 and CRC-8 check values
    text = "123456789";
    crc = 32'hFFFFFFFF;
    foreach (text[i]) crc = crc32_update(crc, text[i]);
    crc = ~crc;
    expect_equal("crc32 123456789", crc, 32'hCBF43926);
    crc8 = 8'h00;
    foreach (text[i]) crc8 = crc8_update(crc8, text[i]);
    expect_equal("crc8 123456789", crc8, 8'hF4);

    // 8b/10b known symbols, a at bit 0
    rd = 1'b0;
    expect_equal("K28.5 RD-", encode_8b10b(K28_5, 1'b1, rd), 10'b0101111100);
    expect_equal("RD after K28.5", rd, 1'b1);
    expect_equal("K28.5 RD+", encode_8b10b(K28_5, 1'b1, rd), 10'b1010000011);
    rd = 1'b0;
    expect_equal("D0.0 RD-", encode_8b10b(8'h00, 1'b0, rd), 10'b0010111001);
    rd = 1'b0;
    expect_equal("K27.7 RD-", encode_8b10b(K27_7, 1'b1, rd), 10'b0001011011);
    rd = 1'b0;
    expect_equal("K28.0 RD-", encode_8b10b(K28_0, 1'b1, rd), 10'b0010111100);

    // 8b/10b round trip of every data byte from both disparities
    for (int start = 0; start < 2; start++) begin
      for (int value = 0; value < 256; value++) begin
        rd = start[0];
        rd_check = start[0];
        symbol = encode_8b10b(value[7:0], 1'b0, rd);
        decode_8b10b(symbol, rd_check, data, k, code_error, disparity_error);
        expect_equal("8b10b data", {code_error, disparity_error, k, data}, {3'b000, value[7:0]});
        expect_equal("8b10b disparity", rd_check, rd);
        rd = start[0];
        rd_check = start[0];
        symbol = encode_code_error(value[7:0], rd);
        decode_8b10b(symbol, rd_check, data, k, code_error, disparity_error);
        expect_equal("code error seen", code_error, 1'b1);
        expect_equal("code error disparity", rd_check, rd);
        if (unbalanced6(value[7:0])) begin
          rd = start[0];
          rd_check = start[0];
          symbol = encode_disparity_error(value[7:0], rd);
          decode_8b10b(symbol, rd_check, data, k, code_error, disparity_error);
          expect_equal("disparity error seen", {code_error, disparity_error, data}, {2'b01, value[7:0]});
          expect_equal("disparity error disparity", rd_check, rd);
        end
      end
    end

    // Scrambler: the byte after SR is XORed with the first eight outputs of FFFF
    begin
      logic [15:0] lfsr;
      lfsr = SCRAMBLER_SEED;
      expect_equal("scramble first byte", scramble(lfsr, 8'h00, 1'b0), 8'hFF);
    end

    // RS parity of a zero message, and syndromes of random frames
    for (int i = 0; i < FRAME_WORDS; i++) frame[i] = 32'h0;
    rs_parity(frame, parity);
    for (int i = 0; i < 4; i++) expect_equal("RS zero parity", parity[i], 0);
    seed = 7;
    for (int trial = 0; trial < 4; trial++) begin
      for (int i = 0; i < FRAME_WORDS; i++) begin
        seed = seed * 1103515245 + 12345;
        frame[i] = seed;
      end
      build_line_frame(frame, line);
      expect_equal("RS syndromes", rs_syndromes_zero(line), 1);
      line[17][3] = ~line[17][3];
      expect_equal("RS syndromes of a bad word", rs_syndromes_zero(line), 0);
    end
    fill_frame(line);
    expect_equal("fill frame check", frame_error(line) == "", 1);

    // Mapper and precoder round trip
    previous = 0;
    previous_check = 0;
    seed = 11;
    for (int trial = 0; trial < 64; trial++) begin
      seed = seed * 1103515245 + 12345;
      map_word(seed, previous, symbols);
      word = unmap_word(symbols, previous_check);
      expect_equal("precoder round trip", word, seed);
    end
    previous = 0;
    map_word(32'h0000_0000, previous, symbols);
    expect_equal("zero word symbol 15", symbols[15], 0);
    previous = 1;
    map_word(32'h0000_0001, previous, symbols);
    expect_equal("bits 10 give Gray 3, precoded 2", symbols[0], 2);

    // Default combined taps for FIR_TAPS = 10: 0 1 4 9 13 9 4 1 0 0
    default_ffe(ffe);
    combine_taps(ffe, taps);
    if (FIR_TAPS == 10) begin
      expect_equal("tap 1", taps[1], 1);
      expect_equal("tap 4", taps[4], 13);
      expect_equal("tap 8", taps[8], 0);
    end
    ffe[0] = -64;
    combine_taps(ffe, taps);
    expect_equal("tap 0 with pre -64", taps[0], -1);

    // Framer: a line of 130 words gives frames of 54, 54 and 22
    tokens.push_back('{TOKEN_PICTURE_START, 32'h1});
    for (int i = 1; i < 130; i++) tokens.push_back('{TOKEN_DATA, 32'(i + 1)});
    tokens.push_back('{TOKEN_END, 32'h0});
    tokens.push_back('{TOKEN_LINE_START, 32'h99});
    frames_from_tokens(tokens, frames);
    expect_equal("frame count", frames.size(), 4 * 55);
    expect_equal("first start word", frames[0], start_word(TYPE_DATA, 8'h00, 1'b0, 1'b1, 54));
    expect_equal("third start word", frames[110], start_word(TYPE_DATA, 8'h00, 1'b0, 1'b0, 22));
    expect_equal("fourth start word", frames[165], start_word(TYPE_DATA, 8'h00, 1'b1, 1'b0, 1));

    if (errors == 0) $display("MODEL PASS");
    else $display("MODEL FAIL %0d errors", errors);
    $finish;
  end

endmodule
