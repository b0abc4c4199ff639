// ----------------------------------------------------------------------
// pam4_mapper.sv
// Gray PAM4 mapping and 1/(1+D) mod-4 precoding
// ----------------------------------------------------------------------

module pam4_mapper (
  input  logic        clock,
  input  logic        reset,
  input  logic [31:0] word_in,
  input  logic        start_in,
  output logic [31:0] symbols_out,
  output logic        start_out
);

  localparam int SYMBOLS = 16;
  localparam int LEVELS  = 4;

  // ----------------------------------------------------------------------
  // Gray mapping
  // ----------------------------------------------------------------------

  // Bit 2k is the MSB of symbol k: 00 -> 0, 01 -> 1, 11 -> 2, 10 -> 3
  logic [SYMBOLS-1:0][1:0] gray;
  logic [SYMBOLS-1:0][1:0] signed_gray;

  for (genvar k = 0; k < SYMBOLS; k++) begin : gen_gray
    assign gray[k] = {word_in[2*k], word_in[2*k] ^ word_in[2*k+1]};

    // Odd positions enter the prefix sum negated
    if (k % 2 == 1) begin : gen_negate
      assign signed_gray[k] = {gray[k][1] ^ gray[k][0], gray[k][0]};
    end else begin : gen_keep
      assign signed_gray[k] = gray[k];
    end
  end

  // ----------------------------------------------------------------------
  // Prefix sum mod 4
  // ----------------------------------------------------------------------

  // With q_k = (-1)^k p_k the recursion p_k = g_k - p_(k-1) becomes
  // q_k = q_(k-1) + (-1)^k g_k, a prefix sum that does not depend on the
  // previous cycle. The carried symbol enters only in the last adder.
  function automatic logic [1:0] add_mod4(input logic [1:0] left, input logic [1:0] right);
    return {left[1] ^ right[1] ^ (left[0] & right[0]), left[0] ^ right[0]};
  endfunction

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_prefix
    logic [SYMBOLS-1:0][1:0] partial;

    if (level == 0) begin : gen_first
      assign partial = signed_gray;
    end else begin : gen_combine
      localparam int SPAN = 1 << (level - 1);
      for (genvar k = 0; k < SYMBOLS; k++) begin : gen_node
        if (k >= SPAN) begin : gen_add
          assign partial[k] = add_mod4(gen_prefix[level-1].partial[k], gen_prefix[level-1].partial[k-SPAN]);
        end else begin : gen_pass
          assign partial[k] = gen_prefix[level-1].partial[k];
        end
      end
    end
  end

  // ----------------------------------------------------------------------
  // Precoded symbols
  // ----------------------------------------------------------------------

  logic [1:0]              carried;
  logic [SYMBOLS-1:0][1:0] precoded;

  assign carried = symbols_out[2*SYMBOLS-1 -: 2];

  for (genvar k = 0; k < SYMBOLS; k++) begin : gen_precode
    if (k % 2 == 0) begin : gen_even
      assign precoded[k] = gen_prefix[LEVELS].partial[k] - carried;
    end else begin : gen_odd
      assign precoded[k] = carried - gen_prefix[LEVELS].partial[k];
    end
  end

  always_ff @(posedge clock) begin
    if (reset) begin
      symbols_out <= '0;
      start_out   <= 1'b0;
    end else begin
      symbols_out <= precoded;
      start_out   <= start_in;
    end
  end

endmodule
