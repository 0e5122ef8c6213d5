// Select of one new state from its four candidates, with the compares done in stage 1.
module rsse_acs
  import rsse_pkg::*;
#(
  parameter int WIDTH = ISI_WIDTH + 1
) (
  input  logic [1:0]                               subset,      // j of new state (j, t)
  input  logic [5:0]                               less,        // compares in the pair order of rsse_compare
  input  logic [3:0][METRIC_WIDTH-1:0]             path_metric, // per predecessor (t, x)
  input  logic [3:0][BRANCH_WIDTH-1:0]             branch_metric,
  input  logic [3:0][3:0]                          point,
  input  logic [3:0][WIDTH-6:0]                    scaled_i,    // corrected samples before saturation
  input  logic [3:0][WIDTH-6:0]                    scaled_q,
  input  logic [3:0][SYMBOL_WIDTH*(FB_TAPS-2)-1:0] history,     // newest L-2 symbols
  output logic [STATE_WIDTH-1:0]                   state
);

  // CANDIDATE METRICS
  logic [3:0][METRIC_WIDTH-1:0] candidate;

  for (genvar x = 0; x < 4; x++) begin : gen_candidate
    assign candidate[x] = path_metric[x] + METRIC_WIDTH'(branch_metric[x]);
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

  // SATURATE
  // Done on every candidate, so that it runs beside the select.
  localparam logic signed [WIDTH-6:0] HIGHEST = 511;
  localparam logic signed [WIDTH-6:0] LOWEST = -512;

  function automatic logic [SAMPLE_WIDTH-1:0] saturate(input logic signed [WIDTH-6:0] value);
    if (value > HIGHEST) begin
      return 10'h1FF;
    end else if (value < LOWEST) begin
      return 10'h200;
    end else begin
      return value[SAMPLE_WIDTH-1:0];
    end
  endfunction

  logic [3:0][SAMPLE_WIDTH-1:0] sample_i;
  logic [3:0][SAMPLE_WIDTH-1:0] sample_q;

  for (genvar x = 0; x < 4; x++) begin : gen_sample
    assign sample_i[x] = saturate(scaled_i[x]);
    assign sample_q[x] = saturate(scaled_q[x]);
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
