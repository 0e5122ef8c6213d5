// Register ring and core configuration: shift, update, hold window, read-back, status load, apply.
`timescale 1ns / 1ps
module test_ring;
  import rsse_pkg::*;

  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;
  localparam int FRAME_CYCLES = 96;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic rst_n = 1'b0;
  logic ring_in = 1'b0;
  logic ring_upd = 1'b0;
  logic ring_out;
  logic core_rst_n;
  logic ring_rst_n;
  real  phase_ns;

  // CLOCKS
  initial begin
    if (!$value$plusargs("phase=%f", phase_ns)) begin
      phase_ns = 0.0;
    end
    fork
      forever #3.635 clk = ~clk;
      begin
        #(phase_ns);
        forever #20.0 ring_clk = ~ring_clk;
      end
    join
  end

  // DESIGN
  logic                   ring_request;
  logic                   ring_acknowledge;
  logic [CONFIG_BITS-1:0] ring_shadow;
  logic [STATUS_BITS-1:0] status;
  logic                   slot_pol = 1'b0;
  logic                   slot_sof = 1'b0;
  logic [15:0]            relock_count = '0;
  logic                   ref_valid_x = 1'b0;
  logic                   ref_valid_y = 1'b0;
  logic [TAP_BITS-1:0]    tap_x = '0;
  logic [TAP_BITS-1:0]    tap_y = '0;
  logic [3:0]             mu;
  logic                   lms_enable;
  logic [24:0]            seed_u_x;
  logic [24:0]            seed_v_x;
  logic [24:0]            seed_u_y;
  logic [24:0]            seed_v_y;
  logic                   tap_apply;
  logic [TAP_BITS-1:0]    preset_x;
  logic [TAP_BITS-1:0]    preset_y;

  rsse_reset_sync u_core_reset (
    .clk        (clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (core_rst_n)
  );

  rsse_reset_sync u_ring_reset (
    .clk        (ring_clk),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .rst_sync_n (ring_rst_n)
  );

  rsse_ring u_ring (
    .ring_clk         (ring_clk),
    .rst_n            (ring_rst_n),
    .scan_en          (1'b0),
    .ring_in          (ring_in),
    .ring_upd         (ring_upd),
    .ring_out         (ring_out),
    .ring_shadow      (ring_shadow),
    .ring_request     (ring_request),
    .ring_acknowledge (ring_acknowledge),
    .status           (status)
  );

  rsse_config u_config (
    .clk              (clk),
    .rst_n            (core_rst_n),
    .scan_en          (1'b0),
    .ring_request     (ring_request),
    .ring_shadow      (ring_shadow),
    .ring_acknowledge (ring_acknowledge),
    .status           (status),
    .slot_pol         (slot_pol),
    .slot_sof         (slot_sof),
    .slot_relock      (1'b0),
    .relock_count     (relock_count),
    .ref_valid_x      (ref_valid_x),
    .ref_valid_y      (ref_valid_y),
    .tap_x            (tap_x),
    .tap_y            (tap_y),
    .mu               (mu),
    .lms_enable       (lms_enable),
    .seed_u_x         (seed_u_x),
    .seed_v_x         (seed_v_x),
    .seed_u_y         (seed_u_y),
    .seed_v_y         (seed_v_y),
    .tap_apply        (tap_apply),
    .preset_x         (preset_x),
    .preset_y         (preset_y)
  );

  int errors = 0;

  task automatic fail(input string message);
    errors++;
    if (errors < 20) begin
      $display("%t: %s", $realtime, message);
    end
  endtask

  // SLOT STREAM
  // X frame starts every FRAME_CYCLES cycles while frames_on is set.
  logic frames_on = 1'b1;
  int   cycle = 0;

  always @(posedge clk) begin
    #0.5;
    cycle++;
    slot_pol = cycle[0];
    slot_sof = frames_on && (cycle % FRAME_CYCLES == 0);
  end

  // APPLY MONITOR
  // The configuration in force may change only at an X frame-start slot.
  logic [104:0]        in_force;
  logic [104:0]        last_in_force;
  int                  applies = 0;
  int                  preset_loads = 0;
  logic [104:0]        applied_log [$];
  logic [TAP_BITS-1:0] preset_x_log [$];
  logic [TAP_BITS-1:0] preset_y_log [$];

  assign in_force = {seed_v_y, seed_u_y, seed_v_x, seed_u_x, lms_enable, mu};

  always @(posedge clk) begin
    #1.0;
    if (core_rst_n) begin
      if (in_force !== last_in_force || tap_apply) begin
        if (!(slot_sof && !slot_pol)) begin
          fail("configuration changed outside an X frame start");
        end
        applied_log.push_back(in_force);
        applies++;
      end
      if (tap_apply) begin
        preset_x_log.push_back(preset_x);
        preset_y_log.push_back(preset_y);
        preset_loads++;
      end
    end
    last_in_force = in_force;
  end

  // RING MASTER
  task automatic ring_edge();
    @(posedge ring_clk);
    #1;
  endtask

  task automatic shift_in(input logic [CONFIG_BITS-1:0] word);
    for (int i = 0; i < RING_BITS; i++) begin
      ring_in = (i < CONFIG_BITS) ? word[i] : 1'b0;
      ring_edge();
    end
    ring_in = 1'b0;
  endtask

  // Pulse ring_upd, try it again inside the hold window, read the chain back.
  task automatic transfer(input logic [CONFIG_BITS-1:0] word, input logic [STATUS_BITS-1:0] status_expected,
                          output logic [RING_BITS-1:0] read_back);
    logic request_before;
    request_before = ring_request;
    ring_upd = 1'b1;
    ring_edge();
    ring_upd = 1'b0;
    if (ring_shadow !== word) begin
      fail("shadow differs from the shifted configuration");
    end
    if (ring_request === request_before) begin
      fail("no request toggle");
    end
    ring_edge();
    ring_upd = 1'b1;
    ring_edge();
    ring_upd = 1'b0;
    ring_edge();
    if (ring_request === request_before) begin
      fail("request toggled back inside the hold window");
    end
    ring_edge();
    for (int i = 0; i < RING_BITS; i++) begin
      read_back[i] = ring_out;
      ring_edge();
    end
  endtask

  function automatic logic [CONFIG_BITS-1:0] random_config(input logic tap_load);
    logic [CONFIG_BITS-1:0] word;
    for (int i = 0; i < CONFIG_BITS; i += 32) begin
      word[i +: 32] = $urandom;
    end
    word[0] = tap_load;
    return word;
  endfunction

  function automatic logic [104:0] fields(input logic [CONFIG_BITS-1:0] word);
    logic [3:0] clamped;
    if (word[6:2] < 5'd4) begin
      clamped = 4'd4;
    end else if (word[6:2] > 5'd15) begin
      clamped = 4'd15;
    end else begin
      clamped = word[5:2];
    end
    return {word[106:7], word[1], clamped};
  endfunction

  task automatic random_status();
    relock_count = 16'($urandom);
    ref_valid_x = 1'($urandom);
    ref_valid_y = 1'($urandom);
    for (int i = 0; i < TAP_BITS; i += 32) begin
      tap_x[i +: 32] = $urandom;
      tap_y[i +: 32] = $urandom;
    end
  endtask

  task automatic check_read_back(input logic [RING_BITS-1:0] read_back, input logic [CONFIG_BITS-1:0] word,
                                 input logic [STATUS_BITS-1:0] status_expected);
    if (read_back[CONFIG_BITS-1:0] !== word) begin
      fail("read-back configuration differs");
    end
    if (read_back[RING_BITS-1:CONFIG_BITS] !== status_expected) begin
      fail("read-back status differs");
    end
  endtask

  // SEQUENCE
  logic [CONFIG_BITS-1:0] first;
  logic [CONFIG_BITS-1:0] second;
  logic [CONFIG_BITS-1:0] third;
  logic [CONFIG_BITS-1:0] fourth;
  logic [STATUS_BITS-1:0] snapshot;
  logic [RING_BITS-1:0]   read_back;

  initial begin
    #80.0;
    rst_n = 1'b1;
    repeat (4) ring_edge();

    if (!(mu == 4'd8 && lms_enable && seed_u_x == 25'h0F3A5C1 && seed_v_x == 25'h1C6B2E9
          && seed_u_y == 25'h12D4B87 && seed_v_y == 25'h0A93F56)) begin
      fail("reset configuration wrong");
    end

    // One configuration with a tap load, applied at the next X frame start.
    first = random_config(1'b1);
    random_status();
    snapshot = {tap_y, tap_x, ref_valid_y, ref_valid_x, relock_count};
    shift_in(first);
    transfer(first, snapshot, read_back);
    check_read_back(read_back, first, snapshot);
    wait (applies >= 1);

    // Two requests between frame starts: the second replaces the first.
    second = random_config(1'b0);
    third = random_config(1'b1);
    random_status();
    snapshot = {tap_y, tap_x, ref_valid_y, ref_valid_x, relock_count};
    @(posedge clk);
    frames_on = 1'b0;
    shift_in(second);
    transfer(second, snapshot, read_back);
    check_read_back(read_back, second, snapshot);
    random_status();
    snapshot = {tap_y, tap_x, ref_valid_y, ref_valid_x, relock_count};
    shift_in(third);
    transfer(third, snapshot, read_back);
    check_read_back(read_back, third, snapshot);
    frames_on = 1'b1;
    wait (applies >= 2);

    // A configuration without a tap load.
    fourth = random_config(1'b0);
    random_status();
    snapshot = {tap_y, tap_x, ref_valid_y, ref_valid_x, relock_count};
    shift_in(fourth);
    transfer(fourth, snapshot, read_back);
    check_read_back(read_back, fourth, snapshot);
    wait (applies >= 3);
    repeat (4) ring_edge();

    // CHECK APPLIED SEQUENCE
    if (applies != 3) begin
      fail($sformatf("%0d applies, expected 3", applies));
    end else begin
      if (applied_log[0] !== fields(first)) begin
        fail("first configuration not applied");
      end
      if (applied_log[1] !== fields(third)) begin
        fail("third configuration not applied");
      end
      if (applied_log[2] !== fields(fourth)) begin
        fail("fourth configuration not applied");
      end
    end
    if (preset_loads != 2) begin
      fail($sformatf("%0d preset loads, expected 2", preset_loads));
    end else begin
      if (preset_x_log[0] !== first[107 +: TAP_BITS] || preset_y_log[0] !== first[107 + TAP_BITS +: TAP_BITS]) begin
        fail("first presets wrong");
      end
      if (preset_x_log[1] !== third[107 +: TAP_BITS] || preset_y_log[1] !== third[107 + TAP_BITS +: TAP_BITS]) begin
        fail("third presets wrong");
      end
    end

    $display("FIGURE ring_phase_ns %0.2f", phase_ns);
    $display("FIGURE ring_applies %0d", applies);
    if (errors == 0) begin
      $display("PASS");
    end else begin
      $display("FAIL: %0d errors", errors);
    end
    $finish;
  end

  initial begin
    #2ms;
    $display("FAIL: timeout");
    $finish;
  end

endmodule
