// ----------------------------------------------------------------------
// sync_2ff.sv
// Two-stage synchronizer for asynchronous inputs
// ----------------------------------------------------------------------

module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clock,
  input  logic             clear,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  logic [WIDTH-1:0] first_stage;
  logic [WIDTH-1:0] second_stage;

  // Synchronizer stages
  // clear is a synchronous clear from this side's own reset, or tied low.
  always_ff @(posedge clock) begin
    if (clear) begin
      first_stage  <= '0;
      second_stage <= '0;
    end else begin
      first_stage  <= data_in;
      second_stage <= first_stage;
    end
  end

  assign data_out = second_stage;

endmodule
