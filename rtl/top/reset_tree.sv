// Registered reset distribution from one synchronized reset to several branches.
module reset_tree #(
  parameter int BRANCHES = 1,
  parameter int BRANCH_STAGES = 2
) (
  input  logic                clk,
  input  logic                rst_in_n,
  output logic [BRANCHES-1:0] rst_out_n
);

  logic trunk_n;
  logic [BRANCH_STAGES-1:0] branch_n [BRANCHES];

  // TRUNK
  always_ff @(posedge clk) begin
    trunk_n <= rst_in_n;
  end

  // BRANCHES
  for (genvar b = 0; b < BRANCHES; b++) begin : g_branch
    always_ff @(posedge clk) begin
      branch_n[b][0] <= trunk_n;
      for (int s = 1; s < BRANCH_STAGES; s++) begin
        branch_n[b][s] <= branch_n[b][s-1];
      end
    end

    assign rst_out_n[b] = branch_n[b][BRANCH_STAGES-1];
  end

endmodule
