// One state tile at its ports, with the three neighbours played from the model's vectors.
module rsse_tile_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsse_pkg::*;

  // RUN SETTINGS
  localparam int MAX_ROWS = 4096;
  localparam int MAX_ERRORS = 8;
  localparam real DRIVE_NS = 1.0;               // after the clk edge
  localparam real COMPARE_NS = 0.5;             // before the next clk edge
  localparam int TAP_BITS = BROADCAST_WIDTH * FB_TAPS;
  localparam int STIMULUS_BITS = 5 + 2 * SAMPLE_WIDTH + 2 * TAP_BITS + 3 * SHIPPED_WIDTH;
  localparam int RESULT_BITS = 3 * SHIPPED_WIDTH + 4 * (2 + 4) + 4 * METRIC_WIDTH;

  // PORTS
  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [1:0]                 tile_id = '0;
  logic                       bc_start = 1'b0;
  logic                       bc_null = 1'b0;
  logic [SAMPLE_WIDTH-1:0]    bc_r_i = '0;
  logic [SAMPLE_WIDTH-1:0]    bc_r_q = '0;
  logic [TAP_BITS-1:0]        bc_tap_i = '0;
  logic [TAP_BITS-1:0]        bc_tap_q = '0;
  logic [4*(2+4)-1:0]         sv_rec;
  logic [4*METRIC_WIDTH-1:0]  pm_out;
  logic [SHIPPED_WIDTH-1:0]   sto_h;
  logic [SHIPPED_WIDTH-1:0]   sto_v;
  logic [SHIPPED_WIDTH-1:0]   sto_d;
  logic [SHIPPED_WIDTH-1:0]   sti_h = '0;
  logic [SHIPPED_WIDTH-1:0]   sti_v = '0;
  logic [SHIPPED_WIDTH-1:0]   sti_d = '0;
  logic [SHIPPED_WIDTH-1:0]   fti_d = '0;
  logic [SHIPPED_WIDTH-1:0]   fto_d;
  logic                       scan_out;

  rsse_tile dut (
    .clk(clk),
    .rst_n(rst_n),
    .tile_id(tile_id),
    .bc_start(bc_start),
    .bc_null(bc_null),
    .bc_r_i(bc_r_i),
    .bc_r_q(bc_r_q),
    .bc_tap_i(bc_tap_i),
    .bc_tap_q(bc_tap_q),
    .sv_rec(sv_rec),
    .pm_out(pm_out),
    .sto_h(sto_h),
    .sto_v(sto_v),
    .sto_d(sto_d),
    .sti_h(sti_h),
    .sti_v(sti_v),
    .sti_d(sti_d),
    .fti_d(fti_d),
    .fto_d(fto_d),
    .scan_en(1'b0),
    .test_mode(1'b0),
    .scan_in(1'b0),
    .scan_out(scan_out)
  );

  // VECTORS
  // Row k is applied after edge k - 1 and checked before edge k. Its results
  // are {check, sto_h, sto_v, sto_d, sv_rec, pm_out}.
  logic [STIMULUS_BITS-1:0] stimulus [0:MAX_ROWS-1];
  logic [RESULT_BITS:0]     expected [0:MAX_ROWS-1];
  logic [31:0]              row_word [0:0];
  string                    base;
  real                      period_ns;
  int                       row_count;
  bit                       loaded = 1'b0;

  // CLOCK
  initial begin
    wait (loaded);
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns - period_ns / 2.0);
    end
  end

  // FEEDTHROUGH PATTERN
  // fti_d is not in the vectors: a walking one, a walking zero, then random
  // words, so that a stuck, inverted or swapped bit of fto_d shows.
  function automatic logic [SHIPPED_WIDTH-1:0] through_word(int k);
    logic [SHIPPED_WIDTH-1:0] one;
    one = SHIPPED_WIDTH'(1);
    if (k < SHIPPED_WIDTH) begin
      return one << k;
    end
    if (k < 2 * SHIPPED_WIDTH) begin
      return ~(one << (k - SHIPPED_WIDTH));
    end
    return SHIPPED_WIDTH'({$urandom, $urandom});
  endfunction

  // RESULTS
  int errors = 0;
  int checked = 0;
  int through_checked = 0;
  bit finished = 1'b0;

  task automatic finish_run(string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (reason != "") begin
      $display("%s", reason);
    end
    if (reason != "" || errors > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic apply_row(int k);
    {rst_n, tile_id, bc_start, bc_null, bc_r_i, bc_r_q, bc_tap_i, bc_tap_q, sti_h, sti_v, sti_d} = stimulus[k];
    fti_d = through_word(k);
  endtask

  task automatic check_row(int k);
    logic [RESULT_BITS-1:0] actual;
    actual = {sto_h, sto_v, sto_d, sv_rec, pm_out};

    // The feedthrough is checked in every row, in reset too.
    through_checked++;
    if (fto_d !== fti_d) begin
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("ERROR row %0d tile %0d: fto_d %h, fti_d %h", k, tile_id, fto_d, fti_d);
      end
    end

    if (!expected[k][RESULT_BITS]) begin
      return;
    end
    checked++;
    if ($isunknown(actual) || $isunknown(scan_out) || actual !== expected[k][RESULT_BITS-1:0]) begin
      errors++;
      if (errors <= MAX_ERRORS) begin
        $display("ERROR row %0d tile %0d: sto_h %h sto_v %h sto_d %h sv_rec %h pm_out %h", k, tile_id,
                 sto_h, sto_v, sto_d, sv_rec, pm_out);
        $display("      expected       sto_h %h sto_v %h sto_d %h sv_rec %h pm_out %h",
                 expected[k][4*6+4*METRIC_WIDTH+2*SHIPPED_WIDTH +: SHIPPED_WIDTH],
                 expected[k][4*6+4*METRIC_WIDTH+SHIPPED_WIDTH +: SHIPPED_WIDTH],
                 expected[k][4*6+4*METRIC_WIDTH +: SHIPPED_WIDTH],
                 expected[k][4*METRIC_WIDTH +: 4*6], expected[k][0 +: 4*METRIC_WIDTH]);
      end
    end
  endtask

  // LOAD
  initial begin
    string test_name;
    period_ns = 7.27;
    void'($value$plusargs("period_ns=%f", period_ns));
    if (!$value$plusargs("test=%s", test_name)) begin
      finish_run("no +test=NAME given");
    end
    base = {"tests/cases/vectors/", test_name};
    row_word[0] = '1;
    $readmemh({base, ".rows.hex"}, row_word);
    if (row_word[0] == '1 || row_word[0] == 0 || row_word[0] > MAX_ROWS) begin
      finish_run($sformatf("%s.rows.hex missing or row count out of range", base));
    end
    row_count = int'(row_word[0]);
    stimulus[row_count-1] = '1;
    expected[row_count-1] = '1;
    $readmemh({base, ".stimulus.hex"}, stimulus, 0, row_count - 1);
    $readmemh({base, ".expected.hex"}, expected, 0, row_count - 1);
    if (stimulus[row_count-1] === '1 || expected[row_count-1] === '1) begin
      finish_run($sformatf("%s: stimulus or expected shorter than %0d rows", base, row_count));
    end
    $display("test %s: %0d rows, period %0.3f ns", test_name, row_count, period_ns);
    loaded = 1'b1;
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #((row_count + 100) * period_ns);
    finish_run($sformatf("watchdog: run still open at %0.1f ns", $realtime));
  end

  // MAIN
  initial begin
    wait (loaded);
    #(DRIVE_NS);
    apply_row(0);
    for (int k = 0; k < row_count; k++) begin
      #(period_ns - DRIVE_NS - COMPARE_NS);
      check_row(k);
      if (errors >= MAX_ERRORS) begin
        finish_run("too many errors, run stopped");
      end
      @(posedge clk);
      #(DRIVE_NS);
      if (k + 1 < row_count) begin
        apply_row(k + 1);
      end
    end
    $display("%0d of %0d rows checked, feedthrough in %0d", checked, row_count, through_checked);
    if (checked == 0 || through_checked != row_count) begin
      finish_run("no row checked, or a row without its feedthrough check");
    end
    finish_run("");
  end

endmodule
