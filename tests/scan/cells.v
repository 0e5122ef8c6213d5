// Models of the IHP clock-gating cells, which read_liberty leaves out.
module sg13g2_lgcp_1 (GCLK, GATE, CLK);
  output GCLK;
  input  GATE;
  input  CLK;

  reg enable;

  // Transparent while CLK is low, as the cell's state table gives.
  always_latch begin
    if (!CLK) begin
      enable = GATE;
    end
  end

  assign GCLK = CLK & enable;

endmodule

module sg13g2_slgcp_1 (GCLK, GATE, SCE, CLK);
  output GCLK;
  input  GATE;
  input  SCE;
  input  CLK;

  reg enable;

  always_latch begin
    if (!CLK) begin
      enable = GATE | SCE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
