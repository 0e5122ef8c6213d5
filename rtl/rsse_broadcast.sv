// Broadcast word of each recursion step: start and null flags, next sample, masked taps.
module rsse_broadcast
  import rsse_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst_n,
  input  logic                                 slot_act,
  input  logic                                 slot_pol,
  input  logic                                 slot_valid,
  input  logic [SAMPLE_WIDTH-1:0]              slot_i,
  input  logic [SAMPLE_WIDTH-1:0]              slot_q,
  input  logic [2:0]                           slot_count,
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0]     tap_x,
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0]     tap_y,
  output logic                                 bc_start,
  output logic                                 bc_null,
  output logic [SAMPLE_WIDTH-1:0]              bc_r_i,
  output logic [SAMPLE_WIDTH-1:0]              bc_r_q,
  output logic [BROADCAST_WIDTH*FB_TAPS-1:0]   bc_tap_i,
  output logic [BROADCAST_WIDTH*FB_TAPS-1:0]   bc_tap_q
);

  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;

  // SLOT PIPELINE
  // Step n goes out at edge c_n + 4 with the sample of slot c_n + 2 and the null flag of slot c_n.
  logic                    next_act;
  logic                    next_pol;
  logic [SAMPLE_WIDTH-1:0] next_i;
  logic [SAMPLE_WIDTH-1:0] next_q;
  logic [2:0]              next_count;
  logic [2:0]              valid_delay;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_act <= 1'b0;
      next_pol <= 1'b0;
      next_i <= '0;
      next_q <= '0;
      next_count <= '0;
      valid_delay <= '0;
    end else begin
      next_act <= slot_act;
      next_pol <= slot_pol;
      next_i <= slot_i;
      next_q <= slot_q;
      next_count <= slot_count;
      valid_delay <= {valid_delay[1:0], slot_valid};
    end
  end

  // TAP SELECTION AND MASK
  // Tap k of symbol m is 0 for k > m.
  logic [TAP_BITS-1:0]                      taps_used;
  logic [BROADCAST_WIDTH*FB_TAPS-1:0]       tap_i;
  logic [BROADCAST_WIDTH*FB_TAPS-1:0]       tap_q;
  logic                                     first;

  assign taps_used = next_pol ? tap_y : tap_x;
  assign first = next_count == 3'd0;

  always_comb begin
    for (int k = 1; k <= FB_TAPS; k++) begin
      if (k <= int'(next_count)) begin
        tap_i[BROADCAST_WIDTH*(k-1) +: BROADCAST_WIDTH] = taps_used[32*k+4 +: BROADCAST_WIDTH];
        tap_q[BROADCAST_WIDTH*(k-1) +: BROADCAST_WIDTH] = taps_used[32*k+20 +: BROADCAST_WIDTH];
      end else begin
        tap_i[BROADCAST_WIDTH*(k-1) +: BROADCAST_WIDTH] = '0;
        tap_q[BROADCAST_WIDTH*(k-1) +: BROADCAST_WIDTH] = '0;
      end
    end
  end

  // BROADCAST REGISTER
  // Symbol 0 of a polarization replaces the step by the virtual start step with r_0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bc_start <= 1'b0;
      bc_null <= 1'b0;
      bc_r_i <= '0;
      bc_r_q <= '0;
      bc_tap_i <= '0;
      bc_tap_q <= '0;
    end else begin
      bc_start <= next_act & first;
      bc_null <= first | ~valid_delay[2];
      bc_r_i <= next_i;
      bc_r_q <= next_q;
      bc_tap_i <= tap_i;
      bc_tap_q <= tap_q;
    end
  end

endmodule
