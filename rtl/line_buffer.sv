// ----------------------------------------------------------------------
// line_buffer.sv
// Token buffer between deskew and framer, 64 tokens
// ----------------------------------------------------------------------

module line_buffer (
  input  logic        clock,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        push_valid,
  input  logic [1:0]  push_kind,
  input  logic [31:0] push_data,
  input  logic        pop,
  output logic        head_valid,
  output logic [1:0]  head_kind,
  output logic [31:0] head_data,
  output logic [6:0]  count,
  output logic        ready
);

  // 63 rows and the head register hold the 64 tokens.
  localparam int ROWS     = 63;
  localparam int CAPACITY = ROWS + 1;

  // ready leaves room for the token in flight and for one end token that the deskew
  // must send when a lane drops out.
  localparam int READY_LIMIT = CAPACITY - 3;

  logic [ROWS-1:0][33:0] storage;
  logic [5:0]            write_pointer;
  logic [5:0]            read_pointer;
  logic [5:0]            stored;
  logic                  storage_empty;
  logic                  load;
  logic                  pop_accept;
  logic [6:0]            count_next;

  assign storage_empty = stored == 6'd0;
  assign pop_accept    = pop & head_valid;
  assign load          = !storage_empty & (!head_valid | pop);

  // ----------------------------------------------------------------------
  // Storage rows
  // ----------------------------------------------------------------------

  for (genvar row = 0; row < ROWS; row++) begin : g_row
    logic        row_enable;
    logic        row_clock;
    logic [33:0] row_data;

    assign row_enable = push_valid & (write_pointer == 6'(row));

    clock_gate u_row_gate (
      .clock       (clock),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= {push_kind, push_data};
    end

    assign storage[row] = row_data;
  end

  // ----------------------------------------------------------------------
  // Pointers and count
  // ----------------------------------------------------------------------

  assign count_next = count + 7'(push_valid) - 7'(pop_accept);

  always_ff @(posedge clock) begin
    if (reset) begin
      write_pointer <= 6'd0;
      read_pointer  <= 6'd0;
      stored        <= 6'd0;
      count         <= 7'd0;
      head_valid    <= 1'b0;
      ready         <= 1'b0;
    end else begin
      if (push_valid) begin
        write_pointer <= (write_pointer == 6'(ROWS - 1)) ? 6'd0 : write_pointer + 6'd1;
      end
      if (load) begin
        read_pointer <= (read_pointer == 6'(ROWS - 1)) ? 6'd0 : read_pointer + 6'd1;
      end
      stored <= stored + 6'(push_valid) - 6'(load);
      count  <= count_next;
      ready  <= count_next <= 7'(READY_LIMIT);
      if (load) begin
        head_valid <= 1'b1;
      end else if (pop) begin
        head_valid <= 1'b0;
      end
    end
  end

  // ----------------------------------------------------------------------
  // Head register
  // ----------------------------------------------------------------------

  always_ff @(posedge clock) begin
    if (load) begin
      {head_kind, head_data} <= storage[read_pointer];
    end
  end

endmodule
