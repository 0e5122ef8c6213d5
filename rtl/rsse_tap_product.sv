// Product of a tap and a constellation coordinate as one carry-save row.
module rsse_tap_product
  import rsse_pkg::*;
#(
  parameter int WIDTH = 19
) (
  input  logic [3:0][BROADCAST_WIDTH+2:0] multiple,   // (2m + 1) * tap
  input  logic [2:0]                      index,      // coordinate 2 * index - 7
  input  logic                            subtract,   // product enters the sum negated
  output logic [WIDTH-1:0]                row,
  output logic                            negation    // one owed by the inverted row
);

  // Index 0 to 7 gives -7 .. +7, so the lower half is negative, mirrored.
  // A negated row is its inverse plus one; the caller adds the one.
  assign negation = ~index[2] ^ subtract;

  // EIGHT-WAY SELECT
  // Both polarities of every multiple enter one eight-way select, so that the
  // index drives the select directly.
  logic [3:0][WIDTH-1:0] extended;

  for (genvar m = 0; m < 4; m++) begin : gen_extended
    assign extended[m] = WIDTH'(signed'(multiple[m]));
  end

  always_comb begin
    case ({index, subtract})
      4'b0000: row = ~extended[3];
      4'b0010: row = ~extended[2];
      4'b0100: row = ~extended[1];
      4'b0110: row = ~extended[0];
      4'b1000: row = extended[0];
      4'b1010: row = extended[1];
      4'b1100: row = extended[2];
      4'b1110: row = extended[3];
      4'b0001: row = extended[3];
      4'b0011: row = extended[2];
      4'b0101: row = extended[1];
      4'b0111: row = extended[0];
      4'b1001: row = ~extended[0];
      4'b1011: row = ~extended[1];
      4'b1101: row = ~extended[2];
      default: row = ~extended[3];
    endcase
  end

endmodule
