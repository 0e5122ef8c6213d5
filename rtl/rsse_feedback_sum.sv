// Stage 1 feedback of one survivor, less the ISI of taps 2 to L, in carry-save form.
module rsse_feedback_sum
  import rsse_pkg::*;
#(
  parameter int WIDTH = ISI_WIDTH + 1
) (
  input  logic [SAMPLE_WIDTH-1:0]                          sample_i,
  input  logic [SAMPLE_WIDTH-1:0]                          sample_q,
  input  logic [FB_TAPS-1:0][3:0][BROADCAST_WIDTH+2:0]     multiple_i,   // [k-1]: tap k
  input  logic [FB_TAPS-1:0][3:0][BROADCAST_WIDTH+2:0]     multiple_q,
  input  logic [HISTORY_WIDTH-1:0]                         history,
  output logic [3:0][WIDTH-1:0]                            partial_i,   // four rows
  output logic [3:0][WIDTH-1:0]                            partial_q
);

  localparam int PRODUCTS = 2 * (FB_TAPS - 1);  // real products per dimension
  localparam int TERMS = PRODUCTS + 1;

  logic [TERMS-1:0][WIDTH-1:0] rows_i;
  logic [TERMS-1:0][WIDTH-1:0] rows_q;
  logic [PRODUCTS-1:0]         negations_i;
  logic [PRODUCTS-1:0]         negations_q;

  // PRODUCTS OF TAPS 2 TO L
  // Tap k multiplies history symbol k - 2, a_{n+1-k}.
  for (genvar tap = 2; tap <= FB_TAPS; tap++) begin : gen_tap
    localparam int SLOT = tap - 2;

    logic [SYMBOL_WIDTH-1:0] symbol;
    logic [2:0]              index_i;
    logic [2:0]              index_q;

    assign symbol = history[SYMBOL_WIDTH*SLOT +: SYMBOL_WIDTH];
    assign index_i = {symbol[3:2], symbol[5]};
    assign index_q = {symbol[1:0], symbol[4]};

    // I: - b_I * a_I + b_Q * a_Q
    rsse_tap_product #(.WIDTH(WIDTH)) u_ii (
      .multiple(multiple_i[tap-1]),
      .index(index_i),
      .subtract(1'b1),
      .row(rows_i[2*SLOT]),
      .negation(negations_i[2*SLOT])
    );

    rsse_tap_product #(.WIDTH(WIDTH)) u_qq (
      .multiple(multiple_q[tap-1]),
      .index(index_q),
      .subtract(1'b0),
      .row(rows_i[2*SLOT+1]),
      .negation(negations_i[2*SLOT+1])
    );

    // Q: - b_I * a_Q - b_Q * a_I
    rsse_tap_product #(.WIDTH(WIDTH)) u_iq (
      .multiple(multiple_i[tap-1]),
      .index(index_q),
      .subtract(1'b1),
      .row(rows_q[2*SLOT]),
      .negation(negations_q[2*SLOT])
    );

    rsse_tap_product #(.WIDTH(WIDTH)) u_qi (
      .multiple(multiple_q[tap-1]),
      .index(index_i),
      .subtract(1'b1),
      .row(rows_q[2*SLOT+1]),
      .negation(negations_q[2*SLOT+1])
    );
  end

  // SAMPLE ROW
  // 32 * r leaves five zero bits, which carry the ones owed (at most 10).
  logic [4:0] owed_i;
  logic [4:0] owed_q;

  always_comb begin
    owed_i = '0;
    owed_q = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      owed_i = owed_i + 5'(negations_i[product]);
      owed_q = owed_q + 5'(negations_q[product]);
    end
  end

  assign rows_i[TERMS-1] = {(WIDTH-5)'(signed'(sample_i)), owed_i};
  assign rows_q[TERMS-1] = {(WIDTH-5)'(signed'(sample_q)), owed_q};

  // CARRY-SAVE ROWS
  // Four rows, so that the tap 1 terms of each branch join two levels earlier.
  rsse_carry_save #(.TERMS(TERMS), .WIDTH(WIDTH), .ROWS(4)) u_rows_i (
    .terms(rows_i),
    .rows(partial_i),
    .sum()
  );

  rsse_carry_save #(.TERMS(TERMS), .WIDTH(WIDTH), .ROWS(4)) u_rows_q (
    .terms(rows_q),
    .rows(partial_q),
    .sum()
  );

endmodule
