// Signed products of one tap with the eight coordinates, for the tap 1 terms.
module rsse_tap_table
  import rsse_pkg::*;
(
  input  logic [3:0][BROADCAST_WIDTH+2:0] multiple,   // (2m + 1) * tap
  output logic [7:0][BROADCAST_WIDTH+2:0] product     // [i] = (2i - 7) * tap
);

  for (genvar m = 0; m < 4; m++) begin : gen_entry
    assign product[4+m] = multiple[m];
    assign product[3-m] = -multiple[m];
  end

endmodule
