// Nearest point of one subset in one dimension, and the distance to it.
module rsse_slicer #(
  parameter bit SUBSET_BIT = 1'b0
) (
  input  logic signed [9:0]  sample,
  output logic [1:0]         index,     // k, point row within the subset
  output logic signed [10:0] distance   // sample minus point, LSB
);

  // Lowest point of the subset is 32 * (2b - 7); 64 is half the point spacing.
  localparam logic signed [10:0] SHIFT = SUBSET_BIT ? 11'sd224 : 11'sd288;

  logic signed [10:0] shifted;
  logic signed [3:0]  row;

  assign shifted = 11'(sample) + SHIFT;
  assign row = 4'(shifted >>> 7);

  // CLAMP TO FOUR ROWS
  always_comb begin
    if (row < 0) begin
      index = 2'd0;
    end else if (row > 3) begin
      index = 2'd3;
    end else begin
      index = row[1:0];
    end
  end

  assign distance = shifted - 11'sd64 - signed'({2'b00, index, 7'b0});

endmodule
