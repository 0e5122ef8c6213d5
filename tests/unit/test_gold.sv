// Gold generator against a plain degree-25 LFSR, random seeds, two frames per polarization.
`timescale 1ns / 1ps
module test_gold;
  import rsse_pkg::*;

  localparam int FRAME_SYMBOLS = 200;
  localparam int SEQUENCE_BITS = 2 * FRAME_SYMBOLS + 2;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   slot_act = 1'b0;
  logic                   slot_pol = 1'b0;
  logic                   slot_sof = 1'b0;
  logic                   slot_pilot = 1'b0;
  logic                   slot_start = 1'b0;
  logic                   slot_relock = 1'b0;
  logic [24:0]            seed_u_x;
  logic [24:0]            seed_v_x;
  logic [24:0]            seed_u_y;
  logic [24:0]            seed_v_y;
  logic                   ref_valid_x;
  logic                   ref_valid_y;
  logic                   ref_train;
  logic [2*TAP_COUNT-1:0] ref_symbols;

  rsse_gold dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .slot_act    (slot_act),
    .slot_pol    (slot_pol),
    .slot_sof    (slot_sof),
    .slot_pilot  (slot_pilot),
    .slot_start  (slot_start),
    .slot_relock (slot_relock),
    .seed_u_x    (seed_u_x),
    .seed_v_x    (seed_v_x),
    .seed_u_y    (seed_u_y),
    .seed_v_y    (seed_v_y),
    .ref_valid_x (ref_valid_x),
    .ref_valid_y (ref_valid_y),
    .ref_train   (ref_train),
    .ref_symbols (ref_symbols)
  );

  always #3.635 clk = ~clk;

  // REFERENCE: PLAIN DEGREE-25 LFSR
  logic u_sequence [2][SEQUENCE_BITS];
  logic v_sequence [2][SEQUENCE_BITS];
  int   pilot_index [2];
  int   run [2];
  logic valid [2];
  logic [2*TAP_COUNT-1:0] history [2];

  task automatic load_sequences(input int p, input logic [24:0] seed_u, input logic [24:0] seed_v);
    for (int m = 0; m < SEQUENCE_BITS; m++) begin
      if (m < 25) begin
        u_sequence[p][m] = seed_u[m];
        v_sequence[p][m] = seed_v[m];
      end else begin
        u_sequence[p][m] = u_sequence[p][m-3] ^ u_sequence[p][m-25];
        v_sequence[p][m] = v_sequence[p][m-1] ^ v_sequence[p][m-2] ^ v_sequence[p][m-3] ^ v_sequence[p][m-25];
      end
    end
  endtask

  function automatic logic [24:0] random_seed();
    logic [24:0] seed;
    seed = 25'($urandom);
    if (seed == '0) begin
      seed = 25'd1;
    end
    return seed;
  endfunction

  int errors = 0;
  int pilots_checked = 0;
  int trains_checked = 0;
  logic expected_train;
  logic [1:0] expected_symbol;
  logic checked_pilot;

  initial begin
    seed_u_x = random_seed();
    seed_v_x = random_seed();
    seed_u_y = random_seed();
    seed_v_y = random_seed();
    for (int p = 0; p < 2; p++) begin
      pilot_index[p] = 0;
      run[p] = 0;
      valid[p] = 1'b0;
      history[p] = '0;
    end
    checked_pilot = 1'b0;
    expected_train = 1'b0;
    expected_symbol = '0;

    repeat (3) @(posedge clk);
    #1 rst_n = 1'b1;

    for (int c = 0; c < 4 * FRAME_SYMBOLS + 8; c++) begin
      int p;
      int n;
      logic sof;
      logic pilot;
      @(posedge clk);
      #1;

      // CHECK PREVIOUS SLOT
      if (c > 0) begin
        if (ref_train !== expected_train) begin
          errors++;
          $display("slot %0d: ref_train %b, expected %b", c - 1, ref_train, expected_train);
        end
        if (checked_pilot && ref_symbols[1:0] !== expected_symbol) begin
          errors++;
          $display("slot %0d: symbol %b, expected %b", c - 1, ref_symbols[1:0], expected_symbol);
        end
        if (expected_train && ref_symbols !== history[slot_pol]) begin
          errors++;
          $display("slot %0d: history %h, expected %h", c - 1, ref_symbols, history[slot_pol]);
        end
        pilots_checked += checked_pilot;
        trains_checked += expected_train;
      end

      // NEW SEEDS FOR THE SECOND FRAME
      if (c == 2 * FRAME_SYMBOLS - 4) begin
        seed_u_x = random_seed();
        seed_v_x = random_seed();
        seed_u_y = random_seed();
        seed_v_y = random_seed();
      end

      // NEXT SLOT
      p = c % 2;
      n = c / 2;
      sof = (n % FRAME_SYMBOLS) == 0;
      pilot = ($urandom % 10) < 8;
      slot_act = 1'b1;
      slot_pol = 1'(p);
      slot_sof = sof;
      slot_pilot = pilot;
      slot_start = c == 0;
      slot_relock = 1'b0;

      if (slot_start) begin
        run[1 - p] = 0;
      end
      if (sof) begin
        load_sequences(p, p ? seed_u_y : seed_u_x, p ? seed_v_y : seed_v_x);
        pilot_index[p] = 0;
        valid[p] = 1'b1;
      end
      checked_pilot = pilot;
      if (pilot) begin
        int q;
        q = pilot_index[p];
        expected_symbol = {u_sequence[p][2*q+1] ^ v_sequence[p][2*q+1], u_sequence[p][2*q] ^ v_sequence[p][2*q]};
        pilot_index[p]++;
        history[p] = {history[p][2*TAP_COUNT-3:0], expected_symbol};
        run[p] = (sof || slot_start) ? 1 : ((run[p] == TAP_COUNT) ? TAP_COUNT : run[p] + 1);
      end else begin
        run[p] = 0;
      end
      expected_train = pilot && run[p] == TAP_COUNT && valid[p];
    end

    $display("FIGURE gold_pilots_checked %0d", pilots_checked);
    $display("FIGURE gold_trains_checked %0d", trains_checked);
    if (errors == 0 && pilots_checked > 500) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

endmodule
