// Checks at the pins of one SRAM macro that neither port is enabled during shift.
module scan_sram_guard (
  input logic A_CLK,
  input logic A_MEN,
  input logic A_BIST_EN,
  input logic A_BIST_MEN,
  input logic B_CLK,
  input logic B_MEN,
  input logic B_BIST_EN,
  input logic B_BIST_MEN
);
  import scan_state_pkg::*;

  localparam int MAX_REPORTS = 4;

  bit    counted = 1'b0;
  int    reports = 0;
  string macro_name;

  initial begin
    macro_name = $sformatf("%m");
  end

  task automatic check(string port, logic enables);
    if (!counted) begin
      counted = 1'b1;
      macro_guards++;
    end
    if (shift) begin
      macro_checks++;
      if (enables !== 1'b0) begin
        macro_faults++;
        if (reports < MAX_REPORTS) begin
          reports++;
          $display("FAIL %0d ns: macro %s port %s enabled in shift", $time, macro_name, port);
        end
      end
    end
  endtask

  // EDGE CHECKS
  // The macro acts only at its clock edge, so the enables are judged there,
  // with the values that the macro samples.
  always @(posedge A_CLK) begin
    check("A", A_MEN | A_BIST_EN | A_BIST_MEN);
  end

  always @(posedge B_CLK) begin
    check("B", B_MEN | B_BIST_EN | B_BIST_MEN);
  end

  // LEVEL CHECKS
  // A memory enable that rises between clock edges also counts.
  always @(posedge A_MEN or posedge A_BIST_EN or posedge A_BIST_MEN) begin
    check("A", 1'b1);
  end

  always @(posedge B_MEN or posedge B_BIST_EN or posedge B_BIST_MEN) begin
    check("B", 1'b1);
  end

endmodule
