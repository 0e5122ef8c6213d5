// Nearest point of one subset in one dimension, and the clamped square of its quarter distance.
module rsse_slicer #(
  parameter bit SUBSET_BIT = 1'b0
) (
  input  logic signed [9:0] sample,
  output logic [1:0]        index,    // k, point row within the subset
  output logic [9:0]        square    // min(|distance >>> 2|, 23)^2
);

  // Lowest point of the subset is 32 * (2b - 7); 64 is half the point spacing.
  localparam logic signed [10:0] SHIFT = SUBSET_BIT ? 11'sd224 : 11'sd288;

  logic signed [10:0] shifted;
  logic signed [3:0]  row;
  logic [4:0]         fraction;

  // The shift only touches bits 5 and up, so the fraction bits are early.
  assign shifted = 11'(sample) + SHIFT;
  assign row = shifted[10:7];
  assign fraction = shifted[6:2];

  // QUARTER DISTANCE MAGNITUDE
  // Inside rows 0 to 3 the quarter distance is fraction - 16. In the row just
  // above it is fraction + 16, just below fraction - 48. Any magnitude above
  // 22 saturates the metric on its own (23^2 > 511), so it is clamped to 23.
  logic [4:0] magnitude;

  always_comb begin
    if (row >= 0 && row <= 3) begin
      index = row[1:0];
      magnitude = fraction[4] ? {1'b0, fraction[3:0]} : 5'd16 - fraction;
    end else if (row == 4) begin
      index = 2'd3;
      magnitude = (fraction > 5'd6) ? 5'd23 : fraction + 5'd16;
    end else if (row == -1) begin
      index = 2'd0;
      magnitude = (fraction < 5'd26) ? 5'd23 : 5'd16 - fraction;
    end else begin
      index = row[3] ? 2'd0 : 2'd3;
      magnitude = 5'd23;
    end
  end

  // SQUARE
  // A table, so that synthesis does not build a multiplier on the path.
  always_comb begin
    square = '0;
    for (int value = 0; value < 24; value++) begin
      if (magnitude == 5'(value)) begin
        square = 10'(value * value);
      end
    end
  end

endmodule
