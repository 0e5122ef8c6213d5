// Kogge-Stone adder, modulo 2^WIDTH, written out as generate, propagate and prefix gates.
module rsse_prefix_adder #(
  parameter int WIDTH = 19
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  output logic [WIDTH-1:0] sum
);

  // Only the carries into bits 1 to WIDTH-1 are needed, so the tree spans WIDTH-1 bits.
  localparam int SPAN_WIDTH = WIDTH - 1;
  localparam int LEVELS = $clog2(SPAN_WIDTH);

  // GENERATE AND PROPAGATE
  logic [WIDTH-1:0] half_sum;

  assign half_sum = first ^ second;

  // Synthesis keeps every generate row as a net. ABC maps under a 7.27 ns
  // target, sees slack on this path before placement and otherwise recovers
  // area by rebuilding the tree into a ripple chain.
  (* keep *) wire [LEVELS:0][SPAN_WIDTH-1:0] generate_row;
  wire [LEVELS:0][SPAN_WIDTH-1:0]            propagate_row;

  assign generate_row[0] = first[SPAN_WIDTH-1:0] & second[SPAN_WIDTH-1:0];
  assign propagate_row[0] = half_sum[SPAN_WIDTH-1:0];

  // PREFIX TREE
  // Level k joins each bit with the group ending 2^k bits below it.
  for (genvar level = 0; level < LEVELS; level++) begin : gen_level
    localparam int SPAN = 1 << level;

    for (genvar position = 0; position < SPAN_WIDTH; position++) begin : gen_position
      if (position >= SPAN) begin : gen_node
        assign generate_row[level+1][position] = generate_row[level][position] | (propagate_row[level][position] & generate_row[level][position-SPAN]);
        assign propagate_row[level+1][position] = propagate_row[level][position] & propagate_row[level][position-SPAN];
      end else begin : gen_pass
        assign generate_row[level+1][position] = generate_row[level][position];
        assign propagate_row[level+1][position] = propagate_row[level][position];
      end
    end
  end

  // SUM
  logic [WIDTH-1:0] carry;

  assign carry = {generate_row[LEVELS], 1'b0};
  assign sum = half_sum ^ carry;

endmodule
