// RSSE equalizer block: four state tiles, the shuffle, LMS, traceback and recompute.
module rsse_top
  import rsse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_pol,
  input  logic                    in_sof,
  input  logic                    in_pilot,
  input  logic [SAMPLE_WIDTH-1:0] in_i,
  input  logic [SAMPLE_WIDTH-1:0] in_q,
  output logic                    out_valid,
  output logic                    out_pol,
  output logic                    out_sof,
  output logic                    out_pilot,
  output logic [SYMBOL_WIDTH-1:0] out_dec,
  output logic [SAMPLE_WIDTH-1:0] out_i,
  output logic [SAMPLE_WIDTH-1:0] out_q,
  input  logic                    ring_clk,
  input  logic                    ring_in,
  input  logic                    ring_upd,
  output logic                    ring_out,
  input  logic                    scan_en,
  input  logic                    test_mode,
  input  logic [7:0]              scan_in,
  output logic [7:0]              scan_out
);

  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;
  localparam int BROADCAST_BITS = BROADCAST_WIDTH * FB_TAPS;

  // RESETS
  logic core_rst_n;
  logic ring_rst_n;

  rsse_reset_sync u_reset_core (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (core_rst_n)
  );

  rsse_reset_sync u_reset_ring (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (test_mode),
    .rst_sync_n (ring_rst_n)
  );

  // INPUT STAGE
  logic                    slot_act;
  logic                    slot_pol;
  logic                    slot_valid;
  logic                    slot_sof;
  logic                    slot_pilot;
  logic [SAMPLE_WIDTH-1:0] slot_i;
  logic [SAMPLE_WIDTH-1:0] slot_q;
  logic                    slot_start;
  logic                    slot_relock;
  logic [2:0]              slot_count;
  logic [15:0]             relock_count;

  rsse_input u_input (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .in_valid     (in_valid),
    .in_pol       (in_pol),
    .in_sof       (in_sof),
    .in_pilot     (in_pilot),
    .in_i         (in_i),
    .in_q         (in_q),
    .slot_act     (slot_act),
    .slot_pol     (slot_pol),
    .slot_valid   (slot_valid),
    .slot_sof     (slot_sof),
    .slot_pilot   (slot_pilot),
    .slot_i       (slot_i),
    .slot_q       (slot_q),
    .slot_start   (slot_start),
    .slot_relock  (slot_relock),
    .slot_count   (slot_count),
    .relock_count (relock_count)
  );

  // REGISTER RING AND CONFIGURATION
  logic [CONFIG_BITS-1:0] ring_shadow;
  logic                   ring_request;
  logic                   ring_acknowledge;
  logic [STATUS_BITS-1:0] status;
  logic [3:0]             mu;
  logic                   lms_enable;
  logic [24:0]            seed_u_x;
  logic [24:0]            seed_v_x;
  logic [24:0]            seed_u_y;
  logic [24:0]            seed_v_y;
  logic                   tap_apply;
  logic [TAP_BITS-1:0]    preset_x;
  logic [TAP_BITS-1:0]    preset_y;
  logic [TAP_BITS-1:0]    tap_x;
  logic [TAP_BITS-1:0]    tap_y;
  logic                   ref_valid_x;
  logic                   ref_valid_y;

  rsse_ring u_ring (
    .ring_clk         (ring_clk),
    .rst_n            (ring_rst_n),
    .scan_en          (scan_en),
    .ring_in          (ring_in),
    .ring_upd         (ring_upd),
    .ring_out         (ring_out),
    .ring_shadow      (ring_shadow),
    .ring_request     (ring_request),
    .ring_acknowledge (ring_acknowledge),
    .status           (status)
  );

  rsse_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (scan_en),
    .ring_request     (ring_request),
    .ring_shadow      (ring_shadow),
    .ring_acknowledge (ring_acknowledge),
    .status           (status),
    .slot_pol         (slot_pol),
    .slot_sof         (slot_sof),
    .slot_relock      (slot_relock),
    .relock_count     (relock_count),
    .ref_valid_x      (ref_valid_x),
    .ref_valid_y      (ref_valid_y),
    .tap_x            (tap_x),
    .tap_y            (tap_y),
    .mu               (mu),
    .lms_enable       (lms_enable),
    .seed_u_x         (seed_u_x),
    .seed_v_x         (seed_v_x),
    .seed_u_y         (seed_u_y),
    .seed_v_y         (seed_v_y),
    .tap_apply        (tap_apply),
    .preset_x         (preset_x),
    .preset_y         (preset_y)
  );

  // GOLD REFERENCE AND LMS
  logic                   ref_train;
  logic [2*TAP_COUNT-1:0] ref_symbols;

  rsse_gold u_gold (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot_act    (slot_act),
    .slot_pol    (slot_pol),
    .slot_sof    (slot_sof),
    .slot_pilot  (slot_pilot),
    .slot_start  (slot_start),
    .slot_relock (slot_relock),
    .seed_u_x    (seed_u_x),
    .seed_v_x    (seed_v_x),
    .seed_u_y    (seed_u_y),
    .seed_v_y    (seed_v_y),
    .ref_valid_x (ref_valid_x),
    .ref_valid_y (ref_valid_y),
    .ref_train   (ref_train),
    .ref_symbols (ref_symbols)
  );

  rsse_lms u_lms (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .slot_pol    (slot_pol),
    .slot_i      (slot_i),
    .slot_q      (slot_q),
    .slot_relock (slot_relock),
    .mu          (mu),
    .lms_enable  (lms_enable),
    .tap_apply   (tap_apply),
    .preset_x    (preset_x),
    .preset_y    (preset_y),
    .ref_train   (ref_train),
    .ref_symbols (ref_symbols),
    .tap_x       (tap_x),
    .tap_y       (tap_y)
  );

  // BROADCAST
  logic                      bc_start;
  logic                      bc_null;
  logic [SAMPLE_WIDTH-1:0]   bc_r_i;
  logic [SAMPLE_WIDTH-1:0]   bc_r_q;
  logic [BROADCAST_BITS-1:0] bc_tap_i;
  logic [BROADCAST_BITS-1:0] bc_tap_q;

  rsse_broadcast u_broadcast (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .slot_act   (slot_act),
    .slot_pol   (slot_pol),
    .slot_valid (slot_valid),
    .slot_i     (slot_i),
    .slot_q     (slot_q),
    .slot_count (slot_count),
    .tap_x      (tap_x),
    .tap_y      (tap_y),
    .bc_start   (bc_start),
    .bc_null    (bc_null),
    .bc_r_i     (bc_r_i),
    .bc_r_q     (bc_r_q),
    .bc_tap_i   (bc_tap_i),
    .bc_tap_q   (bc_tap_q)
  );

  // STATE TILES AND SHUFFLE
  // Tile t ships new state (j, t) to tile j: horizontal t^1, vertical t^2, diagonal t^3.
  // A diagonal state passes through the horizontal neighbour's feedthrough,
  // so that no shuffle wire crosses the cluster centre.
  logic [SHIPPED_WIDTH-1:0] state_h [4];
  logic [SHIPPED_WIDTH-1:0] state_v [4];
  logic [SHIPPED_WIDTH-1:0] state_d [4];  // sto_d of tile t, to fti_d of tile t^1
  logic [SHIPPED_WIDTH-1:0] state_f [4];  // fto_d of tile t, to sti_d of tile t^2
  logic [23:0]            tile_records [4];
  logic [55:0]            tile_metrics [4];

  rsse_tile u_tile0 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tile_id   (2'd0),
    .bc_start  (bc_start),
    .bc_null   (bc_null),
    .bc_r_i    (bc_r_i),
    .bc_r_q    (bc_r_q),
    .bc_tap_i  (bc_tap_i),
    .bc_tap_q  (bc_tap_q),
    .sv_rec    (tile_records[0]),
    .pm_out    (tile_metrics[0]),
    .sto_h     (state_h[0]),
    .sto_v     (state_v[0]),
    .sto_d     (state_d[0]),
    .sti_h     (state_h[1]),
    .sti_v     (state_v[2]),
    .sti_d     (state_f[2]),
    .fti_d     (state_d[1]),
    .fto_d     (state_f[0]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0])
  );

  rsse_tile u_tile1 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tile_id   (2'd1),
    .bc_start  (bc_start),
    .bc_null   (bc_null),
    .bc_r_i    (bc_r_i),
    .bc_r_q    (bc_r_q),
    .bc_tap_i  (bc_tap_i),
    .bc_tap_q  (bc_tap_q),
    .sv_rec    (tile_records[1]),
    .pm_out    (tile_metrics[1]),
    .sto_h     (state_h[1]),
    .sto_v     (state_v[1]),
    .sto_d     (state_d[1]),
    .sti_h     (state_h[0]),
    .sti_v     (state_v[3]),
    .sti_d     (state_f[3]),
    .fti_d     (state_d[0]),
    .fto_d     (state_f[1]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[1]),
    .scan_out  (scan_out[1])
  );

  rsse_tile u_tile2 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tile_id   (2'd2),
    .bc_start  (bc_start),
    .bc_null   (bc_null),
    .bc_r_i    (bc_r_i),
    .bc_r_q    (bc_r_q),
    .bc_tap_i  (bc_tap_i),
    .bc_tap_q  (bc_tap_q),
    .sv_rec    (tile_records[2]),
    .pm_out    (tile_metrics[2]),
    .sto_h     (state_h[2]),
    .sto_v     (state_v[2]),
    .sto_d     (state_d[2]),
    .sti_h     (state_h[3]),
    .sti_v     (state_v[0]),
    .sti_d     (state_f[0]),
    .fti_d     (state_d[3]),
    .fto_d     (state_f[2]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[2]),
    .scan_out  (scan_out[2])
  );

  rsse_tile u_tile3 (
    .clk       (clk),
    .rst_n     (core_rst_n),
    .tile_id   (2'd3),
    .bc_start  (bc_start),
    .bc_null   (bc_null),
    .bc_r_i    (bc_r_i),
    .bc_r_q    (bc_r_q),
    .bc_tap_i  (bc_tap_i),
    .bc_tap_q  (bc_tap_q),
    .sv_rec    (tile_records[3]),
    .pm_out    (tile_metrics[3]),
    .sto_h     (state_h[3]),
    .sto_v     (state_v[3]),
    .sto_d     (state_d[3]),
    .sti_h     (state_h[2]),
    .sti_v     (state_v[1]),
    .sti_d     (state_f[1]),
    .fti_d     (state_d[2]),
    .fto_d     (state_f[3]),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[3]),
    .scan_out  (scan_out[3])
  );

  // Top chains are inserted by the flow.
  assign scan_out[7:4] = 4'b0000;

  // SURVIVOR MEMORY AND TRACEBACK
  logic [95:0]  records;
  logic [223:0] metrics;
  logic [1:0]   step_valid;
  logic [1:0]   search_valid;
  logic [1:0]   best_valid;
  logic [3:0]   best_index;
  logic [1:0]   decision_valid;
  logic [5:0]   decision_index [2];
  logic [5:0]   decision [2];

  assign records = {tile_records[3], tile_records[2], tile_records[1], tile_records[0]};
  assign metrics = {tile_metrics[3], tile_metrics[2], tile_metrics[1], tile_metrics[0]};

  rsse_best_state u_best_state (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .step_valid   (step_valid),
    .search_valid (search_valid),
    .metrics      (metrics),
    .best_valid   (best_valid),
    .best_index   (best_index)
  );

  rsse_survivor u_survivor_x (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .polarization   (1'b0),
    .slot_act       (slot_act),
    .slot_pol       (slot_pol),
    .slot_start     (slot_start),
    .sv_rec         (records),
    .step_valid     (step_valid[0]),
    .search_valid   (search_valid[0]),
    .best_valid     (best_valid[0]),
    .best_index     (best_index),
    .decision_valid (decision_valid[0]),
    .decision_index (decision_index[0]),
    .decision       (decision[0])
  );

  rsse_survivor u_survivor_y (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .polarization   (1'b1),
    .slot_act       (slot_act),
    .slot_pol       (slot_pol),
    .slot_start     (slot_start),
    .sv_rec         (records),
    .step_valid     (step_valid[1]),
    .search_valid   (search_valid[1]),
    .best_valid     (best_valid[1]),
    .best_index     (best_index),
    .decision_valid (decision_valid[1]),
    .decision_index (decision_index[1]),
    .decision       (decision[1])
  );

  // DECISION REORDER
  logic [1:0]              read_enable;
  logic                    read_first;
  logic [SYMBOL_WIDTH-1:0] read_decision [2];

  rsse_reorder u_reorder_x (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (decision_valid[0]),
    .write_index    (decision_index[0]),
    .write_decision (decision[0]),
    .read_enable    (read_enable[0]),
    .read_first     (read_first),
    .read_decision  (read_decision[0])
  );

  rsse_reorder u_reorder_y (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .scan_en        (scan_en),
    .write_valid    (decision_valid[1]),
    .write_index    (decision_index[1]),
    .write_decision (decision[1]),
    .read_enable    (read_enable[1]),
    .read_first     (read_first),
    .read_decision  (read_decision[1])
  );

  // SAMPLE DELAY
  logic                    sample_valid [2];
  logic                    sample_sof [2];
  logic                    sample_pilot [2];
  logic [SAMPLE_WIDTH-1:0] sample_i [2];
  logic [SAMPLE_WIDTH-1:0] sample_q [2];

  rsse_sample_delay u_sample_delay_x (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .polarization (1'b0),
    .slot_act     (slot_act),
    .slot_pol     (slot_pol),
    .slot_start   (slot_start),
    .slot_valid   (slot_valid),
    .slot_sof     (slot_sof),
    .slot_pilot   (slot_pilot),
    .slot_i       (slot_i),
    .slot_q       (slot_q),
    .sample_valid (sample_valid[0]),
    .sample_sof   (sample_sof[0]),
    .sample_pilot (sample_pilot[0]),
    .sample_i     (sample_i[0]),
    .sample_q     (sample_q[0])
  );

  rsse_sample_delay u_sample_delay_y (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .scan_en      (scan_en),
    .polarization (1'b1),
    .slot_act     (slot_act),
    .slot_pol     (slot_pol),
    .slot_start   (slot_start),
    .slot_valid   (slot_valid),
    .slot_sof     (slot_sof),
    .slot_pilot   (slot_pilot),
    .slot_i       (slot_i),
    .slot_q       (slot_q),
    .sample_valid (sample_valid[1]),
    .sample_sof   (sample_sof[1]),
    .sample_pilot (sample_pilot[1]),
    .sample_i     (sample_i[1]),
    .sample_q     (sample_q[1])
  );

  // RECOMPUTE AND OUTPUT
  logic                    result_valid;
  logic                    result_pol;
  logic                    result_sof;
  logic                    result_pilot;
  logic [SYMBOL_WIDTH-1:0] result_decision;
  logic [SAMPLE_WIDTH-1:0] result_i;
  logic [SAMPLE_WIDTH-1:0] result_q;

  rsse_recompute u_recompute (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .slot_pol        (slot_pol),
    .slot_start      (slot_start),
    .tap_x           (tap_x),
    .tap_y           (tap_y),
    .read_enable     (read_enable),
    .read_first      (read_first),
    .decision_x      (read_decision[0]),
    .decision_y      (read_decision[1]),
    .sample_valid_x  (sample_valid[0]),
    .sample_sof_x    (sample_sof[0]),
    .sample_pilot_x  (sample_pilot[0]),
    .sample_i_x      (sample_i[0]),
    .sample_q_x      (sample_q[0]),
    .sample_valid_y  (sample_valid[1]),
    .sample_sof_y    (sample_sof[1]),
    .sample_pilot_y  (sample_pilot[1]),
    .sample_i_y      (sample_i[1]),
    .sample_q_y      (sample_q[1]),
    .result_valid    (result_valid),
    .result_pol      (result_pol),
    .result_sof      (result_sof),
    .result_pilot    (result_pilot),
    .result_decision (result_decision),
    .result_i        (result_i),
    .result_q        (result_q)
  );

  rsse_output u_output (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .slot_start      (slot_start),
    .result_valid    (result_valid),
    .result_pol      (result_pol),
    .result_sof      (result_sof),
    .result_pilot    (result_pilot),
    .result_decision (result_decision),
    .result_i        (result_i),
    .result_q        (result_q),
    .out_valid       (out_valid),
    .out_pol         (out_pol),
    .out_sof         (out_sof),
    .out_pilot       (out_pilot),
    .out_dec         (out_dec),
    .out_i           (out_i),
    .out_q           (out_q)
  );

endmodule
