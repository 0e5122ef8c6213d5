// Multi-operand adder built as a carry-save tree and one carry-propagate adder.
module rsse_carry_save #(
  parameter int TERMS = 3,
  parameter int WIDTH = 8,
  parameter int ROWS = 2      // rows left by the tree
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [ROWS-1:0][WIDTH-1:0]  rows,   // tree output, same sum as the terms
  output logic [WIDTH-1:0]            sum
);

  // ROW COUNTS
  function automatic int rows_after(input int levels);
    int count;
    count = TERMS;
    for (int level = 0; level < levels; level++) begin
      if (count > ROWS) begin
        count = 2 * (count / 3) + count % 3;
      end
    end
    return count;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > ROWS) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Every sum is modulo 2^WIDTH, so carries out of the top bit are dropped.
  wire [LEVELS:0][TERMS-1:0][WIDTH-1:0] level_rows;

  assign level_rows[0] = terms;

  // FULL ADDER LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(level);
    localparam int OUTPUTS = rows_after(level + 1);
    localparam int ADDERS = INPUTS / 3;

    for (genvar adder = 0; adder < ADDERS; adder++) begin : gen_adder
      wire [WIDTH-1:0] first = level_rows[level][3*adder];
      wire [WIDTH-1:0] second = level_rows[level][3*adder+1];
      wire [WIDTH-1:0] third = level_rows[level][3*adder+2];
      wire [WIDTH-1:0] carry = (first & second) | (first & third) | (second & third);

      assign level_rows[level+1][2*adder] = first ^ second ^ third;
      assign level_rows[level+1][2*adder+1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * ADDERS; row < INPUTS; row++) begin : gen_pass
      assign level_rows[level+1][row-ADDERS] = level_rows[level][row];
    end

    for (genvar row = OUTPUTS; row < TERMS; row++) begin : gen_unused
      assign level_rows[level+1][row] = '0;
    end
  end

  // OUTPUT ROWS
  localparam int LEFT = rows_after(LEVELS);

  for (genvar row = 0; row < ROWS; row++) begin : gen_output
    if (row < LEFT) begin : gen_row
      assign rows[row] = level_rows[LEVELS][row];
    end else begin : gen_zero
      assign rows[row] = '0;
    end
  end

  // CARRY PROPAGATE
  always_comb begin
    sum = '0;
    for (int row = 0; row < ROWS; row++) begin
      sum = sum + rows[row];
    end
  end

endmodule
