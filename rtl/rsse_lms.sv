// Delayed LMS tap estimator, one datapath time-shared by the two polarizations.
module rsse_lms
  import rsse_pkg::*;
(
  input  logic                             clk,
  input  logic                             rst_n,
  input  logic                             scan_en,
  input  logic                             slot_pol,
  input  logic [SAMPLE_WIDTH-1:0]          slot_i,
  input  logic [SAMPLE_WIDTH-1:0]          slot_q,
  input  logic                             slot_relock,
  input  logic [3:0]                       mu,           // in force at the input slot
  input  logic                             lms_enable,   // in force at the input slot
  input  logic                             tap_apply,    // presets in force from the input slot
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0] preset_x,
  input  logic [TAP_WIDTH*2*TAP_COUNT-1:0] preset_y,
  input  logic                             ref_train,    // one cycle behind the input slot
  input  logic [2*TAP_COUNT-1:0]           ref_symbols,
  output logic [TAP_WIDTH*2*TAP_COUNT-1:0] tap_x,
  output logic [TAP_WIDTH*2*TAP_COUNT-1:0] tap_y
);

  localparam int TAP_BITS = TAP_WIDTH * 2 * TAP_COUNT;
  localparam int SYMBOL_BITS = 2 * TAP_COUNT;
  localparam int PRODUCT_WIDTH = TAP_WIDTH + 2;   // +-hI +-hQ
  localparam int PAIR_COUNT = (TAP_COUNT + 1) / 2;
  localparam int PAIR_WIDTH = PRODUCT_WIDTH + 1;
  localparam int SUM_WIDTH = PRODUCT_WIDTH + 2;   // up to 7 products
  localparam int FULL_WIDTH = SUM_WIDTH + 4;      // 512 r - 7 S
  localparam int SCALED_WIDTH = TAP_WIDTH + 3;    // 7 e
  localparam int GRADIENT_WIDTH = TAP_WIDTH + 4;  // +-7eI +-7eQ

  function automatic logic signed [TAP_WIDTH-1:0] saturate(input logic signed [FULL_WIDTH-1:0] value);
    if (value > FULL_WIDTH'(32767)) begin
      return 16'sh7FFF;
    end else if (value < -FULL_WIDTH'(32768)) begin
      return 16'sh8000;
    end else begin
      return value[TAP_WIDTH-1:0];
    end
  endfunction

  // Every error before a re-lock or a tap preset is dropped.
  logic discard;

  assign discard = slot_relock | tap_apply;

  // STAGE 1: SLOT
  logic                           p1_pol;
  logic signed [SAMPLE_WIDTH-1:0] p1_r_i;
  logic signed [SAMPLE_WIDTH-1:0] p1_r_q;
  logic                           p1_enable;
  logic [3:0]                     p1_mu;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p1_pol <= 1'b0;
      p1_r_i <= '0;
      p1_r_q <= '0;
      p1_enable <= 1'b0;
      p1_mu <= 4'd4;
    end else begin
      p1_pol <= slot_pol;
      p1_r_i <= slot_i;
      p1_r_q <= slot_q;
      p1_enable <= lms_enable;
      p1_mu <= mu;
    end
  end

  // STAGE 2: TAP PRODUCTS
  // With a = 7 (sI, sQ), h * a = 7 (sI hI - sQ hQ, sQ hI + sI hQ), so the factor 7 is applied once after the sum.
  logic                            valid1;
  logic [TAP_BITS-1:0]             taps_used;
  logic signed [PRODUCT_WIDTH-1:0] product_i [TAP_COUNT];
  logic signed [PRODUCT_WIDTH-1:0] product_q [TAP_COUNT];

  assign valid1 = ref_train & p1_enable;
  assign taps_used = p1_pol ? tap_y : tap_x;

  always_comb begin
    for (int k = 0; k < TAP_COUNT; k++) begin
      logic signed [PRODUCT_WIDTH-1:0] tap_i;
      logic signed [PRODUCT_WIDTH-1:0] tap_q;
      tap_i = PRODUCT_WIDTH'($signed(taps_used[32*k +: 16]));
      tap_q = PRODUCT_WIDTH'($signed(taps_used[32*k+16 +: 16]));
      product_i[k] = (ref_symbols[2*k] ? -tap_i : tap_i) + (ref_symbols[2*k+1] ? tap_q : -tap_q);
      product_q[k] = (ref_symbols[2*k+1] ? -tap_i : tap_i) + (ref_symbols[2*k] ? -tap_q : tap_q);
    end
  end

  // Products are added in pairs here to shorten the sum in stage 3.
  logic signed [PAIR_WIDTH-1:0] pair_i [PAIR_COUNT];
  logic signed [PAIR_WIDTH-1:0] pair_q [PAIR_COUNT];

  always_comb begin
    for (int j = 0; j < PAIR_COUNT; j++) begin
      pair_i[j] = PAIR_WIDTH'(product_i[2*j]);
      pair_q[j] = PAIR_WIDTH'(product_q[2*j]);
      if (2 * j + 1 < TAP_COUNT) begin
        pair_i[j] = pair_i[j] + PAIR_WIDTH'(product_i[2*j+1]);
        pair_q[j] = pair_q[j] + PAIR_WIDTH'(product_q[2*j+1]);
      end
    end
  end

  logic                            p2_valid;
  logic                            p2_pol;
  logic signed [SAMPLE_WIDTH-1:0]  p2_r_i;
  logic signed [SAMPLE_WIDTH-1:0]  p2_r_q;
  logic [3:0]                      p2_mu;
  logic [SYMBOL_BITS-1:0]          p2_symbols;
  logic signed [PAIR_WIDTH-1:0]    p2_pair_i [PAIR_COUNT];
  logic signed [PAIR_WIDTH-1:0]    p2_pair_q [PAIR_COUNT];
  logic                            p2_clk;

  rsse_clock_gate u_p2_gate (
    .clk     (clk),
    .enable  (valid1),
    .scan_en (scan_en),
    .gclk    (p2_clk)
  );

  always_ff @(posedge p2_clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_pol <= 1'b0;
      p2_r_i <= '0;
      p2_r_q <= '0;
      p2_mu <= 4'd4;
      p2_symbols <= '0;
      for (int j = 0; j < PAIR_COUNT; j++) begin
        p2_pair_i[j] <= '0;
        p2_pair_q[j] <= '0;
      end
    end else begin
      p2_pol <= p1_pol;
      p2_r_i <= p1_r_i;
      p2_r_q <= p1_r_q;
      p2_mu <= p1_mu;
      p2_symbols <= ref_symbols;
      for (int j = 0; j < PAIR_COUNT; j++) begin
        p2_pair_i[j] <= pair_i[j];
        p2_pair_q[j] <= pair_q[j];
      end
    end
  end

  // STAGE 3: PAIR SUM
  logic signed [SUM_WIDTH-1:0] sum_i;
  logic signed [SUM_WIDTH-1:0] sum_q;

  always_comb begin
    sum_i = '0;
    sum_q = '0;
    for (int j = 0; j < PAIR_COUNT; j++) begin
      sum_i = sum_i + SUM_WIDTH'(p2_pair_i[j]);
      sum_q = sum_q + SUM_WIDTH'(p2_pair_q[j]);
    end
  end

  logic                           p3_valid;
  logic                           p3_pol;
  logic signed [SAMPLE_WIDTH-1:0] p3_r_i;
  logic signed [SAMPLE_WIDTH-1:0] p3_r_q;
  logic [3:0]                     p3_mu;
  logic [SYMBOL_BITS-1:0]         p3_symbols;
  logic signed [SUM_WIDTH-1:0]    p3_sum_i;
  logic signed [SUM_WIDTH-1:0]    p3_sum_q;
  logic                           p3_clk;

  rsse_clock_gate u_p3_gate (
    .clk     (clk),
    .enable  (p2_valid),
    .scan_en (scan_en),
    .gclk    (p3_clk)
  );

  always_ff @(posedge p3_clk or negedge rst_n) begin
    if (!rst_n) begin
      p3_pol <= 1'b0;
      p3_r_i <= '0;
      p3_r_q <= '0;
      p3_mu <= 4'd4;
      p3_symbols <= '0;
      p3_sum_i <= '0;
      p3_sum_q <= '0;
    end else begin
      p3_pol <= p2_pol;
      p3_r_i <= p2_r_i;
      p3_r_q <= p2_r_q;
      p3_mu <= p2_mu;
      p3_symbols <= p2_symbols;
      p3_sum_i <= sum_i;
      p3_sum_q <= sum_q;
    end
  end

  // STAGE 4: ERROR
  // e = sat16((512 r - 7 S) >>> 5), with 7 S = 8 S - S.
  logic signed [FULL_WIDTH-1:0] full_i;
  logic signed [FULL_WIDTH-1:0] full_q;

  assign full_i = (FULL_WIDTH'(p3_r_i) <<< 9) - (FULL_WIDTH'(p3_sum_i) <<< 3) + FULL_WIDTH'(p3_sum_i);
  assign full_q = (FULL_WIDTH'(p3_r_q) <<< 9) - (FULL_WIDTH'(p3_sum_q) <<< 3) + FULL_WIDTH'(p3_sum_q);

  logic                        p4_valid;
  logic                        p4_pol;
  logic [3:0]                  p4_mu;
  logic [SYMBOL_BITS-1:0]      p4_symbols;
  logic signed [TAP_WIDTH-1:0] p4_error_i;
  logic signed [TAP_WIDTH-1:0] p4_error_q;
  logic                        p4_clk;

  rsse_clock_gate u_p4_gate (
    .clk     (clk),
    .enable  (p3_valid),
    .scan_en (scan_en),
    .gclk    (p4_clk)
  );

  always_ff @(posedge p4_clk or negedge rst_n) begin
    if (!rst_n) begin
      p4_pol <= 1'b0;
      p4_mu <= 4'd4;
      p4_symbols <= '0;
      p4_error_i <= '0;
      p4_error_q <= '0;
    end else begin
      p4_pol <= p3_pol;
      p4_mu <= p3_mu;
      p4_symbols <= p3_symbols;
      p4_error_i <= saturate(full_i >>> 5);
      p4_error_q <= saturate(full_q >>> 5);
    end
  end

  // STAGE 5: SCALED ERROR
  logic                           p5_valid;
  logic                           p5_pol;
  logic [3:0]                     p5_mu;
  logic [SYMBOL_BITS-1:0]         p5_symbols;
  logic signed [SCALED_WIDTH-1:0] p5_scaled_i;
  logic signed [SCALED_WIDTH-1:0] p5_scaled_q;
  logic                           p5_clk;

  rsse_clock_gate u_p5_gate (
    .clk     (clk),
    .enable  (p4_valid),
    .scan_en (scan_en),
    .gclk    (p5_clk)
  );

  always_ff @(posedge p5_clk or negedge rst_n) begin
    if (!rst_n) begin
      p5_pol <= 1'b0;
      p5_mu <= 4'd4;
      p5_symbols <= '0;
      p5_scaled_i <= '0;
      p5_scaled_q <= '0;
    end else begin
      p5_pol <= p4_pol;
      p5_mu <= p4_mu;
      p5_symbols <= p4_symbols;
      p5_scaled_i <= (SCALED_WIDTH'(p4_error_i) <<< 3) - SCALED_WIDTH'(p4_error_i);
      p5_scaled_q <= (SCALED_WIDTH'(p4_error_q) <<< 3) - SCALED_WIDTH'(p4_error_q);
    end
  end

  // STAGE 6: GRADIENT AND STEP
  // Every gradient g = e conj(a) is one of A, -A, B, -B with A = 7eI + 7eQ and B = 7eI - 7eQ,
  // so four shifters serve all taps. Each value is shifted on its own, because floor(-x) differs from -floor(x).
  logic signed [GRADIENT_WIDTH-1:0] scaled_i;
  logic signed [GRADIENT_WIDTH-1:0] scaled_q;
  logic signed [GRADIENT_WIDTH-1:0] sum_plus;
  logic signed [GRADIENT_WIDTH-1:0] sum_minus;
  logic signed [GRADIENT_WIDTH-1:0] difference_plus;
  logic signed [GRADIENT_WIDTH-1:0] difference_minus;
  logic signed [GRADIENT_WIDTH-1:0] shift_sum_plus;
  logic signed [GRADIENT_WIDTH-1:0] shift_sum_minus;
  logic signed [GRADIENT_WIDTH-1:0] shift_difference_plus;
  logic signed [GRADIENT_WIDTH-1:0] shift_difference_minus;
  logic signed [TAP_WIDTH-1:0]      step_i [TAP_COUNT];
  logic signed [TAP_WIDTH-1:0]      step_q [TAP_COUNT];

  assign scaled_i = GRADIENT_WIDTH'(p5_scaled_i);
  assign scaled_q = GRADIENT_WIDTH'(p5_scaled_q);
  assign sum_plus = scaled_i + scaled_q;
  assign sum_minus = -scaled_i - scaled_q;
  assign difference_plus = scaled_i - scaled_q;
  assign difference_minus = scaled_q - scaled_i;
  assign shift_sum_plus = sum_plus >>> p5_mu;
  assign shift_sum_minus = sum_minus >>> p5_mu;
  assign shift_difference_plus = difference_plus >>> p5_mu;
  assign shift_difference_minus = difference_minus >>> p5_mu;

  // Symbol {Q negative, I negative}: gI = sI 7eI + sQ 7eQ, gQ = sI 7eQ - sQ 7eI.
  always_comb begin
    for (int k = 0; k < TAP_COUNT; k++) begin
      case (p5_symbols[2*k +: 2])
        2'b00: begin
          step_i[k] = shift_sum_plus[TAP_WIDTH-1:0];
          step_q[k] = shift_difference_minus[TAP_WIDTH-1:0];
        end
        2'b01: begin
          step_i[k] = shift_difference_minus[TAP_WIDTH-1:0];
          step_q[k] = shift_sum_minus[TAP_WIDTH-1:0];
        end
        2'b10: begin
          step_i[k] = shift_difference_plus[TAP_WIDTH-1:0];
          step_q[k] = shift_sum_plus[TAP_WIDTH-1:0];
        end
        default: begin
          step_i[k] = shift_sum_minus[TAP_WIDTH-1:0];
          step_q[k] = shift_difference_plus[TAP_WIDTH-1:0];
        end
      endcase
    end
  end

  logic                        p6_valid;
  logic                        p6_pol;
  logic signed [TAP_WIDTH-1:0] p6_step_i [TAP_COUNT];
  logic signed [TAP_WIDTH-1:0] p6_step_q [TAP_COUNT];
  logic                        p6_clk;

  rsse_clock_gate u_p6_gate (
    .clk     (clk),
    .enable  (p5_valid),
    .scan_en (scan_en),
    .gclk    (p6_clk)
  );

  always_ff @(posedge p6_clk or negedge rst_n) begin
    if (!rst_n) begin
      p6_pol <= 1'b0;
      for (int k = 0; k < TAP_COUNT; k++) begin
        p6_step_i[k] <= '0;
        p6_step_q[k] <= '0;
      end
    end else begin
      p6_pol <= p5_pol;
      for (int k = 0; k < TAP_COUNT; k++) begin
        p6_step_i[k] <= step_i[k];
        p6_step_q[k] <= step_q[k];
      end
    end
  end

  // VALID BITS
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      p2_valid <= 1'b0;
      p3_valid <= 1'b0;
      p4_valid <= 1'b0;
      p5_valid <= 1'b0;
      p6_valid <= 1'b0;
    end else begin
      p2_valid <= valid1 & ~discard;
      p3_valid <= p2_valid & ~discard;
      p4_valid <= p3_valid & ~discard;
      p5_valid <= p4_valid & ~discard;
      p6_valid <= p5_valid & ~discard;
    end
  end

  // TAP UPDATE
  // The base is read from the tap registers in the write cycle itself. The
  // edge before it wrote the other polarization or applied a preset, and a
  // preset has already dropped this update.
  logic [TAP_BITS-1:0] base;
  logic [TAP_BITS-1:0] updated;

  assign base = p6_pol ? tap_y : tap_x;

  always_comb begin
    for (int k = 0; k < TAP_COUNT; k++) begin
      logic signed [FULL_WIDTH-1:0] sum_i_k;
      logic signed [FULL_WIDTH-1:0] sum_q_k;
      sum_i_k = FULL_WIDTH'($signed(base[32*k +: 16])) + FULL_WIDTH'(p6_step_i[k]);
      sum_q_k = FULL_WIDTH'($signed(base[32*k+16 +: 16])) + FULL_WIDTH'(p6_step_q[k]);
      updated[32*k +: 16] = saturate(sum_i_k);
      updated[32*k+16 +: 16] = saturate(sum_q_k);
    end
  end

  // TAP REGISTERS
  // A preset and an update in one cycle: the preset wins, the update is from an earlier slot.
  localparam logic [TAP_BITS-1:0] RESET_TAPS = TAP_BITS'(32'h0000_4000);

  logic write;
  logic x_enable;
  logic y_enable;
  logic x_clk;
  logic y_clk;

  assign write = p6_valid & ~discard;
  assign x_enable = tap_apply | (write & ~p6_pol);
  assign y_enable = tap_apply | (write & p6_pol);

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
      tap_x <= RESET_TAPS;
    end else begin
      tap_x <= tap_apply ? preset_x : updated;
    end
  end

  always_ff @(posedge y_clk or negedge rst_n) begin
    if (!rst_n) begin
      tap_y <= RESET_TAPS;
    end else begin
      tap_y <= tap_apply ? preset_y : updated;
    end
  end

endmodule
