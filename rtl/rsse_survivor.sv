// Survivor memory and block traceback of one polarization.
module rsse_survivor
  import rsse_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        polarization,      // static: 0 X, 1 Y
  input  logic        slot_act,
  input  logic        slot_pol,
  input  logic        slot_start,
  input  logic [95:0] sv_rec,            // state s at [6s+5:6s], {pred, pt}
  output logic        step_valid,        // sv_rec and pm_out hold a step of this polarization
  output logic        search_valid,      // that step ends a block: search its metrics
  input  logic        best_valid,
  input  logic [3:0]  best_index,
  output logic        decision_valid,
  output logic [5:0]  decision_index,    // symbol mod 64
  output logic [5:0]  decision           // {iI[2:0], iQ[2:0]}
);

  // OWN SLOTS
  // The other polarization's stream starts at the slot after slot_start.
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

  // STEP DELAY
  // Tile results of the slot held after edge c are valid after edge c + 9.
  localparam int STEP_DELAY = 9;

  logic [STEP_DELAY:1] delay_own;
  logic [STEP_DELAY:1] delay_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      delay_own <= '0;
      delay_first <= '0;
    end else begin
      delay_own <= {delay_own[STEP_DELAY-1:1], own};
      delay_first <= {delay_first[STEP_DELAY-1:1], first};
    end
  end

  logic step_own;
  logic step_first;

  assign step_own = delay_own[STEP_DELAY];
  assign step_first = delay_first[STEP_DELAY];

  // RECORD REGISTER
  // Row n is registered at edge c_n + 10 and written at edge c_n + 11.
  logic        record_clk;
  logic [95:0] record;
  logic [7:0]  write_address;
  logic        write_valid;
  logic        primed;        // block 0 has been written

  rsse_clock_gate u_record_gate (
    .clk     (clk),
    .enable  (step_own),
    .scan_en (scan_en),
    .gclk    (record_clk)
  );

  always_ff @(posedge record_clk or negedge rst_n) begin
    if (!rst_n) begin
      record <= '0;
    end else begin
      record <= sv_rec;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address <= '0;
      write_valid <= 1'b0;
      primed <= 1'b0;
    end else begin
      write_valid <= step_own;
      if (step_own) begin
        write_address <= step_first ? 8'd0 : write_address + 8'd1;
      end
      if (step_own && step_first) begin
        primed <= 1'b0;
      end else if (write_valid && (write_address[4:0] == 5'd31)) begin
        primed <= 1'b1;
      end
    end
  end

  assign step_valid = step_own;
  assign search_valid = step_own & ~step_first & primed & (write_address[4:0] == 5'd30);

  // ROW MACROS
  logic [31:0] write_pred;
  logic [31:0] write_low;
  logic [31:0] write_high;

  always_comb begin
    for (int s = 0; s < 16; s++) begin
      write_pred[2*s +: 2] = record[6*s+4 +: 2];
    end
    for (int s = 0; s < 8; s++) begin
      write_low[4*s +: 4] = record[6*s +: 4];
      write_high[4*s +: 4] = record[6*(s+8) +: 4];
    end
  end

  logic        read_active;
  logic [7:0]  read_address;
  logic [31:0] read_pred;
  logic [31:0] read_low;
  logic [31:0] read_high;

  rsse_sram u_pred (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_pred),
    .read_enable   (read_active),
    .read_address  (read_address),
    .read_data     (read_pred)
  );

  rsse_sram u_point_low (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_low),
    .read_enable   (read_active),
    .read_address  (read_address),
    .read_data     (read_low)
  );

  rsse_sram u_point_high (
    .clk           (clk),
    .scan_en       (scan_en),
    .write_enable  (write_valid),
    .write_address (write_address),
    .write_data    (write_high),
    .read_enable   (read_active),
    .read_address  (read_address),
    .read_data     (read_high)
  );

  // READ SEQUENCE
  // Writing row 32b + 63 starts 64 reads, newest row first, one per cycle.
  // The restart of a stream aborts a traceback in flight.
  logic       restart;
  logic       trigger;
  logic [5:0] read_count;

  assign restart = step_own & step_first;
  assign trigger = write_valid & primed & (write_address[4:0] == 5'd31);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_active <= 1'b0;
      read_address <= '0;
      read_count <= '0;
    end else if (restart) begin
      read_active <= 1'b0;
    end else if (trigger) begin
      read_active <= 1'b1;
      read_address <= write_address;
      read_count <= '0;
    end else if (read_active) begin
      read_active <= (read_count != 6'd63);
      read_address <= read_address - 8'd1;
      read_count <= read_count + 6'd1;
    end
  end

  // READ DATA REGISTER
  logic       data_valid;
  logic       data_emit;      // rows 32b + 31 .. 32b
  logic [5:0] data_index;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      data_emit <= 1'b0;
      data_index <= '0;
    end else begin
      data_valid <= read_active & ~restart;
      data_emit <= read_count[5];
      data_index <= read_address[5:0];
    end
  end

  logic        row_clk;
  logic [31:0] row_pred;
  logic [63:0] row_point;
  logic        row_valid;
  logic        row_emit;
  logic [5:0]  row_index;

  rsse_clock_gate u_row_gate (
    .clk     (clk),
    .enable  (data_valid),
    .scan_en (scan_en),
    .gclk    (row_clk)
  );

  always_ff @(posedge row_clk or negedge rst_n) begin
    if (!rst_n) begin
      row_pred <= '0;
      row_point <= '0;
    end else begin
      row_pred <= read_pred;
      row_point <= {read_high, read_low};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      row_valid <= 1'b0;
      row_emit <= 1'b0;
      row_index <= '0;
    end else begin
      row_valid <= data_valid & ~restart;
      row_emit <= data_emit;
      row_index <= data_index;
    end
  end

  // TRACEBACK LOOP
  // The best state arrives with the newest row; each row gives the state before it.
  logic [3:0] trace_state;
  logic [1:0] trace_pred;
  logic [3:0] trace_point;

  assign trace_pred = row_pred[2*trace_state +: 2];
  assign trace_point = row_point[4*trace_state +: 4];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      trace_state <= '0;
    end else if (best_valid) begin
      trace_state <= best_index;
    end else if (row_valid) begin
      trace_state <= {trace_state[1:0], trace_pred};
    end
  end

  // DECISION REGISTER
  // {sub, pt} to {iI, iQ}: iI = {pt[3:2], sub[1]}, iQ = {pt[1:0], sub[0]}.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decision_valid <= 1'b0;
      decision_index <= '0;
      decision <= '0;
    end else begin
      decision_valid <= row_valid & row_emit;
      decision_index <= row_index;
      decision <= {trace_point[3:2], trace_state[3], trace_point[1:0], trace_state[2]};
    end
  end

endmodule
