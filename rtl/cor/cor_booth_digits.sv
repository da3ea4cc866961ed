// Radix-4 Booth recoding of a signed multiplier.
module cor_booth_digits #(
  parameter int BITS = 16,
  parameter int DIGITS = (BITS + 1) / 2
) (
  input  logic [BITS-1:0]   value,
  output logic [DIGITS-1:0] negative,
  output logic [DIGITS-1:0] one,
  output logic [DIGITS-1:0] two
);

  localparam int EXTENDED_BITS = 2 * DIGITS;

  logic [EXTENDED_BITS:0] extended;    // sign extended, with a zero below bit 0

  assign extended = {EXTENDED_BITS'(signed'(value)), 1'b0};

  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic high;
    logic middle;
    logic low;

    assign high = extended[2*i+2];
    assign middle = extended[2*i+1];
    assign low = extended[2*i];

    assign negative[i] = high;
    assign one[i] = middle ^ low;
    assign two[i] = (high & ~middle & ~low) | (~high & middle & low);
  end

endmodule
