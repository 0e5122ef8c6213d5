// Decision reorder buffer of one polarization, two blocks of 32.
module rsse_reorder
  import rsse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    write_valid,
  input  logic [5:0]              write_index,   // symbol mod 64
  input  logic [SYMBOL_WIDTH-1:0] write_decision,
  input  logic                    read_enable,
  input  logic                    read_first,    // symbol 0 of a stream
  output logic [SYMBOL_WIDTH-1:0] read_decision
);

  // ENTRIES
  // Each entry has its own clock gate, so only the written entry is clocked.
  logic [SYMBOL_WIDTH-1:0] entry [64];

  for (genvar index = 0; index < 64; index++) begin : gen_entry
    logic entry_clk;

    rsse_clock_gate u_gate (
      .clk     (clk),
      .enable  (write_valid & (write_index == 6'(index))),
      .scan_en (scan_en),
      .gclk    (entry_clk)
    );

    logic [SYMBOL_WIDTH-1:0] stored;

    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        stored <= '0;
      end else begin
        stored <= write_decision;
      end
    end

    assign entry[index] = stored;
  end

  // PREFETCH REGISTER
  // The 64-way select runs a cycle ahead from the registered pointer, so no
  // read control reaches it. Reads of one polarization come every other
  // cycle, which leaves that cycle between a pointer update and its use.
  // An entry is written at least 12 cycles before its read.
  logic [5:0]              read_next;
  logic [SYMBOL_WIDTH-1:0] prefetch;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch <= '0;
    end else begin
      prefetch <= entry[read_next];
    end
  end

  // READ REGISTER
  logic read_clk;

  rsse_clock_gate u_read_gate (
    .clk     (clk),
    .enable  (read_enable),
    .scan_en (scan_en),
    .gclk    (read_clk)
  );

  always_ff @(posedge read_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_next <= '0;
      read_decision <= '0;
    end else if (read_first) begin
      read_next <= 6'd1;
      read_decision <= entry[0];
    end else begin
      read_next <= read_next + 6'd1;
      read_decision <= prefetch;
    end
  end

endmodule
