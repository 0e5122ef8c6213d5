// Two-port 256 x 32 SRAM macro with port A writing and port B reading.
module rsse_sram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  output logic [31:0] read_data
);

  // Shift never reaches the array: both memory enables are held low by scan_en.
  logic write_access;
  logic read_access;

  assign write_access = write_enable & ~scan_en;
  assign read_access = read_enable & ~scan_en;

  logic [31:0] port_a_data;   // unused

  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK       (clk),
    .A_MEN       (write_access),
    .A_WEN       (1'b1),
    .A_REN       (1'b0),
    .A_ADDR      (write_address),
    .A_DIN       (write_data),
    .A_DLY       (1'b1),
    .A_DOUT      (port_a_data),
    .A_BM        ({32{1'b1}}),
    .A_BIST_CLK  (1'b0),
    .A_BIST_EN   (1'b0),
    .A_BIST_MEN  (1'b0),
    .A_BIST_WEN  (1'b0),
    .A_BIST_REN  (1'b0),
    .A_BIST_ADDR (8'd0),
    .A_BIST_DIN  (32'd0),
    .A_BIST_BM   (32'd0),
    .B_CLK       (clk),
    .B_MEN       (read_access),
    .B_WEN       (1'b0),
    .B_REN       (1'b1),
    .B_ADDR      (read_address),
    .B_DIN       (32'd0),
    .B_DLY       (1'b1),
    .B_DOUT      (read_data),
    .B_BM        ({32{1'b1}}),
    .B_BIST_CLK  (1'b0),
    .B_BIST_EN   (1'b0),
    .B_BIST_MEN  (1'b0),
    .B_BIST_WEN  (1'b0),
    .B_BIST_REN  (1'b0),
    .B_BIST_ADDR (8'd0),
    .B_BIST_DIN  (32'd0),
    .B_BIST_BM   (32'd0)
  );

endmodule
