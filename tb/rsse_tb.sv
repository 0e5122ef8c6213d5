// Self-checking testbench of rsse_top against the reference model's vectors.
module rsse_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import rsse_pkg::*;

  // RUN SETTINGS
  localparam int MAX_CYCLES = 1 << 17;
  localparam int MAX_TRANSACTIONS = 16;
  localparam int CANDIDATES = 13;
  localparam int MAX_ERRORS = 8;
  localparam int LATENCY_LIMIT = 340;
  localparam int THROUGHPUT_WINDOW = 64;        // shortest steady window measured
  localparam real RING_PERIOD_NS = 40.0;
  localparam real DRIVE_NS = 1.0;               // after the clk edge
  localparam real COMPARE_NS = 0.5;             // before the next clk edge
  localparam int RESET_SYNC_EDGES = 2;          // ring edges still in reset after rst_n rises
  localparam int HOLD_EDGES = 4;
  localparam int NO_SHIFT = 8'h10;              // mode: ring_upd only, the chain as reset left it
  localparam int ABORTED = 8'h20;               // mode: a reset ends the transfer before its read-back

  // PORTS
  logic clk = 1'b0;
  logic rst_n = 1'b1;
  logic in_valid = 1'b0;
  logic in_pol = 1'b0;
  logic in_sof = 1'b0;
  logic in_pilot = 1'b0;
  logic [9:0] in_i = '0;
  logic [9:0] in_q = '0;
  logic out_valid;
  logic out_pol;
  logic out_sof;
  logic out_pilot;
  logic [5:0] out_dec;
  logic [9:0] out_i;
  logic [9:0] out_q;
  logic ring_clk = 1'b0;
  logic ring_in = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_out;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;

  rsse_top dut (
    .clk(clk),
    .rst_n(rst_n),
    .in_valid(in_valid),
    .in_pol(in_pol),
    .in_sof(in_sof),
    .in_pilot(in_pilot),
    .in_i(in_i),
    .in_q(in_q),
    .out_valid(out_valid),
    .out_pol(out_pol),
    .out_sof(out_sof),
    .out_pilot(out_pilot),
    .out_dec(out_dec),
    .out_i(out_i),
    .out_q(out_q),
    .ring_clk(ring_clk),
    .ring_in(ring_in),
    .ring_upd(ring_upd),
    .ring_out(ring_out),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // VECTORS
  logic [24:0] in_words [0:MAX_CYCLES-1];       // {rst_n, valid, pol, sof, pilot, i, q}
  logic [29:0] out_words [0:MAX_CYCLES-1];      // {valid, pol, sof, pilot, dec, i, q}
  logic [31:0] length_word [0:0];
  logic [31:0] ring_cycles [0:MAX_TRANSACTIONS-1];
  logic [CONFIG_BITS-1:0] ring_configs [0:MAX_TRANSACTIONS-1];
  logic [7:0] ring_modes [0:MAX_TRANSACTIONS-1];  // [3:0] ring_upd again at hold edges 1 to 4
  logic [STATUS_BITS-1:0] ring_statuses [0:MAX_TRANSACTIONS*CANDIDATES-1];

  string test_name;
  string vector_dir;
  real period_ns;
  int ring_phase_ps;
  int cycle_count;
  int transaction_count;
  bit loaded = 1'b0;

  // RESULTS
  int cycle_errors = 0;
  int ring_errors = 0;
  int compare_start = -1;                       // first reset line
  bit out_valid_seen [0:MAX_CYCLES-1];
  bit steady [0:MAX_CYCLES-1];
  int epoch_at [0:MAX_CYCLES-1];

  // CLOCKS
  initial begin
    real high_ns;
    real low_ns;
    wait (loaded);
    high_ns = period_ns / 2.0;
    low_ns = period_ns - high_ns;

    // edge k is at (k + 1) periods, so line 0 is driven before edge 0
    #(period_ns);
    forever begin
      clk = 1'b1;
      #(high_ns);
      clk = 1'b0;
      #(low_ns);
    end
  end

  initial begin
    wait (loaded);
    #(ring_phase_ps / 1000.0);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  // DECODE
  function automatic string output_text(logic [29:0] word);
    return $sformatf("valid=%0d pol=%0d sof=%0d pilot=%0d dec=(%0d,%0d) i=%0d q=%0d",
                     word[29], word[28], word[27], word[26], word[25:23], word[22:20],
                     $signed(word[19:10]), $signed(word[9:0]));
  endfunction

  function automatic string status_text(logic [STATUS_BITS-1:0] word);
    string text;
    text = $sformatf("relock=%0d ref_valid_x=%0d ref_valid_y=%0d", word[15:0], word[16], word[17]);
    for (int k = 0; k < 2 * TAP_COUNT; k++) begin
      text = {text, $sformatf(" %s%0d=(%0d,%0d)", (k < TAP_COUNT) ? "hx" : "hy", k % TAP_COUNT,
                              $signed(word[18 + 32*k +: 16]), $signed(word[18 + 32*k + 16 +: 16]))};
    end
    return text;
  endfunction

  bit finished = 1'b0;

  task automatic finish_run(string reason);
    if (finished) begin
      return;
    end
    finished = 1'b1;
    if (reason != "") begin
      $display("%s", reason);
    end
    if (reason != "" || cycle_errors + ring_errors > 0) begin
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish;
  endtask

  task automatic count_error(string text);
    cycle_errors++;
    if (cycle_errors <= MAX_ERRORS && !finished) begin
      $display("ERROR %s", text);
    end
  endtask

  // LOAD
  int ring_update_edge [0:MAX_TRANSACTIONS-1];
  real ring_first_edge_ns;
  real watchdog_ns;

  function automatic int transfer_edges(int transaction);
    return (ring_modes[transaction] & NO_SHIFT) ? 0 : RING_BITS;
  endfunction

  function automatic real ring_edge_ns(int ring_edge_index);
    return ring_first_edge_ns + ring_edge_index * RING_PERIOD_NS;
  endfunction

  // rst_n low in any line applied between the two times
  function automatic bit reset_between(real first_ns, real last_ns);
    for (int k = 0; k < cycle_count; k++) begin
      real line_ns;
      line_ns = k * period_ns + DRIVE_NS;
      if (line_ns >= first_ns && line_ns <= last_ns && in_words[k][24] === 1'b0) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  task automatic load_vectors(output string error);
    string base;
    error = "";
    period_ns = 7.27;
    void'($value$plusargs("period_ns=%f", period_ns));
    ring_phase_ps = 0;
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    vector_dir = "tests/cases/vectors";
    void'($value$plusargs("vectors=%s", vector_dir));
    if (!$value$plusargs("test=%s", test_name)) begin
      error = "no +test=NAME given";
      return;
    end
    base = {vector_dir, "/", test_name};

    // run length
    length_word[0] = '1;
    $readmemh({base, ".len.hex"}, length_word);
    if (length_word[0] == '1 || length_word[0] == 0 || length_word[0] > MAX_CYCLES) begin
      error = $sformatf("%s.len.hex missing or length out of range", base);
      return;
    end
    cycle_count = int'(length_word[0]);

    // stream
    in_words[cycle_count-1] = '1;
    out_words[cycle_count-1] = '1;
    $readmemh({base, ".in.hex"}, in_words, 0, cycle_count - 1);
    $readmemh({base, ".out.hex"}, out_words, 0, cycle_count - 1);
    if (in_words[cycle_count-1] === '1 || out_words[cycle_count-1] === '1) begin
      error = $sformatf("%s: in.hex or out.hex shorter than %0d lines", base, cycle_count);
      return;
    end
    for (int k = cycle_count - 1; k >= 0; k--) begin
      if (in_words[k][24] === 1'b0) begin
        compare_start = k;
      end
    end
    if (compare_start < 0) begin
      error = $sformatf("%s: no reset in the run", base);
      return;
    end

    // ring transactions
    for (int i = 0; i < MAX_TRANSACTIONS; i++) begin
      ring_cycles[i] = '1;
    end
    $readmemh({base, ".ringcyc.hex"}, ring_cycles);
    transaction_count = 0;
    while (transaction_count < MAX_TRANSACTIONS && ring_cycles[transaction_count] !== '1) begin
      transaction_count++;
    end
    if (transaction_count > 0) begin
      ring_configs[transaction_count-1] = '1;
      ring_statuses[transaction_count*CANDIDATES-1] = '1;
      $readmemh({base, ".ringcfg.hex"}, ring_configs, 0, transaction_count - 1);
      for (int i = 0; i < MAX_TRANSACTIONS; i++) begin
        ring_modes[i] = '0;
      end
      $readmemh({base, ".ringmode.hex"}, ring_modes, 0, transaction_count - 1);
      $readmemh({base, ".status.hex"}, ring_statuses, 0, transaction_count * CANDIDATES - 1);
      if (ring_configs[transaction_count-1] === '1 || ring_statuses[transaction_count*CANDIDATES-1] === '1) begin
        error = $sformatf("%s: ringcfg.hex or status.hex shorter than %0d transactions", base, transaction_count);
        return;
      end
    end

    // ring schedule: update at the first ring edge at or after clk edge U
    ring_first_edge_ns = ring_phase_ps / 1000.0 + RING_PERIOD_NS / 2.0;
    for (int i = 0; i < transaction_count; i++) begin
      real update_ns;
      update_ns = (ring_cycles[i] + 1) * period_ns;
      ring_update_edge[i] = int'($ceil((update_ns - ring_first_edge_ns) / RING_PERIOD_NS - 1.0e-6));
      if (ring_update_edge[i] < transfer_edges(i)) begin
        error = $sformatf("ring transaction %0d at cycle %0d leaves no time to shift %0d bits",
                          i, ring_cycles[i], RING_BITS);
        return;
      end
      // a reset between two transfers aborts the first, so they may overlap
      if (i > 0 && ring_update_edge[i] - transfer_edges(i) < ring_update_edge[i-1] + HOLD_EDGES + 1
          && !reset_between(ring_edge_ns(ring_update_edge[i-1] - transfer_edges(i-1)),
                            ring_edge_ns(ring_update_edge[i] - transfer_edges(i)))) begin
        error = $sformatf("ring transaction %0d at cycle %0d overlaps the read-back of %0d",
                          i, ring_cycles[i], i - 1);
        return;
      end
    end

    // watchdog
    watchdog_ns = (cycle_count + 1000) * period_ns;
    if (transaction_count > 0) begin
      real ring_end_ns;
      ring_end_ns = ring_first_edge_ns
                    + (ring_update_edge[transaction_count-1] + RING_BITS + 10) * RING_PERIOD_NS;
      if (ring_end_ns + 1000 * period_ns > watchdog_ns) begin
        watchdog_ns = ring_end_ns + 1000 * period_ns;
      end
    end
  endtask

  initial begin
    string error;
    load_vectors(error);
    if (error != "") begin
      finish_run(error);
    end else begin
      $display("test %s: %0d cycles, %0d ring transactions, period %0.3f ns, ring phase %0d ps",
               test_name, cycle_count, transaction_count, period_ns, ring_phase_ps);
      loaded = 1'b1;
    end
  end

  // WATCHDOG
  initial begin
    wait (loaded);
    #(watchdog_ns);
    finish_run($sformatf("watchdog: run still open at %0.1f ns", $realtime));
  end

  // STREAM BOOKKEEPING
  // The bench tracks acceptance, parity and re-locks from the inputs alone.
  int epoch = 0;
  bit reset_seen = 1'b0;
  bit previous_rst_n = 1'b1;
  int accept_from = MAX_CYCLES;
  bit locked = 1'b0;
  bit parity_next = 1'b0;
  int queue_cycle [0:MAX_CYCLES-1];
  int queue_epoch [0:MAX_CYCLES-1];
  int queue_head = 0;
  int queue_tail = 0;
  int reset_falls = 0;
  real reset_rise_ns = -1.0e9;

  task automatic apply_line(int k);
    logic [24:0] word;
    bit accepted;
    bit relock;
    word = in_words[k];
    rst_n = word[24];
    in_valid = word[23];
    in_pol = word[22];
    in_sof = word[21];
    in_pilot = word[20];
    in_i = word[19:10];
    in_q = word[9:0];

    relock = 1'b0;
    if (!word[24]) begin
      if (previous_rst_n || !reset_seen) begin
        epoch++;
        reset_falls++;
      end
      reset_seen = 1'b1;
      accept_from = MAX_CYCLES;
      locked = 1'b0;
      queue_head = queue_tail;
    end else if (!previous_rst_n) begin
      accept_from = k + 2;
      reset_rise_ns = $realtime;
    end
    previous_rst_n = word[24];

    accepted = reset_seen && word[24] && k >= accept_from;
    steady[k] = 1'b0;
    if (accepted) begin
      if (!locked) begin
        if (word[23]) begin
          locked = 1'b1;
          parity_next = ~word[22];
          relock = 1'b1;
        end
      end else if (word[23] && word[22] != parity_next) begin
        epoch++;
        parity_next = ~word[22];
        relock = 1'b1;
      end else begin
        parity_next = ~parity_next;
      end
      if (word[23]) begin
        queue_cycle[queue_tail] = k;
        queue_epoch[queue_tail] = epoch;
        queue_tail++;
      end
      steady[k] = word[23] && !relock;
    end
    epoch_at[k] = epoch;
  endtask

  task automatic apply_idle();
    in_valid = 1'b0;
    in_pol = 1'b0;
    in_sof = 1'b0;
    in_pilot = 1'b0;
    in_i = '0;
    in_q = '0;
  endtask

  // OUTPUT CHECKS
  int latency = -1;
  bit pol_armed = 1'b0;
  logic pol_expected;

  // Icarus misreads $isunknown of a function result or of a wide concatenation
  function automatic bit outputs_unknown();
    logic [29:0] word;
    word = output_word();
    return $isunknown(word) || $isunknown(ring_out) || $isunknown(scan_out);
  endfunction

  function automatic logic [29:0] output_word();
    return {out_valid, out_pol, out_sof, out_pilot, out_dec, out_i, out_q};
  endfunction

  task automatic check_cycle(int k);
    logic [29:0] actual;
    logic [29:0] expected;
    int previous_epoch;
    actual = output_word();
    expected = out_words[k];
    previous_epoch = (k > 0) ? epoch_at[k-1] : 0;
    out_valid_seen[k] = (out_valid === 1'b1);
    if (k < compare_start || compare_start < 0) begin
      return;
    end

    // unknown outputs
    if (outputs_unknown()) begin
      count_error($sformatf("cycle %0d: unknown output: %s ring_out=%b scan_out=%b",
                            k, output_text(actual), ring_out, scan_out));
    end

    // model vectors
    if (!$isunknown(expected) && actual !== expected) begin
      count_error($sformatf("cycle %0d: expected %s", k, output_text(expected)));
      if (cycle_errors <= MAX_ERRORS) begin
        $display("      cycle %0d: actual   %s", k, output_text(actual));
      end
    end

    // null outputs
    if (out_valid === 1'b0 && {out_sof, out_pilot, out_dec, out_i, out_q} !== '0) begin
      count_error($sformatf("cycle %0d: out_valid 0 with data %s", k, output_text(actual)));
    end

    // reset pins
    if (rst_n === 1'b0) begin
      pol_armed = 1'b0;
      if (actual !== '0 || ring_out !== 1'b0) begin
        count_error($sformatf("cycle %0d: in reset, outputs not zero: %s ring_out=%b",
                              k, output_text(actual), ring_out));
      end
    end

    // fill and polarization order
    if (epoch_at[k] != previous_epoch) begin
      pol_armed = 1'b0;
    end else if (!pol_armed && actual !== '0 && out_valid !== 1'b1) begin
      count_error($sformatf("cycle %0d: output not zero before fill: %s", k, output_text(actual)));
    end
    if (pol_armed) begin
      if (out_pol !== pol_expected) begin
        count_error($sformatf("cycle %0d: out_pol %b, expected %b (alternating)", k, out_pol, pol_expected));
      end
      pol_expected = ~pol_expected;
    end

    // latency
    // Results of an earlier stream are lost only if they were not yet due.
    while (queue_head != queue_tail && queue_epoch[queue_head] < previous_epoch) begin
      if (latency >= 0 && queue_cycle[queue_head] + latency < k) begin
        count_error($sformatf("cycle %0d: no output for the slot of cycle %0d before the re-lock",
                              k, queue_cycle[queue_head]));
      end
      queue_head++;
    end
    if (latency >= 0 && queue_head != queue_tail && queue_cycle[queue_head] + latency < k) begin
      count_error($sformatf("cycle %0d: no output for the slot of cycle %0d", k, queue_cycle[queue_head]));
      queue_head++;
    end
    if (out_valid === 1'b1) begin
      if (queue_head == queue_tail) begin
        count_error($sformatf("cycle %0d: output with no valid slot in flight", k));
      end else begin
        int measured;
        measured = k - queue_cycle[queue_head];
        if (latency < 0) begin
          latency = measured;
          $display("latency %0d cycles (slot of cycle %0d)", latency, queue_cycle[queue_head]);
          if (latency > LATENCY_LIMIT) begin
            count_error($sformatf("latency %0d cycles above the limit of %0d", latency, LATENCY_LIMIT));
          end
        end else if (measured != latency) begin
          count_error($sformatf("cycle %0d: latency %0d for the slot of cycle %0d, earlier %0d",
                                k, measured, queue_cycle[queue_head], latency));
        end
        if (!pol_armed && queue_epoch[queue_head] == epoch_at[k]) begin
          pol_armed = 1'b1;
          pol_expected = ~out_pol;
        end
        queue_head++;
      end
    end
  endtask

  // RING MASTER
  // The chain shifts at every ring edge outside the hold window, so each
  // configuration is shifted in during exactly the RING_BITS edges before
  // its update edge. A bench copy of the chain checks every bit on ring_out.
  logic [RING_BITS-1:0] chain_model = '0;
  logic [RING_BITS-1:0] chain_unknown = '0;     // status positions after a read-back load
  logic [CONFIG_BITS-1:0] shadow_model = '0;
  logic [STATUS_BITS-1:0] status_read;
  int ring_edge = -1;
  int hold_count = 0;
  int edges_since_reset = 0;
  int seen_resets = 0;
  int next_transaction = 0;
  int status_transaction = 0;
  int status_count = 0;
  int shift_transaction = -1;                   // shifting in, up to its update edge
  int read_transaction = -1;                    // from its update edge to the last status bit
  bit ring_model_valid = 1'b0;
  int ring_done = 0;                            // transactions read back or lost
  int shifts_since_load = RING_BITS;

  task automatic ring_error(string text);
    ring_errors++;
    if (ring_errors <= MAX_ERRORS && !finished) begin
      $display("ERROR ring edge %0d (%0.1f ns): %s", ring_edge, $realtime - RING_PERIOD_NS / 2.0, text);
    end
  endtask

  task automatic abort_transfer(int transaction, string phase);
    $display("ring transaction %0d aborted by reset %s", transaction, phase);
    if (!(ring_modes[transaction] & ABORTED)) begin
      ring_error($sformatf("reset inside ring transaction %0d", transaction));
    end
    ring_done++;
  endtask

  task automatic check_status(int transaction);
    int closest;
    int closest_distance;
    if (ring_modes[transaction] & ABORTED) begin
      ring_error($sformatf("transaction %0d read back, but its reset should have aborted it", transaction));
    end
    for (int c = 0; c < CANDIDATES; c++) begin
      if (status_read === ring_statuses[transaction * CANDIDATES + c]) begin
        $display("ring transaction %0d: read-back and status match (slot U+%0d)", transaction, c);
        return;
      end
    end
    closest = 0;
    closest_distance = STATUS_BITS + 1;
    for (int c = 0; c < CANDIDATES; c++) begin
      int distance;
      distance = $countones(status_read ^ ring_statuses[transaction * CANDIDATES + c]);
      if (distance < closest_distance) begin
        closest = c;
        closest_distance = distance;
      end
    end
    ring_error($sformatf("transaction %0d: status matches none of %0d candidates", transaction, CANDIDATES));
    if (ring_errors <= MAX_ERRORS && !finished) begin
      $display("      read      %s", status_text(status_read));
      $display("      slot U+%0d %s", closest, status_text(ring_statuses[transaction * CANDIDATES + closest]));
    end
  endtask

  always @(negedge ring_clk) begin
    real edge_ns;
    int next_edge;
    ring_edge++;
    edge_ns = $realtime - RING_PERIOD_NS / 2.0;

    // model of the edge just passed
    // A reset aborts the transfer in flight: the chain, shadow and toggles
    // clear, and the master goes on with the next transaction.
    if (!rst_n || reset_falls != seen_resets) begin
      seen_resets = reset_falls;
      if (shift_transaction >= 0) begin
        abort_transfer(shift_transaction, "before its update");
        next_transaction = shift_transaction + 1;
        shift_transaction = -1;
      end
      if (read_transaction >= 0) begin
        abort_transfer(read_transaction, "after its update");
        read_transaction = -1;
      end
      chain_model = '0;
      chain_unknown = '0;
      shadow_model = RESET_CONFIG;
      shifts_since_load = RING_BITS;
      hold_count = 0;
      edges_since_reset = 0;
      ring_model_valid = reset_seen;
    end else if (reset_rise_ns >= edge_ns) begin
      edges_since_reset = 0;
    end else if (edges_since_reset < RESET_SYNC_EDGES) begin
      edges_since_reset++;
    end else begin
      edges_since_reset++;
      if (hold_count == 0 && ring_upd) begin
        shadow_model = chain_model[CONFIG_BITS-1:0];
        hold_count = 1;
      end else if (hold_count == 4) begin
        chain_model = {{STATUS_BITS{1'b0}}, shadow_model};
        chain_unknown = {{STATUS_BITS{1'b1}}, {CONFIG_BITS{1'b0}}};
        hold_count = 0;
        status_count = 0;
        shifts_since_load = 0;
      end else if (hold_count > 0) begin
        hold_count++;
      end else begin
        chain_model = {ring_in, chain_model[RING_BITS-1:1]};
        chain_unknown = {1'b0, chain_unknown[RING_BITS-1:1]};
        if (shifts_since_load < RING_BITS) begin
          shifts_since_load++;
        end
      end
    end

    // ring_out after the edge
    if (ring_model_valid) begin
      if (chain_unknown[0]) begin
        status_read[status_count] = ring_out;
        status_count++;
        if (status_count == STATUS_BITS) begin
          check_status(status_transaction);
          read_transaction = -1;
          ring_done++;
        end
      end else if (ring_out !== chain_model[0]) begin
        if (shifts_since_load < CONFIG_BITS) begin
          ring_error($sformatf("transaction %0d read-back bit %0d: ring_out %b, expected %b",
                               status_transaction, shifts_since_load, ring_out, chain_model[0]));
        end else begin
          ring_error($sformatf("ring_out %b, expected %b from the bits shifted in", ring_out, chain_model[0]));
        end
      end
    end

    // drive for the next edge
    next_edge = ring_edge + 1;
    ring_in = 1'b0;
    ring_upd = 1'b0;

    // ring_upd again inside the hold window, which must ignore it
    if (read_transaction >= 0
        && next_edge > ring_update_edge[read_transaction]
        && next_edge <= ring_update_edge[read_transaction] + HOLD_EDGES) begin
      ring_upd = ring_modes[read_transaction][next_edge - ring_update_edge[read_transaction] - 1];
    end
    if (loaded && next_transaction < transaction_count) begin
      int update_edge;
      int shift_start;
      update_edge = ring_update_edge[next_transaction];
      shift_start = update_edge - transfer_edges(next_transaction);
      if (next_edge == shift_start) begin
        if (!rst_n || !reset_seen || edges_since_reset + 1 <= RESET_SYNC_EDGES) begin
          ring_error($sformatf("transaction %0d starts %0d ring edges after reset", next_transaction,
                               edges_since_reset + 1));
        end
        shift_transaction = next_transaction;
      end
      if (next_edge >= shift_start && next_edge < shift_start + CONFIG_BITS && next_edge < update_edge) begin
        ring_in = ring_configs[next_transaction][next_edge - shift_start];
      end else if (next_edge == update_edge) begin
        ring_upd = 1'b1;
        status_transaction = next_transaction;
        read_transaction = next_transaction;
        shift_transaction = -1;
        next_transaction++;
      end
    end
  end

  // MAIN

  initial begin
    wait (loaded);
    #(DRIVE_NS);
    apply_line(0);
    // A reset in line k + 1 asserts before line k is compared, and clears the pins.
    for (int k = 0; k < cycle_count; k++) begin
      @(posedge clk);
      #(DRIVE_NS);
      if (k + 1 < cycle_count) begin
        apply_line(k + 1);
      end else begin
        apply_idle();
      end
      #(period_ns - DRIVE_NS - COMPARE_NS);
      check_cycle(k);
      if (cycle_errors + ring_errors >= MAX_ERRORS) begin
        finish_run("too many errors, run stopped");
      end
    end

    // ring read-back past the vectors: null slots, outputs not compared
    if (ring_done < transaction_count) begin
      $display("ring read-back continues past cycle %0d", cycle_count);
    end
    while (ring_done < transaction_count) begin
      @(posedge clk);
      #(period_ns - COMPARE_NS);
      if (outputs_unknown()) begin
        count_error($sformatf("after the vectors: unknown output: %s ring_out=%b scan_out=%b",
                              output_text(output_word()), ring_out, scan_out));
      end
      if (cycle_errors + ring_errors >= MAX_ERRORS) begin
        finish_run("too many errors, run stopped");
      end
    end

    report_figures();
    finish_run("");
  end

  // FIGURES
  task automatic report_figures();
    int best_start;
    int best_length;
    int run_start;
    int window_cycles;
    int window_valid;
    $display("FIGURE cycles %0d", cycle_count);
    if (latency < 0) begin
      count_error("no output in the run, latency not measured");
      return;
    end
    $display("FIGURE latency_cycles %0d", latency);

    // longest stretch of continuous valid slots whose results are not lost
    // to a re-lock, or to a reset that clears the pins a line early
    best_start = 0;
    best_length = 0;
    run_start = -1;
    for (int k = 0; k <= cycle_count; k++) begin
      bit usable;
      usable = k + latency < cycle_count && steady[k] && epoch_at[k + latency - 1] == epoch_at[k]
               && (k + latency + 1 == cycle_count || in_words[k + latency + 1][24]);
      if (usable) begin
        if (run_start < 0) begin
          run_start = k;
        end
      end else if (run_start >= 0) begin
        if (k - run_start > best_length) begin
          best_start = run_start;
          best_length = k - run_start;
        end
        run_start = -1;
      end
    end
    window_cycles = best_length;
    window_valid = 0;
    for (int k = best_start; k < best_start + best_length; k++) begin
      window_valid += out_valid_seen[k + latency];
    end
    if (window_cycles >= THROUGHPUT_WINDOW) begin
      $display("FIGURE throughput_pct %0d", (100 * window_valid) / window_cycles);
      $display("throughput window: output cycles %0d to %0d", best_start + latency,
               best_start + latency + window_cycles - 1);
      if (window_valid != window_cycles) begin
        count_error($sformatf("throughput: %0d valid outputs in %0d cycles of continuous input",
                              window_valid, window_cycles));
      end
    end
  endtask

endmodule
