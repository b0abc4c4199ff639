// ----------------------------------------------------------------------
// xstate_tb.sv
// Four-state check of the outputs after reset
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module xstate_tb;

  localparam real LANE_PERIOD  = 4.938;
  localparam real BC_PERIOD    = 12.800;

  // Reset is held for 24 bc_clk periods, so that every synchronous reset
  // sees many edges of its own clock before release. 6000 core cycles
  // cover the 4096-cycle quiet period and the restart frame's trip
  // through the replay SRAM.
  localparam real RESET_NS     = 24 * BC_PERIOD;
  localparam int  CHECK_CYCLES = 6000;

  logic         lane_clock [4];
  logic         lane_reset_n [4];
  logic [39:0]  lane_data [4];
  logic         core_clk;
  logic         core_rst_n;
  logic         bc_clk;
  logic         bc_rst_n;
  logic [7:0]   bc_data;
  logic [255:0] stream_in;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [127:0] dac_code;
  wire  [255:0] stream_out;
  wire  [15:0]  scan_out;

  argyle_ser dut (
    .lane0_clk   (lane_clock[0]),
    .lane0_rst_n (lane_reset_n[0]),
    .lane0_data  (lane_data[0]),
    .lane1_clk   (lane_clock[1]),
    .lane1_rst_n (lane_reset_n[1]),
    .lane1_data  (lane_data[1]),
    .lane2_clk   (lane_clock[2]),
    .lane2_rst_n (lane_reset_n[2]),
    .lane2_data  (lane_data[2]),
    .lane3_clk   (lane_clock[3]),
    .lane3_rst_n (lane_reset_n[3]),
    .lane3_data  (lane_data[3]),
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .bc_clk      (bc_clk),
    .bc_rst_n    (bc_rst_n),
    .bc_data     (bc_data),
    .dac_code    (dac_code),
    .stream_in   (stream_in),
    .stream_out  (stream_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  // ----------------------------------------------------------------------
  // Clocks
  // ----------------------------------------------------------------------

  // The period is that of the design under test, given by the run
  real core_period;

  initial begin
    core_clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", core_period) || !(core_period > 0.0)) begin
      $display("NO PERIOD core_clk");
      $finish;
    end else begin
      $display("PERIOD core_clk %0.3f ns", core_period);
      forever #(core_period / 2) core_clk = !core_clk;
    end
  end

  initial begin
    bc_clk = 1'b0;
    #(3.1);
    forever #(BC_PERIOD / 2) bc_clk = !bc_clk;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_clock
    initial begin
      lane_clock[lane] = 1'b0;
      #(0.37 + 1.13 * lane);
      forever #(LANE_PERIOD / 2) lane_clock[lane] = !lane_clock[lane];
    end
  end

  // ----------------------------------------------------------------------
  // Inputs
  // ----------------------------------------------------------------------

  // Known but changing data on every input; the lanes carry no comma, so
  // the receivers stay unlocked and the framer sends fill frames.
  for (genvar lane = 0; lane < 4; lane++) begin : g_lane_data
    always @(posedge lane_clock[lane]) lane_data[lane] <= #(0.2) {$urandom, $urandom} & 40'h00_FF00_FF00;
  end

  always @(posedge bc_clk) bc_data <= #(0.5) 8'h00;
  always @(posedge core_clk) stream_in <= #(0.1) {8{$urandom}};

  initial begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_reset_n[lane] = 1'b0;
      lane_data[lane]    = 40'h0;
    end
    core_rst_n = 1'b0;
    bc_rst_n   = 1'b0;
    bc_data    = 8'h00;
    stream_in  = 256'h0;
    scan_en    = 1'b0;
    test_mode  = 1'b0;
    scan_in    = 16'h0;
  end

  // ----------------------------------------------------------------------
  // Reset and check
  // ----------------------------------------------------------------------

  int unknown_cycles [3];
  int first_unknown [3];
  int cycle;
  bit checking;

  function automatic string bits_unknown(input logic [255:0] value, input int width);
    string text;
    int    count;
    text  = "";
    count = 0;
    for (int i = 0; i < width; i++) begin
      if ($isunknown(value[i])) begin
        if (count < 4) text = {text, $sformatf(" [%0d]", i)};
        count++;
      end
    end
    return $sformatf("%0d bits%s", count, text);
  endfunction

  // Outputs are sampled half a period after each core_clk edge
  always @(negedge core_clk) begin
    if (checking) begin
      cycle++;
      if ($isunknown(dac_code)) begin
        if (unknown_cycles[0] == 0) begin
          first_unknown[0] = cycle;
          $display("UNKNOWN dac_code cycle %0d: %s", cycle, bits_unknown(256'(dac_code), 128));
        end
        unknown_cycles[0]++;
      end
      if ($isunknown(stream_out)) begin
        if (unknown_cycles[1] == 0) begin
          first_unknown[1] = cycle;
          $display("UNKNOWN stream_out cycle %0d: %s", cycle, bits_unknown(stream_out, 256));
        end
        unknown_cycles[1]++;
      end
      if ($isunknown(scan_out)) begin
        if (unknown_cycles[2] == 0) begin
          first_unknown[2] = cycle;
          $display("UNKNOWN scan_out cycle %0d: %s", cycle, bits_unknown(256'(scan_out), 16));
        end
        unknown_cycles[2]++;
      end
    end
  end

  initial begin
    checking = 1'b0;
    cycle    = 0;
    for (int i = 0; i < 3; i++) unknown_cycles[i] = 0;

    // Each reset is released on its own, a little after an edge of its clock
    #(RESET_NS);
    @(posedge bc_clk) #(0.9) bc_rst_n = 1'b1;
    for (int lane = 0; lane < 4; lane++) begin
      @(posedge lane_clock[lane]) #(0.3) lane_reset_n[lane] = 1'b1;
    end
    @(posedge core_clk) #(0.25) core_rst_n = 1'b1;
    $display("RELEASE %0.3f ns", $realtime);

    // The reset synchronizers and buffer handshakes settle within a few
    // slow-side cycles; outputs are judged from the first core cycle after
    // release.
    checking = 1'b1;
    repeat (CHECK_CYCLES) @(posedge core_clk);
    #(core_period / 2 + 0.01);

    $display("RESULT dac_code   unknown_cycles %0d of %0d", unknown_cycles[0], cycle);
    $display("RESULT stream_out unknown_cycles %0d of %0d", unknown_cycles[1], cycle);
    $display("RESULT scan_out   unknown_cycles %0d of %0d", unknown_cycles[2], cycle);
    $display("RESULT dac_code_last %h", dac_code);
    $display("XSTATE DONE %0.3f ns", $realtime);
    $finish;
  end

endmodule
