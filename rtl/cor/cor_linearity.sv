// Second-order linearity fit and output rounding of one lane.
module cor_linearity
  import raja_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_en,
  input  logic                    value_valid,
  input  logic [SAMPLE_BITS-1:0]  value,

  // COEFFICIENTS
  input  logic [COEFF_BITS-1:0]   a0,              // module of the lane's value
  input  logic [23:0]             a1_digits,       // {two, one, negative}
  input  logic [23:0]             a2_digits,       // module of the lane's stage-3 value

  output logic [OUTPUT_BITS-1:0]  result
);

  localparam int WIDTH = 40;

  // STAGE 1: SQUARE AND LINEAR TERM
  // Three adder levels here and two in stage 2, because the square also
  // recodes its multiplier in this stage.
  logic [10:0]            square_negative;
  logic [10:0]            square_one;
  logic [10:0]            square_two;
  logic [11:0][WIDTH-1:0] square_rows;
  logic [3:0][WIDTH-1:0]  square_reduced;
  logic [9:0][WIDTH-1:0]  linear_rows;
  logic [3:0][WIDTH-1:0]  linear_reduced;

  cor_booth_digits #(
    .BITS (21)
  ) u_square_digits (
    .value    ({1'b0, value}),
    .negative (square_negative),
    .one      (square_one),
    .two      (square_two)
  );

  cor_booth_rows #(
    .A_BITS    (21),
    .DIGITS    (11),
    .WIDTH     (WIDTH),
    .ROUND_BIT (19)
  ) u_square_rows (
    .multiplicand ({1'b0, value}),
    .negative     (square_negative),
    .one          (square_one),
    .two          (square_two),
    .rows         (square_rows)
  );

  cor_csa_tree #(
    .ROWS_IN  (12),
    .ROWS_OUT (4),
    .WIDTH    (WIDTH)
  ) u_square_tree (
    .rows_in  (square_rows),
    .rows_out (square_reduced)
  );

  cor_booth_rows #(
    .A_BITS    (21),
    .DIGITS    (8),
    .WIDTH     (WIDTH),
    .ROUND_BIT (17)
  ) u_linear_rows (
    .multiplicand ({1'b0, value}),
    .negative     (a1_digits[7:0]),
    .one          (a1_digits[15:8]),
    .two          (a1_digits[23:16]),
    .rows         (linear_rows[8:0])
  );

  assign linear_rows[9] = {{6{a0[COEFF_BITS-1]}}, a0, 18'd0};

  cor_csa_tree #(
    .ROWS_IN  (10),
    .ROWS_OUT (4),
    .WIDTH    (WIDTH)
  ) u_linear_tree (
    .rows_in  (linear_rows),
    .rows_out (linear_reduced)
  );

  logic                  stage1_valid;
  logic [3:0][WIDTH-1:0] stage1_square;
  logic [3:0][WIDTH-1:0] stage1_linear;
  logic                  stage1_clock;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (value_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= value_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_square <= square_reduced;
    stage1_linear <= linear_reduced;
  end

  // STAGE 2: LAST ADDER LEVELS
  logic [1:0][WIDTH-1:0] square_pair;
  logic [1:0][WIDTH-1:0] linear_pair;

  cor_csa_tree #(
    .ROWS_IN  (4),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_square_pair_tree (
    .rows_in  (stage1_square),
    .rows_out (square_pair)
  );

  cor_csa_tree #(
    .ROWS_IN  (4),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_linear_pair_tree (
    .rows_in  (stage1_linear),
    .rows_out (linear_pair)
  );

  logic                  stage2_valid;
  logic [1:0][WIDTH-1:0] stage2_square;
  logic [1:0][WIDTH-1:0] stage2_linear;
  logic                  stage2_clock;

  clock_gate u_stage2_gate (
    .clk       (clk),
    .enable    (stage1_valid),
    .scan_en   (scan_en),
    .gated_clk (stage2_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  always_ff @(posedge stage2_clock) begin
    stage2_square <= square_pair;
    stage2_linear <= linear_pair;
  end

  // STAGE 3: ROUNDED SQUARE
  logic [WIDTH-1:0]      square;
  logic                  stage3_valid;
  logic [19:0]           stage3_square;
  logic [1:0][WIDTH-1:0] stage3_linear;
  logic                  stage3_clock;

  assign square = stage2_square[0] + stage2_square[1];

  clock_gate u_stage3_gate (
    .clk       (clk),
    .enable    (stage2_valid),
    .scan_en   (scan_en),
    .gated_clk (stage3_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage3_valid <= 1'b0;
    end else begin
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge stage3_clock) begin
    stage3_square <= square[39:20];
    stage3_linear <= stage2_linear;
  end

  // STAGE 4: QUADRATIC TERM
  logic [10:0][WIDTH-1:0] quadratic_rows;
  logic [2:0][WIDTH-1:0]  quadratic_reduced;

  cor_booth_rows #(
    .A_BITS (21),
    .DIGITS (8),
    .WIDTH  (WIDTH)
  ) u_quadratic_rows (
    .multiplicand ({1'b0, stage3_square}),
    .negative     (a2_digits[7:0]),
    .one          (a2_digits[15:8]),
    .two          (a2_digits[23:16]),
    .rows         (quadratic_rows[8:0])
  );

  assign quadratic_rows[10:9] = stage3_linear;

  cor_csa_tree #(
    .ROWS_IN  (11),
    .ROWS_OUT (3),
    .WIDTH    (WIDTH)
  ) u_quadratic_tree (
    .rows_in  (quadratic_rows),
    .rows_out (quadratic_reduced)
  );

  logic                  stage4_valid;
  logic [2:0][WIDTH-1:0] stage4_rows;
  logic                  stage4_clock;

  clock_gate u_stage4_gate (
    .clk       (clk),
    .enable    (stage3_valid),
    .scan_en   (scan_en),
    .gated_clk (stage4_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage4_valid <= 1'b0;
    end else begin
      stage4_valid <= stage3_valid;
    end
  end

  always_ff @(posedge stage4_clock) begin
    stage4_rows <= quadratic_reduced;
  end

  // STAGE 5: LAST ADDER LEVEL
  logic [1:0][WIDTH-1:0] final_rows;

  cor_csa_tree #(
    .ROWS_IN  (3),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_final_tree (
    .rows_in  (stage4_rows),
    .rows_out (final_rows)
  );

  logic                  stage5_valid;
  logic [1:0][WIDTH-1:0] stage5_rows;
  logic                  stage5_clock;

  clock_gate u_stage5_gate (
    .clk       (clk),
    .enable    (stage4_valid),
    .scan_en   (scan_en),
    .gated_clk (stage5_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage5_valid <= 1'b0;
    end else begin
      stage5_valid <= stage4_valid;
    end
  end

  always_ff @(posedge stage5_clock) begin
    stage5_rows <= final_rows;
  end

  // STAGE 6: ROUND AND SATURATE
  logic [WIDTH-1:0]       accumulator;
  logic [OUTPUT_BITS-1:0] output_value;
  logic                   result_clock;

  assign accumulator = stage5_rows[0] + stage5_rows[1];

  always_comb begin
    if (accumulator[WIDTH-1]) begin
      output_value = '0;
    end else if (|accumulator[WIDTH-2:34]) begin
      output_value = '1;
    end else begin
      output_value = accumulator[33:18];
    end
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage5_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge result_clock) begin
    result <= output_value;
  end

endmodule
