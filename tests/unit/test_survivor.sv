// Survivor memory and traceback of both polarizations against a Python traceback over random rows.
`timescale 1ns / 1ps
module test_survivor;
  import rsse_pkg::*;

  localparam int CYCLES = 3000;

  logic                       clk = 1'b0;
  logic                       rst_n = 1'b0;
  logic                       slot_act = 1'b0;
  logic                       slot_pol = 1'b0;
  logic                       slot_start = 1'b0;
  logic [95:0]                sv_rec = '0;
  logic [16*METRIC_WIDTH-1:0] pm_out = '0;

  logic [1:0] step_valid;
  logic [1:0] search_valid;
  logic [1:0] best_valid;
  logic [3:0] best_index;
  logic [1:0] decision_valid;
  logic [5:0] decision_index [2];
  logic [5:0] decision [2];

  for (genvar p = 0; p < 2; p++) begin : gen_survivor
    rsse_survivor dut (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .polarization   (1'(p)),
      .slot_act       (slot_act),
      .slot_pol       (slot_pol),
      .slot_start     (slot_start),
      .sv_rec         (sv_rec),
      .step_valid     (step_valid[p]),
      .search_valid   (search_valid[p]),
      .best_valid     (best_valid[p]),
      .best_index     (best_index),
      .decision_valid (decision_valid[p]),
      .decision_index (decision_index[p]),
      .decision       (decision[p])
    );
  end

  rsse_best_state u_best (
    .clk          (clk),
    .rst_n        (rst_n),
    .scan_en      (1'b0),
    .step_valid   (step_valid),
    .search_valid (search_valid),
    .metrics      (pm_out),
    .best_valid   (best_valid),
    .best_index   (best_index)
  );

  always #5 clk = ~clk;

  logic [322:0] stimulus [CYCLES];
  logic [25:0]  expected [CYCLES];
  int           cycle = 0;
  int           errors = 0;
  int           decisions = 0;
  string        stimulus_path;
  string        expected_path;

  // CYCLE COUNT
  // Cycle c is the interval after edge c; inputs change at the falling edge.
  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && cycle < CYCLES) begin
      {slot_act, slot_pol, slot_start, sv_rec, pm_out} = stimulus[cycle];
      for (int p = 0; p < 2; p++) begin
        logic [12:0] want;
        logic [12:0] seen;
        want = expected[cycle][13*p +: 13];
        seen = decision_valid[p] ? {1'b1, decision_index[p], decision[p]} : 13'd0;
        if (seen != want) begin
          if (errors < 10) begin
            $display("cycle %0d pol %0d: decision %h, expected %h", cycle, p, seen, want);
          end
          errors++;
        end
        if (want[12]) begin
          decisions++;
        end
      end
    end
  end

  // PORT CONFLICT
  // No cycle may read and write one address of the survivor macros.
  always @(negedge clk) begin
    if (gen_survivor[0].dut.write_valid && gen_survivor[0].dut.read_active
        && gen_survivor[0].dut.write_address == gen_survivor[0].dut.read_address) begin
      $display("cycle %0d pol 0: read and write of address %0d", cycle, gen_survivor[0].dut.read_address);
      errors++;
    end
    if (gen_survivor[1].dut.write_valid && gen_survivor[1].dut.read_active
        && gen_survivor[1].dut.write_address == gen_survivor[1].dut.read_address) begin
      $display("cycle %0d pol 1: read and write of address %0d", cycle, gen_survivor[1].dut.read_address);
      errors++;
    end
  end

  initial begin
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "no +stimulus or +expected");
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    if ($test$plusargs("corrupt")) begin
      // Every point of one row flips.
      stimulus[400][224 +: 96] = stimulus[400][224 +: 96] ^ {16{6'b001111}};
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle == CYCLES);
    @(negedge clk);

    if (errors == 0 && decisions > 0) begin
      $display("PASS survivor %0d decisions over %0d cycles", decisions, CYCLES);
    end else begin
      $display("FAIL survivor %0d mismatches, %0d decisions expected", errors, decisions);
    end
    $finish;
  end

endmodule
