// Output fill counter and output register.
module rsse_output
  import rsse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    slot_start,
  input  logic                    result_valid,      // slot c, registered at edge c + 223
  input  logic                    result_pol,
  input  logic                    result_sof,
  input  logic                    result_pilot,
  input  logic [SYMBOL_WIDTH-1:0] result_decision,
  input  logic [SAMPLE_WIDTH-1:0] result_i,
  input  logic [SAMPLE_WIDTH-1:0] result_q,
  output logic                    out_valid,         // slot c, from edge c + 224
  output logic                    out_pol,
  output logic                    out_sof,
  output logic                    out_pilot,
  output logic [SYMBOL_WIDTH-1:0] out_dec,
  output logic [SAMPLE_WIDTH-1:0] out_i,
  output logic [SAMPLE_WIDTH-1:0] out_q
);

  // FILL COUNTER
  // Counts edges since stream slot 0; its result is loaded at the LATENCY-th.
  // A start in the input register clears the output from the next edge on.
  localparam int FULL = LATENCY - 1;

  logic [7:0] fill;
  logic       load;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fill <= '0;
    end else if (slot_start) begin
      fill <= 8'd1;
    end else if ((fill != 8'd0) && (fill != 8'(FULL))) begin
      fill <= fill + 8'd1;
    end
  end

  assign load = (fill == 8'(FULL)) & ~slot_start;

  // OUTPUT REGISTER
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_pol <= 1'b0;
      out_sof <= 1'b0;
      out_pilot <= 1'b0;
      out_dec <= '0;
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_valid <= load & result_valid;
      out_pol <= load & result_pol;
      out_sof <= load & result_sof;
      out_pilot <= load & result_pilot;
      out_dec <= load ? result_decision : '0;
      out_i <= load ? result_i : '0;
      out_q <= load ? result_q : '0;
    end
  end

endmodule
