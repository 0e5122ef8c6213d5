// Best-state search from a random start: no check may fire while rst_n is low.
`timescale 1ns / 1ps
module test_best_state_reset;
  import rsse_pkg::*;

  localparam int RESET_EDGES = 4;
  localparam int RUN_EDGES = 8;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic [1:0]                 best_valid;
  logic [3:0]                 best_index;

  // SOURCE REGISTERS
  // No initial value: +verilator+rand+reset+2 gives them a random start, as
  // the tiles' metric outputs and the step flags have in the block.
  logic [1:0]                 step_valid;
  logic [1:0]                 search_valid;
  logic [16*METRIC_WIDTH-1:0] metrics;
  int                         edges = 0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= '0;
      search_valid <= '0;
      metrics <= '0;
    end else begin
      // metrics 0 to 15 after the reset, a legal spread
      step_valid <= {edges[0], ~edges[0]};
      search_valid <= {edges[0], ~edges[0]};
      for (int s = 0; s < 16; s++) begin
        metrics[METRIC_WIDTH*s +: METRIC_WIDTH] <= METRIC_WIDTH'(s + edges);
      end
    end
  end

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

  always @(posedge clk) begin
    edges <= edges + 1;
  end

  // MAIN
  // rst_n is low from time 0, so every edge up to the release is in reset.
  initial begin
    #1;
    $display("random start: step_valid %b, metric 0 %0d, metric 9 %0d, rst_n %b", step_valid,
             metrics[0 +: METRIC_WIDTH], metrics[METRIC_WIDTH*9 +: METRIC_WIDTH], rst_n);
    repeat (RESET_EDGES) @(negedge clk);
    rst_n = 1'b1;
    repeat (RUN_EDGES) @(negedge clk);
    $display("PASS best_state_reset: no check fired in %0d edges of reset and %0d after it", RESET_EDGES, RUN_EDGES);
    $finish;
  end

endmodule
