// Partial-product rows of a radix-4 Booth multiplier.
module cor_booth_rows #(
  parameter int A_BITS = 21,            // signed multiplicand
  parameter int DIGITS = 8,
  parameter int WIDTH = 40,
  parameter int ROUND_BIT = -1          // rounding constant folded into the last row
) (
  input  logic [A_BITS-1:0]          multiplicand,
  input  logic [DIGITS-1:0]          negative,
  input  logic [DIGITS-1:0]          one,
  input  logic [DIGITS-1:0]          two,
  output logic [DIGITS:0][WIDTH-1:0] rows
);

  // Each row carries its complemented sign bit instead of a sign extension,
  // so the last row adds the constant that restores the sum.
  function automatic logic [WIDTH-1:0] constant_row();
    logic [WIDTH-1:0] total;
    total = '0;
    for (int i = 0; i < DIGITS; i++) begin
      if (A_BITS + 2 * i < WIDTH) begin
        total = total - (WIDTH'(1) << (A_BITS + 2 * i));
      end
    end
    if (ROUND_BIT >= 0) begin
      total = total + (WIDTH'(1) << ROUND_BIT);
    end
    return total;
  endfunction

  localparam logic [WIDTH-1:0] CONSTANT = constant_row();

  logic [A_BITS:0] single_multiple;
  logic [A_BITS:0] double_multiple;

  assign single_multiple = {multiplicand[A_BITS-1], multiplicand};
  assign double_multiple = {multiplicand, 1'b0};

  // DIGIT ROWS
  for (genvar i = 0; i < DIGITS; i++) begin : digit
    logic [A_BITS:0] selected;
    logic [A_BITS:0] signed_multiple;
    logic [WIDTH-1:0] product_bits;

    assign selected = ({(A_BITS + 1){one[i]}} & single_multiple) | ({(A_BITS + 1){two[i]}} & double_multiple);
    assign signed_multiple = selected ^ {(A_BITS + 1){negative[i]}};
    assign product_bits = WIDTH'({~signed_multiple[A_BITS], signed_multiple[A_BITS-1:0]}) << (2 * i);

    // The +1 of a negative digit sits in the free low bits of the next row.
    if (i == 0) begin : first
      assign rows[i] = product_bits;
    end else begin : later
      assign rows[i] = product_bits | (WIDTH'(negative[i-1]) << (2 * i - 2));
    end
  end

  // CONSTANT ROW
  assign rows[DIGITS] = CONSTANT | (WIDTH'(negative[DIGITS-1]) << (2 * DIGITS - 2));

endmodule
