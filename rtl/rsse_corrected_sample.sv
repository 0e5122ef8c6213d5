// Feedback-corrected sample of one branch before saturation, scaled by 2^-5.
module rsse_corrected_sample
  import rsse_pkg::*;
#(
  parameter int WIDTH = ISI_WIDTH + 1
) (
  input  logic [3:0][WIDTH-1:0] partial,          // carry-save feedback of taps 2 to L
  input  logic [WIDTH-1:0]      first_row,        // tap 1 terms, inverted where negated
  input  logic                  first_negation,
  input  logic [WIDTH-1:0]      second_row,
  input  logic                  second_negation,
  output logic [WIDTH-6:0]      scaled            // sum >>> 5
);

  // FULL ADDER LEVELS
  // Bit 0 of a carry row is free and takes the one owed by an inverted row.
  logic [WIDTH-1:0] first_sum;
  logic [WIDTH-1:0] first_majority;
  logic [WIDTH-1:0] second_sum;
  logic [WIDTH-1:0] second_majority;
  logic [WIDTH-1:0] third_sum;
  logic [WIDTH-1:0] third_majority;
  logic [WIDTH-1:0] fourth_sum;
  logic [WIDTH-1:0] fourth_majority;
  logic [WIDTH-1:0] first_carry;
  logic [WIDTH-1:0] second_carry;
  logic [WIDTH-1:0] third_carry;
  logic [WIDTH-1:0] fourth_carry;

  assign first_sum = partial[0] ^ partial[1] ^ first_row;
  assign first_majority = (partial[0] & partial[1]) | (partial[0] & first_row) | (partial[1] & first_row);
  assign first_carry = {first_majority[WIDTH-2:0], first_negation};

  assign second_sum = partial[2] ^ partial[3] ^ second_row;
  assign second_majority = (partial[2] & partial[3]) | (partial[2] & second_row) | (partial[3] & second_row);
  assign second_carry = {second_majority[WIDTH-2:0], second_negation};

  assign third_sum = first_sum ^ first_carry ^ second_sum;
  assign third_majority = (first_sum & first_carry) | (first_sum & second_sum) | (first_carry & second_sum);
  assign third_carry = {third_majority[WIDTH-2:0], 1'b0};

  assign fourth_sum = third_sum ^ third_carry ^ second_carry;
  assign fourth_majority = (third_sum & third_carry) | (third_sum & second_carry) | (third_carry & second_carry);
  assign fourth_carry = {fourth_majority[WIDTH-2:0], 1'b0};

  // CARRY PROPAGATE
  logic [WIDTH-1:0] total;

  rsse_prefix_adder #(.WIDTH(WIDTH)) u_total (
    .first(fourth_sum),
    .second(fourth_carry),
    .sum(total)
  );

  assign scaled = total[WIDTH-1:5];

endmodule
