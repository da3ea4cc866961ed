// Sixteen-bit event counter that stops at 0xFFFF and clears on request.
module saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count,
  input  logic        clear,
  output logic [15:0] value
);

  // The halves count separately, the upper one on the carry of the lower
  logic low_full;
  logic full;

  assign low_full = (value[7:0] == 8'hFF);
  assign full = low_full && value[15:8] == 8'hFF;

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else if (count && !full) begin
      value[7:0] <= value[7:0] + 8'd1;
      if (low_full) begin
        value[15:8] <= value[15:8] + 8'd1;
      end
    end
  end

endmodule
