// ----------------------------------------------------------------------
// reset_sync.sv
// Reset synchronizer, asynchronous assert and clocked release
// ----------------------------------------------------------------------

module reset_sync (
  input  logic clock,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset
);

  logic first_stage;
  logic second_stage;

  // Synchronizer stages
  always_ff @(posedge clock or negedge reset_n) begin
    if (!reset_n) begin
      first_stage  <= 1'b1;
      second_stage <= 1'b1;
    end else begin
      first_stage  <= 1'b0;
      second_stage <= first_stage;
    end
  end

  // Scan takes the port reset directly, so that every reset is controlled from a pin.
  assign reset = test_mode ? !reset_n : second_stage;

endmodule
