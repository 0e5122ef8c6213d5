// LMS estimator against the vectors of lms_vectors.py: taps in force after every slot.
`timescale 1ns / 1ps
module test_lms;
  import rsse_pkg::*;

  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;

  logic                    clk = 1'b0;
  logic                    rst_n = 1'b0;
  logic                    slot_pol = 1'b0;
  logic [SAMPLE_WIDTH-1:0] slot_i = '0;
  logic [SAMPLE_WIDTH-1:0] slot_q = '0;
  logic                    slot_relock = 1'b0;
  logic [3:0]              mu = 4'd8;
  logic                    lms_enable = 1'b0;
  logic                    tap_apply = 1'b0;
  logic [TAP_BITS-1:0]     preset_x = '0;
  logic [TAP_BITS-1:0]     preset_y = '0;
  logic                    ref_train = 1'b0;
  logic [2*TAP_COUNT-1:0]  ref_symbols = '0;
  logic [TAP_BITS-1:0]     tap_x;
  logic [TAP_BITS-1:0]     tap_y;

  rsse_lms dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .slot_pol    (slot_pol),
    .slot_i      (slot_i),
    .slot_q      (slot_q),
    .slot_relock (slot_relock),
    .mu          (mu),
    .lms_enable  (lms_enable),
    .tap_apply   (tap_apply),
    .preset_x    (preset_x),
    .preset_y    (preset_y),
    .ref_train   (ref_train),
    .ref_symbols (ref_symbols),
    .tap_x       (tap_x),
    .tap_y       (tap_y)
  );

  always #3.635 clk = ~clk;

  int                  file;
  int                  fields;
  int                  slot;
  int                  errors;
  int                  updates;
  logic [31:0]         pol_field;
  logic [31:0]         relock_field;
  logic [31:0]         enable_field;
  logic [31:0]         apply_field;
  logic [31:0]         train_field;
  logic [TAP_BITS-1:0] expected_x;
  logic [TAP_BITS-1:0] expected_y;
  logic [TAP_BITS-1:0] last_x;
  string               path;

  initial begin
    if (!$value$plusargs("vectors=%s", path)) begin
      $display("FAIL: no +vectors");
      $finish;
    end
    file = $fopen(path, "r");
    errors = 0;
    updates = 0;
    slot = 0;
    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;
    last_x = tap_x;

    while (!$feof(file)) begin
      fields = $fscanf(file, "%h %h %h %h %h %h %h %h %h %h %h %h %h\n",
                       pol_field, slot_i, slot_q, relock_field, mu, enable_field, apply_field,
                       preset_x, preset_y, train_field, ref_symbols, expected_x, expected_y);
      if (fields != 13) begin
        break;
      end
      slot_pol = pol_field[0];
      slot_relock = relock_field[0];
      lms_enable = enable_field[0];
      tap_apply = apply_field[0];
      ref_train = train_field[0];
      @(posedge clk);
      #1;
      if (tap_x !== expected_x || tap_y !== expected_y) begin
        errors++;
        if (errors < 10) begin
          $display("slot %0d: tap_x %h expected %h", slot, tap_x, expected_x);
          $display("slot %0d: tap_y %h expected %h", slot, tap_y, expected_y);
        end
      end
      if (tap_x !== last_x) begin
        updates++;
      end
      last_x = tap_x;
      slot++;
    end

    $display("FIGURE lms_slots %0d", slot);
    $display("FIGURE lms_x_changes %0d", updates);
    if (errors == 0 && slot > 1000) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
