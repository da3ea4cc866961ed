// Pipeline of registers for a valid bit and its data word, data clock-gated by valid.
module valid_pipe #(
  parameter int WIDTH = 1,
  parameter int STAGES = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             in_valid,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  output logic             out_rst_n
);

  logic             stage_valid [STAGES+1];
  logic [WIDTH-1:0] stage_data [STAGES+1];
  logic             stage_rst_n [STAGES+1];

  assign stage_valid[0] = in_valid;
  assign stage_data[0] = in_data;
  assign stage_rst_n[0] = rst_n;

  // The reset travels with the valid bit, a register per stage, so that no
  // reset wire is longer than the hop it sits beside. Stage s therefore
  // enters and leaves reset s cycles after rst_n.
  for (genvar s = 0; s < STAGES; s++) begin : g_stage
    logic             gated_clk;
    logic             reset_n;
    logic             valid;
    logic [WIDTH-1:0] data;

    always_ff @(posedge clk) begin
      reset_n <= stage_rst_n[s];
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        valid <= 1'b0;
      end else begin
        valid <= stage_valid[s];
      end
    end

    clock_gate u_gate (
      .clk       (clk),
      .enable    (stage_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (gated_clk)
    );

    always_ff @(posedge gated_clk) begin
      data <= stage_data[s];
    end

    assign stage_rst_n[s+1] = reset_n;
    assign stage_valid[s+1] = valid;
    assign stage_data[s+1] = data;
  end

  assign out_valid = stage_valid[STAGES];
  assign out_data = stage_data[STAGES];
  assign out_rst_n = stage_rst_n[STAGES];

endmodule
