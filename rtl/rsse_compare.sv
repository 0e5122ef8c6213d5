// The six modulo compares of the candidate metrics of one new state.
module rsse_compare
  import rsse_pkg::*;
(
  input  logic [5:0][METRIC_WIDTH-1:0] metric_difference,  // PM_a - PM_b, pairs as below
  input  logic [3:0][BRANCH_WIDTH-1:0] branch_metric,      // per predecessor (t, x)
  output logic [5:0]                   less                // M_a < M_b
);

  // MODULO COMPARES
  // M_a < M_b is bit 13 of (PM_a - PM_b) + BM_a - BM_b, so that the path
  // metric differences can start at the state register.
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

  for (genvar pair = 0; pair < 6; pair++) begin : gen_compare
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
      .rows(),
      .sum(difference)
    );

    assign less[pair] = difference[METRIC_WIDTH-1];
  end

endmodule
