// ----------------------------------------------------------------------
// bc_fifo.sv
// Back channel to core elastic buffer, eight entries
// ----------------------------------------------------------------------

module bc_fifo (
  input  logic        write_clock,
  input  logic        write_port_reset_n,
  input  logic        read_clock,
  input  logic        read_port_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic        write_valid,
  input  logic [27:0] write_entry,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [27:0] read_entry,
  output logic        read_ready
);

  localparam int DEPTH = 8;

  logic              write_side_reset;
  logic              write_ready;
  logic              read_side_reset;
  logic [3:0]        write_gray;
  logic [3:0]        read_gray;
  logic [DEPTH-1:0][27:0] storage;

  // ----------------------------------------------------------------------
  // Write side, back-channel clock
  // ----------------------------------------------------------------------

  logic [3:0] write_binary;
  logic [3:0] write_binary_next;
  logic [3:0] read_gray_sync;
  logic       full;
  logic       write_accept;

  buffer_reset #(
    .LEADER (1'b1)
  ) u_write_reset (
    .clock           (write_clock),
    .local_reset_n   (write_port_reset_n),
    .remote_reset_n  (read_port_reset_n),
    .test_mode       (test_mode),
    .peer_side_reset (read_side_reset),
    .side_reset      (write_side_reset),
    .ready           (write_ready)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .clear    (!write_ready),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  // A packet that finds the buffer full or not ready is lost.
  assign full              = write_gray == {~read_gray_sync[3:2], read_gray_sync[1:0]};
  assign write_accept      = write_valid & write_ready & !full;
  assign write_binary_next = write_binary + 4'd1;

  always_ff @(posedge write_clock) begin
    if (!write_ready) begin
      write_binary <= 4'd0;
      write_gray   <= 4'd0;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
    end
  end

  // Storage rows, each on its own gated clock
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic        row_enable;
    logic        row_clock;
    logic [27:0] row_data;

    assign row_enable = write_accept & (write_binary[2:0] == 3'(row));

    clock_gate u_row_gate (
      .clock       (write_clock),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
      row_data <= write_entry;
    end

    assign storage[row] = row_data;
  end

  // ----------------------------------------------------------------------
  // Read side, core clock
  // ----------------------------------------------------------------------

  logic [3:0] read_binary;
  logic [3:0] read_binary_next;
  logic [3:0] write_gray_sync;

  buffer_reset #(
    .LEADER (1'b0)
  ) u_read_reset (
    .clock           (read_clock),
    .local_reset_n   (read_port_reset_n),
    .remote_reset_n  (write_port_reset_n),
    .test_mode       (test_mode),
    .peer_side_reset (write_side_reset),
    .side_reset      (read_side_reset),
    .ready           (read_ready)
  );

  sync_2ff #(
    .WIDTH (4)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .clear    (read_side_reset),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  // The head is read straight from storage to save a cycle of acknowledgment latency.
  assign read_valid       = read_ready & (read_gray != write_gray_sync);
  assign read_entry       = storage[read_binary[2:0]];
  assign read_binary_next = read_binary + 4'd1;

  always_ff @(posedge read_clock) begin
    if (read_side_reset) begin
      read_binary <= 4'd0;
      read_gray   <= 4'd0;
    end else if (read_pop & read_valid) begin
      read_binary <= read_binary_next;
      read_gray   <= read_binary_next ^ (read_binary_next >> 1);
    end
  end

endmodule
