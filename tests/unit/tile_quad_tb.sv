// Four state tiles with the shuffle wiring, checked step by step against vectors.
module tile_quad_tb;
  import rsse_pkg::*;

  localparam int TAP_BITS = BROADCAST_WIDTH * FB_TAPS;
  localparam int STIMULUS_BITS = 4 * ((2 + 2 * SAMPLE_WIDTH + 2 * TAP_BITS + 3) / 4);
  localparam int EXPECTED_BITS = 4 + 4 * 80;
  localparam int DEPTH = 8192;
  localparam int LATENCY = 5;   // word sampled at c_n + 5, results seen after c_n + 9

  logic clk = 1'b0;
  logic rst_n = 1'b0;

  always #5 clk = ~clk;

  // BROADCAST
  logic                          bc_start;
  logic                          bc_null;
  logic [SAMPLE_WIDTH-1:0]       bc_r_i;
  logic [SAMPLE_WIDTH-1:0]       bc_r_q;
  logic [TAP_BITS-1:0]           bc_tap_i;
  logic [TAP_BITS-1:0]           bc_tap_q;

  // TILES AND SHUFFLE
  // As in the top: a diagonal state goes from sto_d through the horizontal
  // neighbour's feedthrough (fti_d to fto_d) into sti_d of the tile across the diagonal.
  logic [3:0][23:0]              sv_rec;
  logic [3:0][4*METRIC_WIDTH-1:0] pm_out;
  logic [3:0][SHIPPED_WIDTH-1:0] sto_h;
  logic [3:0][SHIPPED_WIDTH-1:0] sto_v;
  logic [3:0][SHIPPED_WIDTH-1:0] sto_d;
  logic [3:0][SHIPPED_WIDTH-1:0] fto_d;
  logic [3:0]                    scan_out;

  for (genvar tile = 0; tile < 4; tile++) begin : gen_tile
    rsse_tile u_tile (
      .clk(clk),
      .rst_n(rst_n),
      .tile_id(2'(tile)),
      .bc_start(bc_start),
      .bc_null(bc_null),
      .bc_r_i(bc_r_i),
      .bc_r_q(bc_r_q),
      .bc_tap_i(bc_tap_i),
      .bc_tap_q(bc_tap_q),
      .sv_rec(sv_rec[tile]),
      .pm_out(pm_out[tile]),
      .sto_h(sto_h[tile]),
      .sto_v(sto_v[tile]),
      .sto_d(sto_d[tile]),
      .sti_h(sto_h[tile^1]),
      .sti_v(sto_v[tile^2]),
      .sti_d(fto_d[tile^2]),
      .fti_d(sto_d[tile^1]),
      .fto_d(fto_d[tile]),
      .scan_en(1'b0),
      .test_mode(1'b0),
      .scan_in(1'b0),
      .scan_out(scan_out[tile])
    );
  end

  // VECTORS
  logic [STIMULUS_BITS-1:0] stimulus [DEPTH];
  logic [EXPECTED_BITS-1:0] expected [DEPTH];
  string                    directory;

  initial begin
    if (!$value$plusargs("vectors=%s", directory)) begin
      $fatal(1, "missing +vectors=DIRECTORY");
    end
    $readmemh({directory, "/stimulus.hex"}, stimulus);
    $readmemh({directory, "/expected.hex"}, expected);
  end

  // METRIC SPREAD
  // The 16 metrics fit below one of them plus 2^13, modulo 2^14.
  function automatic bit spread_ok(input logic [3:0][4*METRIC_WIDTH-1:0] metrics);
    logic [15:0][METRIC_WIDTH-1:0] metric;
    logic [METRIC_WIDTH-1:0]       offset;
    bit                            fits;
    metric = metrics;
    for (int base = 0; base < 16; base++) begin
      fits = 1'b1;
      for (int state = 0; state < 16; state++) begin
        offset = metric[state] - metric[base];
        if (offset[METRIC_WIDTH-1]) begin
          fits = 1'b0;
        end
      end
      if (fits) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // DRIVE AND CHECK
  int index = 0;
  int checks = 0;
  int errors = 0;
  int spread_checks = 0;
  bit done = 1'b0;

  always @(negedge clk) begin
    if (rst_n && !done) begin
      {bc_start, bc_null, bc_r_i, bc_r_q, bc_tap_i, bc_tap_q} <= stimulus[index][2+2*SAMPLE_WIDTH+2*TAP_BITS-1:0];

      if (index >= LATENCY) begin
        logic [EXPECTED_BITS-1:0] word;
        word = expected[index - LATENCY];
        if (word[EXPECTED_BITS-4]) begin
          checks++;
          for (int tile = 0; tile < 4; tile++) begin
            if ({sv_rec[tile], pm_out[tile]} !== word[80*tile +: 80]) begin
              errors++;
              if (errors <= 10) begin
                $display("MISMATCH word %0d tile %0d: sv_rec %h pm_out %h, expected %h %h", index - LATENCY, tile,
                         sv_rec[tile], pm_out[tile], word[80*tile+56 +: 24], word[80*tile +: 56]);
              end
            end
          end
        end
        if (word[EXPECTED_BITS-3]) begin
          done = 1'b1;
        end
      end

      spread_checks++;
      assert (spread_ok(pm_out))
      else begin
        errors++;
        $error("metric spread at or above 2^13 at word %0d", index);
      end

      index++;
    end
  end

  initial begin
    {bc_start, bc_null, bc_r_i, bc_r_q, bc_tap_i, bc_tap_q} = '0;
    repeat (3) @(posedge clk);
    #2 rst_n = 1'b1;
    wait (done);
    @(posedge clk);
    $display("FIGURE tile_quad_checks %0d", checks);
    $display("FIGURE tile_quad_spread_checks %0d", spread_checks);
    if (errors == 0 && checks > 0) begin
      $display("PASS tile_quad_tb: %0d steps checked, 16 states each", checks);
    end else begin
      $fatal(1, "FAIL tile_quad_tb: %0d errors in %0d steps", errors, checks);
    end
    $finish;
  end

  initial begin
    #10ms;
    $fatal(1, "watchdog");
  end

endmodule
