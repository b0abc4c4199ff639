// ----------------------------------------------------------------------
// framer.sv
// Data, control and restart frames into replay slots
// ----------------------------------------------------------------------

module framer
  import argyle_pkg::*;
(
  input  logic             clock,
  input  logic             reset,

  // Tokens from line_buffer
  input  logic             token_valid,
  input  logic [1:0]       token_kind,
  input  logic [31:0]      token_data,
  output logic             token_pop,
  input  logic [6:0]       line_count,

  // Build pointer from link_ctrl
  input  logic [7:0]       build_sequence,
  input  logic [6:0]       build_slot,
  input  logic             slot_free,
  input  logic             restart_due,
  output logic             frame_built,
  output logic             restart_built,

  // Read responses from csr
  input  logic [2:0]       read_count,
  input  logic [3:0][7:0]  response_address,
  input  logic [3:0][15:0] response_data,
  output logic             read_take,
  output logic [2:0]       read_take_count,

  // Replay buffer write port
  output logic             write_valid,
  output logic [10:0]      write_address,
  output logic [63:0]      write_data,
  input  logic             write_ready,

  output logic             overflow_event
);

  // ----------------------------------------------------------------------
  // CRC-32
  // ----------------------------------------------------------------------

  localparam logic [31:0] CRC_INIT       = 32'hFFFF_FFFF;
  localparam logic [31:0] CRC_POLYNOMIAL = 32'hEDB8_8320;

  // Reflected CRC-32, bit 0 of the word first (zlib order for a little-endian word)
  function automatic logic [31:0] crc_step(input logic [31:0] state, input logic [31:0] word);
    logic [31:0] value;
    value = state;
    for (int b = 0; b < 32; b++) begin
      value = (value >> 1) ^ ((value[0] ^ word[b]) ? CRC_POLYNOMIAL : 32'd0);
    end
    return value;
  endfunction

  // The start word enters the CRC with a zero count, because the count is known
  // only when the frame closes. Each count bit then flips the final CRC of the
  // 55-word message by a fixed pattern, added here.
  localparam logic [191:0] COUNT_PATTERN = {
    32'hB12D_98D5,
    32'hB52E_4F4A,
    32'h5A97_27A5,
    32'hC0F3_10F2,
    32'h6079_8879,
    32'hDD84_471C
  };

  function automatic logic [31:0] count_correction(input logic [5:0] count);
    logic [31:0] value;
    value = 32'd0;
    for (int k = 0; k < 6; k++) begin
      if (count[k]) begin
        value = value ^ COUNT_PATTERN[32 * k +: 32];
      end
    end
    return value;
  endfunction

  // ----------------------------------------------------------------------
  // Frame sequence
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    STATE_IDLE,
    STATE_PAYLOAD,
    STATE_FILL,
    STATE_TAIL
  } state_t;

  localparam logic [5:0] LAST_PAYLOAD   = 6'(PAYLOAD_WORDS);
  localparam logic [6:0] CONTROL_ROOM   = 7'd8;

  state_t      state;
  logic        restart_done;
  logic        hunting;

  logic [1:0]  frame_type;
  logic [7:0]  frame_sequence;
  logic        frame_line_start;
  logic        frame_picture_start;
  logic [5:0]  frame_count;
  logic [10:0] slot_base;
  logic [5:0]  payload_index;
  logic [2:0]  control_count;

  logic        head_is_end;
  logic        head_is_data;
  logic        head_may_start;
  logic        start_restart;
  logic        start_control;
  logic        start_data;
  logic        drop_frame;
  logic        start_frame;

  logic        produce;
  logic [31:0] produced_word;
  logic        payload_last;
  logic        close_frame;

  logic [1:0]  start_type;
  logic [31:0] start_word_open;
  logic [1:0]  response_select;

  assign head_is_end    = token_kind == TOKEN_END;
  assign head_is_data   = token_kind == TOKEN_DATA;
  assign head_may_start = token_valid && !head_is_end && !(hunting && head_is_data);

  // Frame start choices
  assign start_restart = (state == STATE_IDLE) && !restart_done && restart_due && (line_count < CONTROL_ROOM);
  assign start_control = (state == STATE_IDLE) && restart_done && (read_count != 3'd0) && (line_count < CONTROL_ROOM) && slot_free;
  assign start_data    = (state == STATE_IDLE) && restart_done && !start_control && head_may_start && slot_free;
  assign drop_frame    = (state == STATE_IDLE) && restart_done && !start_control && head_may_start && !slot_free;
  assign start_frame   = start_restart || start_control || start_data;

  always_comb begin
    if (start_restart) begin
      start_type = TYPE_RESTART;
    end else if (start_control) begin
      start_type = TYPE_CONTROL;
    end else begin
      start_type = TYPE_DATA;
    end
  end

  // Start word with a zero count, as it enters the CRC
  assign start_word_open = {
    6'd0,
    6'd0,
    start_data && (token_kind == TOKEN_PICTURE_START),
    start_data && (token_kind == TOKEN_LINE_START),
    start_type,
    build_sequence,
    MARKER
  };

  assign response_select = 2'(payload_index - 6'd1);

  // Payload word choice and token pops
  always_comb begin
    produce       = 1'b0;
    produced_word = 32'd0;
    token_pop     = 1'b0;
    payload_last  = 1'b0;
    close_frame   = 1'b0;

    case (state)
      STATE_IDLE: begin
        produce       = start_frame;
        produced_word = start_word_open;
        token_pop     = token_valid && !start_frame;
      end

      STATE_PAYLOAD: begin
        if (frame_type == TYPE_CONTROL) begin
          produce       = 1'b1;
          produced_word = {response_data[response_select], 8'd0, response_address[response_select]};
          close_frame   = payload_index[2:0] == control_count;
        end else if (token_valid) begin
          // The first token of a frame is taken whatever its kind.
          if ((payload_index == 6'd1) || head_is_data) begin
            produce       = 1'b1;
            produced_word = token_data;
            token_pop     = 1'b1;
            payload_last  = payload_index == LAST_PAYLOAD;
          end else begin
            token_pop     = head_is_end;
            close_frame   = 1'b1;
          end
        end
      end

      STATE_FILL: begin
        produce      = 1'b1;
        payload_last = payload_index == LAST_PAYLOAD;
      end

      default: begin
      end
    endcase
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      state          <= STATE_IDLE;
      restart_done   <= 1'b0;
      hunting        <= 1'b0;
      overflow_event <= 1'b0;
      read_take      <= 1'b0;
    end else begin
      overflow_event <= drop_frame;
      read_take      <= 1'b0;

      case (state)
        STATE_IDLE: begin
          if (start_restart) begin
            state <= STATE_FILL;
          end else if (start_frame) begin
            state <= STATE_PAYLOAD;
          end

          if (start_data) begin
            hunting <= 1'b0;
          end else if (drop_frame) begin
            hunting <= 1'b1;
          end
        end

        STATE_PAYLOAD: begin
          if (frame_type == TYPE_CONTROL && close_frame) begin
            read_take <= 1'b1;
          end

          if (payload_last) begin
            state <= STATE_TAIL;
          end else if (close_frame) begin
            state <= STATE_FILL;
          end
        end

        STATE_FILL: begin
          if (payload_last) begin
            state <= STATE_TAIL;
          end
        end

        default: begin
          if (frame_built) begin
            state <= STATE_IDLE;
            if (frame_type == TYPE_RESTART) begin
              restart_done <= 1'b1;
              hunting      <= 1'b1;
            end
          end
        end
      endcase
    end
  end

  // Frame fields, set at the start and used only inside the frame
  always_ff @(posedge clock) begin
    if (start_frame) begin
      frame_type          <= start_type;
      frame_sequence      <= start_word_open[15:8];
      frame_line_start    <= start_word_open[18];
      frame_picture_start <= start_word_open[19];
      frame_count         <= 6'd0;
      slot_base           <= ({4'd0, build_slot} << 5) - ({4'd0, build_slot} << 2);
      payload_index       <= 6'd1;
      control_count       <= read_count;
    end else if (produce) begin
      payload_index       <= payload_index + 6'd1;
      frame_count         <= frame_count + 6'(state == STATE_PAYLOAD);
    end

    if (close_frame) begin
      read_take_count <= control_count;
    end
  end

  // ----------------------------------------------------------------------
  // Words, CRC and entries
  // ----------------------------------------------------------------------

  typedef enum logic [1:0] {
    TAIL_NONE,
    TAIL_CRC_ENTRY,
    TAIL_START_ENTRY,
    TAIL_LAST_WRITE
  } tail_t;

  logic        word_valid;
  logic [5:0]  word_index;
  logic [31:0] word;
  logic [31:0] crc;
  logic [31:0] first_payload;
  logic [31:0] even_word;
  tail_t       tail_step;

  logic        entry_free;
  logic        entry_accepted;
  logic        load_payload;
  logic        load_crc;
  logic        load_start;
  logic [4:0]  entry_index;
  logic [31:0] crc_word;
  logic [31:0] start_word;

  // Word register
  always_ff @(posedge clock) begin
    if (reset) begin
      word_valid <= 1'b0;
    end else begin
      word_valid <= produce;
    end
  end

  always_ff @(posedge clock) begin
    if (produce) begin
      word       <= produced_word;
      word_index <= (state == STATE_IDLE) ? 6'd0 : payload_index;
    end
  end

  // CRC over words 0..54
  always_ff @(posedge clock) begin
    if (start_frame) begin
      crc <= CRC_INIT;
    end else if (word_valid) begin
      crc <= crc_step(crc, word);
    end
  end

  always_ff @(posedge clock) begin
    if (word_valid && (word_index == 6'd1)) begin
      first_payload <= word;
    end

    if (word_valid && !word_index[0]) begin
      even_word <= word;
    end
  end

  assign crc_word   = ~crc ^ count_correction(frame_count);
  assign start_word = {6'd0, frame_count, frame_picture_start, frame_line_start, frame_type, frame_sequence, MARKER};

  // Entry register, held until a write phase takes it
  assign entry_accepted = write_valid && write_ready;
  assign entry_free     = !write_valid || write_ready;
  assign load_payload   = word_valid && word_index[0] && (word_index != 6'd1);
  assign load_crc       = (tail_step == TAIL_CRC_ENTRY) && entry_free;
  assign load_start     = (tail_step == TAIL_START_ENTRY) && entry_free;

  always_comb begin
    if (load_crc) begin
      entry_index = 5'(SLOT_ENTRIES - 1);
    end else if (load_start) begin
      entry_index = 5'd0;
    end else begin
      entry_index = word_index[5:1];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      write_valid   <= 1'b0;
      tail_step     <= TAIL_NONE;
      frame_built   <= 1'b0;
      restart_built <= 1'b0;
    end else begin
      frame_built   <= 1'b0;
      restart_built <= 1'b0;

      if (load_payload || load_crc || load_start) begin
        write_valid <= 1'b1;
      end else if (entry_accepted) begin
        write_valid <= 1'b0;
      end

      case (tail_step)
        TAIL_NONE: begin
          if (word_valid && (word_index == LAST_PAYLOAD)) begin
            tail_step <= TAIL_CRC_ENTRY;
          end
        end

        TAIL_CRC_ENTRY: begin
          if (load_crc) begin
            tail_step <= TAIL_START_ENTRY;
          end
        end

        TAIL_START_ENTRY: begin
          if (load_start) begin
            tail_step <= TAIL_LAST_WRITE;
          end
        end

        default: begin
          if (entry_accepted) begin
            tail_step     <= TAIL_NONE;
            frame_built   <= 1'b1;
            restart_built <= frame_type == TYPE_RESTART;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clock) begin
    if (load_payload || load_crc || load_start) begin
      write_address <= slot_base + {6'd0, entry_index};
    end

    if (load_crc) begin
      write_data <= {crc_word, even_word};
    end else if (load_start) begin
      write_data <= {first_payload, start_word};
    end else if (load_payload) begin
      write_data <= {word, even_word};
    end
  end

  // Words arrive at most one a cycle, so an odd word always finds the entry free.
  entry_free_on_load : assert property (@(posedge clock) disable iff (reset)
    !load_payload || entry_free);

endmodule
