// Sizes and field widths shared by the tile and the top.
`ifndef RSSE_FB_TAPS
`define RSSE_FB_TAPS 3
`endif

package rsse_pkg;

  // SIZE PARAMETER
  localparam int FB_TAPS = `RSSE_FB_TAPS;  // feedback taps per survivor (L), 3 to 6

  // SAMPLES AND SYMBOLS
  localparam int SAMPLE_WIDTH = 10;
  localparam int SYMBOL_WIDTH = 6;         // {subset[1:0], point[3:0]}
  localparam int METRIC_WIDTH = 14;        // modulo path metric
  localparam int BRANCH_WIDTH = 9;         // branch metric, saturated at 511

  // TAPS
  localparam int TAP_WIDTH = 16;           // LMS tap, value / 2^14
  localparam int BROADCAST_WIDTH = 12;     // tap >>> 4, value / 2^10
  localparam int TAP_COUNT = (FB_TAPS < 4) ? 5 : FB_TAPS + 1;  // max(5, L+1): h_0 .. h_(T-1)
  localparam int POST_TAPS = TAP_COUNT - 1;                      // h_1 .. h_(T-1), every one recomputed

  // FEEDBACK SUM
  localparam int ISI_WIDTH = (FB_TAPS <= 4) ? 18 : 19;
  localparam int RECOMPUTE_ISI_WIDTH = (POST_TAPS <= 4) ? 18 : 19;

  // SHIPPED STATE: {pred, history, z_q, z_i, metric}
  localparam int HISTORY_WIDTH = SYMBOL_WIDTH * (FB_TAPS - 1);
  localparam int STATE_WIDTH = 2 + HISTORY_WIDTH + 2 * SAMPLE_WIDTH + METRIC_WIDTH;
  localparam int SHIPPED_WIDTH = STATE_WIDTH - 2;  // the newest subset is the receiver's tile number

  // REGISTER RING
  localparam int CONFIG_BITS = 107 + 64 * TAP_COUNT;
  localparam int STATUS_BITS = 18 + 64 * TAP_COUNT;
  localparam int RING_BITS = CONFIG_BITS + STATUS_BITS;

  // RESET CONFIGURATION: presets, seeds, mu, lms_enable, tap_load
  localparam logic [24:0] RESET_SEED_U_X = 25'h0F3A5C1;
  localparam logic [24:0] RESET_SEED_V_X = 25'h1C6B2E9;
  localparam logic [24:0] RESET_SEED_U_Y = 25'h12D4B87;
  localparam logic [24:0] RESET_SEED_V_Y = 25'h0A93F56;
  localparam logic [CONFIG_BITS-1:0] RESET_CONFIG = {
    {(64 * TAP_COUNT){1'b0}},
    RESET_SEED_V_Y,
    RESET_SEED_U_Y,
    RESET_SEED_V_X,
    RESET_SEED_U_X,
    5'd8,
    1'b1,
    1'b0
  };

  // TIMING CONTRACT
  localparam int LATENCY = 224;            // slot to output register, cycles
  localparam int RECOMPUTE_TAP_SLOT = 216; // recompute uses taps in force at slot c + 216
  localparam int LMS_DELAY = 3;            // symbols of one polarization

endpackage
