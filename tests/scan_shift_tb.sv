// ----------------------------------------------------------------------
// scan_shift_tb.sv
// Shifts a pattern through every scan chain
// ----------------------------------------------------------------------

`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int  CHAINS = 16;
  localparam int  DEPTH  = 8192;
  localparam real PERIOD = 10.0;

  logic         shift_clock;
  logic         scan_en;
  logic         test_mode;
  logic [15:0]  scan_in;
  wire  [127:0] dac_code;
  wire  [255:0] stream_out;
  wire  [15:0]  scan_out;

  // Shift mode runs every clock at 10 ns. Each chain has one clock, so
  // one waveform serves all six.
  argyle_ser dut (
    .lane0_clk   (shift_clock),
    .lane0_rst_n (1'b1),
    .lane0_data  (40'h0),
    .lane1_clk   (shift_clock),
    .lane1_rst_n (1'b1),
    .lane1_data  (40'h0),
    .lane2_clk   (shift_clock),
    .lane2_rst_n (1'b1),
    .lane2_data  (40'h0),
    .lane3_clk   (shift_clock),
    .lane3_rst_n (1'b1),
    .lane3_data  (40'h0),
    .core_clk    (shift_clock),
    .core_rst_n  (1'b1),
    .bc_clk      (shift_clock),
    .bc_rst_n    (1'b1),
    .bc_data     (8'h0),
    .dac_code    (dac_code),
    .stream_in   (256'h0),
    .stream_out  (stream_out),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    shift_clock = 1'b0;
    forever #(PERIOD / 2) shift_clock = !shift_clock;
  end

  // ----------------------------------------------------------------------
  // Pattern and check
  // ----------------------------------------------------------------------

  int length [CHAINS];
  int longest;
  int plusarg;
  int checked [CHAINS];
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_mismatch [CHAINS];
  bit pattern [CHAINS][DEPTH];
  logic [31:0] lfsr [CHAINS];

  // scan_in is set at each falling edge and taken at the next rising edge.
  // At falling edge c, scan_out shows the bit set at falling edge
  // c - length, inverted once for each SDFH (which has only QN), so
  // inverted when the length is odd.
  initial begin
    scan_en   = 1'b1;
    test_mode = 1'b1;
    scan_in   = 16'h0;
    longest   = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", chain), plusarg)) begin
        $display("SCAN ERROR no length for chain %0d", chain);
        $finish;
      end
      length[chain] = plusarg;
      if (length[chain] > longest) longest = length[chain];
      if (length[chain] + 200 > DEPTH) begin
        $display("SCAN ERROR chain %0d longer than the bench holds", chain);
        $finish;
      end
      lfsr[chain]           = 32'hACE1_0000 + 32'(chain * 7919 + 1);
      checked[chain]        = 0;
      mismatches[chain]     = 0;
      unknowns[chain]       = 0;
      first_mismatch[chain] = -1;
    end

    for (int cycle = 0; cycle < longest + 200; cycle++) begin
      @(negedge shift_clock);
      for (int chain = 0; chain < CHAINS; chain++) begin
        logic expected;
        int   source;
        if (cycle > 0) begin
          source = cycle - length[chain];
          if (source >= 0) begin
            expected = pattern[chain][source] ^ (length[chain] % 2 == 1);
            checked[chain]++;
            if ($isunknown(scan_out[chain])) unknowns[chain]++;
            if (scan_out[chain] !== expected) begin
              if (first_mismatch[chain] < 0) first_mismatch[chain] = cycle;
              mismatches[chain]++;
            end
          end
        end
        lfsr[chain] = {lfsr[chain][30:0], lfsr[chain][31] ^ lfsr[chain][21] ^ lfsr[chain][1] ^ lfsr[chain][0]};
        pattern[chain][cycle] = lfsr[chain][0];
        scan_in[chain] = lfsr[chain][0];
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("CHAIN %0d length %0d checked %0d mismatches %0d unknown %0d first_mismatch_cycle %0d",
               chain, length[chain], checked[chain], mismatches[chain], unknowns[chain], first_mismatch[chain]);
    end
    $display("SCAN DONE %0d cycles", longest + 200);
    $finish;
  end

endmodule
