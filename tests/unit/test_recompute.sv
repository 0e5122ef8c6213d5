// Sample delay, reorder, recompute and output against Python, full-scale taps changing every cycle.
`timescale 1ns / 1ps
module test_recompute;
  import rsse_pkg::*;

  localparam int CYCLES = 2000;
  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;
  localparam int STIMULUS_BITS = 26 + 2 * TAP_BITS + 26;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    slot_act = 1'b0;
  logic                    slot_pol = 1'b0;
  logic                    slot_start = 1'b0;
  logic                    slot_valid = 1'b0;
  logic                    slot_sof = 1'b0;
  logic                    slot_pilot = 1'b0;
  logic [SAMPLE_WIDTH-1:0] slot_i = '0;
  logic [SAMPLE_WIDTH-1:0] slot_q = '0;
  logic [TAP_BITS-1:0]     tap_x = '0;
  logic [TAP_BITS-1:0]     tap_y = '0;
  logic [12:0]             write [2];

  // BACK END UNDER TEST
  logic [1:0]              read_enable;
  logic                    read_first;
  logic [SYMBOL_WIDTH-1:0] decision [2];
  logic                    sample_valid [2];
  logic                    sample_sof [2];
  logic                    sample_pilot [2];
  logic [SAMPLE_WIDTH-1:0] sample_i [2];
  logic [SAMPLE_WIDTH-1:0] sample_q [2];

  for (genvar p = 0; p < 2; p++) begin : gen_polarization
    rsse_sample_delay u_delay (
      .clk          (clk),
      .rst_n        (rst_n),
      .scan_en      (1'b0),
      .polarization (1'(p)),
      .slot_act     (slot_act),
      .slot_pol     (slot_pol),
      .slot_start   (slot_start),
      .slot_valid   (slot_valid),
      .slot_sof     (slot_sof),
      .slot_pilot   (slot_pilot),
      .slot_i       (slot_i),
      .slot_q       (slot_q),
      .sample_valid (sample_valid[p]),
      .sample_sof   (sample_sof[p]),
      .sample_pilot (sample_pilot[p]),
      .sample_i     (sample_i[p]),
      .sample_q     (sample_q[p])
    );

    rsse_reorder u_reorder (
      .clk            (clk),
      .rst_n          (rst_n),
      .scan_en        (1'b0),
      .write_valid    (write[p][12]),
      .write_index    (write[p][11:6]),
      .write_decision (write[p][5:0]),
      .read_enable    (read_enable[p]),
      .read_first     (read_first),
      .read_decision  (decision[p])
    );
  end

  logic                    result_valid;
  logic                    result_pol;
  logic                    result_sof;
  logic                    result_pilot;
  logic [SYMBOL_WIDTH-1:0] result_decision;
  logic [SAMPLE_WIDTH-1:0] result_i;
  logic [SAMPLE_WIDTH-1:0] result_q;

  rsse_recompute u_recompute (
    .clk             (clk),
    .rst_n           (rst_n),
    .scan_en         (1'b0),
    .slot_pol        (slot_pol),
    .slot_start      (slot_start),
    .tap_x           (tap_x),
    .tap_y           (tap_y),
    .read_enable     (read_enable),
    .read_first      (read_first),
    .decision_x      (decision[0]),
    .decision_y      (decision[1]),
    .sample_valid_x  (sample_valid[0]),
    .sample_sof_x    (sample_sof[0]),
    .sample_pilot_x  (sample_pilot[0]),
    .sample_i_x      (sample_i[0]),
    .sample_q_x      (sample_q[0]),
    .sample_valid_y  (sample_valid[1]),
    .sample_sof_y    (sample_sof[1]),
    .sample_pilot_y  (sample_pilot[1]),
    .sample_i_y      (sample_i[1]),
    .sample_q_y      (sample_q[1]),
    .result_valid    (result_valid),
    .result_pol      (result_pol),
    .result_sof      (result_sof),
    .result_pilot    (result_pilot),
    .result_decision (result_decision),
    .result_i        (result_i),
    .result_q        (result_q)
  );

  logic                    out_valid;
  logic                    out_pol;
  logic                    out_sof;
  logic                    out_pilot;
  logic [SYMBOL_WIDTH-1:0] out_dec;
  logic [SAMPLE_WIDTH-1:0] out_i;
  logic [SAMPLE_WIDTH-1:0] out_q;

  rsse_output u_output (
    .clk             (clk),
    .rst_n           (rst_n),
    .slot_start      (slot_start),
    .result_valid    (result_valid),
    .result_pol      (result_pol),
    .result_sof      (result_sof),
    .result_pilot    (result_pilot),
    .result_decision (result_decision),
    .result_i        (result_i),
    .result_q        (result_q),
    .out_valid       (out_valid),
    .out_pol         (out_pol),
    .out_sof         (out_sof),
    .out_pilot       (out_pilot),
    .out_dec         (out_dec),
    .out_i           (out_i),
    .out_q           (out_q)
  );

  always #5 clk = ~clk;

  // STIMULUS AND CHECK
  logic [STIMULUS_BITS-1:0] stimulus [CYCLES];
  logic [31:0]              expected [CYCLES];
  int                       cycle = 0;
  int                       errors = 0;
  int                       outputs = 0;
  string                    stimulus_path;
  string                    expected_path;

  always @(posedge clk) begin
    if (rst_n) begin
      cycle <= cycle + 1;
    end
  end

  always @(negedge clk) begin
    if (rst_n && cycle < CYCLES) begin
      logic [29:0] seen;
      {write[1], write[0], tap_y, tap_x, slot_act, slot_pol, slot_start, slot_valid, slot_sof, slot_pilot, slot_q, slot_i} = stimulus[cycle];
      seen = {out_valid, out_pol, out_sof, out_pilot, out_dec, out_q, out_i};
      if (seen !== expected[cycle][29:0]) begin
        if (errors < 10) begin
          $display("cycle %0d: out %h, expected %h", cycle, seen, expected[cycle][29:0]);
        end
        errors++;
      end
      if (out_valid) begin
        outputs++;
      end
    end
  end

  initial begin
    write[0] = '0;
    write[1] = '0;
    if (!$value$plusargs("stimulus=%s", stimulus_path) || !$value$plusargs("expected=%s", expected_path)) begin
      $fatal(1, "no +stimulus or +expected");
    end
    $readmemh(stimulus_path, stimulus);
    $readmemh(expected_path, expected);
    if ($test$plusargs("corrupt")) begin
      // Tap 1 of both polarizations changes sign in one cycle.
      stimulus[1500][26 + 32 + 15] = ~stimulus[1500][26 + 32 + 15];
      stimulus[1500][26 + TAP_BITS + 32 + 15] = ~stimulus[1500][26 + TAP_BITS + 32 + 15];
    end

    repeat (3) @(negedge clk);
    rst_n = 1'b1;
    wait (cycle == CYCLES);
    @(negedge clk);

    if (errors == 0 && outputs > 0) begin
      $display("PASS recompute %0d valid outputs over %0d cycles", outputs, CYCLES);
    end else begin
      $display("FAIL recompute %0d mismatching cycles, %0d valid outputs", errors, outputs);
    end
    $finish;
  end

endmodule
