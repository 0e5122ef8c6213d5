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

  logic [1:0] index_i;
  logic [1:0] index_q;
  logic [9:0] square_i;
  logic [9:0] square_q;

  rsse_slicer #(.SUBSET_BIT(SUBSET[1])) u_slicer_i (
    .sample(sample_i),
    .index(index_i),
    .square(square_i)
  );

  rsse_slicer #(.SUBSET_BIT(SUBSET[0])) u_slicer_q (
    .sample(sample_q),
    .index(index_q),
    .square(square_q)
  );

  assign point = {index_i, index_q};

  // SUM AND SATURATE
  logic [10:0] square_sum;

  assign square_sum = 11'(square_i) + 11'(square_q);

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
