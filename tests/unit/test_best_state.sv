// Best-state search against the Python tree, one search per cycle, polarizations alternating.
`timescale 1ns / 1ps
module test_best_state;
  import rsse_pkg::*;

  localparam int VECTORS = 1005;
  localparam int LATENCY_EDGES = 3;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [1:0]                 step_valid = '0;
  logic [1:0]                 search_valid = '0;
  logic [16*METRIC_WIDTH-1:0] metrics = '0;
  logic [1:0]                 best_valid;
  logic [3:0]                 best_index;

  rsse_best_state dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step_valid   (step_valid),
    .search_valid (search_valid),
    .metrics      (metrics),
    .best_valid   (best_valid),
    .best_index   (best_index)
  );

  always #5 clk = ~clk;

  logic [16*METRIC_WIDTH+3:0] vectors [VECTORS];
  int                         errors = 0;
  int                         checked = 0;
  int                         sent = 0;
  string                      path;

  // CHECK
  // Result of the vector sent in cycle t is read after edge t + 3.
  always @(negedge clk) begin
    if (best_valid != 2'b00) begin
      if (best_valid != {checked[0], ~checked[0]}) begin
        $display("vector %0d: best_valid %b", checked, best_valid);
        errors++;
      end
      if (best_index != vectors[checked][16*METRIC_WIDTH +: 4]) begin
        $display("vector %0d: best %0d, expected %0d", checked, best_index, vectors[checked][16*METRIC_WIDTH +: 4]);
        errors++;
      end
      checked++;
    end
  end

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $fatal(1, "no +vectors");
    end
    $readmemh(path, vectors);
    if ($test$plusargs("corrupt")) begin
      vectors[7][16*METRIC_WIDTH +: 4] = vectors[7][16*METRIC_WIDTH +: 4] ^ 4'd1;
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);

    for (int vector = 0; vector < VECTORS; vector++) begin
      metrics = vectors[vector][16*METRIC_WIDTH-1:0];
      search_valid = {vector[0], ~vector[0]};
      step_valid = search_valid;
      sent++;
      @(negedge clk);
    end
    search_valid = '0;
    step_valid = '0;

    // Spread of exactly 2^13 must stop the run.
    if ($test$plusargs("spread")) begin
      metrics = '0;
      metrics[METRIC_WIDTH*9 +: METRIC_WIDTH] = 14'(1 << 13);
      step_valid = 2'b01;
      @(negedge clk);
      step_valid = '0;
    end
    repeat (LATENCY_EDGES + 2) @(negedge clk);

    if (errors == 0 && checked == VECTORS) begin
      $display("PASS best_state %0d searches", checked);
    end else begin
      $display("FAIL best_state %0d errors, %0d of %0d checked", errors, checked, VECTORS);
    end
    $finish;
  end

endmodule
