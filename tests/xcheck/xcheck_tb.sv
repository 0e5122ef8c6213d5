// Four-state check that no control output of rsse_top is unknown once reset has acted.
`timescale 1ns / 1ps
module xcheck_tb;
  import rsse_pkg::*;

  localparam real PERIOD_NS = 7.27;
  localparam real RING_PERIOD_NS = 40.0;
  localparam int  RESET_CYCLES = 12;      // 87 ns, above the 43.62 ns minimum
  localparam int  UNKNOWN_CYCLES = 4;     // flops left unknown before the first reset
  localparam int  MAX_LINES = 1 << 17;
  localparam int  MAX_REPORTS = 8;

  // PORTS
  logic                    clk = 1'b0;
  logic                    rst_n = 1'b1;
  logic                    in_valid = 1'b0;
  logic                    in_pol = 1'b0;
  logic                    in_sof = 1'b0;
  logic                    in_pilot = 1'b0;
  logic [SAMPLE_WIDTH-1:0] in_i = '0;
  logic [SAMPLE_WIDTH-1:0] in_q = '0;
  logic                    out_valid;
  logic                    out_pol;
  logic                    out_sof;
  logic                    out_pilot;
  logic [SYMBOL_WIDTH-1:0] out_dec;
  logic [SAMPLE_WIDTH-1:0] out_i;
  logic [SAMPLE_WIDTH-1:0] out_q;
  logic                    ring_clk = 1'b0;
  logic                    ring_in = 1'b0;
  logic                    ring_upd = 1'b0;
  logic                    ring_out;
  logic                    scan_en = 1'b0;
  logic                    test_mode = 1'b0;
  logic [7:0]              scan_in = '0;
  logic [7:0]              scan_out;

  rsse_top u_top (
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

  // CLOCKS
  always #(PERIOD_NS / 2.0) clk = ~clk;
  always #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;

  // SETTINGS
  string vectors = "tests/cases/vectors/workload.in.hex";
  int    cycles = 600;
  int    mid_reset = -1;          // line at which a second reset starts, -1 for none
  logic  [24:0] lines [MAX_LINES]; // {rst_n, valid, pol, sof, pilot, i, q}

  initial begin
    void'($value$plusargs("vectors=%s", vectors));
    void'($value$plusargs("cycles=%d", cycles));
    void'($value$plusargs("mid_reset=%d", mid_reset));
    void'($value$plusargs("test_mode=%b", test_mode));
  end

  // CHECK
  // Sampled a quarter period before each rising edge, from the first clk
  // edge after rst_n falls. A reduction XOR is X when any bit is X or Z.
  logic [4:0] control;
  bit         armed = 1'b0;
  int         failures = 0;
  int         checked = 0;
  int         valid_count = 0;

  assign control = {out_valid, out_pol, out_sof, out_pilot, ring_out};

  always @(negedge clk) begin
    #(PERIOD_NS / 4.0);
    if (armed) begin
      checked++;
      valid_count += (out_valid === 1'b1);
      if ((^{control, scan_out}) === 1'bx) begin
        failures++;
        if (failures <= MAX_REPORTS) begin
          $display("%0.2f ns: unknown control output: out_valid=%b out_pol=%b out_sof=%b out_pilot=%b ring_out=%b scan_out=%b",
                   $realtime, out_valid, out_pol, out_sof, out_pilot, ring_out, scan_out);
        end
      end
    end
  end

  // STIMULUS
  // Inputs change 1 ns after a rising edge. Lines whose rst_n bit is 0 reset
  // the block again, as the vectors ask.
  task automatic reset_block();
    rst_n = 1'b0;
    @(posedge clk);
    armed = 1'b1;
    repeat (RESET_CYCLES - 1) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
  endtask

  initial begin
    for (int k = 0; k < MAX_LINES; k++) begin
      lines[k] = 'x;
    end
    #0.1;
    $readmemh(vectors, lines, 0, cycles - 1);
    if ((^lines[cycles-1]) === 1'bx) begin
      $display("FAIL %s holds fewer than %0d lines", vectors, cycles);
      $finish;
    end

    repeat (UNKNOWN_CYCLES) @(posedge clk);
    #1.0;
    reset_block();

    for (int k = 0; k < cycles; k++) begin
      @(posedge clk);
      #1.0;
      if (k == mid_reset) begin
        reset_block();
      end
      rst_n = lines[k][24];
      {in_valid, in_pol, in_sof, in_pilot, in_i, in_q} = lines[k][23:0];
    end

    @(posedge clk);
    #1.0;
    if (failures == 0 && checked > cycles) begin
      $display("PASS %0d cycles checked, out_valid high in %0d", checked, valid_count);
    end else begin
      $display("FAIL %0d of %0d cycles with an unknown control output", failures, checked);
    end
    $finish;
  end

endmodule
