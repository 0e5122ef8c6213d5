// Reset bench: rsse_top against a twin that is reset longer and released with it.
`timescale 1ns / 1ps
module reset_tb;
  import rsse_pkg::*;
  import reset_check_pkg::*;

  localparam int  TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;
  localparam real RESET_DRIVE_NS = 1.0;              // rst_n changes after a clk edge
  localparam real SAMPLE_DRIVE_NS = 2.0;             // sample pins change after a clk edge
  localparam int  HOLD_EDGES = 4;
  localparam int  MAX_REPORTS = 12;
  localparam logic [TAP_BITS-1:0] RESET_TAPS = TAP_BITS'(32'h0000_4000);

  // PORTS
  logic                    clk;
  logic                    ring_clk;
  logic                    dut_rst_n = 1'b1;
  logic                    ref_rst_n = 1'b1;
  logic                    in_valid = 1'b0;
  logic                    in_pol = 1'b0;
  logic                    in_sof = 1'b0;
  logic                    in_pilot = 1'b0;
  logic [SAMPLE_WIDTH-1:0] in_i = '0;
  logic [SAMPLE_WIDTH-1:0] in_q = '0;
  logic                    ring_in = 1'b0;
  logic                    ring_upd = 1'b0;
  logic [29:0]             dut_out;               // {valid, pol, sof, pilot, dec, i, q}
  logic [29:0]             ref_out;
  logic                    dut_ring_out;
  logic                    ref_ring_out;

  rsse_functional_top u_dut (
    .clk      (clk),
    .rst_n    (dut_rst_n),
    .in_valid (in_valid),
    .in_pol   (in_pol),
    .in_sof   (in_sof),
    .in_pilot (in_pilot),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_word (dut_out),
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_upd (ring_upd),
    .ring_out (dut_ring_out)
  );

  rsse_functional_top u_ref (
    .clk      (clk),
    .rst_n    (ref_rst_n),
    .in_valid (in_valid),
    .in_pol   (in_pol),
    .in_sof   (in_sof),
    .in_pilot (in_pilot),
    .in_i     (in_i),
    .in_q     (in_q),
    .out_word (ref_out),
    .ring_clk (ring_clk),
    .ring_in  (ring_in),
    .ring_upd (ring_upd),
    .ring_out (ref_ring_out)
  );

  bind rsse_sram sram_check u_sram_check (
    .clk           (clk),
    .write_access  (write_access),
    .read_access   (read_access),
    .write_address (write_address),
    .read_address  (read_address)
  );

  // SETTINGS
  string test_case = "transfer";
  int    min_cycles = 6;          // reset length in clk periods
  int    high_edges = 2;          // clk edges with rst_n high before the first reset
  int    ring_phase_ps = 13;
  bit    samples_on = 1'b1;
  int    offset_first = -2;       // dut reset, in clk edges from the first one after the update
  int    offset_last = 25;
  int    epochs = 40;             // resets of the traffic case

  initial begin
    void'($value$plusargs("case=%s", test_case));
    void'($value$plusargs("min_cycles=%d", min_cycles));
    void'($value$plusargs("high=%d", high_edges));
    void'($value$plusargs("ring_phase_ps=%d", ring_phase_ps));
    void'($value$plusargs("samples=%d", samples_on));
    void'($value$plusargs("offset_first=%d", offset_first));
    void'($value$plusargs("offset_last=%d", offset_last));
    void'($value$plusargs("epochs=%d", epochs));
  end

  // CLOCKS
  bit clk_run = 1'b1;
  int clk_edges;
  int ring_edges;

  bench_clocks u_clocks (
    .clk_run       (clk_run),
    .ring_phase_ps (ring_phase_ps),
    .clk           (clk),
    .ring_clk      (ring_clk),
    .clk_edges     (clk_edges),
    .ring_edges    (ring_edges)
  );

  // ERRORS
  int errors = 0;

  task automatic fail(string text);
    errors++;
    if (errors <= MAX_REPORTS) begin
      $display("ERROR %0.2f ns (clk edge %0d, ring edge %0d): %s", $realtime, clk_edges, ring_edges, text);
    end
    if (errors >= 4 * MAX_REPORTS) begin
      $display("RESET FAIL");
      $finish;
    end
  endtask

  task automatic wait_clk_edge(int edge_index);
    if (clk_edges >= edge_index) begin
      fail($sformatf("schedule: clk edge %0d has passed", edge_index));
    end
    wait (clk_edges >= edge_index);
  endtask

  // RESETS
  // release_edge is the clk edge just before both resets rise: E1 is the next one.
  int release_edge = -1000;
  int reset_count = 0;
  bit dut_reset_seen = 1'b0;
  bit ref_reset_seen = 1'b0;

  task automatic ref_fall();
    ref_rst_n = 1'b0;
    ref_reset_seen = 1'b1;
  endtask

  task automatic dut_fall();
    dut_rst_n = 1'b0;
    dut_reset_seen = 1'b1;
    reset_count++;
  endtask

  task automatic release_both();
    dut_rst_n = 1'b1;
    ref_rst_n = 1'b1;
  endtask

  // dut falls after clk edge fall_edge, the twin after ref_edge, both rise min_cycles later
  task automatic reset_at(int ref_edge, int fall_edge);
    if (ref_edge > fall_edge) begin
      ref_edge = fall_edge;
    end
    wait_clk_edge(ref_edge);
    #(RESET_DRIVE_NS);
    ref_fall();
    if (fall_edge > ref_edge) begin
      wait_clk_edge(fall_edge);
      #(RESET_DRIVE_NS);
    end
    dut_fall();
    release_edge = fall_edge + min_cycles;
    wait_clk_edge(release_edge);
    #(RESET_DRIVE_NS);
    release_both();
  endtask

  // Power-up: the dut from high_edges, the twin from edge 2, when both
  // synchronisers have left their random start.
  task automatic power_up();
    dut_rst_n = (high_edges > 0);
    if (high_edges == 0) begin
      dut_fall();
    end
    fork
      begin
        if (high_edges > 0) begin
          wait (clk_edges >= high_edges);
          #(RESET_DRIVE_NS);
          dut_fall();
        end
      end
      begin
        wait (clk_edges >= 2);
        #(RESET_DRIVE_NS);
        ref_fall();
      end
    join
    release_edge = high_edges + min_cycles;
    wait_clk_edge(release_edge);
    #(RESET_DRIVE_NS);
    release_both();
  endtask

  // STREAM
  // frames_on lets frame starts through. After a reset the master holds them
  // back until the status of its first transfer has been taken.
  bit stream_pol = 1'b0;
  int frame_left [2] = '{0, 0};
  int pilot_left [2] = '{0, 0};
  bit frames_on = 1'b0;
  bit slips_on = 1'b0;
  int sof_count [2] = '{0, 0};
  int first_edge = -1;            // E3 of the current release
  logic [3:0] first_flags;        // {valid, pol, sof, pilot} of the slot at E3
  int first_output_edge = 1 << 30;

  function automatic logic [SAMPLE_WIDTH-1:0] random_sample();
    return SAMPLE_WIDTH'($urandom_range(600) - 300);
  endfunction

  task automatic drive_junk(bit valid);
    in_valid = valid;
    in_pol = 1'($urandom);
    in_sof = 1'($urandom);
    in_pilot = 1'($urandom);
    in_i = SAMPLE_WIDTH'($urandom);
    in_q = SAMPLE_WIDTH'($urandom);
  endtask

  task automatic drive_slot(bit symbol);
    bit p;
    if (!samples_on) begin
      drive_junk(1'b0);
      return;
    end
    if (slips_on && clk_edges > first_output_edge && $urandom_range(1499) == 0) begin
      stream_pol = ~stream_pol;
    end
    p = stream_pol;
    stream_pol = ~stream_pol;
    if (!symbol && $urandom_range(31) == 0) begin
      drive_junk(1'b0);
      return;
    end
    in_valid = 1'b1;
    in_pol = p;
    in_sof = 1'b0;
    if (frames_on && frame_left[p] == 0) begin
      in_sof = 1'b1;
      sof_count[p]++;
      frame_left[p] = 120 + $urandom_range(160);
      pilot_left[p] = 8 + $urandom_range(12);
    end
    if (frame_left[p] > 0) begin
      frame_left[p]--;
    end
    in_pilot = (pilot_left[p] > 0) || ($urandom_range(63) == 0);
    if (pilot_left[p] > 0) begin
      pilot_left[p]--;
    end
    in_i = random_sample();
    in_q = random_sample();
  endtask

  // Pins for edge clk_edges + 1, driven after the reset pins have settled.
  always @(posedge clk) begin
    int next;
    #(SAMPLE_DRIVE_NS);
    next = clk_edges + 1;
    if (!dut_rst_n) begin
      drive_junk(1'($urandom));
    end else if (next == release_edge + 1 || next == release_edge + 2) begin
      // E1 and E2: the core is still in reset
      drive_junk(1'b1);
    end else if (next == release_edge + 3) begin
      // E3: the first slot accepted, a symbol when samples are on
      stream_pol = 1'($urandom);
      frame_left = '{0, 0};
      pilot_left = '{0, 0};
      drive_slot(1'b1);
      first_edge = next;
      first_flags = {in_valid, in_pol, in_sof, in_pilot};
      first_output_edge = in_valid ? next + LATENCY : 1 << 30;
    end else begin
      drive_slot(1'b0);
    end
  end

  // OUTPUT CHECKS
  // Outputs after edge clk_edges, read at the falling edge.
  int compared_cycles = 0;
  int first_outputs = 0;

  function automatic bit twins_comparable();
    return dut_reset_seen && ref_reset_seen && (dut_rst_n == ref_rst_n);
  endfunction

  always @(negedge clk) begin
    if (!dut_rst_n) begin
      if (dut_out !== '0 || dut_ring_out !== 1'b0) begin
        fail($sformatf("in reset, out %h ring_out %b", dut_out, dut_ring_out));
      end
      first_output_edge = 1 << 30;
      first_edge = -1;
    end
    if (dut_reset_seen && dut_rst_n) begin
      if (first_edge < 0 || clk_edges < first_output_edge) begin
        if (dut_out !== '0) begin
          fail($sformatf("output %h before the first result of the stream", dut_out));
        end
      end else if (clk_edges == first_output_edge) begin
        first_outputs++;
        if (dut_out[29:26] !== first_flags) begin
          fail($sformatf("first result {valid, pol, sof, pilot} = %b at E3 + %0d, expected %b from the slot at E3",
                         dut_out[29:26], LATENCY, first_flags));
        end
      end
    end
    if (twins_comparable()) begin
      compared_cycles++;
      if (dut_out !== ref_out) begin
        fail($sformatf("out %h, twin %h", dut_out, ref_out));
      end
    end
  end

  // RING MASTER
  // Transfers are planned from R1, the first ring edge that samples rst_n
  // high; the ring accepts from R3. Each transfer shifts N bits, its
  // configuration first, and the next one shifts in during its read-back.
  typedef enum int {MASTER_RESET, MASTER_RELEASE, MASTER_RUN} master_phase_t;

  typedef struct {
    int                     update;           // ring edge of ring_upd, 0 for none
    logic [CONFIG_BITS-1:0] word;
    bit                     load;             // the chain loads at hold edge 4
    bit                     check_status;
    logic [STATUS_BITS-1:0] status;
  } transfer_t;

  master_phase_t          master_phase = MASTER_RESET;
  bit                     plan_transfers = 1'b1;
  transfer_t              plan [2];
  int                     ring_release = -1;  // R1
  int                     update_a = 0;       // handed to the reset schedule
  int                     transfers_read = 0;
  bit                     clk_stopped_plan = 1'b0;

  logic [RING_BITS-1:0]   chain_model = '0;
  logic [RING_BITS-1:0]   chain_known = '1;
  logic [CONFIG_BITS-1:0] shadow_model = RESET_CONFIG;
  int                     hold = 0;
  int                     holding = -1;       // plan entry in the hold window
  int                     reading = -1;       // plan entry being read back
  int                     read_index = 0;
  logic [STATUS_BITS-1:0] status_read = '0;

  function automatic logic [CONFIG_BITS-1:0] random_config(bit tap_load, bit lms_enable);
    logic [CONFIG_BITS-1:0] word;
    for (int i = 0; i < CONFIG_BITS; i += 32) begin
      word[i +: 32] = $urandom;
    end
    word[0] = tap_load;
    word[1] = lms_enable;
    for (int k = 0; k < 4 * TAP_COUNT; k++) begin
      word[107 + 16*k +: 16] = 16'($urandom_range(16000) - 8000);
    end
    return word;
  endfunction

  function automatic logic [STATUS_BITS-1:0] reset_status();
    return {RESET_TAPS, RESET_TAPS, 1'b0, 1'b0, 16'd0};
  endfunction

  task automatic master_abort();
    if (plan_transfers) begin
      frames_on = 1'b0;
      slips_on = 1'b0;
    end
    master_phase = MASTER_RESET;
    chain_model = '0;
    chain_known = '1;
    shadow_model = RESET_CONFIG;
    hold = 0;
    holding = -1;
    reading = -1;
    plan[0].update = 0;
    plan[1].update = 0;
    update_a = 0;
    ring_release = -1;
  endtask

  // The master sees rst_n only at its own clock edges, and drops its
  // transfer at the first edge that samples it low.
  bit ring_sampled_rst_n = 1'b1;

  always @(posedge ring_clk) begin
    ring_sampled_rst_n = dut_rst_n;
    if (!ring_sampled_rst_n) begin
      master_abort();
    end
  end

  task automatic plan_after_release(int r1);
    int r3;
    r3 = r1 + 2;
    plan[0].update = r3 + RING_BITS;
    plan[0].word = random_config(1'($urandom), ($urandom_range(3) != 0));
    plan[0].load = !clk_stopped_plan;
    plan[0].check_status = !clk_stopped_plan;
    plan[0].status = reset_status();
    plan[1].update = plan[0].update + RING_BITS + HOLD_EDGES + 1;
    plan[1].word = random_config(1'b1, 1'b0);
    plan[1].load = 1'b1;
    plan[1].check_status = 1'b0;
    if (clk_stopped_plan) begin
      // the first transfer lands while the core is still in reset
      plan[0].word[0] = 1'b1;
      plan[0].word[1] = 1'b0;
    end
    update_a = plan[1].update;
  endtask

  function automatic bit config_bit(int entry, int edge_index, output bit value);
    int first;
    first = plan[entry].update - RING_BITS;
    value = 1'b0;
    if (plan[entry].update == 0 || edge_index < first || edge_index >= plan[entry].update) begin
      return 1'b0;
    end
    if (edge_index - first < CONFIG_BITS) begin
      value = plan[entry].word[edge_index - first];
    end
    return 1'b1;
  endfunction

  // The edge just passed is ring_edges; ring_in and ring_upd still hold what it sampled.
  always @(negedge ring_clk) begin
    int  edge_index;
    bit  value;
    edge_index = ring_edges;

    // MODEL OF THE EDGE
    if (!ring_sampled_rst_n) begin
      // dropped at the edge itself
    end else if (master_phase == MASTER_RESET) begin
      if (dut_reset_seen) begin
        master_phase = MASTER_RELEASE;
        ring_release = edge_index;
        if (plan_transfers) begin
          plan_after_release(edge_index);
        end
      end
    end else if (master_phase == MASTER_RELEASE && edge_index >= ring_release + 1) begin
      master_phase = MASTER_RUN;
    end else if (master_phase == MASTER_RUN) begin
      if (hold == 0 && ring_upd) begin
        shadow_model = chain_model[CONFIG_BITS-1:0];
        hold = 1;
        holding = (plan[1].update == edge_index) ? 1 : (plan[0].update == edge_index) ? 0 : -1;
        if (holding < 0) begin
          fail("ring_upd accepted outside the plan");
        end
      end else if (hold == HOLD_EDGES) begin
        if (holding >= 0 && plan[holding].load) begin
          chain_model = {{STATUS_BITS{1'b0}}, shadow_model};
          chain_known = {{STATUS_BITS{1'b0}}, {CONFIG_BITS{1'b1}}};
        end
        reading = holding;
        read_index = 0;
        holding = -1;
        hold = 0;
      end else if (hold > 0) begin
        hold++;
      end else begin
        chain_model = {ring_in, chain_model[RING_BITS-1:1]};
        chain_known = {1'b1, chain_known[RING_BITS-1:1]};
        if (reading >= 0) begin
          read_index++;
        end
      end
    end

    // RING_OUT AFTER THE EDGE
    if (dut_reset_seen) begin
      if (master_phase != MASTER_RUN || !dut_rst_n) begin
        if (dut_ring_out !== 1'b0) begin
          fail("ring_out set while the ring is in reset");
        end
      end else if (chain_known[0]) begin
        if (dut_ring_out !== chain_model[0]) begin
          fail($sformatf("ring_out %b, expected %b (read-back bit %0d)", dut_ring_out, chain_model[0], read_index));
        end
      end else if (reading >= 0 && read_index >= CONFIG_BITS) begin
        status_read[read_index - CONFIG_BITS] = dut_ring_out;
      end
      if (reading >= 0 && read_index == RING_BITS - 1) begin
        transfers_read++;
        if (plan[reading].check_status) begin
          if (status_read !== plan[reading].status) begin
            fail($sformatf("status read %h, expected %h", status_read, plan[reading].status));
          end
        end
        reading = -1;
      end
    end
    if (twins_comparable() && dut_ring_out !== ref_ring_out) begin
      fail($sformatf("ring_out %b, twin %b", dut_ring_out, ref_ring_out));
    end

    // frame starts wait until the status of the first transfer has been taken
    if (master_phase == MASTER_RUN && plan[0].update != 0 && edge_index == plan[0].update + 2 && !clk_stopped_plan) begin
      frames_on = 1'b1;
      slips_on = 1'b1;
    end

    // PINS FOR THE NEXT EDGE
    edge_index++;
    ring_in = 1'b0;
    ring_upd = 1'b0;
    if (!plan_transfers) begin
      // ring idle
    end else if (master_phase == MASTER_RESET) begin
      ring_in = 1'($urandom);
      ring_upd = 1'($urandom);
    end else if (master_phase == MASTER_RELEASE) begin
      // R2: still in reset
      ring_in = 1'($urandom);
      ring_upd = 1'b1;
    end else begin
      for (int entry = 0; entry < 2; entry++) begin
        if (config_bit(entry, edge_index, value)) begin
          ring_in = value;
        end
        if (plan[entry].update != 0 && edge_index == plan[entry].update) begin
          ring_upd = 1'b1;
        end
        // ring_upd again inside the hold window, where it is ignored
        if (plan[entry].update != 0 && edge_index > plan[entry].update
            && edge_index <= plan[entry].update + HOLD_EDGES) begin
          ring_upd = 1'($urandom);
        end
      end
    end
  end

  // CASES
  int offsets_done = 0;

  // The master plans at R1, so a release without a plan means that it missed the reset.
  task automatic wait_plan();
    fork
      wait (update_a != 0);
      #(4 * u_clocks.RING_PERIOD_NS);
    join_any
    if (update_a == 0) begin
      fail("no transfer planned after the release: the ring master did not see the reset");
      $display("RESET FAIL");
      $finish;
    end
  endtask

  task automatic run_transfer();
    for (int offset = offset_first; offset <= offset_last; offset++) begin
      int update_edge;
      int first_after;
      wait_plan();
      update_edge = update_a;
      update_a = 0;
      first_after = u_clocks.clk_edge_after(u_clocks.ring_edge_ns(update_edge));
      reset_at(u_clocks.clk_edge_after(u_clocks.ring_edge_ns(update_edge - 2) + 25.0), first_after + offset);
      offsets_done++;
    end

    // the last release: its first transfer is read back in full
    wait_plan();
    wait (transfers_read > 0 && reading < 0 && ring_edges >= update_a - 1);
  endtask

  // Resets in the pipeline fill, around the first result and anywhere later.
  task automatic run_traffic();
    frames_on = 1'b1;
    slips_on = 1'b1;
    for (int epoch = 0; epoch < epochs; epoch++) begin
      int run_edges;
      int fall;
      int ref_edge;
      case (epoch % 4)
        0: run_edges = 1 + $urandom_range(12);
        1: run_edges = LATENCY - 8 + $urandom_range(16);
        default: run_edges = 1 + $urandom_range(1200);
      endcase
      fall = release_edge + 3 + run_edges;
      ref_edge = fall - 1 - $urandom_range(20);
      if (ref_edge <= release_edge) begin
        ref_edge = release_edge + 1;
      end
      reset_at(ref_edge, fall);
    end
    wait (clk_edges >= release_edge + LATENCY + 40);
  endtask

  // clk stops for the reset and its release, so the ring leaves reset first.
  task automatic run_ring_first();
    wait (update_a != 0);
    wait (transfers_read > 0 && reading < 0);
    wait_clk_edge(clk_edges + 2);
    #(RESET_DRIVE_NS);
    ref_fall();
    frames_on = 1'b0;
    slips_on = 1'b0;
    clk_stopped_plan = 1'b1;
    clk_run = 1'b0;
    #(2.0 * u_clocks.PERIOD_NS);
    dut_fall();
    release_edge = clk_edges;
    #(min_cycles * u_clocks.PERIOD_NS);
    release_both();

    // clk returns during the read-back of the transfer that the core missed
    wait (update_a != 0);
    wait (ring_edges >= plan[0].update + HOLD_EDGES + 8);
    clk_run = 1'b1;
    clk_stopped_plan = 1'b0;

    // one frame start of each polarization after the request reached the core
    wait_clk_edge(release_edge + 12);
    sof_count = '{0, 0};
    frames_on = 1'b1;
    wait (sof_count[0] > 0 && sof_count[1] > 0);
    frames_on = 1'b0;

    // The second transfer's status shows the presets of the first.
    plan[1].check_status = 1'b1;
    plan[1].status = {plan[0].word[107 + TAP_BITS +: TAP_BITS], plan[0].word[107 +: TAP_BITS], 1'b1, 1'b1, 16'd0};
    wait (transfers_read >= 3);
  endtask

  initial begin
    #0.002;
    if (test_case == "traffic") begin
      plan_transfers = 1'b0;
    end
    fork
      power_up();
    join_none
    wait (dut_rst_n && ref_rst_n && dut_reset_seen && ref_reset_seen);
    case (test_case)
      "transfer": run_transfer();
      "traffic": run_traffic();
      "ring_first": run_ring_first();
      default: fail($sformatf("unknown case %s", test_case));
    endcase
    wait_clk_edge(clk_edges + 4);

    // FIGURES
    $display("FIGURE resets %0d", reset_count);
    $display("FIGURE reset_cycles %0d", min_cycles);
    $display("FIGURE offsets %0d", offsets_done);
    $display("FIGURE compared_cycles %0d", compared_cycles);
    $display("FIGURE first_outputs %0d", first_outputs);
    $display("FIGURE transfers_read %0d", transfers_read);
    $display("FIGURE sram_both_cycles %0d", sram_both_cycles);
    $display("FIGURE sram_collisions %0d", sram_collisions);
    if (sram_collisions > 0) begin
      fail($sformatf("%0d SRAM cycles read and write one row", sram_collisions));
    end
    if (compared_cycles == 0) begin
      fail("no cycle compared with the twin");
    end
    if (errors == 0) begin
      $display("RESET PASS");
    end else begin
      $display("RESET FAIL");
    end
    $finish;
  end

  // WATCHDOG
  initial begin
    #20ms;
    fail("watchdog");
    $display("RESET FAIL");
    $finish;
  end

endmodule
