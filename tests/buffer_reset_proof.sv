// ----------------------------------------------------------------------
// buffer_reset_proof.sv
// Formal harness of one elastic buffer's reset handshake
// ----------------------------------------------------------------------

// The two buffer_reset blocks of one buffer, with the pointers of the
// buffer reduced to four entries and cleared as bc_fifo and lane_fifo
// clear them. Both port resets change at any global step, so every
// sequence of resets of either domain at any spacing and length is
// covered. The read clock toggles at every step and the write clock after
// two or more, so the write clock is at least twice as slow, with any
// phase, as the lane and back-channel clocks are against core_clk.

module buffer_reset_proof #(
  parameter int QUIET_EDGES = 14
) (
  input logic write_clock,
  input logic read_clock,
  input logic write_port_reset_n,
  input logic read_port_reset_n,
  input logic write_valid,
  input logic read_pop
);

  logic       write_side_reset;
  logic       write_ready;
  logic       read_side_reset;
  logic       read_ready;
  logic [2:0] write_binary;
  logic [2:0] write_gray;
  logic [2:0] read_binary;
  logic [2:0] read_gray;
  logic [2:0] read_gray_sync;
  logic [2:0] write_gray_sync;
  logic       full;
  logic       read_valid;

  // ----------------------------------------------------------------------
  // Design under proof
  // ----------------------------------------------------------------------

  buffer_reset #(
    .LEADER (1'b1)
  ) u_write_reset (
    .clock           (write_clock),
    .local_reset_n   (write_port_reset_n),
    .remote_reset_n  (read_port_reset_n),
    .test_mode       (1'b0),
    .peer_side_reset (read_side_reset),
    .side_reset      (write_side_reset),
    .ready           (write_ready)
  );

  buffer_reset #(
    .LEADER (1'b0)
  ) u_read_reset (
    .clock           (read_clock),
    .local_reset_n   (read_port_reset_n),
    .remote_reset_n  (write_port_reset_n),
    .test_mode       (1'b0),
    .peer_side_reset (write_side_reset),
    .side_reset      (read_side_reset),
    .ready           (read_ready)
  );

  // ----------------------------------------------------------------------
  // Buffer pointers
  // ----------------------------------------------------------------------

  sync_2ff #(
    .WIDTH (3)
  ) u_read_pointer_sync (
    .clock    (write_clock),
    .clear    (!write_ready),
    .data_in  (read_gray),
    .data_out (read_gray_sync)
  );

  sync_2ff #(
    .WIDTH (3)
  ) u_write_pointer_sync (
    .clock    (read_clock),
    .clear    (read_side_reset),
    .data_in  (write_gray),
    .data_out (write_gray_sync)
  );

  assign full       = write_gray == {~read_gray_sync[2:1], read_gray_sync[0]};
  assign read_valid = read_ready & (read_gray != write_gray_sync);

  always_ff @(posedge write_clock) begin
    if (!write_ready) begin
      write_binary <= 3'd0;
      write_gray   <= 3'd0;
    end else if (write_valid & !full) begin
      write_binary <= write_binary + 3'd1;
      write_gray   <= (write_binary + 3'd1) ^ ((write_binary + 3'd1) >> 1);
    end
  end

  always_ff @(posedge read_clock) begin
    if (read_side_reset) begin
      read_binary <= 3'd0;
      read_gray   <= 3'd0;
    end else if (read_pop & read_valid) begin
      read_binary <= read_binary + 3'd1;
      read_gray   <= (read_binary + 3'd1) ^ ((read_binary + 3'd1) >> 1);
    end
  end

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  logic [1:0] write_phase;
  logic [2:0] power_on;
  logic       started;
  logic       previous_write_clock;
  logic       previous_read_clock;
  logic       write_edge;
  logic       read_edge;

  assign write_edge = write_clock & !previous_write_clock;
  assign read_edge  = read_clock & !previous_read_clock;

  // Power-on reset of both domains for six write clock edges, enough to
  // set every flop of both sides
  initial power_on = 3'd0;

  assign started = power_on == 3'd6;

  always @($global_clock) begin
    previous_write_clock <= write_clock;
    previous_read_clock  <= read_clock;
    if (!started & write_edge) begin
      power_on <= power_on + 3'd1;
    end
    if (write_clock != previous_write_clock) begin
      write_phase <= 2'd1;
    end else if (write_phase < 2'd3) begin
      write_phase <= write_phase + 2'd1;
    end
  end

  initial write_phase = 2'd2;

  always @* begin
    assume (read_clock != previous_read_clock);
    if (write_clock != previous_write_clock) begin
      assume (write_phase >= 2'd2);
    end
    if (!started) begin
      assume (!write_port_reset_n);
      assume (!read_port_reset_n);
    end
  end

  // ----------------------------------------------------------------------
  // Properties
  // ----------------------------------------------------------------------

  // Entries written since the write side's last clear, and not yet read.
  // Both sides' flops take at an edge what their inputs were one global
  // step earlier, so the record follows one step behind them.
  logic       previous_write_taken;
  logic       previous_read_taken;
  logic [2:0] previous_write_binary;
  logic [2:0] previous_read_binary;
  logic       previous_write_cleared;
  logic [3:0] written;

  always @($global_clock) begin
    previous_write_taken   <= write_ready & write_valid & !full;
    previous_read_taken    <= read_pop & read_valid;
    previous_write_binary  <= write_binary;
    previous_read_binary   <= read_binary;
    previous_write_cleared <= !write_ready;
  end

  initial written = 4'd0;

  always @($global_clock) begin
    if (read_edge & previous_read_taken) begin
      written[previous_read_binary[1:0]] <= 1'b0;
    end
    if (write_edge & previous_write_cleared) begin
      written <= 4'd0;
    end else if (write_edge & previous_write_taken) begin
      written[previous_write_binary[1:0]] <= 1'b1;
    end
  end

  // Write clock edges since both port resets were last high
  logic [3:0] quiet;

  always @($global_clock) begin
    if (!write_port_reset_n | !read_port_reset_n) begin
      quiet <= 4'd0;
    end else if (write_edge & (quiet < QUIET_EDGES)) begin
      quiet <= quiet + 4'd1;
    end
  end

  always @* begin
    if (started) begin

      // Both sides ready after a quiet period
      if (quiet == QUIET_EDGES) begin
        assert (write_ready);
        assert (read_ready);
      end

      // Each entry read was written since the write side's last clear
      if (read_edge & previous_read_taken) begin
        assert (written[previous_read_binary[1:0]]);
      end

    end
  end

endmodule
