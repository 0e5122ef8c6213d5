// Two-port SRAM check, bound into every rsse_sram: no cycle reads and writes one row.
module sram_check (
  input logic       clk,
  input logic       write_access,
  input logic       read_access,
  input logic [7:0] write_address,
  input logic [7:0] read_address
);

  import reset_check_pkg::*;

  always @(posedge clk) begin
    if (write_access && read_access) begin
      sram_both_cycles++;
      if (write_address == read_address) begin
        sram_collisions++;
        if (sram_collisions <= 4) begin
          $display("ERROR %0.2f ns: %m reads and writes row %0d in one cycle", $realtime, write_address);
        end
      end
    end
  end

endmodule
