// ----------------------------------------------------------------------
// stream_pipe.sv
// Two pipeline stages of the pass-through bus
// ----------------------------------------------------------------------

module stream_pipe (
  input  logic         clock,
  input  logic         reset,
  input  logic [255:0] stream_in,
  output logic [255:0] stream_out
);

  logic [255:0] stage_one;

  // North stage
  always_ff @(posedge clock) begin
    stage_one <= stream_in;
  end

  // South stage, driven low while the core is in reset
  always_ff @(posedge clock) begin
    if (reset) begin
      stream_out <= '0;
    end else begin
      stream_out <= stage_one;
    end
  end

endmodule
