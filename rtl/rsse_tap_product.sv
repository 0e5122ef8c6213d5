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
  logic [1:0]                      half;
  logic signed [BROADCAST_WIDTH+2:0] magnitude;

  assign half = index[2] ? index[1:0] : ~index[1:0];
  assign magnitude = multiple[half];
  assign negation = ~index[2] ^ subtract;

  // A negated row is its inverse plus one; the caller adds the one.
  assign row = WIDTH'(magnitude) ^ {WIDTH{negation}};

endmodule
