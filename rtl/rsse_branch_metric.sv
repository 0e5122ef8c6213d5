// Branch metric and point decision of one complex sample against one subset.
module rsse_branch_metric
  import rsse_pkg::*;
#(
  parameter logic [1:0] SUBSET = 2'd0
) (
  input  logic signed [SAMPLE_WIDTH-1:0] sample_i,
  input  logic signed [SAMPLE_WIDTH-1:0] sample_q,
  input  logic                           null_slot,
  output logic [3:0]                     point,
  output logic [BRANCH_WIDTH-1:0]        metric
);

  logic [1:0]         index_i;
  logic [1:0]         index_q;
  logic signed [10:0] distance_i;
  logic signed [10:0] distance_q;

  rsse_slicer #(.SUBSET_BIT(SUBSET[1])) u_slicer_i (
    .sample(sample_i),
    .index(index_i),
    .distance(distance_i)
  );

  rsse_slicer #(.SUBSET_BIT(SUBSET[0])) u_slicer_q (
    .sample(sample_q),
    .index(index_q),
    .distance(distance_q)
  );

  assign point = {index_i, index_q};

  // SQUARED DISTANCE
  // A quarter distance above 22 saturates the metric on its own (23^2 > 511),
  // so the squares are taken of magnitudes clamped to 23.
  function automatic logic [9:0] clamped_square(input logic signed [10:0] distance);
    logic signed [8:0] quarter;
    logic [8:0]        magnitude;
    logic [4:0]        clamped;
    quarter = 9'(distance >>> 2);
    magnitude = quarter[8] ? 9'(-quarter) : 9'(quarter);
    clamped = (magnitude > 9'd23) ? 5'd23 : magnitude[4:0];
    return 10'(clamped) * 10'(clamped);
  endfunction

  logic [10:0] square_sum;

  assign square_sum = 11'(clamped_square(distance_i)) + 11'(clamped_square(distance_q));

  always_comb begin
    if (null_slot) begin
      metric = '0;
    end else if (square_sum > 11'd511) begin
      metric = 9'd511;
    end else begin
      metric = square_sum[8:0];
    end
  end

endmodule
