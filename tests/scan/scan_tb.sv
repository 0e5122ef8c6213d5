// Shift-mode testbench that flushes every scan chain of a gate-level rsse_tile or rsse_top.
`timescale 1ns / 1ps
module scan_tb;
  import rsse_pkg::*;
  import scan_state_pkg::*;

  `include "chains.svh"

  localparam real PERIOD_NS = 40.0;        // shift at 25 MHz
  // The ring clock gets its own period and phase, so that a register on the
  // wrong clock shows as a mismatch and no edges of the two clocks meet.
  localparam real RING_PERIOD_NS = 52.0;
  localparam real RING_PHASE_NS = 3.0;
  localparam int  RESET_CYCLES = 4;
  localparam int  RESET_SHIFTS = 256;      // shifts with rst_n random, enables checked only
  localparam real LIMIT_NS = (8.0 * LONGEST + 4000.0) * RING_PERIOD_NS;

  // PORTS
  logic              clk = 1'b0;
  logic              ring_clk = 1'b0;
  logic              rst_n = 1'b0;
  logic              scan_en = 1'b1;
  logic              test_mode = 1'b1;     // reset synchronisers bypassed in test
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;

`ifdef SCAN_TOP
  logic                    in_valid;
  logic                    in_pol;
  logic                    in_sof;
  logic                    in_pilot;
  logic [SAMPLE_WIDTH-1:0] in_i;
  logic [SAMPLE_WIDTH-1:0] in_q;
  logic                    ring_in;
  logic                    ring_upd;
  logic                    out_valid;
  logic                    out_pol;
  logic                    out_sof;
  logic                    out_pilot;
  logic [SYMBOL_WIDTH-1:0] out_dec;
  logic [SAMPLE_WIDTH-1:0] out_i;
  logic [SAMPLE_WIDTH-1:0] out_q;
  logic                    ring_out;

  rsse_top u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pol    (in_pol),
    .in_sof    (in_sof),
    .in_pilot  (in_pilot),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_valid),
    .out_pol   (out_pol),
    .out_sof   (out_sof),
    .out_pilot (out_pilot),
    .out_dec   (out_dec),
    .out_i     (out_i),
    .out_q     (out_q),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_upd  (ring_upd),
    .ring_out  (ring_out),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Random data on every functional input, at each clock's falling edge.
  always @(negedge clk) begin
    {in_valid, in_pol, in_sof, in_pilot} = 4'($urandom);
    in_i = SAMPLE_WIDTH'($urandom);
    in_q = SAMPLE_WIDTH'($urandom);
  end

  always @(negedge ring_clk) begin
    {ring_in, ring_upd} = 2'($urandom);
  end
`else
  localparam int TAP_BITS = BROADCAST_WIDTH * FB_TAPS;

  logic [1:0]                tile_id;
  logic                      bc_start;
  logic                      bc_null;
  logic [SAMPLE_WIDTH-1:0]   bc_r_i;
  logic [SAMPLE_WIDTH-1:0]   bc_r_q;
  logic [TAP_BITS-1:0]       bc_tap_i;
  logic [TAP_BITS-1:0]       bc_tap_q;
  logic [SHIPPED_WIDTH-1:0]  sti_h;
  logic [SHIPPED_WIDTH-1:0]  sti_v;
  logic [SHIPPED_WIDTH-1:0]  sti_d;
  logic [SHIPPED_WIDTH-1:0]  fti_d;
  logic [4*(2+4)-1:0]        sv_rec;
  logic [4*METRIC_WIDTH-1:0] pm_out;
  logic [SHIPPED_WIDTH-1:0]  sto_h;
  logic [SHIPPED_WIDTH-1:0]  sto_v;
  logic [SHIPPED_WIDTH-1:0]  sto_d;
  logic [SHIPPED_WIDTH-1:0]  fto_d;

  rsse_tile u_dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .tile_id   (tile_id),
    .bc_start  (bc_start),
    .bc_null   (bc_null),
    .bc_r_i    (bc_r_i),
    .bc_r_q    (bc_r_q),
    .bc_tap_i  (bc_tap_i),
    .bc_tap_q  (bc_tap_q),
    .sv_rec    (sv_rec),
    .pm_out    (pm_out),
    .sto_h     (sto_h),
    .sto_v     (sto_v),
    .sto_d     (sto_d),
    .sti_h     (sti_h),
    .sti_v     (sti_v),
    .sti_d     (sti_d),
    .fti_d     (fti_d),
    .fto_d     (fto_d),
    .scan_en   (scan_en),
    .test_mode (test_mode),
    .scan_in   (scan_in[0]),
    .scan_out  (scan_out[0])
  );

  function automatic logic [255:0] random_word();
    logic [255:0] word;
    for (int part = 0; part < 8; part++) begin
      word[32*part +: 32] = $urandom;
    end
    return word;
  endfunction

  always @(negedge clk) begin
    {tile_id, bc_start, bc_null} = 4'($urandom);
    bc_r_i = SAMPLE_WIDTH'($urandom);
    bc_r_q = SAMPLE_WIDTH'($urandom);
    bc_tap_i = TAP_BITS'(random_word());
    bc_tap_q = TAP_BITS'(random_word());
    sti_h = SHIPPED_WIDTH'(random_word());
    sti_v = SHIPPED_WIDTH'(random_word());
    sti_d = SHIPPED_WIDTH'(random_word());
    fti_d = SHIPPED_WIDTH'(random_word());
  end
