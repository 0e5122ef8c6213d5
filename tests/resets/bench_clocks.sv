// Clocks of the reset and request benches, with their edge counts and edge times.
`timescale 1ns / 1ps
module bench_clocks #(
  parameter real PERIOD_NS = 7.27,
  parameter real RING_PERIOD_NS = 40.0
) (
  input  bit   clk_run,             // clk stops low while clk_run is 0
  input  int   ring_phase_ps,       // read 1 ps after time 0
  output logic clk = 1'b0,
  output logic ring_clk = 1'b0,
  output int   clk_edges = 0,       // rising edges so far
  output int   ring_edges = 0
);

  localparam real CLK_FIRST_NS = PERIOD_NS / 2.0;
  localparam real RING_START_NS = 0.001;

  // CLK
  // clk changes only on multiples of 3.635 ns. Until it first stops, its
  // rising edges are the odd ones, which end on 5 ps.
  initial begin
    forever begin
      #(PERIOD_NS / 2.0);
      clk = clk_run ? ~clk : 1'b0;
    end
  end

  always @(posedge clk) begin
    clk_edges++;
  end

  // RING_CLK
  // starts after the bench has read its phase
  initial begin
    #(RING_START_NS);
    #(ring_phase_ps / 1000.0);
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b1;
      #(RING_PERIOD_NS / 2.0);
      ring_clk = 1'b0;
    end
  end

  always @(posedge ring_clk) begin
    ring_edges++;
  end

  // EDGE TIMES
  function automatic real ring_edge_ns(int edge_index);
    return RING_START_NS + ring_phase_ps / 1000.0 + RING_PERIOD_NS / 2.0 + RING_PERIOD_NS * (edge_index - 1);
  endfunction

  // index of the first clk edge after time_ns, while clk has not stopped
  function automatic int clk_edge_after(real time_ns);
    return int'($floor((time_ns - CLK_FIRST_NS) / PERIOD_NS)) + 2;
  endfunction

endmodule
