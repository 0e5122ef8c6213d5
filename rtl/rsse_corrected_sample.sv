// Stage 2 feedback of one branch, scaled and saturated to a 10-bit sample.
module rsse_corrected_sample
  import rsse_pkg::*;
#(
  parameter int WIDTH = ISI_WIDTH + 1
) (
  input  logic [WIDTH-1:0]            partial,
  input  logic [BROADCAST_WIDTH+2:0]  first_product,    // signed, already negated where subtracted
  input  logic [BROADCAST_WIDTH+2:0]  second_product,
  output logic [SAMPLE_WIDTH-1:0]     sample
);

  logic [2:0][WIDTH-1:0]   rows;
  logic signed [WIDTH-1:0] total;

  assign rows[0] = partial;
  assign rows[1] = WIDTH'(signed'(first_product));
  assign rows[2] = WIDTH'(signed'(second_product));

  rsse_carry_save #(.TERMS(3), .WIDTH(WIDTH)) u_sum (
    .terms(rows),
    .sum(total)
  );

  // SCALE AND SATURATE
  localparam logic signed [WIDTH-6:0] HIGHEST = 511;
  localparam logic signed [WIDTH-6:0] LOWEST = -512;

  logic signed [WIDTH-6:0] scaled;

  assign scaled = (WIDTH-5)'(total >>> 5);

  always_comb begin
    if (scaled > HIGHEST) begin
      sample = 10'h1FF;
    end else if (scaled < LOWEST) begin
      sample = 10'h200;
    end else begin
      sample = scaled[SAMPLE_WIDTH-1:0];
    end
  end

endmodule
