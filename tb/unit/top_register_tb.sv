// Unit bench of the register port across the cfg_clk to clk crossing.
`timescale 1ps/1ps
module top_register_tb;
  import raja_pkg::*;

  logic        clk = 1'b0;
  logic        cfg_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        cfg_rst_n = 1'b0;
  logic        cfg_req = 1'b0;
  logic        cfg_we = 1'b0;
  logic [15:0] cfg_addr = '0;
  logic [31:0] cfg_wdata = '0;
  logic        cfg_ack;
  logic [31:0] cfg_rdata;

  logic        xfer_req;
  logic        xfer_we;
  logic [15:0] xfer_addr;
  logic [31:0] xfer_wdata;
  logic        core_ack;
  logic        core_active;
  logic [31:0] core_rdata;
  logic [CORS-1:0] reg_valid;
  logic        reg_we;
  logic [13:0] reg_addr;
  logic [31:0] reg_wdata;
  logic [CORS-1:0] reg_done = '0;
  logic [31:0] reg_rdata [CORS];
  logic        run;
  logic [23:0] timeout;

  always #354 clk = !clk;
  always #5000 cfg_clk = !cfg_clk;

  register_front u_front (
    .cfg_clk     (cfg_clk),
    .cfg_rst_n   (cfg_rst_n),
    .cfg_req     (cfg_req),
    .cfg_we      (cfg_we),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_ack     (cfg_ack),
    .cfg_rdata   (cfg_rdata),
    .xfer_req    (xfer_req),
    .xfer_we     (xfer_we),
    .xfer_addr   (xfer_addr),
    .xfer_wdata  (xfer_wdata),
    .core_ack    (core_ack),
    .core_active (core_active),
    .core_rdata  (core_rdata)
  );

  register_file u_file (
    .clk            (clk),
    .rst_n          (rst_n),
    .xfer_req       (xfer_req),
    .xfer_we        (xfer_we),
    .xfer_addr      (xfer_addr),
    .xfer_wdata     (xfer_wdata),
    .core_ack       (core_ack),
    .core_active    (core_active),
    .core_rdata     (core_rdata),
    .reg_valid      (reg_valid),
    .reg_we         (reg_we),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_done       (reg_done),
    .reg_rdata      (reg_rdata),
    .run            (run),
    .timeout        (timeout),
    .reading_open   (1'b0),
    .strobes_queued (2'd0),
    .strobe_drop    (1'b0),
    .reading_done   (1'b0),
    .link_error     (8'd0),
    .link_timeout   (8'd0)
  );

  // COR REGISTER RESPONDERS
  logic [13:0] last_address [CORS];
  logic [31:0] last_data [CORS];
  int          accesses [CORS];

  for (genvar k = 0; k < CORS; k++) begin : g_cor
    int delay = 0;
    initial accesses[k] = 0;
    always @(posedge clk) begin
      reg_done[k] <= 1'b0;
      if (reg_valid[k] && !reg_done[k]) begin
        delay++;
        if (delay == 4) begin
          delay = 0;
          reg_done[k] <= 1'b1;
          reg_rdata[k] <= (reg_addr == 14'h2010) ? 32'h0000_6000 : {2'(k), 2'b00, reg_we, reg_addr, 13'h1000};
          last_address[k] <= reg_addr;
          last_data[k] <= reg_wdata;
          accesses[k]++;
        end
      end
    end
  end

  int errors = 0;

  task automatic access(input logic write, input logic [15:0] address, input logic [31:0] data,
                        output logic [31:0] reply);
    @(posedge cfg_clk);
    cfg_we <= write;
    cfg_addr <= address;
    cfg_wdata <= data;
    cfg_req <= 1'b1;
    @(posedge cfg_clk);
    while (!cfg_ack) begin
      @(posedge cfg_clk);
    end
    reply = cfg_rdata;
    cfg_req <= 1'b0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
    end
  endtask

  task automatic expect_read(input logic [15:0] address, input logic [31:0] expected);
    logic [31:0] reply;
    access(1'b0, address, '0, reply);
    if (reply != expected) begin
      $error("read %h: got %h, expected %h", address, reply, expected);
      errors++;
    end
  endtask

  initial begin
    logic [31:0] reply;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    cfg_rst_n = 1'b1;

    expect_read(16'h8000, {16'h5244, 8'h00, 8'(L)});
    expect_read(16'h8002, 32'd4096);
    access(1'b1, 16'h8002, 32'hFFAB_CDEF, reply);
    expect_read(16'h8002, 32'h00AB_CDEF);
    if (timeout != 24'hAB_CDEF) begin
      $error("TIMEOUT not in the core domain");
      errors++;
    end

    // calibration write to COR 2, pixel 5
    access(1'b1, 16'h4005, 32'h8001_2345, reply);
    if (last_address[2] != 14'h0005 || last_data[2] != 32'h8001_2345 || accesses[2] != 1) begin
      $error("calibration write reached COR 2 as %h %h", last_address[2], last_data[2]);
      errors++;
    end

    // calibration read from COR 3
    expect_read(16'h6007, {2'd3, 2'b00, 1'b0, 14'h0007, 13'h1000});

    // LIN module 5 a1 goes to COR 2, module B
    access(1'b1, 16'h8045, 32'h0000_1234, reply);
    if (last_address[2] != 14'h2009) begin
      $error("LIN write reached COR 2 at %h", last_address[2]);
      errors++;
    end

    // NOGOOD sums the four CORs and saturates
    expect_read(16'h8007, 32'h0000_FFFF);

    // core reset alone with a transfer pending
    @(posedge cfg_clk);
    cfg_we <= 1'b0;
    cfg_addr <= 16'h8002;
    cfg_req <= 1'b1;
    rst_n = 1'b0;
    repeat (40) @(posedge clk);
    rst_n = 1'b1;
    @(posedge cfg_clk);
    while (!cfg_ack) begin
      @(posedge cfg_clk);
    end
    if (cfg_rdata != 32'd4096) begin
      $error("transfer pending over a core reset read %h", cfg_rdata);
      errors++;
    end
    cfg_req <= 1'b0;
    while (cfg_ack) begin
      @(posedge cfg_clk);
    end
    expect_read(16'h8000, {16'h5244, 8'h00, 8'(L)});

    $display("top_register_tb: %0d errors", errors);
    if (errors != 0) begin
      $error("top_register_tb FAILED");
    end
    $finish;
  end

  initial begin
    #20000000;
    $error("top_register_tb timed out");
    $finish;
  end

endmodule
