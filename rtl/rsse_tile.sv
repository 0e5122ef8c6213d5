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
  output logic [SHIPPED_WIDTH-1:0]           sto_h,
  output logic [SHIPPED_WIDTH-1:0]           sto_v,
  output logic [SHIPPED_WIDTH-1:0]           sto_d,
  input  logic [SHIPPED_WIDTH-1:0]           sti_h,
  input  logic [SHIPPED_WIDTH-1:0]           sti_v,
  input  logic [SHIPPED_WIDTH-1:0]           sti_d,
  input  logic [SHIPPED_WIDTH-1:0]           fti_d,          // diagonal state passing through
  output logic [SHIPPED_WIDTH-1:0]           fto_d,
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
  localparam int SUBSET_LSB = HISTORY_LSB + 4;  // subset of the newest symbol, not shipped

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

  // STEP MULTIPLES
  // Odd multiples of every tap, formed from the edge register so that stage 1
  // starts from registered multiples. Loaded every cycle with the step.
  localparam int PRODUCT_WIDTH = BROADCAST_WIDTH + 3;

  logic [FB_TAPS-1:0][3:0][PRODUCT_WIDTH-1:0] edge_multiple_i;
  logic [FB_TAPS-1:0][3:0][PRODUCT_WIDTH-1:0] edge_multiple_q;
  logic [FB_TAPS-1:0][3:0][PRODUCT_WIDTH-1:0] multiple_i;
  logic [FB_TAPS-1:0][3:0][PRODUCT_WIDTH-1:0] multiple_q;

  for (genvar tap = 0; tap < FB_TAPS; tap++) begin : gen_multiple
    rsse_tap_multiples u_multiples_i (
      .tap(edge_tap_i[BROADCAST_WIDTH*tap +: BROADCAST_WIDTH]),
      .multiple(edge_multiple_i[tap])
    );

    rsse_tap_multiples u_multiples_q (
      .tap(edge_tap_q[BROADCAST_WIDTH*tap +: BROADCAST_WIDTH]),
      .multiple(edge_multiple_q[tap])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      multiple_i <= '0;
      multiple_q <= '0;
    end else begin
      multiple_i <= edge_multiple_i;
      multiple_q <= edge_multiple_q;
    end
  end

  // STATE REGISTER
  // Slot d holds state (t, t ^ d): slot 0 is kept, the others come from the
  // horizontal, vertical and diagonal neighbours. Captured at edge c_n + 8.
  logic [3:0][STATE_WIDTH-1:0] new_state;
  logic [3:0][STATE_WIDTH-1:0] state_register;
  logic [4*STATE_WIDTH-1:0]    state_register_flat;  // flat views take the tile_id selects

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state_register <= '0;
    end else begin
      state_register[0] <= new_state[0];
      state_register[1] <= {sti_h[SHIPPED_WIDTH-1:SUBSET_LSB], tile_id, sti_h[SUBSET_LSB-1:0]};
      state_register[2] <= {sti_v[SHIPPED_WIDTH-1:SUBSET_LSB], tile_id, sti_v[SUBSET_LSB-1:0]};
      state_register[3] <= {sti_d[SHIPPED_WIDTH-1:SUBSET_LSB], tile_id, sti_d[SUBSET_LSB-1:0]};
    end
  end

  // STAGE 1
  // The stream start replaces every state with PM 0 and an empty history.
  // The slicers and the feedback products read the state ungated, because
  // the start step is a null slot with all taps 0. Only the start step's own
  // decision records see the old z.
  localparam int SCALED_WIDTH = WIDTH - 5;

  logic [3:0][METRIC_WIDTH-1:0]           path_metric;
  logic [4*METRIC_WIDTH-1:0]              path_metric_flat;
  logic [3:0][KEEP_WIDTH-1:0]             kept_history;
  logic [3:0][3:0][3:0]                   point;          // [slot][subset]
  logic [3:0][3:0][BRANCH_WIDTH-1:0]      branch_metric;  // [slot][subset]
  logic [16*BRANCH_WIDTH-1:0]             branch_metric_flat;
  logic [3:0][3:0][SCALED_WIDTH-1:0]      scaled_i;       // [slot][subset]
  logic [3:0][3:0][SCALED_WIDTH-1:0]      scaled_q;

  for (genvar slot = 0; slot < 4; slot++) begin : gen_stage1
    logic [SAMPLE_WIDTH-1:0]      sample_i;
    logic [SAMPLE_WIDTH-1:0]      sample_q;
    logic [3:0][WIDTH-1:0]        partial_i;
    logic [3:0][WIDTH-1:0]        partial_q;
    logic [1:0][WIDTH-1:0]        row_ii;                 // [subset bit]
    logic [1:0][WIDTH-1:0]        row_qq;
    logic [1:0][WIDTH-1:0]        row_iq;
    logic [1:0][WIDTH-1:0]        row_qi;
    logic [1:0]                   negation_ii;
    logic [1:0]                   negation_qq;
    logic [1:0]                   negation_iq;
    logic [1:0]                   negation_qi;

    assign sample_i = state_register[slot][SAMPLE_I_LSB +: SAMPLE_WIDTH];
    assign sample_q = state_register[slot][SAMPLE_Q_LSB +: SAMPLE_WIDTH];
    assign path_metric[slot] = step_start ? '0 : state_register[slot][0 +: METRIC_WIDTH];
    assign kept_history[slot] = step_start ? '0 : state_register[slot][HISTORY_LSB +: KEEP_WIDTH];

    for (genvar subset = 0; subset < 4; subset++) begin : gen_subset
      rsse_branch_metric #(.SUBSET(2'(subset))) u_branch_metric (
        .sample_i(sample_i),
        .sample_q(sample_q),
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
      .history(state_register[slot][HISTORY_LSB +: HISTORY_WIDTH]),
      .partial_i(partial_i),
      .partial_q(partial_q)
    );

    // Tap 1 terms of a_n for each subset bit. The I coordinate of a branch
    // depends only on j[1] and the Q coordinate only on j[0].
    for (genvar bit_value = 0; bit_value < 2; bit_value++) begin : gen_first_tap
      logic [2:0] index_i;
      logic [2:0] index_q;

      assign index_i = {point[slot][2*bit_value][3:2], 1'(bit_value)};
      assign index_q = {point[slot][bit_value][1:0], 1'(bit_value)};

      // z_I gains - b_I * a_I + b_Q * a_Q, z_Q gains - b_I * a_Q - b_Q * a_I.
      rsse_tap_product #(.WIDTH(WIDTH)) u_ii (
        .multiple(multiple_i[0]),
        .index(index_i),
        .subtract(1'b1),
        .row(row_ii[bit_value]),
        .negation(negation_ii[bit_value])
      );

      rsse_tap_product #(.WIDTH(WIDTH)) u_qq (
        .multiple(multiple_q[0]),
        .index(index_q),
        .subtract(1'b0),
        .row(row_qq[bit_value]),
        .negation(negation_qq[bit_value])
      );

      rsse_tap_product #(.WIDTH(WIDTH)) u_iq (
        .multiple(multiple_i[0]),
        .index(index_q),
        .subtract(1'b1),
        .row(row_iq[bit_value]),
        .negation(negation_iq[bit_value])
      );

      rsse_tap_product #(.WIDTH(WIDTH)) u_qi (
        .multiple(multiple_q[0]),
        .index(index_i),
        .subtract(1'b1),
        .row(row_qi[bit_value]),
        .negation(negation_qi[bit_value])
      );
    end

    // Corrected sample of every branch of the slot.
    for (genvar subset = 0; subset < 4; subset++) begin : gen_branch
      rsse_corrected_sample #(.WIDTH(WIDTH)) u_sample_i (
        .partial(partial_i),
        .first_row(row_ii[subset / 2]),
        .first_negation(negation_ii[subset / 2]),
        .second_row(row_qq[subset % 2]),
        .second_negation(negation_qq[subset % 2]),
        .scaled(scaled_i[slot][subset])
      );

      rsse_corrected_sample #(.WIDTH(WIDTH)) u_sample_q (
        .partial(partial_q),
        .first_row(row_iq[subset % 2]),
        .first_negation(negation_iq[subset % 2]),
        .second_row(row_qi[subset / 2]),
        .second_negation(negation_qi[subset / 2]),
        .scaled(scaled_q[slot][subset])
      );
    end
  end

  // COMPARES
  // Only the compares are reordered in stage 1, from local slots to
  // predecessor index x and from subset j to the destination of new state
  // (j, t): kept, horizontal, vertical, diagonal. Stage 2 reorders the rest
  // beside the select.
  logic [3:0][METRIC_WIDTH-1:0]           order_path_metric;    // [x]
  logic [5:0][METRIC_WIDTH-1:0]           order_difference;
  logic [3:0][3:0][BRANCH_WIDTH-1:0]      order_branch_metric;  // [destination][x]
  logic [3:0][5:0]                        less;                 // [destination]

  assign path_metric_flat = path_metric;
  assign branch_metric_flat = branch_metric;

  for (genvar x = 0; x < 4; x++) begin : gen_order
    assign order_path_metric[x] = path_metric_flat[METRIC_WIDTH * (2'(x) ^ tile_id) +: METRIC_WIDTH];

    for (genvar destination = 0; destination < 4; destination++) begin : gen_destination
      assign order_branch_metric[destination][x] = branch_metric_flat[BRANCH_WIDTH * {2'(x) ^ tile_id, 2'(destination) ^ tile_id} +: BRANCH_WIDTH];
    end
  end

  // Metric differences in the compare order: (1, 0), (3, 2), (2, 0), (2, 1), (3, 0), (3, 1).
  assign order_difference[0] = order_path_metric[1] - order_path_metric[0];
  assign order_difference[1] = order_path_metric[3] - order_path_metric[2];
  assign order_difference[2] = order_path_metric[2] - order_path_metric[0];
  assign order_difference[3] = order_path_metric[2] - order_path_metric[1];
  assign order_difference[4] = order_path_metric[3] - order_path_metric[0];
  assign order_difference[5] = order_path_metric[3] - order_path_metric[1];

  for (genvar destination = 0; destination < 4; destination++) begin : gen_compare
    rsse_compare u_compare (
      .metric_difference(order_difference),
      .branch_metric(order_branch_metric[destination]),
      .less(less[destination])
    );
  end

  // STAGE 2 REGISTER
  // Samples, points and histories stay in slot and subset order. The
  // candidate metrics are added in stage 2, beside the select.
  logic [3:0][METRIC_WIDTH-1:0]           stage2_path_metric;    // [x]
  logic [3:0][3:0][BRANCH_WIDTH-1:0]      stage2_branch_metric;  // [destination][x]
  logic [3:0][5:0]                        stage2_less;
  logic [3:0][3:0][SCALED_WIDTH-1:0]      stage2_scaled_i;
  logic [3:0][3:0][SCALED_WIDTH-1:0]      stage2_scaled_q;
  logic [3:0][3:0][3:0]                   stage2_point;
  logic [3:0][KEEP_WIDTH-1:0]             stage2_history;
  logic [16*SCALED_WIDTH-1:0]             stage2_scaled_i_flat;
  logic [16*SCALED_WIDTH-1:0]             stage2_scaled_q_flat;
  logic [63:0]                            stage2_point_flat;
  logic [4*KEEP_WIDTH-1:0]                stage2_history_flat;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage2_path_metric <= '0;
      stage2_branch_metric <= '0;
      stage2_less <= '0;
      stage2_scaled_i <= '0;
      stage2_scaled_q <= '0;
      stage2_point <= '0;
      stage2_history <= '0;
    end else begin
      stage2_path_metric <= order_path_metric;
      stage2_branch_metric <= order_branch_metric;
      stage2_less <= less;
      stage2_scaled_i <= scaled_i;
      stage2_scaled_q <= scaled_q;
      stage2_point <= point;
      stage2_history <= kept_history;
    end
  end

  assign stage2_scaled_i_flat = stage2_scaled_i;
  assign stage2_scaled_q_flat = stage2_scaled_q;
  assign stage2_point_flat = stage2_point;
  assign stage2_history_flat = stage2_history;

  // STAGE 2
  for (genvar destination = 0; destination < 4; destination++) begin : gen_stage2
    logic [3:0][3:0]              source_point;    // [x]
    logic [3:0][SCALED_WIDTH-1:0] source_scaled_i;
    logic [3:0][SCALED_WIDTH-1:0] source_scaled_q;
    logic [3:0][KEEP_WIDTH-1:0]   source_history;

    for (genvar x = 0; x < 4; x++) begin : gen_source
      assign source_point[x] = stage2_point_flat[4 * {2'(x) ^ tile_id, 2'(destination) ^ tile_id} +: 4];
      assign source_scaled_i[x] = stage2_scaled_i_flat[SCALED_WIDTH * {2'(x) ^ tile_id, 2'(destination) ^ tile_id} +: SCALED_WIDTH];
      assign source_scaled_q[x] = stage2_scaled_q_flat[SCALED_WIDTH * {2'(x) ^ tile_id, 2'(destination) ^ tile_id} +: SCALED_WIDTH];
      assign source_history[x] = stage2_history_flat[KEEP_WIDTH * (2'(x) ^ tile_id) +: KEEP_WIDTH];
    end

    rsse_acs #(.WIDTH(WIDTH)) u_acs (
      .subset(2'(destination) ^ tile_id),
      .less(stage2_less[destination]),
      .path_metric(stage2_path_metric),
      .branch_metric(stage2_branch_metric[destination]),
      .point(source_point),
      .scaled_i(source_scaled_i),
      .scaled_q(source_scaled_q),
      .history(source_history),
      .state(new_state[destination])
    );
  end

  // SHUFFLE
  assign sto_h = {new_state[1][STATE_WIDTH-1:SUBSET_LSB+2], new_state[1][SUBSET_LSB-1:0]};
  assign sto_v = {new_state[2][STATE_WIDTH-1:SUBSET_LSB+2], new_state[2][SUBSET_LSB-1:0]};
  assign sto_d = {new_state[3][STATE_WIDTH-1:SUBSET_LSB+2], new_state[3][SUBSET_LSB-1:0]};

  // FEEDTHROUGH
  // A diagonal state crosses this tile from the east edge to the south edge,
  // wire and buffers only.
  assign fto_d = fti_d;

  // RESULTS
  // States 4t + x after the step, valid after edge c_n + 9.
  logic [4*(2+4)-1:0]        result_record;
  logic [4*METRIC_WIDTH-1:0] result_metric;

  assign state_register_flat = state_register;

  for (genvar x = 0; x < 4; x++) begin : gen_result
    logic [STATE_WIDTH-1:0] source;

    assign source = state_register_flat[STATE_WIDTH * (2'(x) ^ tile_id) +: STATE_WIDTH];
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
