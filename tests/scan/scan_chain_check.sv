// Drives one scan chain and checks that every bit leaves it after exactly LENGTH shifts.
module scan_chain_check #(
  parameter int INDEX = 0,
  parameter int LENGTH = 1,
  parameter bit INVERT = 1'b0
) (
  input  logic clock,
  input  logic start,
  input  logic scan_en,
  input  logic compare,
  output logic scan_in,
  input  logic scan_out,
  output logic flushed,
  output int   compared,
  output int   mismatches
);

  localparam int MARGIN = 16;
  localparam int ZERO_END = LENGTH + MARGIN;            // shifts of all zeros
  localparam int ONE_END = ZERO_END + LENGTH + MARGIN;  // then all ones
  localparam int FLUSH_END = ONE_END + LENGTH + MARGIN; // then random bits
  localparam int MAX_REPORTS = 5;

  bit sent [int];      // bit entered at each shift
  int shifts = 0;      // shift edges since start
  int first = 0;       // first shift whose bit is still in the chain
  int counts [3] = '{0, 0, 0};
  bit running = 1'b0;
  bit counted = 1'b0;
  bit last_shift = 1'b0;

  initial begin
    scan_in = 1'b0;
    flushed = 1'b0;
    compared = 0;
    mismatches = 0;
  end

  // EDGE
  always @(posedge clock) begin
    counted <= running;
    last_shift <= scan_en;
    if (start) begin
      running <= 1'b1;
    end
  end

  // OBSERVE AND DRIVE
  // Half a period after each edge: scan_out shows the last register, and the
  // next bit goes onto scan_in.
  always @(negedge clock) begin
    int entered;
    bit expected;
    bit next;

    if (counted) begin
      if (last_shift) begin
        shifts++;
      end else begin
        // A capture edge replaces the chain's content.
        first = shifts;
      end

      entered = shifts - LENGTH;
      if (compare && entered >= first && entered >= 0) begin
        expected = sent[entered] ^ INVERT;
        compared++;
        counts[entered < ZERO_END ? 0 : entered < ONE_END ? 1 : 2]++;
        if (scan_out !== expected) begin
          mismatches++;
          if (mismatches <= MAX_REPORTS) begin
            $display("FAIL %0d ns: chain %0d shift %0d: scan_out %b, expected %b", $time, INDEX, shifts, scan_out, expected);
          end
        end
      end

      if (!flushed && shifts >= FLUSH_END + LENGTH) begin
        flushed = 1'b1;
        $display("chain %0d: %0d registers, %0d zeros, %0d ones, %0d random bits compared, %0d mismatches",
                 INDEX, LENGTH, counts[0], counts[1], counts[2], mismatches);
      end
    end

    if (running) begin
      if (shifts < ZERO_END) begin
        next = 1'b0;
      end else if (shifts < ONE_END) begin
        next = 1'b1;
      end else begin
        next = 1'($urandom);
      end
      sent[shifts] = next;
      scan_in = next;
    end
  end

endmodule
