// ----------------------------------------------------------------------
// deskew.sv
// Lane alignment on blanking symbols and token builder
// ----------------------------------------------------------------------

module deskew (
  input  logic             clock,
  input  logic             reset,
  input  logic [3:0]       lane_entry_valid,
  input  logic [3:0][38:0] lane_entry,
  input  logic [3:0]       lane_ready,
  input  logic [3:0][4:0]  lane_level,
  output logic [3:0]       lane_pop,
  input  logic             token_ready,
  output logic             token_valid,
  output logic [1:0]       token_kind,
  output logic [31:0]      token_data,
  output logic             locked,
  output logic [3:0]       lane_valid,
  output logic [2:0]       lane_error_increment
);

  import argyle_pkg::*;

  localparam logic [7:0] CODE_BS = 8'hBC;
  localparam logic [7:0] CODE_SR = 8'h1C;
  localparam logic [7:0] CODE_BE = 8'hFB;

  // A lane waiting at BS/SR gives up once its buffer holds this many entries behind the
  // one it is reading, at least 24 symbols. That is 16 symbols of skew plus the
  // four-symbol entry and the pointer synchronizer, so 16 symbols of skew lock at any
  // clock phase.
  localparam logic [4:0] WAIT_ENTRIES = 5'd6;

  // ----------------------------------------------------------------------
  // Lane symbol registers
  // ----------------------------------------------------------------------

  logic [3:0]      symbol_valid;
  logic [3:0]      symbol_k;
  logic [3:0][7:0] symbol_data;
  logic [3:0]      symbol_entry_valid;
  logic [3:0]      symbol_gap;
  logic [3:0]      symbol_error;
  logic [3:0]      symbol_blank_start;
  logic [3:0]      symbol_blank_end;
  logic [3:0][1:0] symbol_index;
  logic [3:0]      consume;
  logic [3:0]      load;
  logic [3:0]      waiting;
  logic [3:0]      give_up;
  logic            lock_now;
  logic [3:0]      skip;
  logic [3:0]      drained;

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [8:0] head_symbol;
    logic       head_gap;
    logic       head_error;
    logic       head_valid;
    logic       first;
    logic [3:0] head_blank_start;
    logic [3:0] ahead;

    assign head_symbol = lane_entry[lane][9 * symbol_index[lane] +: 9];
    assign head_gap    = lane_entry[lane][38];
    assign head_error  = lane_entry[lane][37];
    assign head_valid  = lane_entry[lane][36];
    assign first       = symbol_index[lane] == 2'd0;

    // BS/SR still ahead in the head entry
    for (genvar position = 0; position < 4; position++) begin : g_position
      assign head_blank_start[position] = lane_entry[lane][9 * position + 8]
                                        & ((lane_entry[lane][9 * position +: 8] == CODE_BS)
                                        |  (lane_entry[lane][9 * position +: 8] == CODE_SR));
    end

    assign ahead = 4'b1111 << symbol_index[lane];

    // While unlocked, an entry with no BS/SR left, or not valid, is dropped whole, so that
    // a lane with a backlog catches up at four symbols a cycle.
    assign skip[lane] = !locked
                      & !lock_now
                      & lane_entry_valid[lane]
                      & !waiting[lane]
                      & (!drained[lane] | !head_valid | ~|(head_blank_start & ahead));

    // After lock is lost a lane first empties its buffer, because entries written before an
    // overflow or a reset of another lane could otherwise align with newer ones.
    always_ff @(posedge clock) begin
      if (reset | locked | !lane_ready[lane]) begin
        drained[lane] <= 1'b0;
      end else if (lane_level[lane] == 5'd0) begin
        drained[lane] <= 1'b1;
      end
    end

    assign load[lane]     = lane_entry_valid[lane] & !skip[lane] & (!symbol_valid[lane] | consume[lane]);
    assign lane_pop[lane] = skip[lane] | (load[lane] & (symbol_index[lane] == 2'd3));

    // Gap and error belong to the entry, so only its first symbol carries them.
    always_ff @(posedge clock) begin
      if (reset | !lane_ready[lane]) begin
        symbol_valid[lane] <= 1'b0;
        symbol_index[lane] <= 2'd0;
        lane_valid[lane]   <= 1'b0;
      end else if (skip[lane]) begin
        symbol_valid[lane] <= 1'b0;
        symbol_index[lane] <= 2'd0;
        lane_valid[lane]   <= head_valid;
      end else if (load[lane]) begin
        symbol_valid[lane] <= 1'b1;
        symbol_index[lane] <= symbol_index[lane] + 2'd1;
        lane_valid[lane]   <= head_valid;
      end else if (consume[lane]) begin
        symbol_valid[lane] <= 1'b0;
      end
    end

    always_ff @(posedge clock) begin
      if (load[lane]) begin
        symbol_k[lane]           <= head_symbol[8];
        symbol_data[lane]        <= head_symbol[7:0];
        symbol_entry_valid[lane] <= head_valid;
        symbol_gap[lane]         <= head_gap & first;
        symbol_error[lane]       <= head_error & first;
        symbol_blank_start[lane] <= head_blank_start[symbol_index[lane]];
        symbol_blank_end[lane]   <= head_symbol[8] & (head_symbol[7:0] == CODE_BE);
      end
    end
  end

  // ----------------------------------------------------------------------
  // Search while unlocked
  // ----------------------------------------------------------------------

  for (genvar lane = 0; lane < 4; lane++) begin : g_search
    assign waiting[lane] = drained[lane] & symbol_valid[lane] & symbol_blank_start[lane] & symbol_entry_valid[lane];
    assign give_up[lane] = waiting[lane] & (lane_level[lane] >= WAIT_ENTRIES);
  end

  assign lock_now = &waiting;

  // ----------------------------------------------------------------------
  // Column decode while locked
  // ----------------------------------------------------------------------

  logic column_present;
  logic column_take;
  logic column_bad;
  logic column_blank_start;
  logic column_blank_end;
  logic column_data;
  logic column_same_control;
  logic lane_lost;

  assign column_present      = &symbol_valid;
  assign column_take         = locked & column_present & token_ready;
  assign column_bad          = |(symbol_gap | ~symbol_entry_valid);
  assign column_blank_start  = &symbol_blank_start;
  assign column_blank_end    = &symbol_blank_end;
  assign column_data         = ~|symbol_k;
  assign column_same_control = (&symbol_k)
                             & (symbol_data[1] == symbol_data[0])
                             & (symbol_data[2] == symbol_data[0])
                             & (symbol_data[3] == symbol_data[0]);
  assign lane_lost           = ~&lane_ready;

  for (genvar lane = 0; lane < 4; lane++) begin : g_consume
    assign consume[lane] = locked ? column_take : (lock_now | (symbol_valid[lane] & (!waiting[lane] | give_up[lane])));
  end

  // ----------------------------------------------------------------------
  // Line state and tokens
  // ----------------------------------------------------------------------

  logic line_active;
  logic first_data;
  logic vertical_blanking;
  logic expect_vb_id;

  always_ff @(posedge clock) begin
    if (reset) begin
      locked            <= 1'b0;
      line_active       <= 1'b0;
      first_data        <= 1'b0;
      vertical_blanking <= 1'b0;
      expect_vb_id      <= 1'b0;
      token_valid       <= 1'b0;
      token_kind        <= TOKEN_DATA;
      token_data        <= 32'd0;
    end else begin
      token_valid <= 1'b0;
      token_kind  <= TOKEN_END;
      token_data  <= 32'd0;

      if (!locked) begin
        if (lock_now & !lane_lost) begin
          locked       <= 1'b1;
          expect_vb_id <= 1'b1;
        end

      // Lock lost: a lane in reset or a column that fits no rule
      end else if (lane_lost | (column_take & column_bad)) begin
        locked            <= 1'b0;
        line_active       <= 1'b0;
        first_data        <= 1'b0;
        vertical_blanking <= 1'b0;
        expect_vb_id      <= 1'b0;
        token_valid       <= line_active;

      end else if (column_take) begin
        expect_vb_id <= 1'b0;

        // Blanking start
        if (column_blank_start) begin
          line_active  <= 1'b0;
          expect_vb_id <= 1'b1;
          token_valid  <= line_active;

        // Active line start
        end else if (column_blank_end) begin
          line_active <= 1'b1;
          first_data  <= 1'b1;

        // VB-ID
        end else if (expect_vb_id & column_data) begin
          vertical_blanking <= vertical_blanking | symbol_data[0][0];

        // Data
        end else if (column_data) begin
          if (line_active) begin
            token_valid <= 1'b1;
            token_data  <= symbol_data;
            first_data  <= 1'b0;
            if (!first_data) begin
              token_kind <= TOKEN_DATA;
            end else if (vertical_blanking) begin
              token_kind        <= TOKEN_PICTURE_START;
              vertical_blanking <= 1'b0;
            end else begin
              token_kind <= TOKEN_LINE_START;
            end
          end

        // Other control codes on every lane are carried and ignored.
        end else if (!column_same_control) begin
          locked            <= 1'b0;
          line_active       <= 1'b0;
          first_data        <= 1'b0;
          vertical_blanking <= 1'b0;
          token_valid       <= line_active;
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Lane error count
  // ----------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (reset) begin
      lane_error_increment <= 3'd0;
    end else if (column_take & !lane_lost) begin
      lane_error_increment <= 3'(symbol_error[0]) + 3'(symbol_error[1]) + 3'(symbol_error[2]) + 3'(symbol_error[3]);
    end else begin
      lane_error_increment <= 3'd0;
    end
  end

endmodule
