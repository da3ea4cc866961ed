// Bad-pixel interpolation and crosstalk of one lane.
module cor_correction
  import raja_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic                        scan_en,

  // WINDOW
  input  logic                        window_valid,
  input  logic                        window_north,
  input  logic                        window_south,
  input  logic [3*CORRECTED_BITS:0]   window_west,
  input  logic [3*CORRECTED_BITS:0]   window_centre,
  input  logic [3*CORRECTED_BITS:0]   window_east,

  // COEFFICIENTS
  input  logic [COEFF_BITS-1:0]       k0,
  input  logic [COEFF_BITS-1:0]       k1,
  input  logic [COEFF_BITS-1:0]       k2,
  input  logic [COEFF_BITS-1:0]       k3,
  input  logic [23:0]                 k1_digits,      // {two, one, negative}
  input  logic [23:0]                 k2_digits,
  input  logic [23:0]                 k3_digits,

  output logic                        nogood,
  output logic                        result_valid,
  output logic [SAMPLE_BITS-1:0]      result
);

  localparam int SB = CORRECTED_BITS;
  localparam int VB = 3 * SB + 1;
  localparam int WIDTH = 40;

  function automatic logic [SB-1:0] row_sample(logic [VB-1:0] vector, int row);
    return vector[(2 - row) * SB +: SB];
  endfunction

  // Reciprocal of the good-neighbour count; counts 1 and 2 scale the sum instead.
  function automatic logic [15:0] reciprocal(logic [3:0] count);
    case (count)
      4'd3:    return 16'd21845;
      4'd5:    return 16'd13107;
      4'd6:    return 16'd10923;
      4'd7:    return 16'd9362;
      4'd8:    return 16'd8192;
      default: return 16'd16384;
    endcase
  endfunction

  // STAGE 1: GOOD NEIGHBOURS AND SUMS
  logic [7:0]                 present;
  logic [SB-1:0]              neighbour [8];
  logic [7:0]                 good;
  logic [19:0]                good_value [8];
  logic [3:0]                 good_count;
  logic [7:0][22:0]           sum_terms;
  logic [1:0][22:0]           sum_reduced;
  logic [SB-1:0]              centre;

  // Order: W, E, N, S, NW, NE, SW, SE.
  assign neighbour[0] = row_sample(window_west, 1);
  assign neighbour[1] = row_sample(window_east, 1);
  assign neighbour[2] = row_sample(window_centre, 0);
  assign neighbour[3] = row_sample(window_centre, 2);
  assign neighbour[4] = row_sample(window_west, 0);
  assign neighbour[5] = row_sample(window_east, 0);
  assign neighbour[6] = row_sample(window_west, 2);
  assign neighbour[7] = row_sample(window_east, 2);
  assign centre = row_sample(window_centre, 1);

  assign present[0] = window_west[VB-1];
  assign present[1] = window_east[VB-1];
  assign present[2] = window_north;
  assign present[3] = window_south;
  assign present[4] = window_north & window_west[VB-1];
  assign present[5] = window_north & window_east[VB-1];
  assign present[6] = window_south & window_west[VB-1];
  assign present[7] = window_south & window_east[VB-1];

  always_comb begin
    good_count = '0;
    for (int k = 0; k < 8; k++) begin
      good[k] = present[k] & ~neighbour[k][SB-1];
      good_value[k] = good[k] ? neighbour[k][19:0] : 20'd0;
      good_count = good_count + 4'(good[k]);
      sum_terms[k] = 23'(good_value[k]);
    end
  end

  cor_csa_tree #(
    .ROWS_IN  (8),
    .ROWS_OUT (2),
    .WIDTH    (23)
  ) u_sum_tree (
    .rows_in  (sum_terms),
    .rows_out (sum_reduced)
  );

  logic             stage1_valid;
  logic [1:0][22:0] stage1_sum;
  logic [3:0]       stage1_count;
  logic [20:0]      stage1_horizontal;
  logic [20:0]      stage1_vertical;
  logic [20:0]      stage1_north_diagonal;
  logic [20:0]      stage1_south_diagonal;
  logic [1:0]       stage1_missing_horizontal;
  logic [1:0]       stage1_missing_vertical;
  logic [2:0]       stage1_missing_diagonal;
  logic             stage1_bad;
  logic [19:0]      stage1_centre;
  logic             stage1_clock;

  clock_gate u_stage1_gate (
    .clk       (clk),
    .enable    (window_valid),
    .scan_en   (scan_en),
    .gated_clk (stage1_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= window_valid;
    end
  end

  always_ff @(posedge stage1_clock) begin
    stage1_sum <= sum_reduced;
    stage1_count <= good_count;
    stage1_horizontal <= {1'b0, good_value[0]} + {1'b0, good_value[1]};
    stage1_vertical <= {1'b0, good_value[2]} + {1'b0, good_value[3]};
    stage1_north_diagonal <= {1'b0, good_value[4]} + {1'b0, good_value[5]};
    stage1_south_diagonal <= {1'b0, good_value[6]} + {1'b0, good_value[7]};
    stage1_missing_horizontal <= 2'(!good[0]) + 2'(!good[1]);
    stage1_missing_vertical <= 2'(!good[2]) + 2'(!good[3]);
    stage1_missing_diagonal <= 3'(!good[4]) + 3'(!good[5]) + 3'(!good[6]) + 3'(!good[7]);
    stage1_bad <= centre[SB-1];
    stage1_centre <= centre[19:0];
  end

  // STAGE 2: SUM, RECIPROCAL AND CENTRE COEFFICIENT
  // The centre value v multiplies k0 and every coefficient of a missing or
  // bad neighbour, so those are summed into one coefficient here.
  logic [22:0]      sum;
  logic [22:0]      scaled_sum;
  logic [7:0]       reciprocal_negative;
  logic [7:0]       reciprocal_one;
  logic [7:0]       reciprocal_two;
  logic [4:0][19:0] centre_terms;
  logic [1:0][19:0] centre_reduced;

  assign sum = stage1_sum[0] + stage1_sum[1];

  always_comb begin
    case (stage1_count)
      4'd1:    scaled_sum = sum << 2;
      4'd2:    scaled_sum = sum << 1;
      default: scaled_sum = sum;
    endcase
  end

  cor_booth_digits #(
    .BITS (16)
  ) u_reciprocal_digits (
    .value    (reciprocal(stage1_count)),
    .negative (reciprocal_negative),
    .one      (reciprocal_one),
    .two      (reciprocal_two)
  );

  always_comb begin
    logic [19:0] k1_wide;
    logic [19:0] k2_wide;
    logic [19:0] k3_wide;

    k1_wide = 20'(signed'(k1));
    k2_wide = 20'(signed'(k2));
    k3_wide = 20'(signed'(k3));
    centre_terms[0] = 20'(signed'(k0));
    case (stage1_missing_horizontal)
      2'd1:    centre_terms[1] = k1_wide;
      2'd2:    centre_terms[1] = k1_wide << 1;
      default: centre_terms[1] = '0;
    endcase
    case (stage1_missing_vertical)
      2'd1:    centre_terms[2] = k2_wide;
      2'd2:    centre_terms[2] = k2_wide << 1;
      default: centre_terms[2] = '0;
    endcase
    centre_terms[3] = stage1_missing_diagonal[0] ? k3_wide : '0;
    if (stage1_missing_diagonal[2]) begin
      centre_terms[4] = k3_wide << 2;
    end else if (stage1_missing_diagonal[1]) begin
      centre_terms[4] = k3_wide << 1;
    end else begin
      centre_terms[4] = '0;
    end
  end

  cor_csa_tree #(
    .ROWS_IN  (5),
    .ROWS_OUT (2),
    .WIDTH    (20)
  ) u_centre_tree (
    .rows_in  (centre_terms),
    .rows_out (centre_reduced)
  );

  logic             stage2_valid;
  logic [22:0]      stage2_scaled;
  logic [23:0]      stage2_reciprocal;
  logic [20:0]      stage2_horizontal;
  logic [20:0]      stage2_vertical;
  logic [21:0]      stage2_diagonal;
  logic [1:0][19:0] stage2_centre_coefficient;
  logic             stage2_interpolate;
  logic [19:0]      stage2_centre;
  logic             stage2_clock;

  assign nogood = stage1_valid & stage1_bad & (stage1_count == 4'd0);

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
    stage2_scaled <= scaled_sum;
    stage2_reciprocal <= {reciprocal_two, reciprocal_one, reciprocal_negative};
    stage2_horizontal <= stage1_horizontal;
    stage2_vertical <= stage1_vertical;
    stage2_diagonal <= {1'b0, stage1_north_diagonal} + {1'b0, stage1_south_diagonal};
    stage2_centre_coefficient <= centre_reduced;
    stage2_interpolate <= stage1_bad & (stage1_count != 4'd0);
    stage2_centre <= stage1_centre;
  end

  // STAGE 3: INTERPOLATION AND NEIGHBOUR PRODUCTS
  // The neighbour products take three adder levels here and four in stage 4,
  // because their coefficient digits fan out to every lane.
  logic [8:0][WIDTH-1:0]  interpolation_rows;
  logic [1:0][WIDTH-1:0]  interpolation_reduced;
  logic [26:0][WIDTH-1:0] crosstalk_rows;
  logic [7:0][WIDTH-1:0]  crosstalk_reduced;
  logic [19:0]            centre_coefficient;
  logic [9:0]             centre_negative;
  logic [9:0]             centre_one;
  logic [9:0]             centre_two;

  cor_booth_rows #(
    .A_BITS    (24),
    .DIGITS    (8),
    .WIDTH     (WIDTH),
    .ROUND_BIT (15)
  ) u_interpolation_rows (
    .multiplicand ({1'b0, stage2_scaled}),
    .negative     (stage2_reciprocal[7:0]),
    .one          (stage2_reciprocal[15:8]),
    .two          (stage2_reciprocal[23:16]),
    .rows         (interpolation_rows)
  );

  cor_csa_tree #(
    .ROWS_IN  (9),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_interpolation_tree (
    .rows_in  (interpolation_rows),
    .rows_out (interpolation_reduced)
  );

  cor_booth_rows #(
    .A_BITS    (23),
    .DIGITS    (8),
    .WIDTH     (WIDTH),
    .ROUND_BIT (13)
  ) u_horizontal_rows (
    .multiplicand ({2'b0, stage2_horizontal}),
    .negative     (k1_digits[7:0]),
    .one          (k1_digits[15:8]),
    .two          (k1_digits[23:16]),
    .rows         (crosstalk_rows[8:0])
  );

  cor_booth_rows #(
    .A_BITS (23),
    .DIGITS (8),
    .WIDTH  (WIDTH)
  ) u_vertical_rows (
    .multiplicand ({2'b0, stage2_vertical}),
    .negative     (k2_digits[7:0]),
    .one          (k2_digits[15:8]),
    .two          (k2_digits[23:16]),
    .rows         (crosstalk_rows[17:9])
  );

  cor_booth_rows #(
    .A_BITS (23),
    .DIGITS (8),
    .WIDTH  (WIDTH)
  ) u_diagonal_rows (
    .multiplicand ({1'b0, stage2_diagonal}),
    .negative     (k3_digits[7:0]),
    .one          (k3_digits[15:8]),
    .two          (k3_digits[23:16]),
    .rows         (crosstalk_rows[26:18])
  );

  cor_csa_tree #(
    .ROWS_IN  (27),
    .ROWS_OUT (8),
    .WIDTH    (WIDTH)
  ) u_crosstalk_tree (
    .rows_in  (crosstalk_rows),
    .rows_out (crosstalk_reduced)
  );

  assign centre_coefficient = stage2_centre_coefficient[0] + stage2_centre_coefficient[1];

  cor_booth_digits #(
    .BITS (20)
  ) u_centre_digits (
    .value    (centre_coefficient),
    .negative (centre_negative),
    .one      (centre_one),
    .two      (centre_two)
  );

  logic                  stage3_valid;
  logic [1:0][WIDTH-1:0] stage3_interpolation;
  logic [7:0][WIDTH-1:0] stage3_crosstalk;
  logic [29:0]           stage3_centre_digits;
  logic                  stage3_interpolate;
  logic [19:0]           stage3_centre;
  logic                  stage3_clock;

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
    stage3_interpolation <= interpolation_reduced;
    stage3_crosstalk <= crosstalk_reduced;
    stage3_centre_digits <= {centre_two, centre_one, centre_negative};
    stage3_interpolate <= stage2_interpolate;
    stage3_centre <= stage2_centre;
  end

  // STAGE 4: INTERPOLATED CENTRE
  logic [WIDTH-1:0]      interpolation_product;
  logic [19:0]           interpolated;
  logic [1:0][WIDTH-1:0] crosstalk_pair;

  assign interpolation_product = stage3_interpolation[0] + stage3_interpolation[1];
  assign interpolated = (|interpolation_product[WIDTH-1:36]) ? 20'hFFFFF : interpolation_product[35:16];

  cor_csa_tree #(
    .ROWS_IN  (8),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_crosstalk_pair_tree (
    .rows_in  (stage3_crosstalk),
    .rows_out (crosstalk_pair)
  );

  logic                  stage4_valid;
  logic [19:0]           stage4_value;
  logic [1:0][WIDTH-1:0] stage4_crosstalk;
  logic [29:0]           stage4_centre_digits;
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
    stage4_value <= stage3_interpolate ? interpolated : stage3_centre;
    stage4_crosstalk <= crosstalk_pair;
    stage4_centre_digits <= stage3_centre_digits;
  end

  // STAGE 5: CENTRE PRODUCT
  logic [12:0][WIDTH-1:0] centre_rows;
  logic [2:0][WIDTH-1:0]  centre_reduced_rows;

  cor_booth_rows #(
    .A_BITS (21),
    .DIGITS (10),
    .WIDTH  (WIDTH)
  ) u_centre_rows (
    .multiplicand ({1'b0, stage4_value}),
    .negative     (stage4_centre_digits[9:0]),
    .one          (stage4_centre_digits[19:10]),
    .two          (stage4_centre_digits[29:20]),
    .rows         (centre_rows[10:0])
  );

  assign centre_rows[12:11] = stage4_crosstalk;

  cor_csa_tree #(
    .ROWS_IN  (13),
    .ROWS_OUT (3),
    .WIDTH    (WIDTH)
  ) u_centre_product_tree (
    .rows_in  (centre_rows),
    .rows_out (centre_reduced_rows)
  );

  logic                  stage5_valid;
  logic [2:0][WIDTH-1:0] stage5_rows;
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
    stage5_rows <= centre_reduced_rows;
  end

  // STAGE 6: LAST ADDER LEVEL
  logic [1:0][WIDTH-1:0] final_rows;

  cor_csa_tree #(
    .ROWS_IN  (3),
    .ROWS_OUT (2),
    .WIDTH    (WIDTH)
  ) u_final_tree (
    .rows_in  (stage5_rows),
    .rows_out (final_rows)
  );

  logic                  stage6_valid;
  logic [1:0][WIDTH-1:0] stage6_rows;
  logic                  stage6_clock;

  clock_gate u_stage6_gate (
    .clk       (clk),
    .enable    (stage5_valid),
    .scan_en   (scan_en),
    .gated_clk (stage6_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage6_valid <= 1'b0;
    end else begin
      stage6_valid <= stage5_valid;
    end
  end

  always_ff @(posedge stage6_clock) begin
    stage6_rows <= final_rows;
  end

  // STAGE 7: ROUND AND SATURATE
  logic [WIDTH-1:0] accumulator;
  logic [19:0]      crosstalk;
  logic             result_clock;

  assign accumulator = stage6_rows[0] + stage6_rows[1];

  always_comb begin
    if (accumulator[WIDTH-1]) begin
      crosstalk = '0;
    end else if (|accumulator[WIDTH-2:34]) begin
      crosstalk = '1;
    end else begin
      crosstalk = accumulator[33:14];
    end
  end

  clock_gate u_result_gate (
    .clk       (clk),
    .enable    (stage6_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clock)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= stage6_valid;
    end
  end

  always_ff @(posedge result_clock) begin
    result <= crosstalk;
  end

endmodule
