// ----------------------------------------------------------------------
// tx_fir.sv
// Sixteen-position transmit FIR with replicated taps
// ----------------------------------------------------------------------

module tx_fir
  import argyle_pkg::*;
(
  input  logic                               clock,
  input  logic                               reset,

  input  logic [31:0]                        symbols_in,
  input  logic                               start_in,

  input  logic [FIR_TAPS-1:0][TAP_WIDTH-1:0] shadow_taps,
  input  logic                               taps_ready,
  output logic                               taps_load,

  output logic [127:0]                       dac_code
);

  // ----------------------------------------------------------------------
  // Sizes
  // ----------------------------------------------------------------------

  localparam int POSITIONS    = 16;
  localparam int COPIES       = 4;
  localparam int COPY_SPAN    = POSITIONS / COPIES;
  localparam int HISTORY      = FIR_TAPS - 2;
  localparam int WINDOW       = POSITIONS + HISTORY + 1;
  localparam int TRIPLE_WIDTH = TAP_WIDTH + 1;
  localparam int ROWS         = FIR_TAPS + 1;
  localparam int FIRST_LEVELS = 3;

  // The FFE bounds keep |out| below 1000, so out + 128 fits in 12 bits
  // and the carry-save sums can wrap at that width. Every tap product is
  // even, so bit 0 of a sum is bit 0 of the offset, and the trees add the
  // upper 11 bits only.
  localparam int SUM_WIDTH    = 12;
  localparam int TREE_WIDTH   = SUM_WIDTH - 1;

  localparam logic [SUM_WIDTH-1:0] CENTRE = SUM_WIDTH'(128);

  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  localparam int STAGE_ROWS = rows_after(ROWS, FIRST_LEVELS);

  // ----------------------------------------------------------------------
  // Active taps
  // ----------------------------------------------------------------------

  // c_j, 3 c_j (mod 2^11) and the level offset 128 - 3 sum(c_j) are formed
  // from the shadow taps on the way in. Shadow to active is a multicycle
  // path, setup 2 and hold 1: the shadow registers are stable for two
  // cycles before every load, which the assertion below checks.
  logic [FIR_TAPS-1:0][TRIPLE_WIDTH-1:0] shadow_triple;
  logic [SUM_WIDTH-1:0]                  shadow_offset;

  assign taps_load = start_in && taps_ready;

  for (genvar j = 0; j < FIR_TAPS; j++) begin : gen_triple
    assign shadow_triple[j] = {shadow_taps[j], 1'b0} + {shadow_taps[j][TAP_WIDTH-1], shadow_taps[j]};
  end

  always_comb begin
    shadow_offset = CENTRE;
    for (int j = 0; j < FIR_TAPS; j++) begin
      shadow_offset = shadow_offset - SUM_WIDTH'($signed(shadow_taps[j])) * SUM_WIDTH'(3);
    end
  end

  // One copy for every four positions. The keep attribute stops synthesis
  // from merging the identical copies back into one.
  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_copy
    logic [FIR_TAPS-1:0][TAP_WIDTH-1:0]    active_taps;
    logic [FIR_TAPS-1:0][TRIPLE_WIDTH-1:0] active_taps_triple;
    logic [SUM_WIDTH-1:0]                  active_taps_offset;

    (* keep *)
    always_ff @(posedge clock) begin
      if (reset) begin
        active_taps        <= '0;
        active_taps_triple <= '0;
        active_taps_offset <= CENTRE;
      end else if (taps_load) begin
        active_taps        <= shadow_taps;
        active_taps_triple <= shadow_triple;
        active_taps_offset <= shadow_offset;
      end
    end

    // Offset bit 0 alongside stages 2 and 3
    logic offset_low_stage2;
    logic offset_low_stage3;

    (* keep *)
    always_ff @(posedge clock) begin
      offset_low_stage2 <= active_taps_offset[0];
      offset_low_stage3 <= offset_low_stage2;
    end
  end

  shadow_stable_before_load : assert property (
    @(posedge clock) disable iff (reset)
    !taps_load || ((shadow_taps == $past(shadow_taps)) && (shadow_taps == $past(shadow_taps, 2)))
  );

  // ----------------------------------------------------------------------
  // Idle code after reset
  // ----------------------------------------------------------------------

  // The pipeline registers have no reset. The DAC register stays idle for
  // two cycles after reset, until values from the cleared taps arrive.
  logic [1:0] idle_hold;

  always_ff @(posedge clock) begin
    if (reset) begin
      idle_hold <= 2'd2;
    end else if (idle_hold != 2'd0) begin
      idle_hold <= idle_hold - 2'd1;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 1: symbol history, one word of look-ahead
  // ----------------------------------------------------------------------

  // Window entry HISTORY + k is symbol k of the word in stage 1, and the
  // last entry is symbol 0 of the next word, taken from symbols_in.
  // Each group of four positions keeps its own copy of the window entries
  // it uses, decoded to level selects, to cut the fanout of a symbol.
  function automatic logic [2:0] level_select(input logic [1:0] symbol);
    return {symbol == 2'd3, symbol == 2'd2, symbol == 2'd1};
  endfunction

  logic [HISTORY-1:0][1:0] word_tail;
  logic [WINDOW-2:0][1:0]  next_window;

  always_ff @(posedge clock) begin
    word_tail <= symbols_in[2*POSITIONS-1 -: 2*HISTORY];
  end

  assign next_window = {symbols_in, word_tail};

  for (genvar copy = 0; copy < COPIES; copy++) begin : gen_window
    localparam int FIRST = COPY_SPAN * copy;
    localparam int SPAN  = COPY_SPAN + FIR_TAPS - 1;
    localparam int HELD  = (FIRST + SPAN < WINDOW) ? SPAN : SPAN - 1;

    logic [HELD-1:0][2:0] held_select;
    logic [SPAN-1:0][2:0] select;

    (* keep *)
    always_ff @(posedge clock) begin
      for (int e = 0; e < HELD; e++) begin
        held_select[e] <= level_select(next_window[FIRST + e]);
      end
    end

    if (HELD < SPAN) begin : gen_look_ahead
      assign select = {level_select(symbols_in[1:0]), held_select};
    end else begin : gen_held
      assign select = held_select;
    end
  end

  // ----------------------------------------------------------------------
  // Stage 2: tap products and first adder levels
  // ----------------------------------------------------------------------

  // Level 2p - 3 is folded into 2 c p - 3 c, so a product is 0, c, 2c or 3c
  function automatic logic [TRIPLE_WIDTH-1:0] tap_product(
    input logic [2:0]              select,
    input logic [TAP_WIDTH-1:0]    tap,
    input logic [TRIPLE_WIDTH-1:0] triple
  );
    return ({TRIPLE_WIDTH{select[0]}} & {tap[TAP_WIDTH-1], tap})
         | ({TRIPLE_WIDTH{select[1]}} & {tap, 1'b0})
         | ({TRIPLE_WIDTH{select[2]}} & triple);
  endfunction

  logic [POSITIONS-1:0][STAGE_ROWS-1:0][TREE_WIDTH-1:0] partial_rows;
  logic [POSITIONS-1:0][1:0][TREE_WIDTH-1:0]            sum_rows;

  for (genvar k = 0; k < POSITIONS; k++) begin : gen_position
    localparam int COPY = k / COPY_SPAN;

    logic [ROWS-1:0][TREE_WIDTH-1:0]       addends;
    logic [STAGE_ROWS-1:0][TREE_WIDTH-1:0] first_rows;
    logic [1:0][TREE_WIDTH-1:0]            second_rows;
    logic [SUM_WIDTH-1:0]                  total;

    // Tap j weights symbol n + 1 - j
    for (genvar j = 0; j < FIR_TAPS; j++) begin : gen_tap
      assign addends[j] = tap_product(gen_window[COPY].select[k % COPY_SPAN + FIR_TAPS - 1 - j],
                                      gen_copy[COPY].active_taps[j],
                                      gen_copy[COPY].active_taps_triple[j]);
    end

    assign addends[FIR_TAPS] = gen_copy[COPY].active_taps_offset[SUM_WIDTH-1:1];

    carry_save_tree #(
      .INPUTS  (ROWS),
      .OUTPUTS (STAGE_ROWS),
      .WIDTH   (TREE_WIDTH)
    ) u_first_tree (
      .rows_in  (addends),
      .rows_out (first_rows)
    );

    always_ff @(posedge clock) begin
      partial_rows[k] <= first_rows;
    end

    // ----------------------------------------------------------------------
    // Stage 3: remaining adder levels
    // ----------------------------------------------------------------------

    carry_save_tree #(
      .INPUTS  (STAGE_ROWS),
      .OUTPUTS (2),
      .WIDTH   (TREE_WIDTH)
    ) u_second_tree (
      .rows_in  (partial_rows[k]),
      .rows_out (second_rows)
    );

    always_ff @(posedge clock) begin
      sum_rows[k] <= second_rows;
    end

    // ----------------------------------------------------------------------
    // DAC register: final add and clamp to 0..255
    // ----------------------------------------------------------------------

    assign total = {sum_rows[k][0] + sum_rows[k][1], gen_copy[COPY].offset_low_stage3};

    always_ff @(posedge clock) begin
      if (reset || idle_hold != 2'd0) begin
        dac_code[8*k +: 8] <= DAC_IDLE;
      end else if (total[SUM_WIDTH-1]) begin
        dac_code[8*k +: 8] <= 8'h00;
      end else if (total[SUM_WIDTH-2:8] != '0) begin
        dac_code[8*k +: 8] <= 8'hFF;
      end else begin
        dac_code[8*k +: 8] <= total[7:0];
      end
    end
  end

endmodule

