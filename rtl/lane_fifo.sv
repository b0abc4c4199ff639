// ----------------------------------------------------------------------
// lane_fifo.sv
// Lane to core elastic buffer, sixteen entries
// ----------------------------------------------------------------------

module lane_fifo (
  input  logic        write_clock,
  input  logic        write_port_reset_n,
  input  logic        read_clock,
  input  logic        read_port_reset_n,
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [37:0] write_entry,
  input  logic        read_pop,
  output logic        read_valid,
  output logic [38:0] read_entry,
  output logic        read_ready,
  output logic [4:0]  read_level
);

  localparam int DEPTH = 16;

  logic              write_side_reset;
  logic              write_ready;
  logic              read_side_reset;
  logic [4:0]        write_gray;
  logic [4:0]        read_gray;
  logic [DEPTH-1:0][38:0] storage;

  // ----------------------------------------------------------------------
  // Write side, lane clock
  // ----------------------------------------------------------------------

  logic [4:0]  write_binary;
  logic [4:0]  write_binary_next;
  logic [4:0]  read_gray_sync;
  logic        full;
  logic        write_accept;
  logic        gap_pending;
  logic [38:0] write_word;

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
    .WIDTH (5)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .clear    (!write_ready),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  assign full              = write_gray == {~read_gray_sync[4:3], read_gray_sync[2:0]};
  assign write_accept      = write_ready & !full;
  assign write_binary_next = write_binary + 5'd1;

  // An entry dropped while not ready or full marks the next entry written.
  always_ff @(posedge write_clock) begin
    if (!write_ready) begin
      write_binary <= 5'd0;
      write_gray   <= 5'd0;
      gap_pending  <= 1'b1;
    end else if (write_accept) begin
      write_binary <= write_binary_next;
      write_gray   <= write_binary_next ^ (write_binary_next >> 1);
      gap_pending  <= 1'b0;
    end else begin
      gap_pending  <= 1'b1;
    end
  end

  assign write_word = {gap_pending, write_entry};

  // Storage rows, each on its own gated clock
  for (genvar row = 0; row < DEPTH; row++) begin : g_row
    logic row_enable;
    logic row_clock;

    assign row_enable = write_accept & (write_binary[3:0] == 4'(row));

    clock_gate u_row_gate (
      .clock       (write_clock),
      .enable      (row_enable),
      .test_enable (scan_en),
      .gated_clock (row_clock)
    );

    logic [38:0] row_data;

    always_ff @(posedge row_clock) begin
      row_data <= write_word;
    end

    assign storage[row] = row_data;
  end

  // ----------------------------------------------------------------------
  // Read side, core clock
  // ----------------------------------------------------------------------

  logic [4:0] read_binary;
  logic [4:0] read_binary_next;
  logic [4:0] write_gray_sync;
  logic [4:0] write_binary_sync;
  logic       empty;
  logic       load;
  logic       head_valid;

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
    .WIDTH (5)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .clear    (read_side_reset),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign empty            = read_gray == write_gray_sync;
  assign load             = read_ready & !empty & (!head_valid | read_pop);
  assign read_valid       = read_ready & head_valid;
  assign read_binary_next = read_binary + 5'd1;

  // Gray to binary
  for (genvar i = 0; i < 5; i++) begin : g_gray_to_binary
    assign write_binary_sync[i] = ^write_gray_sync[4:i];
  end

  always_ff @(posedge read_clock) begin
    if (read_side_reset) begin
      read_binary <= 5'd0;
      read_gray   <= 5'd0;
      head_valid  <= 1'b0;
      read_level  <= 5'd0;
    end else begin
      read_level <= write_binary_sync - read_binary;
      if (load) begin
        read_binary <= read_binary_next;
        read_gray   <= read_binary_next ^ (read_binary_next >> 1);
        head_valid  <= 1'b1;
      end else if (read_pop) begin
        head_valid  <= 1'b0;
      end
    end
  end

  // Output register; the row read has been stable since the write pointer was synchronized.
  always_ff @(posedge read_clock) begin
    if (load) begin
      read_entry <= storage[read_binary[3:0]];
    end
  end

endmodule
