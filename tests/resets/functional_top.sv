// rsse_top in functional mode, scan and test held off, with its result
// ports gathered in one word {valid, pol, sof, pilot, dec, i, q}: the device
// of the reset and request benches.
module rsse_functional_top
  import rsse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    in_valid,
  input  logic                    in_pol,
  input  logic                    in_sof,
  input  logic                    in_pilot,
  input  logic [SAMPLE_WIDTH-1:0] in_i,
  input  logic [SAMPLE_WIDTH-1:0] in_q,
  output logic [29:0]             out_word,
  input  logic                    ring_clk,
  input  logic                    ring_in,
  input  logic                    ring_upd,
  output logic                    ring_out
);
  logic [7:0] scan_out;

  rsse_top u_top (
    .clk       (clk),
    .rst_n     (rst_n),
    .in_valid  (in_valid),
    .in_pol    (in_pol),
    .in_sof    (in_sof),
    .in_pilot  (in_pilot),
    .in_i      (in_i),
    .in_q      (in_q),
    .out_valid (out_word[29]),
    .out_pol   (out_word[28]),
    .out_sof   (out_word[27]),
    .out_pilot (out_word[26]),
    .out_dec   (out_word[25:20]),
    .out_i     (out_word[19:10]),
    .out_q     (out_word[9:0]),
    .ring_clk  (ring_clk),
    .ring_in   (ring_in),
    .ring_upd  (ring_upd),
    .ring_out  (ring_out),
    .scan_en   (1'b0),
    .test_mode (1'b0),
    .scan_in   (8'd0),
    .scan_out  (scan_out)
  );
endmodule
