// Carry-save reduction of rows by levels of full adders.
module cor_csa_tree #(
  parameter int ROWS_IN = 9,
  parameter int ROWS_OUT = 2,
  parameter int WIDTH = 40
) (
  input  logic [ROWS_IN-1:0][WIDTH-1:0]  rows_in,
  output logic [ROWS_OUT-1:0][WIDTH-1:0] rows_out
);

  function automatic int after_level(int rows);
    return 2 * (rows / 3) + rows % 3;
  endfunction

  function automatic int rows_at(int level);
    int rows;
    rows = ROWS_IN;
    for (int l = 0; l < level; l++) begin
      rows = after_level(rows);
    end
    return rows;
  endfunction

  function automatic int level_count();
    int rows;
    int count;
    rows = ROWS_IN;
    count = 0;
    while (rows > ROWS_OUT) begin
      rows = after_level(rows);
      count++;
    end
    return count;
  endfunction

  localparam int LEVELS = level_count();

  wire [ROWS_IN-1:0][WIDTH-1:0] level_rows [LEVELS+1];

  assign level_rows[0] = rows_in;

  // ADDER LEVELS
  for (genvar l = 0; l < LEVELS; l++) begin : level
    localparam int COUNT = rows_at(l);
    localparam int GROUPS = COUNT / 3;
    localparam int NEXT = rows_at(l + 1);

    for (genvar g = 0; g < GROUPS; g++) begin : adder
      wire [WIDTH-1:0] a;
      wire [WIDTH-1:0] b;
      wire [WIDTH-1:0] c;

      assign a = level_rows[l][3*g];
      assign b = level_rows[l][3*g+1];
      assign c = level_rows[l][3*g+2];
      assign level_rows[l+1][2*g] = a ^ b ^ c;
      assign level_rows[l+1][2*g+1] = ((a & b) | (a & c) | (b & c)) << 1;
    end

    for (genvar r = 3 * GROUPS; r < COUNT; r++) begin : pass
      assign level_rows[l+1][r-GROUPS] = level_rows[l][r];
    end

    for (genvar r = NEXT; r < ROWS_IN; r++) begin : empty
      assign level_rows[l+1][r] = '0;
    end
  end

  // OUTPUT ROWS
  for (genvar r = 0; r < ROWS_OUT; r++) begin : result
    if (r < rows_at(LEVELS)) begin : used
      assign rows_out[r] = level_rows[LEVELS][r];
    end else begin : spare
      assign rows_out[r] = '0;
    end
  end

endmodule
