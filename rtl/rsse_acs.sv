// Four-way modulo add-compare-select of one new state, with its sample and history.
module rsse_acs
  import rsse_pkg::*;
#(
  parameter int WIDTH = ISI_WIDTH + 1
) (
  input  logic [1:0]                               subset,             // j of new state (j, t)
  input  logic [3:0][METRIC_WIDTH-1:0]             path_metric,        // per predecessor (t, x)
  input  logic [5:0][METRIC_WIDTH-1:0]             metric_difference,  // PM_a - PM_b, pairs as below
  input  logic [3:0][BRANCH_WIDTH-1:0]             branch_metric,
  input  logic [3:0][3:0]                          point,
  input  logic [3:0][WIDTH-1:0]                    partial_i,
  input  logic [3:0][WIDTH-1:0]                    partial_q,
  input  logic [3:0][BROADCAST_WIDTH+2:0]          product_ii,         // tap 1 terms of the branch
  input  logic [3:0][BROADCAST_WIDTH+2:0]          product_qq,
  input  logic [3:0][BROADCAST_WIDTH+2:0]          product_iq,
  input  logic [3:0][BROADCAST_WIDTH+2:0]          product_qi,
  input  logic [3:0][SYMBOL_WIDTH*(FB_TAPS-2)-1:0] history,            // newest L-2 symbols
  output logic [STATE_WIDTH-1:0]                   state
);

  // CANDIDATE METRICS
  logic [3:0][METRIC_WIDTH-1:0] candidate;

  for (genvar x = 0; x < 4; x++) begin : gen_candidate
    assign candidate[x] = path_metric[x] + METRIC_WIDTH'(branch_metric[x]);
  end

  // MODULO COMPARES
  // M_a < M_b is bit 13 of (PM_a - PM_b) + BM_a - BM_b, so that all six
  // compares start at the register instead of after the candidate adders.
  localparam int PAIRS = 6;

  // Pairs (1, 0) and (3, 2) pick w01 and w23; the other four compare the winners.
  function automatic int first_of(input int pair);
    case (pair)
      0: return 1;
      1: return 3;
      2: return 2;
      3: return 2;
      default: return 3;
    endcase
  endfunction

  function automatic int second_of(input int pair);
    case (pair)
      0: return 0;
      1: return 2;
      2: return 0;
      3: return 1;
      4: return 0;
      default: return 1;
    endcase
  endfunction

  logic [PAIRS-1:0] less;

  for (genvar pair = 0; pair < PAIRS; pair++) begin : gen_compare
    localparam int FIRST = first_of(pair);
    localparam int SECOND = second_of(pair);

    logic [3:0][METRIC_WIDTH-1:0] rows;
    logic [METRIC_WIDTH-1:0]      difference;

    assign rows[0] = metric_difference[pair];
    assign rows[1] = METRIC_WIDTH'(branch_metric[FIRST]);
    assign rows[2] = ~METRIC_WIDTH'(branch_metric[SECOND]);
    assign rows[3] = METRIC_WIDTH'(1);

    rsse_carry_save #(.TERMS(4), .WIDTH(METRIC_WIDTH)) u_difference (
      .terms(rows),
      .sum(difference)
    );

    assign less[pair] = difference[METRIC_WIDTH-1];
  end

  // SELECT
  // Ties keep the lower index: w01, then w23, then the two winners.
  logic [1:0] winner_low;
  logic [1:0] winner_high;
  logic       high_wins;
  logic [1:0] survivor;

  assign winner_low = less[0] ? 2'd1 : 2'd0;
  assign winner_high = less[1] ? 2'd3 : 2'd2;

  always_comb begin
    case ({winner_high[0], winner_low[0]})
      2'b00: high_wins = less[2];
      2'b01: high_wins = less[3];
      2'b10: high_wins = less[4];
      default: high_wins = less[5];
    endcase
  end

  assign survivor = high_wins ? winner_high : winner_low;

  // CANDIDATE SAMPLES
  logic [3:0][SAMPLE_WIDTH-1:0] sample_i;
  logic [3:0][SAMPLE_WIDTH-1:0] sample_q;

  for (genvar x = 0; x < 4; x++) begin : gen_sample
    rsse_corrected_sample #(.WIDTH(WIDTH)) u_sample_i (
      .partial(partial_i[x]),
      .first_product(product_ii[x]),
      .second_product(product_qq[x]),
      .sample(sample_i[x])
    );

    rsse_corrected_sample #(.WIDTH(WIDTH)) u_sample_q (
      .partial(partial_q[x]),
      .first_product(product_iq[x]),
      .second_product(product_qi[x]),
      .sample(sample_q[x])
    );
  end

  // NEW STATE
  assign state = {survivor,
                  history[survivor],
                  subset,
                  point[survivor],
                  sample_q[survivor],
                  sample_i[survivor],
                  candidate[survivor]};

endmodule
