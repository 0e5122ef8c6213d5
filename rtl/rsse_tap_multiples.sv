// Odd multiples of one broadcast tap, shared by every product that uses the tap.
module rsse_tap_multiples
  import rsse_pkg::*;
(
  input  logic [BROADCAST_WIDTH-1:0]       tap,
  output logic [3:0][BROADCAST_WIDTH+2:0]  multiple   // [m] = (2m + 1) * tap
);

  localparam int WIDTH = BROADCAST_WIDTH + 3;

  logic signed [WIDTH-1:0] single;

  assign single = WIDTH'(signed'(tap));

  assign multiple[0] = single;
  assign multiple[1] = (single <<< 1) + single;
  assign multiple[2] = (single <<< 2) + single;
  assign multiple[3] = (single <<< 3) - single;

endmodule
