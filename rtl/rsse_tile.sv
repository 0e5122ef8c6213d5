// State tile holding four trellis states of each polarization.
module rsse_tile
  import rsse_pkg::*;
(
  input  logic                               clk,
  input  logic                               rst_n,
  input  logic [1:0]                         tile_id,
  input  logic                               bc_start,
  input  logic                               bc_null,
  input  logic [SAMPLE_WIDTH-1:0]            bc_r_i,
  input  logic [SAMPLE_WIDTH-1:0]            bc_r_q,
  input  logic [BROADCAST_WIDTH*FB_TAPS-1:0] bc_tap_i,
  input  logic [BROADCAST_WIDTH*FB_TAPS-1:0] bc_tap_q,
  output logic [4*(2+4)-1:0]                 sv_rec,
  output logic [4*METRIC_WIDTH-1:0]          pm_out,
  output logic [STATE_WIDTH-1:0]             sto_h,
  output logic [STATE_WIDTH-1:0]             sto_v,
  output logic [STATE_WIDTH-1:0]             sto_d,
  input  logic [STATE_WIDTH-1:0]             sti_h,
  input  logic [STATE_WIDTH-1:0]             sti_v,
  input  logic [STATE_WIDTH-1:0]             sti_d,
  input  logic                               scan_en,
  input  logic                               test_mode,
  input  logic                               scan_in,
  output logic                               scan_out
);

  localparam int WIDTH = ISI_WIDTH + 1;                     // 32 * r less the ISI
  localparam int TAP_BITS = BROADCAST_WIDTH * FB_TAPS;
  localparam int KEEP_WIDTH = SYMBOL_WIDTH * (FB_TAPS - 2);  // history that survives a step

  // SHIPPED STATE FIELDS
  localparam int SAMPLE_I_LSB = METRIC_WIDTH;
  localparam int SAMPLE_Q_LSB = SAMPLE_I_LSB + SAMPLE_WIDTH;
  localparam int HISTORY_LSB = SAMPLE_Q_LSB + SAMPLE_WIDTH;
  localparam int PRED_LSB = HISTORY_LSB + HISTORY_WIDTH;

  // Chains are inserted by the flow.
  assign scan_out = 1'b0;

  // BROADCAST EDGE REGISTER
  // Step n is sampled at edge c_n + 5.
  logic                       edge_start;
  logic                       edge_null;
  logic [SAMPLE_WIDTH-1:0]    edge_sample_i;
  logic [SAMPLE_WIDTH-1:0]    edge_sample_q;
  logic [TAP_BITS-1:0]        edge_tap_i;
  logic [TAP_BITS-1:0]        edge_tap_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      edge_start <= 1'b0;
      edge_null <= 1'b0;
      edge_sample_i <= '0;
      edge_sample_q <= '0;
      edge_tap_i <= '0;
      edge_tap_q <= '0;
    end else begin
      edge_start <= bc_start;
      edge_null <= bc_null;
      edge_sample_i <= bc_r_i;
      edge_sample_q <= bc_r_q;
      edge_tap_i <= bc_tap_i;
      edge_tap_q <= bc_tap_q;
    end
  end

  // BROADCAST NEAR THE RECURSION
  // Loaded at edge c_n + 6, with the state register.
  logic                    step_start;
  logic                    step_null;
  logic [SAMPLE_WIDTH-1:0] step_sample_i;
  logic [SAMPLE_WIDTH-1:0] step_sample_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_start <= 1'b0;
      step_null <= 1'b0;
      step_sample_i <= '0;
      step_sample_q <= '0;
    end else begin
      step_start <= edge_start;
      step_null <= edge_null;
      step_sample_i <= edge_sample_i;
      step_sample_q <= edge_sample_q;
    end
  end

  // TAP BANKS
  // One bank per cycle phase, so each bank holds the taps of one polarization
  // and only loads in its own cycles. Stage 1 reads the bank just loaded.
  logic phase;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= 1'b0;
    end else begin
      phase <= ~phase;
    end
  end

  logic [1:0]               bank_clock;
  logic [1:0][TAP_BITS-1:0] bank_tap_i;
  logic [1:0][TAP_BITS-1:0] bank_tap_q;

  for (genvar bank = 0; bank < 2; bank++) begin : gen_bank
    logic [TAP_BITS-1:0] tap_i;
    logic [TAP_BITS-1:0] tap_q;

    rsse_clock_gate u_gate (
      .clk(clk),
      .enable(phase ^ bank[0]),
      .scan_en(scan_en),
      .gclk(bank_clock[bank])
    );

    always_ff @(posedge bank_clock[bank] or negedge rst_n) begin
      if (!rst_n) begin
        tap_i <= '0;
        tap_q <= '0;
      end else begin
        tap_i <= edge_tap_i;
        tap_q <= edge_tap_q;
      end
    end

    assign bank_tap_i[bank] = tap_i;
    assign bank_tap_q[bank] = tap_q;
  end

  logic [TAP_BITS-1:0] step_tap_i;
  logic [TAP_BITS-1:0] step_tap_q;

  assign step_tap_i = bank_tap_i[phase];
  assign step_tap_q = bank_tap_q[phase];

  // TAP MULTIPLES
  // Shared by the four states: odd multiples of every tap, and for tap 1 the
  // signed products with all eight coordinates.
  localparam int PRODUCT_WIDTH = BROADCAST_WIDTH + 3;

  logic [FB_TAPS-1:0][3:0][PRODUCT_WIDTH-1:0] multiple_i;
  logic [FB_TAPS-1:0][3:0][PRODUCT_WIDTH-1:0] multiple_q;
  logic [7:0][PRODUCT_WIDTH-1:0]              first_tap_i;
  logic [7:0][PRODUCT_WIDTH-1:0]              first_tap_q;

  for (genvar tap = 0; tap < FB_TAPS; tap++) begin : gen_multiple
    rsse_tap_multiples u_multiples_i (
      .tap(step_tap_i[BROADCAST_WIDTH*tap +: BROADCAST_WIDTH]),
      .multiple(multiple_i[tap])
    );

    rsse_tap_multiples u_multiples_q (
      .tap(step_tap_q[BROADCAST_WIDTH*tap +: BROADCAST_WIDTH]),
      .multiple(multiple_q[tap])
    );
  end

  rsse_tap_table u_table_i (
    .multiple(multiple_i[0]),
    .product(first_tap_i)
  );

  rsse_tap_table u_table_q (
    .multiple(multiple_q[0]),
    .product(first_tap_q)
  );

  // STATE REGISTER
  // Slot d holds state (t, t ^ d): slot 0 is kept, the others come from the
  // horizontal, vertical and diagonal neighbours. Captured at edge c_n + 8.
  logic [3:0][STATE_WIDTH-1:0] new_state;
  logic [3:0][STATE_WIDTH-1:0] state_register;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_register <= '0;
    end else begin
      state_register[0] <= new_state[0];
      state_register[1] <= sti_h;
      state_register[2] <= sti_v;
      state_register[3] <= sti_d;
    end
  end

  // STAGE 1
  // The stream start replaces every state with PM 0, z 0 and an empty history.
  logic [3:0][STATE_WIDTH-1:0]            current;
  logic [3:0][3:0][3:0]                   point;          // [slot][subset]
  logic [3:0][3:0][BRANCH_WIDTH-1:0]      branch_metric;  // [slot][subset]
  logic [3:0][WIDTH-1:0]                  partial_i;
  logic [3:0][WIDTH-1:0]                  partial_q;
  logic [3:0][1:0][PRODUCT_WIDTH-1:0]     product_ii;     // [slot][subset bit]
  logic [3:0][1:0][PRODUCT_WIDTH-1:0]     product_qq;
  logic [3:0][1:0][PRODUCT_WIDTH-1:0]     product_iq;
  logic [3:0][1:0][PRODUCT_WIDTH-1:0]     product_qi;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_stage1
    assign current[slot] = step_start ? '0 : state_register[slot];

    for (genvar subset = 0; subset < 4; subset++) begin : gen_subset
      rsse_branch_metric #(.SUBSET(2'(subset))) u_branch_metric (
        .sample_i(current[slot][SAMPLE_I_LSB +: SAMPLE_WIDTH]),
        .sample_q(current[slot][SAMPLE_Q_LSB +: SAMPLE_WIDTH]),
        .null_slot(step_null),
        .point(point[slot][subset]),
        .metric(branch_metric[slot][subset])
      );
    end

    rsse_feedback_sum #(.WIDTH(WIDTH)) u_feedback_sum (
      .sample_i(step_sample_i),
      .sample_q(step_sample_q),
      .multiple_i(multiple_i),
      .multiple_q(multiple_q),
      .history(current[slot][HISTORY_LSB +: HISTORY_WIDTH]),
      .partial_i(partial_i[slot]),
      .partial_q(partial_q[slot])
    );

    // Tap 1 terms of a_n for each subset bit. The I coordinate of a branch
    // depends only on j[1] and the Q coordinate only on j[0].
    for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : gen_first_tap
      logic [2:0] index_i;
      logic [2:0] index_q;

      assign index_i = {point[slot][2*bit_value][3:2], 1'(bit_value)};
      assign index_q = {point[slot][bit_value][1:0], 1'(bit_value)};

      // z_I gains - b_I * a_I + b_Q * a_Q, z_Q gains - b_I * a_Q - b_Q * a_I;
      // an inverted index negates the coordinate.
      assign product_ii[slot][bit_value] = first_tap_i[~index_i];
      assign product_qq[slot][bit_value] = first_tap_q[index_q];
      assign product_iq[slot][bit_value] = first_tap_i[~index_q];
      assign product_qi[slot][bit_value] = first_tap_q[~index_i];
    end
  end

  // STAGE 2 REGISTER
  // Reordered from local slots to predecessor index x, and from subset j to
  // the destination of new state (j, t): kept, horizontal, vertical, diagonal.
  logic [3:0][METRIC_WIDTH-1:0]           order_path_metric;    // [x]
  logic [5:0][METRIC_WIDTH-1:0]           order_difference;
  logic [3:0][WIDTH-1:0]                  order_partial_i;
  logic [3:0][WIDTH-1:0]                  order_partial_q;
  logic [3:0][KEEP_WIDTH-1:0]             order_history;
  logic [3:0][3:0][BRANCH_WIDTH-1:0]      order_branch_metric;  // [destination][x]
  logic [3:0][3:0][3:0]                   order_point;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     order_product_ii;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     order_product_qq;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     order_product_iq;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     order_product_qi;

  for (genvar x = 0; x < 4; x++) begin : gen_order
    logic [STATE_WIDTH-1:0]            source;
    logic [3:0][BRANCH_WIDTH-1:0]      source_metric;
    logic [3:0][3:0]                   source_point;
    logic [1:0][PRODUCT_WIDTH-1:0]     source_ii;
    logic [1:0][PRODUCT_WIDTH-1:0]     source_qq;
    logic [1:0][PRODUCT_WIDTH-1:0]     source_iq;
    logic [1:0][PRODUCT_WIDTH-1:0]     source_qi;

    assign source = current[2'(x) ^ tile_id];
    assign source_metric = branch_metric[2'(x) ^ tile_id];
    assign source_point = point[2'(x) ^ tile_id];
    assign source_ii = product_ii[2'(x) ^ tile_id];
    assign source_qq = product_qq[2'(x) ^ tile_id];
    assign source_iq = product_iq[2'(x) ^ tile_id];
    assign source_qi = product_qi[2'(x) ^ tile_id];

    assign order_path_metric[x] = source[0 +: METRIC_WIDTH];
    assign order_history[x] = source[HISTORY_LSB +: KEEP_WIDTH];
    assign order_partial_i[x] = partial_i[2'(x) ^ tile_id];
    assign order_partial_q[x] = partial_q[2'(x) ^ tile_id];

    for (genvar destination = 0; destination < 4; destination++) begin : gen_destination
      logic [1:0] subset;

      assign subset = 2'(destination) ^ tile_id;
      assign order_branch_metric[destination][x] = source_metric[subset];
      assign order_point[destination][x] = source_point[subset];
      assign order_product_ii[destination][x] = source_ii[subset[1]];
      assign order_product_qq[destination][x] = source_qq[subset[0]];
      assign order_product_iq[destination][x] = source_iq[subset[0]];
      assign order_product_qi[destination][x] = source_qi[subset[1]];
    end
  end

  // Metric differences in the compare order of the ACS:
  // (1, 0), (3, 2), (2, 0), (2, 1), (3, 0), (3, 1).
  assign order_difference[0] = order_path_metric[1] - order_path_metric[0];
  assign order_difference[1] = order_path_metric[3] - order_path_metric[2];
  assign order_difference[2] = order_path_metric[2] - order_path_metric[0];
  assign order_difference[3] = order_path_metric[2] - order_path_metric[1];
  assign order_difference[4] = order_path_metric[3] - order_path_metric[0];
  assign order_difference[5] = order_path_metric[3] - order_path_metric[1];

  logic [3:0][METRIC_WIDTH-1:0]           stage2_path_metric;
  logic [5:0][METRIC_WIDTH-1:0]           stage2_difference;
  logic [3:0][WIDTH-1:0]                  stage2_partial_i;
  logic [3:0][WIDTH-1:0]                  stage2_partial_q;
  logic [3:0][KEEP_WIDTH-1:0]             stage2_history;
  logic [3:0][3:0][BRANCH_WIDTH-1:0]      stage2_branch_metric;
  logic [3:0][3:0][3:0]                   stage2_point;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     stage2_product_ii;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     stage2_product_qq;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     stage2_product_iq;
  logic [3:0][3:0][PRODUCT_WIDTH-1:0]     stage2_product_qi;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_path_metric <= '0;
      stage2_difference <= '0;
      stage2_partial_i <= '0;
      stage2_partial_q <= '0;
      stage2_history <= '0;
      stage2_branch_metric <= '0;
      stage2_point <= '0;
      stage2_product_ii <= '0;
      stage2_product_qq <= '0;
      stage2_product_iq <= '0;
      stage2_product_qi <= '0;
    end else begin
      stage2_path_metric <= order_path_metric;
      stage2_difference <= order_difference;
      stage2_partial_i <= order_partial_i;
      stage2_partial_q <= order_partial_q;
      stage2_history <= order_history;
      stage2_branch_metric <= order_branch_metric;
      stage2_point <= order_point;
      stage2_product_ii <= order_product_ii;
      stage2_product_qq <= order_product_qq;
      stage2_product_iq <= order_product_iq;
      stage2_product_qi <= order_product_qi;
    end
  end

  // STAGE 2
  for (genvar destination = 0; destination < 4; destination++) begin : gen_stage2
    rsse_acs #(.WIDTH(WIDTH)) u_acs (
      .subset(2'(destination) ^ tile_id),
      .path_metric(stage2_path_metric),
      .metric_difference(stage2_difference),
      .branch_metric(stage2_branch_metric[destination]),
      .point(stage2_point[destination]),
      .partial_i(stage2_partial_i),
      .partial_q(stage2_partial_q),
      .product_ii(stage2_product_ii[destination]),
      .product_qq(stage2_product_qq[destination]),
      .product_iq(stage2_product_iq[destination]),
      .product_qi(stage2_product_qi[destination]),
      .history(stage2_history),
      .state(new_state[destination])
    );
  end

  // SHUFFLE
  assign sto_h = new_state[1];
  assign sto_v = new_state[2];
  assign sto_d = new_state[3];

  // RESULTS
  // States 4t + x after the step, valid after edge c_n + 9.
  logic [4*(2+4)-1:0]        result_record;
  logic [4*METRIC_WIDTH-1:0] result_metric;

  for (genvar x = 0; x < 4; x++) begin : gen_result
    logic [STATE_WIDTH-1:0] source;

    assign source = state_register[2'(x) ^ tile_id];
    assign result_record[6*x +: 6] = {source[PRED_LSB +: 2], source[HISTORY_LSB +: 4]};
    assign result_metric[METRIC_WIDTH*x +: METRIC_WIDTH] = source[0 +: METRIC_WIDTH];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      sv_rec <= '0;
      pm_out <= '0;
    end else begin
      sv_rec <= result_record;
      pm_out <= result_metric;
    end
  end

endmodule
