// Line buffer, 128 words of 64 bits with one read and one masked write port.
module line_ram (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_mask,
  input  logic [63:0] write_data
);

  // One gate drives both clocks. A read of the address being written returns the old word only
  // while both clocks rise together, and every write comes with a read, so the read enable
  // opens the gate for both ports.
  logic ram_clk;

  clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (read_enable),
    .scan_en   (scan_en),
    .gated_clk (ram_clk)
  );

  fakeregfile_128x64 u_ram (
    .rclk      (ram_clk),
    .ren_in    (read_enable),
    .raddr_in  (read_address),
    .rdata_out (read_data),
    .wclk      (ram_clk),
    .wen_in    (write_enable),
    .waddr_in  (write_address),
    .wmask_in  (write_mask),
    .wdata_in  (write_data)
  );

endmodule
