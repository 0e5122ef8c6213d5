// Gold reference generators, pilot runs and reference-valid flags of both polarizations.
module rsse_gold
  import rsse_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,
  input  logic                   slot_act,
  input  logic                   slot_pol,
  input  logic                   slot_sof,
  input  logic                   slot_pilot,
  input  logic                   slot_start,
  input  logic                   slot_relock,
  input  logic [24:0]            seed_u_x,      // seeds in force at the slot in the input register
  input  logic [24:0]            seed_v_x,
  input  logic [24:0]            seed_u_y,
  input  logic [24:0]            seed_v_y,
  output logic                   ref_valid_x,
  output logic                   ref_valid_y,
  output logic                   ref_train,     // slot c after edge c + 1: error is due
  output logic [2*TAP_COUNT-1:0] ref_symbols    // a_{n-k} at [2k+1:2k] as {Q negative, I negative}
);

  localparam int RUN_WIDTH = 3;
  localparam int HISTORY_BITS = 2 * TAP_COUNT;

  logic [49:0]             u_x;
  logic [49:0]             v_x;
  logic [49:0]             u_y;
  logic [49:0]             v_y;
  logic [HISTORY_BITS-1:0] history_x;
  logic [HISTORY_BITS-1:0] history_y;
  logic [RUN_WIDTH-1:0]    run_x;
  logic [RUN_WIDTH-1:0]    run_y;

  // SEED EXPANSION
  // The squared recurrence needs 50 consecutive bits of the degree-25 sequence.
  logic [24:0] seed_u;
  logic [24:0] seed_v;
  logic [51:0] expand_u;
  logic [51:0] expand_v;

  assign seed_u = slot_pol ? seed_u_y : seed_u_x;
  assign seed_v = slot_pol ? seed_v_y : seed_v_x;

  always_comb begin
    expand_u = '0;
    expand_v = '0;
    expand_u[24:0] = seed_u;
    expand_v[24:0] = seed_v;
    for (int m = 25; m < 52; m++) begin
      expand_u[m] = expand_u[m-3] ^ expand_u[m-25];
      expand_v[m] = expand_v[m-1] ^ expand_v[m-2] ^ expand_v[m-3] ^ expand_v[m-25];
    end
  end

  // STEP OF THE SLOT'S POLARIZATION
  logic [49:0]             u_now;
  logic [49:0]             v_now;
  logic [49:0]             u_step;
  logic [49:0]             v_step;
  logic [49:0]             u_next;
  logic [49:0]             v_next;
  logic [1:0]              symbol;
  logic [HISTORY_BITS-1:0] history_now;
  logic [HISTORY_BITS-1:0] history_next;
  logic [RUN_WIDTH-1:0]    run_now;
  logic [RUN_WIDTH-1:0]    run_next;

  assign u_now = slot_pol ? u_y : u_x;
  assign v_now = slot_pol ? v_y : v_x;
  assign history_now = slot_pol ? history_y : history_x;
  assign run_now = slot_pol ? run_y : run_x;

  // Two bits per step: u[m] = u[m-6] ^ u[m-50], v[m] = v[m-2] ^ v[m-4] ^ v[m-6] ^ v[m-50].
  assign u_step = {u_now[45] ^ u_now[1],
                   u_now[44] ^ u_now[0],
                   u_now[49:2]};
  assign v_step = {v_now[49] ^ v_now[47] ^ v_now[45] ^ v_now[1],
                   v_now[48] ^ v_now[46] ^ v_now[44] ^ v_now[0],
                   v_now[49:2]};

  always_comb begin
    if (slot_sof) begin
      symbol = {seed_u[1] ^ seed_v[1], seed_u[0] ^ seed_v[0]};
      u_next = slot_pilot ? expand_u[51:2] : expand_u[49:0];
      v_next = slot_pilot ? expand_v[51:2] : expand_v[49:0];
    end else begin
      symbol = {u_now[1] ^ v_now[1], u_now[0] ^ v_now[0]};
      u_next = u_step;
      v_next = v_step;
    end
  end

  assign history_next = {history_now[HISTORY_BITS-3:0], symbol};

  // PILOT RUN
  // A frame start, a stream start or a non-pilot symbol ends the run.
  always_comb begin
    if (!slot_pilot) begin
      run_next = '0;
    end else if (slot_sof || slot_start) begin
      run_next = RUN_WIDTH'(1);
    end else if (run_now == RUN_WIDTH'(TAP_COUNT)) begin
      run_next = run_now;
    end else begin
      run_next = run_now + RUN_WIDTH'(1);
    end
  end

  // GENERATORS
  logic x_enable;
  logic y_enable;
  logic x_clk;
  logic y_clk;

  assign x_enable = slot_act & ~slot_pol & (slot_sof | slot_pilot);
  assign y_enable = slot_act & slot_pol & (slot_sof | slot_pilot);

  rsse_clock_gate u_x_gate (
    .clk     (clk),
    .enable  (x_enable),
    .scan_en (scan_en),
    .gclk    (x_clk)
  );

  rsse_clock_gate u_y_gate (
    .clk     (clk),
    .enable  (y_enable),
    .scan_en (scan_en),
    .gclk    (y_clk)
  );

  always_ff @(posedge x_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_x <= '0;
      v_x <= '0;
      history_x <= '0;
    end else begin
      u_x <= u_next;
      v_x <= v_next;
      history_x <= history_next;
    end
  end

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      u_y <= '0;
      v_y <= '0;
      history_y <= '0;
    end else begin
      u_y <= u_next;
      v_y <= v_next;
      history_y <= history_next;
    end
  end

  // RUNS AND FLAGS
  // A stream start clears the run of the other polarization too.
  logic ref_valid_now;

  assign ref_valid_now = slot_sof | (~slot_relock & (slot_pol ? ref_valid_y : ref_valid_x));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_x <= '0;
      run_y <= '0;
      ref_valid_x <= 1'b0;
      ref_valid_y <= 1'b0;
      ref_train <= 1'b0;
    end else if (slot_act) begin
      if (slot_pol) begin
        run_y <= run_next;
        ref_valid_y <= ref_valid_now;
        if (slot_start) begin
          run_x <= '0;
        end
        if (slot_relock) begin
          ref_valid_x <= 1'b0;
        end
      end else begin
        run_x <= run_next;
        ref_valid_x <= ref_valid_now;
        if (slot_start) begin
          run_y <= '0;
        end
        if (slot_relock) begin
          ref_valid_y <= 1'b0;
        end
      end
      ref_train <= (run_next == RUN_WIDTH'(TAP_COUNT)) & ref_valid_now;
    end else begin
      ref_train <= 1'b0;
    end
  end

  // REFERENCE SYMBOLS OF THE SLOT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_symbols <= '0;
    end else begin
      ref_symbols <= history_next;
    end
  end

endmodule
