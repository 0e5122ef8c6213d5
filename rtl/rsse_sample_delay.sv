// Sample and flag delay memory of one polarization.
module rsse_sample_delay
  import rsse_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    polarization,   // static: 0 X, 1 Y
  input  logic                    slot_act,
  input  logic                    slot_pol,
  input  logic                    slot_start,
  input  logic                    slot_valid,
  input  logic                    slot_sof,
  input  logic                    slot_pilot,
  input  logic [SAMPLE_WIDTH-1:0] slot_i,
  input  logic [SAMPLE_WIDTH-1:0] slot_q,
  output logic                    sample_valid,   // slot c, registered at edge c + 218
  output logic                    sample_sof,
  output logic                    sample_pilot,
  output logic [SAMPLE_WIDTH-1:0] sample_i,
  output logic [SAMPLE_WIDTH-1:0] sample_q
);

  // Symbol n is read while symbol n + DEPTH is written, at edge c_n + 217.
  localparam int DEPTH = (RECOMPUTE_TAP_SLOT) / 2;

  // OWN SLOTS
  logic own;
  logic first;
  logic start_pending;

  assign own = slot_act & (slot_pol == polarization);
  assign first = own & (slot_start | start_pending);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_pending <= 1'b0;
    end else if (slot_start) begin
      start_pending <= ~own;
    end else if (own) begin
      start_pending <= 1'b0;
    end
  end

  // ADDRESSES
  // Reads start once DEPTH symbols of the stream are in the memory.
  logic [7:0] next_address;
  logic [7:0] write_address;
  logic [7:0] read_address;
  logic [7:0] fill;
  logic       read_enable;

  assign write_address = first ? 8'd0 : next_address;
  assign read_address = write_address - 8'(DEPTH);
  assign read_enable = own & ~first & (fill == 8'(DEPTH));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_address <= '0;
      fill <= '0;
    end else if (own) begin
      next_address <= write_address + 8'd1;
      if (first) begin
        fill <= 8'd1;
      end else if (fill != 8'(DEPTH)) begin
        fill <= fill + 8'd1;
      end
    end
  end

  // MACRO
  logic [31:0] write_data;
  logic [31:0] read_data;

  assign write_data = {9'd0, slot_valid, slot_sof, slot_pilot, slot_q, slot_i};

  rsse_sram u_delay (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (own),
    .write_address (write_address),
    .write_data    (write_data),
    .read_enable   (read_enable),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // READ DATA REGISTER
  logic read_pending;
  logic sample_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_pending <= 1'b0;
    end else begin
      read_pending <= read_enable;
    end
  end

  rsse_clock_gate u_sample_gate (
    .clk     (clk),
    .enable  (read_pending),
    .scan_en (scan_en),
    .gclk    (sample_clk)
  );

  always_ff @(posedge sample_clk or negedge rst_n) begin
    if (!rst_n) begin
      sample_valid <= 1'b0;
      sample_sof <= 1'b0;
      sample_pilot <= 1'b0;
      sample_i <= '0;
      sample_q <= '0;
    end else begin
      sample_valid <= read_data[22];
      sample_sof <= read_data[21];
      sample_pilot <= read_data[20];
      sample_q <= read_data[19:10];
      sample_i <= read_data[9:0];
    end
  end

endmodule
