// Input register with null forcing, parity lock, re-lock and stream counters.
module rsse_input
  import rsse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    in_valid,
  input  logic                    in_pol,
  input  logic                    in_sof,
  input  logic                    in_pilot,
  input  logic [SAMPLE_WIDTH-1:0] in_i,
  input  logic [SAMPLE_WIDTH-1:0] in_q,
  output logic                    slot_act,
  output logic                    slot_pol,
  output logic                    slot_valid,
  output logic                    slot_sof,
  output logic                    slot_pilot,
  output logic [SAMPLE_WIDTH-1:0] slot_i,
  output logic [SAMPLE_WIDTH-1:0] slot_q,
  output logic                    slot_start,
  output logic                    slot_relock,
  output logic [2:0]              slot_count,   // symbol index of the slot's polarization, saturated at FB_TAPS
  output logic [15:0]             relock_count
);

  logic       locked;
  logic       expect_pol;       // polarization of the next stream slot
  logic [2:0] previous_count;   // slot_count of the slot before

  logic       lock_now;
  logic       relock_now;
  logic       start_now;
  logic       act_now;
  logic       pol_now;
  logic [2:0] count_now;

  // PARITY LOCK
  assign lock_now = in_valid & ~locked;
  assign relock_now = in_valid & locked & (in_pol ^ expect_pol);
  assign start_now = lock_now | relock_now;
  assign act_now = in_valid | locked;
  assign pol_now = start_now ? in_pol : expect_pol;

  // SYMBOL COUNT
  // Stream slots 0 and 1 hold symbol 0 of each polarization.
  always_comb begin
    if (!act_now || start_now || slot_start) begin
      count_now = 3'd0;
    end else if (previous_count == 3'(FB_TAPS)) begin
      count_now = previous_count;
    end else begin
      count_now = previous_count + 3'd1;
    end
  end

  // SLOT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      locked <= 1'b0;
      expect_pol <= 1'b0;
      slot_act <= 1'b0;
      slot_pol <= 1'b0;
      slot_valid <= 1'b0;
      slot_sof <= 1'b0;
      slot_pilot <= 1'b0;
      slot_i <= '0;
      slot_q <= '0;
      slot_start <= 1'b0;
      slot_relock <= 1'b0;
      slot_count <= '0;
      previous_count <= '0;
    end else begin
      locked <= act_now;
      expect_pol <= ~pol_now;
      slot_act <= act_now;
      slot_pol <= act_now & pol_now;
      slot_valid <= in_valid;
      slot_sof <= in_valid & in_sof;
      slot_pilot <= in_valid & in_pilot;
      slot_i <= in_valid ? in_i : '0;
      slot_q <= in_valid ? in_q : '0;
      slot_start <= start_now;
      slot_relock <= relock_now;
      slot_count <= count_now;
      previous_count <= slot_count;
    end
  end

  // RE-LOCK COUNTER
  logic relock_clk;
  logic relock_enable;

  assign relock_enable = slot_relock & (relock_count != 16'hFFFF);

  rsse_clock_gate u_relock_gate (
    .clk     (clk),
    .enable  (relock_enable),
    .scan_en (scan_en),
    .gclk    (relock_clk)
  );

  always_ff @(posedge relock_clk or negedge rst_n) begin
    if (!rst_n) begin
      relock_count <= '0;
    end else begin
      relock_count <= relock_count + 16'd1;
    end
  end

endmodule
