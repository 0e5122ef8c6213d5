// Requests that meet: a configuration against a frame start, status reads against re-locks and training.
`timescale 1ns / 1ps
module requests_tb;
  import rsse_pkg::*;
  import reset_check_pkg::*;

  localparam int  TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;
  localparam int  HOLD_EDGES = 4;
  localparam int  FRAME_SLOTS = 64;           // from one X frame start to the next
  localparam int  MAX_REPORTS = 12;
  localparam logic [TAP_BITS-1:0] RESET_TAPS = TAP_BITS'(32'h0000_4000);

  // PORTS
  logic                    clk;
  logic                    ring_clk;
  logic                    rst_n = 1'b1;
  logic                    in_valid = 1'b0;
  logic                    in_pol = 1'b0;
  logic                    in_sof = 1'b0;
  logic                    in_pilot = 1'b0;
  logic [SAMPLE_WIDTH-1:0] in_i = '0;
  logic [SAMPLE_WIDTH-1:0] in_q = '0;
  logic                    ring_in = 1'b0;
  logic                    ring_upd = 1'b0;
  logic                    ring_out;
  logic [29:0]             out_word;

  rsse_functional_top u_dut (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (in_valid),
    .in_pol   (in_pol),
    .in_sof   (in_sof),
    .in_pilot (in_pilot),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_word (out_word),
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_upd (ring_upd),
    .ring_out (ring_out)
  );

  bind rsse_sram sram_check u_sram_check (
    .clk           (clk),
    .write_access  (write_access),
    .read_access   (read_access),
    .write_address (write_address),
    .read_address  (read_address)
  );

  // SETTINGS
  string test_case = "frame_start";
  int    ring_phase_ps = 13;

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
  end

  // CLOCKS
  int clk_edges;
  int ring_edges;

  bench_clocks u_clocks (
    .clk_run       (1'b1),
    .ring_phase_ps (ring_phase_ps),
    .clk           (clk),
    .ring_clk      (ring_clk),
    .clk_edges     (clk_edges),
    .ring_edges    (ring_edges)
  );

  // A1 of an update: the first clk edge after its ring edge
  function automatic int first_clk_edge(int ring_edge_index);
    return u_clocks.clk_edge_after(u_clocks.ring_edge_ns(ring_edge_index));
  endfunction

  // ERRORS
  int errors = 0;
  int checks = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR %0.2f ns (clk edge %0d): %s", $realtime, clk_edges, text);
    end
  endtask

  // STREAM
  // Every slot carries a symbol. The bench plans frame starts, pilots and
  // re-locks by slot, which is the clk edge that samples it.
  bit  stream_pol = 1'b0;          // polarization of the next slot
  int  lock_edge = 0;
  bit  lock_pol = 1'b0;
  bit  sof_at [int];
  bit  relock_at [int];
  bit  pilots_on = 1'b0;
  int  accept_edge = 1 << 30;      // E3 of the release
  int  relock_count = 0;
  int  relock_slot [$];

  function automatic bit slot_pol(int edge_index);
    return lock_pol ^ 1'((edge_index - lock_edge) & 1);
  endfunction

  always @(posedge clk) begin
    int next;
    #2.0;
    next = clk_edges + 1;
    in_valid = 1'b1;
    in_sof = 1'b0;
    in_pilot = pilots_on;
    in_i = SAMPLE_WIDTH'($urandom_range(600) - 300);
    in_q = SAMPLE_WIDTH'($urandom_range(600) - 300);
    if (next < accept_edge) begin
      in_pol = 1'($urandom);
    end else if (next == accept_edge) begin
      in_pol = 1'b0;
      lock_edge = next;
      lock_pol = 1'b0;
    end else if (relock_at.exists(next)) begin
      // the wrong polarization re-locks the stream on this slot
      in_pol = ~slot_pol(next);
      in_sof = sof_at.exists(next);
      lock_edge = next;
      lock_pol = in_pol;
      relock_count++;
      relock_slot.push_back(next);
    end else begin
      in_pol = slot_pol(next);
      in_sof = sof_at.exists(next);
    end
  end

  // APPLY MONITOR
  // The slot in the input register applies a configuration when apply is set.
  int   apply_slot [$];
  int   apply_mu [$];
  logic [TAP_BITS-1:0] taps_after_x [int];
  logic [TAP_BITS-1:0] taps_after_y [int];

  always @(negedge clk) begin
    if (rst_n && u_dut.u_top.u_config.apply) begin
      apply_slot.push_back(clk_edges);
      apply_mu.push_back(int'(u_dut.u_top.u_config.pending_mu));
    end
    taps_after_x[clk_edges] = u_dut.u_top.tap_x;
    taps_after_y[clk_edges] = u_dut.u_top.tap_y;
  end

  // RING MASTER
  // Pins change 1 ns after a ring edge; bit 0 of the configuration is shifted first.
  task automatic ring_edge();
    @(posedge ring_clk);
    #1.0;
  endtask

  // Shifts a configuration, updates at edge update_edge and, when asked, reads
  // the chain back. update_edge must leave room for the shift.
  task automatic transfer(input logic [CONFIG_BITS-1:0] word, input int update_edge, input bit read,
                          output logic [RING_BITS-1:0] read_back);
    if (ring_edges + RING_BITS >= update_edge) begin
      fail($sformatf("update at ring edge %0d leaves no time to shift", update_edge));
    end
    while (ring_edges + RING_BITS + 1 < update_edge) begin
      ring_edge();
    end
    for (int i = 0; i < RING_BITS; i++) begin
      ring_in = (i < CONFIG_BITS) ? word[i] : 1'b0;
      ring_edge();
    end
    ring_in = 1'b0;
    ring_upd = 1'b1;
    ring_edge();
    ring_upd = 1'b0;
    if (ring_edges != update_edge) begin
      fail($sformatf("update at ring edge %0d, planned %0d", ring_edges, update_edge));
    end
    repeat (HOLD_EDGES) ring_edge();
    if (read) begin
      for (int i = 0; i < RING_BITS; i++) begin
        read_back[i] = ring_out;
        ring_edge();
      end
      if (read_back[CONFIG_BITS-1:0] !== word) begin
        fail("configuration read back differs");
      end
    end else begin
      repeat (HOLD_EDGES) ring_edge();
    end
  endtask

  function automatic logic [CONFIG_BITS-1:0] config_word(int mu, bit lms_enable);
    logic [CONFIG_BITS-1:0] word;
    word = RESET_CONFIG;
    word[6:2] = 5'(mu);
    word[1] = lms_enable;
    return word;
  endfunction

  // first update edge from 'earliest' on whose A3 + offset is a slot of polarization pol
  function automatic int update_for(int earliest, int offset, bit pol);
    int update_edge;
    update_edge = earliest;
    while (slot_pol(first_clk_edge(update_edge) + 2 + offset) != pol) begin
      update_edge++;
    end
    return update_edge;
  endfunction

  // CASES
  logic [RING_BITS-1:0] read_back;

  // A frame start of X at A3 + offset: variant 0 alone, 1 with an older
  // configuration pending, 2 on a slot that re-locks.
  task automatic run_frame_start();
    int mu_value = 4;
    for (int variant = 0; variant <= 2; variant++) begin
      for (int offset = (variant == 2) ? 0 : -4; offset <= 3; offset++) begin
        int update_edge;
        int start;
        int older_mu;
        int newer_mu;
        int expected_slot [$];
        int expected_mu [$];
        int applies_before;

        // an older configuration, left pending
        older_mu = -1;
        if (variant == 1) begin
          older_mu = 4 + (mu_value++ % 12);
          transfer(config_word(older_mu, 1'b1), ring_edges + RING_BITS + 2, 1'b0, read_back);
        end

        newer_mu = 4 + (mu_value++ % 12);
        // a re-lock slot carries X where the stream expects Y
        update_edge = update_for(ring_edges + RING_BITS + 2, offset, variant == 2);
        start = first_clk_edge(update_edge) + 2 + offset;
        sof_at[start] = 1'b1;
        if (variant == 2) begin
          relock_at[start] = 1'b1;
        end
        sof_at[start + FRAME_SLOTS] = 1'b1;
        applies_before = apply_slot.size();
        transfer(config_word(newer_mu, 1'b1), update_edge, 1'b0, read_back);
        wait (clk_edges >= start + FRAME_SLOTS + 4);

        if (variant == 2) begin
          expected_slot = '{start + FRAME_SLOTS};
          expected_mu = '{newer_mu};
        end else if (offset >= 0) begin
          expected_slot = '{start};
          expected_mu = '{newer_mu};
        end else if (variant == 1) begin
          expected_slot = '{start, start + FRAME_SLOTS};
          expected_mu = '{older_mu, newer_mu};
        end else begin
          expected_slot = '{start + FRAME_SLOTS};
          expected_mu = '{newer_mu};
        end
        checks++;
        if (apply_slot.size() - applies_before != expected_slot.size()) begin
          fail($sformatf("variant %0d, frame start at A3 + (%0d): %0d applies, expected %0d",
                         variant, offset, apply_slot.size() - applies_before, expected_slot.size()));
        end else begin
          for (int i = 0; i < expected_slot.size(); i++) begin
            if (apply_slot[applies_before + i] != expected_slot[i] || apply_mu[applies_before + i] != expected_mu[i]) begin
              fail($sformatf("variant %0d, frame start at A3 + (%0d): apply %0d at slot A3 + (%0d) with mu %0d, expected A3 + (%0d) with mu %0d",
                             variant, offset, i, apply_slot[applies_before + i] - start + offset, apply_mu[applies_before + i],
                             expected_slot[i] - start + offset, expected_mu[i]));
            end
          end
        end
      end
    end
  endtask

  // A re-lock slot at A2 + offset, after one frame start of each polarization.
  task automatic run_relock();
    for (int offset = -3; offset <= 3; offset++) begin
      int update_edge;
      int arrival;
      int relock_edge;
      int relocks;
      logic [STATUS_BITS-1:0] status_expected;

      update_edge = ring_edges + RING_BITS + 2;
      arrival = first_clk_edge(update_edge) + 1;
      relock_edge = arrival + offset;
      relock_at[relock_edge] = 1'b1;
      sof_at[arrival - 60] = 1'b1;
      sof_at[arrival - 59] = 1'b1;
      transfer(RESET_CONFIG, update_edge, 1'b1, read_back);

      // expected from the pins: re-locks up to and including the arrival slot
      relocks = 0;
      foreach (relock_slot[i]) begin
        relocks += (relock_slot[i] <= arrival);
      end
      status_expected = {RESET_TAPS, RESET_TAPS, (offset > 0), (offset > 0), 16'(relocks)};
      checks++;
      if (read_back[RING_BITS-1:CONFIG_BITS] !== status_expected) begin
        fail($sformatf("re-lock at A2 + (%0d): status %h, expected %h", offset,
                       read_back[RING_BITS-1:CONFIG_BITS], status_expected));
      end
    end
  endtask

  // Status reads while every slot trains: the taps are those after edge A2 + 1.
  task automatic run_training();
    int changed = 0;
    sof_at[clk_edges + 10] = 1'b1;
    sof_at[clk_edges + 11] = 1'b1;
    pilots_on = 1'b1;
    for (int point = 0; point < 8; point++) begin
      int update_edge;
      int arrival;
      logic [STATUS_BITS-1:0] status_expected;
      update_edge = ring_edges + RING_BITS + 2 + point;
      arrival = first_clk_edge(update_edge) + 1;
      transfer(config_word(4, 1'b1), update_edge, 1'b1, read_back);
      status_expected = {taps_after_y[arrival + 1], taps_after_x[arrival + 1], 1'b1, 1'b1, 16'(relock_count)};
      changed += (taps_after_x[arrival + 1] !== taps_after_x[arrival]) || (taps_after_y[arrival + 1] !== taps_after_y[arrival])
                 || (taps_after_x[arrival + 1] !== taps_after_x[arrival + 2]) || (taps_after_y[arrival + 1] !== taps_after_y[arrival + 2]);
      checks++;
      if (read_back[RING_BITS-1:CONFIG_BITS] !== status_expected) begin
        fail($sformatf("training read %0d: status differs from the taps after A2 + 1", point));
      end
    end
    pilots_on = 1'b0;
    $display("FIGURE training_reads_beside_a_tap_write %0d", changed);
    if (changed == 0) begin
      fail("no status read fell beside a tap write");
    end
  endtask

  initial begin
    #0.002;
    repeat (3) @(posedge clk);
    #1.0;
    rst_n = 1'b0;
    repeat (6) @(posedge clk);
    #1.0;
    rst_n = 1'b1;
    accept_edge = clk_edges + 3;
    repeat (8) ring_edge();

    case (test_case)
      "frame_start": run_frame_start();
      "relock": run_relock();
      "training": run_training();
      default: fail($sformatf("unknown case %s", test_case));
    endcase

    $display("FIGURE checks %0d", checks);
    $display("FIGURE sram_both_cycles %0d", sram_both_cycles);
    $display("FIGURE sram_collisions %0d", sram_collisions);
    if (sram_collisions > 0) begin
      fail($sformatf("%0d SRAM cycles read and write one row", sram_collisions));
    end
    if (errors == 0 && checks > 0) begin
      $display("REQUESTS PASS");
    end else begin
      $display("REQUESTS FAIL");
    end
    $finish;
  end

  initial begin
    #20ms;
    fail("watchdog");
    $display("REQUESTS FAIL");
    $finish;
  end

endmodule
