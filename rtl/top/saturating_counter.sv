// Sixteen-bit event counter that stops at 0xFFFF and clears on request.
module saturating_counter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        count,
  input  logic        clear,
  output logic [15:0] value
);

  always_ff @(posedge clk) begin
    if (!rst_n || clear) begin
      value <= '0;
    end else if (count && value != 16'hFFFF) begin
      value <= value + 16'd1;
    end
  end

endmodule
