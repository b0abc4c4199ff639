// ----------------------------------------------------------------------
// tap_engine.sv
// FFE tap registers and serial combined-tap computation
// ----------------------------------------------------------------------

module tap_engine
  import argyle_pkg::*;
(
  input  logic                                 clock,
  input  logic                                 reset,

  input  logic                                 tap_update_valid,
  input  logic [1:0]                           tap_update_index,
  input  logic [7:0]                           tap_update_step,

  input  logic                                 ffe_write_valid,
  input  logic [1:0]                           ffe_write_index,
  input  logic [FFE_WIDTH-1:0]                 ffe_write_value,

  input  logic                                 taps_load,

  output logic [FIR_TAPS-1:0][TAP_WIDTH-1:0]   shadow_taps,
  output logic                                 taps_ready,
  output logic                                 taps_pending,
  output logic [3:0][FFE_WIDTH-1:0]            ffe
);

  // ----------------------------------------------------------------------
  // Constants
  // ----------------------------------------------------------------------

  localparam int SHIFT           = FIR_TAPS - 4;
  localparam int TERMS           = 4 * (FIR_TAPS - 3);
  localparam int TERM_WIDTH      = $clog2(TERMS + 1);
  localparam int TAP_INDEX_WIDTH = $clog2(FIR_TAPS);

  // |sum ffe[i] s[k]| < 319 * 2^SHIFT, so a sum fits in SHIFT + 10 bits
  localparam int ACC_WIDTH       = SHIFT + TAP_WIDTH;

  localparam logic signed [7:0]    STEP_LIMIT = 8'sd4;
  localparam logic [ACC_WIDTH-1:0] ROUNDING   = ACC_WIDTH'(1) << (SHIFT - 1);

  // Post2, post1, main, pre
  localparam logic [4*FFE_WIDTH-1:0] FFE_RESET = {8'd0,   8'd0,   8'd40,  8'd0};
  localparam logic [4*FFE_WIDTH-1:0] FFE_LOW   = {8'hC0,  8'hC0,  8'h00,  8'hC0};
  localparam logic [4*FFE_WIDTH-1:0] FFE_HIGH  = {8'd63,  8'd63,  8'd127, 8'd63};

  typedef struct packed {
    logic [TAP_INDEX_WIDTH-1:0] tap;
    logic                       first;
    logic                       last;
    logic [1:0]                 ffe_index;
    logic [7:0]                 shape;
  } term_t;

  // Binomial row C(SHIFT, k), the fixed shaping filter
  function automatic logic [7:0] shape_tap(input int k);
    int value;
    value = 1;
    for (int m = 0; m < k; m++) begin
      value = value * (SHIFT - m) / (m + 1);
    end
    return 8'(value);
  endfunction

  localparam int TERM_BITS = $bits(term_t);

  // Terms of tap j are ffe[i] * s[j - i] for every i with 0 <= j - i <= SHIFT
  function automatic logic [(1 << TERM_WIDTH)*TERM_BITS-1:0] term_table();
    logic [(1 << TERM_WIDTH)*TERM_BITS-1:0] table_entries;
    term_t                                  entry;
    int                                     term;
    int                                     first_index;
    int                                     last_index;
    table_entries = '0;
    term = 0;
    for (int j = 0; j < FIR_TAPS; j++) begin
      first_index = (j > SHIFT) ? j - SHIFT : 0;
      last_index  = (j < 3) ? j : 3;
      for (int i = first_index; i <= last_index; i++) begin
        entry.tap       = TAP_INDEX_WIDTH'(j);
        entry.first     = (i == first_index);
        entry.last      = (i == last_index);
        entry.ffe_index = 2'(i);
        entry.shape     = shape_tap(j - i);
        table_entries[TERM_BITS*term +: TERM_BITS] = entry;
        term++;
      end
    end
    return table_entries;
  endfunction

  localparam logic [(1 << TERM_WIDTH)*TERM_BITS-1:0] TERM_TABLE = term_table();

  // ----------------------------------------------------------------------
  // FFE registers
  // ----------------------------------------------------------------------

  logic                           change;
  logic signed [FFE_WIDTH-1:0]    step_clamped;

  assign change = tap_update_valid || ffe_write_valid;

  always_comb begin
    if ($signed(tap_update_step) > STEP_LIMIT) begin
      step_clamped = STEP_LIMIT;
    end else if ($signed(tap_update_step) < -STEP_LIMIT) begin
      step_clamped = -STEP_LIMIT;
    end else begin
      step_clamped = tap_update_step;
    end
  end

  for (genvar i = 0; i < 4; i++) begin : gen_ffe
    logic                         write_hit;
    logic                         update_hit;
    logic signed [FFE_WIDTH:0]    candidate;
    logic [FFE_WIDTH-1:0]         bounded;

    assign write_hit  = ffe_write_valid && (ffe_write_index == 2'(i));
    assign update_hit = tap_update_valid && (tap_update_index == 2'(i));

    always_comb begin
      if (write_hit) begin
        candidate = (FFE_WIDTH+1)'($signed(ffe_write_value));
      end else begin
        candidate = (FFE_WIDTH+1)'($signed(ffe[i])) + (FFE_WIDTH+1)'(step_clamped);
      end
    end

    always_comb begin
      if (candidate < (FFE_WIDTH+1)'($signed(FFE_LOW[FFE_WIDTH*i +: FFE_WIDTH]))) begin
        bounded = FFE_LOW[FFE_WIDTH*i +: FFE_WIDTH];
      end else if (candidate > (FFE_WIDTH+1)'($signed(FFE_HIGH[FFE_WIDTH*i +: FFE_WIDTH]))) begin
        bounded = FFE_HIGH[FFE_WIDTH*i +: FFE_WIDTH];
      end else begin
        bounded = candidate[FFE_WIDTH-1:0];
      end
    end

    always_ff @(posedge clock) begin
      if (reset) begin
        ffe[i] <= FFE_RESET[FFE_WIDTH*i +: FFE_WIDTH];
      end else if (write_hit || update_hit) begin
        ffe[i] <= bounded;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Computation control
  // ----------------------------------------------------------------------

  // A change while computing restarts at term 0. A change while the set
  // waits for its swap is held as pending and starts after the load.
  logic                  busy;
  logic                  pending;
  logic                  start_compute;
  logic [TERM_WIDTH-1:0] term;
  logic                  issue;
  logic                  written;
  logic                  settled;

  assign start_compute = taps_ready ? (taps_load && (pending || change)) : change;
  assign issue         = busy && (term != TERM_WIDTH'(TERMS));

  always_ff @(posedge clock) begin
    if (reset) begin
      term <= '0;
    end else if (start_compute) begin
      term <= '0;
    end else if (issue) begin
      term <= term + 1'b1;
    end
  end

  // The reset values of the FFE taps are computed like any change
  always_ff @(posedge clock) begin
    if (reset) begin
      busy <= 1'b1;
    end else if (start_compute) begin
      busy <= 1'b1;
    end else if (settled) begin
      busy <= 1'b0;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      taps_ready <= 1'b0;
    end else if (taps_ready) begin
      taps_ready <= !taps_load;
    end else begin
      taps_ready <= settled && !start_compute;
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      pending <= 1'b0;
    end else if (taps_ready) begin
      pending <= (pending || change) && !taps_load;
    end
  end

  assign taps_pending = pending;

  // ----------------------------------------------------------------------
  // Multiply-accumulate pipeline
  // ----------------------------------------------------------------------

  term_t                         issued;
  logic                          operand_valid;
  logic                          operand_first;
  logic                          operand_last;
  logic [TAP_INDEX_WIDTH-1:0]    operand_tap;
  logic signed [FFE_WIDTH-1:0]   ffe_operand;
  logic [7:0]                    shape_operand;

  logic                          product_valid;
  logic                          product_first;
  logic                          product_last;
  logic [TAP_INDEX_WIDTH-1:0]    product_tap;
  logic [1:0][ACC_WIDTH-1:0]     product_rows;

  logic                          sum_write;
  logic [TAP_INDEX_WIDTH-1:0]    sum_tap;
  logic [1:0][ACC_WIDTH-1:0]     accumulator;
  logic [TAP_WIDTH-1:0]          rounded;

  assign issued = TERM_TABLE[TERM_BITS*term +: TERM_BITS];

  // Operand select
  always_ff @(posedge clock) begin
    if (reset) begin
      operand_valid <= 1'b0;
    end else begin
      operand_valid <= issue && !start_compute;
    end
  end

  always_ff @(posedge clock) begin
    operand_first <= issued.first;
    operand_last  <= issued.last;
    operand_tap   <= issued.tap;
    ffe_operand   <= ffe[issued.ffe_index];
    shape_operand <= issued.shape;
  end

  // Multiply, kept as two carry-save rows
  logic [7:0][ACC_WIDTH-1:0] partial_products;
  logic [1:0][ACC_WIDTH-1:0] multiply_rows;

  for (genvar b = 0; b < 8; b++) begin : gen_partial
    assign partial_products[b] = shape_operand[b] ? (ACC_WIDTH'(ffe_operand) << b) : '0;
  end

  carry_save_tree #(
    .INPUTS  (8),
    .OUTPUTS (2),
    .WIDTH   (ACC_WIDTH)
  ) u_multiply (
    .rows_in  (partial_products),
    .rows_out (multiply_rows)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= operand_valid && !start_compute;
    end
  end

  always_ff @(posedge clock) begin
    product_first <= operand_first;
    product_last  <= operand_last;
    product_tap   <= operand_tap;
    product_rows  <= multiply_rows;
  end

  // Accumulate in carry-save form, with the rounding constant as the start value
  logic [3:0][ACC_WIDTH-1:0] sum_addends;
  logic [1:0][ACC_WIDTH-1:0] sum_rows;

  assign sum_addends = {product_first ? {ROUNDING, ACC_WIDTH'(0)} : accumulator, product_rows};

  carry_save_tree #(
    .INPUTS  (4),
    .OUTPUTS (2),
    .WIDTH   (ACC_WIDTH)
  ) u_accumulate (
    .rows_in  (sum_addends),
    .rows_out (sum_rows)
  );

  always_ff @(posedge clock) begin
    if (reset) begin
      sum_write <= 1'b0;
    end else begin
      sum_write <= product_valid && product_last && !start_compute;
    end
  end

  always_ff @(posedge clock) begin
    if (product_valid) begin
      accumulator <= sum_rows;
    end
  end

  always_ff @(posedge clock) begin
    sum_tap <= product_tap;
  end

  // ----------------------------------------------------------------------
  // Shadow taps
  // ----------------------------------------------------------------------

  assign rounded = TAP_WIDTH'((accumulator[0] + accumulator[1]) >> SHIFT);

  always_ff @(posedge clock) begin
    if (reset) begin
      shadow_taps <= '0;
    end else if (sum_write) begin
      shadow_taps[sum_tap] <= rounded;
    end
  end

  // Ready rises two cycles after the last shadow write
  always_ff @(posedge clock) begin
    if (reset) begin
      written <= 1'b0;
      settled <= 1'b0;
    end else begin
      written <= sum_write && (sum_tap == TAP_INDEX_WIDTH'(FIR_TAPS - 1)) && !start_compute;
      settled <= written && !start_compute;
    end
  end

endmodule
