// Pipelined 16-way modulo minimum of the path metrics, shared by both polarizations.
module rsse_best_state
  import rsse_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic [1:0]                 step_valid,     // metrics of a step of polarization p
  input  logic [1:0]                 search_valid,   // search the metrics of polarization p
  input  logic [16*METRIC_WIDTH-1:0] metrics,        // state s at [14s+13:14s]
  output logic [1:0]                 best_valid,
  output logic [3:0]                 best_index
);

  typedef logic [METRIC_WIDTH-1:0] metric_t;

  // MODULO COMPARE
  // A < B when (A - B) mod 2^14 has its top bit set.
  function automatic logic less(input metric_t first, input metric_t second);
    metric_t difference;
    difference = first - second;
    return difference[METRIC_WIDTH-1];
  endfunction

  // FOUR-WAY TREE
  // Pairs (0,1) and (2,3), then the two winners, ties to the lower index. All
  // six compares start from the register, so a level costs one subtraction.
  // The final pick is written as AND-OR terms: a case here lets synthesis
  // share one subtractor behind an operand mux, which doubles the depth.
  // The four metrics come packed, state 4q + m at [14m+13:14m].
  function automatic logic [1:0] quad_select(input logic [4*METRIC_WIDTH-1:0] metric);
    logic less_10;
    logic less_32;
    logic less_20;
    logic less_21;
    logic less_30;
    logic less_31;
    logic high_wins;
    less_10 = less(metric[METRIC_WIDTH*1 +: METRIC_WIDTH], metric[METRIC_WIDTH*0 +: METRIC_WIDTH]);
    less_32 = less(metric[METRIC_WIDTH*3 +: METRIC_WIDTH], metric[METRIC_WIDTH*2 +: METRIC_WIDTH]);
    less_20 = less(metric[METRIC_WIDTH*2 +: METRIC_WIDTH], metric[METRIC_WIDTH*0 +: METRIC_WIDTH]);
    less_21 = less(metric[METRIC_WIDTH*2 +: METRIC_WIDTH], metric[METRIC_WIDTH*1 +: METRIC_WIDTH]);
    less_30 = less(metric[METRIC_WIDTH*3 +: METRIC_WIDTH], metric[METRIC_WIDTH*0 +: METRIC_WIDTH]);
    less_31 = less(metric[METRIC_WIDTH*3 +: METRIC_WIDTH], metric[METRIC_WIDTH*1 +: METRIC_WIDTH]);
    high_wins = (~less_32 & ~less_10 & less_20)
              | (~less_32 & less_10 & less_21)
              | (less_32 & ~less_10 & less_30)
              | (less_32 & less_10 & less_31);
    return high_wins ? {1'b1, less_32} : {1'b0, less_10};
  endfunction

  // INPUT REGISTER
  logic    input_clk;
  metric_t input_metric [16];
  logic    input_valid;
  logic    input_pol;

  rsse_clock_gate u_input_gate (
    .clk     (clk),
    .enable  (|search_valid),
    .scan_en (scan_en),
    .gclk    (input_clk)
  );

  always_ff @(posedge input_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int s = 0; s < 16; s++) begin
        input_metric[s] <= '0;
      end
    end else begin
      for (int s = 0; s < 16; s++) begin
        input_metric[s] <= metrics[METRIC_WIDTH*s +: METRIC_WIDTH];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_pol <= 1'b0;
    end else begin
      input_valid <= |search_valid;
      input_pol <= search_valid[1];
    end
  end

  // LEVELS 1 AND 2
  metric_t    quad_metric [4];
  logic [1:0] quad_index [4];

  always_comb begin
    logic [4*METRIC_WIDTH-1:0] group;
    for (int quad = 0; quad < 4; quad++) begin
      for (int member = 0; member < 4; member++) begin
        group[METRIC_WIDTH*member +: METRIC_WIDTH] = input_metric[4*quad + member];
      end
      quad_index[quad] = quad_select(group);
      quad_metric[quad] = group[METRIC_WIDTH*quad_index[quad] +: METRIC_WIDTH];
    end
  end

  // MIDDLE REGISTER
  logic       middle_clk;
  metric_t    middle_metric [4];
  logic [1:0] middle_index [4];
  logic       middle_valid;
  logic       middle_pol;

  rsse_clock_gate u_middle_gate (
    .clk     (clk),
    .enable  (input_valid),
    .scan_en (scan_en),
    .gclk    (middle_clk)
  );

  always_ff @(posedge middle_clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int quad = 0; quad < 4; quad++) begin
        middle_metric[quad] <= '0;
        middle_index[quad] <= '0;
      end
    end else begin
      for (int quad = 0; quad < 4; quad++) begin
        middle_metric[quad] <= quad_metric[quad];
        middle_index[quad] <= quad_index[quad];
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      middle_valid <= 1'b0;
      middle_pol <= 1'b0;
    end else begin
      middle_valid <= input_valid;
      middle_pol <= input_pol;
    end
  end

  // LEVELS 3 AND 4
  logic [4*METRIC_WIDTH-1:0] final_group;
  logic [1:0]                final_quad;
  logic [3:0]                final_index;

  assign final_group = {middle_metric[3], middle_metric[2], middle_metric[1], middle_metric[0]};
  assign final_quad = quad_select(final_group);
  assign final_index = {final_quad, middle_index[final_quad]};

  // RESULT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_index <= '0;
      best_valid <= '0;
    end else begin
      if (middle_valid) begin
        best_index <= final_index;
      end
      best_valid <= {middle_valid & middle_pol, middle_valid & ~middle_pol};
    end
  end

  // SPREAD CHECK
  // Offsets from state 0 are exact while the spread stays below 2^13.
  logic signed [METRIC_WIDTH-1:0] offset_low;
  logic signed [METRIC_WIDTH-1:0] offset_high;
  logic [METRIC_WIDTH:0]          spread;

  always_comb begin
    logic signed [METRIC_WIDTH-1:0] offset;
    offset_low = '0;
    offset_high = '0;
    for (int s = 1; s < 16; s++) begin
      offset = metrics[METRIC_WIDTH*s +: METRIC_WIDTH] - metrics[0 +: METRIC_WIDTH];
      if (offset < offset_low) begin
        offset_low = offset;
      end
      if (offset > offset_high) begin
        offset_high = offset;
      end
    end
    spread = (METRIC_WIDTH+1)'(offset_high) - (METRIC_WIDTH+1)'(offset_low);
  end

  // The bound holds from the first reset on: before it the metrics are arbitrary.
`ifndef SYNTHESIS
  logic reset_seen = 1'b0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset_seen && rst_n && |step_valid) begin
      assert (spread < (METRIC_WIDTH+1)'(1 << (METRIC_WIDTH-1)))
        else $error("path metric spread %0d reaches 2^13", spread);
    end
  end
`endif

endmodule