`endif

  // CLOCKS
  always #(PERIOD_NS / 2.0) clk = ~clk;

  initial begin
    #(RING_PHASE_NS);
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  // Every macro of the netlist gets a guard on its pins.
  bind RM_IHPSG13_2P_256x32_c2_bm_bist scan_sram_guard u_scan_guard (.*);

  // CHAINS
  logic              start = 1'b0;
  logic              compare = 1'b1;
  logic [CHAINS-1:0] flushed;
  int                compared [CHAINS];
  int                mismatches [CHAINS];

  for (genvar chain = 0; chain < CHAINS; chain++) begin : gen_chain
    logic clock;

    assign clock = (CHAIN_CLOCK[chain] == 1) ? ring_clk : clk;

    scan_chain_check #(
      .INDEX  (chain),
      .LENGTH (CHAIN_LENGTH[chain]),
      .INVERT (CHAIN_INVERT[chain])
    ) u_check (
      .clock      (clock),
      .start      (start),
      .scan_en    (scan_en),
      .compare    (compare),
      .scan_in    (scan_in[chain]),
      .scan_out   (scan_out[chain]),
      .flushed    (flushed[chain]),
      .compared   (compared[chain]),
      .mismatches (mismatches[chain])
    );
  end

  // SEQUENCE
  int compared_before [CHAINS];
  int failures = 0;
  int total = 0;
  bit recovered;

  task automatic capture(bit on_ring);
    if (on_ring) begin
      @(negedge ring_clk);
    end else begin
      @(negedge clk);
    end
    scan_en = 1'b0;
    shift = 1'b0;
    if (on_ring) begin
      @(negedge ring_clk);
    end else begin
      @(negedge clk);
    end
    scan_en = 1'b1;
    shift = 1'b1;
  endtask

  initial begin
    shift = scan_en;
    rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    start = 1'b1;

    // Flush: zeros, ones, then a random pattern through every chain.
    wait (&flushed);

    // Capture: scan_en low for one cycle of each clock, then a random
    // pattern must again leave each chain after exactly its length.
    for (int chain = 0; chain < CHAINS; chain++) begin
      compared_before[chain] = compared[chain];
    end
    capture(1'b0);
    if (CHAIN_CLOCK.sum() > 0) begin
      capture(1'b1);
    end
    do begin
      @(negedge clk);
      recovered = 1'b1;
      for (int chain = 0; chain < CHAINS; chain++) begin
        recovered &= compared[chain] > compared_before[chain] + CHAIN_LENGTH[chain];
      end
    end while (!recovered);
    total = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += compared[chain] - compared_before[chain];
    end
    $display("capture: scan_en low for one cycle of each clock, then %0d bits compared", total);
    total = 0;

    // Memory enables with every input random, rst_n too.
    compare = 1'b0;
    repeat (RESET_SHIFTS) begin
      @(negedge clk);
      rst_n = 1'($urandom);
    end
    rst_n = 1'b1;
    @(negedge clk);

    // VERDICT
    for (int chain = 0; chain < CHAINS; chain++) begin
      total += compared[chain];
      if (mismatches[chain] != 0) begin
        failures++;
        $display("FAIL chain %0d: %0d mismatches in %0d bits", chain, mismatches[chain], compared[chain]);
      end
    end
    $display("SRAM macros: %0d in the netlist, %0d guarded, %0d edges checked in shift, %0d enabled",
             MACROS, macro_guards, macro_checks, macro_faults);
    if (macro_guards != MACROS || macro_faults != 0 || (MACROS > 0 && macro_checks == 0)) begin
      failures++;
      $display("FAIL SRAM enables in shift");
    end
    if (failures == 0) begin
      $display("SCAN PASS %0d chains, %0d bits compared in %0.1f us", CHAINS, total, $realtime / 1000.0);
    end else begin
      $display("SCAN FAIL %0d checks failed", failures);
    end
    $finish;
  end

  initial begin
    #(LIMIT_NS);
    $display("SCAN FAIL time-out at %0t", $time);
    $finish;
  end

endmodule
