// Register ring in the ring_clk domain: shift chain, shadow, request and hold window.
module rsse_ring
  import rsse_pkg::*;
(
  input  logic                   ring_clk,
  input  logic                   rst_n,            // ring_clk domain, synchronised
  input  logic                   scan_en,
  input  logic                   ring_in,
  input  logic                   ring_upd,
  output logic                   ring_out,
  output logic [CONFIG_BITS-1:0] ring_shadow,
  output logic                   ring_request,     // toggle to the core
  input  logic                   ring_acknowledge, // toggle from the core
  input  logic [STATUS_BITS-1:0] status            // held in the core, qualified by ring_acknowledge
);

  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;


  logic [RING_BITS-1:0] chain;

  // HOLD WINDOW
  logic [2:0] hold;      // 0 idle, 1 to 4 edges after the update
  logic       update;
  logic       load;
  logic       acknowledge_sync;

  rsse_sync u_acknowledge_sync (
    .clk   (ring_clk),
    .rst_n (rst_n),
    .d     (ring_acknowledge),
    .q     (acknowledge_sync)
  );

  assign update = ring_upd & (hold == 3'd0);
  assign load = (hold == 3'd4) & (acknowledge_sync == ring_request);

  always_ff @(posedge ring_clk or negedge rst_n) begin
    if (!rst_n) begin
      hold <= 3'd0;
    end else if (update) begin
      hold <= 3'd1;
    end else if (hold == 3'd4) begin
      hold <= 3'd0;
    end else if (hold != 3'd0) begin
      hold <= hold + 3'd1;
    end
  end

  // SHADOW AND REQUEST
  // The gated banks are also clocked during reset. A two-state simulation
  // clears them only on a falling edge of rst_n, which it never sees when
  // the synchroniser powers up in reset before the first ring_clk edge.
  logic shadow_enable;
  logic shadow_clk;

  assign shadow_enable = update | ~rst_n;

  rsse_clock_gate u_shadow_gate (
    .clk     (ring_clk),
    .enable  (shadow_enable),
    .scan_en (scan_en),
    .gclk    (shadow_clk)
  );

  always_ff @(posedge shadow_clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_shadow <= RESET_CONFIG;
      ring_request <= 1'b0;
    end else begin
      ring_shadow <= chain[CONFIG_BITS-1:0];
      ring_request <= ~ring_request;
    end
  end

  // CHAIN
  logic chain_enable;
  logic chain_clk;

  assign chain_enable = ((hold == 3'd0) & ~ring_upd) | load | ~rst_n;

  rsse_clock_gate u_chain_gate (
    .clk     (ring_clk),
    .enable  (chain_enable),
    .scan_en (scan_en),
    .gclk    (chain_clk)
  );

  always_ff @(posedge chain_clk or negedge rst_n) begin
    if (!rst_n) begin
      chain <= '0;
    end else if (load) begin
      chain <= {status, ring_shadow};
    end else begin
      chain <= {ring_in, chain[RING_BITS-1:1]};
    end
  end

  // Held at 0 in reset without waiting for a ring_clk edge, for the same reason.
  assign ring_out = chain[0] & rst_n;

endmodule
