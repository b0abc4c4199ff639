// ----------------------------------------------------------------------
// buffer_reset.sv
// Reset and ready of one elastic buffer side
// ----------------------------------------------------------------------

module buffer_reset #(
  parameter bit LEADER = 1'b1
) (
  input  logic clock,
  input  logic local_reset_n,
  input  logic remote_reset_n,
  input  logic test_mode,
  input  logic peer_side_reset,
  output logic side_reset,
  output logic ready
);

  logic clear_n;
  logic request_sync;
  logic request_retime;
  logic request;
  logic peer_reset;

  // Either port reset clears this side
  assign clear_n = local_reset_n & remote_reset_n;

  reset_sync u_reset_sync (
    .clock     (clock),
    .reset_n   (clear_n),
    .test_mode (test_mode),
    .reset     (request_sync)
  );

  // Retiming keeps the asynchronous assertion inside the synchronizer
  always_ff @(posedge clock) begin
    request_retime <= request_sync;
    request        <= request_retime;
  end

  // Peer side reset
  sync_2ff #(
    .WIDTH (1)
  ) u_peer_sync (
    .clock    (clock),
    .clear    (1'b0),
    .data_in  (peer_side_reset),
    .data_out (peer_reset)
  );

  // Handshake
  // ready also follows request, so that it falls while the domain's own reset is still held
  // and no transfer of the old contents slips out after a short reset.
  if (LEADER) begin : g_leader

    // Write side leaves reset only after it has seen the read side in reset.
    always_ff @(posedge clock) begin
      side_reset <= request | (side_reset & !peer_reset);
    end

    assign ready = !request & !side_reset & !peer_reset;

  end else begin : g_follower

    logic peer_seen;

    // Read side leaves reset once the write side has been seen in reset and out of it.
    always_ff @(posedge clock) begin
      if (request) begin
        side_reset <= 1'b1;
        peer_seen  <= peer_reset;
      end else if (side_reset) begin
        side_reset <= !(peer_seen & !peer_reset);
        peer_seen  <= peer_seen | peer_reset;
      end else begin
        peer_seen  <= 1'b0;
      end
    end

    assign ready = !request & !side_reset;

  end

endmodule
