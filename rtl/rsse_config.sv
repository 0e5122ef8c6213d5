// Core side of the register ring: pending and applied configuration, status snapshot.
module rsse_config
  import rsse_pkg::*;
(
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          scan_en,
  input  logic                          ring_request,      // toggle, ring_clk domain
  input  logic [CONFIG_BITS-1:0]        ring_shadow,       // held, qualified by ring_request
  output logic                          ring_acknowledge,  // toggle, status stable when it flips
  output logic [STATUS_BITS-1:0]        status,
  input  logic                          slot_pol,
  input  logic                          slot_sof,
  input  logic                          slot_relock,
  input  logic [15:0]                   relock_count,
  input  logic                          ref_valid_x,
  input  logic                          ref_valid_y,
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0] tap_x,
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0] tap_y,
  output logic [3:0]                    mu,                // in force at the slot in the input register
  output logic                          lms_enable,
  output logic [24:0]                   seed_u_x,
  output logic [24:0]                   seed_v_x,
  output logic [24:0]                   seed_u_y,
  output logic [24:0]                   seed_v_y,
  output logic                          tap_apply,         // presets in force from this slot
  output logic [TAP_WIDTH*2*TAP_COUNT-1:0] preset_x,
  output logic [TAP_WIDTH*2*TAP_COUNT-1:0] preset_y
);

  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;


  // REQUEST
  logic request_sync;
  logic request_seen;
  logic request_arrival;
  logic snapshot_due;

  rsse_sync u_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (ring_request),
    .q     (request_sync)
  );

  assign request_arrival = request_sync ^ request_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_seen <= 1'b0;
      snapshot_due <= 1'b0;
    end else begin
      request_seen <= request_sync;
      snapshot_due <= request_arrival;
    end
  end

  // PENDING CONFIGURATION
  logic [CONFIG_BITS-1:0] pending;
  logic                   pending_valid;
  logic                   pending_clk;
  logic                   apply;

  assign apply = pending_valid & slot_sof & ~slot_pol & ~slot_relock;

  rsse_clock_gate u_pending_gate (
    .clk     (clk),
    .enable  (request_arrival),
    .scan_en (scan_en),
    .gclk    (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending <= RESET_CONFIG;
    end else begin
      pending <= ring_shadow;
    end
  end

  // A request in the apply cycle stays pending for the next frame start.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
    end else if (request_arrival) begin
      pending_valid <= 1'b1;
    end else if (apply) begin
      pending_valid <= 1'b0;
    end
  end

  // PENDING FIELDS
  logic [4:0]  pending_mu_field;
  logic [3:0]  pending_mu;
  logic        pending_tap_load;
  logic        pending_lms_enable;
  logic [99:0] pending_seeds;

  assign pending_tap_load = pending[0];
  assign pending_lms_enable = pending[1];
  assign pending_mu_field = pending[6:2];
  assign pending_seeds = pending[106:7];
  assign preset_x = pending[107 +: TAP_BITS];
  assign preset_y = pending[107 + TAP_BITS +: TAP_BITS];

  always_comb begin
    if (pending_mu_field < 5'd4) begin
      pending_mu = 4'd4;
    end else if (pending_mu_field > 5'd15) begin
      pending_mu = 4'd15;
    end else begin
      pending_mu = pending_mu_field[3:0];
    end
  end

  // APPLIED CONFIGURATION
  logic [3:0]  applied_mu;
  logic        applied_lms_enable;
  logic [99:0] applied_seeds;
  logic        applied_clk;

  rsse_clock_gate u_applied_gate (
    .clk     (clk),
    .enable  (apply),
    .scan_en (scan_en),
    .gclk    (applied_clk)
  );

  always_ff @(posedge applied_clk or negedge rst_n) begin
    if (!rst_n) begin
      applied_mu <= 4'd8;
      applied_lms_enable <= 1'b1;
      applied_seeds <= {RESET_SEED_V_Y, RESET_SEED_U_Y, RESET_SEED_V_X, RESET_SEED_U_X};
    end else begin
      applied_mu <= pending_mu;
      applied_lms_enable <= pending_lms_enable;
      applied_seeds <= pending_seeds;
    end
  end

  // IN FORCE AT THE INPUT SLOT
  logic [99:0] seeds;

  assign mu = apply ? pending_mu : applied_mu;
  assign lms_enable = apply ? pending_lms_enable : applied_lms_enable;
  assign seeds = apply ? pending_seeds : applied_seeds;
  assign seed_u_x = seeds[24:0];
  assign seed_v_x = seeds[49:25];
  assign seed_u_y = seeds[74:50];
  assign seed_v_y = seeds[99:75];
  assign tap_apply = apply & pending_tap_load;

  // STATUS SNAPSHOT
  // Taken one cycle after the arrival, when the taps in force at that slot are in the registers.
  logic status_clk;

  rsse_clock_gate u_status_gate (
    .clk     (clk),
    .enable  (snapshot_due),
    .scan_en (scan_en),
    .gclk    (status_clk)
  );

  always_ff @(posedge status_clk or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
    end else begin
      status <= {tap_y, tap_x, ref_valid_y, ref_valid_x, relock_count};
    end
  end

  // The ring loads the status only after this toggle has crossed back.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_acknowledge <= 1'b0;
    end else if (snapshot_due) begin
      ring_acknowledge <= ~ring_acknowledge;
    end
  end

endmodule
