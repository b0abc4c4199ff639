// ----------------------------------------------------------------------
// carry_save_tree.sv
// Full-adder reduction of many addends to fewer rows
// ----------------------------------------------------------------------

module carry_save_tree #(
  parameter int INPUTS  = 11,
  parameter int OUTPUTS = 2,
  parameter int WIDTH   = 12
) (
  input  logic [INPUTS-1:0][WIDTH-1:0]  rows_in,
  output logic [OUTPUTS-1:0][WIDTH-1:0] rows_out
);

  // Each level turns every three rows into a sum and a carry row
  function automatic int rows_after(input int rows, input int levels);
    int count;
    count = rows;
    for (int level = 0; level < levels; level++) begin
      count = 2 * (count / 3) + count % 3;
    end
    return count;
  endfunction

  function automatic int levels_needed(input int rows, input int target);
    int levels;
    levels = 0;
    while (rows_after(rows, levels) > target && levels < 16) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = levels_needed(INPUTS, OUTPUTS);
  localparam int FINAL  = rows_after(INPUTS, LEVELS);

  // ----------------------------------------------------------------------
  // Reduction levels
  // ----------------------------------------------------------------------

  for (genvar level = 0; level <= LEVELS; level++) begin : gen_level
    localparam int ROWS = rows_after(INPUTS, level);
    logic [ROWS-1:0][WIDTH-1:0] rows;

    if (level == 0) begin : gen_inputs
      assign rows = rows_in;
    end else begin : gen_reduce
      localparam int PREVIOUS = rows_after(INPUTS, level - 1);
      localparam int ADDERS   = PREVIOUS / 3;

      for (genvar adder = 0; adder < ADDERS; adder++) begin : gen_adder
        logic [WIDTH-1:0] a;
        logic [WIDTH-1:0] b;
        logic [WIDTH-1:0] c;
        logic [WIDTH-2:0] majority;

        assign a        = gen_level[level-1].rows[3*adder];
        assign b        = gen_level[level-1].rows[3*adder+1];
        assign c        = gen_level[level-1].rows[3*adder+2];
        assign majority = (a[WIDTH-2:0] & b[WIDTH-2:0]) | (a[WIDTH-2:0] & c[WIDTH-2:0]) | (b[WIDTH-2:0] & c[WIDTH-2:0]);

        assign rows[2*adder]   = a ^ b ^ c;
        assign rows[2*adder+1] = {majority, 1'b0};
      end

      for (genvar rest = 0; rest < PREVIOUS % 3; rest++) begin : gen_pass
        assign rows[2*ADDERS+rest] = gen_level[level-1].rows[3*ADDERS+rest];
      end
    end
  end

  // ----------------------------------------------------------------------
  // Result rows
  // ----------------------------------------------------------------------

  for (genvar row = 0; row < OUTPUTS; row++) begin : gen_output
    if (row < FINAL) begin : gen_sum
      assign rows_out[row] = gen_level[LEVELS].rows[row];
    end else begin : gen_zero
      assign rows_out[row] = '0;
    end
  end

endmodule
