// Offset and gain correction of one lane.
module cor_offset_gain
  import raja_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,
  input  logic                       lookup_valid,
  input  logic [CAL_WORD_BITS-1:0]   even_word,
  input  logic [CAL_WORD_BITS-1:0]   odd_word,
  input  logic                       odd_bank,
  input  logic [1:0]                 entry_index,
  input  logic [SAMPLE_BITS-1:0]     sample,
  input  logic                       ingress_bad,
  output logic [CORRECTED_BITS-1:0]  corrected
);

  localparam int PRODUCT_BITS = 37;

  // ENTRY SELECT AND OFFSET
  logic [CAL_WORD_BITS-1:0]  word;
  logic [CAL_ENTRY_BITS-1:0] entry;
  logic                      difference_valid;
  logic [20:0]               difference;
  logic [14:0]               gain;
  logic                      difference_bad;
  logic                      difference_clock;

  assign word = odd_bank ? odd_word : even_word;
  assign entry = word[entry_index*CAL_ENTRY_BITS +: CAL_ENTRY_BITS];

  clock_gate u_difference_gate (
    .clk       (clk),
    .enable    (lookup_valid),
    .scan_en   (scan_en),
    .gated_clk (difference_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      difference_valid <= 1'b0;
    end else begin
      difference_valid <= lookup_valid;
    end
  end

  always_ff @(posedge difference_clock) begin
    difference <= {1'b0, sample} - {5'b0, entry[15:0]};
    gain <= entry[30:16];
    difference_bad <= entry[31] | ingress_bad;
  end

  // GAIN PRODUCT ROWS
  logic [7:0]                   gain_negative;
  logic [7:0]                   gain_one;
  logic [7:0]                   gain_two;
  logic [8:0][PRODUCT_BITS-1:0] product_rows;
  logic [1:0][PRODUCT_BITS-1:0] reduced_rows;
  logic                         product_valid;
  logic [1:0][PRODUCT_BITS-1:0] product_sum_rows;
  logic                         product_bad;
  logic                         product_clock;

  cor_booth_digits #(
    .BITS (16)
  ) u_gain_digits (
    .value    ({1'b0, gain}),
    .negative (gain_negative),
    .one      (gain_one),
    .two      (gain_two)
  );

  cor_booth_rows #(
    .A_BITS    (21),
    .DIGITS    (8),
    .WIDTH     (PRODUCT_BITS),
    .ROUND_BIT (13)
  ) u_gain_rows (
    .multiplicand (difference),
    .negative     (gain_negative),
    .one          (gain_one),
    .two          (gain_two),
    .rows         (product_rows)
  );

  cor_csa_tree #(
    .ROWS_IN  (9),
    .ROWS_OUT (2),
    .WIDTH    (PRODUCT_BITS)
  ) u_gain_tree (
    .rows_in  (product_rows),
    .rows_out (reduced_rows)
  );

  clock_gate u_product_gate (
    .clk       (clk),
    .enable    (difference_valid),
    .scan_en   (scan_en),
    .gated_clk (product_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      product_valid <= 1'b0;
    end else begin
      product_valid <= difference_valid;
    end
  end

  always_ff @(posedge product_clock) begin
    product_sum_rows <= reduced_rows;
    product_bad <= difference_bad;
  end

  // ROUND AND SATURATE
  logic [PRODUCT_BITS-1:0] product;
  logic [19:0]             value;
  logic                    corrected_clock;

  assign product = product_sum_rows[0] + product_sum_rows[1];

  always_comb begin
    if (product[PRODUCT_BITS-1]) begin
      value = '0;
    end else if (|product[PRODUCT_BITS-2:34]) begin
      value = '1;
    end else begin
      value = product[33:14];
    end
  end

  clock_gate u_corrected_gate (
    .clk       (clk),
    .enable    (product_valid),
    .scan_en   (scan_en),
    .gated_clk (corrected_clock)
  );

  always_ff @(posedge corrected_clock) begin
    corrected <= {product_bad, value};
  end

endmodule
