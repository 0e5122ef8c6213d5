// Behavioural model of the IHP latch-based clock gate for Verilator runs.
module sg13g2_slgcp_1 (
  output GCLK,
  input  GATE,
  input  CLK,
  input  SCE
);

  reg enable_latch;

  always_latch begin
    if (!CLK) begin
      enable_latch = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable_latch;

endmodule
