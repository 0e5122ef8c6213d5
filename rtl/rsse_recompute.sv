// Soft-sample recompute from the final decisions, shared by both polarizations.
module rsse_recompute
  import rsse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             slot_pol,
  input  logic                             slot_start,
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0] tap_x,            // tap k at [32k+31:32k], {Q, I}
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0] tap_y,
  output logic [1:0]                       read_enable,      // to the reorder buffers, per polarization
  output logic                             read_first,
  input  logic [SYMBOL_WIDTH-1:0]          decision_x,       // {iI, iQ}
  input  logic [SYMBOL_WIDTH-1:0]          decision_y,
  input  logic                             sample_valid_x,
  input  logic                             sample_sof_x,
  input  logic                             sample_pilot_x,
  input  logic [SAMPLE_WIDTH-1:0]          sample_i_x,
  input  logic [SAMPLE_WIDTH-1:0]          sample_q_x,
  input  logic                             sample_valid_y,
  input  logic                             sample_sof_y,
  input  logic                             sample_pilot_y,
  input  logic [SAMPLE_WIDTH-1:0]          sample_i_y,
  input  logic [SAMPLE_WIDTH-1:0]          sample_q_y,
  output logic                             result_valid,     // slot c, registered at edge c + 223
  output logic                             result_pol,
  output logic                             result_sof,
  output logic                             result_pilot,
  output logic [SYMBOL_WIDTH-1:0]          result_decision,
  output logic [SAMPLE_WIDTH-1:0]          result_i,
  output logic [SAMPLE_WIDTH-1:0]          result_q
);

  localparam int MULTIPLE_WIDTH = BROADCAST_WIDTH + 3;  // 7 * b
  localparam int PRODUCTS = 2 * POST_TAPS;              // real products per dimension
  localparam int SUM_WIDTH = RECOMPUTE_ISI_WIDTH + 1;
  localparam int TAP_EDGE = RECOMPUTE_TAP_SLOT + 2;
  localparam int RESULT_EDGE = TAP_EDGE + 3;
  localparam int ALIGN_STAGES = LATENCY - 1 - RESULT_EDGE;

  // STREAM AGE
  // Slot c is taken in the cycle after edge c + 217, when the input register
  // holds slot c + 217 of the other polarization.
  localparam int TAKE_AGE = TAP_EDGE - 1;

  logic [7:0] age;
  logic       take;
  logic       take_first;
  logic       take_pol;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      age <= '0;
    end else if (slot_start) begin
      age <= 8'd1;
    end else if ((age != 8'd0) && (age != 8'(TAKE_AGE + 2))) begin
      age <= age + 8'd1;
    end
  end

  assign take = (age >= 8'(TAKE_AGE));
  assign take_first = (age == 8'(TAKE_AGE)) | (age == 8'(TAKE_AGE + 1));
  assign take_pol = ~slot_pol;

  assign read_enable = {take & take_pol, take & ~take_pol};
  assign read_first = take_first;

  // TAP REGISTER
  // Loaded at edge c + 218 with the set in force at slot c + 216, together
  // with the history of the slot's polarization up to symbol n - 1.
  logic signed [BROADCAST_WIDTH-1:0] tap_i [1:POST_TAPS];
  logic signed [BROADCAST_WIDTH-1:0] tap_q [1:POST_TAPS];
  logic [SYMBOL_WIDTH-1:0]           tap_history [1:POST_TAPS];
  logic                              tap_valid;
  logic                              tap_first;
  logic                              tap_pol;

  // SELECTED POLARIZATION
  logic [SYMBOL_WIDTH-1:0] decision;
  logic                    sample_valid;
  logic                    sample_sof;
  logic                    sample_pilot;
  logic [SAMPLE_WIDTH-1:0] sample_i;
  logic [SAMPLE_WIDTH-1:0] sample_q;

  assign decision = tap_pol ? decision_y : decision_x;
  assign sample_valid = tap_pol ? sample_valid_y : sample_valid_x;
  assign sample_sof = tap_pol ? sample_sof_y : sample_sof_x;
  assign sample_pilot = tap_pol ? sample_pilot_y : sample_pilot_x;
  assign sample_i = tap_pol ? sample_i_y : sample_i_x;
  assign sample_q = tap_pol ? sample_q_y : sample_q_x;

  // DECISION HISTORY
  // Symbol k at [6k+5:6k], symbol 0 the newest. A stream starts empty: no
  // entry is marked used.
  logic [SYMBOL_WIDTH*POST_TAPS-1:0] history [2];
  logic [POST_TAPS-1:0]              history_used [2];

  for (genvar p = 0; p < 2; p++) begin : gen_history
    logic                              history_clk;
    logic [SYMBOL_WIDTH*POST_TAPS-1:0] symbols;
    logic [POST_TAPS-1:0]              used;

    rsse_clock_gate u_gate (
      .clk     (clk),
      .enable  (tap_valid & (tap_pol == 1'(p))),
      .scan_en (scan_en),
      .gclk    (history_clk)
    );

    always_ff @(posedge history_clk or negedge rst_n) begin
      if (!rst_n) begin
        symbols <= '0;
        used <= '0;
      end else begin
        symbols <= {symbols[SYMBOL_WIDTH*(POST_TAPS-1)-1:0], decision};
        used <= tap_first ? POST_TAPS'(1) : {used[POST_TAPS-2:0], 1'b1};
      end
    end

    assign history[p] = symbols;
    assign history_used[p] = used;
  end

  // An unused entry loads a zero tap, so its products add nothing.
  logic [POST_TAPS-1:0] used_next;

  assign used_next = take_first ? '0 : history_used[take_pol];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int k = 1; k <= POST_TAPS; k++) begin
        tap_i[k] <= '0;
        tap_q[k] <= '0;
        tap_history[k] <= '0;
      end
      tap_valid <= 1'b0;
      tap_first <= 1'b0;
      tap_pol <= 1'b0;
    end else begin
      for (int k = 1; k <= POST_TAPS; k++) begin
        if (!used_next[k-1]) begin
          tap_i[k] <= '0;
          tap_q[k] <= '0;
        end else if (take_pol) begin
          tap_i[k] <= tap_y[32*k+4 +: BROADCAST_WIDTH];
          tap_q[k] <= tap_y[32*k+20 +: BROADCAST_WIDTH];
        end else begin
          tap_i[k] <= tap_x[32*k+4 +: BROADCAST_WIDTH];
          tap_q[k] <= tap_x[32*k+20 +: BROADCAST_WIDTH];
        end
        tap_history[k] <= history[take_pol][SYMBOL_WIDTH*(k-1) +: SYMBOL_WIDTH];
      end
      tap_valid <= take;
      tap_first <= take_first;
      tap_pol <= take_pol;
    end
  end

  // TAP PRODUCTS
  // Shift-add multiples of each tap and a select per product. An inverted
  // row owes a one, which the sample row collects in its five zero bits.
  logic [PRODUCTS-1:0][MULTIPLE_WIDTH-1:0] row_i;
  logic [PRODUCTS-1:0][MULTIPLE_WIDTH-1:0] row_q;
  logic [PRODUCTS-1:0]                     negation_i;
  logic [PRODUCTS-1:0]                     negation_q;

  for (genvar k = 1; k <= POST_TAPS; k++) begin : gen_tap
    logic [3:0][MULTIPLE_WIDTH-1:0] multiple_i;
    logic [3:0][MULTIPLE_WIDTH-1:0] multiple_q;
    logic [2:0]                     index_i;
    logic [2:0]                     index_q;

    assign index_i = tap_history[k][5:3];
    assign index_q = tap_history[k][2:0];

    rsse_tap_multiples u_multiples_i (
      .tap      (tap_i[k]),
      .multiple (multiple_i)
    );

    rsse_tap_multiples u_multiples_q (
      .tap      (tap_q[k]),
      .multiple (multiple_q)
    );

    // I: - bI aI + bQ aQ
    rsse_tap_product #(.WIDTH(MULTIPLE_WIDTH)) u_ii (
      .multiple (multiple_i),
      .index    (index_i),
      .subtract (1'b1),
      .row      (row_i[2*k-2]),
      .negation (negation_i[2*k-2])
    );

    rsse_tap_product #(.WIDTH(MULTIPLE_WIDTH)) u_qq (
      .multiple (multiple_q),
      .index    (index_q),
      .subtract (1'b0),
      .row      (row_i[2*k-1]),
      .negation (negation_i[2*k-1])
    );

    // Q: - bI aQ - bQ aI
    rsse_tap_product #(.WIDTH(MULTIPLE_WIDTH)) u_iq (
      .multiple (multiple_i),
      .index    (index_q),
      .subtract (1'b1),
      .row      (row_q[2*k-2]),
      .negation (negation_q[2*k-2])
    );

    rsse_tap_product #(.WIDTH(MULTIPLE_WIDTH)) u_qi (
      .multiple (multiple_q),
      .index    (index_i),
      .subtract (1'b1),
      .row      (row_q[2*k-1]),
      .negation (negation_q[2*k-1])
    );
  end

  logic [4:0] owed_i;
  logic [4:0] owed_q;

  always_comb begin
    owed_i = '0;
    owed_q = '0;
    for (int product = 0; product < PRODUCTS; product++) begin
      owed_i = owed_i + 5'(negation_i[product]);
      owed_q = owed_q + 5'(negation_q[product]);
    end
  end

  // PRODUCT REGISTER
  logic [PRODUCTS-1:0][MULTIPLE_WIDTH-1:0] part_row_i;
  logic [PRODUCTS-1:0][MULTIPLE_WIDTH-1:0] part_row_q;
  logic [4:0]                              part_owed_i;
  logic [4:0]                              part_owed_q;
  logic                                    part_valid;
  logic                                    part_pol;
  logic                                    part_sof;
  logic                                    part_pilot;
  logic [SYMBOL_WIDTH-1:0]                 part_decision;
  logic [SAMPLE_WIDTH-1:0]                 part_sample_i;
  logic [SAMPLE_WIDTH-1:0]                 part_sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      part_row_i <= '0;
      part_row_q <= '0;
      part_owed_i <= '0;
      part_owed_q <= '0;
      part_valid <= 1'b0;
      part_pol <= 1'b0;
      part_sof <= 1'b0;
      part_pilot <= 1'b0;
      part_decision <= '0;
      part_sample_i <= '0;
      part_sample_q <= '0;
    end else begin
      part_row_i <= row_i;
      part_row_q <= row_q;
      part_owed_i <= owed_i;
      part_owed_q <= owed_q;
      part_valid <= sample_valid;
      part_pol <= tap_pol;
      part_sof <= sample_sof;
      part_pilot <= sample_pilot;
      part_decision <= decision;
      part_sample_i <= sample_i;
      part_sample_q <= sample_q;
    end
  end

  // CARRY-SAVE SUMS
  // 32 * r - S exactly, modulo 2^SUM_WIDTH, which holds every value.
  logic [PRODUCTS:0][SUM_WIDTH-1:0] terms_i;
  logic [PRODUCTS:0][SUM_WIDTH-1:0] terms_q;
  logic [1:0][SUM_WIDTH-1:0]        rows_i;
  logic [1:0][SUM_WIDTH-1:0]        rows_q;

  for (genvar product = 0; product < PRODUCTS; product++) begin : gen_term
    assign terms_i[product] = SUM_WIDTH'(signed'(part_row_i[product]));
    assign terms_q[product] = SUM_WIDTH'(signed'(part_row_q[product]));
  end

  assign terms_i[PRODUCTS] = {(SUM_WIDTH-5)'(signed'(part_sample_i)), part_owed_i};
  assign terms_q[PRODUCTS] = {(SUM_WIDTH-5)'(signed'(part_sample_q)), part_owed_q};

  // The tree's own carry-propagate sum is left open: the two rows are
  // registered and added in the next cycle.
  rsse_carry_save #(.TERMS(PRODUCTS + 1), .WIDTH(SUM_WIDTH)) u_sum_i (
    .terms (terms_i),
    .rows  (rows_i),
    .sum   ()
  );

  rsse_carry_save #(.TERMS(PRODUCTS + 1), .WIDTH(SUM_WIDTH)) u_sum_q (
    .terms (terms_q),
    .rows  (rows_q),
    .sum   ()
  );

  // ROW REGISTER
  logic [1:0][SUM_WIDTH-1:0] term_rows_i;
  logic [1:0][SUM_WIDTH-1:0] term_rows_q;
  logic                      term_valid;
  logic                      term_pol;
  logic                      term_sof;
  logic                      term_pilot;
  logic [SYMBOL_WIDTH-1:0]   term_decision;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      term_rows_i <= '0;
      term_rows_q <= '0;
      term_valid <= 1'b0;
      term_pol <= 1'b0;
      term_sof <= 1'b0;
      term_pilot <= 1'b0;
      term_decision <= '0;
    end else begin
      term_rows_i <= rows_i;
      term_rows_q <= rows_q;
      term_valid <= part_valid;
      term_pol <= part_pol;
      term_sof <= part_sof;
      term_pilot <= part_pilot;
      term_decision <= part_decision;
    end
  end

  // CARRY PROPAGATE
  logic [SUM_WIDTH-1:0] total_i;
  logic [SUM_WIDTH-1:0] total_q;

  assign total_i = term_rows_i[0] + term_rows_i[1];
  assign total_q = term_rows_q[0] + term_rows_q[1];

  // SATURATION
  localparam int SHIFTED_WIDTH = SUM_WIDTH - 5;

  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic [SHIFTED_WIDTH-1:0] value);
    logic [SHIFTED_WIDTH-SAMPLE_WIDTH:0] top;
    top = value[SHIFTED_WIDTH-1:SAMPLE_WIDTH-1];
    if ((top == '0) || (top == '1)) begin
      return value[SAMPLE_WIDTH-1:0];
    end else begin
      return {value[SHIFTED_WIDTH-1], {(SAMPLE_WIDTH-1){~value[SHIFTED_WIDTH-1]}}};
    end
  endfunction

  // RESULT REGISTER
  // A null slot leaves every field but the polarization at 0.
  logic                    align_valid [ALIGN_STAGES+1];
  logic                    align_pol [ALIGN_STAGES+1];
  logic                    align_sof [ALIGN_STAGES+1];
  logic                    align_pilot [ALIGN_STAGES+1];
  logic [SYMBOL_WIDTH-1:0] align_decision [ALIGN_STAGES+1];
  logic [SAMPLE_WIDTH-1:0] align_i [ALIGN_STAGES+1];
  logic [SAMPLE_WIDTH-1:0] align_q [ALIGN_STAGES+1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      align_valid[0] <= 1'b0;
      align_pol[0] <= 1'b0;
      align_sof[0] <= 1'b0;
      align_pilot[0] <= 1'b0;
      align_decision[0] <= '0;
      align_i[0] <= '0;
      align_q[0] <= '0;
    end else begin
      align_valid[0] <= term_valid;
      align_pol[0] <= term_pol;
      align_sof[0] <= term_sof;
      align_pilot[0] <= term_pilot;
      align_decision[0] <= term_valid ? term_decision : '0;
      align_i[0] <= term_valid ? saturate(total_i[SUM_WIDTH-1:5]) : '0;
      align_q[0] <= term_valid ? saturate(total_q[SUM_WIDTH-1:5]) : '0;
    end
  end

  // LATENCY ALIGNMENT
  // The result is ready at edge c + 221; plain stages bring it to c + 223.
  for (genvar stage = 1; stage <= ALIGN_STAGES; stage++) begin : gen_align
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        align_valid[stage] <= 1'b0;
        align_pol[stage] <= 1'b0;
        align_sof[stage] <= 1'b0;
        align_pilot[stage] <= 1'b0;
        align_decision[stage] <= '0;
        align_i[stage] <= '0;
        align_q[stage] <= '0;
      end else begin
        align_valid[stage] <= align_valid[stage-1];
        align_pol[stage] <= align_pol[stage-1];
        align_sof[stage] <= align_sof[stage-1];
        align_pilot[stage] <= align_pilot[stage-1];
        align_decision[stage] <= align_decision[stage-1];
        align_i[stage] <= align_i[stage-1];
        align_q[stage] <= align_q[stage-1];
      end
    end
  end

  assign result_valid = align_valid[ALIGN_STAGES];
  assign result_pol = align_pol[ALIGN_STAGES];
  assign result_sof = align_sof[ALIGN_STAGES];
  assign result_pilot = align_pilot[ALIGN_STAGES];
  assign result_decision = align_decision[ALIGN_STAGES];
  assign result_i = align_i[ALIGN_STAGES];
  assign result_q = align_q[ALIGN_STAGES];

endmodule
