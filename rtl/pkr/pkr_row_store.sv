// Eight row banks with registered inputs and outputs.
module pkr_row_store
  import raja_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic [ROW_BANKS-1:0]       select_enable,
  input  logic [ROW_BANKS-1:0]       select_write,
  input  logic [ROW_BANKS*2-1:0]     select_cor,
  input  logic [ROW_BANKS*8-1:0]     select_address,
  input  logic [CORS*64-1:0]         even_data,
  input  logic [CORS*64-1:0]         odd_data,

  output logic [ROW_BANKS*64-1:0]    bank_data      // registered read words, all banks
);

  for (genvar b = 0; b < ROW_BANKS; b++) begin : g_bank
    logic        ram_enable;
    logic        ram_write;
    logic [7:0]  ram_address;
    logic [63:0] ram_write_data;
    logic [63:0] ram_read_data;
    logic [63:0] write_word;
    logic        read_pending;
    logic        data_clk;
    logic        output_clk;
    logic [63:0] read_word;

    // WRITE DATA SELECT
    always_comb begin
      write_word = '0;
      for (int k = 0; k < CORS; k++) begin
        if (select_cor[b*2 +: 2] == 2'(k)) begin
          write_word = (b % 2 == 0) ? even_data[k*64 +: 64] : odd_data[k*64 +: 64];
        end
      end
    end

    // MACRO INPUTS
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        ram_enable <= 1'b0;
        ram_write <= 1'b0;
        read_pending <= 1'b0;
      end else begin
        ram_enable <= select_enable[b];
        ram_write <= select_write[b];
        read_pending <= ram_enable & !ram_write;
      end
    end

    always_ff @(posedge clk) begin
      ram_address <= select_address[b*8 +: 8];
    end

    clock_gate u_data_gate (
      .clk       (clk),
      .enable    (select_write[b]),
      .scan_en   (scan_en),
      .gated_clk (data_clk)
    );

    always_ff @(posedge data_clk) begin
      ram_write_data <= write_word;
    end

    row_ram u_ram (
      .clk        (clk),
      .scan_en    (scan_en),
      .enable     (ram_enable),
      .write      (ram_write),
      .address    (ram_address),
      .write_data (ram_write_data),
      .read_data  (ram_read_data)
    );

    // MACRO OUTPUTS
    clock_gate u_output_gate (
      .clk       (clk),
      .enable    (read_pending),
      .scan_en   (scan_en),
      .gated_clk (output_clk)
    );

    always_ff @(posedge output_clk) begin
      read_word <= ram_read_data;
    end

    assign bank_data[b*64 +: 64] = read_word;
  end

endmodule
