// Multi-operand adder built as a carry-save tree and one carry-propagate adder.
module rsse_carry_save #(
  parameter int TERMS = 3,
  parameter int WIDTH = 8
) (
  input  logic [TERMS-1:0][WIDTH-1:0] terms,
  output logic [WIDTH-1:0]            sum
);

  // ROW COUNTS
  function automatic int rows_after(input int levels);
    int rows;
    rows = TERMS;
    for (int level = 0; level < levels; level++) begin
      if (rows > 2) begin
        rows = 2 * (rows / 3) + rows % 3;
      end
    end
    return rows;
  endfunction

  function automatic int level_count();
    int levels;
    levels = 0;
    while (rows_after(levels) > 2) begin
      levels++;
    end
    return levels;
  endfunction

  localparam int LEVELS = level_count();

  // Every sum is modulo 2^WIDTH, so carries out of the top bit are dropped.
  wire [LEVELS:0][TERMS-1:0][WIDTH-1:0] rows;

  assign rows[0] = terms;

  // FULL ADDER LEVELS
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int INPUTS = rows_after(level);
    localparam int OUTPUTS = rows_after(level + 1);
    localparam int ADDERS = INPUTS / 3;

    for (genvar adder = 0; adder < ADDERS; adder++) begin : gen_adder
      wire [WIDTH-1:0] first = rows[level][3*adder];
      wire [WIDTH-1:0] second = rows[level][3*adder+1];
      wire [WIDTH-1:0] third = rows[level][3*adder+2];
      wire [WIDTH-1:0] carry = (first & second) | (first & third) | (second & third);

      assign rows[level+1][2*adder] = first ^ second ^ third;
      assign rows[level+1][2*adder+1] = {carry[WIDTH-2:0], 1'b0};
    end

    for (genvar row = 3 * ADDERS; row < INPUTS; row++) begin : gen_pass
      assign rows[level+1][row-ADDERS] = rows[level][row];
    end

    for (genvar row = OUTPUTS; row < TERMS; row++) begin : gen_unused
      assign rows[level+1][row] = '0;
    end
  end

  // CARRY PROPAGATE
  if (rows_after(LEVELS) == 1) begin : gen_single
    assign sum = rows[LEVELS][0];
  end else begin : gen_final
    assign sum = rows[LEVELS][0] + rows[LEVELS][1];
  end

endmodule
